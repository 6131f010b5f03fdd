Release 2.0
===========

Release 2.0 is the layout of 4498b0a at core_clk 8.0 ns, built in this tree with ``make gds``
and signed off with ``--record`` there by ``SIGNOFF_FLAGS=--record make signoff`` (run 32).
Run 33 rebuilt it from a clean clone of 1600957 and passed the release bars. An earlier
layout of the grade, built before the two changes below, was signed off in runs 29 and 30;
its record is ``release_2_0_first.rst``. Placement, the clock trees and detailed routing are
the same in both (``7_place.def`` and ``10_route.def`` byte for byte); the timing ECO and
everything after it differ.

What changed from the first layout
----------------------------------

The flow's extraction and sign-off's. Traced from the TDM inputs' hold, which the flow
read 0.17 to 0.19 ns above sign-off at the fast corner. Timing ``tdm_din[1]`` hold on run
28's finished database at the fast corner alone, with sign-off's SPEF and with the flow's
(both read in a session of one corner, and both in a session of two corners, which gave
the same figures) gave:

.. code-block:: text

   parasitics                         capture clock at the flop   hold slack
   sign-off's fast SPEF                1.190 ns                    +0.434 ns
   the flow's, scaled to 0.88          1.023 ns                    +0.604 ns

The data path agreed within 3 ps; the difference was all in the core_clk tree. The
tree's nets had a third of sign-off's resistance in the flow's SPEF (161 against 433
ohms on ``clknet_4_1_0__000641_``) at the same capacitance. Sign-off extracts with every
cut layer at the technology LEF's resistance (Via1 to Via4 20 ohms, TopVia1 4, TopVia2
2.2), while the platform's RC settings, which the flow sources for its estimates, set
the database's cuts to a tenth of that, and the extractor takes via resistance from the
database. The flow's extraction now sets the LEF's figures for its own run and puts the
estimates' figures back (``flow/clocked.tcl``). It stops when the LEF gives no resistance
for a cut layer of the database, as it did with the cell LEF put in the technology LEF's
place. Extracted so, run 28's database gave ``tdm_din[1]`` +0.432 ns of hold at the fast
corner, against sign-off's +0.434.

The TDM inputs' hold delay. Hold repair before routing adds delay cells at the TDM inputs
a cell at a time on estimated wires, and in run 29 sign-off left +0.38 to +0.48 ns of hold
there, over a cell more than the tree's 0.1 ns margin, while the inputs had the least
setup of core_clk (+0.210 ns). The timing ECO now trims it on the routed extraction
before its repairs (``flow/eco.tcl``): on each input's worst hold path at the fast and the
slow corner it takes delay cells whose output drives the path alone, longest first at the
fast corner, while hold keeps the margin and a guard of 0.02 ns at both corners. A first
try of this on run 28's routed database saw the repairs' hold padding of narrowly met
endpoints put delay back on the same paths (``tdm_din[3]`` then had 0.194 ns of setup in
the flow), so the trimmed paths' nets are now held from the repairs and freed after them.
Run 32's ECO report:

.. code-block:: text

   hold delay trimmed at the TDM inputs, on the routed extraction before the ECO:
   tdm_din[0] hold 0.460 fast, 1.420 slow; 6 delay cells on the path, 1 trimmed hold18432
   tdm_din[1] hold 0.454 fast, 1.317 slow; 7 delay cells on the path, 1 trimmed hold18422
   tdm_din[2] hold 0.422 fast, 1.253 slow; 6 delay cells on the path, 1 trimmed hold18388
   tdm_din[3] hold 0.405 fast, 1.243 slow; 6 delay cells on the path, 1 trimmed hold18360
   tdm_bclk   hold 0.497 fast, 1.304 slow; 6 delay cells on the path, 1 trimmed hold18351
   tdm_fsync  hold 0.387 fast, 1.080 slow; 6 delay cells on the path, 1 trimmed hold18334
   endpoints within the margins before the ECO: 0 in func, 2 in shift
   after it: 0 in func, 0 in shift
   cells added, resized or moved 1581

