# awaji-aoip

awaji-aoip is a 32x32-channel AES67 audio-over-IP endpoint chip in IHP SG13G2. It receives
up to 32 channels of L16 or L24 audio from two redundant 100 Mb/s RMII networks, merges the
two copies of each stream, buffers 128 sample periods and plays them out on four TDM8 lanes;
it packs 32 channels from four TDM8 input lanes into RTP packets sent on both networks. A
PTP slave disciplines the wallclock and a media-clock NCO gives the RTP sample count and a
48 kHz reference. Everything is configured and tested through JTAG. The die has 64 pads
and 11 SRAM macros.

Release 2.1 is the current release: the 125 MHz grade of release 2.0 (the same die, pinout
and macros, with the core clock at 8.0 ns), with the clocks of the registers that load in
few cycles gated, which takes the workload's power from 46.5 to 16.6 mW. Releases 1.0 and
1.1 are the 118 MHz part (8.4745 ns), and the 2.0 and 2.1 dies serve 118 MHz boards as
well. Release 2.0 is signed off (runs 32 and 33). Release 2.1 reaches `SIGNOFF OPEN` (run
37): every check passes but the mutant check, which the locked bench misses on the gated
RTL (the open list). The story of each release is told in [Releases](runs/releases.rst)
and [Release 2.1](runs/release_2_1.rst).

![finished layout](doc/layout.png)

The picture is release 2.1's finished layout, drawn by `make readme-picture` from the
filled DEF of run 37.

## Targets and results

