# awaji-aoip

awaji-aoip is a 32x32-channel AES67 audio-over-IP endpoint chip in IHP SG13G2. It receives
up to 32 channels of L16 or L24 audio from two redundant 100 Mb/s RMII networks, merges the
two copies of each stream, buffers 128 sample periods and plays them out on four TDM8 lanes.
It packs 32 channels from four TDM8 input lanes into RTP packets sent on both networks. A
PTP slave disciplines the wallclock, and a media-clock NCO gives the RTP sample count and a
48 kHz reference. Everything is configured and tested through JTAG. The die has 64 pads and
11 SRAM macros.

Release 2.1 is the current release: the 125 MHz grade (core clock 8.0 ns) with the clocks
of the registers that load in few cycles gated, on the die, pinout and macros of release
2.0. Its repair brings a board reset during a TAP transfer and the long packets of an
overloaded transmit context into line with the interface description, on a new layout. Its
GDS keeps the kit's spacing rules on the Activ and GatPoly fill at the corners of the band
between the core and the pad cells ([Front-end fill at the band's corners](runs/front_end_fill.rst)),
and it is signed off: run 59 (`SIGNOFF_FLAGS=--release make signoff` from a clean clone of
b6f196e) ended `SIGNOFF PASS awaji_chip_125`. Releases 1.0 and 1.1 are the 118 MHz part, and
release 2.0 the ungated 125 MHz grade; their stories are in [Releases](runs/releases.rst),
[Release 2.1](runs/release_2_1.rst), [Release 2.1 signed off](runs/release_2_1_signoff.rst)
and [Release 2.1 repair](runs/release_2_1_repair.rst).

![finished layout](doc/layout.png)

Release 2.1's finished layout, drawn by `make readme-picture` from the filled DEF of run 53.

## Targets and results

Figures are sign-off's and the project checks' from run 53 (`SIGNOFF_FLAGS=--release make
signoff` from a clean clone of 6e4522a) unless the row names another run. Run 53 failed
sign-off's record check alone, on a count that the new flops moved; run 54 recorded its
figures, and run 56 built the same layout again (its DEF equal to run 53's byte for byte)
and signed it off. Run 59 built it once more with the front-end fill mended (its DEF equal
to run 58's, which equals run 57's from 1008dc6, byte for byte) and signed it off.

| target | specification | result | run, commit |
|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` with `--release` | PASS, 30 checks, the 17 recorded figures of run 54 | 59, b6f196e |
| power at the workload | at most 32.5 mW | 16.49 mW (run 46: 16.56) | 53, 6e4522a |
| core clock, uncertainty | 8.0 ns, 3% | 8.0 ns, 0.24 ns | 53, 6e4522a |
| logic cells | at most 64,000 | 40,377 (42,936 with buffers and ties), 282 clock gates | 53, 6e4522a |
| core outline, utilization | 1.3:1, 53% within 1.5 points | 2575.20 x 1980.72 um, 52.91% placed | 53, 6e4522a |
| core_clk register to register, slow | at least +0.40 ns | +1.103 ns (run 46: +0.658) | 53, 6e4522a |
| the same on the filled database | at least +0.30 ns (the flow's extraction, fill as grounded metal) | core_clk +0.594 ns, fill costs 0.183 ns | 53, 6e4522a |
| recovery | at least +0.314 ns | +1.015 ns | 53, 6e4522a |
| setup and hold, every mode and corner | no negative slack; hold at least +0.07 ns | setup +0.186 ns (TDO), hold +0.075 ns | 53, 6e4522a |
| clock gates (W1, W2) | no gate drives a clock pin directly; enables keep their margins | 282 of 282 drive buffers alone; enables +1.762 ns setup, +0.246 ns hold | 53, 6e4522a |
| clock slew at typical | at most 150 ps | 81.3 ps | 53, 6e4522a |
| SRAM reads (G1) | met with no logic before the read register | setup +1.139 ns, hold +1.458 ns; lead 0.538 to 0.857 ns slow | 53, 6e4522a |
| TDM inputs (G2), registered outputs (G3) | met at both corners | setup +0.770, hold +0.131 ns; outputs +1.405 ns | 53, 6e4522a |
| the layout at 118 MHz | sign-off's timing checks pass | 8 of 8 (setup +0.186 ns, hold +0.075 ns) | 59, b6f196e |
| output ports, flow against sign-off | within 2% of the period | 204 of 204 | 59, b6f196e |
| DRC, LVS, antennas | clean | 0 markers, clean, 0 nets | 59, b6f196e |
| the kit's main and extra DRC rules on the band between the core and the pad cells (`make drc-windows`) | clean | 0 markers (1008dc6's GDS: 10 AFil.b, 8 GFil.c) | 59, b6f196e |
| static IR drop | 1.6% | 0.075% at the workload; 0.54% at MBIST group 2 | 53, 6e4522a |
| decap, spares | at least 50%; about 1%, 200 um | 80.2%; 1.00%, 189.9 um | 53, 6e4522a |
| SFD to timestamp | at most 4 REF_CLK cycles, constant | 2 on both ports | 53, 6e4522a |
| scan shift, MBIST, four-state reset on the final netlist | every chain, every macro, no unknown output | six chains of 2,147 flops; 11 of 11 macros; none | 53, 6e4522a |
| RTL coverage | 90% of lines and branches | 97.8%, 95.8% | 53, 6e4522a |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 (runs 53, 56 and 59) | 59, b6f196e |
| bench from random starts | every run, seeds 1 to 8 | 96 of 96 | 53, 6e4522a |
| twelve transmit contexts, long packets | every packet from its own periods | `overload` passes (`make bench-contexts`) | 53, 6e4522a |
| hand-off views | every view read back and held to sign-off | pass | 59, b6f196e |
| channels, FSYNC to first bit | 32 each way; at most 6 cycles | 32 and 32; 0 | 53, 6e4522a |

## Open list

- The bench's twelve runs take 79 to 110 s (85 s in run 53, 101 s in run 56, 110 s in run 59),
  against sign-off's 40 s (a note). The clock gates' latch model costs Verilator 2.15 times the instructions of release
  2.0 (verification plan, section Run lengths).
- tool: sign-off's extraction ignores the metal fill in the DEF (equal SPEF with and without
  it, tried again on run 59's layout). The flow's filled extraction stands in for the
  filled-database row.
- Mutants 4, 10, 20 and 28 and control mutants 95 and 99 survive, each with its reason in
  the verification plan. `merge_last` (4) is equivalent, and the MBIST clear (10) needs a
  faulty macro, which the bench may not plant. Mutant 28 (one valid-map flop of context 2)
  needs a test that plays one period at two consumptions 128 periods apart, which the bench
  lacks.
- The flow's power estimate reads 6.8% under sign-off on the signed-off layout (15.37
  against 16.49 mW, run 53's layout), since the flow's timer gives the flops less internal
  power (`runs/power_estimate.rst`).
- The TDM inputs' hold trim rests on the flow's extraction, with sign-off's hold as the
  backstop. The strict antenna deck has found nothing and was never seen to flag a fault.
- Review findings P3 and P9 stay host rules and P10 a listed weakness. The hand-off models
  cover the functional mode.
- Sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells.
  `make drc-windows` runs them with the main rules on the band between the core and the pad cells,
  where the GDS alone carries the Activ and GatPoly fill, but not within 2.5 um of the core's
  cells or the pad cells. The core, the pad cells and the seal ring have not been checked
  against the extra rules (`runs/front_end_fill.rst`).

## Building

| command | what it does |
|---|---|
| `make ci` | the landing checks (`.ci/run` installs what they need and calls it): model tests, sign-off's function checks, the bench at three core periods and from random starts, the flow through placement, sign-off's early checks, the floorplan and scan check and equivalence |
| `make gds` | the layout of `rtl/` at 125 MHz into `build/flow`, to the GDS with seal ring and fill |
| `make signoff` | `make gds`, the project's checks, a whole sign-off run (`SIGNOFF_FLAGS=--record` or `--release`), the port comparison, `make handoff` and `make timing-118`; about an hour on 10 cores |
| `make bench`, `make bench-random`, `make bench-periods`, `make bench-contexts` | the bench in Verilator; every run from random register states at seeds 1 to 8; sign-off's bench check at 7.5, 8.0 and 8.4745 ns; the `overload` run on a bench built with twelve transmit contexts |
| `make checks`, `make selftest` | the project's own layout checks, and each of them on its bad inputs |
| `make handoff` | the hand-off views in `build/handoff` |
| `make path-classes`, `make power-estimate`, `make power-table` | a stage's worst paths by class, the flow's power estimate, and sign-off's power by class and unit |
| `make release-1.0`, `make release-1.1`, `make release-2.0` | the earlier releases, each rebuilt from its own commit (`eco/*.commit`) in its own tree; they need a full clone |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS`
from a whole run signs the design off. Synthesis, layout, simulation and equivalence run on
the machine's own tools, described with their versions and steps in
[tools/README.rst](tools/README.rst). Verilator builds the testbench, OpenROAD draws the
pictures, and `rumur` (from Debian) checks the protocol models. The specification, interface
description, integration notes, design review and verification plan are in `doc/`, and the
run table and records in `runs/`.
