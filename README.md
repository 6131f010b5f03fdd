# awaji-aoip

awaji-aoip is a 32x32-channel AES67 audio-over-IP endpoint chip in IHP SG13G2 at
118 MHz. It receives up to 32 channels of L16 or L24 audio from two redundant 100 Mb/s
RMII networks, merges the two copies of each stream, buffers 128 sample periods and plays
them out on four TDM8 lanes; it packs 32 channels from four TDM8 input lanes into RTP
packets sent on both networks. A PTP slave disciplines the wallclock and a media-clock
NCO gives the RTP sample count and a 48 kHz reference. Everything is configured and
tested through JTAG. The die has 64 pads and 11 SRAM macros.

![finished layout](doc/layout.png)

The picture is drawn by `make readme-picture FLOW_DIR=build/eco/flow` from the patched DEF
of release 1.1 (run 22, fcd6cdb), which differs from release 1.0's in the wires of 56 nets
and in the fill cut back around them.

Release 1.0 runs from the RTL to a GDS with seal ring and metal fill in the database, and
was signed off in runs 19 and 20. Release 1.1 is that layout with a metal-only fix of the
PTP slave (review finding P17): `make signoff` from a clean checkout rebuilds release 1.0
from its commit, patches it from spare cells and signs the patched layout off with
`signoff/awaji_chip_eco.toml`. Run 22 ended `SIGNOFF PASS awaji_chip_eco: 30 passed` and
wrote the record; run 23, from a clean checkout of e10faac, passed the release bars with
`SIGNOFF PASS awaji_chip_eco: 31 passed`. See Release 1.0 and Release 1.1 below.

`rtl/` and `tb/` now hold the next revision's sources: release 1.0's RTL with the P17 fix
folded in, and a bench that holds at any core clock from 7.5 to 8.5 ns, ready for a
125 MHz grade. Each release is rebuilt from its own commit; run 24 rebuilt release 1.1
that way, byte for byte as run 23, and signed it off again (`SIGNOFF PASS
awaji_chip_eco: 31 passed`). See Next revision's sources below.

## RTL freeze

The RTL was frozen at e58928f. Since then it has changed twice in `rtl/`: for the fixes of
review findings P8 and P12 (f4ebb63), each with a testbench case that fails on the frozen
RTL, and for the fix of P17 (7d5912d), which release 1.1 made in metal and which is now
folded into `rtl/` and `tb/` with its case, which fails on the 1.0 RTL. `rtl/` and `tb/`
are therefore the next revision's sources, and the releases are built from their own
commits (Building each release). Any further change needs a reason from a report, a
review or a failing test. The outline
is fixed in the flow's settings from the frozen netlist at 53% utilization, with the core
at 1.3:1, and the specification's limits hold the die area as a goal:

| outline | width x height | area |
|---|---|---|
| core | 2575.20 x 1980.72 um | 5,100,750 um2 |
| die | 3335.52 x 2744.28 um | 9,153,601 um2 (sign-off's `die_area_um2`, at most 9,153,601) |

The die adds 60 um from the core to the supply rings, 180 um of pad cells and 140 um of
bond pads and seal ring on each side. The floorplan check holds the placed design to this
outline and to 53% within 1.5 points (52.97% in run 19).

## Targets and results

Release 1.1's figures come from run 22: `make signoff` from a clean checkout of fcd6cdb
(release 1.0 rebuilt, release 1.1 built on it, every own check), then sign-off with
`--record` at cb2e4ce on that build. The port comparison and the hand-off views ran on the
same build at e10faac. Run 24 (`SIGNOFF_FLAGS=--release make signoff` from a clean clone
of 8fa5bd2, release 1.1 rebuilt from its own commit) reproduced the same netlist, patched
DEF and GDS and the same sign-off figures (`runs/release_1_1_rebuild.rst`). Release 1.0's
figures are in `runs/release.rst` (runs 19 and 20).

| target | specification | result | run, commit |
|---|---|---|---|
| standard cells (logic cells) | about 32,000 first estimated; 42,600 planned from the trial synthesis at `CONTEXTS` = 4 (the specification's section Size) | 42,669 in the patched RTL's synthesis (45,759 with buffers and ties); the layout keeps release 1.0's 42,706 and adds none | run 22, fcd6cdb |
| stream contexts | 4 to 12, nearest 32,000 cells | 4 | run 4 (trial synthesis), 6634ce5 |
| core outline, utilization | 1.3:1, 53%, fixed at RTL freeze | 2575.20 x 1980.72 um, 52.97% placed (release 1.0's placement, unchanged) | run 22, fcd6cdb |
| sign-off verdict | SIGNOFF PASS | PASS, 30 checks passed, none pending | run 22, cb2e4ce |
| the ECO: cells added, moved, resized, removed | none (the specification's goals in the ECO configuration) | 0, 0, 0, 0; 20 spare cells of 7 groups used; 57 nets rerouted | run 22, cb2e4ce |
| the ECO: base layers, cell placement, pins, outline, TopMetal1 and TopMetal2 | unchanged from release 1.0 | unchanged (sign-off's frozen check against the rebuilt 1.0 layout) | run 22, cb2e4ce |
| the ECO: patched layout against the patched RTL | equivalent | equivalent (sign-off's equiv and rtl checks) | run 22, cb2e4ce |
| a wallclock set after a master step | within 100 ns of the master | 4 to 11 ns (release 1.0: 13,029 ns) | run 22, fcd6cdb |
| setup and hold, every mode and corner, extracted | no negative slack | setup +0.197 ns (TDO, func, slow), hold +0.072 ns (shift, fast) | run 22, cb2e4ce |
| the same on the filled database (the flow's extraction, fill as grounded metal) | no negative slack | core clock setup +0.349 ns (+0.584 before fill), TDO +0.184 ns, hold +0.087 ns (fast); the patched registers keep +1.93 ns of setup (slow) and +0.28 ns of hold (fast) | run 22, fcd6cdb |
| output ports, the flow's timing against sign-off's | within 2% of the clock period | 204 of 204 figures, at most 0.099 ns apart | run 22 build, e10faac |
| hand-off models against sign-off's port slacks | within 2% of the clock period, at every corner | at most 0.004 ns apart, slow, typical and fast | run 22 build, e10faac |
| clock trees, slow corner, func | (own check) | insertion 2.40 to 2.70 ns and skew 0.30 ns on core_clk, 0.21 ns on rmii_clk, 0.31 ns on tck | run 22, fcd6cdb |
| router violations, DRC, LVS | none, clean, clean | 0, 0, clean | run 22, cb2e4ce |
| antennas | none | the flow's and sign-off's antenna checks clean | run 22, cb2e4ce |
| metal and active density | the kit's density rules | met (sign-off's DRC with density rules, on the fill of the database) | run 22, cb2e4ce |
| static IR drop at the workload's power | 1.6% | 0.17% (2.07 mV), 44.2 mW | run 22, cb2e4ce |
| static IR drop at MBIST group activity | 1.6% | 0.68% at worst (group 0, VSS, 67.6 mW), supply pads as the only sources | run 22, fcd6cdb |
| SFD to timestamp capture | at most 4 REF_CLK cycles, constant | 2, on both ports over 40 frames each (patched RTL) | run 22, fcd6cdb |
| scan shift on the final netlist | every chain | six chains of 2,141, 2,142, 2,141, 2,141, 2,141 and 2,139 flops, 9 lockup latches, at 25 MHz | run 22, fcd6cdb |
| MBIST on the final netlist | every macro | the whole March test of all 11 macros passes; a planted stuck bit fails that macro alone | run 22, fcd6cdb |
| four-state reset | no unknown control output | none after reset, patched RTL and final netlist | run 22, fcd6cdb |
| TopMetal2 spacing beside wide lines | 5 um | kept (TopMetal2 as released) | run 22, cb2e4ce |
| decap share of free sites | at least 50% | 79.9% | run 22, fcd6cdb |
| spares | about 1% of instances, every site within 200 um | 1.00%, 193.5 um; after the ECO every site is within 342.7 um of a group that it left whole | run 22, fcd6cdb |
| RTL coverage by the bench | 90% of lines and branches | lines 96.9%, branches 95.2% (patched RTL) | run 22, cb2e4ce |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 (patched RTL) | run 22, cb2e4ce |
| receive and transmit channels (workload) | at least 32 each | 32 and 32 | run 22, cb2e4ce |
| FSYNC to first TDM output bit | at most 6 core cycles | 0 (the first bit is out when FSYNC rises) | run 22, cb2e4ce |

The next revision's sources (`rtl/` and `tb/` at 608b320) were checked without a layout
in run 25:

| target | specification | result | run, commit |
|---|---|---|---|
| the bench at core_clk 7.5, 8.0 and 8.4745 ns | every run passes, with its figures right | 12 of 12 runs at each; 32 and 32 channels and 0 cycles from FSYNC to the first bit at each | run 25, 608b320 |
| the burst sweep at each period | both outcomes seen | silent 5 and played 3 times at 7.5 ns, 4 and 4 at 8.0 and 8.4745 ns | run 25, 608b320 |
| RTL coverage by the bench (8.4745 ns) | 90% of lines and branches, no lower than release 1.1 | lines 96.9%, branches 95.2% | run 25, 608b320 |
| mutants caught (8.4745 ns) | 26 of 30 and 14 of 20, no fewer than release 1.1 | 27 of 30, 19 of 20 | run 25, 608b320 |
| the bench's wall time in sign-off | 40 s | 37 to 54 s at 8.0 ns over eight runs on an idle machine (release 1.1's bench: 41 to 48 s over three) | run 25 and `runs/bench_periods.rst`, 608b320 |

Figures name the run record in `runs/` and the commit that made them. The ECO's spares,
nets, fill and slack before and after are in `runs/eco_p17.rst`, and the worst paths,
clock trees, IR drop and test results of the release run in `runs/final_reports.rst`.

## Open list

- tool: sign-off's extraction ignores the metal fill in the DEF, so its timing and IR see
  the finished database without fill (seen by extracting with and without the fill: equal
  SPEF files, `runs/fill_timing.rst`; tried again with sign-off 1.6d for release 1.1, with
  the same result, `runs/handoff_views.rst`). The flow's own extraction of the filled
  database, with the fill as grounded metal, stands in; it is the table's second timing
  row, and the hand-off views carry the fill's setup cost as a note. On the output ports
  the fill costs up to 0.31 ns in that model (`tdm_dout[3]`, which keeps 4.0 ns).
- Findings P3 and P9 of the design review stay host rules and P10 a listed weakness, each
  with its reason in the review table. P16 (the memory test draws more than the workload)
  is covered by the MBIST IR check. P17 is fixed in release 1.1.
- The ECO took 20 spare cells of 7 groups beside and west of the PTP slave. Every site is
  still within 193.5 um of a spare group, but only within 342.7 um of a group that is
  still whole, so a later change there reaches farther than the specification's 200 um.
- The bench's twelve runs take 37 to 54 s together at 8.0 ns in sign-off on an idle
  machine, over eight runs, and 42 to 46 s at 8.4745 ns in run 25, against the 40 s that
  sign-off asks for to keep gate simulation and mutants quick; the wall time of the same
  bench varies that much on this machine. Waits that an event can end now end on it, which cut
  6% of the chip time, and the rest is set by the chip's timers and the cases (the
  verification plan, section Run lengths). Sign-off prints the overrun as a note.
- Rows G1 to G3 of the design review (SRAM read capture, TDM inputs and registered
  outputs at 8.0 ns) stay open until the next revision has a layout.
- Mutant survivors 8, 13, 19 and 94 show nothing at the pins that the interface
  description fixes; the reasons are in the verification plan, section Mutants.
- The kit's extra DRC rules are left out, as sign-off does at a release over 10,000 cells.
- The timing models in the hand-off views cover the functional mode, leave the board's 5%
  derate out of their arcs and give the I/O supply at the core voltage.
- `tb/pending` is empty and nothing is pending in sign-off (no `signoff/pending`).
- The flow's timing of the ECO covers the slow and fast corners; the typical corner is
  timed by sign-off alone.

## Release 1.0

Release 1.0 is the layout of run 19, built by `make signoff` from a clean checkout of
0727e32, whose design inputs are unchanged in 9d300c8. At 9d300c8 the same build then ran
`SIGNOFF_FLAGS=--release make signoff` (run 20): the layout stage found nothing to redo, the
project's checks and self-test passed, `signoff run --release` ended
`SIGNOFF PASS awaji_chip: 30 passed` with every figure within 2% of `runs/signoff.csv`, the
port comparison passed 204 of 204, and `make handoff` built and read back every view. The
targets above come from these two runs, and `runs/final_reports.rst` holds the release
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

## Release 1.1

Release 1.1 is release 1.0's layout with the fix of review finding P17 made in metal. After
the grandmaster steps its time, release 1.0 took the first Sync's path delay with a
Delay_Req exchange from before the step and set the wallclock 13 us ahead, with `mclk_ref`
7.8 us off the master's grid until a later set. Release 1.1 defers that set to the next
measurement and drops both ports' path delays, waiting Delay_Resp differences and
Delay_Req exchanges, so the set uses a delay measured after the step (the specification,
section Time base). A set is now specified to 100 ns.

- The change: `eco/p17_rtl.patch` (the slave's sequencer and one new flop) and
  `eco/p17_bench.patch` (the master step case in the `reload` run) in release 1.1's commit,
  where `rtl/` and `tb/` stay as released 1.0. The master step case fails on the 1.0 RTL
  (the first set after the step 13,029 ns ahead) and passes on 1.1 (4 to 11 ns). Both
  changes are now folded into `rtl/` and `tb/` for the next revision.
- The patch: `flow/eco_p17.tcl` of release 1.1's tree builds it in the database that
  `make release-1.0` rebuilds, from 20 spare cells of 7 spare groups (7 nand, 6 nor and
  6 mux gates and 1 scan flop), and adds, moves, resizes or removes no other cell. The new flop is on a leaf of the
  slave's clock tree and in scan chain 1. Sign-off counts 57 nets rerouted, all below
  TopMetal1: the same 56 signal nets that the flow counts (20 of them new), and the metal
  fill, which sign-off's comparison takes as one more net and which is cut back around the
  new wires with the finishing stage's keep-outs.
  `runs/eco_p17.rst` lists the spares with their distances, the nets and the fill.
- Slack before and after, in the flow's extraction with the fill as grounded metal: every
  mode's worst endpoint is unchanged at both corners (setup +0.184 ns, hold +0.087 ns). At
  the registers that the patch changes, setup at the slow corner went from +2.859 to
  +1.927 ns and hold at the fast corner from +0.216 to +0.279 ns.
- Sign-off: run 22 (`make signoff` from a clean checkout of fcd6cdb, with sign-off's
  `--record` run at cb2e4ce on the same build) ended `SIGNOFF PASS awaji_chip_eco:
  30 passed`, with frozen (base layers, placement, clock tree but for the new flop, pins,
  pin order, outline, ports, TopMetal1, TopVia2 and TopMetal2) and equivalence passing.
  Run 23, the release run, then rebuilt everything from a clean checkout of e10faac (the
  record's commit) with `SIGNOFF_FLAGS=--release make signoff`: release 1.0 rebuilt from
  its commit, release 1.1 built on it (its patched DEF byte-identical to run 22's), every
  own check on the patched layout, `signoff run --release` ending `SIGNOFF PASS
  awaji_chip_eco: 31 passed` with all 22 recorded figures within 2% of
  `runs/signoff.csv`, the port comparison (204 of 204) and `make handoff`; 14 steps
  passed, 0 failed, in 58 minutes with sign-off on 12 cores. `runs/final_reports.rst`
  holds its worst paths, clock trees, IR drop and test results.
- The hand-off views now carry sign-off's own SPEF of each corner, and their Liberty
  models agree with sign-off's port slacks within 0.004 ns at the slow, typical and fast
  corners, where the 1.0 views were up to 0.35 ns apart (`runs/handoff_views.rst`).

Still open after 1.1, each with its reason in the open list: sign-off's extraction still
ignores the fill, P3 and P9 as host rules, P10 as a listed weakness, the four mutant
survivors, the kit's extra DRC rules, the limits of the timing models, the spare reach
left beside the slave, and the bench's run time.

## Next revision's sources

The next base-layer revision closes the same chip at a 125 MHz core clock. Its sources
start from release 1.1's: the P17 fix and its master step case are folded into `rtl/`
(`rtl/ptp_slave.sv`) and `tb/` (7d5912d), and the bench was made to hold at any core clock
from 7.5 to 8.5 ns (f1593a8, review row G4). Every bench figure that depended on the
118 MHz period is now derived from `+period_ns` or measured in the run: the burst sweep's
lead, the PTP loss timeout, the codec's period, the FSYNC figure and the frame count
reload after MBIST (the verification plan, section Core clock period). No case, check or
bound was dropped or widened, and coverage and mutants are as in release 1.1.
`make bench-periods` runs sign-off's bench check at 7.5, 8.0 and 8.4745 ns, and CI runs
it (run 25, `runs/bench_periods.rst`). No layout has been made of these sources, and
`make signoff` still builds and signs off release 1.1.

## Building each release

Release 1.0 is rebuilt by `make release-1.0` from the commit named in
`eco/release-1.0.commit`. The target extracts that commit's tree into
`build/release-1.0/src` and runs the tree's own `make gds` there, so the layout lands in
`build/release-1.0/src/build/flow` and the netlist in `build/release-1.0/src/build/synth`.
It needs a full clone, because a shallow one lacks the commit. A second run finds nothing
to redo. The rebuild and its comparison with run 19 are recorded in
`runs/release_1_0_rebuild.rst`.

Release 1.1 is built by `make release-1.1`, which runs `make release-1.0` first. It
extracts the commit named in `eco/release-1.1.commit` (4e920ff, the last commit of release
1.1) into `build/release-1.1/src` and runs that tree's own `make release-1.1`, whose
`build/release-1.0` is a link to the folder above, so release 1.0 is built once. There the
patches of that tree's `eco/` are applied to copies of release 1.0's `rtl/` and `tb/`, the
patched RTL is synthesized, and the rebuilt 1.0 database is patched with its
`flow/eco_p17.tcl`; the patched layout keeps the finished layout's file names (`final.def`,
`final.gds`, `11_finish.spef` and so on). `build/eco` is a link to that tree's
`build/eco`, which the checks and `signoff/awaji_chip_eco.toml` read. Like release 1.0, it
needs a full clone. `make signoff` builds release 1.1 this way, runs the project's checks
on it and signs it off. The rebuild from the release's own commit and its comparison with
run 23 are recorded in `runs/release_1_1_rebuild.rst`.

`make gds` in this tree builds the layout of `rtl/` as it now stands, the next revision's
RTL with the P17 fix, at 118 MHz with release 1.0's constraints and scripts. That layout
is no release, and nothing in `make signoff` reads it.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: reference model tests, sign-off's function checks on `rtl/` and `tb/`, sign-off's bench check at three core periods, the flow of `rtl/` through placement, sign-off's early checks, the floorplan and scan check and equivalence; ends with `N passed, N failed` |
| `make bench` | the testbench in Verilator, every run |
| `make bench-periods` | sign-off's bench check at core_clk periods of 7.5, 8.0 and 8.4745 ns, each with its own reports in `build/signoff/bench_PERIOD`, and each window run's burst sweep summary |
| `make model-test` | the reference model's tests |
| `make model` | the two Murphi protocol models (outside CI; needs `rumur`) |
| `make flow` | synthesis and layout through detailed placement, and the placed picture |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make gds` | the layout of `rtl/` on to the clock trees, routing, the timing ECO, spares, decap and fill, and the GDS with seal ring and fill (no release: see Building each release) |
| `make checks` | the project's own checks on the finished layout: scan shift, four-state reset, clock trees, SFD-to-timestamp latency, IR at MBIST activity and the whole memory test |
| `make release-1.0` | release 1.0's layout, rebuilt from its commit into `build/release-1.0` (needs a full clone) |
| `make release-1.1` | release 1.1, rebuilt from its commit into `build/release-1.1` on the rebuilt 1.0 layout: the patched sources and their synthesis, the metal-only patch, its extraction and timing before and after, and its GDS; `build/eco` links to the results (needs a full clone) |
| `make signoff` | from a clean checkout: release 1.0 rebuilt and release 1.1 built on it, the floorplan and finish checks, `make checks` and `make selftest` on the patched layout, a whole sign-off run of `signoff/awaji_chip_eco.toml` (about 70 minutes, 30 GB; `SIGNOFF_FLAGS=--record` or `--release` pass on), the port comparison and `make handoff`; fails if any step fails |
| `make selftest` | every own check run on its bad inputs in `tests/cases`, each of which must fail |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LVS netlists, netlist, sign-off's SPEF of each corner, SDC per mode, LEF abstract, Liberty models, pad list and the fill's setup cost; `FLOW_DIR` and `SIGNOFF_DIR` name the layout and its sign-off folder |
| `make pad-list`, `make unit-share` | the generated tables `doc/pad_list.rst` and `doc/unit_share.rst` |
| `make readme-picture` | the layout picture below |

The test command is `make ci`; `.ci/run` installs what it needs and calls it.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from a whole run signs the design off. Synthesis, layout, simulation and
equivalence run on the machine's own tools, described with their versions and the step
each one runs in [tools/README.rst](tools/README.rst). Verilator builds the testbench,
OpenROAD draws the pictures, and `rumur` (from Debian) checks the protocol models.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `awaji_chip` holds the pads and `awaji_core` |
| `tb/` | the chip testbench and its models |
| `model/` | the Python reference model and its tests; `model/murphi/` the protocol models |
| `constraints/` | one SDC per mode: `func`, `shift`, `mbist` |
| `flow/` | one layout script per stage, and the flow's settings |
| `scripts/` | the CI and sign-off steps and the project's own layout checks |
| `signoff/` | the sign-off configuration and the specification's limits |
| `views/` | the bond pad's Liberty view and model, which the kit lacks |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes, the design review, the verification plan |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout and equivalence tools |
| `tests/` | bad inputs for the project's own checks (`tests/cases`); nothing is taken from elsewhere |
