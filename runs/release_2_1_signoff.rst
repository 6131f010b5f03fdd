Release 2.1 signed off
======================

Run 37 left release 2.1 with every sign-off check passed but the mutant check, core_clk at
+0.252 ns at sign-off and +0.156 ns on the filled database, two collar gates driving their
flops directly (review row W1) and the bench failing two runs from one random start state.
This record covers the RTL, bench and flow changes that followed and the runs that signed
the release off. The die, pinout, floorplan, outline, macros, ``CONTEXTS`` = 4, modes, port
budgets, the locked limits and the clock gating of release 2.1 stay as they were.

Worst paths
-----------

Run 37's twenty worst core_clk register-to-register endpoints at sign-off (slow corner,
sign-off's parasitics, read with ``report_checks`` on run 37's database) were:

=========  ===========================================  =================================================
slack, ns  endpoint                                     cause
=========  ===========================================  =================================================
0.25       ``u_media_nco.mclk_ref``                     38 cells from ``load_state[1]`` through the phase
                                                        adders and the compare, into a flop on the early
                                                        branch that captures 2.0 ns ahead of the tree
0.37       ``u_ptp.sum[32]``                            the multiplier bit ``age[count]``, a 13:1 select,
                                                        and the sequencer's operand decode ahead of the
                                                        33-bit adder
0.44       ``u_jitter_buffer.b_sum[31]``                a 32-bit ripple adder, period plus offset
0.51       ``u_ptp.sum[30]``                            as ``sum[32]``
0.54       ``u_jitter_buffer.work_adjust[31]``          the adder's invert and carry decoded from
                                                        ``header_state`` in the same cycle
0.55       ``u_ptp.sum[31]``                            as ``sum[32]``
0.58       ``u_jitter_buffer.accumulator[31]``          as ``work_adjust``
0.59       ``u_jitter_buffer.b_sum[30]``                as ``b_sum[31]``
0.61       ``u_jitter_buffer.accumulator[30]``          as ``work_adjust``
0.62       ``u_jitter_buffer.work_adjust[29]``          as ``work_adjust``
0.64       ``u_ptp.sum[25]``                            as ``sum[32]``
0.66       ``u_ptp.sum[29]``                            as ``sum[32]``
0.68       ``u_jitter_buffer.work_adjust[30]``          as ``work_adjust``
0.68       ``u_rx_parser.smp_period[31]``               a 32-bit incrementer
0.69       ``u_ptp.sum[26]``                            as ``sum[32]``
0.70       ``u_jitter_buffer.accumulator[29]``          as ``work_adjust``
0.71       ``u_packetizer.tx_data_a[17]``               the checksum's adder
0.75       ``u_media_nco.dividend[31]``                 ``wc_set`` steering the loader's adder
0.75       ``u_ptp.sum[27]``                            as ``sum[32]``
0.76       ``u_tdm_in.count_difference[31]``            a 32-bit subtraction
=========  ===========================================  =================================================

Recovery was worst at +0.31 ns, from the datapath reset's synchronizer into the jitter
buffer's sample registers through 40 buffers.

The RTL takes the causes of the first three groups off the paths, cycle for cycle at the
pins but for ``mclk_ref``:

* The NCO registers the compare of ``mclk_ref`` in an ordinary core register,
  ``mclk_level``, and the pad flop only copies it. ``mclk_ref`` therefore rises one core
  cycle after the media count steps (interface description, section Media count,
  mclk_ref and ptp_pps).
* The PTP slave decodes the ALU's operand selects, subtract and carry from the next state
  into flops held beside the state, and loads the multiplier bit for the next count with
  the count. 27 flops are added.
* The jitter buffer adds the low halves of period and offset in stage A and keeps the
  carry, and registers the shared adder's invert and carry with ``header_state``.

