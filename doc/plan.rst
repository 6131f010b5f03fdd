awaji-aoip specification
========================

awaji-aoip is an AES67 audio-over-IP endpoint on one IHP SG13G2 die. It receives up
to 32 channels of L16 or L24 audio from two redundant 100 Mb/s RMII networks, merges
the two copies of each stream by RTP sequence number, buffers 128 sample periods and
plays the result out on four TDM8 lanes. In the other direction it packs the 32
channels of four TDM8 input lanes into RTP packets and sends each packet on both
networks. A PTP slave disciplines the wallclock, and a media-clock NCO derived from
it gives the RTP sample count and a 48 kHz reference for the board's clock cleaner.
Everything is configured and tested through a JTAG TAP.

The chip is implemented flat as one level, ``awaji_chip``, which holds the 64 pad
cells and one ``awaji_core``. The core clock runs at 118 MHz in releases 1.0 and 1.1
and at 125 MHz in release 2.0 (section Clocks, resets and modes). Ports and registers
are listed in the interface description; this document explains how the chip works
and derives its sizes and margins.

Units
-----

===================  ==========  ============================================================
unit                 clock       function
===================  ==========  ============================================================
``rmii_mac`` x2      rmii, core  RMII receive and transmit, CRC-32, timestamp capture,
                                 flop FIFOs with Gray pointers to the core
``frame_fifo`` x2    core        512x32 frame FIFO per port, a frame committed on good CRC
``rx_parser``        core        Ethernet, IPv4, UDP, RTP and PTP decode, context match,
                                 L16/L24 unpack
``jitter_buffer``    core        four 512x64 banks, per-context valid maps, merge state and
                                 the acceptance window
``playout``          core        play position, the one-cycle lookup, the bank burst, the
                                 frame buffer and four TDM8 serializers
``tdm_in``           core        BCLK and FSYNC synchronizers, frame count, four lane
                                 deserializers, writes to the transmit banks
``packetizer``       core        transmit banks and templates, RTP, PTP Delay_Req and IGMP
                                 frames, one payload stream for both ports
``ptp_slave``        core        PTP two-step end-to-end slave per port, wallclock, PI servo
``media_nco``        core        RTP sample count, 48 kHz reference ``mclk_ref``
``jtag_tap``         tck         IEEE 1149.1 TAP, TDO from a falling-edge flop
``cfg_ring``         tck, core   configuration ring, status snapshot, template and MBIST
                                 access, all through four-phase handshakes
``mbist``            core        March C- through the macros' BIST ports, in groups
===================  ==========  ============================================================

``CONTEXTS`` sets the number of receive and transmit stream contexts, each. It is
accepted from 4 to 12 and is set from the trial synthesis count (section Size).
Every setting still carries 32 channels each way.

Clocks, resets and modes
------------------------

=============  =========  ===================  ==============================================
clock          period     setup / hold unc.    contents
=============  =========  ===================  ==============================================
``core_clk``   by grade   by grade / 0.05 ns   everything but the two rows below
``rmii_clk``   20 ns      0.60 / 0.05 ns       both MACs' RMII side, timestamp capture
``tck``        100 ns     3.0 / 0.05 ns        TAP, instruction register, data register
                                               shift stages
``scan_clk``   40 ns      1.2 / 0.05 ns        every flop, in the shift mode only
=============  =========  ===================  ==============================================

The core clock has two grades. The constraints take the period and setup uncertainty
from one table of grades, and the reset and crossing bounds follow the period.

=======  ===============  =========  =================  ================
grade    releases         period     setup uncertainty  hold uncertainty
=======  ===============  =========  =================  ================
118 MHz  1.0, 1.1         8.4745 ns  0.2543 ns (3%)     0.05 ns
125 MHz  2.0              8.0 ns     0.24 ns (3%)       0.05 ns
=======  ===============  =========  =================  ================

Release 2.0 is the next base-layer revision of the same chip, closed at the 125 MHz
grade in the functional and MBIST modes. It keeps the die, pinout, macros, modes, port
budgets, IR limit, fill, scan, MBIST, spares and decap of releases 1.0 and 1.1, and its
RTL is release 1.1's with the P17 fix made in RTL. The 2.0 die also serves boards with a
118 MHz core clock. How the 125 MHz grade meets its timing is in section The 125 MHz
grade.

The three functional clocks are asynchronous to each other. Every crossing goes
through a two-stage synchronizer (``sync_bit``), a flop FIFO with Gray pointers, or
a four-phase handshake whose data is held stable while the request is high.

In the shift mode ``test_mode`` selects ``core_clk`` into the RMII and TCK trees
through the clock-mux wrappers, so one clock shifts every chain. Every clock gate is
an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with its test enable on
``scan_en``. The MBIST mode times the core as in the functional mode with the BIST
paths into the SRAMs active.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and released through one reset synchronizer per
domain: the core, the datapath (which MBIST can also reset), and each port's RMII and
core sides. ``jtag_trst_n`` resets the TCK domain alone. A port's soft reset, a bit of
the configuration, resets that MAC's RMII side, its CDC FIFOs and its side of the
frame FIFO alone. The soft reset and the MBIST datapath reset are joined in one core flop
per port (``port_hold``) ahead of that port's reset synchronizers, so that the
asynchronous input never sees a glitch of the gate between them. For the same reason a
port's enable, a configuration bit gated by the MBIST hold, is registered in the core
domain before its synchronizer into the RMII side. In test mode every synchronizer is
bypassed from ``rst_n``.

