Closure and release runs
========================

The layout of the fixed outline, the RTL with the fixes of review findings P8 and P12, the
metal fill in the database and the new pad-net model was built and signed off from a clean
checkout of 0727e32 with ``SIGNOFF_FLAGS=--record make signoff`` (run 19). The layout took
15 minutes, the project's checks 4, and sign-off 68 minutes on 8 cores.

Run 19
------

Sign-off passed every check and wrote the 17 main figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 286 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  lvs          26 of 26 items passed, 2343 s
   PASS  mutants      2 of 2 items passed, 2765 s
   figures: ... synth_cells=45741 die_area_um2=9.1536e+06 ... power_mw=44.213 period_ns=8.4745
            setup_slack_ns=0.19725 hold_slack_ns=0.072165 ...
   SIGNOFF PASS awaji_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================================  ==========================  ==========================
figure                                          run 17 (9ff21ff)            run 19 (0727e32)
==============================================  ==========================  ==========================
worst setup slack (TDO, func, slow)             +0.219 ns                   +0.197 ns
worst hold slack (shift, fast)                  +0.068 ns                   +0.072 ns
logic cells (with buffers and ties)             42,597 (45,746)             42,706 (45,741)
wire length                                     4.946 m                     4.849 m
power at the workload                           44.3 mW                     44.2 mW
static IR drop at the workload                  0.18%                       0.17%
mutants caught                                  26/30, 18/20                27/30, 19/20
==============================================  ==========================  ==========================

The TDO path lost 22 ps to the bond pad's 0.12 pF, which the constraints now add to every
output's board load (``runs/pad_capacitance.rst``). Mutant 92 is caught by the new CONFIG
scan in the ``resets`` run.

Two steps of the same ``make signoff`` failed after sign-off had passed:

* The port comparison put the flow's ``tdm_dout`` setup slack at the slow corner 0.20 to
  0.31 ns below sign-off's. The flow's side was the extraction of the filled database,
  with the fill as grounded metal, and sign-off's extraction ignores the fill, so the
  comparison mixed the pad model with the fill's cost. It now takes the flow's extraction
  of the finished design before fill, on which all 204 figures of run 19 agree within
  0.100 ns (2% of the core clock period is 0.169 ns). The fill's cost stays on record in
  the flow's own timing of the filled database.
* The LEF abstract's read-back found 49 bond pad pins under obstructions on TopMetal2.
  The kit's fill squares on the top metals now lie in the database beside the bond pads,
  and the abstract drew them as obstructions. The abstract now leaves the fill out, and
  ``make handoff`` passed on run 19's layout.

Run 20, the release bars
------------------------

At 9d300c8, which adds to 0727e32 only the record, the two script fixes above and
documents, ``SIGNOFF_FLAGS=--release make signoff`` ran in the same clone. Every layout
stage's inputs were unchanged, so the layout stage took 1 s and the layout is run 19's.
The project's checks and the self-test passed again, and sign-off ran every check with the
release bars in 65 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1753 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 2546 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS awaji_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS ports (29 s)
   PASS handoff (27 s)
   13 passed, 0 failed

Its figures equal run 19's, and the record check compared all 19 items with
``runs/signoff.csv``. ``runs/final_reports.rst`` holds this run's excerpts.

Fill and timing
---------------

The finishing stage times the design before and after the metal fill on the flow's
extraction. In run 19 the fill cost the core clock 0.242 ns of setup slack in the
grounded model, on the memory test's compare net (``bist_expect`` to the jitter banks'
fail flops), which crosses the die and had 0.59 ns before fill, more than the 0.5 ns under
which a path's nets get fill keep-outs. That path keeps 0.347 ns, and hold did not lose:

==============  ================  ===============  ==============
path group      check, corner     before fill      after fill
==============  ================  ===============  ==============
core_clk        setup, slow       0.589            0.347
core_clk        hold, fast        0.080            0.087
tck             setup, slow       0.195            0.184
rmii_clk        setup, slow       4.740            4.685
asynchronous    setup, slow       1.377            1.186
==============  ================  ===============  ==============

Sign-off's slack is the same with and without the fill, since its extraction does not
read it (``runs/fill_timing.rst``).

Worst path
----------

The worst setup path of runs 17 to 19 is ``jtag_tdo``: the TDO flop launches on
TCK's falling edge at 50 ns, the TCK tree takes 1.74 ns to reach it and the flop 0.50 ns,
and the 16 mA pad then takes 4.55 ns into the 10.12 pF load, so the data is at the pin at
56.80 ns against the 57.00 ns that 40 ns of output delay and 3 ns of uncertainty leave.
The pad's delay is fixed by the board's load. What would widen the path next is the clock
side: the TDO flop is clocked through three cells of the TCK tree, and a tap taken off the
tree's root near the north pads for it alone would give back most of the 1.74 ns.
