Runs
====

One row per run that decided something. WNS and TNS are setup slack in the func mode at
the slow corner with 5% derates and the clock uncertainty, with ideal clocks before the
tree; hold is the worst hold slack of the same report, before any hold repair. From the
clock tree on, clocks are propagated, and hold is the worst after repair at the slow and
fast corners. Overflow is in tracks over the global router's capacity after the layer
cuts, and DRC counts the router's violations. Area is the standard-cell area placed
(macros take 1.453 mm2 more). A dash means the stage did not produce that figure. Runs 6
to 11 were made with intermediate settings of the scripts that landed in 9a986ff; their
records give the settings. From run 16 on, the figures are sign-off's own: setup and
hold are the worst over every mode and corner on its extraction, DRC counts the markers
of the kit's deck that it counts, and area is its placed cell area, spares included.
Runs 21 to 23 are release 1.1, the ECO on release 1.0's layout. Run 21 built it from the
working tree just before 673f26c, whose ECO script differs from it in comments and
indentation alone, and signed it off with ``--record``, which failed on fanout alone
(one gate drove nine loads) and whose record was not kept. Run 22 is ``make signoff``
from a clean checkout of fcd6cdb through the project's checks, followed by sign-off with
``--record`` at cb2e4ce on the same build. Run 23 is ``SIGNOFF_FLAGS=--release make
signoff`` from a clean checkout of e10faac, whose patched layout is byte-identical to
run 22's. Run 24 is the same command from a clean clone of 8fa5bd2, where ``rtl/`` and
``tb/`` carry the P17 fix and release 1.1 is rebuilt from its own commit; its netlist,
patched DEF and GDS equal run 23's. Run 25 is sign-off's bench check at three core
periods and its function checks on the next revision's ``rtl/`` and ``tb/``, with no
layout. Runs 26 to 30 are release 2.0, the 125 MHz grade: run 26 is the trial at 8.0 ns
(placement and tree, the flow as release 1.1 left it), run 27 the first layout at 8.0 ns
and sign-off's timing checks on it, made with intermediate settings of the scripts that
landed in 92a3028 (``trial_125.rst`` gives them), run 28 the layout of 92a3028 and the
same checks, run 29 the whole sign-off run of that layout with ``--record``, and run 30
``SIGNOFF_FLAGS=--release make signoff`` from a clean clone of 20c7f02. Run 31 is ``make
signoff-1.1``, release 1.1 signed off again from this revision's tree. Runs 32 and 33 are
release 2.0 built again from the ECO on, with the flow's extraction at the LEF's via
resistance and the TDM inputs' hold delay trimmed: run 32 is ``SIGNOFF_FLAGS=--record make
signoff`` at 4498b0a and run 33 ``SIGNOFF_FLAGS=--release make signoff`` from a clean clone
of 1600957. Their WNS, TNS and hold from run 27 on are the flow's for the routed stages and
sign-off's for sign-off runs, and area is the placed cell area. Runs 41 to 51 take release 2.1 to its
sign-off (``release_2_1_signoff.rst``): runs 41 to 43 are layouts of the changed RTL whose
WNS and hold are the flow's after the timing ECO, run 44 that layout timed by sign-off,
runs 45 and 47 sign-off's mutant check alone, run 46 ``SIGNOFF_FLAGS=--record make
signoff``, run 49 ``SIGNOFF_FLAGS=--release make signoff`` from a clean clone (run 48, the
same command at 8e7c00c, was cut off by a shutdown and left no result), run 50 CI
from a clean clone, and run 51 the release command again from a clean clone after the
hand-off check's fix. Runs 52 to 56 are the repair of release 2.1
(``release_2_1_repair.rst``): run 52 the fixed RTL's layout to GDS and sign-off's timing
and crossing checks on it, run 53 ``SIGNOFF_FLAGS=--release make signoff`` from a clean
clone, which failed the record check alone, run 54 the record renewed on run 53's build
(``--record --only``), run 55 CI from a clean clone, and run 56 the release command from a
clean clone with the new record. Runs 57 to 59 mend the front-end fill of the band between
the core and the pad cells (``front_end_fill.rst``): run 57 is ``make gds`` from 1008dc6 and
``make drc-windows`` on its GDS, which found 18 markers of the kit's extra rules (DRC column),
run 58 the same with the mended ``flow/gds.py``, and run 59 the release command from a clean
clone of b6f196e. Their WNS and hold are sign-off's from run 59 on the same DEF.

