Release 2.0, first signed-off layout
====================================

This is the first layout of the 125 MHz grade to be signed off: the layout of 92a3028 at
core_clk 8.0 ns, built in this tree with ``make gds`` and checked there (run 28), then
signed off with ``--record`` at c8d174d (run 29). Run 30 rebuilt it from a clean clone and
passed the release bars. Release 2.0 was then built again with a corrected extraction in the
flow and the TDM inputs' hold delay trimmed, and that layout is the release
(``release_2_0.rst``). The figures below are of the first layout.

Sign-off with ``--record`` (run 29)
-----------------------------------

``signoff run signoff/awaji_chip_125.toml -j 12 --record`` took 36 minutes and ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  electrical   28 of 28 items passed, 254 s
   PASS  slack        60 of 60 items passed, 278 s
   PASS  clocks       27 of 27 items passed, 548 s
           note: 6 listed registers are not held to the mean arrival
   PASS  power        5 of 5 items passed, 869 s
   PASS  gatesim      24 of 24 items passed, 1539 s
   PASS  ir           2 of 2 items passed, 1613 s
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  mutants      2 of 2 items passed, 1899 s
   PASS  lvs          26 of 26 items passed, 2148 s
   figures: bench_rx_channels=32 bench_tx_channels=32 bench_fsync_to_dout_cycles=0
     synth_cells=45862 die_area_um2=9.1536e+06 core_area_um2=5.1008e+06
     cell_area_um2=1.3375e+06 wire_length_um=4.9695e+06 power_mw=46.486 period_ns=8
     setup_slack_ns=0.18137 hold_slack_ns=0.055675
   SIGNOFF PASS awaji_chip_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack of each kind in ``func`` (``mbist`` gives the same figures):

.. code-block:: text

   setup/func/slow_1p08V_125C         0.20942 ns, tdm_din[1] to u_core.u_tdm_in.g_din_sync[1].u_din_sync.first_stage/D
   output_setup/func/slow_1p08V_125C  0.18137 ns, u_core.u_tap.tdo/Q to jtag_tdo
   recovery/func/slow_1p08V_125C      0.88595 ns, u_core.u_clock_reset.u_datapath_reset.second_stage/Q
                                        to u_core.g_port[0].u_fifo.read_ptr[7]/RESET_B
   hold/func/fast_1p32V_m40C          0.071041 ns, u_core.u_jitter_buffer.g_context[0].context_late[1]/Q
                                        to u_core.u_jitter_buffer.work_late[0]/SCD
   hold/shift/fast_1p32V_m40C         0.055675 ns, u_core.u_cfg_ring.g_rx_segment[2].u_segment.stage[89]/Q
                                        to u_core.u_cfg_ring.g_rx_segment[2].u_segment.value[89]/D
   port_skew/func/slow_1p08V_125C/core_clk  0.057 ns (at most 0.5), 0 of 10 port registers over
   slew/func/typ_1p20V_25C            82.7 ps (at most 150), 0 of 12855 pins over
   ir drop/VSS                        0.17958 % (at most 1.6), 2.15 mV
   power total                        46.49 mW on the run test=workload, mode func, typ_1p20V_25C

The six registers that the clocks check does not hold to the mean are the status, PPS and
media reference flops on the early branch, listed in the configuration as clocked apart
for pin timing.

Timing by class on sign-off's parasitics
----------------------------------------

``make path-classes PATHS_STAGE=final PATHS_SPEF_DIR=build/signoff/awaji_chip_125/parasitics``
(122c202) timed every core_clk endpoint of run 29's layout on sign-off's slow and fast
SPEF files:

==================  ================  ===============  ==================================
class               setup, slow (ns)  hold, fast (ns)  worst setup endpoint
==================  ================  ===============  ==================================
SRAM reads          +1.107            +1.548           read data register
SRAM inputs         +1.374            +0.080           memory enable and data
MBIST               +0.810            +0.100           collar compare
core logic          +0.488            +0.071           parser, playout position
TDM inputs          +0.210            +0.386           ``tdm_din[1]``
TDM outputs         +3.293            +2.635           two-cycle path
registered outputs  +1.170            +1.976           ``status[0]``
==================  ================  ===============  ==================================

