Verification
============

The chip-level testbench (``tb/awaji_tb.sv``, top module ``awaji_tb``) drives
``awaji_chip`` from its pins only, as the board and the network would. It was written
from the interface description and the specification, not from the RTL, and it never
looks inside ``dut``. Each run is chosen with ``+test=NAME``, takes the core clock
period from ``+period_ns``, and ends with ``BENCH PASS`` or ``BENCH FAIL`` and the first
error. Every run has a watchdog in simulated time that names the step it was waiting
for.

``make -f tb/bench.mk bench`` builds the bench once in Verilator (into
``build/bench/``) and prints the last line and wall time of every run.

Models
------

=========================  ======================  ==========================================================
file                       model                   what it drives and checks
=========================  ======================  ==========================================================
``jtag_host.sv``           JTAG host               free-running TCK at 10 MHz, TMS and TDI on the falling
                                                   edge, TDO sampled on the rising edge; IR and DR scans,
                                                   Pause-DR holds, TMS and TRST resets. Checks that TDO
                                                   changes only on the falling edge and is 0 outside
                                                   Shift-IR and Shift-DR.
``rmii_phy.sv``            RMII PHY, one per port  frames to the chip with preamble, SFD, FCS and the
                                                   96-bit gap; records each frame from the chip with the
                                                   time of its last SFD dibit and checks preamble, SFD,
                                                   whole bytes, FCS, 64-byte minimum and the gap.
``tdm_codec.sv``           TDM8 codec              BCLK at 81.38 ns, FSYNC and data on the falling edge,
                                                   ``tdm_dout`` captured on the rising edge, four lanes.
                                                   Checks the launch window of every ``tdm_dout`` bit and
                                                   measures FSYNC to the first output bit, as 0 cycles
                                                   when the bit is on the lane before FSYNC is driven.
``awaji_tb_pkg.sv``        frames and samples      CRC-32, IPv4 checksum, Ethernet/IPv4/UDP/RTP (L16, L24),
                                                   PTPv2 and IGMPv2 builders, template images, sample tags.
``awaji_tb_time.svh``      time base               grandmaster (Sync, Follow_Up, Delay_Resp), media count
                                                   and frame count models, ``mclk_ref`` check.
``awaji_tb_streams.svh``   scoreboards             stream senders, receive and transmit scoreboards, the
                                                   checks of IGMP reports and Delay_Req frames.
``awaji_tb_timebase.svh``  time base cases         exact media count steps, a one-step Sync with a stray
                                                   Follow_Up, the first set near the master's time.
=========================  ======================  ==========================================================

Every sample carries a tag: the low 11 bits of its period, its channel and a check byte.
A wrong period, channel, byte lane or stale sample is therefore seen in the sample
itself. The transmit side uses the codec's frame index as the period, so a packet shows
which TDM frames it was built from.

The receive scoreboard predicts each output frame. The frame count of every codec frame
is stepped by the rule of the interface description (section Frame count) from the media
count, which the bench knows from the grandmaster once PTP is locked, or from a STATUS
snapshot and the ``mclk_ref`` edges around it when PTP is off. A sample must play when
its first copy arrived within the window at least 6 us before the burst of its period,
must be silent when no copy arrived in time or a reload cleared it, and may be either in
between. A context that resynchronizes is checked for consistency instead: whole
periods, each played once, never before its packet arrived and never from before a
reload.

The transmit scoreboard checks every packet on both ports against its port's template,
the filled fields (lengths, checksum, sequence, timestamp), the payload tags, the frame
count of every period, the time it leaves and the equality of both ports' payloads.

The grandmaster sends a two-step Sync on each port every 125 us. That is longer than the
slowest round trip in any run (90 us on port B in the ``ptp`` run), so each Delay_Resp
is back before the next Sync raises a new Delay_Req, as ``G_PTP_DELAY_INTERVAL`` = 0
allows.

Runs
----

=============== ================================================== ========== ===================================
run             covers                                             review     passes when
=============== ================================================== ========== ===================================
``workload``    32 channels each way on both ports, four 8-channel R2, R3     no error, ``rx_channels`` and
                L24 receive contexts sent from before the lock,               ``tx_channels`` at least 32 and
                one 32-channel transmit context, per-network                  ``fsync_to_dout_cycles`` at most 6
                addresses, PTP and IGMP on; 1 ms of steady
                traffic after the lock; prints the three figures
``tap``         IR capture 0001, BYPASS for its own and unused     R6         every scan reads back as expected
                codes, IDCODE after TRST and TMS reset, CONFIG
                read back, TRST in Pause-DR, TEMPLATE write and
                read, STATUS ready; IDCODE in test mode with
                ``core_clk`` at 40 ns as the TAP clock
``phase``       FSYNC 0.5 us after, mid-way and 0.5 us before the  R1, R11,   every channel plays in every phase,
                media tick; one 32-channel L16 receive context     case 6     packets of both contexts correct,
                (context 3), L16 and L24 transmit contexts                    ``status[1]`` low before the first
                                                                              packet and high with context 3
                                                                              alone synchronized
``redundancy``  loss on A only and on B only, packets with the     R2         no gap in playout, no foreign
                other network's addresses, a wrong UDP port or                packet played, duplicates counted
                source; context 1's packets carry 15 CSRCs and a
                4-word header extension
``ptp``         grandmaster from 1.7e9 s across a second, 5 us     R3,        both path delays within 150 ns,
                and 45 us paths with Sync on A then B, loss of A   cases 2, 5 media count, ``mclk_ref``, ``ptp_pps``
                and its return, RTP timestamps against the master,            and timestamps on the master's grid,
                a one-step Sync on A and a Follow_Up with its                 servo on B after the loss but not
                sequenceId (section Time base cases)                          within one loss timeout, back on A;
                                                                              lock held through the one-step Sync
``igmp``        report rounds on both ports, groups per port,      R5         every expected group twice at the
                disabled context and other port's groups absent;              interval within 5 %; ``mclk_ref``
                a grandmaster started 1 us ahead of the                       within 100 ns of the master's grid
                wallclock before any set (section Time base                   after the first measurement
                cases)
``mono``        stereo context disabled and enabled as mono after  R4         partner channel silent, the mono
                the window was filled with stereo data; a                     channels play; every packet of
                3-channel context from the start; transmit                    transmit context 3 sent during
                context 3 sending through both CONFIG writes                  each scan good, none missing
``window``      offset of 48 periods with a sender offset of       R9, P1,    every period in its place, no replay
                1000, sequence jump, sender restart and resync,    P2,        128 periods after late samples, late
                early packets inside and beyond the window, late   cases 1, 3 packets counted; each swept period
                packets around the bursts of eight periods in a               whole or silent on both channels,
                row, then 135 periods of loss; the burst sweep                both outcomes seen; every ``mclk_ref``
                below; a rate word next to nominal for the exact              interval as the exact steps give
                media count steps (section Time base cases)
``resets``      a CONFIG scan that starts two TCK after the first  R6         the scan during the transfer shifts
                write's Update-DR and outlives its transfer, with             nothing (TDO constant), B stays on
                port B off in the scanned vector; TRST alone in               and the next write reads back the
                traffic and at six points of a CONFIG update,                 first; traffic on both ports after
                ``rst_n`` at six points of an update with an                  every reset, IDCODE right after
                update as it ends, ``rst_n`` alone in mid-frame,              TRST, streams correct after both;
                both together at a random point; then, from a                 after each release with no second
                core whose registers are 0 and with TCK running,              update, ``mclk_ref`` falls and rises
                ``rst_n`` 50, 120, 180 and 260 ns after the                   within 30 us, STATUS shows one frame
                Update-DR of a CONFIG update (``G_NOMINAL_RATE``              on A, none on B and a media count
                and port A) and of an MBIST start of group 3,                 above 0, and the memory test runs
                200 to 400 ns long                                            (the last one done without fails)
``port_reset``  PTP locked on A; soft reset of A with its enable   R7, R8,    the other port loses no packet, the
                cleared, in mid-frame; soft reset of B with its    P8         reset port is silent while held,
                enable set, placed to cut a Delay_Req in its                  playout uninterrupted; a Delay_Req
                preamble; each released in mid-frame, streams on              cut before its SFD, B's next
                the reset port only after release                             Delay_Req within 70 us of the first
                                                                              Sync after the release, A's
                                                                              exchange on, servo locked on A,
                                                                              both path delays within 150 ns
``mbist``       MBIST group 3 before any traffic; group 4          R10        group 3 done with no fails
                (every macro)                                                 (register, STATUS, pins);
                started from full traffic through the TAP,                    the done pin falls at
                polled, result in the register, STATUS and pins;              the 7th core edge after
                the transmit context disabled while held and                  the start's TCK edge; no frame
                enabled after the templates are written again; a              leaves while held, done without
                packet after the test that repeats a sequence                 fails, template words 0 and 7
                number from before it                                         read zero, traffic resumes with
                                                                              the rewritten templates, the
                                                                              repeated number plays
