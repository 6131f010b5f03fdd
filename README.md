# awaji-aoip

awaji-aoip is a 32x32-channel AES67 audio-over-IP endpoint chip in IHP SG13G2. It receives
up to 32 channels of L16 or L24 audio from two redundant 100 Mb/s RMII networks, merges the
two copies of each stream, buffers 128 sample periods and plays them out on four TDM8 lanes;
it packs 32 channels from four TDM8 input lanes into RTP packets sent on both networks. A
PTP slave disciplines the wallclock and a media-clock NCO gives the RTP sample count and a
48 kHz reference. Everything is configured and tested through JTAG. The die has 64 pads
and 11 SRAM macros.

Release 2.0 is the 125 MHz grade: the same die, pinout and macros, with the core clock at
8.0 ns. Releases 1.0 and 1.1 are the 118 MHz part (8.4745 ns), and the 2.0 die serves
118 MHz boards as well. Release 2.0 is signed off (runs 32 and 33), and the story of each
release from the RTL freeze on is told in [Releases](runs/releases.rst).

![finished layout](doc/layout.png)

The picture is release 2.0's finished layout, drawn by `make readme-picture` from the
filled DEF of run 32.

## Targets and results

The figures are release 2.0's, from run 32 (`SIGNOFF_FLAGS=--record make signoff` at
4498b0a), and run 33 gave the same from a clean clone of 1600957. Each names its record in
[runs/](runs/README.rst) and its commit. The SRAM, TDM and registered-output rows time the
finished layout on sign-off's parasitics with `make path-classes PATHS_STAGE=final
PATHS_SPEF_DIR=build/signoff/awaji_chip_125/parasitics`. Releases 1.0 and 1.1's figures
are in [Releases 1.0 and 1.1](runs/releases_1_0_1_1.rst).

| target | specification | result | run, commit |
|---|---|---|---|
| core clock | 8.0 ns in `func` and `mbist`, 3% setup uncertainty (the grade's limits) | 8.0 ns, 0.24 ns; the bench runs at 8.0 ns | run 32, 4498b0a |
| standard cells (logic cells) | about 32,000 first estimated; 42,600 planned from the trial synthesis at `CONTEXTS` = 4 (the specification's section Size), at most 64,000 | 42,833 in synthesis (45,862 with buffers and ties) | run 32, 4498b0a |
| stream contexts | 4 to 12, nearest 32,000 cells | 4 | run 4 (trial synthesis), 6634ce5 |
| core outline, utilization | 1.3:1, 53%, fixed at RTL freeze | 2575.20 x 1980.72 um, 53.10% placed | run 32, 4498b0a |
| die area | at most 9,153,601 um2 | 9,153,601 um2 | run 32, 4498b0a |
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks passed, none pending; with `--release`, 30 passed, record 19 of 19 | runs 32 and 33, 4498b0a and 1600957 |
| core logic before the clock tree | at least +0.3 ns placed (the plan, for the fill's cost) | +0.636 ns, so no RTL change | run 26, 76a9c69 |
| setup and hold, every mode and corner, extracted | no negative slack | setup +0.181 ns (TDO, func, slow), core_clk +0.488 ns (core logic), hold +0.075 ns (func, mbist and shift, fast) | run 32, 4498b0a |
| the same on the filled database (the flow's extraction, fill as grounded metal) | core_clk positive at the slow corner | core_clk +0.319 ns (+0.461 before fill), TDO +0.178 ns, hold +0.085 ns (fast) | run 32, 4498b0a |
| SRAM reads (review row G1) | setup and hold met with no logic before the read register and no multicycle path | setup +1.107 ns (slow), hold +1.548 ns (fast); 640 of 640 `A_DOUT` pins drive their read register alone | run 32, 4498b0a |
| SRAM clock lead (G1) | at least 0.3 ns at the slow corner, at most 1.2 ns at either (stated in the flow's settings) | 0.540 to 0.823 ns slow, 0.213 to 0.332 ns fast, all eleven macros | run 32, 4498b0a |
| TDM inputs (G2) | setup and hold of `tdm_din*`, `tdm_bclk`, `tdm_fsync` at both corners | setup +0.777 ns (slow), hold +0.156 ns (fast), with one delay cell trimmed from each input; +0.777 ns setup on the filled database | run 32, 4498b0a |
| registered outputs (G3) | output setup in `func` and `mbist` at the slow corner | +1.170 ns (`status[0]`) in both modes; +1.131 ns on the filled database | run 32, 4498b0a |
| the 2.0 layout at 118 MHz | sign-off's timing checks pass with `signoff/awaji_chip.toml` | 8 of 8 timing checks pass, setup +0.181 ns, hold +0.075 ns | run 32, 4498b0a |
| output ports, the flow's timing against sign-off's | within 2% of the clock period | 204 of 204 figures, at most 0.111 ns apart | run 32, 4498b0a |
| hand-off models against sign-off's port slacks | within 2% of the clock period, at every corner | 66 of 66 at each corner, at most 0.005 ns apart; `jtag_tms` hold compared at sign-off's own endpoint | run 32, 4498b0a |
| clock trees, slow corner, func | (own check) | core_clk insertion 2.61 ns mean, 2.78 ns latest, with the six output flops of the early branch from 1.16 ns; skew 0.24 ns on rmii_clk, 0.47 ns on tck | run 32, 4498b0a |
| router violations, DRC, LVS | none, clean, clean | 0, 0, clean | run 32, 4498b0a |
| antennas | none | the flow's and sign-off's antenna checks clean; the kit's deck made strict (`make antenna-strict`) 0 markers | run 32, 4498b0a |
| metal and active density | the kit's density rules | met (sign-off's DRC with density rules, on the fill of the database); Metal1 to Metal5 at least 29.4% in every 800 um window | run 32, 4498b0a |
| power at the workload | about 47 mW planned | 46.5 mW (typical corner) | run 32, 4498b0a |
| static IR drop at the workload's power | 1.6% | 0.18% (2.15 mV, VSS) | run 32, 4498b0a |
| static IR drop at MBIST group activity | 1.6% | 0.87% at worst (group 2, VSS, 70.0 mW), supply pads as the only sources | run 32, 4498b0a |
| SFD to timestamp capture | at most 4 REF_CLK cycles, constant | 2, on both ports over 64 frames each | run 32, 4498b0a |
| scan shift on the final netlist | every chain | six chains of 2,141 flops (2,140 in chain 5), 10 lockup latches, at 25 MHz | run 32, 4498b0a |
| MBIST on the final netlist | every macro, at 125 MHz | the whole March test of all 11 macros passes; a planted stuck bit fails that macro alone | run 32, 4498b0a |
| four-state reset | no unknown control output | none after reset, RTL and final netlist | run 32, 4498b0a |
| decap share of free sites | at least 50% | 80.3% | run 32, 4498b0a |
| spares | about 1% of instances, every site within 200 um of a whole group | 0.97% (120 groups), 187.2 um | run 32, 4498b0a |
| RTL coverage by the bench | 90% of lines and branches | lines 96.9%, branches 95.2% | run 32, 4498b0a |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | run 32, 4498b0a |
| receive and transmit channels (workload) | at least 32 each | 32 and 32 | run 32, 4498b0a |
| FSYNC to first TDM output bit | at most 6 core cycles | 0 (the first bit is out when FSYNC rises) | run 32, 4498b0a |
| the bench at core_clk 7.5, 8.0 and 8.4745 ns | every run passes, with its figures right | 12 of 12 runs at each | run 25, 608b320 |

## Open list

- tool: sign-off's extraction ignores the metal fill in the DEF, so its timing and IR see
  the database without fill. Extracting with and without the fill gave equal SPEF files
  (`runs/fill_timing.rst`), as did sign-off 1.6d for release 1.1 (`runs/handoff_views.rst`)
  and three times for release 2.0, at the slow, typical and fast corners but for the date
  line (1,070,032 fill shapes on run 28's layout, 1,070,610 on run 32's,
  `runs/release_2_0_first.rst` and `runs/release_2_0.rst`). The flow's own extraction of
  the filled database, with the fill as grounded metal, stands in. It gives the targets'
  filled-database row, and the hand-off views carry the fill's setup cost as a note. On
  release 2.0 the fill costs core_clk 0.142 ns, the asynchronous group 0.157 ns and the
  maximum-delay group 0.091 ns, which keep +0.319, +0.682 and +1.438 ns.
- The early branch puts six flops 1.0 to 1.4 ns ahead of the core_clk tree, so the clock
  check's core_clk skew (1.62 ns at the slow corner) counts them with the tree. Sign-off
  lists them as clocked apart for pin timing and holds the other port registers within
  0.06 ns of their mean.
- The TDM inputs' hold delay is trimmed in the timing ECO on the flow's extraction, which
  reads that hold within 0.01 ns of sign-off's. The trim keeps 0.1 ns of hold and a guard of
  0.02 ns in the flow, and sign-off leaves +0.158 to +0.273 ns at the fast corner. Its paths
  are held from the ECO's repairs, so a later change that shortens the tree at those flops
  would have to be caught by sign-off's hold check, as it is in every run.
- The strict antenna deck (`make antenna-strict`) is the kit's deck with the edits that
  sign-off's notes give. It found nothing on runs 28 and 32 and has not been seen to flag a
  bad layout. Only the script that reads its report was seen to fail.
- Findings P3 and P9 of the design review stay host rules and P10 a listed weakness, each
  with its reason in the review table. P16 (the memory test draws more than the workload)
  is covered by the MBIST IR check.
- The bench's twelve runs took 54 s in run 32 (with the strict antenna deck beside sign-off)
  and 50 s in run 33, against the 40 s that sign-off asks for to keep gate simulation and
  mutants quick. They took 43 s in run 29, under 40 s in run 30 and 37 to 54 s at 8.0 ns
  over eight earlier runs on this machine (`runs/bench_periods.rst`). The bench runs beside
  sign-off's other checks on 12 cores, and sign-off prints an overrun as a note.
- Mutant survivors 8, 13, 19 and 94 show nothing at the pins that the interface
  description fixes. The reasons are in the verification plan, section Mutants.
- The kit's extra DRC rules are left out, as sign-off does at a release over 10,000 cells.
- The timing models in the hand-off views cover the functional mode, leave the board's 5%
  derate out of their arcs and give the I/O supply at the core voltage.
- `tb/pending` is empty and nothing is pending in sign-off (no `signoff/pending`).

## Building each release

| release | command | what it does |
|---|---|---|
| 2.0 | `make gds` | the layout of `rtl/` at 125 MHz into `build/flow`: the clock trees, routing, the timing ECO, spares, decap and fill, and the GDS with seal ring and fill (`CORE_GRADE=118` builds the same RTL at 118 MHz, which is no release) |
| 2.0 | `make signoff` | release 2.0 from a clean checkout: `make gds`, the floorplan and finish checks, `make checks` and `make selftest`, a whole sign-off run of `signoff/awaji_chip_125.toml` into `build/signoff/awaji_chip_125` (about 40 minutes on 12 cores, 30 GB; `SIGNOFF_FLAGS=--record` or `--release` pass on, `SIGNOFF_CORES` sets the cores), the port comparison, `make handoff` and `make timing-118`; step logs in `build/signoff_steps`; fails if any step fails |
| 2.0 | `make timing-118` | sign-off's timing checks of the layout in `build/flow` with core_clk at 8.4745 ns (`signoff/awaji_chip.toml`), into `build/signoff/awaji_chip_118` |
| 1.0 | `make release-1.0` | release 1.0's layout, rebuilt from its commit into `build/release-1.0` |
| 1.1 | `make release-1.1` | release 1.1, rebuilt from its commit into `build/release-1.1` on the rebuilt 1.0 layout; `build/eco` links to the results |
| 1.1 | `make signoff-1.1` | release 1.0 rebuilt and release 1.1 built on it, the project's checks and self-test on the patched layout at `CORE_GRADE=118`, a whole sign-off run of `signoff/awaji_chip_eco.toml`, the port comparison and the hand-off views in `build/handoff_1_1`; step logs in `build/signoff_1_1_steps` |

Releases 1.0 and 1.1 are built from the commits named in `eco/release-1.0.commit` and
`eco/release-1.1.commit` (4e920ff), each in its own tree by that commit's make rules, so
they need a full clone. [Releases](runs/releases.rst), section Releases 1.0 and 1.1, tells
how the two trees are built and patched, and how run 31 signed release 1.1 off again.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: reference model tests, sign-off's function checks on `rtl/` and `tb/` at 125 MHz, sign-off's bench check at three core periods, the flow of `rtl/` through placement, sign-off's early checks, the floorplan and scan check and equivalence; ends with `N passed, N failed` |
| `make bench` | the testbench in Verilator, every run |
| `make bench-periods` | sign-off's bench check at core_clk periods of 7.5, 8.0 and 8.4745 ns, each with its own reports in `build/signoff/bench_PERIOD`, and each window run's burst sweep summary |
| `make model-test`, `make model` | the reference model's tests, and the two Murphi protocol models (outside CI; needs `rumur`) |
| `make flow` | synthesis and layout through detailed placement, and the placed picture |
| `make path-classes` | a stage's worst core_clk paths by class, setup at the slow corner and hold at the fast one (`PATHS_STAGE`, and `PATHS_SPEF_DIR` for sign-off's parasitics) |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make checks` | the project's own checks on the finished layout: scan shift, four-state reset, clock trees with the SRAM clock lead, SFD-to-timestamp latency, IR at MBIST activity and the whole memory test |
| `make selftest` | every own check run on its bad inputs in `tests/cases`, each of which must fail |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LVS netlists, netlist, sign-off's SPEF of each corner, SDC per mode, LEF abstract, Liberty models, pad list and the fill's setup cost; `FLOW_DIR` and `SIGNOFF_DIR` (default `build/signoff/awaji_chip_125`) name the layout and its sign-off folder |
| `make antenna-strict` | the kit's antenna deck made strict, on `build/flow/final.gds` (about half an hour on one core), its report in `build/antenna`; fails on any marker |
| `make pad-list`, `make unit-share`, `make readme-picture` | the generated tables `doc/pad_list.rst` and `doc/unit_share.rst`, and the layout picture above |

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
| `constraints/` | one SDC per mode: `func`, `shift`, `mbist`, the board's loads and derates, and the core clock of each grade |
| `flow/` | one layout script per stage, and the flow's settings |
| `scripts/` | the CI and sign-off steps and the project's own layout checks |
| `signoff/` | the sign-off configurations (`awaji_chip_125` for release 2.0, `awaji_chip` for 118 MHz, `awaji_chip_eco` for release 1.1) and the specification's limits |
| `views/` | the bond pad's Liberty view and model, which the kit lacks |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes, the design review, the verification plan |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout and equivalence tools |
| `tests/` | bad inputs for the project's own checks (`tests/cases`); nothing is taken from elsewhere |
