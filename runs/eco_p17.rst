ECO for review row P17 (release 1.1)
====================================

Release 1.1 fixes review row P17 in the metal layers of the released layout. After a step
of the grandmaster's time, release 1.0 paired the first Sync with a Delay_Req exchange
from before the step and set the wallclock 13 us ahead. The fix defers such a set to the
next measurement and drops both ports' path delays, waiting Delay_Resp differences and
Delay_Req exchanges (the specification, section Time base). In release 1.1's commit
(4e920ff, named in ``eco/release-1.1.commit``) the RTL change is ``eco/p17_rtl.patch`` and
the new bench case ``eco/p17_bench.patch``. That tree's ``make release-1.1`` applies both
to copies of the sources, synthesizes the patched RTL and patches the database that
``make release-1.0`` rebuilds, with ``flow/eco_p17.tcl``. The file names below are those
of that tree. The fix is now part of ``rtl/`` and ``tb/``, and ``make release-1.1`` runs
the release's own make in ``build/release-1.1/src``.

The changed registers
---------------------

Synthesis of the patched RTL keeps every register name, and it adds one register,
``set_deferred``. The registers whose next state differs from release 1.0's are nine:
``state[4]`` (the new state ``S_DEFER`` has the code of ``S_STEP_SNAPSHOT`` with bit 4
set), ``delay_valid``, ``resp_ready`` and ``req_state`` of both ports, and
``set_deferred``. Each new next state is the released one with one term added, so the
patch builds only those terms, from nets of the released netlist:

=======================  ==========================================  =====================
signal                   function                                    released net
=======================  ==========================================  =====================
``step_now``             ``!set_done | saturated | !sum[32]``        ``_006305_``
``state == S_DECIDE``    decode of the six state bits                ``net13115``
``state != S_DECIDE``    its complement                              ``_014341_``
``!ptp_enable``          ``Q_N`` of ``u_global_segment.value[165]``  ``_006278_``
=======================  ==========================================  =====================

The internal nets were found by simulating the released netlist against these functions
on 8,192 random vectors, half of them in ``S_DECIDE``. The equivalence checks then prove
the whole patched netlist against the patched RTL, so the search itself carries no claim.

===================  ===================================================================
register             new next state
===================  ===================================================================
``set_deferred``     ``S_DECIDE ? step_now & set_done & !set_deferred : set_deferred``
``state[4]``         released next state, or ``master_step`` while PTP is enabled
``delay_valid``,     released next state and not ``master_step``
``resp_ready``,
``req_state``
===================  ===================================================================

Spare cells
-----------

The patch takes 20 spare cells from seven of the 120 spare groups, the four groups beside
the slave and three to the west of it, and touches no other cell. The nine loads of
``!master_step`` are split over two nand gates, since the kit's Liberty holds every net to
a fanout of 8 (the first build had one gate, and sign-off's electrical check failed on its
fanout of 9). Distances are Manhattan, from the spare to the farthest load of its output:

======================  ===============  ==========================================  ========
spare                   cell             serves                                      load, um
======================  ===============  ==========================================  ========
spare_5_2_nand2_1       sg13g2_nand2_1   ``!(step_now & set_done)``                       9.1
spare_5_2_nor2_1        sg13g2_nor2_1    ``step_now & set_done & !set_deferred``         532.7
spare_5_2_mux2_1        sg13g2_mux2_1    next state of ``set_deferred``                  25.9
spare_5_2_sdfrbp_1      sg13g2_sdfrbp_1  ``set_deferred``                               316.1
spare_5_3_nand2_1       sg13g2_nand2_1   ``!master_step``, east loads                   224.1
spare_4_3_nand2_1       sg13g2_nand2_1   ``!master_step``, west loads                   310.9
spare_5_3_nor2_1        sg13g2_nor2_1    ``master_step & ptp_enable``                     7.1
spare_5_3_mux2_1        sg13g2_mux2_1    next state of ``state[4]``                      95.8
spare_5_4_mux2_1        sg13g2_mux2_1    ``req_state[0][0]``                             12.8
spare_5_4_nand2_1       sg13g2_nand2_1   ``req_state[0][1]`` (nand)                       1.9
spare_5_4_nor2_1        sg13g2_nor2_1    ``req_state[0][1]`` (nor)                       34.7
spare_6_3_mux2_1        sg13g2_mux2_1    ``resp_ready[0]``                              238.3
spare_6_3_nand2_1       sg13g2_nand2_1   ``resp_ready[1]`` (nand)                         1.9
spare_6_3_nor2_1        sg13g2_nor2_1    ``resp_ready[1]`` (nor)                        227.3
spare_4_4_nand2_1       sg13g2_nand2_1   ``req_state[1][0]`` (nand)                       1.9
spare_4_4_nor2_1        sg13g2_nor2_1    ``req_state[1][0]`` (nor)                      233.3
spare_4_4_mux2_1        sg13g2_mux2_1    ``req_state[1][1]``                            214.8
spare_4_2_mux2_1        sg13g2_mux2_1    ``delay_valid[0]``                             232.6
spare_4_2_nand2_1       sg13g2_nand2_1   ``delay_valid[1]`` (nand)                        3.8
spare_4_2_nor2_1        sg13g2_nor2_1    ``delay_valid[1]`` (nor)                       225.0
======================  ===============  ==========================================  ========

The spare flop joins ``clknet_leaf_304__000641_``, a leaf of the slave's own clock tree
that had 7 sinks, and scan chain 1 between ``delay_quad[0][25]`` and
``delay_quad[1][26]``, both on that leaf, so the shift path needs no lockup latch. Chain 1
grows from 2,141 to 2,142 flops, and the flow's scan report in ``build/eco/flow`` says so.
Its reset is the slave's (``net15846``, the reset of ``sum[32]``). Of the 113 groups that
the patch left whole, every site is within 342.7 um of one, against 193.5 um for all 120
before, so the next ECO near the slave reaches farther.

Routing and fill
----------------

Every net whose pins changed was routed again from its pins, with the rest of the layout
as released. The router moved 11 further nets nearby. Clock wires were kept below Metal5,
so that no keep-out reaches into TopMetal1, whose fill stays as released. The router reported no violation and the antenna check none. In all 56 nets
changed their wires: 20 new nets, the 9 old next-state nets, the 7 groups' tie nets, the
clock leaf, 8 nets that the patch reads or joins (its inputs, the scan link, the scan
enable and the reset) and 11 neighbours.

The 56 nets that the flow found rerouted, from ``eco_p17_changes.rpt``: ``_000865_``,
``_002577_``, ``_006278_``, ``_006305_``, ``_014341_``, ``_023675_``, ``_023783_``,
``_029077_``, ``_029081_``, ``_029084_``, ``_029091_``, ``_029094_``, ``_032380_``,
``_032795_``, ``_032796_``, ``_032804_``, ``_032806_``, ``clknet_leaf_304__000641_``,
``eco_p17_delay_valid_0_d``, ``eco_p17_delay_valid_1_d``, ``eco_p17_delay_valid_1_n``,
``eco_p17_enabled_master_step``, ``eco_p17_no_master_step``,
``eco_p17_no_master_step_west``, ``eco_p17_not_done_or_step``, ``eco_p17_req_state_0__0_d``,
``eco_p17_req_state_0__1_d``, ``eco_p17_req_state_0__1_n``, ``eco_p17_req_state_1__0_d``,
``eco_p17_req_state_1__0_n``, ``eco_p17_req_state_1__1_d``, ``eco_p17_resp_ready_0_d``,
``eco_p17_resp_ready_1_d``, ``eco_p17_resp_ready_1_n``, ``eco_p17_set_deferred_d``,
``eco_p17_state4_d``, ``eco_p17_waiting_step``, ``net10686``, ``net13115``, ``net13851``,
``net13897``, ``net15846``, ``net8931``, ``spare_4_2_low``, ``spare_4_3_low``,
``spare_4_4_low``, ``spare_5_2_low``, ``spare_5_3_low``, ``spare_5_4_low``,
``spare_6_3_low``, ``u_core.u_ptp.delay_quad[0][25]``, ``u_core.u_ptp.delay_quad[0][6]``,
``u_core.u_ptp.job_two_step``, ``u_core.u_ptp.set_deferred``, ``u_core.u_ptp.set_done``,
``u_core.u_tdm_in.g_din_sync[1].u_din_sync.q``.

