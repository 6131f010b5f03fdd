Release 2.1 repair
==================

Two faults of the RTL broke rules of the interface description after release 2.1 was
signed off. A board reset during a TAP transfer could lose the transfer, and an overloaded
transmit context with long packets could send samples of later periods. This record
covers the two fixes, the tests that show them, and the new layout that carries them to
sign-off. The die, pinout, floorplan, flow, constraints, macros, modes, clock gating and
the locked limits of release 2.1 stay as they were, and so does ``CONTEXTS`` = 4.

A reset in a transfer
---------------------

A CONFIG update or an MBIST start is a four-phase request and acknowledge from the TCK
side to the core. The TCK side ends the transfer when its two-flop synchronizer shows the
core's acknowledge. With TCK running, ``rst_n`` asserted between the first and third TCK
edges after Update-DR found the acknowledge already in the synchronizer's first stage. The
reset cleared the core and its acknowledge, the TCK side still saw the 1 arrive two edges
later, dropped the request and ended the transfer while the core was in reset. After
release the request was low, so the core came up with every register 0, and a memory test
start never ran. The ``resets`` run could not see it, since it followed each ``rst_n``
with another update.

The fix (f43597c) clears each transfer's acknowledge synchronizer from ``rst_n``, released
on TCK by a new reset synchronizer (``u_tck_core_reset``). The request then stays up until
the core, out of reset, takes it as new and acknowledges. The core's acknowledge may
already be high when the synchronizer is released. The first stage then takes it like any
other change of an asynchronous input. The two busy edges after a TCK reset, which the old
synchronizer gave by resetting high, now come from a two-flop chain set by the TCK reset.
All four transfers (CONFIG, STATUS, TEMPLATE and MBIST) use the one module. The new reset
is the pad reset through a two-flop synchronizer, as in every other domain, so the
crossing list is unchanged.

Packets older than the banks
----------------------------

Each transmit context holds up to three due packets. Its oldest queued packet can start
4N - 1 periods before the period being captured, while the transmit banks hold 128
periods and the capture writes period F over period F - 128. From N = 32 a packet taken
late read samples of 128 periods later. The stream could be loaded that far only with
more contexts than the chip's four: with twelve contexts of 18 channels x 40 periods on
port A (about 175% of the line), context 0's packet with timestamp 108 left at frame
count 235 carrying period 236's samples.

The fix (5ef3b21) drops the oldest queued packet at the frame tick that makes its first
period 127 periods old. A packet's first sample pair is read less than one frame after
the stream takes it (the header pass and, at most, the previous frame's tail in the MAC's
FIFO), and its later periods are read faster than the capture moves (at most 96 bytes a
period on a 100 Mb/s line), so a packet taken at most 126 periods old is read whole from
its own periods. Below N = 32 the oldest is at most 123 periods old, so nothing changes
there.

Tests
-----

Both tests were run on the RTL before and after the fixes (the verification plan, section
Runs, gives the cases):

==============  ==========================================  ==========================================
run             before the fixes                            with the fixes
==============  ==========================================  ==========================================
``resets``      12 errors at 7.5, 8.0 and 8.4745 ns: after  passes at the three periods
                ``rst_n`` 120, 180 and 260 ns after
                Update-DR, ``mclk_ref`` still, no frame
                counted on A, media count 0, and the
                memory test not running
``overload``    1,349 errors, the first 3.6 ms after the    passes in 94 s: 23 and 7 packets dropped,
(12 contexts)   enable: context 11's timestamp 60 carries   first periods up to 126 periods old at
                the frame whose count is 188                the SFD, every period's samples its own
==============  ==========================================  ==========================================

``make bench-contexts`` builds the bench with a copy of the package at ``CONTEXTS`` = 12
for the ``overload`` run and runs in CI and in ``make signoff``. Sign-off's bench check
builds the chip's four contexts and keeps its twelve runs. The ``resets`` run grows from
1.88 to 2.95 ms of chip time.

Layout
------

The fixes add 368 logic cells in synthesis (40,377, and 42,936 in sign-off's count with
buffers and ties, against 40,009 and 42,606). Run 52 (``make gds`` in the work tree with the RTL of 5ef3b21,
before its commit) took the layout to GDS in 21 minutes with no router or antenna
violation and 188 tracks of global-route overflow, all with free tracks beside them.
Sign-off's slack, crossings, structure, electrical, clocks and constrained checks on it
(``--only`` with their own ``--out``) passed: setup +0.186 ns, hold +0.075 ns, 14 of 14
crossings. A whole sign-off run on it was stopped when the release run began, with 20
checks passed, power and coverage among them, none failed and the rest not ended.

