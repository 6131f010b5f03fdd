Metal fill in the database
==========================

The metal fill used to be drawn into the GDS alone, after the DEF had been written, so no
extraction saw it and sign-off timed a layout without it. The fill is now part of the
finishing stage (``make finish``). ``flow/finish.tcl`` writes the spares, decap and fill cells
as ``11_unfilled``, KLayout draws the fill on that layout streamed with the kit's cell views
and seal ring (the kit's ``filler.py`` on Metal1 to TopMetal2, then ``flow/fill.py`` tops up
Metal2 to Metal5 as ``gds.py`` did before), and ``flow/fill.tcl`` puts every shape into the
database as fill. ``11_finish.def``, and so ``final.def``, carries the 1,073,640 shapes in its
``FILLS`` section. ``make gds`` now streams that DEF, whose fill lands on datatype 22 through
the kit's map file, so the GDS holds exactly the database's fill. A comparison of the two sets
of rectangles found none missing and none extra. Only the Activ and GatPoly band fill is still
drawn in the GDS alone, because Activ is not a layer of the technology LEF.

Sign-off's extraction
---------------------

Sign-off builds its database from ``final.def`` with ``read_def`` and extracts it with OpenRCX
and the kit's rules. We ran its own lines on databases built the same way from the finished
DEF, once without fill and once with today's 1,104,709 fill shapes in ``FILLS``. ``read_def``
kept every shape (``fills read: 1104709``), and both runs printed

.. code-block:: text

   [INFO RCX-0045] Extract 68542 nets, 465966 rsegs, 465966 caps, 644271 ccs

The two SPEF files differ only in their date line. OpenRCX ignores the DEF's fill, so sign-off
times the filled layout as if it had none. The same extraction with the fill as wires of a
grounded special net does see it:

=================================  ==========  ===========  =================
sign-off's extraction              no fill     ``FILLS``    grounded net
=================================  ==========  ===========  =================
total wire capacitance (pF)        734.812     734.812      814.713 (+10.9%)
clock nets (pF)                    53.825      53.825       63.314 (+17.6%)
core clock root ``_000641_`` (fF)  66.719      66.719       89.090 (+33.5%)
TDO flop output (fF)               5.509       5.509        8.687 (+57.7%)
run time                           26 s        29 s         120 s
=================================  ==========  ===========  =================

Its routing check does not read the fill either. A fill square put 0.1 um from a Metal3 wire
left the marker count of that strip at 10, as without it. Fill spacing is therefore held by the kit's DRC deck
and by the checks in ``flow/fill.py``.

The flow's extraction
---------------------

The flow's own extraction does count database fill, at a little over half of what it gives the
same shapes as grounded metal. ``flow/fill.tcl`` therefore extracts the filled database with the
fill copied into a grounded special net, which is made after the database and DEF are written and
is never saved. ``11_finish.spef`` and its corner copies, which the clock and IR checks read, now
include the fill. On the same layout with today's fill, without keep-outs:

===============================  ==========  ===========  ============
flow's extraction                no fill     as fill      as grounded
===============================  ==========  ===========  ============
total wire capacitance (pF)      820.120     872.548      911.098
clock nets (pF)                  61.608      67.653       72.326
core_clk setup, slow (ns)        +0.570      +0.496       +0.346
tck setup, slow (ns)             -0.127      -0.130       -0.179
asynchronous setup, slow (ns)    +1.307      +1.168       +1.062
===============================  ==========  ===========  ============

Keep-outs
---------

At the kit's spacing of 0.42 um the grounded fill cost core_clk 224 ps. Nearly all of it was
insertion delay: the status outputs launch 2.500 ns after the clock edge instead of 2.305 ns.
Taking whole fill squares away near the clock wires showed that the layers above and below
matter most:

=========================================  ==========================
fill kept away from clock wires            core_clk setup, slow (ns)
=========================================  ==========================
0.42 um, the kit's spacing                 +0.346
1 um on the same layer                     +0.397
2 um on the same layer                     +0.405
2 um on the same layer, 1 um above/below   +0.525
3 um on the same layer, 2 um above/below   +0.528
=========================================  ==========================

The finishing stage now writes ``fill_keepout.txt`` with the wires of every clock net and of
every net on a path within 0.5 ns of failing setup at the slow corner, with the pins of the
cells on them. The largest loss on a path left unprotected was 188 ps (the datapath reset
tree), well inside that margin. ``flow/fill.py`` draws the keep-outs, 2 um on the wire's own
layer and 1 um on the layers next to it, on each layer's no-fill layer, which the kit's script
and our own fill both obey, and it stops if any fill shape lies in one. With the 0.5 ns margin
only the TDO path is selected. Its bond pad net had gained 58 fF from the fill around the pad,
and after the pad's pins were added to the keep-outs it gains 4 fF.

