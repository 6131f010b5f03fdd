First GDS
=========

``make gds`` streams the finished DEF with KLayout (``flow/gds.py``). It reads the
same LEFs as the layout and the kit's GDS of every cell, pad, bond pad and SRAM, and
stops if a cell placed in the top has no drawn layout. The seal ring comes from the
kit's ``sealring.py``, run where it lies, and its shapes are copied flat into the top
cell. The kit's ``filler.py`` then adds metal fill on Metal1 to TopMetal2
(``-rd no_activ``), and ``flow/gds.py`` flattens those fill cells into the top cell, so
that the cells in the GDS are exactly those of the database. ``build/flow/final.def``
and ``final.odb`` are copies of the finished stage's that the GDS was streamed from.
The whole target takes about 6 minutes, 4.5 of them in the kit's metal fill.

The seal ring's PCell takes the die's height as its width: passed as documented, it came
out 2,744 um wide and 3,335 um high, so the make rule passes the two crosswise.

First DRC
---------

The kit's deck ran on a first GDS of the same flow (the routed design before the tree
was rebuilt, grid 220 um), with ``run_drc.py --mp=8 --disable_extra_rules`` on 8
pinned cores. It took 39 minutes (the offgrid table 12.5 and the density table 15) and
up to 10 GB.

=====================  =======  ====================================================
rule                   markers  where and why
=====================  =======  ====================================================
metal1_pin_Offgrid     2,560    inside the SRAMs: the kit's GDS of each x64 macro has
                                256 Metal1 pin shapes off the 5 nm grid, each x32 128
Pad.fR_M2 to _TM2      863      the kit's bond pad against its I/O cell
M2Fil.h to M5Fil.h     34       800 um windows over the bank columns, 21 to 24.8%
                                against 25%
AFil.g                 1        global Activ 34.32% against 35%
GFil.g                 1        global GatPoly 14.60% against 15%
=====================  =======  ====================================================

No marker came from the standard cells, the decap, the spares or the routing.

The kit's Activ and GatPoly fill is left out because it is slow over the whole die.
``flow/gds.py`` therefore adds its own in the band between the core and the pad cells,
where no front-end layer is drawn: Activ squares in the inner half and GatPoly bars in
the outer half, at the kit's pattern sizes and at least 1.5 um from any drawn
front-end shape. The density rules alone (``--density_only``, 9 minutes) then gave:

==========  ==============  ==============
layer       first GDS       with the band
==========  ==============  ==============
Activ       34.32%          35.49%
GatPoly     14.60%          15.23%
Metal2      35.26%          35.26%
==========  ==============  ==============

and left only the 34 window markers of M2Fil.h to M5Fil.h.

Not checked
-----------

The full deck has not been run on ``build/flow/final.gds`` as it now stands. Its
density run was on the same streaming of the earlier routed design. The window misses
over the bank columns had no fix in this run (the record of the sign-off runs gives
their cause and fix). The off-grid pins and Pad.fR lie in the kit's own layouts. LVS,
the antenna deck and sign-off have not been run on the GDS.
