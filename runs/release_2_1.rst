Release 2.1
===========

Release 2.1 is the next base-layer revision of the 125 MHz grade. It gates the clocks of
the registers that load in few cycles and changes nothing else: the die, pinout, floorplan,
outline, macros, modes, clocks, port budgets, the locked limits of ``awaji_chip_125`` and
the bench as locked stay. The specification describes the gates in section Clock gates,
and the review rows W1 to W5 name the runs that cover them.

Power table of release 2.0
--------------------------

``make power-table`` (``scripts/power_table.py``) tables sign-off's per-instance power
report of a layout by class and unit. On run 32's sign-off folder (``runs/power_2_0.rst``)
it put 26.91 mW of the 46.49 mW in 6,278 flops clocked every cycle and 14.52 mW in the
tree's 2,717 cells, against 0.95 mW in the 6,577 flops behind the 79 gates of release 2.0.
The flops clocked every cycle were by unit: MACs 1,686 (1,416 of them on core_clk, most in
the transmit FIFO, whose entries kept their load muxes), jitter buffer 1,208, PTP slave
1,168, receive parser 604, packetizer 475, media NCO 266, frame FIFOs 260, TDM input 244,
playout 92, configuration ring 90 and MBIST 72. Each RTL change names its line of that
table.

Gates in the RTL
----------------