Release run
-----------

Run 53 is ``SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 make signoff`` from a clean clone of
6e4522a, which holds both fixes, the tests and the new bench target. The flow built the
layout in 902 s, and its ``11_unfilled.def`` and ``final.def`` equal run 52's byte for byte.
Every project check before sign-off passed: floorplan (52.91%), finish (decap 80.2%, spares
1.00% within 189.9 um), clock trees (282 of 282 gates drive buffers alone), scan shift
through six chains of 2,147 flops, reset, SFD latency (2 REF_CLK cycles on both ports),
MBIST IR (0.54% at worst, group 2 on VSS), MBIST, the selftest, the bench from random
starts (96 of 96) and ``bench-contexts``. Sign-off passed 29 checks and failed one::

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 31662, recorded as 31624 (within 0.02)

The record check holds a count exactly, and the new handshake and queue flops add 38
excepted endpoints. The other figures lay within their 2%. ``make handoff`` then stopped on
the verdict, as it must, and the port comparison passed.

Run 54 renewed the record on run 53's build: ``--record --only`` the checks that give the
figures (bench, size, placement, routing, power, slack and exceptions, then constrained for
``timed_endpoints``), each with its own ``--out``. The 17 figures in ``runs/signoff.csv``
are now run 53's layout's (d52c6e5).

===============================  ================  ================
figure                           run 46 (record)   run 53
===============================  ================  ================
setup slack, every mode, corner  +0.189 ns         +0.186 ns
hold slack                       +0.089 ns         +0.075 ns
core_clk register to register    +0.658 ns         +1.103 ns
recovery                         +0.859 ns         +1.015 ns
power at the workload            16.56 mW          16.49 mW
IR drop at the workload          0.08%             0.075%
IR drop at MBIST activity        0.83% (group 0)   0.54% (group 2)
synthesized cells (sign-off)     42,606            42,936
placed cell area                 1.357 mm2         1.344 mm2
wire length                      5.200 m           5.177 m
excepted, timed endpoints        31,624, 118,895   31,662, 118,975
mutants caught                   26 of 30, 18/20   26 of 30, 18/20
bench run time                   78 s              85 s
===============================  ================  ================

The worst core_clk register-to-register path is now the NCO loader's
(``u_media_nco.load_state[1]`` to ``dividend[31]``, 1.103 ns), and the flow's extraction of
the filled database reads core_clk +0.594 ns, 0.183 ns under the unfilled +0.777 ns. The
flow's power estimate on this layout before fill is 15.37 mW, 6.8% under sign-off's. The
draw on the new RTL left a new survivor, 28, described in the verification plan.

Run 55 is CI from a clean clone of 6e4522a (``.ci/run`` with ``HOME`` unset), beside run
54 on the same machine: 10 of 10 steps passed in 1,902 s, among them sign-off's function
checks (822 s), the bench at the three core periods, from random starts, and
``bench-contexts`` (375 s, the build included).

Run 56 is ``SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 make signoff`` from a clean clone of
d52c6e5, which differs from 6e4522a in the record and the verification plan alone. All 16
steps passed in 4,753 s. Sign-off, in 2,537 s, ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS awaji_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its draw left the survivors of run 53 (26 of 30 and 18 of 20), and its bench took 101 s in
all (a note, against 40 s). The port comparison passed 204 of 204, ``make handoff``
passed, and the layout at 118 MHz passed sign-off's 8 timing checks (setup +0.186 ns,
hold +0.075 ns). ``scripts/compare_builds.py`` found run 56's ``final.def`` and
``11_unfilled.def`` equal to run 53's byte for byte, and its GDS equal record for record
with its 549 dated records masked. The final report excerpts
(``runs/final_reports_2_1.rst``) and the picture in the README are this layout's.

Not checked
-----------

The fixes add no ECO script or metal patch, so the earlier releases' ECO scripts stand as
they were. The ``overload`` run is not part of sign-off's bench, mutant or coverage
checks, which build the chip's four contexts. Run 53's worst drop at MBIST activity
(0.54%, group 2 on VSS) lies well under run 46's 0.83% at the same power (52.4 mW), and
the move of the worst node was not traced. Sign-off's extraction was tried again on run
53's layout with ``11_unfilled.def`` in place of ``final.def`` (``--only parasitics``): the
three SPEF files equalled sign-off's but for the date line, so the 'tool:' row stays open.
