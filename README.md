# awaji-aoip

awaji-aoip is a 32x32-channel AES67 audio-over-IP endpoint chip in IHP SG13G2 at
118 MHz. It receives up to 32 channels of L16 or L24 audio from two redundant 100 Mb/s
RMII networks, merges the two copies of each stream, buffers 128 sample periods and plays
them out on four TDM8 lanes; it packs 32 channels from four TDM8 input lanes into RTP
packets sent on both networks. A PTP slave disciplines the wallclock and a media-clock
NCO gives the RTP sample count and a 48 kHz reference. Everything is configured and
tested through JTAG. The die has 64 pads and 11 SRAM macros.

![placed layout](doc/placed.png)

The design is not signed off. It has been placed, clocked and routed with no router
violations, and finished with spares, decap, fill and a seal ring into a first GDS that
is not yet DRC-clean; a whole sign-off run is the next work (see the open list).

## Targets and results

| target | specification | result | run, commit |
|---|---|---|---|
| standard cells (logic cells) | about 32,000; ceiling 64,000 x 1.5 | 42,445 at CONTEXTS = 4 | run 4 (trial synthesis), 6634ce5 |
| stream contexts | 4 to 12, nearest 32,000 cells | 4 | run 4, 6634ce5 |
| core outline, utilization | 1.3:1, 53% | 2573.8 x 1980.7 um, 53.02% | run 5 (first placement), 0de700a |
| placed setup WNS, func, slow corner | no worse than -0.42 ns | 0.000 (worst path +1.02 ns) | run 5, 0de700a |
| routed setup and hold, every mode and corner | no negative slack | setup +0.373 ns, hold +0.016 ns (sign-off's slack check on the routed DEF) | run 12 (first route), 9a986ff |
| router violations | none | 0 | run 12, 9a986ff |
| RTL coverage by the bench | 90% of lines and branches | lines 96.8%, branches 95.2% | sign-off coverage, 6212a61 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 18 of 20 | sign-off mutants, 6212a61 |
| receive channels played (workload) | at least 32 | 32 | sign-off bench, 5941338 |
| transmit channels sent (workload) | at least 32 | 32 | sign-off bench, 5941338 |
| FSYNC to first TDM output bit | at most 6 core cycles | 0 (the first bit is out when FSYNC rises) | sign-off bench, 5941338 |
| decap share of free sites | at least 50% | 80.5% | run 14 (finish), e8a7476 |
| spares | about 1% of instances, every site within 200 um | 1.01%, 185.6 um | run 14, e8a7476 |
| setup after the rebuild with the reset synchronizer fix, slow corner | no negative slack | core_clk -0.017 ns, tck -0.071 ns (the flow's own extraction) | run 14, e8a7476 |
| static IR drop at the workload's power | 1.6% | not yet run | |
| DRC | clean | 3,459 markers on an earlier GDS: 2,560 off-grid pins inside the kit's SRAM layouts, 863 Pad.fR of the kit's bond pads, 34 metal window density over the SRAM columns, 2 Activ and poly density (since fixed) | run 15 (first GDS), e8a7476 |
| LVS, antenna deck | clean | not yet run | |

Figures name the run record in `runs/` and the commit that made them.

## Open list

- All twelve testbench runs pass; `tb/pending` is empty.
- DRC on the current GDS, LVS, IR drop and a whole sign-off run are not done yet. The
  metal window density over the SRAM columns misses by up to 4 points. The layout rebuilt
  with the reset synchronizer fix misses setup by 17 ps on core_clk and 71 ps on TDO in
  the flow's own extraction (the TDO figure was a flow artefact on the previous routing,
  where sign-off's extraction gave +0.206 ns); fast-corner hold margin is about 50 ps.
- The project's own checks: the TopMetal2 spacing check runs in the power-grid stage;
  scan shift through every chain, the four-state reset simulation and the clock-tree
  measurement (insertion, skew, clock-pin slew) run by `make checks`. On the first
  routed layout the reset and clock checks passed and the scan check failed on chain 0,
  which led to the reset synchronizer fix; the scan check has not been rerun on a layout
  with that fix. The SFD-to-timestamp latency and IR at the MBIST activity are not
  written yet.
- Coverage and mutants run in CI. Mutants: 26 of 30 caught, 18 of 20 in control logic; the four survivors are explained in `doc/verification.rst`.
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
| `scripts/` | the CI steps and the floorplan and scan check |
| `signoff/` | the sign-off configuration and the specification's limits |
| `views/` | the bond pad's Liberty view and model, which the kit lacks |
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the design review, the verification plan |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | everything that names the synthesis, layout and equivalence tools |