The router takes the metal fill in the database for wires, so the fill of Metal1 to Metal5
within 100 um of the patch's pins came out before routing (55,677 shapes) and went back
after. A shape goes back whole where it keeps the finishing stage's distances from every
rerouted wire: 0.42 um, or 2 um on the wire's layer and 1 um on the layers beside it for
clock nets and nets on paths within 0.5 ns of failing setup. Otherwise it is cut back to
pieces at least 1 um wide. Of the 55,677 shapes, 54,576 went back whole and 1,101 were cut back into 547
pieces; 590 shapes had no piece left. Only the clock leaf counted as a clock or
near-critical net, and it has no wire on Metal5.

Timing
------

The flow's extraction of the filled database, with the fill as grounded metal, at the slow
and fast corners, before and after the patch, from ``eco_p17_timing.rpt`` of run 22. The
first rows of each mode are its worst endpoints, and the rows marked ``@patch`` are the
registers whose next state the patch changes (``set_deferred`` only after it). The worst
endpoint of every mode is the same before and after. The patched registers lost 0.93 ns of
setup at the slow corner to the gates and the wires to the spare groups, and keep 1.9 ns.

.. code-block:: text

   worst slack in ns, flow extraction with the metal fill as grounded metal; @patch: at the registers
   whose next state the patch changes, set_deferred among them on the patched layout
   mode   check       corner  released   patched   change  failing
   func   setup       fast       2.363     2.363   +0.000        0
   func   setup       slow       0.184     0.184   +0.000        0
   func   hold        fast       0.087     0.087   +0.000        0
   func   hold        slow       0.197     0.197   +0.000        0
   func   setup@patch fast       6.236     5.923   -0.313        0
   func   setup@patch slow       2.859     1.927   -0.932        0
   func   hold@patch  fast       0.216     0.279   +0.063        0
   func   hold@patch  slow       0.607     0.775   +0.168        0
   shift  setup       fast       5.218     5.218   +0.000        0
   shift  setup       slow       1.297     1.297   +0.000        0
   shift  hold        fast       0.087     0.087   +0.000        0
   shift  hold        slow       0.185     0.185   +0.000        0
   shift  setup@patch fast      36.816    36.503   -0.313        0
   shift  setup@patch slow      33.439    32.507   -0.932        0
   shift  hold@patch  fast       0.216     0.279   +0.063        0
   shift  hold@patch  slow       0.607     0.775   +0.168        0
   mbist  setup       fast       2.363     2.363   +0.000        0
   mbist  setup       slow       0.184     0.184   +0.000        0
   mbist  hold        fast       0.087     0.087   +0.000        0
   mbist  hold        slow       0.197     0.197   +0.000        0
   mbist  setup@patch fast       6.236     5.923   -0.313        0
   mbist  setup@patch slow       2.859     1.927   -0.932        0
   mbist  hold@patch  fast       0.216     0.279   +0.063        0
   mbist  hold@patch  slow       0.607     0.775   +0.168        0

Checks on the patched layout
----------------------------

Every own check of ``make signoff`` ran on the patched layout in run 22 (a clean checkout
of fcd6cdb), and passed:

==============  ==========================================================================
check           result on the patched layout
==============  ==========================================================================
scan shift      six chains of 2,141, 2,142, 2,141, 2,141, 2,141 and 2,139 flops with 9
                lockup latches, every output bit as shifted in, at 25 MHz
