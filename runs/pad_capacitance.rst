Pad net capacitance
===================

Each output port reaches its pad through a net of three pins: the pad cell's ``pad``
pin, the bond pad's ``pad`` pin and the port. The pad cell and the bond pad abut, so
the net has no routed wire. The router's extraction still puts 1.620 pF on every one
of the 40 signal pad nets (1.814 pF after the slow corner's scaling by 1.12), while
sign-off's extraction of the same layout writes no parasitics for them. With that
load the flow read the TDO path at -0.127 ns, and sign-off met it at +0.219 ns. We
worked out the real metal by hand to decide which was right.

Bond pad
--------

The kit's bond pad (``bondpad_70x70`` in the platform's GDS) is one 70 x 70 um plate
on each layer from Metal2 to TopMetal2, joined by via arrays. It has no Metal1, which
the LEF lists only as an obstruction. The plates belong to one net, so only Metal2
faces the substrate across the pad's area, and the layers above it shield each other.
The stack's sides add fringe.

The area term uses the technology LEF's Metal2 figure, ``CPERSQDIST 1.81E-05`` pF/um2,
so 4,900 um2 x 18.1 aF/um2 = 88.7 fF. The process specification agrees. Its Metal1 to
substrate (37 aF/um2) and Metal1 to Metal2 (68 aF/um2) area capacitances, in series
with Metal1's 0.42 um, give 18.5 aF/um2 for Metal2 over field oxide, or 91 fF (78 to
102 fF across the specification's minimum and maximum).

For the fringe, the LEF's Metal2 ``EDGECAPACITANCE`` of 44.7 aF/um gives 12.5 fF over
the 280 um edge, but that is a single thin layer. The stack runs from 1.88 um (the
bottom of Metal2) to 14.16 um (the top of TopMetal2). A two-dimensional
finite-difference solution of that cross-section over the substrate, in a uniform
dielectric of the permittivity that reproduces the LEF's Metal2 area figure
(34.0 aF/um), gives 2.58 times the permittivity on each edge, or 87.8 aF/um, so
24.6 fF around the pad. If every layer's edge saw the substrate unshielded, the LEF's
six edge figures would add to 75.8 fF, which bounds the fringe from above.

The bond pad therefore comes to 88.7 + 24.6 = 113 fF nominal, 127 fF with the slow
corner's scaling, and at most 165 fF. The nearest other bond pad is 44 um away, which
adds under 1 fF.

Pad cell pin
------------

In the LEF, the ``pad`` pin of ``sg13g2_IOPadOut16mA`` is a 70 x 3 um strip on the same
six layers at the cell's outer edge, where it abuts the bond pad. Its Metal2 area is
210 um2 x 18.1 aF/um2 = 3.8 fF, and its 76 um of free edge adds 3.4 to 6.7 fF, so
about 0.01 pF in all. The Liberty view gives this pin no capacitance (the library's
``default_output_pin_cap`` is 0), and indexes the delay tables by the load at the pad,
from 1 to 15 pF. The kit's netlist of the cell puts the clamp transistors and ESD diodes
on the pad node, so their capacitance is already in the tables. The pin's metal belongs
to the cell, as a standard cell's pin shapes do, and extraction does not count those
either. At 0.01 pF it would move the pad's delay by about 2 ps.

Extractions and the hand figure
-------------------------------

The ``jtag_tdo`` net, in pF:

====================  =============  ================  ========  ====================
node                  flow, nominal  flow, slow x1.12  sign-off  hand
====================  =============  ================  ========  ====================
pad cell ``pad`` pin  1.121          1.256             none      0.01, the cell's own
bond pad ``pad`` pin  0.493          0.552             none      0.113
port                  0.006          0.006             none      -
whole net             1.620          1.814             none      0.113
====================  =============  ================  ========  ====================

Every one of the 40 pad nets, inputs and outputs on all four sides, carries exactly
1.61992 pF in the flow's nominal SPEF, so the figure does not come from the geometry.
It is 14 times the bond pad's metal, and it puts 100 times the pin's metal on the pad
cell's pin. Sign-off leaves these nets out because they have no wire, and its timing
then sees only the 10 pF of ``set_load``, which misses the bond pad's 0.11 pF.

At the slow corner, the pad's delay grows by about 0.17 ns for each pF between 9 and
12 pF, and by 0.19 ns per pF once derate and slew are included. From the TDO path
reports::

    flow, before    4.849   57.126 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadOut16mA)
    sign-off        2 10000.0000    3.7485    4.5313   56.7814 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadOut16mA)
    flow, after     10.1200    3.7892    4.5516   56.8039 ^ u_pad_jtag_tdo/pad (sg13g2_IOPadOut16mA)

Decision
--------

The flow's 1.8 pF is not real, and the bond pad's 0.11 pF is real but is counted by
neither extraction. We fixed both:

- ``flow/scale_spef.py`` leaves out of the corner SPEFs every net whose instance pins
  are all on pad cells (``sg13g2_IOPad*``) or bond pads (``bondpad_*``). That removes
  the 40 signal pad nets, as sign-off's extraction does. At both corners, the other
  68,481 net blocks and the header match the old script's output. The nominal SPEF
  keeps the raw extraction.
- ``constraints/board.sdc`` sets the output load to 10.12 pF, the board's 10 pF plus
  the bond pad's 0.113 pF rounded up. Flow and sign-off both time this load. It moves
  the ports' slacks by at most 0.021 ns.

The ``load_ff`` entries in ``signoff/awaji_chip.toml`` stay at 10,000 fF. Sign-off
checks the SDC's load against them as a floor, the specification's limits hold the
RMII ports in func at the same 10,000 fF, and 10.12 pF passes both. Raising only the
project's entries would give ports different floors.

