awaji-aoip integration notes
============================

awaji-aoip sits between two 100 Mb/s RMII PHYs, four TDM8 codec lanes in each direction
and a JTAG host. The board supplies three clocks (a 125 MHz or 118 MHz core clock, the
RMII REF_CLK and TCK), is the TDM master, and feeds the chip's 48 kHz reference to its
clock cleaner. Everything is configured, read back and tested through the TAP, so the host
needs no other bus. The die measures 3335.52 x 2744.28 um and carries 64 pads around a
core with eleven SRAM macros.

How the chip works is explained in the specification, and every rule seen at the pins and
registers is in the interface description. We cite both by section.

Pads and supplies
-----------------

The die has 64 pads, 40 for signals and 24 for supplies. Every input is an
``sg13g2_IOPadIn`` and every output an ``sg13g2_IOPadOut16mA``. No pad is bidirectional or
three-state, so ``jtag_tdo`` is driven at all times (0 outside Shift-IR and Shift-DR) and
can't be wired together with another device's TDO.

======  =======  ===  ===  ======  ====================================================
side    signals  in   out  supply  signals, in pad order
======  =======  ===  ===  ======  ====================================================
west    14       8    6    4       RMII port A, then port B, with supplies between them
north   7        6    1    8       ``rmii_ref_clk``, ``core_clk``, the five JTAG pins
east    10       6    4    4       ``tdm_bclk``, ``tdm_fsync``, ``tdm_din[0..3]``,
                                   ``tdm_dout[0..3]``
south   9        3    6    8       ``rst_n``, ``test_mode``, ``scan_en``, ``mclk_ref``,
                                   ``ptp_pps``, ``status[3..0]``
all     40       23   17   24
======  =======  ===  ===  ======  ====================================================

West and east are listed from north to south, north and south from west to east. Each
supply group holds IOVDD, VDD, VSS and IOVSS in that order, one group on the west and east
sides and two on the north and south. The order is set in ``flow/settings.tcl``, and the
interface description, section Supply pads and pad order, shows where each group falls.

======  =====  ===============  ==========================================
supply  pads   feeds            voltage at the slow, typical and fast corner
======  =====  ===============  ==========================================
VDD     6      core and SRAMs   1.08, 1.20, 1.32 V
VSS     6      core and SRAMs   0 V
IOVDD   6      pad ring         3.0, 3.3, 3.6 V
IOVSS   6      pad ring         0 V
======  =====  ===============  ==========================================

Only the VDD and VSS pads feed the core (the specification, section Power). The IR
figures below take all twelve of them as sources, so every one must be bonded and
connected on the board.

Pad list
~~~~~~~~

The list below is generated from the finished layout by ``make pad-list``.

.. include:: pad_list.rst

Clocks
------

============  ================  ===================  ================  ====================================
clock         pad               frequency            setup / hold      clocks
                                                     uncertainty
============  ================  ===================  ================  ====================================
``core_clk``  ``core_clk``      125 MHz (8.0 ns)     0.24 / 0.05 ns    everything but the two rows below,
                                                                       in release 2.0
``core_clk``  ``core_clk``      118 MHz (8.4745 ns)  0.2543 / 0.05 ns  the same, in releases 1.0 and 1.1
                                                                       and on a 118 MHz board
``rmii_clk``  ``rmii_ref_clk``  50 MHz               0.6 / 0.05 ns     both MACs' RMII side, timestamps
``tck``       ``jtag_tck``      10 MHz at most       3.0 / 0.05 ns     the TAP and its shift stages
``scan_clk``  ``core_clk``      25 MHz (40 ns)       1.2 / 0.05 ns     every flop, in test mode only
============  ================  ===================  ================  ====================================

One REF_CLK drives both PHYs and the chip. The three functional clocks are asynchronous
to each other, and the board needs no frequency or phase relation between them, since
every crossing passes a two-stage synchronizer, a Gray-coded FIFO or a four-phase
handshake. BCLK is not a clock inside the chip, because the core clock oversamples the TDM
inputs. In test mode the clock muxes pass ``core_clk`` into the RMII and TCK trees, so the
scan clock shifts every chain from the one pad.