====================  ======================  ===============================================
reset                 minimum low time        what it clears and what the others see
====================  ======================  ===============================================
``rst_n``             200 ns (10 REF_CLK)     the core, the datapath, both ports and the
                                              configuration registers. The TCK side keeps its
                                              stages and any pending request, even one that
                                              the core acknowledged before the reset, and
                                              delivers it after the core leaves reset.
``jtag_trst_n``       200 ns (2 TCK)          the TAP (IDCODE selected), the shift stages and
                                              the TCK side of every handshake. The core keeps
                                              its configuration and never loads because the
                                              request fell.
port soft reset       one configuration       that port's MAC, its CDC FIFOs and the uncommitted
                      update                  part of its frame FIFO. The other port and the
                                              shared transmit stream run on.
MBIST datapath reset  4 core cycles           parser, jitter buffer, playout, tdm_in, packetizer,
                                              frame FIFOs and both ports, after a memory test.
====================  ======================  ===============================================

Assertion is asynchronous, so the minimum lengths cover release: each synchronizer
needs two edges of its clock after ``rst_n`` rises, and 200 ns gives every handshake
whose other side is still running time to see the reset. No port and no handshake
accepts a transfer while the logic behind it is in reset: a MAC in reset reports its
transmit side ready and drops the frame (never stalling the other port), the frame FIFO
holds its read side empty, and a handshake's request is taken only once its receiving
side has left reset and seen the request rise.

Clock gates
~~~~~~~~~~~

From release 2.1 every register group that loads in few cycles sits behind one clock gate
of its own, in place of the feedback mux that held it. A group is the registers with one
load condition: a pipeline stage, a header field, a step of a sequencer, an entry of a
FIFO, a context's valid map. The gate's enable is that condition or a registered superset
of it, with the exact condition kept as a mux inside where it is deep. Enables come from
registers through a few gates, since a gate's clock pin takes the clock up to about 0.9 ns
ahead of its registers, the insertion of the buffered subtree that it drives. Every
gate's test enable is ``scan_en``, so shift clocks every flop. The gates of the MBIST
controller, the collars and the SRAM wrappers open in a memory test by their own steps,
and stay closed in the functional mode.

Every gate drives a buffered subtree and never a clock pin itself, because the gate's
weak output would carry the leaf wire on its own. The clock tree stage builds these
subtrees with the rest of the tree. The tree builder can leave a gate with a few registers
wired straight to their clock pins, so after the tree is built the stage finds every gate
whose own net reaches a flop, latch or macro clock pin and puts a clock buffer
(``sg13g2_buf_2``) between the gate and those pins. The stage stops if any gate still
drives such a pin after its repairs, and ``make clock-check`` fails on one in the finished
layout.

These stay on the ungated clock: the wallclock's nanosecond and fraction accumulators,
the NCO's phase accumulators, registers that load in every cycle of their clock (state
registers, per-cycle strobes, counters such as the IGMP prescaler and the TDM idle count,
the RMII dibit stages), synchronizers and reset synchronizers, the TDM input sampling
flops, the flops that drive pads and the TDO flop. The TDM lane shift registers load on
each sampled bit-clock edge, one core cycle in about ten, and are gated by that edge.

=====================  =====  ======  ==================================================
unit                   gates  gated   groups and enables
                              flops
=====================  =====  ======  ==================================================
RMII MACs (each)       27     722     transmit FIFO entries at the write pointer; receive
                                      outputs on a pop; egress stamp and sent count on
                                      their toggles; byte counts, transmit sequencer and
                                      frame start at their RMII strobes
frame FIFOs (each)     11     119     write and commit pointers, counters and flush
                                      target on a word, a descriptor or the port
                                      stopping; read pointer and descriptor stages while
                                      a frame is read
receive parser         22     553     word stage while a frame arrives; checksum parts,
                                      header and PTP fields at their word strobes; ring
                                      slots at their write; samples while a packet plays
jitter buffer          22     1,198   sample stages A to C at their advance; bank ports
                                      and addresses at a burst or a write; header
                                      arithmetic by sequencer state; one valid map a
                                      context at its clear, burst or sample end
playout                18     72      pair owners at the refresh scan of their pair;
                                      silence masks; burst step
TDM input              4      180     lane shift at a sampled edge; bit count; frame
                                      count; slot address
packetizer             10     447     context, frame, sequencer, checksum, read, pack and
                                      output stages; IGMP timer; TAP template access
PTP slave              31     1,027   event fields on a message; egress stamps; operands
                                      and results by sequencer state; per-port Sync,
                                      Delay_Req and Delay_Resp times; rate and offset at
                                      their writes
media clock NCO        6      186     loader, product, merge and step at a wallclock
                                      set; media count near its wrap
MBIST and collars      13     105     run and port switch registers in a test; collar
                                      range delay and fail flag in test steps
