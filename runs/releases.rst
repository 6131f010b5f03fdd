Releases
========

Releases 1.0 and 1.1 are the 118 MHz part, with core_clk at 8.4745 ns. Release 2.0 is the
125 MHz grade on the same die, pinout and macros, with the core clock at 8.0 ns, and the
2.0 die serves 118 MHz boards as well. The sections below stood in the README until release
2.0 was signed off and are kept here as they were written. The README holds the targets of
the current release, the open list and the make targets that build each release.

RTL freeze
----------

The RTL was frozen at e58928f. Since then it has changed twice in ``rtl/``: for the fixes of
review findings P8 and P12 (f4ebb63), each with a testbench case that fails on the frozen
RTL, and for the fix of P17 (7d5912d), which release 1.1 made in metal and which is now
folded into ``rtl/`` and ``tb/`` with its case, which fails on the 1.0 RTL. ``rtl/`` and
``tb/`` are therefore release 2.0's sources, and releases 1.0 and 1.1 are built from their
own commits (section Releases 1.0 and 1.1). Any further change needs a reason
from a report, a review or a failing test. The outline is fixed in the flow's settings from
the frozen netlist at 53% utilization, with the core at 1.3:1, and the specification's
limits hold the die area as a goal:

=======  ======================  ==============================================================
outline  width x height          area
=======  ======================  ==============================================================
core     2575.20 x 1980.72 um    5,100,750 um2
die      3335.52 x 2744.28 um    9,153,601 um2 (sign-off's ``die_area_um2``, at most 9,153,601)
=======  ======================  ==============================================================

The die adds 60 um from the core to the supply rings, 180 um of pad cells and 140 um of
bond pads and seal ring on each side. The floorplan check holds the placed design to this
outline and to 53% within 1.5 points (52.97% in run 19, 53.10% in release 2.0's runs 28 and
32).

Releases 1.0 and 1.1
--------------------

The targets and release runs of releases 1.0 and 1.1 are in Releases 1.0 and 1.1
(``releases_1_0_1_1.rst``).

Release 1.0 is rebuilt by ``make release-1.0`` from the commit named in
``eco/release-1.0.commit``. The target extracts that commit's tree into
``build/release-1.0/src`` and runs the tree's own ``make gds`` there, so the layout lands in
``build/release-1.0/src/build/flow`` and the netlist in ``build/release-1.0/src/build/synth``.
It needs a full clone, because a shallow one lacks the commit. A second run finds nothing
to redo. The rebuild and its comparison with run 19 are recorded in Rebuild of release 1.0
(``release_1_0_rebuild.rst``).

Release 1.1 is built by ``make release-1.1``, which runs ``make release-1.0`` first. It
extracts the commit named in ``eco/release-1.1.commit`` (4e920ff, the last commit of release
1.1) into ``build/release-1.1/src`` and runs that tree's own ``make release-1.1``, whose
``build/release-1.0`` is a link to the folder above, so release 1.0 is built once. There the
patches of that tree's ``eco/`` are applied to copies of release 1.0's ``rtl/`` and ``tb/``,
the patched RTL is synthesized, and the rebuilt 1.0 database is patched with its
``flow/eco_p17.tcl``; the patched layout keeps the finished layout's file names
(``final.def``, ``final.gds``, ``11_finish.spef`` and so on). ``build/eco`` is a link to that
tree's ``build/eco``, which the checks and ``signoff/awaji_chip_eco.toml`` read. Like release
1.0, it needs a full clone. ``make signoff-1.1`` builds release 1.1 this way, runs the
project's checks on it at ``CORE_GRADE=118`` and signs it off. The rebuild from the
release's own commit and its comparison with run 23 are recorded in Rebuild of release 1.1
(``release_1_1_rebuild.rst``).

With this tree's Makefile, ``make release-1.1`` in a clean clone of ae2d39e rebuilt both
releases byte for byte as runs 23 and 24 did, and ``make signoff-1.1`` at cedcedc (run 31)
passed its 14 steps and ended ``SIGNOFF PASS awaji_chip_eco: 31 passed`` with the record
22 of 22 (Release 2.0, first signed-off layout).

Release 2.0
-----------

Release 2.0 closes the chip at 125 MHz on the die, pinout, floorplan and outline of release
1.0, with ``rtl/`` (release 1.1's RTL, the P17 fix made in RTL) and the bench locked for the
grade. No RTL changed for the grade: the trial at 8.0 ns left core logic +0.636 ns placed
(run 26). The layout changed where the review's rows G1 to G3 asked:

- SRAM reads (G1). ``A_DOUT`` nets are dont-touch from global placement on, so no buffer
  stands before a read register (timing-driven placement had put one on 576 of 640), and
  read registers over 40 um from their pin move below it. After the tree each macro's clock
  pins climb to a tree net of the same polarity with room under the fanout limit, until
  they lead their read registers by 0.5 ns. The clock check states the lead (0.3 to 1.2 ns)
  and measures it for all eleven macros at both corners. There is no two-cycle read.
- TDM inputs (G2). The constraints state the board's edges as 0.12 to 1 ns. The hold delay
  is what the fast corner needs: the timing ECO trims the delay cells that hold repair had
  added before routing while hold keeps 0.1 ns, one cell per input, which gives the inputs
  0.57 ns more setup. The input flops stay on the ordinary tree.
- Registered outputs (G3). The status, PPS and media reference flops beside their pads take
  core_clk from buffer chains off the clock pad (a ``sg13g2_buf_8`` about every 700 um), 1.0
  to 1.4 ns ahead of the tree's mean arrival.

The flow's extraction of the routed design gives each via the technology LEF's resistance,
as sign-off's does; before, the platform's estimate settings had left the vias at a tenth
of it, and the flow read the core_clk tree up to 0.17 ns faster at the fast corner than
sign-off. Release 2.0 was therefore built again from the timing ECO on (run 32), with
placement, trees and routing unchanged; the first signed-off layout (runs 29 and 30) is
recorded in Release 2.0, first signed-off layout (``release_2_0_first.rst``).

The constraints read the core period and uncertainty from one table of both grades
(``constraints/core_clock.tcl``), chosen by ``CORE_GRADE``, which each sign-off
configuration sets for its modes and make exports (125 unless given). Spares, decap and
fill were placed anew. Sign-off's timing checks with the 118 MHz configuration pass on the
same layout (``make timing-118``), so the 2.0 die serves 118 MHz boards. A 125 MHz board
writes ``G_NOMINAL_RATE`` = 0x80000000 (the integration notes, section Clocks).

Closed in this release: review rows G1 to G3 (the review table names the runs), the
grade's configuration and design file, the trial and its records, the project's checks and
hand-off views on the 2.0 layout, the flow's extraction against sign-off's, and the
hand-off check of an input whose worst path sign-off's table does not hold.

Sign-off of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` builds release 2.0 from this tree and signs it off with
``signoff/awaji_chip_125.toml``. Run 32, ``SIGNOFF_FLAGS=--record make signoff`` at
4498b0a, passed its 14 steps and ended ``SIGNOFF PASS awaji_chip_125: 29 passed``. Run 33,
``SIGNOFF_FLAGS=--release make signoff`` from a clean clone of 1600957, rebuilt the same
layout byte for byte (GDS equal but for its dates), passed every own check and ended
``SIGNOFF PASS awaji_chip_125: 30 passed`` with the release bars and all 19 recorded
figures within 2%; 14 steps passed, 0 failed. Release 2.0 is signed off.

The figures of release 2.0 in the README's table of targets come from run 32: the layout
of 4498b0a built in this tree with ``make gds``, then ``SIGNOFF_FLAGS=--record make
signoff`` there, which ran the project's checks and self-test, sign-off with ``--record``,
the port comparison, ``make handoff`` and ``make timing-118``. Run 33 rebuilt the same
netlist, placed, routed and finished DEF and GDS from a clean clone of 1600957 and gave the
same figures. An earlier layout of the grade was signed off in runs 29 and 30 (Release 2.0,
first signed-off layout). The trial and the first layout at 8.0 ns are in Trial at 8.0 ns
(``trial_125.rst``), the first signed-off layout in Release 2.0, first signed-off layout
(``release_2_0_first.rst``) and release 2.0 in Release 2.0 (``release_2_0.rst``).

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The README held this table while release 2.0 was the current release. Its figures come from
run 32 (``SIGNOFF_FLAGS=--record make signoff`` at 4498b0a), and run 33 gave the same from a
clean clone of 1600957.

.. list-table::
   :header-rows: 1
   :widths: 22 30 34 14

   * - target
     - specification
     - result
     - run, commit
   * - core clock
     - 8.0 ns in ``func`` and ``mbist``, 3% setup uncertainty (the grade's limits)
     - 8.0 ns, 0.24 ns; the bench runs at 8.0 ns
     - run 32, 4498b0a
   * - standard cells (logic cells)
     - about 32,000 first estimated; 42,600 planned from the trial synthesis at ``CONTEXTS`` = 4 (the specification's section Size), at most 64,000
     - 42,833 in synthesis (45,862 with buffers and ties)
     - run 32, 4498b0a
   * - stream contexts
     - 4 to 12, nearest 32,000 cells
     - 4
     - run 4 (trial synthesis), 6634ce5
   * - core outline, utilization
     - 1.3:1, 53%, fixed at RTL freeze
     - 2575.20 x 1980.72 um, 53.10% placed
     - run 32, 4498b0a
   * - die area
     - at most 9,153,601 um2
     - 9,153,601 um2
     - run 32, 4498b0a
   * - sign-off verdict
     - SIGNOFF PASS
     - PASS, 29 checks passed, none pending; with ``--release``, 30 passed, record 19 of 19
     - runs 32 and 33, 4498b0a and 1600957
   * - core logic before the clock tree
     - at least +0.3 ns placed (the plan, for the fill's cost)
     - +0.636 ns, so no RTL change
     - run 26, 76a9c69
   * - setup and hold, every mode and corner, extracted
     - no negative slack
     - setup +0.181 ns (TDO, func, slow), core_clk +0.488 ns (core logic), hold +0.075 ns (func, mbist and shift, fast)
     - run 32, 4498b0a
   * - the same on the filled database (the flow's extraction, fill as grounded metal)
     - core_clk positive at the slow corner
     - core_clk +0.319 ns (+0.461 before fill), TDO +0.178 ns, hold +0.085 ns (fast)
     - run 32, 4498b0a
   * - SRAM reads (review row G1)
     - setup and hold met with no logic before the read register and no multicycle path
     - setup +1.107 ns (slow), hold +1.548 ns (fast); 640 of 640 ``A_DOUT`` pins drive their read register alone
     - run 32, 4498b0a
   * - SRAM clock lead (G1)
     - at least 0.3 ns at the slow corner, at most 1.2 ns at either (stated in the flow's settings)
     - 0.540 to 0.823 ns slow, 0.213 to 0.332 ns fast, all eleven macros
     - run 32, 4498b0a
   * - TDM inputs (G2)
     - setup and hold of ``tdm_din*``, ``tdm_bclk``, ``tdm_fsync`` at both corners
     - setup +0.777 ns (slow), hold +0.156 ns (fast), with one delay cell trimmed from each input; +0.777 ns setup on the filled database
     - run 32, 4498b0a
   * - registered outputs (G3)
     - output setup in ``func`` and ``mbist`` at the slow corner
     - +1.170 ns (``status[0]``) in both modes; +1.131 ns on the filled database
     - run 32, 4498b0a
   * - the 2.0 layout at 118 MHz
     - sign-off's timing checks pass with ``signoff/awaji_chip.toml``
     - 8 of 8 timing checks pass, setup +0.181 ns, hold +0.075 ns
     - run 32, 4498b0a
   * - output ports, the flow's timing against sign-off's
     - within 2% of the clock period
     - 204 of 204 figures, at most 0.111 ns apart
     - run 32, 4498b0a
   * - hand-off models against sign-off's port slacks
     - within 2% of the clock period, at every corner
     - 66 of 66 at each corner, at most 0.005 ns apart; ``jtag_tms`` hold compared at sign-off's own endpoint
     - run 32, 4498b0a
   * - clock trees, slow corner, func
     - (own check)
     - core_clk insertion 2.61 ns mean, 2.78 ns latest, with the six output flops of the early branch from 1.16 ns; skew 0.24 ns on rmii_clk, 0.47 ns on tck
     - run 32, 4498b0a
   * - router violations, DRC, LVS
     - none, clean, clean
     - 0, 0, clean
     - run 32, 4498b0a
   * - antennas
     - none
     - the flow's and sign-off's antenna checks clean; the kit's deck made strict (``make antenna-strict``) 0 markers
     - run 32, 4498b0a
   * - metal and active density
     - the kit's density rules
     - met (sign-off's DRC with density rules, on the fill of the database); Metal1 to Metal5 at least 29.4% in every 800 um window
     - run 32, 4498b0a
   * - power at the workload
     - about 47 mW planned
     - 46.5 mW (typical corner)
     - run 32, 4498b0a
   * - static IR drop at the workload's power
     - 1.6%
     - 0.18% (2.15 mV, VSS)
     - run 32, 4498b0a
   * - static IR drop at MBIST group activity
     - 1.6%
     - 0.87% at worst (group 2, VSS, 70.0 mW), supply pads as the only sources
     - run 32, 4498b0a
   * - SFD to timestamp capture
     - at most 4 REF_CLK cycles, constant
     - 2, on both ports over 64 frames each
     - run 32, 4498b0a
   * - scan shift on the final netlist
     - every chain
     - six chains of 2,141 flops (2,140 in chain 5), 10 lockup latches, at 25 MHz
     - run 32, 4498b0a
   * - MBIST on the final netlist
     - every macro, at 125 MHz
     - the whole March test of all 11 macros passes; a planted stuck bit fails that macro alone
     - run 32, 4498b0a
   * - four-state reset
     - no unknown control output
     - none after reset, RTL and final netlist
     - run 32, 4498b0a
   * - decap share of free sites
     - at least 50%
     - 80.3%
     - run 32, 4498b0a
   * - spares
     - about 1% of instances, every site within 200 um of a whole group
     - 0.97% (120 groups), 187.2 um
     - run 32, 4498b0a
   * - RTL coverage by the bench
     - 90% of lines and branches
     - lines 96.9%, branches 95.2%
     - run 32, 4498b0a
   * - mutants caught
     - 26 of 30, and 14 of 20 in control logic
     - 27 of 30, 19 of 20
     - run 32, 4498b0a
   * - receive and transmit channels (workload)
     - at least 32 each
     - 32 and 32
     - run 32, 4498b0a
   * - FSYNC to first TDM output bit
     - at most 6 core cycles
     - 0 (the first bit is out when FSYNC rises)
     - run 32, 4498b0a
   * - the bench at core_clk 7.5, 8.0 and 8.4745 ns
     - every run passes, with its figures right
     - 12 of 12 runs at each
     - run 25, 608b320