The SRAM leads of the clock check were 0.534 to 0.834 ns at the slow corner and 0.215 to
0.322 ns at the fast one.

The flow's timing of the filled database
----------------------------------------

The finishing stage timed the layout before and after the metal fill in its own
extraction, with the fill as grounded metal (``fill_summary.rpt``):

============  ==========================  ==========================
path group    setup, slow, without fill   setup, slow, with fill
============  ==========================  ==========================
core_clk      +0.061                      +0.074
rmii_clk      +4.639                      +4.621
tck           +0.182                      +0.180
asynchronous  +0.895                      +0.753
path_delay    +1.267                      +1.146
============  ==========================  ==========================

Hold at the fast corner was +0.075 ns with the fill. The worst core_clk path there is the
TDM input (``make path-classes PATHS_STAGE=11_finish``: TDM inputs +0.074 ns, core logic
+0.377 ns, SRAM reads +1.131 ns, registered outputs +1.169 ns).

Density
-------

More nets fall inside the fill's keep-out band at 8.0 ns, since it follows the nets within
0.5 ns of failing setup, so the density was checked again. Sign-off's DRC ran the kit's
density rules on the fill of the database and raised no marker. The finishing stage's own
report of the filled layout (``fill_density.rpt``, 800 um windows) gives:

.. code-block:: text

   layer        shapes   fill um2  density  lowest window  at (um)
   Metal1       105900     937072    45.3%          37.3%  (1600, 1200)
   Metal2       298479    2201851    39.3%          29.5%  (1600, 1600)
   Metal3       186115    1359660    45.7%          31.7%  (1600, 1600)
   Metal4       202942    1492423    46.7%          34.0%  (1600, 1600)
   Metal5       215572    1642862    46.0%          33.3%  (1600, 1600)
   TopMetal1     28476    1423800    43.1%          24.8%  (2400, 2000)
   TopMetal2     32548    1627400    41.1%          32.2%  (800, 2000)

Metal1 to Metal5 keep at least 29.5% in every window against the kit's 25% (MFil.h) and
at least 39.3% over the die against 35% (Mn.j). The kit holds TopMetal1 to 25% over the
whole die only (TM1.c), which its 43.1% meets; its lowest window, in the north-east
corner, is the only one under 25%, and the kit has no window rule for that layer.

The project's checks (run 28 build)
-----------------------------------

.. code-block:: text

   PASS utilization: 53.10% (cells 1.255 mm2, macros 1.453 mm2) against 53% within 1.5 points
   PASS scan chains: six chains of [2141, 2141, 2141, 2141, 2141, 2140] flops
   PASS decap share: 1.7556 mm2 of decap in 2.1797 mm2 of free sites, 80.5% against at least 50%
   PASS spare share: 600 spare cells in 120 groups beside 60560 logic cells, 0.99% against 0.8 to 1.25%
   PASS spare reach: every site within 187.2 um of a whole spare group, the farthest at (380.4 2213.2), against 200 um
   clock-check func: PASS    (SRAM clock lead 0.534 to 0.834 ns slow, 0.215 to 0.322 ns fast)
   scan-sim: PASS            (six chains, 10 lockup latches, 0 wrong bits)
   reset-sim: PASS
   sfd-latency: PASS         (2 REF_CLK cycles on both ports, 64 frames each, 8 of 8 phase bins)
   ir-mbist: PASS            (worst 0.867%, group 2, VSS, 70.0 mW)
   mbist-sim: PASS           (all 11 macros pass; the planted bit fails macro 6 alone)
   selftest: 13 of 13 cases failed as expected
   port-check: PASS          (204 passed, 0 failed, at most 0.100 ns apart)
   handoff: PASS             (models within 0.006 ns of sign-off but jtag_tms hold, 0.495 ns)

The release run (run 30)
------------------------

``SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 make signoff`` from a clean clone of 20c7f02 (the
record's commit) took 64.5 minutes:

.. code-block:: text

   PASS gds (960 s)
   PASS floorplan (1 s)
   PASS finish (8 s)
   PASS clock-trees (53 s)
   PASS scan-shift (3 s)
   PASS reset (1 s)
   PASS sfd-latency (1 s)
   PASS ir-mbist (59 s)
   PASS mbist (27 s)
   PASS selftest (100 s)
   PASS signoff (2423 s)
   SIGNOFF PASS awaji_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS ports (33 s)
   PASS handoff (34 s)
   PASS timing-118 (169 s)
   14 passed, 0 failed

The record check passed 19 of 19 figures within 2% of ``runs/signoff.csv``, and every
figure equals run 29's. ``scripts/compare_builds.py`` held the clean clone's build against
run 28's:

.. code-block:: text

   PASS synth/awaji_chip.v: 7,952,363 bytes, identical
   PASS flow/final.def: 171,769,800 bytes, identical
   PASS flow/final.gds: 19,238,587 records equal, 549 dated records masked
   PASS flow/7_place.def: 22,416,375 bytes, identical
   compare-builds: 4 of 4 equal

The 2.0 layout at 118 MHz
-------------------------

``make timing-118`` ran sign-off's timing group with ``signoff/awaji_chip.toml`` (core_clk
at 8.4745 ns) on the same layout: 8 of 8 checks passed, setup +0.181 ns (TDO, which does
not depend on the core period) and hold +0.056 ns. So the 2.0 die serves 118 MHz boards.

Sign-off's extraction and the fill
----------------------------------

The open item that sign-off's extraction ignores the metal fill was tried again on this
layout. ``build/flow/11_unfilled.def`` is ``final.def`` without its FILLS section (1,070,032
shapes; the rest of the two files is equal). Sign-off's parasitics check on a scratch copy
of the configuration that reads the unfilled DEF wrote slow and fast SPEF files equal to run
29's, line for line but for the date. Sign-off 1.6d still extracts the database without its
fill, so the flow's filled extraction keeps standing in.

Tried and dropped: trimming the TDM input hold delay
----------------------------------------------------

Sign-off leaves ``tdm_din[1]`` +0.434 ns of hold at the fast corner behind seven delay cells
(1.53 ns there, 4.2 ns at the slow corner), where the tree's hold margin is 0.1 ns, so the
input's setup (+0.210 ns) could gain about 0.6 ns per cell trimmed. A step of the timing
ECO that removes the longest cells while the path keeps the margin was tried on run 28's
routed database. It read the path's fast-corner hold on the flow's extraction as +0.623 ns
and trimmed two cells, to +0.137 ns; on sign-off's extraction the same path had +0.434 ns,
so it would have failed by about 0.05 ns. The step was dropped and the layout kept. The 0.19 ns
between the flow's and sign-off's fast-corner hold at that input is listed as open.

Releases 1.0 and 1.1 rebuilt
----------------------------

``make release-1.1`` in a clean clone of ae2d39e, with the 125 MHz grade's Makefile, rebuilt
release 1.0 and then release 1.1 from their commits in 18 minutes. ``scripts/compare_builds.py``
held the result against the builds of runs 23 and 24:

.. code-block:: text

   PASS release-1.0/src/build/synth/awaji_chip.v: 7,945,405 bytes, identical
   PASS release-1.0/src/build/flow/final.def: 171,916,174 bytes, identical
   PASS release-1.0/src/build/flow/final.gds: 19,193,752 records equal, 547 dated records masked
   PASS release-1.1/src/build/eco/synth/awaji_chip.v: 7,942,953 bytes, identical
   PASS release-1.1/src/build/eco/flow/final.def: 171,912,544 bytes, identical
   PASS release-1.1/src/build/eco/flow/final.gds: 19,195,331 records equal, 547 dated records masked
   PASS release-1.1/src/build/eco/flow/12_eco.odb: 214,600,967 bytes, identical
   compare-builds: 7 of 7 equal

Run 31 then ran ``SIGNOFF_CORES=12 make signoff-1.1`` at cedcedc on those release builds
in this tree: release 1.1's checks and self-test at ``CORE_GRADE=118``, sign-off of
``signoff/awaji_chip_eco.toml``, the port comparison and its hand-off views. All 14 steps
passed in 50 minutes, and sign-off ended ``SIGNOFF PASS awaji_chip_eco: 31 passed`` with
the record 22 of 22 within 2%. Its clock check reported release 1.1's SRAM leads and
buffered ``A_DOUT`` nets without failing on them, since the 118 MHz grade states no lead.