On the signed-off layout (run 46, the same report on sign-off's parasitics) the twenty
worst core_clk register-to-register endpoints are:

=========  ===========================================  =================================================
slack, ns  endpoint                                     note
=========  ===========================================  =================================================
0.66       ``u_packetizer.sum_a[16]``                   the checksum's adder, from ``state[2]``
0.71       ``u_packetizer.sum_a[15]``                   as ``sum_a[16]``
0.73       ``u_media_nco.frac_phase[27]``               the 28-bit fraction accumulator
0.75       ``u_tdm_in.count_difference[31]``            a 32-bit subtraction
0.78       ``u_ptp.sum[32]``                            the ALU's adder, now with its operands from flops
0.80       ``u_ptp.sum[31]``                            as ``sum[32]``
0.80       jitter bank 3's ``u_collar.bist_fail``       the expected value across the die
0.82       ``u_tdm_in.count_difference[29]``            as ``count_difference[31]``
0.82       ``u_packetizer.sum_a[14]``                   as ``sum_a[16]``
0.83       ``u_jitter_buffer.work_adjust[31]``          the shared adder, its controls now registered
0.86       ``u_media_nco.frac_phase[26]``               as ``frac_phase[27]``
0.86       ``u_ptp.u_wallclock.ns[28]``                 the wallclock's nanoseconds
0.88       ``u_jitter_buffer.accumulator[31]``          as ``work_adjust``
0.90       ``u_tdm_in.count_difference[30]``            as ``count_difference[31]``
0.91       ``u_media_nco.frac_carry``                   as ``frac_phase[27]``
0.92       ``u_packetizer.sum_b[15]``                   the checksum's second adder
0.93       ``u_media_nco.dividend[30]``                 ``wc_set`` steering the loader's adder
0.95       ``u_jitter_buffer.work_adjust[30]``          as ``work_adjust``
0.95       ``g_port[0].u_fifo_ram`` ``A_MEN``           the packetizer's count into the macro
0.95       ``u_ptp.u_wallclock.ns[29]``                 as ``ns[28]``
=========  ===========================================  =================================================

``mclk_ref``, ``mclk_level`` and ``b_sum`` are not among the 400 worst endpoints, which
end at +1.34 ns. Recovery is +0.859 ns, hold +0.089 ns, and the TDM inputs' setup, which sits
in the same group at +0.570 ns, is G2's.

Layouts
-------

Run 41 (``make gds`` at 41a574c) built these changes with the clock tree stage of row W1.
The flow read core_clk +0.477 ns and recovery +1.294 ns after the timing ECO. Run 42
(``make gds`` at 7f06796) added the configuration ring's fix below, a few gates in the
ring, and read core_clk +0.243 ns (the parser's ``smp_period`` incrementer) and recovery
+0.096 ns. The reset of the status flops on the early branch came through a chain of 40
buffers that wandered over 2 mm of the die, and the MBIST controller's expected value
reached a collar through a ``nand4_1`` with a 1.2 ns slew. The repairs behind the tree
and in the ECO aimed at zero setup slack, so whatever was left above zero came out of the
placement of the day. Setup is now repaired to 0.4 ns behind the tree and to 0.3 ns in the
ECO, the margins that the release keeps at sign-off and on the filled database. Run 43
(the same netlist with those margins, through the ECO) read core_clk +0.565 ns and
recovery +0.812 ns, hold +0.091 ns at the fast corner, with 918 hold buffers.

Run 44 (``make gds`` at 862209d) is that layout to GDS. Sign-off's timing checks on it
(``--only timing`` with its own ``--out``) passed 8 of 8: core_clk register to register
+0.570 ns (``u_packetizer.sum_a[16]``), recovery +0.859 ns, setup +0.189 ns (TDO), hold
+0.089 ns. On the filled database the flow's extraction gives core logic +0.484 ns.

Start from random register states
---------------------------------

From Verilator's random reset at seed 4 the ``mono`` and ``window`` runs failed with
"mclk_ref rose 443 ns from the media tick", on release 2.0's RTL as on 2.1's. The NCO was
not at fault. The configuration ring's core registers sit behind a load gate from release
2.0 that opened only at a CONFIG update, so with the reset low from time 0 they kept their
start values. With PTP off the servo copies ``G_NOMINAL_RATE`` into the wallclock's rate
in every cycle, and at seed 4 that rate was 0x3F55E204, so the wallclock and the NCO ran
at 3.96 ns a cycle until the first CONFIG update at 127 us. The media period across the
update was 21.27 us, inside the calibration's window of 20.33 to 21.33 us, and the bench
calibrated on it. The ring's load gates now take ``gates_open`` like the gates of release
2.1 (review row W5). ``make bench-random`` runs the twelve runs from random starts at
seeds 1 to 8, and all 96 pass.

Mutants
-------

The changed RTL moved sign-off's draw. Run 45 (``--only mutants`` at a15b793, with the
bench's ``mbist`` and ``redundancy`` additions only) caught 24 of 30 over all modules and
17 of 20 in control logic. Its survivors over all modules were the jitter buffer's
``merge_last`` without reset (4), transmit context 3's load gate held open (5), the MBIST
clear inverted (10), ``!set_done`` held in ``step_now`` (11), bit 14 of the phase held at 0
in ``mclk_level``'s compare (14, new with the NCO change) and the wallclock's
``low_carry[2]`` inverted (20). The verification plan, section Mutants, gives each test and
each survivor's reason with the copy of the RTL that shows it.

Clock gates and the tree
------------------------

The clock tree stage buffers every gate's net that reaches a flop, latch or macro clock
pin, and stops when one is left after its repairs. The clock check fails on such a net and
was seen to fail on run 37's netlist, on the collar gates of frame FIFO B and transmit bank
3 (3 pins each).

Sign-off
--------

Run 46 (``SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 make signoff`` at 2708df8, in a work
tree whose flow stages equalled run 44's, so ``make gds`` rebuilt nothing) passed every
project check and wrote the record. Sign-off passed 27 checks and failed the mutant check
on its pending row alone: the bench of that commit caught 26 of 30 and 18 of 20, so the
row in ``tb/pending`` had nothing left to cover ("nothing fails under the pending row
awaji_chip_125:mutants:all: remove the row"). ``make handoff`` stopped on that verdict, as
it must. The lock check was not applicable in that work tree, which has no lock beside it.

=================================  ===========================================
check                              run 46
=================================  ===========================================
setup, hold (every mode, corner)   +0.189 ns (TDO), +0.089 ns
core_clk register to register      +0.658 ns (``u_packetizer.sum_a[16]``)
recovery                           +0.859 ns
power at the workload              16.56 mW (run 37: 16.63 mW)
IR drop at the workload            0.08%
clock slew at typical              82.2 ps at most
coverage, lines and branches       97.8%, 95.8%
mutants                            26 of 30, 18 of 20 (pending row open)
bench run time                     78 s
clock check                        282 of 282 gates drive buffers alone
IR drop at MBIST activity          0.83% at worst (group 0, VSS)
bench from random starts           96 of 96 runs pass
ports, timing at 118 MHz           204 of 204; 8 of 8
=================================  ===========================================

The power stays within 0.5% of run 37's, although the repairs to 0.4 ns of setup added
buffers: placed cell area is 1.357 mm2 against 1.359 mm2. The flow's power estimate on
this layout before fill reads 15.21 mW, 8.1% under sign-off's 16.56 mW
(``make power-estimate POWER_STAGES=11_unfilled``).

Run 47 (``--only mutants`` at c00536f) took the whole bench, with the ``mono`` run's check
of transmit context 3 during its CONFIG writes: 27 of 30 and 18 of 20. ``tb/pending`` then
lost its row.

Release run
-----------

Run 48, ``SIGNOFF_FLAGS=--release make signoff`` from a clean clone of 8e7c00c, was cut off
when its machine was shut down and left no result. Run 49 is the same command
(``SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 make signoff``) from a clean clone of 43e40dd,
whose RTL, bench, constraints, flow and checks are those of 2708df8; the commits between
changed records alone. The flow built the layout again from the RTL in 950 s, and every
project check before sign-off passed: floorplan, finish, clock trees (282 of 282 gates
drive buffers alone, every mode), scan shift, reset, SFD latency, MBIST IR, MBIST, the
selftest (14 of 14 cases failed as expected) and the bench from random starts (96 of 96).
Sign-off, in 2,296 s, ended::

   SIGNOFF PASS awaji_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its record check measured each of the 17 figures that run 46 recorded at its recorded value
(setup 0.18944 ns, hold 0.089067 ns, power 16.557 mW, 42,606 synthesized cells, 5.2005 m
of wire, 118,895 timed endpoints, among them), and its lock check found the locked files
unchanged. Run 46's layout files were not kept, so the two layouts were not compared byte
for byte; the picture that ``make readme-picture`` draws from run 49's filled DEF equals
the committed one of run 46 byte for byte, which at 5 um a pixel would not show a single
cell or wire moved. The mutant check caught 27 of 30 and 18 of 20, with the survivors of run 47;
the bench took 91 s in all (a note, against 40 s). The port comparison passed 204 of 204
and the layout at 118 MHz passed sign-off's 8 timing checks (setup +0.189 ns, hold
+0.089 ns).

``make handoff`` failed. Its check of the timing models against sign-off took, for each
input, sign-off's worst path from it over every endpoint, and at the slow and typical
corners the worst path from ``tdm_din[0]`` (setup, 1.143 ns at the slow corner) ended at
the scan input (``SCD``) of a configuration ring flop clocked by tck, in sign-off's path
delay group under ``set_max_delay -ignore_clock_latency``. The model holds each port in its
own clock's group alone, and the full timing of tdm_din[0] in core_clk reaches only its
synchronizer (1.349 ns), so the check found no path to compare. The hand-off step had not
run on this layout before: in run 46 it stopped on sign-off's OPEN verdict, as it must.
7f25d49 leaves such paths out of the port's worst, by the endpoint's clock in sign-off's
own sink table, and lists them in ``signoff_ports.rpt``: at every corner one path from each
of tdm_din[0] to [3], tdm_bclk and tdm_fsync, each into a tck-clocked scan input. With a
copy of sign-off's timing in which that flop's sink row named core_clk, or had no row, the
check failed as before. ``make handoff`` at 7f25d49 on run 49's build then passed; the
models stood within 0.006 ns of sign-off's port slacks (limit 0.160 ns) at 65 of 66
figures a corner; jtag_tms hold has no sign-off figure, its paths being beaten at every
endpoint that it reaches, as before.

=================================  ===========================================
check                              run 49
=================================  ===========================================
verdict                            ``SIGNOFF PASS``, ``--release``, 30 checks
setup, hold (every mode, corner)   +0.189 ns (TDO), +0.089 ns
core_clk register to register      +0.658 ns (``u_packetizer.sum_a[16]``)
power at the workload              16.557 mW
IR drop at the workload            0.079%
clock slew at typical              82.2 ps at most
coverage, lines and branches       97.8%, 95.8%
mutants                            27 of 30, 18 of 20
bench run time                     91 s
bench from random starts           96 of 96 runs pass
ports, timing at 118 MHz           204 of 204; 8 of 8
hand-off views                     pass at 7f25d49 on this build
=================================  ===========================================

Run 50 is CI from a clean clone of 7f25d49 (``.ci/run`` with ``HOME`` unset): 9 of 9
steps passed in 1,373 s, among them sign-off's function checks (mutants 771 s, the bench
82 s), the bench at the three core periods and from random starts at seeds 1 to 8.

Run 51 is ``SIGNOFF_FLAGS=--release SIGNOFF_CORES=8 make signoff`` from a clean clone of
23d090d, which differs from 43e40dd in the hand-off check and records alone. All 15 steps
passed in 5,654 s: sign-off ended ``SIGNOFF PASS awaji_chip_125: 30 passed; not
applicable: frozen, rebuilt, levels, faults`` with the same 17 recorded figures, 27 of 30
and 18 of 20 mutants and the bench at 73 s, and ``make handoff``, the port comparison (204
of 204) and timing at 118 MHz (8 of 8) passed. ``scripts/compare_builds.py`` found run
51's ``final.def`` and ``11_unfilled.def`` equal to run 49's byte for byte, and the GDS
equal record for record with its 549 dated records masked.

Sign-off's extraction and the fill
----------------------------------

The 'tool:' row was tried again on run 37's layout with sign-off 1.6d: the parasitics check
(``--only parasitics`` with its own ``--out``) on a configuration that read
``11_unfilled.def`` (``final.def`` without its 1,047,090 fill shapes) wrote slow, typical
and fast SPEF files equal to run 37's sign-off SPEF but for the date line. It was tried
once more on run 49's layout, with the same sign-off version: a copy of the configuration
that reads ``11_unfilled.def`` in place of ``final.def`` (1,048,485 fill shapes), checked
with ``--only parasitics -j 2`` into a folder of its own, gave three SPEF files equal to
run 49's but for the date line. The flow's filled extraction keeps standing in.