=====================  =====  ======  ==================================================

Each row counts the gates and flops that the unit adds in release 2.1, from the
synthesized netlist; the gates of release 2.0 (the configuration ring, the SRAM
wrappers' read data, playout's wide registers, the receive CDC FIFOs) stay.

Each gate added in release 2.1 is also open while the reset of its registers' domain is
asserted. The second stage of each reset synchronizer, ahead of its test mux, drives that
domain's ``gates_open`` through an inverter, and ``gates_open`` is ORed into the enable of
every such gate: it is high while the domain is in reset and falls on the edge that
releases it, so the gate passes every clock edge of the reset and none after it. The first
stage still feeds the second alone. The registers are cleared
asynchronously in any case. The open gates matter to a simulation that starts with the
reset already low, where an asynchronous clear happens only on a clock edge, and they cost
nothing in operation. ``gates_open`` leaves the second stage apart from the reset's own
buffer tree, so it reaches the gates within their enable budget. The configuration
ring's load gates from release 2.0 take ``gates_open`` in the same way, because the units
read the ring's core registers from the release on (the PTP servo copies the nominal rate
into the wallclock's rate while PTP is off). The other gates of release 2.0 load their
registers before any reader uses them and stay as they were.

After the release every enable comes from cleared registers, so each gate stays closed
until its group's load condition arises. The synchronous clears are part of the enables:
a port's soft reset opens the gates of that port's frame FIFO counters and pointers (the
port stops running), disabling PTP opens the servo's gates for one cycle, and the MBIST
datapath reset clears the datapath through its own reset synchronizer, whose
``gates_open`` opens the datapath's gates like ``rst_n``'s.

Frame timing
------------

The TDM lanes run TDM8: eight 32-bit slots a frame, 256 BCLK periods a frame, BCLK at
12.288 MHz (9.6 core cycles at 118 MHz, 10.2 at 125 MHz). The board is the TDM master
and drives BCLK and FSYNC. The chip and the codec sample data on the rising edge of
BCLK. FSYNC and the input data change on the falling edge. FSYNC is high for one BCLK
period, and the rising edge at which it is first seen high samples slot 0 bit 31 (no bit
delay). Slots carry audio MSB first and left-justified: L24 in bits 31 to 8, L16 in bits
31 to 16, zeros below. Lane b carries channels 8b to 8b+7, slot s is channel 8b+s.

``tdm_in`` passes BCLK, FSYNC and the four data inputs through two synchronizer
stages each and detects the BCLK rising edge one cycle later, so the edge is seen 2 to
3 core cycles after it reaches the pads. At each detected edge the synchronized FSYNC and
data are the values that the codec presented at that edge. A bit counter (0 for slot 0
bit 31 up to 255 for slot 7 bit 0) is set to 0 by FSYNC and aligns the frame.

An output bit is launched in the core cycle after a detected sampling edge and then
holds for the whole BCLK period. After the edge that samples bit k the output flop
launches bit k+1, so slot 0 bit 31 of the next frame leaves after the edge of slot 7
bit 0. For example, with the sampling edge of slot 7 bit 0 at t = 0 at the pads, the edge is
detected 2 to 3 cycles later (the synchronizer adds up to one cycle of uncertainty),
slot 0 bit 31 is launched one cycle after that and settles at the pad about 0.7 cycles
later, at 3.7 to 4.7 cycles. At 118 MHz FSYNC rises at the pad at 4.8 cycles, and the
codec samples slot 0 bit 31 at 9.6 cycles (5.1 and 10.2 cycles at 125 MHz). The first
bit therefore stands at the pad when FSYNC rises or within a cycle of it (the
FSYNC-to-first-bit figure that the workload run prints, well within the specification's
6 cycles), and holds for the codec's full setup time. Because a launch follows a
detected edge by one cycle, the output flops change at least 9 core cycles apart (9.6 on
average at 118 MHz and 10.2 at 125 MHz), which is what the two-cycle setup exception on
``tdm_dout`` relies on. The workload run holds every launch to that spacing with an
assertion.

Frame count
~~~~~~~~~~~

``frame_count`` steps at every FSYNC. The samples of the frame that starts at the
FSYNC where the count became F belong to sample period F, in both directions. The
count is compared with the media count at every FSYNC and reloaded from it only when
the stepped value is more than one period away (or was never loaded); ``frame_reload``
then pulses. The phase of FSYNC against the media tick is the board's, so the frame
count, not the media count, gives the period of every sample in and out and the RTP
timestamp of every packet sent. A reload happens at the first FSYNC, at the first FSYNC after alignment was lost, at
an FSYNC where the bit counter expected none, after the wallclock is set at first lock,
and whenever the wallclock is stepped.

At a reload every partly filled transmit packet is discarded and each context starts
a new packet with the frame that begins at the reload, and every receive valid map is
cleared, including a set that arrives in the reload cycle. The frame after a reload
plays silence. A sample that a jump of the count skips can therefore never play later
as old audio. A reload that meets an audio packet still reading the transmit banks
holds the capture instead, and the contexts start later (section Transmit path).

Receive path
------------

