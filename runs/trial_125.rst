Trial at 8.0 ns
===============

Run 26 is the first synthesis and placement of ``rtl/`` with core_clk at 8.0 ns, before any
routing, with the grade's constraints, scan flops, clock gates, 5% OCV and 0.24 ns of setup
uncertainty (76a9c69, the flow's scripts as released 1.1 left them). Synthesis counted 42,833
logic cells and 12,845 registers, and estimated its worst path 0.33 ns short of the clock. That
path runs from the ``rst_n`` pad into a reset synchronizer and is bounded by a maximum delay of
one core period, not timed against the clock, and the placed design met it by 3.4 ns.

We read the worst core_clk paths at the slow corner by class with ``make path-classes``
(``scripts/path_classes.tcl``), first on the placed design with ideal clocks and then after
the clock tree and its repair.

Placed slack and what it asked for
----------------------------------

==================  ===========  ===========  ===========  ==========================
class               placed,      tree,        tree,        worst endpoint after the
                    first (ns)   first (ns)   final (ns)   changes
==================  ===========  ===========  ===========  ==========================
core logic          +0.636       +0.336       +0.625       PTP servo sum
SRAM reads          +0.555       +0.421       +0.878       transmit bank read data
SRAM inputs         +1.590       +1.724       +1.842       FIFO memory enable
MBIST               +0.987       +0.642       +0.763       collar compare
TDM inputs          +1.065       +0.452       +0.331       ``tdm_din[3]``
TDM outputs         +5.185       +2.455       +2.181       ``tdm_dout[3]``, two cycles
registered outputs  +0.950       +0.040       +0.631       ``status[0]``
==================  ===========  ===========  ===========  ==========================

Core logic kept +0.636 ns placed, over the +0.3 ns that the plan asks for before the tree
(fill cost core_clk about 0.22 ns at 118 MHz), so no RTL was changed. Its worst paths are the
jitter buffer's offset sum and the PTP servo's adder.

The other classes were the layout's to fix:

* SRAM reads. 576 of the 640 ``A_DOUT`` nets carried a buffer that timing-driven global
  placement had added, 0.12 ns each, and the tree clocked the macros 0.2 to 0.3 ns after their
  read registers. The ``A_DOUT`` nets are now dont-touch from global placement on, read registers
  placed over 40 um from their pin move below it (64 of the template memory's, up to 500 um
  away, and over the macro's 64 fF output limit), and each macro's clock pins climb the tree
  until they lead the read registers by at least 0.5 ns. Placed reads rose to +0.666 ns and
  reads after the tree to +0.878 ns.
* Registered outputs. ``status``, ``ptp_pps`` and ``mclk_ref`` lost 0.9 ns to the tree. Their
  flops now take core_clk from buffer chains off the clock pad. A buffer every 300 um gave
  ``status[0]`` +0.486 ns, since each ``sg13g2_buf_8`` cost 0.155 ns of mostly its own delay;
  every 700 um gave +0.656 ns. The flops capture their inputs that much earlier too.
  ``mclk_ref``'s input, a sum and compare 0.69 ns from failing on the ordinary tree, is
  the one with little room, and the repair behind the tree kept it within the core logic
  figure above.
* TDM inputs. Their hold delay is what the fast corner needs (about 1.5 ns there, six delay
  cells, 3.8 ns at the slow corner), and they stay on the ordinary tree. The constraints now
  state the board's edges as 0.12 to 1 ns, so the hold check sees the fast edge. In the same
  runs their setup after the tree went from +0.452 to +0.331 ns, still clear of the
  -0.34 ns that the review had feared.

After the tree the worst core_clk endpoint was +0.331 ns (TDM input), with hold +0.070 ns at
the slow and +0.075 ns at the fast corner.

First layout
------------

The first layout at 8.0 ns, from the working tree before the read register move and the
fanout rule, reached a GDS with no router violation, core_clk +0.161 ns after routing and
+0.167 ns on the filled database in the flow's extraction. Sign-off's timing checks on it
failed three ways, each now fixed in 92a3028:

.. code-block:: text

   fail slow_1p08V_125C: 8 of 68955 loaded nets have no or partial parasitics (unrouted or
     open?): early_branch_0_0, early_branch_0_1, early_branch_0_2, early_branch_2_0, ...
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
     u_core.u_template_ram.g_256x64.u_macro/A_DOUT[9] 69.29 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_18__000641_/X 9 (at most 8)
   fail recovery/func/slow_1p08V_125C: -0.26602 ns (at least 0),
     u_core.u_clock_reset.u_core_reset.second_stage$_DFF_PN0_/Q to
     u_core.u_status_pins.status[3]$_DFF_PN0_/RESET_B

The early branch's nets had the names of their buffers, and the parasitics reader took each
net's nodes (``early_branch_0_2:14``) for pins of the buffer, so those nets lost their wires
and the status flops' clock came out early; the recovery miss followed from that. The nets
are now named apart. The template memory's read register sat 500 um from its pin (above). A
macro's two clock pins had been hung on a tree net with seven loads, so the climb now takes
only nets with room under the limit of 8.