``reload``      streams running before the first PTP lock, then    case 4,    no packet mixes the two counts,
                the lock and the frame-count reload, after which   P12, P17   nothing stored before plays, the
                context 0 resynchronizes; then a step of the                  context plays again, its packet
                grandmaster five periods back, whose set at the               landing 64 periods ahead of P; the
                third Sync reloads the count during a 15-period               first set after the step at the
                packet; the master step case (both below)                     third Sync and within 100 ns, then
                                                                              ``mclk_ref`` on the master's grid;
                                                                              the packet sent across a reload
                                                                              keeps its own samples, and the
                                                                              first one after starts at the frame
                                                                              the interface allows
``overload``    only on a bench built with ``CONTEXTS`` = 12                  every packet carries the samples of
                (``make bench-contexts``): twelve transmit                    its own periods, sequence numbers
                contexts of 18 channels x 40 periods, L16, on A               step by one across dropped packets,
                alone, enabled in one update (about 175% of the               each packet leaves within
                line), for 8 ms; then 15 channels x 48 periods on             min(3N, 127 - N) periods and 60 us
                both ports for 6 ms                                           of its last period, packets dropped
                                                                              and one sent at least 112 periods
                                                                              old, none on B in the first setting
=============== ================================================== ========== ===================================

The review column names rows of the design review (R1 to R14) and the cases of its
second round (1 to 6). R11 is checked in every run by the codec's launch-window
assertion: each ``tdm_dout`` bit changes only at the third or fourth core edge after a
BCLK rising edge and holds for at least nine core cycles. The resets are applied at
the minimum lengths of the interface description (``RST_MIN_PS`` and ``TRST_MIN_PS`` at
the top of ``tb/awaji_tb.sv``).

Two runs hit a narrow moment that the bench can only time from the pins. In
``port_reset`` port B's Delay_Req follows its Sync by a fixed lag, 8.98 us in this run,
measured on the exchanges before. The update that sets B's reset is placed on a TCK
edge so that the reset should act 320 ns before the predicted SFD, assuming 200 ns from
Update-DR to the port. The MAC has then taken the frame, and the PHY model records it as
cut in its preamble. An attempt that cuts nothing moves 300 ns later, one that lets the
Delay_Req out moves 300 ns earlier, and the run fails after four attempts without a cut.
Here the first attempt cuts the frame 160 ns after Update-DR. With the assumed delay set
1.8 us wrong, all four attempts let the Delay_Req out and the run fails, and with it set
0.4 us wrong the second attempt cuts it.

In ``reload`` three Syncs of the grandmaster are moved. The first and the third, one
packet apart, are placed so that their Follow_Up ends 6 us after the FSYNC at which a
15-period packet of the 32-channel transmit context becomes due. The second comes half
a packet after the first, when that packet has left and the transmit stream is free for
its Delay_Req. The master's time steps back five periods (104.17 us) just before the
first. That Sync pairs with the Delay_Req exchange from before the step, so the slave
drops its exchanges and sets nothing (interface description, section Servo, port
selection and lock). The second starts a new exchange, and the third, whose Follow_Up
finds its Delay_Resp, sets the wallclock. The count then reloads at the next FSYNC onto
period 11 of the packet on the wire. That period leaves the packet 76 us after the
reload, long after the new frame has written its slots. The run fails if the third
Follow_Up ends outside 2 to 12 us after the due FSYNC, if the first Delay_Req after the
first Follow_Up is not answered between the second Follow_Up and the third Sync, if the
first set after the step comes at another Sync, if the new count is no period of the
packet, or if that period leaves within two frames of the reload. The grandmaster runs
on to the end of the run, and once the master step case (below) is done, ``mclk_ref``
is checked against the master's ticks with the tolerance used after a lock (300 ns).

Both cases were run, with the bench of release 1.0, on the RTL before and after the P8 and
P12 fixes (f4ebb63):

==============  ==========================================================  ===========================================
run             before the fixes                                            with the fixes
==============  ==========================================================  ===========================================
``port_reset``  fails: B sends no Delay_Req within 70 us of the first Sync  passes: B's Delay_Req 52 us after the first
                after the release (143 us after the release)                Sync after the release
``reload``      fails: periods 12 to 14 of the packet sent across the step  passes: the packet keeps its samples, and
                carry the new frames 132 to 134, and the first packet       the first packet after starts at frame 138
                after starts at the reload frame 132 instead of 137 or 138  (138 or 139 allowed)
                (at the lock 56 instead of 57)
==============  ==========================================================  ===========================================

The ``rst_n`` cases of ``resets`` and the ``overload`` run were likewise run on the RTL
before and after the fixes of the transfers' acknowledge synchronizers (f43597c) and of
the due packets' age (5ef3b21), at 8.0 ns (``resets`` also at 7.5 and 8.4745 ns):

==============  ==========================================================  ===========================================
run             before the fixes                                            with the fixes
==============  ==========================================================  ===========================================
``resets``      fails at 120, 180 and 260 ns: ``mclk_ref`` still, no frame  passes, the 50 ns cases on both RTLs
                counted on A, the media count 0, and the memory test not
                running after the release (12 errors)
``overload``    fails 3.6 ms after the enable: context 11's timestamp 60    passes: 58 packets checked on A in the
                carries the frame whose count is 188, and packets leave     first setting with 23 dropped, 41 on each
                1,961 us after their last period (1,349 errors)             port in the second with 7 dropped, first
                                                                            periods up to 126 periods old at the SFD
==============  ==========================================================  ===========================================

The ``overload`` run needs twelve contexts, since four can't load the stream with packets
of 32 periods or more, and it is not among sign-off's runs, which use the chip's own four.
Built with four contexts it fails at once.

Burst sweep
-----------

The ``window`` run checks the two meetings of a parser write with the playout burst that
the pipeline model found (rows P1 and P2 of the design review). Context 3 is a stereo L24
stream on channels 24 and 25 with an offset of 16 periods. Its regular copies come on
port A and keep the bank filled, so that a slot still holds the samples of 128 periods
earlier. Port B carries the sweep alone. Eight times, three or four periods apart, a
packet of two periods is sent whose second period is exactly 128 ahead of the play
position until the next burst starts. Its frame ends a chosen lead before that burst, so
the burst falls before, between or after the samples of that period. At the following
burst a second copy of the period being consumed arrives with the same lead. The regular
stream stops before it reaches the swept periods.

=========================================  ===========================================================
period                                     expected
=========================================  ===========================================================
the second period of each sweep packet     both channels play that period's samples, or both are
                                           silent; a sample of 128 periods earlier is an error
the first period of each sweep packet      plays (it was inside the window at the header)
the period the burst reads                 plays its own samples, not those of the period 128 ahead
the period 128 after each second copy      silent, since no packet carries it
=========================================  ===========================================================

The second period stays silent when its samples reach the window check before the burst
moves the play position, and plays when they come after it. The check comes three
REF_CLK cycles after the frame's end at the pins (the MAC's input flops) and 41 to 42
core cycles later (the crossing, the frame FIFO and the parser), and the burst moves the
position up to one core cycle before the bench's burst time. So the period is silent for
every lead above 60 ns plus 42 core cycles and plays for every lead below 60 ns plus 41
core cycles, and only in the band between do the clock phases decide. The wanted leads
are centred on that band, at 60 ns plus 41.5 core cycles (411.7 ns at 8.4745 ns, 392.0 ns
at 8.0 ns and 371.3 ns at 7.5 ns), and lie up to 14 ns either side of it in 4 ns steps.

The frame ends lie on the 20 ns grid of REF_CLK, and the bursts move against that grid by
13.28 ns a frame, so each attempt takes the burst three or four periods on whose lead
comes nearest the wanted one, at most 6.6 ns off. The leads reached are about 7 ns apart,
under one core cycle, and at 8.4745 ns they run from 423.6 to 395.6 ns. The run fails
unless the second period was both silent and played at least once, so the sweep straddles
the burst. It prints each attempt's lead and outcome, and one summary line with both
counts and the leads reached, which ``make bench-periods`` shows for each period.

That the sweep reaches the narrow cases was shown with copies of the RTL that each lack
one fix (not kept in the repository). They ran with the sweep of release 1.1, whose
leads at 8.4745 ns (423.3 to 395.3 ns) the present sweep repeats within 0.4 ns, and were
not run again:

========================================================  ==========================================================
change to the jitter buffer                               result of the ``window`` run
========================================================  ==========================================================
a period is set although one of its samples was refused   fails: channel 24 of a swept period plays the sample of
                                                          128 periods earlier (lead 416 ns)
