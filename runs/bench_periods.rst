Bench at three core periods
===========================

The next revision runs the core at 8.0 ns, and its bench is locked before the layout
work starts, so the bench must hold at any core period from 7.5 to 8.5 ns (row G4 of the
design review). Release 1.1's bench, with ``rtl/`` and ``tb/`` carrying the P17 fix,
failed there. Sign-off's bench check on a copy of ``design.json`` with core_clk at 8.0 ns
(7d5912d) ended:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 70 s
         fail run/test=window: BENCH FAIL: 1 errors, first: burst sweep: the period 128 ahead
         was silent 8 times and played 0 times, so the sweep missed the burst
         note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_rx_channels=32 bench_tx_channels=32 bench_fsync_to_dout_cycles=-1

Cause and fix
-------------

The burst sweep aimed at a fixed lead of 414 ns between a frame's end and the playout
burst. Whether the swept period plays depends on whether its samples reach the window
check before the burst, which takes three REF_CLK cycles and 41 to 42 core cycles, so the
band where the outcome turns lies at 388 to 396 ns at 8.0 ns, and every attempt (400 to
428 ns) stayed silent. The lead is now three REF_CLK cycles and 41.5 core cycles, and the
attempts spread 14 ns either side of it.

The -1 was a measurement artefact. The chip puts slot 0 bit 31 on the lane before FSYNC
at any period, and the codec counted the core edges between the two, of which there were
none at 8.4745 ns and one at 8.0 ns. A bit already on the lane now counts 0. The PTP loss
timeout, the codec's own period and the frame count reload after MBIST were tied to
118 MHz as well. The verification plan, section Core clock period, lists each figure.

The run
-------

Run 25 is ``make bench-periods`` and then ``make signoff-function`` at 608b320 on an idle
machine, sign-off with 8 cores:

.. code-block:: text

   core_clk 7.5 ns:
     PASS  bench        17 of 17 items passed, 78 s
     note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
     figures: bench_rx_channels=32 bench_tx_channels=32 bench_fsync_to_dout_cycles=0
     burst sweep summary: period 128 ahead silent 5 times, played 3 times, leads 379744 to 358464 ps around 371291 ps
   core_clk 8.0 ns:
     PASS  bench        17 of 17 items passed, 88 s
     note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
     figures: bench_rx_channels=32 bench_tx_channels=32 bench_fsync_to_dout_cycles=0
     burst sweep summary: period 128 ahead silent 4 times, played 4 times, leads 401744 to 380464 ps around 392041 ps
   core_clk 8.4745 ns:
     PASS  bench        17 of 17 items passed, 89 s
     note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
     figures: bench_rx_channels=32 bench_tx_channels=32 bench_fsync_to_dout_cycles=0
     burst sweep summary: period 128 ahead silent 4 times, played 4 times, leads 423640 to 395640 ps around 411712 ps

Sign-off's function checks at 8.4745 ns on the same commit:

======================  ===================================  ===================================
check                   release 1.1 (run 22)                 ``rtl/`` and ``tb/`` (run 25)
======================  ===================================  ===================================
bench                   12 of 12 runs                        12 of 12 runs
line coverage           96.9%                                96.9% (3,024 of 3,122)
branch coverage         95.2%                                95.2% (1,400 of 1,470)
mutants, all modules    27 of 30                             27 of 30
mutants, control logic  19 of 20                             19 of 20
survivors               8, 13, 19, 94                        8, 13, 19, 94
======================  ===================================  ===================================

The Verilator build of ``tb/bench.mk`` on the bench of f1593a8 also passed all twelve runs
at 7.6, 7.7, 7.75, 7.8, 7.9, 8.1, 8.2, 8.25, 8.3, 8.4 and 8.5 ns, each sweep with 3 to 5 of
each outcome and the FSYNC figure 0. Release 1.1's bench failed the ``window`` run from
7.5 to 8.25 ns and the ``mbist`` run at 8.2 to 8.3 ns there.

Run time
--------

The runs now take 26.2 ms of chip time at 8.0 ns, against 28.0 ms before (26.4 and
28.1 ms at 8.4745 ns). The wall time that sign-off reports for the same bench varies a
lot on this machine, even idle:

===========================  ==========================================  =================
bench, at 8.0 ns             "the runs took", sign-off with 8 cores      runs
===========================  ==========================================  =================
release 1.1, P17 folded in   41, 45, 48 s                                3
this bench (f1593a8)         37, 38, 40, 40, 47, 50, 53, 54 s            8
===========================  ==========================================  =================

The two sets overlap, so the 6% of chip time saved does not show clearly in these
figures. The bench stays under sign-off's 40 s on some runs on an idle machine and goes
over it on others, and sign-off prints that as a note. Where the time goes is in the
verification plan, section Run lengths.

Checks seen to fail
-------------------

Each new or changed check was run once on a bad input, in a copy of the bench: the sweep
with the lead put back to 414 ns at 8.0 ns ("silent 8 times, played 0 times", BENCH
FAIL), ``tdm_dout`` delayed by 30 ns (the FSYNC figure rose to 2), the PTP loss timeout
set to 0 ("the servo left port A before its loss timeout"), both ports' transmission off
after TRST ("0 frames on A and 0 on B within 80 us"), context 1's transmission off in the
``phase`` run, no sender after the mono change, and no transmission after MBIST. Each
failed with its own message.

Side benches
------------

The side bench of the SFD latency filled only 2 of its 8 core phase bins at 8.0 ns, since
REF_CLK's 20 ns is 2.5 core periods there (seen with the simulator on the bench of
f1593a8: "port A: the SFD edges fell in 2 of 8 core clock phase bins"). Its REF_CLK now
runs 100 ppm fast, and it sends 64 frames a port. Every bin is then filled at 7.5, 8.0
and 8.4745 ns, with 2 cycles of latency on ``rtl/`` and on release 1.1's RTL. With 40
frames, one bin stayed empty on port A at 8.4745 ns. The script now takes the core period
from the bench's log and fails on a log without it (a new self-test case).

Not checked
-----------

* The memory test and IR benches were run at 8.4745 ns on the release 1.1 layout (both
  passed, IR figures equal to run 24's), not at the other periods.