Each port's MAC checks the CRC and passes whole frames to its frame FIFO, which commits
a frame only when its CRC is good and rolls back to the last commit on an error, an
overflow, the port's soft reset, or a new frame that finds an uncommitted one. The
parser takes frames from the two FIFOs in turn, decodes Ethernet, IPv4 (checking the
header checksum), UDP and RTP, and matches the packet against the receive contexts.

Context match
~~~~~~~~~~~~~

A context matches per port: it holds a destination address, a source address and a UDP
port for each network, since the two copies of a redundant stream use different
addresses (for example 239.69.1.10 on network A and 239.69.2.10 on network B). The
lowest-numbered enabled context that accepts the port and matches all three fields takes
the packet.

Merge, window and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequence number only drops duplicates: each context keeps its last sequence number
and a bitmap of the 15 before it, and a packet already seen there is dropped. Anything
else goes to the timestamp window. The merge state follows accepted packets and late
ones, so the second copy of a late packet is dropped as a duplicate too.

The context offset O is the playout delay in periods plus the sender's timestamp offset.
A sample with RTP timestamp T plays in period T + A + O, where A is the context's
timestamp adjustment (0 until a resynchronization). The play position P is the next
period whose playout burst has not started. A sample is accepted only if

    0 <= T + A + O - P < 128     (32-bit modular difference)

For example, a stream that needs 48 periods of delay has O = 48 (plus its timestamp
offset). The sample with timestamp 1000 plays in period 1048. Its packet arrives while
P is 1010, the difference is 38 and the sample is accepted.

The jitter buffer checks the window for each sample it writes and again when it sets
the period's valid bit, against P in the same cycle. P steps in the cycle that the
burst for that period starts, so a sample that arrives after its burst has started is
refused and its valid bit is never set. The burst for period F+1 runs during slot 7 of
frame F, about 300 core cycles before FSYNC, and a period whose burst has started is
gone for good.

A packet is judged at its header by its first period: one that starts beyond the window
is dropped, and one that starts behind the play position still has its in-window
periods written but counts as outside. After a configured number of consecutive packets
outside the window (for example after a sender restart with a new timestamp base), the
context resynchronizes: it sets A so that the latest packet's first period lands 64 periods
ahead of P, and clears its valid map and merge state. A count of 0 disables
resynchronization. The playout delay must exceed the largest network delay: a copy that
arrives after its period has played counts as outside, and two resynchronizations on
such copies can let an old copy play again (found by the message model).

Banks and valid maps
~~~~~~~~~~~~~~~~~~~~