sample writes are not held in the burst's lookup cycle    fails: two first periods of sweep packets are silent
                                                          (their set met the burst's clear)
as above, with the set winning over the burst's clear     fails: a period 128 after a second copy replays that copy
                                                          (lead 402 ns)
========================================================  ==========================================================

Master step
-----------

The ``reload`` run also holds the master step case, which checks the first wallclock set
after the grandmaster has stepped its time (row P17 of the design review). By the
interface description, section Servo, port selection and lock, a set puts the wallclock
within 100 ns of the master's time, and ``mclk_ref`` then rises within 100 ns of the
master's 48 kHz grid after three core cycles (two for the media count and one for its
own flop). The step is well above the threshold of 2,000 ns that the run configures.
Release 2.1 put ``mclk_level`` in front of the pad flop, so ``mclk_ref`` now rises four
core cycles after the wallclock reaches the grid point. The case still subtracts three,
since the bench only grows, so the error it reports reads one core cycle (8 ns at 8.0 ns)
on the side of the wallclock being behind: -2 to 4 ns at 8.0 ns, where the RTL before the
change gave 5 to 12 ns. The bound of 100 ns holds with that cycle included.

The bench sees the set in STATUS. From the step on it takes one snapshot after the other,
one every 43 us. Until the set the media count runs five periods ahead of the master's,
so the first snapshot off that count comes after the set, and the last Follow_Up on A
before it is the one that set the wallclock. A step of exactly five periods leaves the
phase of ``mclk_ref`` as it was, so the edges alone could not show a correct set. From
the first such snapshot with no ``mclk_ref`` edge within half a microsecond of it, the
bench knows the count that each later rise starts. The master's time of that count,
against the rise less three core cycles, is the wallclock's error, and every rise up to
the next Follow_Up must give less than 100 ns.

===========  =================================================  ================================================
RTL          first set after the step                           wallclock after the set
===========  =================================================  ================================================
release 1.0  at the stepped Sync itself, offset 91,148 ns with  13,022 to 13,029 ns ahead over 6 rises,
             a path delay of 18,020 ns                          ``mclk_ref`` 7.80 us behind the grid: fails
release 1.1  at the third Sync, offset 104,170 ns with a path   4 to 11 ns ahead over 5 rises: passes
             delay of 5,000 ns
===========  =================================================  ================================================

On the 1.0 RTL the run therefore fails with "master step: the first set after the step
put the wallclock 13029 ns ahead of the master, mclk_ref 7804 ns behind its grid (bound
100 ns)". Two later checks fail as well. The set came at the first Sync instead of the
third, and its reload moved the packets, so that no packet covers the frames the run
expects at the third Sync. The other eleven runs pass on both RTLs. A copy of the bench
whose grandmaster stamps every Delay_Resp 300 ns late after the step (not kept in the
repository) fails the case with the wallclock 160 ns ahead, which the tolerance of
300 ns used after a lock would have let pass.

The case sees the wallclock only through the media count, to one core cycle at the
``mclk_ref`` edges. It does not use ``ptp_pps``, since no second of the master ends
within the run. It uses one path delay (5 us each way), the nominal rate and a
Follow_Up 16 us after its Sync, so the share of the bound kept for a rate error is not
used up.

Random start states
-------------------

``make bench-random`` builds the bench a second time into ``build/bench_random/``, with
every variable of the design and the bench started at a random value (Verilator's
``--x-initial unique`` and ``--x-assign unique``), and runs the twelve runs of sign-off's list at seeds 1 to 8
(``+verilator+rand+reset+2``) with ``core_clk`` at 8.0 ns unless ``BENCH_PERIOD_NS`` is
given. With a random start the reset is often low from time 0, so an asynchronous clear
happens only on a clock edge, and a register behind a gate that stays closed in reset
keeps its start value. A run passes when it exits normally, its last line is
``BENCH PASS`` and its log holds no error, and the target fails on any other run,
including a crash or a missing log.

At seed 4 the ``mono`` and ``window`` runs of release 2.1 failed with "mclk_ref rose
443 ns from the media tick". The configuration ring's registers had kept their start
values, and the nominal rate ran the wallclock at 3.96 ns a cycle until the first CONFIG
update, so the media period around that update was 21.27 us long and the bench
calibrated on it. With the ring's load gates open in reset (row W5 of the design review)
all 96 runs pass.

Time base cases
---------------

Three cases check the time base where the pins show its arithmetic exactly. Each runs
within a wait that its run already had, so none adds chip time.

The ``window`` run checks the media count's steps. Without PTP the wallclock runs from 0
by the nominal rate from the configuration write on, so the media count steps to k in
cycle ceil(k x 62,500 x 2^28 / (3 x rate)) after it, plus the fixed delay of the count
and of ``mclk_ref``. The bench places each rise's count with the media model of its
calibration and requires every interval between consecutive rises, in core cycles, to
equal the difference of those steps. No cycle offset enters, so an extra flop in front of
``mclk_ref`` changes nothing. The run takes a rate word next to nominal whose triple has
bit 7 set and with which the count reaches some count from 24 to 96 less than
2^7 x 2^-28 per elapsed cycle past a cycle boundary. An NCO increment short by that bit
(0.02 ppm) then reaches that count a cycle late. The 200 ns tolerance of the ``mclk_ref``
check would need about 10 s of running to notice such a rate error, and a check to one
core cycle without a chosen rate about 0.4 s.

The same run checks every ``mclk_ref`` fall against its rise. The phase passes half the
media period in cycle ceil((k + 1/2) x 62,500 x 2^28 / (3 x rate)) of the period that
starts count k, and the fall must come exactly that many cycles after the rise (176 falls
at 8.0 ns). A copy of the RTL with bit 14 of the phase held at 0 in the compare of
``mclk_level`` (survivor 14 of the draw on the final RTL) keeps ``mclk_ref`` high about
0.5 us longer and fails every fall ("mclk_ref fell 10921365 ps after its rise at count 2,
where rate word 80041855 gives 1302 cycles").

=========  ============  ==============  ===================  ==================
period     nominal word  rate word used  count next to a      intervals checked
                                         cycle boundary
=========  ============  ==============  ===================  ==================
7.5 ns     78041893      780418D6        27                   177
8.0 ns     80041893      80041855        63                   177
8.4745 ns  8799999A      87999955        38                   178
=========  ============  ==============  ===================  ==================

The bench rounds ``+period_ns`` to whole picoseconds after adding half of one, so 7.5 and
8.0 ns run at 7.501 and 8.001 ns, as sign-off's clock item reports, and the nominal words
follow those periods. The words used lie within 3.4e-8 of nominal.

The ``ptp`` run checks that a Follow_Up is accepted only with the sequenceId of its port's
last two-step Sync (interface description, section PTP messages). Within its 150 us of
locked traffic, after a pair on A and at least 40 us before the next Sync, the
grandmaster sends a one-step Sync on A and then a Follow_Up with the same sequenceId. The
Sync carries its own departure as its origin, so it goes out only once the line has been
idle for 1.2 us with every Delay_Resp sent, at a planned REF_CLK edge, and the run fails
if its SFD comes at another time. ``status[0]`` must stay high until 10 us after the
Follow_Up. A slave that paired that Follow_Up would take a time difference of about
1.7e9 s, hold back a set as after a master step and drop its lock.

The ``igmp`` run checks that the first measurement after PTP is enabled sets the
wallclock even when the offset is under the step threshold (section Servo, port selection
and lock). The run has PTP enabled and at first no grandmaster, so the wallclock runs
from 0 by the nominal rate, and the first ``mclk_ref`` rise after the configuration write
dates its start to a cycle. The bench then starts a grandmaster at 0 s whose time is
1,000 ns ahead of the wallclock. It sends the first Sync at once and the second as soon
as both ports have their Delay_Resp, so that the second Sync's Follow_Up makes the first
measurement. The first ``mclk_ref`` rise from 5 us after that Follow_Up must lie within
100 ns of the master's grid after three core cycles, as after any set, and without a set
it stays about 1,000 ns off. The grandmaster stops after the case, about 0.5 ms before
the run's report checks end.

Run lengths
-----------

The runs took 26.2 ms of chip time in all at 8.0 ns and 26.4 ms at 8.4745 ns before the
``mbist`` and ``mono`` runs grew by 0.8 ms in this release. Sign-off
asks for 40 s of wall time for the twelve runs together. With release 2.0's RTL,
Verilator simulated about 0.7 to 0.9 ms of chip time per second of wall time. Sign-off's
bench check then took 37 to 54 s for these runs at 8.0 ns over eight runs on an idle
machine, and 41 to 48 s for release 1.1's bench over three (run record Bench at three
core periods), so the budget was met on some runs and missed on others. The gated RTL of
release 2.1 runs at about 0.4 ms a second (50,000 core cycles), as the section Clock
gates and the run time below describes.