The wallclock advances by ``G_NOMINAL_RATE`` every core cycle until the PTP servo takes
over, so that field must hold the oscillator's nominal period, 2^28 x 10^9 / f. That is
0x80000000 for a 125 MHz core clock and 0x8797DD4A for 118 MHz. The servo then trims the
rest of the oscillator's error. The testbench has exercised it only with a rate error of
5 ppm (the verification plan, section Not covered).

``mclk_ref`` and ``ptp_pps`` are registered in the core clock domain. Their edges
therefore fall on core clock edges, and the 48 kHz period of ``mclk_ref`` varies by one
core cycle from period to period, which the board's clock cleaner is there to remove.

PTP ingress and egress times refer to the instant at which the last SFD dibit is at the
chip's RMII pins. The PHYs' own receive and transmit latencies are therefore part of the
measured path delay. A difference between the two appears as a time offset, and the chip
has no field to correct it.

Resets
------

=================  ==================  ==========================  ==========================================
reset              minimum low time    clocks running at release   what it clears
=================  ==================  ==========================  ==========================================
``rst_n``          200 ns (10 REF_CLK  ``core_clk``,               the core, the datapath, both ports, every
                   periods)            ``rmii_ref_clk``            configuration register, the wallclock, the
                                                                   media count and the memory test results
``jtag_trst_n``    200 ns (2 TCK       ``jtag_tck``                the TAP (IDCODE selected) and the TCK side
                   periods)                                        of every transfer
=================  ==================  ==========================  ==========================================

Both resets assert asynchronously and are released through a two-flop synchronizer in
each clock domain, so each domain leaves reset two edges of its own clock after the pin
rises. The minimum lengths cover that release, and every clock must run when the reset is
removed. At power-up the board holds both resets low until the supplies and clocks are
stable. After ``jtag_trst_n`` rises the TAP ignores the first two rising TCK edges, so
the host keeps TMS high for them.

Neither reset clears the other side. ``rst_n`` leaves the TAP and any CONFIG update that
the TCK side still holds, and the core takes that update after release. ``jtag_trst_n``
leaves every core register as it is. The internal resets are described in the interface
description, section Resets.

``test_mode`` and ``scan_en`` are straps. The board holds both low in operation, for
example through pull-down resistors that a tester can override.

Board timing
------------

The constraints time every port against its clock at the pin. Every input is timed with
a transition of 0.12 ns at the fastest and 1 ns at the slowest (release 1.1 was timed
with 1 ns), and every output into the 10 pF board load plus its own bond pad (0.12 pF),
with 5% on-chip variation on cell and net delays (``constraints/board.sdc``). The table
gives the functional mode (``constraints/func.sdc``), which the memory test mode uses
unchanged (``constraints/mbist.sdc``).

=======================  ============  ============  ==============================================
ports                    clock         delay min,    at the pin
                                       max (ns)
=======================  ============  ============  ==============================================
RMII inputs (``rxd``,    ``rmii_clk``  input 2, 10   The PHY changes them 2 to 10 ns after a rising
``crs_dv``, ``rx_er``)                               edge of REF_CLK.
RMII outputs (``txd``,   ``rmii_clk``  output 0, 8   They change 0 to 12 ns after a rising edge of
``tx_en``)                                           REF_CLK (8 ns setup and 0 ns hold at the PHY).
``tdm_bclk``,            ``core_clk``  input 0, 4    Asynchronous. The budget covers only the path
``tdm_fsync``,                                       into the first synchronizer stage.
``tdm_din[3:0]``
``tdm_dout[3:0]``        ``core_clk``  output 0, 4,  They change 0 to 12.0 ns after the core clock
                                       two cycles    edge that launches them (12.9 ns at
                                                     118 MHz).
``mclk_ref``,            ``core_clk``  output 0, 0   They change within one core period of the core
``ptp_pps``,                                         clock edge that launches them.
``status[3:0]``
``jtag_tdi``,            ``tck``       input 0, 40   The host changes them 0 to 40 ns after a rising
``jtag_tms``                                         edge of TCK.
``jtag_tdo``             ``tck``       output 0, 40  Launched on the falling edge of TCK and valid
                                                     40 ns before the next rising edge.