Because ``board.sdc`` feeds synthesis, the next ``make`` reruns the flow from synthesis.

Comparison
----------

``scripts/compare_ports.tcl`` loads a finished layout, reads one mode's constraints as
sign-off does (propagated clocks, on-chip variation), scales the nominal SPEF for each
corner through ``flow/scale_spef.py``, and writes the worst setup and hold slack at
every output port at the slow and fast corners. ``scripts/compare_ports.py`` reads
those files along with sign-off's ``timing/MODE/CORNER/sta.tsv``, which lists every
endpoint's slack. It prints one row per mode, corner, check and port, and fails if a
difference exceeds 2% of the period of the port's clock. It also fails when a port is
timed on only one side, when a clock period differs, when a sign-off file ends early,
and, given ``--layout``, when sign-off's ``report.json`` does not list that DEF's hash.
The Tcl runs in the layout tool, like ``scripts/clock_check.tcl``, through the
``RUN_LAYOUT_SCRIPT`` command of ``tools/checks.mk``. For the func mode:

.. code-block:: sh

   PORTS_MODE=func PORTS_SDC=constraints/func.sdc PORTS_LAYOUT=build/flow/final.odb \
     PORTS_SPEF=build/flow/11_finish.spef PORTS_WORK=build/checks/ports \
     PORTS_REPORT=build/checks/ports_func.tsv $RUN_LAYOUT_SCRIPT scripts/compare_ports.tcl
   python3 scripts/compare_ports.py --signoff build/signoff/awaji_chip \
     --layout build/flow/final.def build/checks/ports_{func,shift,mbist}.tsv

We ran it on the finished layout and on sign-off's reports of that same layout, with
17 ports x 3 modes x 2 corners x 2 checks = 204 rows. "Before" is the old
``scale_spef.py`` with a 10 pF load, and "after" is the new one with 10.12 pF. The
sign-off figures come from its reports, which were taken at 10 pF. The setup columns
are func at the slow corner (ns), and the last two give the largest difference over
the port's 12 rows, as a percentage of its clock's period:

=================  ============  ===========  ==========  ========  ======  =====
port               clock (func)  flow before  flow after  sign-off  before  after
=================  ============  ===========  ==========  ========  ======  =====
``rmii_a_txd[0]``  rmii_clk      4.608        4.915       4.935     1.64    0.12
``rmii_a_txd[1]``  rmii_clk      4.671        4.978       4.991     1.60    0.12
``rmii_a_tx_en``   rmii_clk      4.606        4.913       4.933     1.64    0.12
``rmii_b_txd[0]``  rmii_clk      4.460        4.766       4.785     1.63    0.12
``rmii_b_txd[1]``  rmii_clk      4.527        4.834       4.856     1.64    0.12
``rmii_b_tx_en``   rmii_clk      4.475        4.782       4.799     1.62    0.13
``jtag_tdo``       tck           -0.127       0.196       0.219     0.80    0.04
``tdm_dout[0]``    core_clk      4.421        4.728       4.703     3.34    0.91
``tdm_dout[1]``    core_clk      4.279        4.585       4.576     3.51    0.85
``tdm_dout[2]``    core_clk      4.110        4.417       4.431     3.80    0.79
``tdm_dout[3]``    core_clk      3.875        4.181       4.254     4.49    0.86
``mclk_ref``       core_clk      0.620        0.926       0.850     2.72    1.10
``ptp_pps``        core_clk      0.589        0.896       0.827     2.82    1.03
``status[0]``      core_clk      0.570        0.877       0.820     2.96    0.97
``status[1]``      core_clk      0.644        0.950       0.894     2.97    0.97
``status[2]``      core_clk      0.637        0.944       0.887     2.96    0.97
``status[3]``      core_clk      0.640        0.947       0.889     2.95    0.97
=================  ============  ===========  ==========  ========  ======  =====

Before the fix, the comparison failed 40 rows (``164 passed, 40 failed``): the ten
core_clk outputs in func and mbist, setup and hold, at the slow corner. The worst was
``tdm_dout[3]``, whose setup slack in the flow was 0.379 ns below sign-off's, against a
0.169 ns band. After the fix, all 204 rows pass (``204 passed, 0 failed``). Doctored
inputs fail as well: sign-off's TDO setup slack moved by 2.1 ns, a port removed from
the flow's file, a truncated ``sta.tsv``, an empty flow file, and a DEF that sign-off
did not read.

Sign-off was not run again with the new load. Instead, we ran the same Tcl on
sign-off's own layout and extraction. At 10 pF it reproduces all 68 func port slacks
of sign-off's reports to the printed 0.001 ns. At 10.12 pF it gives TDO +0.198 ns,
where the flow gives +0.196 ns.

Left open
---------

- The core_clk outputs still differ by 0.07 to 0.09 ns (up to 1.1% of the period).
  The gap is in the clock tree, not at the pad. ``status[0]``'s flop is clocked at
  2.297 ns in the flow and 2.375 ns in sign-off. The capacitances of the tree's nets
  agree within about 6%, but the router's extraction gives them 1.6 to 5 times less
  resistance (82 against 335 ohm on the net that ``clkbuf_3_0_0__000641_`` drives).
  Sign-off sets every cut layer's resistance before it extracts, and the technology LEF
  leaves Via3's commented out. That is the likely cause, but it was not followed
  further.
- The bond wire and the package pin are modelled nowhere.
- The route, ECO and finish stages pick up the new SPEF filter on their next run, and
  the finished database was not rebuilt. In the ECO stage's order (global-route
  estimate, then the routed SPEF), we checked on ``10_route.odb`` that the pad nets are
  left with no wire capacitance.
- The fringe figure comes from a two-dimensional solution. It leaves out the pad's
  corners and the passivation above it, and that script is not kept in the repository.