Waits for an event end on that event, with the old fixed wait as the deadline, and a
STATUS read that needs a fresh snapshot asks for one first instead of reading twice. The
rest of the time is set by the chip's own timers and by the cases themselves:

==============  ===========  ============================================================
run             chip time    mostly spent on
==============  ===========  ============================================================
``workload``    2.62 ms      0.35 ms of settling and 1 ms of steady traffic at full load
``tap``         0.81 ms      TAP scans: a configuration write takes about 121 us and a
                             STATUS read 43 us
``phase``       1.73 ms      three FSYNC phases, each until every channel has played 8
                             correct frames and each context has sent 2 packets a port
``redundancy``  1.68 ms      loss on each port in turn, with traffic before and after
``ptp``         2.78 ms      the lock (about 0.65 ms) and one to two loss timeouts of
                             65,536 core cycles for the port switch
``igmp``        0.98 ms      the report interval (0.52 ms), two reports of every group
``mono``        1.34 ms      stereo packets ahead of time, then one channel playing
``window``      3.84 ms      more than 128 periods (2.7 ms) after the late packets and
                             the sweep
``resets``      2.95 ms      TRST at six points of a CONFIG update, traffic after each,
                             and the memory test's drain after the last reset in an
                             MBIST start (0.57 ms)
``port_reset``  3.03 ms      both port resets and the lock again
``mbist``       2.54 ms      the test of group 3 before any traffic (0.57 ms), then the
                             test of all groups (0.65 to 0.75 ms) and the drain
``reload``      3.81 ms      the resynchronization (64 periods), up to 0.31 ms for the
                             15-period packet cycle, and 0.34 ms from the master's step
                             to the set
==============  ===========  ============================================================

Clock gates and the run time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gates of release 2.1 about double the wall time, while every run keeps its
chip time to the nanosecond. Run 37 took 76 s for the twelve runs under the load of the
whole sign-off run. We measured the runs two at a time on the shared machine at 8.0 ns,
and counted instructions with callgrind, which the load does not move:

==============  =========  =======  ==========  =========  =======  ==========  =========
\                          wall time                       instructions
--------------  ---------  ------------------------------  ------------------------------
run             chip time  2.0      2.1 before  2.1 after  2.0      2.1 before  2.1 after
==============  =========  =======  ==========  =========  =======  ==========  =========
``workload``    2.617 ms   4.5 s    6.7 s       5.9 s      19.4 G   40.5 G      38.1 G
``tap``         0.812 ms   1.0 s    2.1 s       1.9 s      5.4 G    11.7 G      10.9 G
``phase``       1.726 ms   3.0 s    4.6 s       4.4 s      12.1 G   26.4 G      24.8 G
``redundancy``  1.681 ms   3.0 s    4.6 s       4.3 s      12.0 G   26.0 G      24.5 G
``ptp``         2.780 ms   5.0 s    7.5 s       7.2 s      19.9 G   43.5 G      41.0 G
``igmp``        0.980 ms   1.4 s    2.5 s       2.4 s      6.8 G    14.7 G      13.8 G
``mono``        1.214 ms   2.2 s    3.2 s       3.2 s      8.6 G    18.5 G      17.4 G
``window``      3.841 ms   7.1 s    8.1 s       7.6 s      27.8 G   57.2 G      53.6 G
``resets``      1.879 ms   2.6 s    4.7 s       4.8 s      13.1 G   28.5 G      26.7 G
``port_reset``  3.027 ms   4.9 s    8.7 s       8.5 s      22.2 G   48.5 G      45.7 G
``mbist``       1.858 ms   2.7 s    5.2 s       4.9 s      13.2 G   28.9 G      27.2 G
``reload``      3.814 ms   5.7 s    10.8 s      10.3 s     27.0 G   58.9 G      55.4 G
all             26.23 ms   43.2 s   68.7 s      65.3 s     187.3 G  403.5 G     379.2 G
==============  =========  =======  ==========  =========  =======  ==========  =========

Release 2.0's columns use the bench from before the change below. Its wall times are
the best of two repeats and those of release 2.1 the best of six, since a single run on
this machine took up to twice its best time. Sign-off's own bench check of the gated RTL
before the change reported 68 s.

The time goes into Verilator's scheduling, once per time step, and not into the work of
the clocked registers. Sign-off models the kit's gate cell as a latch whose output is
ANDed with the clock. Verilator evaluates all logic that can change a clock ahead of the
flops, so every latch, the enable logic before it and the registers that feed that logic
move into its active region, and the latches are evaluated again whenever a bench
process resumes. Each gated clock is a trigger of its own, which gives 293 rising-edge
triggers against 90 with release 2.0's RTL, and all triggers are computed three to four
times per time step. The active region holds 833 guarded blocks against 302, and the NBA
region 639 against 183. A time step at a falling core edge, where no flop is clocked,
still costs half as much as one at a rising edge. The ``tap`` run's profile, by the kind
of generated code:

========================================  ===========  ===========  ===========
instructions of the ``tap`` run            2.0          2.1 before   2.1 after
========================================  ===========  ===========  ===========
trigger evaluation                        1.12 G       2.96 G       2.69 G
active region, guards                     0.56 G       1.86 G       1.52 G
active region, latches and enable logic   0.52 G       1.77 G       1.69 G
NBA region, combinational logic           0.48 G       1.72 G       1.72 G
NBA region, guards                        0.26 G       1.28 G       1.28 G
registers, both regions                   1.47 G       1.02 G       1.02 G
bench processes and their scheduling      0.70 G       0.70 G       0.59 G
other                                     0.27 G       0.37 G       0.42 G
all                                       5.39 G       11.67 G      10.92 G
========================================  ===========  ===========  ===========

The scan cycles of the ``tap`` run wait on negedge core_clk, and that trigger gives
Verilator a second evaluation pass at every falling core edge of every run. A copy of the
bench whose clock fires an event at its falling edge while the bench drives the scan pins,
and whose scan cycles wait on that event, gave logs equal line for line in all twelve runs
at 8.0 ns and needed 6.0% fewer instructions (the columns "2.1 after"). It replaces a line
of the bench, which may only grow, so it is not taken.

The rest is set by the gates and by sign-off's model of the cell, so the budget of 40 s
is not met on this machine. A diagnostic copy of the model with a flop on the falling
clock edge in place of the latch ran the ``tap`` run in 1.44 s against 2.10 s and the
``workload`` run in 4.23 s against 7.60 s in single runs, which puts 31 to 44% of the
time in the latch form alone. Note that the bench applies 8,001 ps for ``+period_ns=8.0``,
since the cast to whole picoseconds rounds after 0.5 has been added. An exact 8,000 ps
period would put the RMII and TCK edges on core edges and save another 13.5% of the
instructions (328.0 G for the twelve runs), but it changes the timing of every run's
stimulus and stops the drift that now sweeps core_clk's phase against the other clocks,
so the period was left as it is.

Core clock period
-----------------

The bench holds at any core clock period from 7.5 to 8.5 ns, since the next revision runs
the core at 8.0 ns (row G4 of the design review). Every figure that depends on the period
is derived from ``+period_ns`` or measured in the run:

==============================  ============================================================
figure                          derived as
==============================  ============================================================
burst sweep lead                three REF_CLK cycles and 41.5 core cycles (section Burst
                                sweep); it was a fixed 414 ns, which at 8.0 ns lay above the
                                whole band, so every attempt stayed silent
PTP loss timeout                65,536 core cycles, the slave's prescaler; it was 65,536
                                times 8.475 ns
codec's core period             from ``+period_ns`` at time 0; it was 8.475 ns until the
                                first step
FSYNC to the first output bit   0 cycles when the bit is on the lane before FSYNC is driven
frame count reload after        at the FSYNC after the done pin rises; it was modelled at
MBIST                           the poll that sees done, which at 8.2 to 8.3 ns let a packet
                                fall between the two
MBIST start at the pins         core edges counted from the request's TCK edge with the
                                period in whole picoseconds
==============================  ============================================================

The bench rounds ``+period_ns`` to picoseconds twice (it adds 0.5 before a conversion
that rounds already), so 7.5 and 8.0 ns run as 7.501 and 8.001 ns, and 8.4745 ns as
8.475 ns. The error is 133 and 125 ppm, within the range above. It also makes the core
edges drift against TCK at 7.5 and 8.0 ns, where exact multiples would keep them at two
or three fixed phases.