On the corrected extraction the ECO's hold repair in scan shift padded more endpoints
than in run 28 (1,312 hold buffers against 157), and the func repair 269 against 105. The
logic cells rose from 60,560 to 61,867 and the placed cell area from 1.337 to 1.347 mm2.

Sign-off with ``--record`` (run 32)
-----------------------------------

``SIGNOFF_FLAGS=--record SIGNOFF_CORES=12 make signoff`` at 4498b0a, on the layout that
``make gds`` had built there, took 48 minutes. 14 of 14 steps passed, and sign-off ended:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 262 s
           note: the runs took 54 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        60 of 60 items passed, 386 s
   PASS  clocks       27 of 27 items passed, 646 s
           note: 6 listed registers are not held to the mean arrival
   PASS  power        5 of 5 items passed, 785 s
   PASS  ir           2 of 2 items passed, 1553 s
   PASS  gatesim      24 of 24 items passed, 1622 s
   PASS  mutants      2 of 2 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 1989 s
   PASS  routing      6 of 6 items passed, 2099 s
   PASS  lvs          26 of 26 items passed, 2331 s
   figures: bench_rx_channels=32 bench_tx_channels=32 bench_fsync_to_dout_cycles=0
     synth_cells=45862 die_area_um2=9.1536e+06 core_area_um2=5.1008e+06
     cell_area_um2=1.3469e+06 wire_length_um=4.9799e+06 power_mw=46.486 period_ns=8
     setup_slack_ns=0.18137 hold_slack_ns=0.074727
   SIGNOFF PASS awaji_chip_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each kind (``mbist`` gives the func figures):

.. code-block:: text

   setup/func/slow_1p08V_125C         0.48827 ns, u_core.u_tdm_in.frame_count[3]/Q
                                        to u_core.u_playout.play_position[31]/D
   output_setup/func/slow_1p08V_125C  0.18137 ns, u_core.u_tap.tdo/Q to jtag_tdo
   recovery/func/slow_1p08V_125C      0.88562 ns, u_core.u_clock_reset.u_datapath_reset.second_stage/Q
                                        to u_core.g_port[0].u_fifo.read_ptr[7]/RESET_B
   hold/func/fast_1p32V_m40C          0.074727 ns, u_core.u_tdm_in.lane_shift[1][27]/Q
                                        to u_core.g_tx_bank[1].u_ram.g_512x64.u_macro/A_DIN[27]
   hold/shift/fast_1p32V_m40C         0.074727 ns, the same path
   port_skew/func/slow_1p08V_125C/core_clk  0.057 ns (at most 0.5), 0 of 10 port registers over
   slew/func/typ_1p20V_25C            82.7 ps (at most 150), 0 of 12855 pins over
   ir drop/VDD, VSS                   0.17058 %, 0.1795 % (at most 1.6), 2.05 and 2.15 mV
   power total                        46.49 mW on the run test=workload, mode func, typ_1p20V_25C
   coverage                           lines 96.861 %, branches 95.238 % (at least 90)
   mutants                            27 of 30 caught, 19 of 20 in control logic;
                                        survivors 8, 13, 19 and 94

The record check wrote 17 figures to ``runs/signoff.csv``. Against run 29's record the hold
slack rose from 0.0557 to 0.0747 ns, the cell area by 0.7% and the wire length by 0.2%; the
other figures are equal.

Timing by class on sign-off's parasitics
----------------------------------------

``make path-classes PATHS_STAGE=final PATHS_SPEF_DIR=build/signoff/awaji_chip_125/parasitics``
(4498b0a) timed every core_clk endpoint of run 32's layout on sign-off's slow and fast
SPEF files:

==================  ================  ===============  ======================================
class               setup, slow (ns)  hold, fast (ns)  worst setup endpoint
==================  ================  ===============  ======================================
SRAM reads          +1.107            +1.548           read data register
SRAM inputs         +1.381            +0.075           memory data input
MBIST               +0.812            +0.116           collar compare
core logic          +0.488            +0.098           playout position, from the frame count
TDM inputs          +0.777            +0.156           input synchronizers
TDM outputs         +3.293            +2.635           two-cycle path
registered outputs  +1.170            +1.977           ``status[0]``
==================  ================  ===============  ======================================

The TDM inputs gain 0.567 ns of setup over run 29 and keep +0.156 ns of hold at the fast
corner; core logic now sets core_clk's worst setup.

The flow's timing of the filled database
----------------------------------------

The finishing stage timed the layout before and after the metal fill in its own
extraction, now with the LEF's cut resistance, with the fill as grounded metal
(``fill_summary.rpt``):

============  ==========================  ==========================
path group    setup, slow, without fill   setup, slow, with fill
============  ==========================  ==========================
core_clk      +0.461                      +0.319
rmii_clk      +4.591                      +4.573
tck           +0.180                      +0.178
asynchronous  +0.839                      +0.682
path_delay    +1.529                      +1.438
============  ==========================  ==========================

Hold at the fast corner was +0.085 ns with the fill. So the fill costs core_clk 0.142 ns and
leaves it +0.319 ns. ``make path-classes PATHS_STAGE=11_finish`` on the filled database:
MBIST +0.319 ns, core logic +0.333 ns, TDM inputs +0.777 ns, SRAM reads +1.112 ns,
registered outputs +1.131 ns. In run 28 the same table read +0.061 and +0.074 ns for
core_clk, with the vias at a tenth of their resistance.

Density
-------

``fill_density.rpt`` (800 um windows) of the filled layout:

.. code-block:: text

   layer        shapes   fill um2  density  lowest window  at (um)
   Metal1       106803     955683    45.5%          37.2%  (1600, 1200)
   Metal2       297810    2200604    39.3%          29.4%  (1600, 1600)
   Metal3       186319    1361093    45.7%          31.6%  (1600, 1600)
   Metal4       202690    1495190    46.8%          34.0%  (1600, 1600)
   Metal5       215978    1645777    46.1%          33.3%  (1600, 1600)
   TopMetal1     28462    1423100    43.1%          24.8%  (2400, 1600)
   TopMetal2     32548    1627400    41.1%          32.2%  (800, 2000)

Metal1 to Metal5 keep at least 29.4% in every window against the kit's 25% (MFil.h) and at
least 39.3% over the die against 35% (Mn.j); TopMetal1 43.1% over the die against 25%
(TM1.c). Sign-off's DRC ran the kit's density rules on the fill and raised no marker.

The project's checks (run 32)
-----------------------------

.. code-block:: text

   PASS utilization: 53.10% (the placed DEF of run 28, byte for byte)
   PASS decap share: 1.7430 mm2 of decap in 2.1703 mm2 of free sites, 80.3% against at least 50%
   PASS spare share: 600 spare cells in 120 groups beside 61867 logic cells, 0.97% against 0.8 to 1.25%
   PASS spare reach: every site within 187.2 um of a whole spare group, the farthest at (380.4 2213.2), against 200 um
   clock-check: PASS         (SRAM clock lead 0.540 to 0.823 ns slow, 0.213 to 0.332 ns fast)
   scan-sim: PASS            (six chains of 2,141 flops, 2,140 in chain 5, 10 lockup latches)
   reset-sim: PASS
   sfd-latency: PASS         (2 REF_CLK cycles on both ports, 64 frames each, 8 of 8 phase bins)
   ir-mbist: PASS            (worst 0.867%, group 2, VSS, 70.0 mW)
   mbist-sim: PASS           (all 11 macros pass; the planted bit fails macro 6 alone)
   selftest: 13 of 13 cases failed as expected
   port-check: PASS          (204 passed, 0 failed, at most 0.111 ns apart, tdm_dout[2] setup)
   handoff: PASS             (66 of 66 port slacks at each corner, at most 0.005 ns from sign-off)
   timing-118: 8 of 8 timing checks pass, setup +0.181 ns, hold +0.075 ns

