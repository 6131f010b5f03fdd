Releases 1.0 and 1.1
====================

Releases 1.0 and 1.1 are the 118 MHz part. Their targets and release runs stood in the
README until release 2.0 and are kept here as they were written.

Targets of release 1.1
----------------------

Release 1.1's figures come from run 22: ``make signoff`` from a clean checkout of fcd6cdb
(release 1.0 rebuilt, release 1.1 built on it, every own check), then sign-off with
``--record`` at cb2e4ce on that build. The port comparison and the hand-off views ran on the
same build at e10faac. Run 24 (``SIGNOFF_FLAGS=--release make signoff`` from a clean clone
of 8fa5bd2, release 1.1 rebuilt from its own commit) reproduced the same netlist, patched
DEF and GDS and the same sign-off figures (``runs/release_1_1_rebuild.rst``). Release 1.0's
figures are in ``runs/release.rst`` (runs 19 and 20).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - result
     - run, commit
   * - standard cells (logic cells)
     - about 32,000 first estimated; 42,600 planned from the trial synthesis at ``CONTEXTS`` = 4 (the specification's section Size)
     - 42,669 in the patched RTL's synthesis (45,759 with buffers and ties); the layout keeps release 1.0's 42,706 and adds none
     - run 22, fcd6cdb
   * - stream contexts
     - 4 to 12, nearest 32,000 cells
     - 4
     - run 4 (trial synthesis), 6634ce5
   * - core outline, utilization
     - 1.3:1, 53%, fixed at RTL freeze
     - 2575.20 x 1980.72 um, 52.97% placed (release 1.0's placement, unchanged)
     - run 22, fcd6cdb
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 30 checks passed, none pending
     - run 22, cb2e4ce
   * - the ECO: cells added, moved, resized, removed
     - none (the specification's goals in the ECO configuration)
     - 0, 0, 0, 0; 20 spare cells of 7 groups used; 57 nets rerouted
     - run 22, cb2e4ce
   * - the ECO: base layers, cell placement, pins, outline, TopMetal1 and TopMetal2
     - unchanged from release 1.0
     - unchanged (sign-off's frozen check against the rebuilt 1.0 layout)
     - run 22, cb2e4ce
   * - the ECO: patched layout against the patched RTL
     - equivalent
     - equivalent (sign-off's equiv and rtl checks)
     - run 22, cb2e4ce
   * - a wallclock set after a master step
     - within 100 ns of the master
     - 4 to 11 ns (release 1.0: 13,029 ns)
     - run 22, fcd6cdb
   * - setup and hold, every mode and corner, extracted
     - no negative slack
     - setup +0.197 ns (TDO, func, slow), hold +0.072 ns (shift, fast)
     - run 22, cb2e4ce
   * - the same on the filled database (the flow's extraction, fill as grounded metal)
     - no negative slack
     - core clock setup +0.349 ns (+0.584 before fill), TDO +0.184 ns, hold +0.087 ns (fast); the patched registers keep +1.93 ns of setup (slow) and +0.28 ns of hold (fast)
     - run 22, fcd6cdb
   * - output ports, the flow's timing against sign-off's
     - within 2% of the clock period
     - 204 of 204 figures, at most 0.099 ns apart
     - run 22 build, e10faac
   * - hand-off models against sign-off's port slacks
     - within 2% of the clock period, at every corner
     - at most 0.004 ns apart, slow, typical and fast
     - run 22 build, e10faac
   * - clock trees, slow corner, func
     - (own check)
     - insertion 2.40 to 2.70 ns and skew 0.30 ns on core_clk, 0.21 ns on rmii_clk, 0.31 ns on tck
     - run 22, fcd6cdb
   * - router violations, DRC, LVS
     - none, clean, clean
     - 0, 0, clean
     - run 22, cb2e4ce
   * - antennas
     - none
     - the flow's and sign-off's antenna checks clean
     - run 22, cb2e4ce
   * - metal and active density
     - the kit's density rules
     - met (sign-off's DRC with density rules, on the fill of the database)
     - run 22, cb2e4ce
   * - static IR drop at the workload's power
     - 1.6%
     - 0.17% (2.07 mV), 44.2 mW
     - run 22, cb2e4ce
   * - static IR drop at MBIST group activity
     - 1.6%
     - 0.68% at worst (group 0, VSS, 67.6 mW), supply pads as the only sources
     - run 22, fcd6cdb
   * - SFD to timestamp capture
     - at most 4 REF_CLK cycles, constant
     - 2, on both ports over 40 frames each (patched RTL)
     - run 22, fcd6cdb
   * - scan shift on the final netlist
     - every chain
     - six chains of 2,141, 2,142, 2,141, 2,141, 2,141 and 2,139 flops, 9 lockup latches, at 25 MHz
     - run 22, fcd6cdb
   * - MBIST on the final netlist
     - every macro
     - the whole March test of all 11 macros passes; a planted stuck bit fails that macro alone
     - run 22, fcd6cdb
   * - four-state reset
     - no unknown control output
     - none after reset, patched RTL and final netlist
     - run 22, fcd6cdb
   * - TopMetal2 spacing beside wide lines
     - 5 um
     - kept (TopMetal2 as released)
     - run 22, cb2e4ce
   * - decap share of free sites
     - at least 50%
     - 79.9%
     - run 22, fcd6cdb
   * - spares
     - about 1% of instances, every site within 200 um
     - 1.00%, 193.5 um; after the ECO every site is within 342.7 um of a group that it left whole
     - run 22, fcd6cdb
   * - RTL coverage by the bench
     - 90% of lines and branches
     - lines 96.9%, branches 95.2% (patched RTL)
     - run 22, cb2e4ce
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 27 of 30, 19 of 20 (patched RTL)
     - run 22, cb2e4ce
   * - receive and transmit channels (workload)
     - at least 32 each
     - 32 and 32
     - run 22, cb2e4ce
   * - FSYNC to first TDM output bit
     - at most 6 core cycles
     - 0 (the first bit is out when FSYNC rises)
     - run 22, cb2e4ce



Release 1.0
-----------

Release 1.0 is the layout of run 19, built by ``make signoff`` from a clean checkout of
0727e32, whose design inputs are unchanged in 9d300c8. At 9d300c8 the same build then ran
``SIGNOFF_FLAGS=--release make signoff`` (run 20): the layout stage found nothing to redo, the
project's checks and self-test passed, ``signoff run --release`` ended
``SIGNOFF PASS awaji_chip: 30 passed`` with every figure within 2% of ``runs/signoff.csv``, the
port comparison passed 204 of 204, and ``make handoff`` built and read back every view. The
targets above come from these two runs, and ``runs/final_reports.rst`` holds the release
run's worst paths, clock trees, IR drop and test results.

Closed in this release: the fixed outline, the metal fill in the database and timed by
the flow, the pad nets modelled alike by the flow and sign-off, review findings P8 and P12
(fixed in the RTL with failing cases first), mutant 92 (caught), the memory test and scan
shift on the final netlist, the hand-off views, and the integration notes.

Still open, each with its reason in the open list: sign-off's extraction ignores the fill
(a tool limitation, with the flow's extraction standing in), P3 and P9 as host rules, P10
and P17 as listed weaknesses, four mutant survivors that nothing at the pins can show, the
kit's extra DRC rules, which a release of this size leaves out, and the limits of the
timing models.


Release 1.1
-----------

Release 1.1 is release 1.0's layout with the fix of review finding P17 made in metal. After
the grandmaster steps its time, release 1.0 took the first Sync's path delay with a
Delay_Req exchange from before the step and set the wallclock 13 us ahead, with ``mclk_ref``
7.8 us off the master's grid until a later set. Release 1.1 defers that set to the next
measurement and drops both ports' path delays, waiting Delay_Resp differences and
Delay_Req exchanges, so the set uses a delay measured after the step (the specification,
section Time base). A set is now specified to 100 ns.

- The change: ``eco/p17_rtl.patch`` (the slave's sequencer and one new flop) and
  ``eco/p17_bench.patch`` (the master step case in the ``reload`` run) in release 1.1's commit,
  where ``rtl/`` and ``tb/`` stay as released 1.0. The master step case fails on the 1.0 RTL
  (the first set after the step 13,029 ns ahead) and passes on 1.1 (4 to 11 ns). Both
  changes are now folded into ``rtl/`` and ``tb/`` for the next revision.
- The patch: ``flow/eco_p17.tcl`` of release 1.1's tree builds it in the database that
  ``make release-1.0`` rebuilds, from 20 spare cells of 7 spare groups (7 nand, 6 nor and
  6 mux gates and 1 scan flop), and adds, moves, resizes or removes no other cell. The new flop is on a leaf of the
  slave's clock tree and in scan chain 1. Sign-off counts 57 nets rerouted, all below
  TopMetal1: the same 56 signal nets that the flow counts (20 of them new), and the metal
  fill, which sign-off's comparison takes as one more net and which is cut back around the
  new wires with the finishing stage's keep-outs.
  ``runs/eco_p17.rst`` lists the spares with their distances, the nets and the fill.
- Slack before and after, in the flow's extraction with the fill as grounded metal: every
  mode's worst endpoint is unchanged at both corners (setup +0.184 ns, hold +0.087 ns). At
  the registers that the patch changes, setup at the slow corner went from +2.859 to
  +1.927 ns and hold at the fast corner from +0.216 to +0.279 ns.
- Sign-off: run 22 (``make signoff`` from a clean checkout of fcd6cdb, with sign-off's
  ``--record`` run at cb2e4ce on the same build) ended `SIGNOFF PASS awaji_chip_eco:
  30 passed`, with frozen (base layers, placement, clock tree but for the new flop, pins,
  pin order, outline, ports, TopMetal1, TopVia2 and TopMetal2) and equivalence passing.
  Run 23, the release run, then rebuilt everything from a clean checkout of e10faac (the
  record's commit) with ``SIGNOFF_FLAGS=--release make signoff``: release 1.0 rebuilt from
  its commit, release 1.1 built on it (its patched DEF byte-identical to run 22's), every
  own check on the patched layout, ``signoff run --release`` ending `SIGNOFF PASS
  awaji_chip_eco: 31 passed` with all 22 recorded figures within 2% of
  ``runs/signoff.csv``, the port comparison (204 of 204) and ``make handoff``; 14 steps
  passed, 0 failed, in 58 minutes with sign-off on 12 cores. ``runs/final_reports.rst``
  holds its worst paths, clock trees, IR drop and test results.
- The hand-off views now carry sign-off's own SPEF of each corner, and their Liberty
  models agree with sign-off's port slacks within 0.004 ns at the slow, typical and fast
  corners, where the 1.0 views were up to 0.35 ns apart (``runs/handoff_views.rst``).

Still open after 1.1, each with its reason in the open list: sign-off's extraction still
ignores the fill, P3 and P9 as host rules, P10 as a listed weakness, the four mutant
survivors, the kit's extra DRC rules, the limits of the timing models, the spare reach
left beside the slave, and the bench's run time.