The chip launches slot 0 bit 31 three to four core cycles after the last rising BCLK edge
of the previous frame (row S6), and the codec drives FSYNC half a BCLK after that edge,
so the bit is on the lane 7 to 18 ns before FSYNC at any period in the range. The figure
used to count the core edges between the launch and FSYNC, which gave 0 at 8.4745 ns and
-1 at 8.0 ns. It is now 0 at every period, and it is seen to rise to 2 when ``tdm_dout``
is delayed by 30 ns in a copy of the bench.

``make bench-periods`` runs sign-off's bench check at 7.5, 8.0 and 8.4745 ns, each on a
copy of the design file with that period, and CI runs it. In run 25 every run passed at
each period with 32 channels each way and 0 cycles from FSYNC to the first bit, and the
sweep was both silent and played at each:

.. code-block:: text

   core_clk 7.5 ns:
     PASS  bench        17 of 17 items passed, 78 s
     burst sweep summary: period 128 ahead silent 5 times, played 3 times, leads 379744 to 358464 ps around 371291 ps
   core_clk 8.0 ns:
     PASS  bench        17 of 17 items passed, 88 s
     burst sweep summary: period 128 ahead silent 4 times, played 4 times, leads 401744 to 380464 ps around 392041 ps
   core_clk 8.4745 ns:
     PASS  bench        17 of 17 items passed, 89 s
     burst sweep summary: period 128 ahead silent 4 times, played 4 times, leads 423640 to 395640 ps around 411712 ps

The Verilator build of ``tb/bench.mk`` also passed every run at 7.6, 7.7, 7.75, 7.8, 7.9,
8.1, 8.2, 8.25, 8.3, 8.4 and 8.5 ns, each sweep seeing 3 to 5 of each outcome. Release
1.1's bench failed the ``window`` run at every period from 7.5 to 8.25 ns and the
``mbist`` run at 8.2 to 8.3 ns. With the sweep's lead put back to 414 ns, the run at
8.0 ns prints "burst sweep summary: period 128 ahead silent 8 times, played 0 times" and
fails.

Sign-off's function checks of the 125 MHz grade run the bench at ``+period_ns=8.0``, the
core period of the grade's design file, and its bench check passes all twelve runs there.
``make bench-periods`` still runs 7.5, 8.0 and 8.4745 ns.

The side benches for reset, SFD latency, the memory test and its power take
``+period_ns`` too and default to 8.4745 ns. Their make targets pass the grade's period,
8.0 ns unless ``CORE_GRADE=118``, so release 2.0's checks simulate at 8.0 ns and release
1.1's at 8.4745 ns. The scan shift bench runs on the shift clock alone. The SFD latency
check sorts frames into 8 bins of core clock phase and wants every bin filled. With
REF_CLK at exactly 20 ns, which is 2.5 core periods at 8.0 ns, only 2 of the 8 bins were
reached there, and the check failed. Its bench now runs REF_CLK 100 ppm fast against the
core clock, as two board oscillators may, and sends 64 frames a port instead of 40, so
the SFD edges drift through every phase. The bench prints both periods, the script takes
the core period from that line and fails without it, and every bin is filled at 7.5, 8.0
and 8.4745 ns. The release 1.1 layout's RTL gives 2 cycles as before.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. On the RTL of
e58928f its draw left survivors 8, 10, 13 and 19 of the first set and 92 and 94 of the
second (26 of 30 and 18 of 20 caught, against 26 and 14). Survivor 10, a frame FIFO's
``frame_abandoned`` stuck at 1, counts a receive error in every cycle, which no run read.
The ``workload`` run now reads both ports' frame, error and overflow counters, and a copy
of the RTL with that mutant fails it with 53,376 errors a port. The others stand:

=========  ============================================================  ====================================================
survivor   mutant                                                        why no run sees it
=========  ============================================================  ====================================================
8          ``request_last`` inverted in the MBIST handshake's            the memory test starts one cycle later, which the
           ``request_rise``                                              interface gives only as "about"
13         ``bist_addr[8]`` stuck at 0 in the March state                the address held between marches, which no macro
                                                                         sees (section Mutant copies)
19         ``low_carry[2]`` of the wallclock inverted                    4 ns at the second's rollover, below the one-cycle
                                                                         resolution of the timestamps at the pins
94         ``burst_step[2]`` stuck at 1 in the playout's ``fill_now``    the frame buffer is also written in the first half of
                                                                         each burst, and the second half overwrites those
                                                                         words before the serializers load them
=========  ============================================================  ====================================================

Survivor 92, the capture condition of ``config_ignored`` stuck at 1, lets the flag follow
the handshake's busy state in every TCK cycle. It shows only in a CONFIG scan that begins
while a transfer is pending and outlives it. The ``resets`` run now starts such a scan
two TCK after the Update-DR of its first write, with port B disabled in the scanned
vector. A copy of the RTL with that mutant fails the run three ways: TDO changes during
the scan (146 ones in 1,211 bits), the shifted vector it loads stops both ports, and the
read back before the ``rst_n`` test differs at ring bit 0. With the RTL of the P8 and P12
fixes, sign-off drew the same mutants, and the whole run of that RTL (run 19) caught
92 as well: 27 of 30 and 19 of 20, with survivors 8, 13, 19 and 94 as above.

The gated RTL of release 2.1 moved the draw, since it holds many new expressions. Run 37
caught 24 of 30 and 17 of 20, against 26 and 14, so the mutant check stands open in
``tb/pending``. Two of the survivors are release 2.0's: the MBIST handshake's
``request_last`` (survivor 6, was 8) and the wallclock's ``low_carry[2]`` (19), and the
control set again leaves ``burst_step[2]`` in ``fill_now`` (95, was 94). The others are
new to the draw. Each passed all twelve runs of that bench, and the table gives what is
known of the new ones and of survivor 6:

=========  ============================================================  ====================================================
survivor   mutant                                                        what is known
=========  ============================================================  ====================================================
4          the jitter buffer's ``merge_last`` never reset                equivalent: it is loaded before every read, and with
                                                                         0 at the first edge of any reset; the ``mbist`` run
                                                                         now checks the merge state after the datapath reset
6          ``request_last`` inverted in the MBIST handshake's            caught by the ``mbist`` run, which checks the
           ``request_rise``                                              start's core edge at the pins
9          the MBIST controller's ``bist_clear`` inverted                no run can see it: the fail flags are cleared in
                                                                         every cycle, and the kit's macros never fail
10         ``!set_done`` stuck at 1 in the PTP servo's ``step_now``      the first measurement after PTP is enabled sets the
                                                                         wallclock only beyond the step threshold, and every
                                                                         run's first offset was near 1.7e9 s; now caught
15         ``rate_triple[7]`` of the NCO stuck at 0                      an NCO increment 0.02 ppm short, within the bench's
                                                                         tolerance on the media clock; now caught
102        ``payload_started`` inverted in its own set (control)         caught by the ``redundancy`` run's packets with
                                                                         CSRCs, whose header is decided before the payload
103        ``job_from_event`` stuck at 0 as the Sync condition           the pending Sync is no longer cleared when a Sync or
           (control)                                                     its Follow_Up is taken, which only a Follow_Up with
                                                                         the sequenceId of a one-step Sync or a second
                                                                         Follow_Up shows; now caught
=========  ============================================================  ====================================================

The last column of every row comes from runs with a copy of the RTL with the mutant:
survivors 4, 6, 9 and 102 below, and 10, 15, 19 and 103 after them.

Mutant copies
~~~~~~~~~~~~~

Each copy is the RTL with one change made by hand as sign-off describes the mutant, and
the bench was built from it with ``tb/bench.mk``. The table gives the runs at 8.0 ns.
Copies 4b and 13b are not in the draw. They show what the new checks see and what the old survivor 13
does.

======  ================================================  ==============  ===========================================
copy    change                                            run             result
======  ================================================  ==============  ===========================================
4       ``merge_last`` without its reset                  ``mbist``       passes
4b      each context's last sequence number and map       ``mbist``       fails: 192 errors, the packet with a
        kept through the datapath reset                                   number from before the hold is dropped
                                                                          ("frame 102 period 90 channel 0 (context
                                                                          3, timestamp 74): plays 00000000")
6       ``request_rise`` of the MBIST handshake uses      ``mbist``       fails: "MBIST start: status[2] fell at
        ``request_last`` uninverted                                       core edge 8 after the TCK edge that ends
                                                                          Update-DR, expected 7"
9       the collars see ``bist_clear`` inverted           ``mbist``       passes
102     ``payload_started`` toggles where it would hold   ``redundancy``  fails: 232 errors, the first "frame 36
                                                                          period 24 channel 8 (context 1, timestamp
                                                                          4): plays 00000000, expected 0a510000"
13      ``bist_addr[8]`` at 0 in the March state's        ``mbist``       fails: "MBIST fails 11111111111"
        assignment
13b     ``bist_addr[8]`` cleared outside the March state  ``mbist``       passes
======  ================================================  ==============  ===========================================

