Front-end fill at the band's corners
====================================

The GDS of release 2.1's repaired layout broke two of the kit's extra DRC rules, on the
Activ and GatPoly fill that the GDS stage draws in the band between the core and the pad
cells. Sign-off's DRC runs the kit's main rules on the whole die and leaves the extra
rules out of a release of over 10,000 cells (``[decks] extra_rules = false`` keeps a
``--record`` run the same), so it passed that GDS. This record covers the fault, the fix
in ``flow/gds.py``, the new check ``make drc-windows``, and the runs that show them. The
RTL, the constraints, the flow up to the finished DEF and the locked limits are unchanged.

The fault
---------

Run 57 is ``make gds`` from 1008dc6 on a new machine (1,003 s). ``make drc-windows``,
the check below, ran on its GDS::

   south   (320.5, 320.5) to (3014.5, 381.1)      863     10    554
   north   (320.5, 2363.2) to (3014.5, 2423.5)    863      8    711
   west    (320.5, 320.5) to (379.4, 2423.5)      863      7    442
   east    (2956.1, 320.5) to (3014.5, 2423.5)    863     11    127
   fault: AFil.b at (353.220, 378.260) to (356.620, 378.560), south and west windows
   ...
   fault: GFil.c at (323.520, 2395.260) to (328.520, 2395.420), north and west windows
   drc-windows: FAIL (18 markers of the kit's rules in the band)

The columns are the window, its box in um, the rules in its report, the markers judged
and the markers at the cut. The 18 distinct markers (each corner lies in two windows) are
10 of AFil.b (Activ:filler space 0.42 um), five at the south-west and five at the
south-east corner at y = 378.26 to 378.56 um, and 8 of GFil.c (GatPoly:filler space
0.80 um), two at the north-west and six at the north-east corner at y = 2394.65 to
2396.03 um.

``flow/gds.py`` drew each band as four strips, each on a grid from its own lower left
corner. The south and north strips ran the band's whole width, and the west and east
strips started at the line where the south strip ended and stopped where the north strip
began. At each corner the south strip's top row and the side strip's first row, or the
side strip's last row and the north strip's first, lay as close as the two grids' phases
left them: 0.30 um between Activ squares at the south corners, and 0.16 and 0.22 um
between GatPoly bars at the north ones, against 0.42 and 0.80 um. Within a strip the
pattern keeps 1.6 um (Activ) and 1.1 um (GatPoly). The stage drew the fill without
checking it, and the record of the first GDS ran only the kit's density rules on it.

The fix
-------

In b6f196e each strip keeps its own grid, and the west and east strips leave out every
square or bar closer than the pattern's space to one of the south or north strip's. The
search for drawn front-end shapes now reaches the clearance of 1.5 um beyond each strip,
where it stopped at the strip's edge, and it also covers Activ:mask, nSD:block and
nBuLay. The stage then checks its fill against AFil.a, AFil.a1, AFil.b, GFil.a, GFil.b,
GFil.c and the 1.5 um clearance, and stops on a miss. That check, run on run 57's GDS,
reported ``10 1/22 pairs closer than 0.42 um`` and ``8 5/22 pairs closer than 0.8 um``,
the same count as the kit's deck.

Run 58 is ``make gds`` in the working tree just before b6f196e, with its ``flow/gds.py``. The finish stage ran again, since its
stamp hashes ``flow/gds.py`` (the metal fill script imports it), and its
``11_finish.def`` equals run 57's byte for byte. The band holds 9,220 Activ squares and
8,114 GatPoly bars, 10 and 4 fewer than run 57's. ``make drc-windows`` on its GDS::

   south   (320.5, 320.5) to (3014.5, 381.1)      863      0    554
   north   (320.5, 2363.2) to (3014.5, 2423.5)    863      0    711
   west    (320.5, 320.5) to (379.4, 2423.5)      863      0    442
   east    (2956.1, 320.5) to (3014.5, 2423.5)    863      0    127
   markers at the cut, by rule: M2Fil.a1 662, TM2Fil.a 528, TM1Fil.a 251, M1Fil.a1 177,
   M3Fil.a1 79, M4Fil.a1 39, M5Fil.a1 35, M2.a 12, AFil.a1 10, M3.c 7, TV2.a 5, TV2.c 5,
   TV2.d 5, M2.d 4, M3.a 4, M3.d 2, M5.d 2, M3.c1 1, M5.c1 1, V1.c 1, V1.c1 1, V2.a 1,
   V2.c 1, V3.c1 1
   drc-windows: PASS (0 markers of the kit's rules in the band)

The check
---------

``scripts/drc_windows.py`` cuts the band between the core and the pad cells out of the
GDS as four windows, one along each side of the core, which overlap at the corners and
stop 0.5 um short of the core's cells and of the pad cells, so that no cell is cut. Each
window runs through the kit's ``run_drc.py`` with its main and extra rules and without the
density rules (four processes of one thread; about 40 s a window). The check fails on a
window whose merged report is missing, lacks AFil.c1, M2.b, AFil.b or GFil.c (so that
both decks must have run), or whose log shows a deck that stopped. A marker that reaches
within 2 um of a window's edge may come from the cut, such as a fill square or a wire cut
in two, and is counted by rule; any other marker fails the check. Every point of the band
lies more than 2 um inside some window, except within 2.5 um of the core's cells and of the
pad cells, which only sign-off's whole-die run of the main rules judges. The front-end fill
keeps 3 um from both. ``make signoff`` runs the check after ``finish-check``, and
``tests/cases/drc-windows`` puts an Activ square of 1 um 0.3 um beside one south of the
core, which the check fails with two AFil.b markers (``make selftest``, 11 minutes on two
cores with the real input's run).

Release run
-----------

Run 59 is ``SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 make signoff`` from a clean clone of
b6f196e. All 17 steps passed in 6,535 s, ``drc-windows`` among them (173 s, the table of
run 58 again), and the selftest, whose new case failed as it must. Sign-off, in 3,056 s,
ended::

   PASS  drc          3 of 3 items passed, 2370 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS awaji_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its DRC deck ran 591 of the kit's rules with density and found no marker but the 863
Pad.fR markers of the kit's bond pads against their I/O cells, which it does not count.
The 17 recorded figures are those of run 56: setup +0.186 ns, hold +0.075 ns, 16.49 mW.
Its draw left survivors 4, 10, 20 and 28 (26 of 30) and 95 and 99 (18 of 20), and its bench
took 110 s (a note, against 40 s). The port comparison passed 204 of 204, ``make handoff``
passed, and the layout at 118 MHz passed sign-off's timing checks (setup +0.186 ns, hold
+0.075 ns). ``scripts/compare_builds.py`` found run 59's ``final.def`` and
``11_unfilled.def`` equal to run 58's byte for byte, and its GDS equal record for record
with its 549 dated records masked. The final report excerpts (``runs/final_reports_2_1.rst``)
are this run's, and now include sign-off's DRC items and the band's windows.

Not checked
-----------

The extra rules have been run on the band alone, not on the core, the pad cells or the
seal ring, and not within 2.5 um of the core's cells or the pad cells. A run of the extra
deck alone on run 58's whole GDS (KLayout, deep mode, four threads) was stopped unfinished
after 4 h 18 min and 285 CPU minutes, with no report written, so it decided nothing. Sign-off's
extraction was tried again on run 59's layout with ``11_unfilled.def`` in place of
``final.def`` (``--only parasitics``, 252 s): the three SPEF files equalled run 59's but for
the date line, so the 'tool:' row on fill in extraction stays open.