``rst_n``,               none          at most 8.0   Assertion reaches every synchronizer within
``jtag_trst_n``                        (8.47 at      a core period. Release is not timed.
                                       118 MHz)
=======================  ============  ============  ==============================================

The TDM lanes are timed by the rules of the interface description, section TDM lanes.
BCLK, FSYNC and the data inputs pass two synchronizer stages, so each BCLK phase must last
at least two core cycles (16.0 ns at 125 MHz, 16.9 ns at 118 MHz), and FSYNC and the data
must be stable for two core cycles on either side of every rising edge of BCLK. At
12.288 MHz a BCLK phase lasts 40.7 ns, and FSYNC and the data, which change on the falling
edge, are stable for 40.7 ns on either side. The board can therefore allow up to about
23 ns of skew between BCLK and the other TDM lines.

Each ``tdm_dout`` bit is launched at the core clock edge three to four cycles after a
rising edge of BCLK at the pin (24.0 to 32.0 ns at 125 MHz, 25.4 to 33.9 ns at 118 MHz)
and then holds until the same point after the next rising edge. For example, at 125 MHz a
bit launched 32.0 ns after a BCLK edge is valid at the pin by 44.0 ns, which leaves the
codec 37.4 ns of setup before the next rising edge of BCLK, and it holds for at least
24.0 ns after that edge. At 118 MHz the same figures are 33.9, 46.8, 34.6 and 25.4 ns.

A JTAG host that changes TDI and TMS on the falling edge of TCK, as the testbench's host
does, changes them 50 ns after the rising edge at 10 MHz, later than the 40 ns of the
constraint. The capture path has far more room (57 ns, the specification, section I/O
timing), but no timing run has used the later input delay.

Configuration access
--------------------

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction register that
captures 0001. It has no boundary-scan register and no SAMPLE/PRELOAD or EXTEST, so a
board's interconnect test can't reach the chip's pins, and in a JTAG chain the chip offers
only its own registers and BYPASS. The chip is built with ``CONTEXTS`` = 4, that is four
receive and four transmit stream contexts, which sets the lengths below.

===========  ======  ============================  ==============================================
instruction  code    data register bits            contents
===========  ======  ============================  ==============================================
IDCODE       0001    32                            0x1AE67001 (version 1, part AE67, no maker
                                                   code), selected by Test-Logic-Reset
CONFIG       0010    1,211 (283 + 232 x CONTEXTS)  the configuration ring
STATUS       0011    419 (287 + 33 x CONTEXTS)     a ready bit and the status snapshot
TEMPLATE     0100    74                            one access to the template memory
MBIST        0101    16                            memory test start and result
BYPASS       1111    1                             also selected by every other code
===========  ======  ============================  ==============================================

Every data register shifts bit 0 first, and the interface description lists their fields
in sections Data registers, Configuration registers and Status. Every configuration
register is 0 after ``rst_n``, so the chip comes up with both ports, the TDM lanes, PTP,
IGMP and every context disabled.

Host rules
----------

The design relies on the host for these rules, each stated in the interface description
in the section named.

* Write ``G_NOMINAL_RATE`` in the first CONFIG update. The wallclock and the media count
  stand still until it is written, and ``mclk_ref`` and ``ptp_pps`` stay high meanwhile
  (section Media count, mclk_ref and ptp_pps).
* Shift exactly 1,211 bits in every CONFIG scan. A shorter or longer scan loads a shifted
  vector (section Ring). The ring's shift stages have no reset, so the first scan after
  power-up reads back unknown bits.
* Spend at least 8 TCK periods in Run-Test/Idle after an Update-DR of CONFIG, TEMPLATE
  or MBIST, and after an Update-IR or Update-DR of STATUS, before the next Capture-DR of
  the same register, and poll ready for results (section Transfers and idle time).
