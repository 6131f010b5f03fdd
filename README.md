# awaji-aoip

awaji-aoip is a 32x32-channel AES67 audio-over-IP endpoint chip in IHP SG13G2 at
118 MHz. It receives up to 32 channels of L16 or L24 audio from two redundant 100 Mb/s
RMII networks, merges the two copies of each stream, buffers 128 sample periods and plays
them out on four TDM8 lanes; it packs 32 channels from four TDM8 input lanes into RTP
packets sent on both networks. A PTP slave disciplines the wallclock and a media-clock
NCO gives the RTP sample count and a 48 kHz reference. Everything is configured and
tested through JTAG. The die has 64 pads and 11 SRAM macros.

![finished layout](doc/layout.png)

The picture is drawn by `make readme-picture` from the finished DEF of run 17 (9ff21ff).

The layout runs from the RTL to a GDS with seal ring and fill, and a whole sign-off run
on it ends `SIGNOFF PASS awaji_chip: 29 passed` (run 18, de4a6ff, which also wrote
`runs/signoff.csv`). The run before it (run 17, 9ff21ff, the same layout) passed the same
checks and stopped only at the missing record. The RTL is frozen (see below).

## RTL freeze

The RTL of e58928f is frozen; it is unchanged in every later commit. A change to it now
needs a reason from a report, a review or a failing test. At 53% utilization the frozen
netlist (42,597 logic cells, 1.191 mm2 of standard cells after synthesis, 1.453 mm2 of
macros) gives this outline, with the core at 1.3:1:

| outline | width x height | area |
|---|---|---|
| core | 2575.20 x 1980.72 um | 5,100,750 um2 |
| die | 3335.52 x 2744.28 um | 9,153,601 um2 (sign-off's `die_area_um2`) |

The figures are those of the whole sign-off run 17 (9ff21ff); detailed placement reached
52.99%. The die adds 60 um from the core to the supply rings, 180 um of pad cells and
140 um of bond pads and seal ring on each side.

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| standard cells (logic cells) | about 32,000 first estimated; 42,600 planned from the trial synthesis at `CONTEXTS` = 4 (the specification's section Size) | 42,597 (45,746 with buffers and ties) | run 17 (sign-off), 9ff21ff |
| stream contexts | 4 to 12, nearest 32,000 cells | 4 | run 4 (trial synthesis), 6634ce5 |
| core outline, utilization | 1.3:1, 53% | 2575.20 x 1980.72 um, 52.99% placed | run 17, 9ff21ff |
| sign-off verdict | SIGNOFF PASS | PASS, 29 checks passed, none pending | run 18, de4a6ff |
| setup and hold, every mode and corner, extracted | no negative slack | setup +0.219 ns (func, slow), hold +0.068 ns (shift, fast) | run 17, 9ff21ff |
| clock trees, slow corner, func | (own check) | insertion 2.23 to 2.48 ns and skew 0.25 ns on core_clk, 0.24 ns on rmii_clk, 0.34 ns on tck | run 17, 9ff21ff |
| router violations, DRC, LVS | none, clean, clean | 0, 0 (863 Pad.fR of the kit's bond pads noted by sign-off), clean | run 17, 9ff21ff |
| antennas | none | sign-off's antenna check clean | run 17, 9ff21ff |
| metal and active density | the kit's density rules | met (sign-off's DRC with density rules) | run 17, 9ff21ff |
| static IR drop at the workload's power | 1.6% | 0.18% (2.15 mV), 44.3 mW | run 17, 9ff21ff |
| static IR drop at MBIST group activity | 1.6% | 0.76% at worst (group 2, VSS), supply pads as the only sources | run 17, 9ff21ff |
| SFD to timestamp capture | at most 4 REF_CLK cycles, constant | 2, on both ports over 40 frames each | run 17, 9ff21ff |
| scan shift, four-state reset | every chain, no unknown control output | six chains of 2,140 flops, 9 lockup latches; no unknown output after reset | run 17, 9ff21ff |
| TopMetal2 spacing beside wide lines | 5 um | kept (175 supply shapes) | run 17, 9ff21ff |
| decap share of free sites | at least 50% | 80.5% | run 17, 9ff21ff |
| spares | about 1% of instances, every site within 200 um | 0.95%, 185.1 um | run 17, 9ff21ff |
| RTL coverage by the bench | 90% of lines and branches | lines 96.8%, branches 95.2% | run 17, 9ff21ff |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | run 18, de4a6ff |
| receive and transmit channels (workload) | at least 32 each | 32 and 32 | run 17, 9ff21ff |
| FSYNC to first TDM output bit | at most 6 core cycles | 0 (the first bit is out when FSYNC rises) | run 17, 9ff21ff |

Figures name the run record in `runs/` and the commit that made them. Short excerpts of
the sign-off reports are in `runs/signoff_runs.rst`.

## Open list

- All twelve testbench runs pass; `tb/pending` is empty, and nothing is pending in sign-off (no `signoff/pending`).
- The flow's own extraction puts 1.62 pF of pad and bond-pad metal on each output pad's
  net, on top of the 10 pF board load, and so reads the TDO path 0.13 ns short, where
  sign-off's timing of the same layout meets it with +0.219 ns. The ECO stage tries it
  on every run and leaves it.
- The metal fill lies in the GDS alone, so the extracted timing does not see it; it keeps
  the kit's fill spacing of 0.42 um from every wire.
- Mutant 92 (a CONFIG scan that overlaps the end of a transfer) is not driven by any
  run; the other survivors are explained in `doc/verification.rst`.
- Findings P3, P8, P9, P10 and P12 of the design review are open (see `doc/design_review.rst`).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the landing checks: reference model tests, sign-off's function checks, the flow through placement, sign-off's early checks, the floorplan and scan check and equivalence; ends with `N passed, N failed` |
| `make bench` | the testbench in Verilator, every run |
| `make model-test` | the reference model's tests |
| `make model` | the two Murphi protocol models (outside CI; needs `rumur`) |
| `make flow` | synthesis and layout through detailed placement, and the placed picture |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make gds` | the layout on to the clock trees, routing, the timing ECO, spares, decap and fill, and the GDS with seal ring and fill |
| `make checks` | the project's own checks on the finished layout: scan shift, four-state reset, clock trees, SFD-to-timestamp latency and IR at MBIST activity |
| `make signoff` | from a clean checkout: the GDS, the floorplan and finish checks, `make checks`, then a whole sign-off run (about 80 minutes, 30 GB); fails if any step fails |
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
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review, the verification plan |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout and equivalence tools |