Survivor 4 is an equivalent mutant. ``merge_last`` holds the merge result of the header
under way: it is loaded in the header's offset step and read only in its decision two
steps later, so no value from before a reset is ever read. During any reset the
datapath's clock gates are open and the merge inputs come from registers held at 0 (no
number seen, number 0), so the flop loads 0 at the first core edge of the reset even
without a reset of its own. The datapath reset must still empty each context's merge
state (interface description, section Resets), and the ``mbist`` run now checks that.
Before the start it waits until a packet of context 3 has been in for 10 us, and the
first packet after the test carries that packet's sequence number. It must play. With
the merge state kept (copy 4b) it is dropped as a duplicate, and its six periods are
silent on all 32 channels.

For survivor 6 the interface description now states the start exactly (section Memory
test). The zero-delay simulation has no setup window, so the first stage of the
synchronizer always takes the first core edge after the request's TCK edge, and the run
requires exactly the seventh edge for ``status[2]``. Only a core edge at the very
picosecond of the TCK edge may count either way. The done pin must be high before the
start for its fall to show, which is why a group 3 test now opens the run.

Survivor 9 leaves the collars' clear asserted in every cycle, so no fail bit can ever be
set. The kit's behavioural macros never read back wrong, so only a defective macro could
show it, and the bench reaches no further than the pins. A module bound into the SRAM
model to hold one cell at 1 caught the copy, but sign-off's design check refuses a bench
that reaches inside the design ("1 places where the bench reaches inside the design"), so
it was taken out and survivor 9 stands. The same holds for a March that never reaches
addresses 256 to 511 of a macro.

In survivor 102 the hold input of ``payload_started`` is inverted, so after each frame
start the flag toggles every cycle and is high only in every other cycle once the
payload has started. With a copy of the RTL that prints the unpacker's state beside the
unmutated flag, we saw two changes in the ``phase``, ``window`` and ``workload`` runs, and
compared the samples of each frame with the same prints on the unmutated RTL. The
unpacker primes in the first
cycle in which the header is accepted and the flag is high, one cycle late in about half
of the packets, which only delays their sample writes. The stop that is meant for a packet
without payload fires at the end of its input, where for the bench's packets the unpacker
has already finished. Only 8 packets of the two-channel context of the ``window`` run lost
their samples (two each), and that run passes all the same, so they fell where it allows
silence. When the jitter
buffer accepts the header before the payload starts, the copy primes before the payload,
on the byte count left from the previous frame, and when that count is negative it
stops at once. The chip decides on the header first for a packet whose CSRCs or header
extension delay the payload, so context 1 of the ``redundancy`` run now sends 15 CSRCs and
a 4-word extension. In the printing copy 15 of those packets were primed before their
payload and 10 of them played nothing.

Survivor 13 of the earlier draw was misread. Sign-off names pin A of the ``$mux`` in the
March state's branch, which is the hold input, so the bit is cleared only outside the
March state. The March reaches every address, and only the address held between marches
changes, which no macro sees while its memory enable is low (copy 13b). With bit 8 at 0 in
the March assignment itself (copy 13), the upper half aliases onto the lower one and the
second pass of each element reads what the first pass wrote, so every macro fails.

The bench cannot place a TAP access in the first core cycle after a datapath reset, as
row R6 of the design review asks for the other resets. TCK runs free at 10 MHz, so an
update lands on a 100 ns grid that is fixed against the end of the memory test, and no
check of that cycle was added.

The unmutated RTL passes all twelve runs at 7.5, 8.0 and 8.4745 ns, and the ``mbist`` and
``redundancy`` runs at 8.0 ns with sign-off's all-ones start as well
(``+verilator+seed+1 +verilator+rand+reset+1``). Copies 4b, 6 and 102 fail their run
at each of the three periods and with the all-ones start, with the messages above (4b
with 160 errors at 8.4745 ns, where the first replayed period still falls in the window
that the run leaves unchecked after the test), and copies 4 and 9 pass in every case.
Sign-off's mutated netlist of run 37, built with this bench as its mutant check builds it
and run with the all-ones start at 8.0 ns, gives the same verdicts. With
``+signoff_mutant`` at 6 the ``mbist`` run fails and at 102 the ``redundancy`` run
fails, each with the first error of its copy, while 4 and the netlist without a mutant
pass.

The new checks cost the ``mbist`` run 0.66 to 0.68 ms of chip time (1.86 to 2.54 ms at
8.0 ns), nearly all of it the group 3 test (0.57 ms at 8.0 ns) and its reads. The rest
is the wait for a packet of context 3 before the start. The CSRCs leave the
``redundancy`` run at 1.68 ms.

Survivors 10, 15 and 103 are caught by the time
base cases, and survivor 19 can't be, as below. Each of these four was run on a copy of
the RTL with the mutant, built with ``tb/bench.mk``:

=========  ==========  ====================================================  ===========================
survivor   run         copy with the mutant at 7.5, 8.0 and 8.4745 ns        unmutated RTL, same periods
=========  ==========  ====================================================  ===========================
10         ``igmp``    fails: "first set near the master: mclk_ref rises     passes, the rise -9, -3 and
                       1005 ns from the master's grid after the first        -6 ns from the grid
                       measurement, which must set the wallclock (bound
                       100 ns)" at 8.0 ns, 1,003 and 1,001 ns at 7.5 and
                       8.4745 ns
15         ``window``  fails: "window (edge at count 63): mclk_ref rose      passes, no interval wrong
                       2604 cycles after the rise before it, at count 63,
                       where rate word 80041855 gives 2603" at 8.0 ns, with
                       the intervals at counts 63, 64, 126 and 127 wrong;
                       12 wrong from count 27 at 7.5 ns, 18 from count 19
                       at 8.4745 ns
103        ``ptp``     fails: "one-step Sync: PTP lock lost at 1193017 ns,   passes, lock held
                       after a Follow_Up with the sequenceId of the
                       one-step Sync 32778" at 8.0 ns (1,192,977 and
                       1,193,029 ns at 7.5 and 8.4745 ns), then "PTP lost
                       its lock when A failed"
19         ``ptp``     passes                                                passes
=========  ==========  ====================================================  ===========================

Survivor 19 inverts bit 2 of ``low_carry``, the sum of the nanoseconds' low six bits and
the rate's integer part plus one. It is used only in the cycle in which the nanoseconds
wrap at a second while the fraction carries, and then puts the wallclock 4 ns behind (1 ns
after the wrap instead of 5 in the run below). ``ptp_pps`` still rises in that cycle, and
the media count does not follow the wallclock between sets. The servo then pulls the
wallclock back over the next Syncs, and because the NCO integrates the same rate, the
media clock ends up 4 ns off the master's grid, well within the 100 ns that the interface
allows. The pins would show the error exactly only as a one-cycle move, in about half
the cases, of the ``ptp_pps`` fall 10 ms after the second against the ``mclk_ref`` rise
of the same instant (count N x 48,000 + 480). The ``ptp`` run crosses a second 1.7 ms
after its start and no run lasts 10 ms beyond one.

To see what the pins show, the mutated copy and an unmutated one, each with a print at
the wrap and a trace of every output pin added (not kept in the repository), ran the
``ptp`` run at the three periods. At 8.0 and 8.4745 ns the servo's rate (80043285 and
87996E08) gave no fraction carry in the cycle of the wrap, so the mutant changed nothing
and every pin matched. At 7.5 ns (rate 7803DFE6) the carry came, the STATUS reads on
``jtag_tdo`` differed from 1.961 ms on, and 18 ``mclk_ref`` edges, 7 of them rises, came
one core cycle early from 2.210 ms to the end of the run. ``ptp_pps`` matched, and the run
passed.

Survivor 5 of the draw on the current RTL holds the load gate of transmit context 3's
configuration segment open (``enable`` stuck at 1). Its core registers then load from the
shift stages in every core cycle, so during a CONFIG scan the context runs on whatever
bits pass through the stages, instead of keeping its configuration until the Update-DR
(section Configuration access). No run sent on context 3, so no pin showed it. The
``mono`` run now sends context 3 (channels 8 to 11, one period a packet, both ports)
through both of its CONFIG writes, which change only receive context 3. Every packet of
the context must still pass the packet checks against the configuration before the
write, and each port must deliver at least one packet fewer than the packet times in the
scan. At 8.0 ns the unmutated RTL sends 6 good packets a port in each 121 us scan
(bound 4). A copy of the RTL whose context 3 segment alone has ``load`` tied to 1 in the
ring (``.load(config_load | (ctx == 3))``) fails the run with "mono: receive context 3
disabled: port A sent 1 packets of context 3 during the CONFIG scan (1 good), expected
at least 4, all good", then the same on port B and in the second write, and a sequence
gap after it. The unmutated RTL passes the run at 7.5, 8.0 and 8.4745 ns, and all twelve
runs at 8.0 ns. Sign-off's draw on the final RTL with this bench caught mutant 5 in the
``mono`` run (run 49's mutant table). The template writes for context 3 add 0.12 ms to the run (1.34 ms
at 8.0 ns).