* End a TEMPLATE scan that only collects a result with a harmless read, because every
  TEMPLATE scan ends in an access (section Data registers).
* Change a context's fields and templates only while it is disabled. An update may enable
  a context together with its new fields if the context was disabled before that update
  (sections Configuration registers and Where requests meet).
* Choose the playout delay of each receive context (part of ``R_OFFSET``) to cover the
  packet time, the largest network delay on either port and the chip's receive latency,
  and keep it below 128 sample periods (2.67 ms). A shorter delay lets an old copy play
  again after two resynchronizations (sections Merge and window, and Resynchronization).
* Keep one PTP master per domain on each network, since the slave has no best master
  selection (section PTP messages).
* Fill in every field of the Delay_Req templates except the sequenceId, including a valid
  IPv4 checksum and the port's own sourcePortIdentity, which the slave matches against
  each Delay_Resp (section Delay_Req).
* Disable the transmit contexts, PTP and IGMP before a memory test of group 2 or 4, and
  rewrite every template before enabling them again (section Memory test, and steps 1 and
  5 below).

Memory test
-----------

The memory test runs March C- at the core clock through the macros' BIST ports, one
group of at most three macros at a time. The host runs it as follows.

1. For group 2 or 4, clear every ``T_ENABLE``, ``G_PTP_ENABLE`` and ``G_IGMP_ENABLE`` in
   one CONFIG update, since the test erases the template memory.
2. Select MBIST and shift 16 bits with bit 0 set and the group in bits 3:1. Update-DR
   starts the run.
3. Poll with MBIST scans that shift in 0 in bit 0, until done is set, or watch
   ``status[2]``. A scan that shifted a 1 into bit 0 after done would start another run.
4. Read the fail bits from the same scan, from a STATUS snapshot or from ``status[3]``.
5. For group 2 or 4, rewrite every template through TEMPLATE, including the sequence
   words, and then enable the transmit contexts, PTP and IGMP again.

=======  ==============================================  ==============================
group    macros (indices)                                run time
=======  ==============================================  ==============================
0        jitter banks 0, 1, 2 (0 to 2)                   about 70,700 cycles (0.57 ms at
                                                         125 MHz, 0.60 ms at 118 MHz)
1        jitter bank 3, transmit banks 0, 1 (3 to 5)     the same
2        transmit banks 2, 3, template memory (6 to 8)   the same
3        frame FIFOs of ports A and B (9, 10)            the same
4        groups 0 to 3 in turn                           about 86,000 cycles (0.69 ms at
                                                         125 MHz, 0.73 ms at 118 MHz)
=======  ==============================================  ==============================

A run holds the core, waits 65,536 cycles for the units to drain, tests its group, resets
the datapath for 4 cycles and then sets done. Starts for groups 5 to 7 and starts while a
run is busy are ignored.

===========================  =============================  ==========================================
place                        done                           failed
===========================  =============================  ==========================================
MBIST register, Capture-DR   bit 1 (bit 2 is busy)          bits 15:5, macro i in bit 5 + i
STATUS snapshot              ``S_MBIST_DONE``, bit 274      ``S_MBIST_FAIL``, bits 285:275 by index
pins                         ``status[2]``                  ``status[3]``, any macro
===========================  =============================  ==========================================

Snapshot bit k is STATUS register bit k + 1. Done and the fail bits stay until the next
start or ``rst_n``. While the core is held no frame is received or sent and ``tdm_dout``
carries no defined audio. A template access can be lost until done. The configuration is
kept, while the datapath reset clears the port and context counters and restarts every
transmit context at sequence number 0 (the interface description, section Memory test).

Scan test
---------

``test_mode`` = 1 makes the clock muxes pass ``core_clk`` into every tree and bypasses
the reset synchronizers, so ``rst_n`` and ``jtag_trst_n`` reach their flops directly.
``scan_en`` = 1 selects every scan flop's scan input and holds every clock gate open.
The TAP runs on ``core_clk`` in test mode as well, and the testbench reads IDCODE that way.