A jitter bank holds the eight channels of one TDM lane for 128 periods. The word address
is {T'[6:0], pair}, with T' = T + A the adjusted timestamp and pair = (channel mod 8)/2,
and each 64-bit word holds the even channel in bits 63 to 32 and the odd channel in
bits 31 to 0, written a half at a time through the bit mask. A context owns whole channel
pairs. A mono context writes its partner half with zeros in the same write, so the
partner never replays old contents.

Each context has a valid map of 128 bits. Bit T'[6:0] is set when the last sample of that
period has been written and the period is still inside the window. If any sample of the
period was refused, the set is dropped too. Without that rule a period whose first
sample lands exactly 128 ahead, and whose last sample lands after the play position has
stepped, would play the refused channels from 128 periods earlier (found by the pipeline
model).

Playout
~~~~~~~

Once a frame, after slot 7 has gone to the serializers, the playout fetches the next
period Q. The cycle before the burst it registers, for each context, Q - O[6:0]. In the
burst's first cycle it subtracts, checks the window (the context is enabled) and
selects each context's valid bit: that is the one-cycle lookup. The jitter buffer clears
exactly those bits in the same cycle, so a period is consumed once. The burst then reads
one word from each bank per cycle for four cycles, pair 0 to 3, each bank at the
address of the context that owns that pair, and writes the 32 x 32-bit frame buffer.
A channel plays its sample when its context's bit was set, and silence otherwise.
Parser writes wait in the burst's lookup cycle and while it reads the banks.

Transmit path
-------------

``tdm_in`` writes each slot's sample to the transmit bank of its lane at the end of the
slot, at address {frame count[6:0], slot/2}, half slot mod 2. A transmit context whose
packet covers periods S to S+N-1 is due once slot 7 of period S+N-1 has been written,
and its RTP timestamp is S.

The packetizer reads a packet's samples from the banks as the MACs take its words, so
a long packet is still reading several frames after it became due. A reload can move
the count back onto periods that such a packet has not read yet, and the new frames
would then overwrite its samples. So when a reload comes while an audio packet is being
sent, the packetizer stops every slot write from the reload until two cycles after it
has read that packet's last sample pair, and keeps the contexts flushed over the same
time. Each context then starts at the first FSYNC after the hold, as after an enable,
and the frames of the hold are in no packet. For example, with six periods of a
32-channel L24 packet unread at the reload, the hold lasts about 43 us and the contexts
start at the third FSYNC after the reload. A reload with no audio packet being sent
restarts the contexts at the reload frame. The hold is two flops
(``audio_reading``, ``capture_hold``) and a gate on each bank's write enable.

Header templates sit in the 256x64 template memory, one per context and port, because
the two networks use different addresses. The packetizer fills in the IPv4 total length,
the IPv4 header checksum for each port, the UDP length, the RTP sequence number and the
RTP timestamp. Headers of both ports have the same length, so one payload stream feeds
both MACs in step, with per-port words only in the header.

Each MAC takes or drops a whole frame at its start. A port that is disabled or in reset
drops the frame and reports ready, so it never stalls the other port, and a dropped
Delay_Req's egress timestamp is marked invalid.

The packetizer also sends PTP Delay_Req frames for the PTP slave, and IGMPv2 membership
reports on each port for the PTP group 224.0.1.129 and for each receive context's
multicast group, at the configured interval, so that switches with IGMP snooping forward
our streams and PTP to us.

Time base
---------

The PTP slave runs the two-step end-to-end delay mechanism of PTPv2 over UDP/IPv4 on both
ports, with separate Sync, Follow_Up, Delay_Req and Delay_Resp state and a separate mean
path delay per port. One selected port drives the servo. In the preferred-port modes the
servo moves to the other port when the selected one has delivered no Sync and Follow_Up
pair for the configured loss timeout, and back when the preferred port delivers again.
After a switch the new port's own path delay is used. So a grandmaster seen over both
networks with different delays (for example 5 us and 45 us) gives one consistent time.

A port's Delay_Req state goes back to idle while the port is disabled, and also while
it is held in reset by its soft reset or by the datapath reset after a memory test
(``port_held``, joined in its own flop as ``port_hold`` is). A MAC that is reset after
taking a Delay_Req and before its SFD never reports an egress time, and the request
would otherwise wait for it forever. The lost request is forgotten, and the first Sync
after the release starts the next one.

The wallclock keeps seconds, nanoseconds and a 28-bit fraction, and advances every core
cycle by a rate in nanoseconds (4.28 fixed point) that a PI servo trims. It is set at the
first measurement after PTP is enabled and whenever the measured offset exceeds the step
threshold. At power-up the wallclock is 0 while a grandmaster is near 1.7e9 s, so a
rate-only servo could never close the gap.

A set after the first one usually means that the master has stepped its time. The first
Sync after such a step pairs with a Delay_Req exchange from before it, and the path
delay from that pair is off by half the step. Release 1.0 set the wallclock from it
(13 us ahead after a step of 104 us). Since release 1.1 the slave waits instead: it
drops both ports' path delays, their waiting Delay_Resp differences and their Delay_Req
exchanges, and sets the wallclock at the next measurement, whose path delay comes from
an exchange after the step. A set is accurate to 100 ns (interface description, section
Servo, port selection and lock).

The media NCO gives the RTP sample count, floor(wallclock x 48,000 / 10^9). The
conversion factor 3/62,500 has no finite binary fraction, so an ordinary NCO would drift
from the wallclock by up to 0.57 ppm (one sample in 36 s) and never be corrected. Instead
the NCO accumulates three times the wallclock's increment, with its full fraction,
modulo 62,500 ns, and steps the count at each wrap. At every wallclock set the count and
this phase are loaded together from the wallclock. ``mclk_ref`` is high for the first
half of each media period. The compare of the phase with half the period is registered
in the core, and the output flop beside the pad only copies it, so ``mclk_ref`` rises one
core cycle after the count steps. That flop is clocked about 2 ns ahead of the core
registers (section Registered outputs), and in run 37 the compare ahead of it left only
+0.251 ns at the slow corner.

Test and configuration
----------------------

The TAP follows the IEEE 1149.1 state machine. The instruction register has 4 bits and
captures 0001. TDO comes from a flop on the falling edge of TCK beside its pad.

===========  ======  =================================================================
instruction  code    data register
===========  ======  =================================================================
IDCODE       0001    32 bits, 0x1AE67001, selected at reset
CONFIG       0010    the configuration ring
STATUS       0011    a snapshot of the status fields
TEMPLATE     0100    one template memory access
MBIST        0101    memory test start and result
BYPASS       1111    one bit, also for every other code
===========  ======  =================================================================

The configuration ring has a TCK shift stage and a core register for every bit, in
segments beside the units that use them. An update uses a four-phase handshake: at
Update-DR the TCK side raises the request and holds its stages; the core loads only on
a rising request that it sees after its own reset, and acknowledges; the TCK side drops
the request when it sees the acknowledge, and the core drops it in turn. A falling
request never loads. So a reset of either side alone neither loads stale stages nor loses
an update. Status snapshots, template accesses and MBIST starts use the same handshake.

MBIST runs March C- through the macros' BIST ports, in groups of at most three macros to
limit its power. It starts only
with the core held: the MACs are disabled, the units go idle, and ``A_MEN`` is held low
in the cycles around each change of ``A_BIST_EN``. After the run the datapath is reset.

Memories
--------

All eleven memories are single-port IHP macros with BIST ports, each behind a wrapper
that ties ``A_DLY`` to 1, drives ``A_CLK`` and ``A_BIST_CLK`` from one net, holds the
MBIST collar and registers the read data.

=============================  ===================================  =====  ==============
use                            macro                                count  size (um)
=============================  ===================================  =====  ==============
receive frame FIFO, per port   RM_IHPSG13_1P_512x32_c2_bm_bist      2      416.64 x 191.34
jitter banks 0 to 3            RM_IHPSG13_1P_512x64_c2_bm_bist      4      784.48 x 191.34
transmit banks 0 to 3          RM_IHPSG13_1P_512x64_c2_bm_bist      4      784.48 x 191.34
header templates               RM_IHPSG13_1P_256x64_c2_bm_bist      1      784.48 x 118.78
=============================  ===================================  =====  ==============

The read access takes 6.4 to 6.6 ns at the slow corner. Of the 8.47 ns cycle of the
118 MHz grade, 0.25 ns goes to uncertainty and about 0.35 ns to the 5% derate on the
access and the clock path, which leaves under 1 ns for the wire and the flop's setup.
So ``A_DOUT`` goes straight into a register in the wrapper beside the pins, and read
data is used two cycles after the read is issued. The 125 MHz grade's cycle is about
0.46 ns shorter after its uncertainty, and section The 125 MHz grade gives how its reads
are timed.

Size
----

The first estimate was about 32,000 cells, and the estimates of the units added up to
about 37,000 at ``CONTEXTS`` = 8. The trial synthesis counts the real figure (sign-off's
logic cells of the synthesized netlist, without buffers and ties), and ``CONTEXTS`` is set
within 4 to 12 to come nearest 32,000. Even at 4, the lowest accepted setting, the design
has 42,597 logic cells, so 4 it is, and 42,600 logic cells is the planned size from the
RTL freeze on. The sign-off limit on synthesized cells is 1.5 times a setting of 64,000.

The units' shares of release 2.0's synthesized netlist are below. Flip-flops, latches
and clock gates are counted where they stand; a gate is shared equally among the units
whose registers, macro inputs or pads it feeds through other gates, which is how ``make
unit-share`` counts them in the flat netlist.

.. include:: unit_share.rst

The MACs, the jitter buffer's valid maps and the PTP slave's timestamp arithmetic are the
largest units. The configuration ring is mostly registers, one per configuration bit of
every context, plus the status snapshot.

Floorplan
---------

The core is a rectangle 1.3 times as wide as it is high, at 53% utilization: standard
cells and macros over the core area, on the placed database with scan flops, before the
clock tree. The macros take 1.453 mm2 (two 0.0797, eight 0.1501 and one 0.0932 mm2).
With the plan's estimate of 0.7 mm2 of cells the core is 2.153/0.53 = 4.06 mm2, so
2.30 x 1.77 mm. The pad ring adds the 180 um pad cells, the 70 um bond pads, the seal
ring and a gap for the core power ring, about 0.38 mm a side, so the die is near
3.06 x 2.53 mm. A side needs at most 18 pads of 80 um plus two 180 um corners, 1.80 mm,
which both edges allow. The outline is fixed at RTL freeze from the trial figures.

Audio crosses the die from west to east for receive and from east to west for transmit.
The wide buses are the reads: playout takes 256 bits a cycle from the jitter banks and
the packetizer 64 bits from a transmit bank. So the transmit banks stand in a column west
of centre near the packetizer, and the jitter banks in a column east of centre near the
playout. Bank b of each kind sits in row b with its pins facing a horizontal channel that
runs the width of the core, so lane b's traffic runs along its own channel. The frame
FIFOs sit at the west end of the north band beside the MACs, and the template memory in
the north band beside the packetizer. The MACs and timestamp capture sit against the west
pads, the playout output registers and TDM input registers against the east pads, and the
TAP near its north pads. Macros keep off the core corners and stand at least 40 um apart
at their pin edges.

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so the bank buses
and the frame-count fanout use the channels beside them and Metal5 over them.

I/O timing
----------

Budgets count from the clock at its pin. The kit's pads add about 0.13 ns inside for an
input and, for the 16 mA output pad, 4.2 ns into the 10 pF board load at the slow corner
(the 4 mA pad would take 8.6 ns). The clock tree adds about 1.4 ns and a register's
clock-to-output about 0.46 ns.

=====================  ==================  ===================================================
ports                  budget              margin at the slow corner
=====================  ==================  ===================================================
RMII inputs            2 / 10 ns, rmii     20 - 10 - 0.6 = 9.4 ns for the pad and the input
                                           flop's setup, less the tree
RMII outputs           0 / 8 ns, 10 pF     20 - 8 - 0.6 = 11.4 ns against 1.4 + 0.46 + 4.2
                                           = 6.1 ns
TDM inputs             0 / 4 ns, core      8.47 - 4 - 0.25 = 4.2 ns into the first
                                           synchronizer stage, at 125 MHz
                                           8.0 - 4 - 0.24 = 3.76 ns
``tdm_dout``           0 / 4 ns, core      two-cycle setup path: 16.9 - 4 - 0.25 = 12.7 ns
                                           against about 6.5 ns, at 125 MHz
                                           16.0 - 4 - 0.24 = 11.8 ns
JTAG inputs            0 / 40 ns, tck      100 - 40 - 3 = 57 ns
``jtag_tdo``           0 / 40 ns, tck      launched on the falling edge: 50 - 40 - 3 = 7 ns
=====================  ==================  ===================================================

A TDM output can't meet 4 ns in one cycle from the pin: the pad alone takes 4.2 ns into
10 pF and the whole path about 6.5 ns against 4.2 ns. Since each output flop changes only
in the cycle after a detected sampling edge and then holds for at least nine cycles, the
register-to-pad path has a two-cycle setup exception with hold at the launch edge. Each
output flop is the last flop of its scan chain, so no mux follows it.

TDO launched on the falling edge has 7 ns for the TCK pad (0.68 ns), the tree, the
clock-to-output and the pad into 10 pF (4.24 ns). With an ordinary tree of 1.4 ns that is
7.26 ns with OCV, 0.26 ns short. The TDO flop therefore sits beside its pad on its own
early TCK branch of about 0.25 ns, which the 2 ns port-skew allowance of TCK permits, and
``jtag_tdo`` stands next to ``jtag_tck``. The TDM and JTAG inputs have a minimum delay of
0, so each needs about 1.5 ns of hold delay at its first flop.

The output pads' Liberty states limits of about 2 pF and 1.2 ns, below any board load,
although its tables reach 15 pF for the 16 mA pad. The board load stays 10 pF and each
output pad's outside pin is held to its tables' range. The constraints add the bond pad's
own metal, 0.12 pF, to that load, because the pad's net has no routed wire and no
extraction counts it (worked out in the run record of the pad net capacitance).

The 125 MHz grade
-----------------

A trial at 8.0 ns, synthesis and placement of the RTL with the grade's constraints, scan
flops, clock gates, OCV and uncertainty, gave these worst setup slacks at the slow corner
with ideal clocks:

==================  ==========  ==============================================
paths               slack (ns)  worst
==================  ==========  ==============================================
core logic          +0.636      the jitter buffer's ``b_sum``, PTP's ``sum``
SRAM reads          +0.555
MBIST               +0.987
TDM inputs          +1.065
registered outputs  +0.950
SRAM inputs         +1.590
TDM outputs         +5.185
==================  ==========  ==============================================

Core logic keeps more than the 0.3 ns that the grade asks of it before the clock tree,
so the RTL was not changed. With the tree added and nothing else changed, the registered
outputs fell to +0.040 ns and the SRAM reads to +0.421 ns, and timing-driven global
placement had put a buffer on 576 of the 640 ``A_DOUT`` nets. The SRAM reads, the
registered outputs and the TDM inputs therefore have a timing design of their own, below.

Release 2.1 keeps core_clk at least 0.4 ns above its setup requirement at sign-off and
0.3 ns on the filled database. The repairs after the clock tree and at global routing work
to 0.4 ns of setup slack and the timing ECO to 0.3 ns. When they aimed at zero, two
netlists that differed in a few gates of the configuration ring came out of routing at
+0.477 and +0.243 ns, and their recovery at +1.294 and +0.096 ns, because what the
placement left above zero stayed as it was (runs 41 and 42).

SRAM read
~~~~~~~~~

The read stays a one-cycle path, with no two-cycle read and no multicycle path, because
``A_DOUT`` has an arc from every enabled ``A_CLK`` edge and the playout burst reads every
cycle. Each ``A_DOUT`` pin drives its read register's D pin with nothing between, since
the ``A_DOUT`` nets are kept from every layout step's buffers from global placement on. A
read register placed more than 40 um from its pin moves into the rows below it. Global
placement had pulled the template memory's up to 500 um toward their loads.

After the tree, each macro's ``A_CLK`` and ``A_BIST_CLK``, which share one net, move up
the tree to a net of the same polarity with room under Liberty's fanout limit of 8, until
they take ``core_clk`` at least 0.5 ns ahead of the macro's read registers. The read gains
that lead, and the macro's inputs, which have time to spare, give it up. The lead is
stated as at least 0.3 ns at the slow corner, where setup is decided, and at most 1.2 ns
at either corner. ``A_DOUT`` changes 1.76 ns after ``A_CLK`` at the fast corner with the
5% derate, so a lead of 1.2 ns leaves the read registers over 0.4 ns of hold. In the
signed-off layout (run 32) the leads are 0.540 to 0.823 ns at the slow corner and 0.213
to 0.332 ns at the fast one, and sign-off's parasitics give the reads +1.107 ns of setup
and +1.548 ns of hold. The 118 MHz layouts of releases 1.0 and 1.1 were built without
a lead (-0.04 to +0.22 ns at the slow corner, with 576 ``A_DOUT`` nets buffered), and
their reads are timed by sign-off alone.

Registered outputs
~~~~~~~~~~~~~~~~~~

``status[3:0]``, ``ptp_pps`` and ``mclk_ref`` leave from flops beside their pads, as in
release 1.0, with the whole cycle as their budget. At 125 MHz these flops take
``core_clk`` from an early branch. Each group of flops within 300 um of each other, one
for ``mclk_ref`` and ``ptp_pps`` and one for ``status[3:0]``, gets its own chain of
``sg13g2_buf_8`` from the ``core_clk`` pad's net, a buffer about every 700 um, down the
clock pad's column (the channel between the two bank columns) and along the south edge.
In run 29 the clock reached them 1.14 ns (``mclk_ref``, ``ptp_pps``) and 1.49 ns
(``status``) after the clock pin at the slow corner, where the tree's mean was 2.50 ns; in
run 32, whose extraction gives the vias their full resistance, the earliest of them is
reached at 1.16 ns and the tree's mean at 2.61 ns. With 300 um between buffers each buffer
added 0.155 ns, mostly its own delay, so the buffers stand about 700 um apart. In run 32
the outputs keep +1.170 ns (``status[0]``) to +1.523 ns (``ptp_pps``) of setup at the slow
corner. Sign-off's clock check holds registers on
port paths near the clock's mean arrival, so its configurations list these six flops as
clocked apart for pin timing.

The early branch costs each of these flops about 2 ns at its input, so they take no logic
in front of them. ``mclk_ref`` copies ``mclk_level``, a core register on the ordinary tree
that holds the compare with half the period, since the compare behind the phase adders had
left run 37 with +0.251 ns into the pad flop.

TDM inputs
~~~~~~~~~~

The constraints state the board's edges at every input as 0.12 ns at the fastest and 1
ns at the slowest. The fast edge sets the hold delay at the inputs and the slow one
their setup. The hold delay at the TDM inputs is sized for the fast corner's need. Hold
repair adds delay cells there on the wires estimated before routing, a cell at a time
with its margin of 0.1 ns, and that left over a cell more than the margin (+0.38 to
+0.48 ns of hold at sign-off in run 29). The timing ECO therefore trims it on the routed
extraction: on each input's worst hold path it takes the longest delay cells while hold
keeps 0.1 ns and a guard of 0.02 ns at the fast and the slow corner, and the repairs
after it leave those paths alone. In run 32 it took one cell from each input, and
``tdm_din[1]`` keeps six (about 1.3 ns at the fast corner and 3.6 ns at the slow one).
The TDM input flops stay on the ordinary tree, which reaches them about 2.6 ns after the
clock pin at the slow corner and 1.2 ns at the fast one, and no early branch. In run 32
the TDM inputs keep +0.777 ns of setup at the slow corner and +0.158 ns of hold at the
fast one (+0.210 and +0.386 ns in run 29).

Power
-----

The core grid uses TopMetal1 (vertical) and TopMetal2 (horizontal) straps with a ring on
both, Metal1 rails, and Metal5 straps over every SRAM across its Metal4 supply pins. The
core is fed from its six VDD and six VSS pads only. The ring meets the pad ring's supply
bus directly on the west and east sides. Each supply pad of the north and south sides
gets a 20 um strap from its core-side bus to its ring line, on TopMetal2 for the net of
the outer line and on TopMetal1 for the inner one, which crosses the outer line below
it. Without those straps the north and south pads fed the core through the pad ring's
own bus around the corners. TopMetal2 lines wider than 5 um keep 5 um apart where they
run side by side for over 50 um, in the rings too.

Each signal port is drawn on its bond pad's Metal5, within the bond pad's stack from
Metal2 to TopMetal2, so that no signal shape of the top lies above Metal5.

The static drop limit is 2% at 1.25 times the peak power, so the limit at the peak power
itself is 2/1.25 = 1.6%, measured at the typical corner. Peak power is the workload run:
32 channels both ways on both ports with PTP running. A memory test group draws more than
that: up to 67 mW with three macros running, of which 34 mW in the macros, against 44 mW
for the workload, whose macros draw under 1 mW (all eleven macros at once would draw about
86 mW in the macros alone). The drop with each group running is therefore held to the
same 1.6% by its own check on the final netlist.

Test
----

Full scan with six balanced chains, stitched by placement. Scan inputs are
``tdm_din[3:0]``, ``tdm_bclk`` and ``tdm_fsync``; scan outputs are ``tdm_dout[3:0]`` and
``status[1:0]``, whose functional output flops end the chains. A chain changes clock tree
only through a lockup latch, no lockup latch follows a synchronizer's first stage, and no
chain ends on one. Scan
shift through every chain and an MBIST run are simulated on the final netlist. Spare
groups (gates, a mux and a scan flop, inputs tied) make about 1% of instances, with every
site within 200 um of one. Decap fills at least half of the free site area after routing.

Fill
----

Metal fill is part of the finished database. The kit's fill script draws it on Metal1
to TopMetal2, then fill of our own tops up Metal2 to Metal5, because the kit's squares
need a free cell of their whole pitch on a fixed grid and leave the slots between routed
wires nearly empty. Our fill tops up each 100 um tile below 35% to 35%, with rectangles of
1 to 5 um kept 0.42 um from any metal, and enters an SRAM's outline only on Metal5, which
the SRAMs do not draw. The 800 um windows then stay above the kit's 25%. Both keep 2 um
from every clock wire on its own layer and 1 um on the layers above and below, and the
same from the nets of every path within 0.5 ns of failing setup, because fill there costs
insertion delay and slack. The shapes go into the DEF's ``FILLS`` section, and the GDS
streams them from there. The flow times the filled database with the fill as grounded
metal, which counts more capacitance than floating fill does. Activ and GatPoly fill lie
only in the GDS, in the band between the core and the pad cells, since decap covers most
free sites of the core and the technology view has no Activ layer.
