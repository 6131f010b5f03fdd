Whole sign-off runs
===================

The first whole run of ``signoff run signoff/awaji_chip.toml`` took the finished layout of
2a280fa (the reset synchronizer fix) with ``[files]`` pointing at its DEF and GDS, and no
crossing entries yet. It used 8 cores and up to 27 GB, and was stopped after 95 minutes
in the kit's extra DRC rules, which run on one core; every other check had reported.

==========  ======  ============================================================================
check       result  cause
==========  ======  ============================================================================
crossings   FAIL    16,163 crossings with no entry (none were listed yet)
slack       FAIL    shift mode, fast corner: 3 hold endpoints, worst -10 ps, from a Gray pointer
                    of an RMII FIFO into its synchronizer
routing     FAIL    40 signal ports above Metal5: the ports stood on the bond pads' TopMetal2
macros      ERROR   the bond pad has no Liberty view and no model
drc         open    stopped in the extra rules; the main deck gave 863 Pad.fR markers (the kit's
                    bond pad against its I/O cell, which sign-off notes and does not count) and
                    33 window-density markers, MnFil.h on Metal2 to Metal5
others      PASS    lock, design, size, structure, antenna, bench, placement, equiv, grid,
                    parasitics, electrical, corners, coverage, power, exceptions, clocks,
                    constrained, sdc, ir (0.27% on VDD), lvs, gatesim, mutants, rtl
==========  ======  ============================================================================

Fixes
-----

**Crossings.** With entries for every scheme, the search found three faults in the design
and one in the scan stitching. A port's soft reset and the MBIST datapath reset met in a
gate ahead of the RMII side's reset synchronizer, and the port enable met the MBIST hold
in a gate ahead of its synchronizer; both are now one core flop first (``port_hold``,
``enable_core``). The frame FIFO used the port's synchronized reset, which is asserted
asynchronously, as a condition ahead of its SRAM pins and a clock gate; a flop that the
reset clears now stands between (``port_running``). Synthesis had folded the core reset
synchronizer's test select into an AND-OR that put the pad reset on a side input, so the
board reset reached every flip-flop past the two stages even with ``test_mode`` low; the
selects are now instantiated muxes. Last, the TCK reset synchronizer's first stage fed a
lockup latch where its chain changed clock tree; the stitcher now moves such a first stage
to the head of its run. The search then passed 14 of 14 items, with 11,839 reset
crossings and the rest as listed synchronizers and held words.

**Shift-mode hold.** The flow timed the routed design on the nominal extraction, where
sign-off scales capacitance by 1.12 and 0.88 for its slow and fast corners. The routed
stages now read a SPEF scaled the same way for each corner, and a scripted ECO stage
(``flow/eco.tcl``) repairs setup within 50 ps and hold within 30 ps in both the functional
and the shift mode, with the routed cells locked, then routes the touched nets again.

**Ports.** Each signal port is drawn on its bond pad's Metal5, inside the bond pad's stack.

**Bond pad views.** ``views/`` holds a Liberty view with one input pin and no arcs, and an
empty model, since the kit ships only the LEF and the layout.

**Density.** The kit's fill needs a free cell of its whole pitch on a fixed grid, so it
left the slots between routed wires, and the rows between the Metal5 straps over the
SRAMs, nearly empty. ``flow/gds.py`` now tops up each 100 um tile below 35% with its own
fill. The kit's density deck then passed, the lowest windows being 33.0%, 35.2%, 36.5%
and 34.6% on Metal2 to Metal5, against 20.8%, 23.6%, 24.9% and 21.0% before.

**Pad straps.** The project's MBIST IR script found that the grid met the pad ring's
supply bus only on the west and east sides: fed from the north pads alone, group 1
dropped 38 mV against the 19.2 mV limit. Each supply pad of the north and south now has
a 20 um strap to its ring line. A first version left 21 router markers on VSS (two vias
side by side, and a strap 0.24 um from a core strap of its own net), which sign-off's
routing check leaves to the DRC deck; the finishing stage now stops on any router
marker, and the straps keep 6 um from every core strap.

Second whole run
----------------

``make signoff`` in a clean clone at 9ff21ff rebuilt the layout from synthesis to GDS (about
11 minutes, of which the GDS takes 5.5 in its own fill), ran the project's checks, all of
which passed, and then the whole sign-off run, with the extra DRC rules left out as a
release leaves them out at this size. Sign-off took 74 minutes on 8 cores.

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 186 s
   PASS  slack        60 of 60 items passed, 665 s
   PASS  routing      6 of 6 items passed, 2486 s
   PASS  drc          3 of 3 items passed, 2628 s
   PASS  lvs          26 of 26 items passed, 2700 s
   PASS  ir           2 of 2 items passed, 2735 s
   PASS  rtl          6 of 6 items passed, 4269 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for awaji_chip: run once with --record, and commit it
   SIGNOFF FAIL awaji_chip (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed. The one error is the missing record of the run's own figures,
which only a run with ``--record`` writes. The drc check noted the 863 Pad.fR markers of
the kit's bond pads and did not count them.

==========================================  ==========================  ==========================
figure                                      first run (2a280fa)         second run (9ff21ff)
==========================================  ==========================  ==========================
setup slack, worst mode and corner (ns)     met                         +0.219 (func, slow)
hold slack, worst mode and corner (ns)      -0.010 (shift, fast)        +0.068 (shift, fast)
crossings listed and checked                none listed                 14 of 14 items
router violations, DRC, LVS                 0, 33 density markers, ok   0, 0, ok
static IR drop, workload (VDD)              0.27%                       0.18% (2.15 mV)
power at the workload                       -                           44.3 mW
logic cells                                 -                           42,597
die area                                    -                           9,153,601 um2
==========================================  ==========================  ==========================

The project's checks in the same ``make signoff``: floorplan (52.99%), finish (decap 80.5%,
spares 0.95% within 185.1 um), clock trees (core_clk insertion 2.23 to 2.48 ns and skew
0.25 ns at the slow corner), scan shift through six chains of 2,140 flops, the four-state
reset, the SFD latency (2 REF_CLK cycles on both ports), and IR at MBIST activity (0.76%
at worst, group 2 on VSS).

Recorded run
------------

A third whole run, ``signoff run signoff/awaji_chip.toml -j 8 --record`` in the same clone
at de4a6ff (the same layout; the workload run now reads the port counters), wrote the 17
main figures to ``runs/signoff.csv`` and passed in 77 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3206 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS awaji_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants were 27 of 30 and 18 of 20 caught, the workload's power 44.3 mW, and every other
figure as in the second run. Later runs compare their figures with that file.

Not checked
-----------

The kit's extra DRC rules ran only in the first run, which was stopped in them. The
metal fill is in the GDS alone, so sign-off's extraction from the DEF does not see it.
The density figures quoted above for the fill come from the kit's density deck on the
GDS of the first run's layout with the new fill; on the second run's GDS only sign-off's
verdict (density rules passed) is recorded.