==================================  ===================  ======================================
pins                                operation            scan shift
==================================  ===================  ======================================
``test_mode``                       0                    1
``scan_en``                         0                    1
``core_clk``                        core clock           scan clock, 25 MHz
``rst_n``, ``jtag_trst_n``          resets               held high and still
``tdm_din[3:0]``, ``tdm_bclk``,     TDM inputs           scan inputs of chains 0 to 5
``tdm_fsync``
``tdm_dout[3:0]``, ``status[1:0]``  TDM outputs, status  scan outputs of chains 0 to 5
``rmii_ref_clk``, ``jtag_tck``      clocks               not used
other inputs                        functional           held by the tester
==================================  ===================  ======================================

The tester drives every input 5 to 10 ns after the rising edge of the scan clock at the
``core_clk`` pad and strobes the outputs 10 ns before the next rising edge
(``constraints/shift.sdc``). The resets are released away from shift edges. Each chain
ends on the functional output flop of its pad, and a chain changes clock tree only through
a lockup latch. The chains of run 19 (0727e32) hold 12,844 flops, so one load takes 2,141
shift cycles (85.6 us at 25 MHz).

=====  ===============  ===============  =====  ===============
chain  scan input       scan output      flops  lockup latches
=====  ===============  ===============  =====  ===============
0      ``tdm_din[0]``   ``tdm_dout[0]``  2,141  2
1      ``tdm_din[1]``   ``tdm_dout[1]``  2,141  2
2      ``tdm_din[2]``   ``tdm_dout[2]``  2,141  1
3      ``tdm_din[3]``   ``tdm_dout[3]``  2,141  1
4      ``tdm_bclk``     ``status[1]``    2,141  1
5      ``tdm_fsync``    ``status[0]``    2,139  2
=====  ===============  ===============  =====  ===============

Capture cycles (``scan_en`` low with ``test_mode`` high) have no constraints of their
own, and no test patterns have been generated for the chip. The project's scan check
shifts a pattern through every chain of the final netlist (the verification plan, section
Layout checks).

Releases
--------

Release 1.0 is the layout of run 19. Release 1.1 is that layout with a fix of the PTP
slave made in the metal layers: after a step of the grandmaster's time, the slave no
longer sets the wallclock from the first Sync, whose path delay pairs it with a Delay_Req
exchange from before the step. It drops both ports' path delays and exchanges and sets the
wallclock at the next measurement, one Delay_Req exchange later, and a set is then within
100 ns of the master's time (interface description, section Servo, port selection and
lock). Nothing else that the pins show changes. The two releases have the same pads, outline,
cell placement and base layers, and the same TopMetal1 and TopMetal2, and the hand-off
views of 1.1 carry sign-off's own parasitics (section Hand-off views). Host software that
waited for a set right after a master step should allow one or two more Sync intervals plus
the Delay_Req interval.

Release 2.0 is the next base-layer revision of the same chip, closed with the core clock
at 8.0 ns, the 125 MHz grade (the specification, sections Clocks, resets and modes, and
The 125 MHz grade). Its die, pinout, macros, modes and port budgets are release 1.1's,
and its RTL is release 1.1's with the P17 fix made in RTL. The board provides a 125 MHz
core clock for the 2.0 grade, or 118 MHz, which the same die also serves. The host writes
``G_NOMINAL_RATE`` for that clock as before, 0x80000000 at 125 MHz and 0x8797DD4A at
118 MHz (section Clocks). Where a figure of these notes depends on the core period, it is
given at both grades. Everything else that a board must provide is as for release 1.1.