The figures are release 2.1's, from run 37 (`SIGNOFF_FLAGS=--record make signoff` at
5e175be), whose record is [Release 2.1](runs/release_2_1.rst). The SRAM, TDM and
registered-output rows time the finished layout on sign-off's parasitics with `make
path-classes PATHS_STAGE=final PATHS_SPEF_DIR=build/signoff/awaji_chip_125/parasitics`.
Release 2.0's table is in [Releases](runs/releases.rst), section Targets of release 2.0.

| target | specification | result | run, commit |
|---|---|---|---|
| power at the workload | at most 32.5 mW (30% under release 2.0's 46.49 mW) | 16.63 mW (typical corner): flops clocked every cycle 3.47 mW, gated flops 2.28, gates 0.51, tree 6.44, pads 2.79 (`runs/power_2_1.rst`) | run 37, 5e175be |
| core clock | 8.0 ns in `func` and `mbist`, 3% setup uncertainty (the grade's limits) | 8.0 ns, 0.24 ns; the bench runs at 8.0 ns | run 37, 5e175be |
| standard cells (logic cells) | 42,600 planned at `CONTEXTS` = 4 (the specification's section Size), at most 64,000 | 40,046 in synthesis (42,626 with buffers and ties; sign-off's size check counts 42,666), 282 clock gates | run 37, 5e175be |
| core outline, utilization | 1.3:1, 53% within 1.5 points, fixed at RTL freeze | 2575.20 x 1980.72 um, 52.64% placed | run 37, 5e175be |
| die area | at most 9,153,601 um2 | 9,153,601 um2 | run 37, 5e175be |
| sign-off verdict | SIGNOFF PASS | OPEN: 28 checks passed, the mutant check open in `tb/pending` (24 of 30 caught, 26 needed); with `--release` FAIL on that check alone, 29 passed, record 19 of 19 | runs 37 and 38, 5e175be and e53fa39 |
| core logic and gate enables before the clock tree | at least +0.3 ns placed | core logic +0.721 ns, enables +2.118 ns; after the tree +0.404 and +1.750 ns | run 37, 5e175be |
| setup and hold, every mode and corner, extracted | no negative slack | setup +0.182 ns (TDO, func, slow), core_clk +0.252 ns (`mclk_ref`), recovery +0.314 ns, hold +0.074 ns (func and shift, fast) | run 37, 5e175be |
| the same on the filled database (the flow's extraction, fill as grounded metal) | core_clk positive at the slow corner | core_clk +0.156 ns (+0.178 before fill), tck +0.168 ns, hold +0.090 ns (fast) | run 37, 5e175be |
| clock gates (review rows W1 and W2) | no gate drives flops directly; enables from registers or shallow logic | 280 of 282 gates drive a buffered subtree, and the collar gates of two SRAM wrappers drive their 3 flops directly (open list); registers lead their gate by 0.208 to 1.072 ns (237 core_clk gates); enables +1.338 ns setup, +0.181 ns hold on sign-off's parasitics; clock slew at most 78.6 ps at the registers (typical, limit 150 ps) | run 37, 5e175be |
| SRAM reads (G1) | setup and hold met with no logic before the read register and no multicycle path | setup +0.972 ns (slow), hold +1.457 ns (fast); 640 of 640 `A_DOUT` pins drive their read register alone | run 37, 5e175be |
| SRAM clock lead (G1) | at least 0.3 ns at the slow corner, at most 1.2 ns at either | 0.538 to 0.867 ns slow, 0.219 to 0.349 ns fast, all eleven macros | run 37, 5e175be |
| TDM inputs (G2) | setup and hold of `tdm_din*`, `tdm_bclk`, `tdm_fsync` at both corners | setup +0.870 ns (slow), hold +0.166 ns (fast) | run 37, 5e175be |
| registered outputs (G3) | output setup in `func` and `mbist` at the slow corner | +0.572 ns (func) | run 37, 5e175be |
| the 2.1 layout at 118 MHz | sign-off's timing checks pass with `signoff/awaji_chip.toml` | 8 of 8 timing checks pass, setup +0.182 ns, hold +0.074 ns | run 37, 5e175be |
| output ports, the flow's timing against sign-off's | within 2% of the clock period | 204 of 204 figures, at most 0.136 ns apart | run 37, 5e175be |
| hand-off models against sign-off's port slacks | within 2% of the clock period, at every corner | 66 of 66 at each corner, at most 0.006 ns apart; `jtag_tms` hold compared at sign-off's own endpoint | run 37, 5e175be |
| clock trees, slow corner, func | (own check) | core_clk tree 2.93 ns mean, 3.18 ns latest, skew 1.08 ns over 10,171 registers; the six early-branch flops from 0.97 ns; skew 0.26 ns on rmii_clk, 0.55 ns on tck | run 37, 5e175be |
| router violations, DRC, LVS | none, clean, clean | 0, 0, clean | run 37, 5e175be |
| antennas | none | the flow's and sign-off's antenna checks clean; the kit's deck made strict (`make antenna-strict`) 0 markers in 31 rules | run 37, 5e175be |
| metal and active density | the kit's density rules | met (sign-off's DRC with density rules); Metal1 to Metal5 at least 29.4% in every 800 um window | run 37, 5e175be |
| static IR drop at the workload's power | 1.6% | 0.09% (1.06 mV) | run 37, 5e175be |
| static IR drop at MBIST group activity (W4, the worst static drop) | 1.6% | 0.70% at worst (group 2, VSS, 50.9 mW), supply pads as the only sources | run 37, 5e175be |
| SFD to timestamp capture | at most 4 REF_CLK cycles, constant | 2, on both ports over 64 frames each | run 37, 5e175be |
| scan shift on the final netlist | every chain | six chains of 2,142 flops (2,138 in chain 5), 8 lockup latches, at 25 MHz | run 37, 5e175be |
| MBIST on the final netlist | every macro, at 125 MHz | the whole March test of all 11 macros passes; a planted stuck bit fails that macro alone | run 37, 5e175be |
| four-state reset | no unknown control output | none after reset, RTL and final netlist | run 37, 5e175be |
| decap share of free sites | at least 50% | 81.7% | run 37, 5e175be |
| spares | about 1% of instances, every site within 200 um of a whole group | 0.96% (120 groups), 184.1 um | run 37, 5e175be |
| RTL coverage by the bench | 90% of lines and branches | lines 97.3%, branches 95.4% | run 37, 5e175be |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 24 of 30 (open), 17 of 20 | run 37, 5e175be |
| receive and transmit channels (workload) | at least 32 each | 32 and 32 | run 37, 5e175be |
| FSYNC to first TDM output bit | at most 6 core cycles | 0 (the first bit is out when FSYNC rises) | run 37, 5e175be |
| the bench at core_clk 7.5, 8.0 and 8.4745 ns | every run passes, with its figures right | 12 of 12 runs at each (`make bench-periods` in CI) | run 39 (CI), 8a84a38 |

## Release 2.1

Release 2.1 puts 203 more clock gates into the RTL, one for each register group that
loads in few cycles, behind the `clock_gate` wrapper and in place of the group's feedback
mux (the specification, section Clock gates). Each gate but two drives a buffered subtree, its
enable comes from registers or shallow logic, its test enable is `scan_en`, and the gates
added in 2.1 stay open while their domain is in reset. The die, pinout, floorplan, macros,
modes, port budgets, locked limits and the bench are those of release 2.0, and
`make release-2.0` still rebuilds it (run 35), as `make release-1.1` rebuilds releases 1.0 and 1.1 (run 40). The tables below come from `make power-table` on the
sign-off folders of runs 32 (`runs/power_2_0.rst`) and 37 (`runs/power_2_1.rst`); figures
are dynamic mW at the typical corner in the workload run.

| class | 2.0 cells | 2.0 mW | 2.1 cells | 2.1 mW |
|---|---|---|---|---|
| flops clocked every cycle | 6,278 | 26.91 | 826 | 3.47 |
| flops behind a clock gate | 6,577 | 0.95 | 12,030 | 2.28 |
| clock gates | 79 | 0.12 | 282 | 0.51 |
| clock tree buffers | 2,717 | 14.52 | 3,627 | 6.44 |
| pads | 401 | 2.81 | 401 | 2.79 |
| SRAMs | 11 | 0.33 | 11 | 0.33 |
| logic | 46,812 | 0.71 | 46,275 | 0.68 |
| leakage (all cells) | | 0.13 | | 0.13 |
| total | | 46.49 | | 16.63 |

| unit | 2.0 mW | 2.1 mW |
|---|---|---|
| clock tree | 14.52 | 6.44 |
| RMII MACs and CRC-32 (two) | 6.46 | 1.62 |
| jitter buffer | 5.97 | 0.95 |
| PTP slave and wallclock | 5.32 | 0.99 |
| receive parser | 2.65 | 0.32 |
| packetizer | 2.27 | 0.26 |
| media clock NCO | 1.39 | 0.58 |
| frame FIFOs (two) | 1.21 | 0.20 |
| TDM input and frame count | 1.02 | 0.45 |
| playout | 0.60 | 0.36 |
| MBIST controller | 0.39 | 0.00 |
| SRAM wrappers and collars (eleven) | 0.62 | 0.47 |
| configuration ring, TAP, clocks and resets, status pins | 0.41 | 0.39 |
| core glue and pads | 3.53 | 3.47 |

## Open list

- Mutants (open in `tb/pending`, so release 2.1 is not signed off): sign-off draws 30
  mutants over all modules from each expression's text, and the gated RTL moved the draw.
  The locked bench catches 24 of them, against the 26 that the bar asks (17 of 20 in
  control logic, against 14). The six survivors are a lost reset of the jitter buffer's
  `merge_last`, the MBIST handshake's request edge inverted, the MBIST clear inverted, the
  PTP servo's first set forced, one bit of the NCO's rate held, and the wallclock's low
  carry inverted (a survivor of release 2.0 too); each passed all twelve runs. A better
  test is the answer, but the bench is locked and an extra bench does not count at a
  release, so the verdict stays `SIGNOFF OPEN` and the release bars (`--release`) cannot
  pass. Run 38, `SIGNOFF_FLAGS=--release make signoff` from a clean clone of e53fa39, rebuilt
  run 37's layout byte for byte and ended `SIGNOFF FAIL` on the mutant check alone (29
  passed, record 19 of 19); its `make handoff` stopped on that verdict.
- tool: sign-off's extraction ignores the metal fill in the DEF, so its timing and IR see
  the database without fill. Extracting with and without the fill gave equal SPEF files
  (`runs/fill_timing.rst`), as did sign-off 1.6d for release 1.1 (`runs/handoff_views.rst`)
  and three times for release 2.0, at the slow, typical and fast corners but for the date
  line (1,070,032 fill shapes on run 28's layout, 1,070,610 on run 32's,
  `runs/release_2_0_first.rst` and `runs/release_2_0.rst`). The flow's own extraction of
  the filled database, with the fill as grounded metal, stands in. It gives the targets'
  filled-database row, and the hand-off views carry the fill's setup cost as a note. On
  release 2.1 the fill costs core_clk 0.022 ns, which keeps +0.156 ns (release 2.0: 0.142
  ns, keeping +0.319 ns).
- Review row W1 is met by 280 of the 282 gates. The tree builder left the collar gates of
  two SRAM wrappers (frame FIFO B and transmit bank 3) driving their three flops with no
  buffer between, as it may for a clock of ten registers or fewer. Sign-off's clock slew
  passed on them, but the row asks for a buffer. The tree stage now puts one on any gate's
  net that reaches a flop, latch or macro clock pin directly, and the clock check fails on
  such a net, as it does on run 37's layout. The row closes with the next layout.
- The flow's power estimate (`make power-estimate`) evaluates the placed netlist's logic from
  the whole RTL workload run and reads 15.35 mW on run 37's layout before fill, against
  sign-off's 16.63 mW. Given sign-off's own activity on every pin, the flow's timer reads
  15.36 mW on the same layout, so the gap is not in the activity. The flow's timer gives the
  flops 1.72 mW less internal power than sign-off's at the same activity, and the flow's
  extraction adds 0.38 mW to the pads. It serves to compare layouts, not to sign off.
- The TDM inputs' hold delay is trimmed in the timing ECO on the flow's extraction. The trim
  keeps 0.1 ns of hold and a guard of 0.02 ns in the flow, and sign-off's hold check is the
  backstop in every run (+0.166 ns at the fast corner in run 37).
- The strict antenna deck (`make antenna-strict`) is the kit's deck with the edits that
  sign-off's notes give. It found nothing on runs 28, 32 and 37 and has not been seen to flag a
  bad layout. Only the script that reads its report was seen to fail.
- From random register states (Verilator's random reset, seed 4) the `mono` and `window`
  runs fail on release 2.0's and 2.1's RTL ("mclk_ref rose 443 ns from the media tick"),
  since the configuration ring's load gates stay closed in a reset that is low from the
  start and the nominal rate keeps its start value. The RTL after release 2.1 opens those
  gates in reset, and `make bench-random` passes at seeds 1 to 8; run 37's layout still
  has the RTL before the fix. Silicon clears these registers asynchronously, as does
  sign-off's gate simulation, which passes from its three random starts and from all ones.
- Findings P3 and P9 of the design review stay host rules and P10 a listed weakness, each
  with its reason in the review table. P16 (the memory test draws more than the workload)
  and W4 are covered by the MBIST IR check.
- The bench's twelve runs took 76 s under sign-off's load in run 37, against the 40 s that
  sign-off asks for to keep gate simulation and mutants quick (50 to 54 s on release 2.0).
  The gated RTL runs slower in the simulator, and sign-off prints an overrun as a note.
- The kit's extra DRC rules are left out, as sign-off does at a release over 10,000 cells.
- The timing models in the hand-off views cover the functional mode, leave the board's 5%
  derate out of their arcs and give the I/O supply at the core voltage.
- Nothing is pending in sign-off (no `signoff/pending`); `tb/pending` holds the mutant row.

## Building each release

| release | command | what it does |
|---|---|---|
| 2.1 | `make gds` | the layout of `rtl/` at 125 MHz into `build/flow`: the clock trees, routing, the timing ECO, spares, decap and fill, and the GDS with seal ring and fill (`CORE_GRADE=118` builds the same RTL at 118 MHz, which is no release) |
| 2.1 | `make signoff` | release 2.1 from a clean checkout: `make gds`, the floorplan and finish checks, `make checks` and `make selftest`, a whole sign-off run of `signoff/awaji_chip_125.toml` into `build/signoff/awaji_chip_125` (about 40 minutes on 12 cores, 30 GB; `SIGNOFF_FLAGS=--record` or `--release` pass on, `SIGNOFF_CORES` sets the cores), the port comparison, `make handoff` and `make timing-118`; step logs in `build/signoff_steps`; fails if any step fails |
| 2.1 | `make timing-118` | sign-off's timing checks of the layout in `build/flow` with core_clk at 8.4745 ns (`signoff/awaji_chip.toml`), into `build/signoff/awaji_chip_118` |
| 2.0 | `make release-2.0` | release 2.0's layout, rebuilt from its commit into `build/release-2.0` (run 35 equals runs 32 and 33 byte for byte, GDS dates aside) |
| 2.1 | `make power-table`, `make power-estimate` | the power table of a sign-off folder (`POWER_LABEL`, `POWER_TABLE`), and the flow's power estimate of `POWER_STAGES` |
| 1.0 | `make release-1.0` | release 1.0's layout, rebuilt from its commit into `build/release-1.0` |
| 1.1 | `make release-1.1` | release 1.1, rebuilt from its commit into `build/release-1.1` on the rebuilt 1.0 layout; `build/eco` links to the results |
| 1.1 | `make signoff-1.1` | release 1.0 rebuilt and release 1.1 built on it, the project's checks and self-test on the patched layout at `CORE_GRADE=118`, a whole sign-off run of `signoff/awaji_chip_eco.toml`, the port comparison and the hand-off views in `build/handoff_1_1`; step logs in `build/signoff_1_1_steps` |

Releases 1.0, 1.1 and 2.0 are built from the commits named in `eco/release-1.0.commit`,
`eco/release-1.1.commit` (4e920ff) and `eco/release-2.0.commit` (fafa0af), each in its own tree by that commit's make rules, so
they need a full clone. [Releases](runs/releases.rst), section Releases 1.0 and 1.1, tells
how the two trees are built and patched, and how run 31 signed release 1.1 off again.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: reference model tests, sign-off's function checks on `rtl/` and `tb/` at 125 MHz, sign-off's bench check at three core periods, the flow of `rtl/` through placement, sign-off's early checks, the floorplan and scan check and equivalence; ends with `N passed, N failed` |
| `make bench` | the testbench in Verilator, every run |
| `make bench-random` | every run of the testbench from random register states at seeds 1 to 8, core_clk 8.0 ns unless `BENCH_PERIOD_NS` is given, one line per run; fails on any failed run |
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
| `signoff/` | the sign-off configurations (`awaji_chip_125` for releases 2.0 and 2.1, `awaji_chip` for 118 MHz, `awaji_chip_eco` for release 1.1) and the specification's limits |
| `views/` | the bond pad's Liberty view and model, which the kit lacks |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes, the design review, the verification plan |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout and equivalence tools |
| `tests/` | bad inputs for the project's own checks (`tests/cases`); nothing is taken from elsewhere |
