Power estimate on run 37's layout
=================================

The flow's estimate (``make power-estimate``) read 26.59 mW on run 37's finished layout
before fill (``11_unfilled``), where sign-off's power check reads 16.63 mW on the same
layout. The figures after the fix come from ``make power-estimate`` at ec41101, timed on
run 37's databases and their own extraction at the typical corner, with ``FLOW_DIR``
pointed at run 37's folder and the reports written elsewhere. The comparisons in the
cause were made on the same database with the flow's timer.

Cause
-----

The old estimate annotated the dump's registers and ports, 12,888 pins, and let the timer
propagate the rest. We compared its pin activities with sign-off's, which come from the
final netlist simulated through the whole workload run without delays. Three faults in
the propagation made most of the gap, and the window added to it:

* The flops' second outputs took propagated activity. 4,456 flops drive a net from Q_N as
  well as Q, and the dump named only one of them. Q_N read 7.28 M toggles/s on average
  against 1.41 M in sign-off's activity, and this reached the logic, the flops' D pins and
  the clock gates' enables.
* 908 tie outputs took the default activity of an input, 0.1 per core cycle (12.5 M/s).
  It reached the SRAMs' ``A_DLY`` and BIST pins and the spare flops' ``SCE`` and
  ``RESET_B``. Holding the ties alone took the estimate from 26.59 to 24.82 mW.
* The timer takes a cell's inputs as independent. With sign-off's own activity set on
  every register output and the rest propagated, the estimate still read 24.32 mW. In
  that run the frame FIFOs' ``A_MEN`` and ``A_REN`` came out high 90% of the time,
  against 2.7% and 1.3% in sign-off's activity, and the two SRAMs drew 3.6 mW each. In the
  old estimate the clock gates' enables read 7.8 M toggles/s against 1.6 M, and their
  outputs 28.8 M against 7.7 M.
* The dump held 200 us of steady traffic (1600 to 1800 us), while sign-off counts the whole
  run from reset (0 to 2616.75 us). The register outputs toggled 0.83 M/s on average in the
  window and 0.69 M/s over the whole run in sign-off's activity.

Fix
---

``scripts/netlist_activity.py`` now evaluates the placed netlist's logic from the RTL dump
and gives the timer an activity for every net. The registers, the complements on the
flops' other outputs, the SRAMs' read data, the clock gates' outputs and the ports come
from the dump. The 38,287 nets that combinational cells drive are evaluated from the
Liberty functions at each step, and 38,279 of them can be. The other eight are buffers
after the scan lock-up latches and are left to the timer. The result is written as SAIF.
The bench dumps the whole run, and the estimate holds tie cells that the finishing stage
adds at their constant.

The evaluation holds each flop's next state against its register at every rising edge of
its clock. From run 37's placed netlist and the whole run it reported::

  netlist_activity: 65753 bits below workload_activity_tb.bench.dut, 13793 nets read from the dump and 4456 complements, 38279 of 38287 logic nets evaluated, 56528 nets over 2616.8 us
  netlist_activity: the flops' next state, evaluated from the netlist, differs from the dump's registers at 16 of 329931820 clock edges
  power-estimate: 8.96 mW at stage 7_place
  power-estimate: 14.16 mW at stage 8_cts
  power-estimate: 15.35 mW at stage 11_unfilled

The 16 edges are all on the first flops of the synchronizers that sample ``tdm_bclk``
(8 edges) and the four ``tdm_din`` pins (2 each). The RTL run took 18 s and left a 380 MB
dump, and the evaluation took 143 s.

Figures
-------

Run 37's layout before fill, in mW. The rows are the report's Sequential, Combinational,
Clock, Macro and Pad groups and sign-off's figures of the same names:

=====  ======  =====  ====================  ========
group  before  after  after, 200 us window  sign-off
=====  ======  =====  ====================  ========
flops  8.33    4.03   3.90                  5.76
logic  3.80    0.60   0.73                  0.71
tree   8.52    7.20   6.88                  7.04
SRAMs  2.08    0.34   0.39                  0.34
pads   3.87    3.17   3.87                  2.79
total  26.59   15.35  15.77                 16.63
=====  ======  =====  ====================  ========

The estimate now reads 7.7% below sign-off. The earlier stages read 8.96 mW placed (was
18.32) and 14.16 mW after the tree (was 24.51).

The rest of the gap is not in the activity. With sign-off's own activity on every pin,
the flow's timer reads 15.36 mW on the same layout, within 0.01 mW of the estimate.
Sign-off's timer, OpenROAD, reads 17.08 mW with that activity and the flow's extraction
on sign-off's copy of the layout, since it does not read the flow's database. Its flops
draw 5.75 mW of dynamic power where the flow's timer gives them 4.03, and almost all of
the difference is internal power. On sign-off's own extraction that timer reads 16.63 mW, with the pads at 2.79 mW
instead of 3.17. The flow's extraction puts 1.62 pF on each output pad's bond net, which
sign-off's does not.

Not checked
-----------

* The estimate was run on run 37's layout alone, not on release 2.0's.
* Why the flow's timer gives the flops less internal power than sign-off's at the same
  activity was not found, and neither figure was held against a circuit simulation.
* Sign-off's run draws the initial values at random (``--x-initial unique``, seed 1) and
  the RTL run takes Verilator's default. The effect of that was not measured.
* The placed and tree stages have no sign-off figure to be compared with.
* The rule was run from the working tree, not from a clean clone, and CI does not run it.