Release 2.1 is the next base-layer revision of the 125 MHz grade. It gates the clocks of
the registers that load in few cycles (the specification, section Clock gates), and
nothing that the pins show changes: the pads, outline, macros, modes, port budgets,
host registers and their reset values are release 2.0's, and the host writes the same values.
The workload draws 16.6 mW at the typical corner against 46.5 mW for release 2.0, and a
memory test group up to 52.6 mW (run 37), so the memory test sets the core supply, about
44 mA at 1.2 V. In the shift mode ``scan_en`` opens every gate, so every flop shifts; the
six chains hold 2,142 flops each (2,138 in chain 5), 12,848 in all, three more than in
release 2.0. Release 2.1 is not signed off: its
sign-off stands open on the mutant check of the locked bench (the README's open list).

Each release is rebuilt from its own commit, release 1.1 byte for byte as in its release
run (``runs/release_1_1_rebuild.rst``) and release 2.0 as in runs 32 and 33 (run 35). The
RTL of the repository is release 2.1's. ``make signoff`` builds it, signs it off at 125 MHz and then
runs sign-off's timing checks on the same layout at 118 MHz. ``make signoff-1.1`` rebuilds and signs off release 1.1.

Figures of the last runs
------------------------

The figures below are release 1.1's. Release 2.1's are in the README's table of targets,
release 2.0's in the run record of the releases (``runs/releases.rst``). Each figure names its run and commit, as the
README's table of targets does. The workload is the testbench's ``workload`` run (32
channels each way on both ports, PTP running), and power and IR are taken at the typical
corner.

=================================  ==========================================  ================
figure                             value                                       run, commit
=================================  ==========================================  ================
sign-off verdict, release 1.1      SIGNOFF PASS, 30 checks                     run 22, cb2e4ce
worst setup and hold slack, every  setup +0.197 ns (TDO, func, slow), hold     run 22, cb2e4ce
mode and corner                    +0.072 ns (shift, fast)
logic cells                        42,706 placed, as in release 1.0; 20 spare  run 22, fcd6cdb
                                   cells put to use
clock trees, slow corner, func     ``core_clk`` insertion 2.40 to 2.70 ns and  run 22, fcd6cdb
                                   skew 0.30 ns, skew 0.21 ns on ``rmii_clk``
                                   and 0.31 ns on ``tck``
last SFD dibit to timestamp        2 REF_CLK cycles, constant, on both ports   run 22, fcd6cdb
capture
FSYNC to the first TDM output bit  0 core cycles                               run 22, cb2e4ce
a wallclock set after a master     4 to 11 ns from the master's time           run 22, cb2e4ce
step
power at the workload              44.2 mW, of which 2.8 mW in the pad cells   run 22, cb2e4ce
static IR drop at the workload     0.17% (2.07 mV) against 1.6%                run 22, cb2e4ce
power with one memory test group   67.7 mW at worst (group 1)                  run 22, fcd6cdb
running
static IR drop with one memory     0.68% at worst (group 0, VSS) against 1.6%  run 22, fcd6cdb
test group running
=================================  ==========================================  ================

The memory test draws more than the workload, so the board's core supply is sized for it.
At 1.2 V the two powers come to about 37 and 56 mA, spread over six VDD pads. The IR check
takes about 60 pJ a cycle for a 512x64 macro where the March test draws about 75 pJ (the
verification plan, section Layout checks), so the macros' part of the memory test power
may be up to a quarter higher than the check shows. No power figure exists for the slow
or fast corner, or for the IOVDD supply alone.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from the finished database in
``build/flow/`` and from sign-off's folder of that layout, ``build/signoff/awaji_chip_125/``
for releases 2.0 and 2.1, and fails if any view is missing, empty or not of that layout. It follows a
``make signoff`` that ends ``SIGNOFF PASS``, which rebuilds the layout and signs it off
first, or that ends ``SIGNOFF OPEN`` with only bench checks open, as release 2.1's does.
The constraints and models of releases 2.0 and 2.1 are written at the 125 MHz grade. The three
folders are the make variables ``HANDOFF_DIR``, ``FLOW_DIR`` and ``SIGNOFF_DIR``, so a
layout signed off with another configuration is handed off from that configuration's
folder. ``make signoff-1.1`` hands off release 1.1 that way, from
``build/signoff/awaji_chip_eco/`` into ``build/handoff_1_1/``.

=============  ==========================================  ==========================================
view           file under ``build/handoff/``               made from
=============  ==========================================  ==========================================
layout         ``awaji_chip.gds``                          the finished GDS with seal ring and fill,
                                                           as signed off
LVS netlist    ``awaji_chip_lvs.v``,                       the finished database with its supply
               ``awaji_chip_lvs.cdl``                      connections, as LVS compares it, in
                                                           Verilog and in CDL with the kit's cell
                                                           subcircuits
netlist        ``awaji_chip.v``                            the finished database, without supplies
parasitics     ``awaji_chip_slow.spef``,                   sign-off's own SPEF of each corner,
               ``awaji_chip_typ.spef``,                    copied unchanged from ``parasitics/`` in
               ``awaji_chip_fast.spef``                    its folder
constraints    ``awaji_chip_func.sdc``,                    each mode's constraints with the board's,
               ``awaji_chip_shift.sdc``,                   written out on the final database with
               ``awaji_chip_mbist.sdc``                    their units
abstract       ``awaji_chip.lef``                          the die outline, each signal and supply
                                                           port on its bond pads (Metal2 to
                                                           TopMetal2) and the obstructions
timing models  ``awaji_chip_slow_1p08V_125C.lib``,         the final database with sign-off's SPEF of
               ``awaji_chip_typ_1p20V_25C.lib``,           that corner and the functional
               ``awaji_chip_fast_1p32V_m40C.lib``          constraints, one corner a session
pad list       ``pad_list.csv``                            ``make pad-list``, from the finished
                                                           layout and the flow's pad order
fill note      ``awaji_chip_fill_setup.txt``               the setup slack that the metal fill costs
                                                           at the slow corner, from the finishing
                                                           stage's timing (see Metal fill below)
=============  ==========================================  ==========================================

Parasitics
~~~~~~~~~~

Sign-off extracts the layout once with the kit's rules and writes each corner's SPEF with
its capacitance unit scaled, by 1.12 for slow, 1.0 for typical and 0.88 for fast. Resistance
is the same at every corner. Before a SPEF is copied, ``make handoff`` holds it to the layout
handed off with the checks below, and copies none if any fails. Their lines are kept in
``checks/parasitics.rpt``.

===============  ==========================================================================
check            fails when
===============  ==========================================================================
sign-off record  ``report.json`` is missing, its inputs hold no ``final.def`` with the
                 SHA-256 of ``FLOW_DIR/final.def``, or its verdict is not PASS. An OPEN
                 verdict passes only where every open check judges the bench (``bench``,
                 ``coverage``, ``mutants``) and every other check passed or did not apply;
                 the line names the open checks
design           ``*DESIGN`` is not the DEF's design, or the divider is not ``/``
nets             a routed net of ``final.def`` has no ``D_NET``, a net has two, or a
                 ``D_NET`` names no routed net
connections      a ``D_NET`` joins other pins than its net does in the DEF, or a pin's cell
                 differs from the DEF's component
corners          the total capacitance does not fall from slow to typical to fast
===============  ==========================================================================

The 40 pad nets have no wiring and so no ``D_NET``, in sign-off's SPEF as in the DEF's
routed nets. On run 19 the three files hold 65,259 nets with 232,444 pins, and 795.8, 710.5
and 625.2 pF.

Read-back
~~~~~~~~~

Each view is read back once it is written: the abstract and the models in a fresh session,
the constraints on the netlist, and each SPEF for one net record per routed net and for being
sign-off's file byte for byte. The models are timed at every port that a clock times (33
ports, setup and hold) and checked twice: against the full timing of the same database and
SPEF within 20 ps, and against sign-off's own slack at that port within 2% of the period of
the port's clock (0.16 ns on ``core_clk`` at 125 MHz and 0.169 ns at 118 MHz, 0.4 ns on
``rmii_clk``, 2 ns on ``tck``).