===  =======  ==========================  ========  ========  =========  ========  ===  ==========  =======================
run  commit   stage reached               WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (mm2)  record
===  =======  ==========================  ========  ========  =========  ========  ===  ==========  =======================
1    45a9da2  synthesis, CONTEXTS = 8     -2.12     -76.8     -          -         -    -           ``trial_synthesis.rst``
2    45a9da2  detailed placement          0.000     0.000     -0.599     -         -    1.66        ``trial_synthesis.rst``
3    5f96b1d  synthesis with clock gates  met       met       -          -         -    -           ``trial_synthesis.rst``
4    6634ce5  synthesis, CONTEXTS = 4     -         -         -          -         -    -           ``trial_synthesis.rst``
5    0de700a  detailed placement          0.000     0.000     -0.659     -         -    1.249       ``first_placement.rst``
6    9a986ff  clock tree, buffers 150 um  -2.197    -11.8     0.100      -         -    1.340       ``clock_tree.rst``
7    9a986ff  clock tree                  -0.004    -0.004    0.100      -         -    1.314       ``clock_tree.rst``
8    9a986ff  global route, density 0.62  0.134     0.000     0.100      1,079     -    1.326       ``global_route.rst``
9    9a986ff  global route, density 0.55  0.160     0.000     0.100      18        -    1.318       ``global_route.rst``
10   9a986ff  clock tree, outputs moved   0.166     0.000     0.094      -         -    1.314       ``clock_tree.rst``
11   9a986ff  global route                0.211     0.000     0.100      24        -    1.324       ``global_route.rst``
12   9a986ff  detailed route              -0.082    -0.082    0.036      24        0    1.324       ``first_route.rst``
13   e8a7476  spares, grid 250 um         -0.082    -0.082    0.036      -         0    1.337       ``finish.rst``
14   e8a7476  spares, decap and fill      -0.071    -0.088    0.052      -         0    1.330       ``finish.rst``
15   e8a7476  GDS, seal ring and fill     -0.071    -0.088    0.052      -         -    1.330       ``first_gds.rst``
16   2a280fa  whole sign-off run          met       0.000     -0.010     -         33   -           ``signoff_runs.rst``
17   9ff21ff  ``make signoff``            0.219     0.000     0.068      19        0    1.360       ``signoff_runs.rst``
18   de4a6ff  sign-off with ``--record``  0.219     0.000     0.068      19        0    1.360       ``signoff_runs.rst``
19   0727e32  ``make signoff``, record    0.197     0.000     0.072      -         0    1.332       ``release.rst``
20   9d300c8  ``make signoff``, release   0.197     0.000     0.072      -         0    1.332       ``release.rst``
21   673f26c  release 1.1, first ECO      0.197     0.000     0.072      -         0    1.332       ``eco_p17.rst``
22   fcd6cdb  ``make signoff``, record    0.197     0.000     0.072      -         0    1.332       ``eco_p17.rst``
23   e10faac  ``make signoff``, release   0.197     0.000     0.072      -         0    1.332       ``eco_p17.rst``
24   8fa5bd2  1.1 from its commit         0.197     0.000     0.072      -         0    1.332       ``release_1_1_rebuild.rst``
25   608b320  bench at 7.5, 8.0, 8.4745   -         -         -          -         -    -           ``bench_periods.rst``
26   01a3a73  clock tree at 8.0 ns        0.040     0.000     0.062      -         -    1.252       ``trial_125.rst``
27   92a3028  sign-off timing, 8.0 ns     -0.266    -0.266    0.039      0         0    -           ``trial_125.rst``
28   92a3028  sign-off timing, 8.0 ns     0.181     0.000     0.056      0         0    1.255       ``trial_125.rst``
29   c8d174d  sign-off with ``--record``  0.181     0.000     0.056      -         0    1.337       ``release_2_0_first.rst``
30   20c7f02  ``make signoff``, release   0.181     0.000     0.056      -         0    1.337       ``release_2_0_first.rst``
31   cedcedc  ``make signoff-1.1``        0.197     0.000     0.072      -         0    1.332       ``release_2_0_first.rst``
32   4498b0a  ``make signoff``, record    0.181     0.000     0.075      -         0    1.347       ``release_2_0.rst``
33   1600957  ``make signoff``, release   0.181     0.000     0.075      -         0    1.347       ``release_2_0.rst``
34   d21c935  GDS, gated RTL              0.182     0.000     0.093      -         0    1.240       ``release_2_1.rst``
35   28f7e1e  2.0 from its commit         0.181     0.000     0.075      -         0    1.347       ``release_2_1.rst``
36   ef82325  ``make signoff``, record    0.200     0.000     0.077      -         0    1.356       ``release_2_1.rst``
37   5e175be  ``make signoff``, record    0.182     0.000     0.074      -         0    1.359       ``release_2_1.rst``
38   e53fa39  ``make signoff``, release   0.182     0.000     0.074      -         0    1.359       ``release_2_1.rst``
39   8a84a38  CI from a clean clone        -         -         -          -         -    -           ``release_2_1.rst``
40   df5c927  1.0 and 1.1 from commits    0.197     0.000     0.072      -         0    1.332       ``release_2_1.rst``
41   41a574c  GDS, pipelined paths         0.178     0.000     0.088      57        0    -           ``release_2_1_signoff.rst``
42   7f06796  GDS, ring gates open         0.096     0.000     0.085      114       0    -           ``release_2_1_signoff.rst``
43   7f06796  ECO, repair margins          0.186     0.000     0.091      71        0    -           ``release_2_1_signoff.rst``
44   862209d  sign-off timing, GDS         0.189     0.000     0.089      71        0    -           ``release_2_1_signoff.rst``
45   a15b793  sign-off mutants             -         -         -          -         -    -           ``release_2_1_signoff.rst``
46   2708df8  ``make signoff``, record    0.189     0.000     0.089      -         0    1.357       ``release_2_1_signoff.rst``
47   c00536f  sign-off mutants             -         -         -          -         -    -           ``release_2_1_signoff.rst``
49   43e40dd  ``make signoff``, release   0.189     0.000     0.089      -         0    1.357       ``release_2_1_signoff.rst``
50   7f25d49  CI from a clean clone        -         -         -          -         -    -           ``release_2_1_signoff.rst``
51   23d090d  ``make signoff``, release   0.189     0.000     0.089      -         0    1.357       ``release_2_1_signoff.rst``
52   5ef3b21  GDS, sign-off timing        0.186     0.000     0.075      188       0    -           ``release_2_1_repair.rst``
53   6e4522a  ``make signoff``, release   0.186     0.000     0.075      -         0    1.344       ``release_2_1_repair.rst``
54   6e4522a  sign-off ``--record``       0.186     0.000     0.075      -         0    1.344       ``release_2_1_repair.rst``
55   6e4522a  CI from a clean clone        -         -         -          -         -    -           ``release_2_1_repair.rst``
56   d52c6e5  ``make signoff``, release   0.186     0.000     0.075      -         0    1.344       ``release_2_1_repair.rst``
57   1008dc6  GDS, band DRC windows        0.186     0.000     0.075      -         18   -           ``front_end_fill.rst``
58   b6f196e  GDS, band DRC windows        0.186     0.000     0.075      -         0    -           ``front_end_fill.rst``
59   b6f196e  ``make signoff``, release   0.186     0.000     0.075      -         0    1.344       ``front_end_fill.rst``
===  =======  ==========================  ========  ========  =========  ========  ===  ==========  =======================

Other records
-------------

These records belong to no single row of the table.

===========================  ====================================================
file                         contents
===========================  ====================================================
``releases.rst``             Releases, from the RTL freeze to release 2.0
``power_2_0.rst``            Power at the workload, release 2.0 (run 32), generated
``power_2_1.rst``            Power at the workload, release 2.1 (run 37), generated
``power_estimate.rst``       The flow's power estimate on run 37's layout
``releases_1_0_1_1.rst``     Releases 1.0 and 1.1, their targets and release runs
``release_1_0_rebuild.rst``  Rebuild of release 1.0
``bench_bringup.rst``        Testbench bring-up on the whole chip
``fill_timing.rst``          Metal fill in the database
``pad_capacitance.rst``      Pad net capacitance
``handoff_views.rst``        Hand-off views from sign-off's parasitics
``final_reports.rst``        Final sign-off reports of run 23, generated
``final_reports_2_1.rst``    Final sign-off reports of run 59, generated
``signoff.csv``              the figures that sign-off's record check compares
===========================  ====================================================