Draw on the final RTL
~~~~~~~~~~~~~~~~~~~~~

The RTL changes of the sign-off of release 2.1 (the NCO's ``mclk_level``, the PTP
slave's registered operand selects, the jitter buffer's split adder and the configuration
ring's load gates open in reset) moved the draw again. With the bench's ``mbist`` and
``redundancy`` additions alone, run 45 caught 24 of 30 and 17 of 20. Two of its survivors
were new: transmit context 3's load gate held open (5) and bit 14 of the phase held at 0
in ``mclk_level``'s compare (14). The ``mono`` run's check of context 3 during its CONFIG
writes and the ``window`` run's check of each ``mclk_ref`` fall catch them. With the whole
bench, run 47 caught 27 of 30 over all modules and 18 of 20 in control logic, against 26
and 14, and ``tb/pending`` is empty. The release run, 49, drew the same mutants on the
same RTL and bench and left the same survivors: 27 of 30 and 18 of 20 caught, with 9, 90
and 107 proved equivalent. The survivors are:

=========  ============================================================  ====================================================
survivor   mutant                                                        why no run sees it
=========  ============================================================  ====================================================
4          the jitter buffer's ``merge_last`` never reset                equivalent, as above
10         the MBIST controller's ``bist_clear`` inverted                the kit's macros never fail, and the bench may not
                                                                         reach inside the design to make one fail
20         the wallclock's ``low_carry[2]`` inverted                     a 4 ns error at some second rollovers, which the
                                                                         servo moves into the media clock within its bound
95         ``burst_step[2]`` stuck at 1 in the playout's ``fill_now``    as survivor 94 of release 2.0
           (control)
99         the TDM input's ``count_loaded`` never reset (control)        not traced; run 37's proof found it equivalent, and
                                                                         this draw's proof did not decide it
=========  ============================================================  ====================================================

The fixes of the transfers' acknowledge synchronizers and of the due packets' age moved
the draw once more. Run 53 caught 26 of 30 and 18 of 20, with 9, 90 and 107 proved
equivalent as before. The survivors are those above and a new one:

=========  ============================================================  ====================================================
survivor   mutant                                                        why no run sees it
=========  ============================================================  ====================================================
28         the next value of one valid-map flop inverted (context 2,     the flop flips at every tick of context 2's map
           period 64, line 945 of the jitter buffer, one XOR on the      clock, so its value when period 64 plays depends on
           flop's input in sign-off's mutated netlist)                   the parity of the ticks since its set. With no
                                                                         packet it reads 0, the silence expected, and in
                                                                         ``workload`` (6-period packets, 128 = 2 mod 6) the
                                                                         parity comes out right every time
=========  ============================================================  ====================================================

A copy of the RTL with every clear of the maps setting them to 1 fails ``reload`` at the
three periods (a period stored before the reload plays), but sign-off's mutant changes
one flop alone. Period 64 comes round every 128 frames, so a test that is independent of
the parity checks one period of one context at two consumptions 128 periods apart, about
2.7 ms more of a run. A ten-packet addition to ``window`` around period 192 passed on a
copy with sign-off's mutant at 8.0 ns, since its parity came out right as well. No such
test is in the bench yet.

Layout checks
-------------

Sign-off judges timing, crossings, the grid, IR drop at the workload's power, DRC and
LVS. The targets that it does not measure have checks of our own, which ``make signoff``
runs on the finished layout before sign-off itself. Each was seen to fail once on a bad
input, listed in the last column.

======================  ==================================================  ===================================================
check                   what it measures and when it fails                  seen to fail on
======================  ==================================================  ===================================================
TopMetal2 spacing       in the power-grid stage: TopMetal2 lines wider      the ring spacing cut from 6 to 4 um: the stage
                        than 5 um that run side by side for over 50 um      stopped with both ring corners listed
                        closer than 5 um, supply rings and straps included
Gate buffers            in the clock tree stage, after its repairs: any     run 37's tree stage database, on which the stage's
                        clock gate whose own net reaches a flop, latch or   query and check, run alone, named the collar gates
                        macro clock pin                                     of frame FIFO B and transmit bank 3 (3 pins each)
Front-end fill          in the GDS stage: the Activ and GatPoly fill of     the GDS of 1008dc6, whose strips met too closely at
                        the band between the core and the pad cells         the band's corners: 10 Activ pairs closer than
                        against the kit's width and space rules on fill     0.42 um and 8 GatPoly pairs closer than 0.8 um
                        (AFil.a, AFil.a1, AFil.b, GFil.a, GFil.b, GFil.c)
                        and 1.5 um from every drawn front-end layer
``floorplan-check``     the frozen core and die, core aspect, utilization   a placement with a 39.8 um gap between two macros,
                        against 53% within 1.5 points, macro places, gaps   and a placed DEF whose die was 0.48 um wider
                        and halos, pad order and sides, on the placed
                        design
``finish-check``        decap share of the free sites (at least 50%),       DEFs with decap removed, a spare group thinned out,
                        spare share, contents, tie-offs, and every site     and a spare input taken off its tie cell
                        within 200 um of a whole spare group
``drc-windows``         the kit's main and extra DRC rules, by its          the GDS of 1008dc6: 10 AFil.b and 8 GFil.c markers
                        ``run_drc.py`` without density, on four windows     at the band's corners; an Activ fill square put
                        cut from the band between the core and the pad      0.3 um beside one south of the core (two AFil.b)
                        cells, which overlap at the corners and stop
                        0.5 um short of the cells. A marker that reaches
                        within 2 um of a window's edge is counted as the
                        cut's; any other fails
``clock-check``         insertion delay and skew of each clock at the       a constraint limiting core_clk's clock-path slew to
                        registers, and the slew at every clock-tree pin     0.2 ns: two pins over it (0.288 and 0.376 ns on run 17);
                        at both corners in every mode, against any slew     a 2.5 ns delay on the clock gate of port 1's FIFO
                        limit that the mode's constraints set. A clock      read registers, over the lead's maximum; run 37's
                        gate that drives a flop, latch or macro clock pin   finished layout, whose collar gates of frame FIFO B
                        with no buffer between fails. In func and mbist     and transmit bank 3 drive their three flops directly;
                        also the SRAM clock lead of every macro (below)     frame FIFO A's collar gate wired to its flops as
                                                                            the database is read
``scan-sim``            a pattern shifted through every chain of the final  the first routed layout, whose reset synchronizers
                        netlist in test mode, read at the scan outputs      reset from scan flops in test mode (chain 0)
``reset-sim``           four-state simulation of the RTL and the final      a log with ``status[1]`` unknown after the reset
                        netlist from an unknown state: every output pad
                        known from 100 ns after both resets are asserted
``sfd-latency``         REF_CLK cycles from the last SFD dibit at the pads  logs with one frame at 5 cycles, with two latencies,
                        to the stamp entry, on both ports over 64 frames    and cut short, and without the line of clock
                        each at all phases of the core clock: at most 4,    periods; RTL copies with one and three extra
                        constant, and the stamp equal to the count at that  flops ahead of the stamp
                        edge
``mbist-sim``           the whole memory test (group 4) on the final        a netlist with the fail flop of transmit bank 2's
                        netlist, started and polled through the TAP. Every  collar tied to 0 (the planted run failed no macro),
                        macro must be marched in its own group's window     one with frame FIFO A's BIST memory enable tied low
                        with five reads and five writes of each word and    (no reads, fail bit unknown), a planted run without
                        end with its fail bit clear, and ``status[3:2]``    a fault, and a log cut short
                        must agree with the MBIST register. A second run
                        with read-data bit 13 of transmit bank 2 held at 1
                        must fail that macro alone
``ir-mbist``            each MBIST group simulated on the final netlist,    a limit of 0.8%, the sources cut to the north pads,
                        a 3 us window of its March test as activity,        and a dump of the top level only
                        static drop with the supply pads as the only
                        sources, against 1.6%
======================  ==================================================  ===================================================

Every bad input in the last column except those of the three stage checks, ``mbist-sim`` and
``ir-mbist``, run 37's layout and the GDS of 1008dc6, is kept as a recipe in ``tests/cases/``,
which turns the check's freshly built input into the bad one.
``make selftest`` runs each check on each of them after ``make checks`` and requires the
check to fail with its own message, and ``make selftest-early`` does the same for the
floorplan cases in CI. ``mbist-sim`` plants its fault on every run, and the IR cases were
run once, since the analysis takes too long to repeat.

``make clock-check CLOCK_CHECK_STAGE=8_cts`` runs the same check on the clock tree stage's
database, timed on placement estimates, so that a change to the tree stage can be checked
before routing.

The clock check's SRAM part holds the 125 MHz grade's clock lead (the specification,
section The 125 MHz grade). In the func and mbist modes it finds each macro's read
registers from its ``A_DOUT`` nets and fails any ``A_DOUT`` net with a load other than a
read register's D pin. For all eleven macros at the slow and fast corners it tables the
late arrival of ``core_clk`` at ``A_CLK`` and at the read registers, states the lead, and
fails a lead under 0.3 ns at the slow corner or over 1.2 ns at either corner, a macro
without read registers, an ``A_BIST_CLK`` on another net than ``A_CLK``, and an arrival
that it could not read. In the shift mode it says why the lead is left out. The 118 MHz
layouts of releases 1.0 and 1.1 were built without the lead (-0.04 to +0.22 ns at the
slow corner, and 576 ``A_DOUT`` nets with a buffer), so with ``CORE_GRADE=118`` the check
reports their faults and does not fail. Its self-test case puts 2.5 ns on the clock gate
of port 1's FIFO read registers, and the check must fail on the lead's maximum.

``make antenna-strict`` runs the kit's antenna deck with three edits that take away its
credit for a diode and for a driver that only a higher metal joins, as sign-off's notes on
this kit give them, on the finished GDS, and ``scripts/antenna_markers.py`` fails on any
marker of its report. The script was seen to fail on a report with one marker added, on a
report cut short and on the kit's own deck, which lacks the edits; the deck has not been
seen to flag a bad layout. It takes about half an hour on one core and is no part of ``make
signoff``; it gave no marker on the layouts of runs 28 and 32.

``make path-classes`` reports a stage's worst ``core_clk`` paths by class, setup at the
slow corner and hold at the fast one: SRAM reads, SRAM inputs, MBIST, clock gate
enables, core logic, TDM inputs, TDM outputs and registered outputs, over every
``core_clk`` endpoint, with the worst core logic path in full. With the tree built it
also tables every ``core_clk`` gate: the clock's late arrival at the gate and the mean
of its registers' arrivals at the slow corner, the lead between them, which the enable
loses against its data, and the enable's setup slack. ``PATHS_STAGE`` names the stage. A placed stage is timed
with ideal clocks and wires estimated from placement, and a later one with the tree's
clocks and its own extraction, or with sign-off's parasitics where ``PATHS_SPEF_DIR``
names them. It judges nothing and is no part of ``make signoff``, but it fails when it
can't run.

Release 1.1 runs every check above on the patched layout, and the RTL simulations on the
patched RTL. Three checks were added or changed for it, each seen to fail once (the
second, ``eco_timing.py``, is part of release 1.1's own tree, which ``make release-1.1``
runs):

=====================  ==============================================  ==============================================
check                  holds                                           seen to fail on
=====================  ==============================================  ==============================================
``finish-check``,      after an ECO, exactly the spare cells in its    the list without one used spare, and the list
spare ties             ``spares_in_use.txt`` are off their ties        with one spare that stayed tied
``eco_timing.py``      no failing endpoint in any mode or corner of    a report of the patched layout edited to three
                       the patched layout's timing                     failing endpoints
``tools/equiv.py`` on  the final netlist equal to the patched RTL      release 1.0's final netlist against the patched
a finished netlist                                                     RTL (the new register has no partner)
=====================  ==============================================  ==============================================

``tests/cases/finish-check/spare_untied.sed`` now names the untied spare rather than the
count of loose spares, so that it fails on the patched layout as well, whose ECO list
holds 20 spares. ``make selftest`` passes the ECO list to that check as ``make`` does.
CI runs sign-off's function checks (design, bench, coverage and mutants) in the 125 MHz
configuration and its bench check at three core periods on ``rtl/`` and ``tb/``, and the
flow through placement and its equivalence on ``rtl/``.

The SFD latency is measured on the RTL, since the bench finds the stamp entry by its RTL
name; the equivalence proof carries it to the layout. Its zero-delay simulation shows no
metastability, so the stamp offset of 0 holds one core cycle early or late in silicon,
and the latency is constant by construction on the RMII side. The IR script takes the
macros' read and write power as the power engine combines their enables, about 60 pJ a
cycle for a 512x64 macro where the march draws about 75. With the corrected figure the
worst group still drops 11 mV against 19.2.

Not covered
-----------

The bench runs in the functional mode, apart from the IDCODE read in test mode with
``scan_en`` low. Scan shift and the memory test on the final netlist are separate
scripts. RX_ER, overlong frames and frame FIFO overflow are not driven. The servo's
dynamics are exercised only with a 5 ppm rate error.

Some faults make no difference at the pins within what the interface description states,
so no run can see them:

* the memory test's address while no macro is enabled, and an address bit that would only
  matter in a faulty macro (the behavioural macros never fail, and every bank, FIFO and
  template word is written before it is read),
* a wallclock error of 4 ns that arises only at the second's rollover when the fraction
  carries, which the servo turns into a 4 ns move of the media clock (section Mutants),
* a frame FIFO's frame-in-progress flag set one cycle early, before the parser can take
  or drop any word of that frame.

A valid bit that reads wrongly only in some cycles is seen only when a burst looks it up
in such a cycle, once in 128 periods. Context 3 therefore carries checked streams in the
``workload``, ``phase``, ``ptp``, ``mono``, ``window`` and ``mbist`` runs, and in the
``window`` run every one of its periods is checked for more than 128 periods in a row.

Power checks
------------

Three scripts serve the power at the workload, from release 2.1. None is a sign-off
check: sign-off's ``power_mw`` is the figure that counts.

``make power-table`` (``scripts/power_table.py``) reads sign-off's per-instance power
report of a layout and that layout's netlist, traces each flop's clock pin through the
tree's buffers, the clock gates and the clock muxes (at their functional input) to its
clock pad, and tables the power by class (flops clocked every cycle, flops behind a
gate, gates, tree cells by level, pads, SRAMs, logic, leakage) and by unit, with each
unit's flops by clock domain, gated and ungated. It fails on a report without its
header, a line that does not parse or whose figures are not numbers or do not add up, an
instance of the netlist without a power line, and a missing file; it was seen to fail
on a report cut to its first 1,000 lines, on a figure replaced by text and on a missing
report.

``make power-estimate`` times layout stages at the workload's activity. The bench's
workload run is simulated on the RTL and dumped whole, from reset to the end of the run,
which is the span that sign-off's power check counts (``tb/workload_activity_tb.sv``).
``POWER_WINDOW`` can ask for a shorter window, for example
``+window_start_us=1600 +window_length_us=200`` for 200 us of steady traffic.
``scripts/netlist_activity.py`` puts each register's values on the output of the placed
netlist's flop that drives the net of the register's name and their complement on the
flop's other output. The SRAMs and clock gates that the RTL instantiates keep its
instance names, so their outputs come from the same dump, and so do the ports. Every net
that a combinational cell drives is evaluated from the cell's Liberty function at each
step of the dump with no cell delay, and the activity of every net is written as SAIF.
``scripts/power_estimate.tcl`` reads that file on each stage's database at the typical
corner and reports the power by group. The timer carries activity only into the cells
that later stages add, such as the tree's buffers, and tie cells are held at their
constant. The estimate's activity is therefore close to sign-off's, which comes from the
final netlist simulated without delays. What remains of the difference comes from the
flow's timer and extraction (see the run record *Power estimate on run 37's layout*).
The estimate is meant to compare layouts, and its difference from sign-off's figure on
the same layout is stated with each release.

The evaluation fails when under 95% of the logic nets can be evaluated, when the flops'
next state, evaluated from the netlist, differs from the dump's registers at more than
1% of their clock edges, on an x or z on a traced bit, on a dump that stops before the
run's end or is cut short in its header, and on a scope that the dump lacks. The rule
fails when the workload run fails or its window is not dumped. The estimate fails when
under 95% of the register outputs carry the run's activity and when the file's scope is
missing. These were seen to fail on a dump cut to 300 kB, on a dump cut to its first
half (it stops at 1696.4 of 1800 us), on a scope named wrongly, on a dump whose top
scope was renamed, on an x written onto ``core_clk``, on a netlist with every tenth
register's net renamed (45.2% of the logic nets evaluated), on one with every two-input
NAND and NOR swapped (the next state differs at 28.89% of the edges), on the workload
run with ``core_clk`` at 30 ns (PTP never locks), on a window that starts after the
run's end, on a SAIF file with every tenth flop renamed (89.2% of register outputs
annotated) and on one whose top instance was renamed.