Sign-off times the typical corner as well as the slow and fast ones, so all three models are
compared with sign-off directly. Its port slacks come from ``timing/func/CORNER/sta.tsv`` in
its folder (``report.json`` holds only the worst slack of each check). That file keeps the
worst path of each endpoint, so an output always has a figure, while an input has one only
where it starts some endpoint's worst path, and that figure is the input's worst path among
those endpoints. Where the input's own worst path ends at an endpoint that another path wins
in sign-off, the two figures are of different paths. The full timing therefore also lists the
worst slack from each input to each endpoint it reaches (``checks/CORNER_endpoints.txt``), and
for such an input the check compares the full timing's path to sign-off's endpoint with
sign-off's figure; the model, held to the full timing's worst path, is then no looser than
sign-off. On release 2.0's layout this is ``jtag_tms`` hold at every corner: its worst path
ends at ``u_core.u_tap.state[2]$_DFF_PN0_/D`` (0.717 ns at the slow corner), where sign-off's
worst path starts at that flop's own ``Q_N`` (0.680 ns), and sign-off's 1.212 ns is the path to
``state[3]``, which the full timing gives as 1.213 ns. An input with no figure at all (such as
``jtag_tms`` hold on run 19) is held to the full timing alone. The check's table is
``checks/signoff_ports.rpt``.