Timing before and after fill
----------------------------

Worst slack on the finished database, with the flow's extraction scaled by 1.12 for the slow
corner and 0.88 for the fast one, before fill and with the fill and keep-outs as the stage now
draws them. The mbist constraints source the functional ones and add nothing, so that mode
repeats func.

======  =====  ======  =========  ========
mode    check  corner  before     after
======  =====  ======  =========  ========
func    setup  slow    -0.127     -0.135
func    setup  fast    +2.329     +2.323
func    hold   slow    +0.229     +0.238
func    hold   fast    +0.079     +0.086
shift   setup  slow    +1.236     +1.215
shift   setup  fast    +5.195     +5.188
shift   hold   slow    +0.229     +0.238
shift   hold   fast    +0.079     +0.086
mbist   setup  slow    -0.127     -0.135
mbist   setup  fast    +2.329     +2.323
mbist   hold   slow    +0.229     +0.238
mbist   hold   fast    +0.079     +0.086
======  =====  ======  =========  ========

The only failing path is TDO to its pad, 0.127 ns short before fill, which comes from the pad
net's extracted capacitance and not from the fill (sign-off meets it with +0.219 ns). Per path
group in func at the slow corner, core_clk goes from +0.570 to +0.527 ns, asynchronous from
+1.307 to +1.119, path delay from +1.960 to +1.829 and rmii_clk from +4.459 to +4.410. Hold
gains 7 to 9 ps everywhere. The clock nets gain 1.0% of capacitance against 17.4% without the
keep-outs, and the whole design 8.5%. From ``fill_summary.rpt``:

.. code-block:: text

   metal fill shapes 1073640: Metal1 106866, Metal2 299085, Metal3 186005, Metal4 203182, Metal5 217174, TopMetal1 28780, TopMetal2 32548
   core_clk       setup  slow      0.527      0.000        0
   tck            setup  slow     -0.135     -0.135        1

Density
-------

The keep-outs take fill away beside every clock wire, and our own fill already reaches 35%
wherever it has room, so the emptiest windows lose about 3 points on Metal2 to Metal4. Density
of drawn metal and fill, from ``fill_density.rpt`` (800 um windows on a 400 um grid), with the
fill of the last GDS against the fill now in the database:

==========  ===========  ===========  ===========  ===========
layer       die, GDS     window, GDS  die, now     window, now
==========  ===========  ===========  ===========  ===========
Metal1      45.6%        37.7%        45.5%        37.7%
Metal2      40.7%        33.5%        39.3%        30.2%
Metal3      46.8%        35.1%        45.6%        31.6%
Metal4      47.6%        36.7%        46.9%        33.5%
Metal5      46.5%        34.6%        46.2%        33.5%
TopMetal1   47.7%        -            43.3%        -
TopMetal2   41.1%        -            41.1%        -
==========  ===========  ===========  ===========  ===========

The kit's rules ask for 35% over the die on Metal1 to Metal5, 25% in every 800 um window, and
25% over the die on TopMetal1 and TopMetal2. The kit's density deck, run as sign-off runs it on
the new GDS (17 minutes on one core), ran all 37 of its rules and wrote no marker. Its global
figures match the table's to 0.1 point.

Run time
--------

In a scratch copy of the flow on 3 threads, ``make finish`` took 12 min 26 s: the finishing
script 43 s, the keep-outs and streaming 11 s, the kit's fill 4 min 49 s, our own fill with the
density report 6 min 19 s, and the fill stage with its two extractions 23 s. ``make gds`` fell
from about 6 minutes to 1 min 11 s, since it no longer draws fill, so the two targets together
take about 7 minutes longer than before, most of it in our own fill.

Checks seen to fail
-------------------

``flow/gds.py`` stopped on the unfilled ``final.def`` (``holds 0 fill shapes and the GDS 0``)
and on a copy of the filled DEF whose ``FILLS`` count had been raised by one (``holds 1073641
fill shapes and the GDS 1073640``). ``flow/fill.tcl`` stopped on a shapes file with no shapes
and on one in other units. ``flow/fill.py`` stopped on a drawn fill with one Metal2 square
added inside a clock wire's keep-out (``1 Metal2 fill shapes lie in a keep-out``).

Not checked
-----------

Sign-off has not been run on the filled layout. Its timing will not change, since its
extraction ignores the fill, so sign-off's slack is optimistic by the fill's cost until its
extraction reads ``FILLS``. Only the kit's density deck ran on the new GDS, not its full DRC
deck or LVS. The flow times the fill as grounded metal, the conservative side, and never as
floating metal. The stages before the finishing stage were not run again, the whole chain ran
in a scratch copy of the repository, and the picture of ``final.def`` has not been looked at
with a million fill shapes in it.