The clock check gives core_clk 2.605 ns of mean insertion at the slow corner (2.50 ns in
run 28, whose extraction had the vias at 2 ohms) and 1.145 ns at the fast one; the early
branch's six flops from 1.160 ns.

The hand-off check now compares ``jtag_tms`` hold, whose worst path ends at a flop that
another path wins in sign-off's table, at sign-off's own endpoint: 1.213 ns in the full
timing against sign-off's 1.212 ns at the slow corner (the integration notes, section
Read-back). In run 28 it had compared that figure with the model's worst path and shown
0.495 ns. The changed check was also run on release 1.1's views (``make handoff`` with
``FLOW_DIR=build/eco/flow``, ``SIGNOFF_DIR`` on run 31's sign-off folder and
``CORE_GRADE=118``, into a scratch folder): it passed with 65 of 66 port slacks compared at
each corner, as in run 31, since sign-off's table has no figure for ``jtag_tms`` hold there.
``make signoff-1.1`` itself was not run again.

The release run (run 33)
------------------------

``SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 make signoff`` from a clean clone of 1600957 (the
record's commit) took 74 minutes:

.. code-block:: text

   PASS gds (992 s)
   PASS floorplan (2 s)
   PASS finish (10 s)
   PASS clock-trees (71 s)
   PASS scan-shift (4 s)
   PASS reset (1 s)
   PASS sfd-latency (1 s)
   PASS ir-mbist (75 s)
   PASS mbist (36 s)
   PASS selftest (118 s)
   PASS signoff (2850 s)
   SIGNOFF PASS awaji_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS ports (36 s)
   PASS handoff (36 s)
   PASS timing-118 (188 s)
   14 passed, 0 failed

The record check passed 19 of 19 figures within 2% of ``runs/signoff.csv``, and every figure
equals run 32's. The bench's runs took 50 s. ``scripts/compare_builds.py`` held the clean
clone's build against run 32's:

.. code-block:: text

   PASS synth/awaji_chip.v: 7,952,363 bytes, identical
   PASS flow/7_place.def: 22,416,375 bytes, identical
   PASS flow/10_eco.def: 81,150,429 bytes, identical
   PASS flow/final.def: 172,558,445 bytes, identical
   PASS flow/final.gds: 19,323,921 records equal, 549 dated records masked
   compare-builds: 5 of 5 equal

The strict antenna deck
-----------------------

Sign-off's notes on this kit warn that the kit's antenna deck clears a net for a driver
that only a higher metal joins. ``make antenna-strict`` runs the kit's deck with the three
edits that those notes give. Its deck, byte for byte, ran on a copy of run 32's
``final.gds`` in 34 minutes on one core, and ``scripts/antenna_markers.py`` read the report:

.. code-block:: text

   0 markers in 31 rules
   antenna-strict: PASS

The same deck gave 0 markers on run 28's GDS. The marker count was seen to fail on a report
with one marker added, on a report cut short and on the kit's own deck, which lacks the
edits. The deck itself was not seen to flag a bad layout.

Sign-off's extraction and the fill
----------------------------------

The open item that sign-off's extraction ignores the metal fill was tried again with sign-off
1.6d on run 28's layout: sign-off's parasitics check on ``11_unfilled.def`` (``final.def``
without its 1,070,032 fill shapes) wrote slow, typical and fast SPEF files equal, but for
their date, to those that run 29 wrote from ``final.def``. It was tried once more on run 32's
layout, with the same sign-off 1.6d: ``signoff run --only parasitics`` with its own ``--out``,
on a configuration that differed from ``signoff/awaji_chip_125.toml`` only in reading run 32's
``11_unfilled.def`` (``final.def`` without its 1,070,610 fill shapes), wrote slow, typical and
fast SPEF files that differ from run 32's sign-off SPEF files only in their date line (94 s).
The flow's filled extraction keeps standing in.