The timing models describe the functional mode only. A port path that crosses into another
clock under a maximum delay can't be held in a model, so use the handed-off constraints for
those. The models leave the board's 5% derate out of their arcs, and give the I/O supply at
the core voltage.

Metal fill
~~~~~~~~~~

Sign-off's extraction does not see the metal fill in the DEF's ``FILLS`` section, and sign-off
1.6d still does not (``runs/handoff_views.rst``). The SPEFs and the models are therefore of
the layout without fill, and the fill's cost comes with them as a note.
``awaji_chip_fill_setup.txt`` is written from the finishing stage's ``fill_summary.rpt`` of the
layout handed off. It gives each path group's worst setup slack at the slow corner in the
flow's extraction, without the fill and with the fill as grounded metal, and the loss is added
to the setup margin at the slow corner. The fast view never holds the fill. The fill gives
every path group 0 to 9 ps more hold slack at the fast corner, so the view without it is the
safe side for hold.

We chose the note over a setup-only SPEF of the flow's filled extraction. A second slow SPEF
from another extraction would differ from sign-off's for more than the fill (the flow's own
extraction without fill is up to 0.1 ns off sign-off at the ports in run 19's port
comparison), it could not be held to sign-off's timing as the other views are, and a tool
that reads every SPEF of the folder could take it into a hold or fast-corner analysis.

On run 19 the note and the earlier run record give these figures. The flow times the
functional constraints with ``scan_en`` left free, which covers the mbist mode, whose
constraints add nothing to func. The shift mode was timed with fill only on the layout before
run 19 (``runs/fill_timing.rst``), and sign-off gives it 1.288 ns of setup slack at the slow
corner on run 19.

======  ==============  ============  =========  ==========
mode    path group      without fill  with fill  loss (ns)
======  ==============  ============  =========  ==========
func    core_clk        0.589         0.347      0.242
func    rmii_clk        4.740         4.685      0.055
func    tck             0.195         0.184      0.011
func    asynchronous    1.377         1.186      0.191
func    path_delay      2.015         1.872      0.143
mbist   every group     as func       as func    as func
shift   worst path      1.236         1.215      0.021
======  ==============  ============  =========  ==========

The tightest port path, ``jtag_tdo`` at +0.197 ns in sign-off's slow corner, is the worst
path of ``tck``, whose worst slack falls by 0.011 ns with the fill.

Open items
----------

The README's Open list is the full list. In short:

* Sign-off's extraction ignores the metal fill, so its timing and IR, and the hand-off SPEFs
  and models with them, see the layout without fill. The fill's setup cost at the slow
  corner comes with the views (section Hand-off views, Metal fill), up to 0.242 ns on
  ``core_clk`` in run 19.
* Findings P3 and P9 of the design review stay host rules (above), and P10 a listed
  weakness: the ring stages read back unknown before the first CONFIG scan. P17 is fixed in
  release 1.1 (section Releases).
* Release 1.1 took 20 spare cells from 7 of the 120 spare groups. Every site is still
  within 193.5 um of a spare group, but within 342.7 um of one that is whole, so a later
  ECO beside the PTP slave reaches farther.
* Capture cycles in test mode are not timed, and no test patterns exist.