203 gates went into the RTL through the ``clock_gate`` wrapper, 282 in all, one for each
register group with a common load condition (the specification, section Clock gates, gives
each unit's groups and enables). The transmit FIFO entries, whose push came too late for a
gate, load at the write pointer with the push kept as a mux inside. The wallclock's and the
NCO's accumulators, registers that load every cycle, synchronizers, the input sampling
flops of G2, the pad flops and the TDO flop stay on the ungated clock. Synthesis has 42,653
cells against 45,862 for release 2.0, since the feedback muxes went.

Each unit's change was judged by the locked bench (12 of 12 runs, log lines equal to the
baseline's) and by a side-by-side simulation of the old and new unit on random traffic,
outside the repository, which was seen to fail on a broken enable. The bench from random
register states (Verilator's random reset) failed 8 of 12 runs at seeds 1 and 2, where
release 2.0's RTL passed: with the reset already low at time 0 an asynchronous clear acts
only on a clock edge, and the gated registers kept their start values. The gates added in
2.1 therefore open while their domain is in reset (review row W5). Seed 4 fails the
``mono`` and ``window`` runs on the NCO's start on release 2.0 and 2.1 alike.

Runs
----

Run 34 (``make gds`` at d21c935) was the first gated layout, before the gates opened in
reset: core_clk +0.190 ns routed and +0.167 ns on the filled database. Its placement showed
that timing-driven global placement now buffered the TDO flop's pad net, which the clock
tree stage refuses, so that net is held unbuffered until the tree moves the flop.

Run 35 (``make release-2.0`` at 28f7e1e) rebuilt release 2.0 from its commit in its own
tree. ``scripts/compare_builds.py`` held it against run 32's build, which run 33 had
matched: the placed netlist, ``11_finish.def`` and ``final.def`` equal byte for byte, the
GDS record for record with 549 dated records masked, and the synthesized netlist equal.

Run 36 (``SIGNOFF_FLAGS=--record make signoff`` at ef82325) built the layout with the
gates open in reset and drew 16.50 mW in sign-off's power check. Sign-off failed two
checks. The crossing check refused the reset synchronizers, whose first stage fed a copy of
the second stage for the gates as well as the second stage. ``gates_open`` is now the
inverted second stage itself. The mutant check caught 24 of 30 over all modules, against
26. The record it wrote was not kept, and its ``make handoff`` stopped on the failed
verdict, as it must.

Run 37 (``SIGNOFF_FLAGS=--record make signoff`` at 5e175be) is release 2.1's record.
It passed 13 of its 14 steps.
The flow built the same netlist, DEF and GDS as the layout of 287d9d4 built beside it
(``scripts/compare_builds.py``: GDS equal but for 548 dated records). Placed, core logic
kept +0.721 ns and the gate enables +2.118 ns (``make path-classes``); after the tree
+0.404 and +1.750 ns, with each core_clk gate's registers 0.208 to 1.072 ns behind it.
The routed design kept core_clk +0.178 ns before fill and +0.156 ns on the filled database
(the flow's extraction). Sign-off ended ``SIGNOFF OPEN awaji_chip_125 (not signed off): 28
passed; open: mutants``: setup +0.182 ns (TDO), core_clk +0.252 ns (the path into
``mclk_ref`` on the early branch), recovery +0.314 ns, hold +0.074 ns; clock slew at most
78.6 ps at the registers; DRC, LVS and antennas clean; IR 0.09% at the workload. The own
checks passed: scan shift on six chains with 8 lockups, four-state reset, clock trees
(the core_clk tree's skew 1.08 ns at the slow corner, the six early-branch flops a group
of their own), the SRAM clock lead 0.538 to 0.867 ns slow and 0.219 to 0.349 ns fast on
all eleven macros, SFD latency 2 cycles, IR at MBIST 0.70% at worst (group 2, 50.9 mW),
the memory test on the final netlist and the self-test. The port comparison passed (204 of
204, at most 0.136 ns) and ``make timing-118`` passed 8 of 8. ``make handoff`` stopped on
the open verdict; with the sign-off record check taking a verdict open on bench checks
alone (33e5316), ``make handoff`` on run 37's layout passed, the models within 0.006 ns of
sign-off's port slacks at each corner. The utilization stays in the floorplan check's
band (52.64%). A reading of run 37's final netlist after the run found 280 of the 282 gates
driving only buffers or inverters; the collar gates of frame FIFO B's and transmit bank
3's wrappers drive their three flops directly, which review row W1 forbids. The tree
builder may leave a clock of ten registers or fewer without a tree. Their slew passed
sign-off and the clock check, and the row stays open in part until the tree stage buffers
such a net.

Run 38 is ``SIGNOFF_FLAGS=--release make signoff`` from a clean clone of e53fa39 (the
record's commit; the later commits change documents, the excerpt script and the tools'
README). It rebuilt run 37's netlist, placed DEF, finished DEF and GDS byte for byte (GDS
dates aside), passed every own check, the self-test, the port comparison and ``make
timing-118``, and sign-off ended ``SIGNOFF FAIL awaji_chip_125 (not signed off): 29
passed; failed: mutants``, with the record check passing 19 of 19 figures within 2%. At a
release an open item fails, and ``make handoff`` stopped on that verdict as it must; 12
steps passed and 2 failed. The release bars are therefore not met, and only the mutant
check stands between them and the layout.

Run 40 is ``make release-1.1`` in a clean clone of df5c927, which rebuilt release 1.0 and
then release 1.1 from their commits. ``scripts/compare_builds.py`` held them against the
builds of runs 23 and 24: the synthesized netlists, the patched and finished DEF and both
GDS equal (7 of 7, GDS dates masked). With run 35, releases 1.0, 1.1 and 2.0 all rebuild
from their commits.

Run 39 is ``.ci/run`` with an empty environment in a clean clone of 8a84a38: 8 steps
passed and none failed in 22 minutes. Sign-off's function checks there ended ``SIGNOFF
PARTIAL`` with the mutants open as listed, and ``make bench-periods`` passed the bench's
12 runs at 7.5, 8.0 and 8.4745 ns on the gated RTL. The kit's antenna deck made strict
(``make antenna-strict``) gave 0 markers in 31 rules on run 37's GDS.

Power
-----

Sign-off's ``power_mw`` is 16.63 mW on run 37's layout, against 46.49 mW for release 2.0
and the target of at most 32.5 mW (``runs/power_2_0.rst`` and ``runs/power_2_1.rst``, and
the tables below). The flops clocked every cycle fell from 26.91 to 3.47
mW (6,278 to 826 flops), and the tree from 14.52 to 6.44 mW, since the leaf buffers behind
closed gates no longer toggle; the 282 gates draw 0.51 mW. The MBIST groups draw 37.7 to
52.6 mW in the IR check, so the memory test, not the workload, is the chip's worst static
drop (review row W4).

The tables below come from ``make power-table`` on the sign-off folders of runs 32
(``runs/power_2_0.rst``) and 37 (``runs/power_2_1.rst``). Figures are dynamic mW at the
typical corner in the workload run.

=========================  =========  ======  =========  ======
class                      2.0 cells  2.0 mW  2.1 cells  2.1 mW
=========================  =========  ======  =========  ======
flops clocked every cycle  6,278      26.91   826        3.47
flops behind a clock gate  6,577      0.95    12,030     2.28
clock gates                79         0.12    282        0.51
clock tree buffers         2,717      14.52   3,627      6.44
pads                       401        2.81    401        2.79
SRAMs                      11         0.33    11         0.33
logic                      46,812     0.71    46,275     0.68
leakage (all cells)                   0.13               0.13
total                                 46.49              16.63
=========================  =========  ======  =========  ======

=======================================================  ======  ======
unit                                                     2.0 mW  2.1 mW
=======================================================  ======  ======
clock tree                                               14.52   6.44
RMII MACs and CRC-32 (two)                               6.46    1.62
jitter buffer                                            5.97    0.95
PTP slave and wallclock                                  5.32    0.99
receive parser                                           2.65    0.32
packetizer                                               2.27    0.26
media clock NCO                                          1.39    0.58
frame FIFOs (two)                                        1.21    0.20
TDM input and frame count                                1.02    0.45
playout                                                  0.60    0.36
MBIST controller                                         0.39    0.00
SRAM wrappers and collars (eleven)                       0.62    0.47
configuration ring, TAP, clocks and resets, status pins  0.41    0.39
core glue and pads                                       3.53    3.47
=======================================================  ======  ======

The flow's estimate (``make power-estimate``) gave 18.32 mW placed, 24.51 mW after the
tree and 26.59 mW on the finished layout before fill. Against sign-off's 16.63 mW on that
layout it reads 9.96 mW high: the logic 3.80 against 0.71 mW, the flops 8.33 against 5.76,
the SRAMs 2.08 against 0.34, the tree 8.52 against 7.04 and the pads 3.87 against 2.79,
since the timer takes the inputs of each cell as independent where sign-off simulates the
netlist. On release 2.0's layout it read 54.54 mW against 46.49. The estimate compares
layouts; it judged the gated netlist at placement and after the tree before routing.

Mutants
-------

The mutant check draws 30 mutants over all modules from each expression's text, and the
gated RTL moved the draw. The locked bench catches 24 of the 30 drawn over all modules, against 26, and 17 of 20 in control logic, against 14 (run 37). The survivors are a lost
reset of the jitter buffer's ``merge_last``, the MBIST handshake's request edge inverted,
the MBIST clear inverted, the PTP servo's first set forced, one bit of the NCO's rate held
and the wallclock's low carry inverted, which survived release 2.0's draw too. Each passed
all 12 runs. A survivor is answered with a better test, but the bench is locked and may
not change, and an extra bench does not count at a release, so the item stands in
``tb/pending`` with its figure, which the locked pending list admits while the grade is
brought up. Sign-off's verdict is therefore open, and the release bars, which allow
nothing open, cannot pass on this bench.