four-state      no control output unknown after reset, on the patched RTL and netlist
reset
clock trees     core_clk insertion 2.40 to 2.70 ns and skew 0.30 ns at the slow corner; at
                the fast corner the new flop is the latest sink of core_clk (1.093 ns, skew
                0.119 ns), at the end of 316 um of leaf wire
SFD latency     2 REF_CLK cycles on both ports, constant, on the patched RTL
MBIST           the whole March test of all 11 macros passes on the final netlist, a planted
                stuck bit fails that macro alone
IR at MBIST     0.68% at worst (group 0, 67.6 mW), against 1.6%
finish          the 20 used spares are the ECO's list and every other spare is tied; reach
                as above
floorplan       release 1.0's placed DEF, unchanged by the patch
self-test       11 of 11 bad inputs fail their checks
==============  ==========================================================================

Sign-off
--------

``signoff/awaji_chip_eco.toml`` includes the same locked limits as release 1.0's
configuration. Its ``files.synth`` is the patched RTL's netlist, so that equivalence holds
the patched layout to the new RTL, and its ``[frozen]`` table starts from the DEF of the
rebuilt 1.0 layout. In run 22 (sign-off with ``--record`` at cb2e4ce on the build of a
clean checkout of fcd6cdb) it ended ``SIGNOFF PASS awaji_chip_eco: 30 passed``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
         base_layers, placement, clock_tree (but for spare_5_2_sdfrbp_1), pins, pin_order,
         outline, ports, layer/TopMetal1, layer/TopVia2, layer/TopMetal2: 0 changes
   PASS  goals        8 of 8 items passed
   figures: eco_cells_added=0 eco_cells_moved=0 eco_nets_rerouted=57

Run 23, ``SIGNOFF_FLAGS=--release make signoff`` from a clean checkout of e10faac, rebuilt
release 1.0 and the patch (the patched DEF byte-identical to run 22's), passed every own
check, and its sign-off ended ``SIGNOFF PASS awaji_chip_eco: 31 passed`` with the release
bars, all 22 recorded figures within 2% of the record, then the port comparison and the
hand-off views passed.

Sign-off counts one more rerouted net than the flow's comparison of wires (57 against 56).
Both find the same 56 signal nets: the DEFs that sign-off writes of the start and the
patched layout differ in the wires of 36 nets, and 20 nets are new, every one of them in
``eco_p17_changes.rpt``. Sign-off's comparison of wires also takes the DEF's metal fill,
all of it as one net named ``fill``, and the patch cut that fill back around the new wires
(1,084,226 fill shapes in the start DEF, 1,083,672 in the patched one: 105 fewer on
Metal2, 193 on Metal3, 113 on Metal4 and 143 on Metal5, and TopMetal1 and TopMetal2 as
they were). That is the 57th net. The flow compares signal nets alone and counts the fill
apart, under Routing and fill.

The clock tree keeps every cell and sink of release 1.0, and its one
change is the spare flop's clock, listed under ``except`` with its reason. The project's
own equivalence of the final netlist with the patched RTL (``tools/equiv.py``, two jobs of
the equivalence checker) ended EQUIVALENT in 5 s before the first sign-off run.

What went wrong on the way
--------------------------

- The first scan link that the script found joined the new flop to a leaf of the
  configuration ring's gated clock. The link is now searched only among leaves of the
  slave's own clock tree, traced to its root.
- The first fill restore compared the nets' wires by length and segment count alone, and
  missed a neighbour that the router had moved without changing either. The restored fill
  then touched that net, and the flow's extraction refused the layout (RCX-0572). The nets
  near the patch are now compared shape by shape.
- The first build drove nine loads from one nand gate; see Spare cells.

Not checked here: the typical corner in the flow's timing (sign-off times it), and the
fill's effect on TopMetal1 above near-critical Metal5 wires, since no rerouted net of that
kind reached Metal5.
