awaji-aoip interface
====================

The chip meets its board through four groups of pins: two RMII ports to the primary
and redundant networks, four TDM8 lanes in each direction to the codecs, a JTAG TAP
through which everything is configured, read back and tested, and a handful of clock,
reset and status pins. This document gives every rule that a testbench can observe at
those pins and registers. How the units achieve it, and why the sizes are what they
are, is in the specification. ``CONTEXTS`` (4 to 12, set at
synthesis) is the number of receive and of transmit stream contexts. Figures that
depend on it are given as formulas and for 8.

The core clock is 125 MHz (8.0 ns) in release 2.0 and 118 MHz (8.4745 ns) in releases 1.0
and 1.1, and a 2.0 part runs at either. Unless stated otherwise a "cycle" is a core clock
cycle, and "65,536 cycles" (524.3 us at 125 MHz, 555.4 us at 118 MHz) is the unit of every
long timer. Times given in microseconds below are for 118 MHz where they come from a
count of cycles.

Pins
----

Signal pads
~~~~~~~~~~~

All inputs are ``sg13g2_IOPadIn`` and all outputs ``sg13g2_IOPadOut16mA``, rated for
the 10 pF board load. No pad is bidirectional or three-state.

====================  ====  ==============  ============================================  ============================
pad                   dir   clock           function                                      in reset
====================  ====  ==============  ============================================  ============================
``core_clk``          in    (125 MHz)       core clock, also the scan clock in test mode  must run
``rmii_ref_clk``      in    (50 MHz)        RMII REF_CLK for both PHYs                    must run
``rst_n``             in    async           chip reset, low active                        low
``test_mode``         in    static          0 in operation, 1 for scan                    0
``scan_en``           in    static          scan shift enable, 0 in operation             0
``jtag_tck``          in    (10 MHz max)    TAP clock                                     may run
``jtag_tms``          in    ``jtag_tck``    TAP mode select, sampled on the rising edge   ignored
``jtag_tdi``          in    ``jtag_tck``    TAP data in, sampled on the rising edge       ignored
``jtag_trst_n``       in    async           TAP reset, low active                         low
``jtag_tdo``          out   ``jtag_tck``    TAP data out, changes on the falling edge,    0
                                            0 outside Shift-IR and Shift-DR
``rmii_a_rxd[1:0]``   in    ``rmii_clk``    port A receive dibit                          ignored
``rmii_a_crs_dv``     in    ``rmii_clk``    port A carrier sense and data valid           ignored
``rmii_a_rx_er``      in    ``rmii_clk``    port A receive error                          ignored
``rmii_a_txd[1:0]``   out   ``rmii_clk``    port A transmit dibit                         00
``rmii_a_tx_en``      out   ``rmii_clk``    port A transmit enable                        0
``rmii_b_*``          both  ``rmii_clk``    the same five signals for port B              as port A
``tdm_bclk``          in    oversampled     TDM bit clock, 12.288 MHz (scan input)        ignored
``tdm_fsync``         in    oversampled     TDM frame sync (scan input)                   ignored
``tdm_din[3:0]``      in    oversampled     TDM input lanes 0 to 3 (scan inputs)          ignored
``tdm_dout[3:0]``     out   ``core_clk``    TDM output lanes 0 to 3 (scan outputs)        0
``mclk_ref``          out   ``core_clk``    48 kHz media clock reference                  0, then high from the second
                                                                                          cycle after release
``ptp_pps``           out   ``core_clk``    high for the first 10 ms of each wallclock    0, then high from the cycle
                                            second                                        after release
``status[0]``         out   ``core_clk``    PTP locked (scan output)                      0
``status[1]``         out   ``core_clk``    at least one receive context synchronized     0
                                            (scan output)
``status[2]``         out   ``core_clk``    memory test done                              0
``status[3]``         out   ``core_clk``    memory test failed (any macro)                0
====================  ====  ==============  ============================================  ============================

"In reset" is the value while the reset that covers the pin is asserted. That is
``rst_n`` for every core output, ``jtag_trst_n`` for ``jtag_tdo``, and for the RMII and TDM
pins also the port soft reset and the datapath reset after a memory test (section
Resets). The RMII outputs change on the rising edge of REF_CLK and are valid 12 ns
after it. The status pins are registered and follow their sources one cycle late.
``status[2]`` and ``status[3]`` keep their value until the next memory test starts or
``rst_n`` is asserted. ``status[1]`` is cleared by the datapath reset as well.

In test mode (``test_mode`` = 1) ``core_clk`` clocks every flop, every reset comes
straight from ``rst_n``, and the six scan chains run from ``tdm_din[3:0]``,
``tdm_bclk`` and ``tdm_fsync`` to ``tdm_dout[3:0]`` and ``status[1:0]``. The rest of
this document assumes ``test_mode`` = 0 and ``scan_en`` = 0.

Supply pads and pad order
~~~~~~~~~~~~~~~~~~~~~~~~~

The 24 supply pads are six each of VDD, VSS (core) and IOVDD, IOVSS (pad ring). Only
the VDD and VSS pads feed the core.

======  ======================================================  ============================
side    pads in order (west and east from north to south,       supply pads
        north and south from west to east)
======  ======================================================  ============================
west    ``rmii_a_txd[1]``, ``rmii_a_txd[0]``,                   IOVDD, VDD, VSS, IOVSS
        ``rmii_a_tx_en``, ``rmii_a_rxd[1]``,
        ``rmii_a_rxd[0]``, ``rmii_a_crs_dv``,
        ``rmii_a_rx_er``, supplies, then the same seven
        for port B
north   ``rmii_ref_clk``, supplies, ``core_clk``, supplies,     2 x (IOVDD, VDD, VSS, IOVSS)
        ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
        ``jtag_tck``, ``jtag_trst_n``
east    ``tdm_bclk``, ``tdm_fsync``, ``tdm_din[0..3]``,         IOVDD, VDD, VSS, IOVSS
        supplies, ``tdm_dout[0..3]``
south   ``rst_n``, ``test_mode``, ``scan_en``, supplies,        2 x (IOVDD, VDD, VSS, IOVSS)
        ``mclk_ref``, ``ptp_pps``, supplies,
        ``status[3..0]``
======  ======================================================  ============================

The sides hold 18, 15, 14 and 17 pads, 64 in all.

TDM lanes
---------

The board is the TDM master. Every frame has eight 32-bit slots (256 BCLK periods at
12.288 MHz, so 48 kHz). The chip and the codec sample on the rising edge of BCLK, and
FSYNC and ``tdm_din`` change on the falling edge. FSYNC is high for one BCLK period,
and the rising edge at which it is first seen high samples slot 0 bit 31 (no bit
delay). Slots carry audio MSB first and left-justified, L24 in bits 31 to 8 and L16 in
bits 31 to 16, with zeros below. Lane b carries channels 8b to 8b+7, slot s being
channel 8b+s.

BCLK, FSYNC and the data inputs are oversampled by the core clock through two
synchronizer stages, so each BCLK phase must last at least two core cycles. The FSYNC
and data values taken at a sampling edge are those at the pins in the core cycle that
saw BCLK rise, so they must be stable for two core cycles on either side of it.

``tdm_dout[b]`` changes only at the core clock edge 3 to 4 cycles after a BCLK rising
edge at the pin and then holds until the same point after the next rising edge. After
the edge that samples bit k of the frame, the lane launches bit k+1, so slot 0 bit 31 of
a frame leaves the output flop 0.8 to 1.8 cycles before its FSYNC rises at the pad and
holds for the codec's whole setup time. The specification's limit on FSYNC at the pad to the
first output bit is 6 cycles.

The TDM side is aligned by the first FSYNC seen while ``G_TDM_ENABLE`` is set. An FSYNC
that arrives at any other bit than expected realigns the frame. When no rising BCLK edge has
been seen for 64 cycles, or ``G_TDM_ENABLE`` is cleared, alignment is lost and every
``tdm_dout`` is 0 until the next FSYNC. The loss of alignment without BCLK is the only
case in which ``tdm_dout`` changes outside a launch cycle. Every FSYNC steps the frame count, which names
the sample period of the frame in both directions (section Frame count).

RMII ports
----------

Both ports are 100 Mb/s RMII with REF_CLK from the board. Inputs are sampled and
outputs launched on the rising edge of REF_CLK. Frames are the Ethernet frame from
destination address to FCS, sent LSB first in dibits.

Receive
~~~~~~~

==========================  ========================================================================
condition                   rule
==========================  ========================================================================
idle line                   After any reset of the port the receiver waits for two samples with
                            CRS_DV low before it looks for a preamble, so a frame under way at
                            release is ignored.
preamble                    With CRS_DV high, dibits 00 are skipped, then the preamble must start
                            with 01 and continue with 01 until the SFD dibit 11. Any other dibit
                            drops the frame, and the receiver waits for an idle line again.
end of frame                A dibit belongs to the frame unless it and the next one both have
                            CRS_DV low, which allows the RMII toggling of CRS_DV at the end.
good frame                  CRC-32 correct, RX_ER never high inside the frame, a whole number of
                            bytes, 64 to 1,522 bytes with the FCS, and room in the frame FIFO.
long frame                  Cut after byte 1,523 and counted as bad.
port enable                 ``G_PORT_ENABLE`` is sampled at the SFD. A frame that starts while the
                            port is disabled is dropped and counted nowhere. A frame already under
                            way when the enable falls completes.
gaps                        Frames with the standard 96-bit inter-frame gap are received back to
                            back on both ports at full rate.
==========================  ========================================================================

Bad frames count in ``rx_errors`` and frames lost to a full frame FIFO in
``rx_overflows`` (section Status). Good frames are then filtered by the parser (section
Receive streams), which drops the rest without counting them.

Transmit
~~~~~~~~

A frame goes out as 31 preamble dibits 01, the SFD dibit 11, the data, zero padding up
to 60 bytes and the FCS. ``tx_en`` is low for at least 48 dibit times (96 bit times)
between frames and for 48 dibit times after the port leaves reset. A port starts a
frame on the wire only with 12 words (48 bytes) or the whole frame buffered, so a frame
never pauses on the wire.

Both ports are fed from one transmit stream (section Transmit streams). Each port takes
or drops a frame whole, at its first word. A port takes a frame if it is meant for that
port, ``G_PORT_ENABLE`` is set and the port is out of reset. Otherwise it drops the
frame and never holds up the other port. A frame that the stream cannot deliver in time
(an underrun, which should never happen) ends with an inverted FCS so that every
receiver drops it.

Configuration access
--------------------

The TAP follows the IEEE 1149.1 state machine. The instruction register has 4 bits
and captures 0001. TDO is driven from a flop on the falling edge of TCK and is 0
whenever the TAP is not in Shift-IR or Shift-DR. Test-Logic-Reset (by ``jtag_trst_n``
or by five TCK with TMS high) selects IDCODE.

===========  ======  ==========================================
instruction  code    data register
===========  ======  ==========================================
IDCODE       0001    IDCODE, 32 bits
CONFIG       0010    configuration ring, 283 + 232 x CONTEXTS
STATUS       0011    status snapshot, 287 + 33 x CONTEXTS
TEMPLATE     0100    template access, 74 bits
MBIST        0101    memory test, 16 bits
BYPASS       1111    1 bit, also selected by every other code
===========  ======  ==========================================

Data registers
~~~~~~~~~~~~~~

Every data register shifts from TDI toward TDO with bit 0 nearest TDO, so a host
sends and receives bit 0 first.

==========  ======================  ================================  ========================================
register    bits                    Capture-DR                        Update-DR
==========  ======================  ================================  ========================================
BYPASS      [0]                     0                                 nothing
IDCODE      [31:0] 0x1AE67001       the value                         nothing
            (version 1, part
            AE67, no maker code)
CONFIG      the ring (section       loads nothing, so a scan reads    all core registers load from the shift
            Configuration           back what was last shifted in     stages in one core cycle
            registers)
STATUS      [0] ready,              ready, and the snapshot when      requests a new snapshot
            [S_WIDTH:1] snapshot    ready is 1 (otherwise the stages
                                    keep their contents)
TEMPLATE    [0] ready,              ready, and ``data`` when ready    starts one access with ``write``,
            [64:1] ``data``,        is 1 (the word read or written    ``address`` and ``data``
            [72:65] ``address``,    by the last access)
            [73] ``write``
MBIST       in: [0] start,          [0] 1, [1] done, [2] busy,        starts a run of ``group`` if bit 0 is 1
            [3:1] ``group``,        [4:3] 0, [15:5] fail, one bit     and at least one bit was shifted since
            [15:4] unused           per macro                         Capture-DR
==========  ======================  ================================  ========================================

A snapshot is also requested at Update-IR whenever STATUS is selected. Every value in
one snapshot is taken in the same core cycle. A snapshot requested while one is under
way waits and runs after it (one deep).

Every TEMPLATE scan that is not ignored ends in an access, because Update-DR cannot be
avoided. A scan that only collects a result should shift in a harmless read. A scan
from Capture-DR to Update-DR without shifting repeats the previous access.

An MBIST start is ignored while a run is busy and for groups 5 to 7. The fail bits
and done stay until the next start and are cleared by ``rst_n``. Macro indices are
0 to 3 for jitter banks 0 to 3, 4 to 7 for transmit banks 0 to 3, 8 for the template
memory, 9 and 10 for the frame FIFOs of ports A and B.

Transfers and idle time
~~~~~~~~~~~~~~~~~~~~~~~

CONFIG updates, STATUS snapshots, TEMPLATE accesses and MBIST starts cross to the core
clock through a four-phase request and acknowledge. The transfer holds the TCK side
for about five TCK periods at 10 MHz, longer for a template access that waits for the
packetizer (section Where requests meet).

A CONFIG, TEMPLATE or MBIST scan whose Capture-DR comes while that register's previous
transfer is still running is ignored whole. Nothing shifts (TDO repeats one bit), and
its Update-DR does nothing. TEMPLATE and MBIST then capture 0 in bit 0, which tells the
host to repeat the scan. A STATUS scan is never ignored, but it captures ready = 0 and
stale contents while its snapshot is under way. A host therefore spends at least
8 TCK periods in Run-Test/Idle after an Update-DR of CONFIG, TEMPLATE or MBIST, and
after an Update-IR or Update-DR of STATUS, before the next Capture-DR of the same
register. It polls ready for TEMPLATE and STATUS results. The four registers have
separate transfers, so scans of different registers need no idle time between them.

Configuration registers
-----------------------

Ring
~~~~

The configuration ring is one shift register of N = 283 + 232 x CONTEXTS bits (2,139
at 8), a global segment of 283 bits, one receive segment of 211 bits per context and
one transmit segment of 21 bits per context, in this order from the TDO end:

=====================  ==============================================
segment                ring bits
=====================  ==============================================
global                 0 to 282
receive context c      283 + 211c to 283 + 211c + 210
transmit context c     283 + 211 x CONTEXTS + 21c, 21 bits up
=====================  ==============================================

A field at offset k of a segment sits at the segment's first ring bit plus k. At 8
contexts the transmit segments start at ring bit 1,971. A host writes the whole ring
in every CONFIG scan, exactly N bits, while the previous stage contents come out in the
same order. A shorter or longer scan loads a shifted vector.

Every core register is 0 after ``rst_n``, so the chip comes up with both ports
disabled, TDM, PTP and IGMP off and every context disabled. Neither
``jtag_trst_n`` nor a memory test changes the core registers. The shift stages have no
reset and hold unknown values until the first full scan.

Addresses are stored with their first byte on the wire in the top bits, so a MAC field
has its first byte in bits 47 to 40 and 239.69.1.10 is 0xEF45010A.

Global segment
~~~~~~~~~~~~~~

======================== ======= ===== ==============================================================
field                    bits    width meaning, units and range
======================== ======= ===== ==============================================================
``G_PORT_ENABLE``        1:0     2     bit 0 port A, bit 1 port B. A disabled port receives nothing,
                                       drops every transmit frame and runs no PTP exchange.
``G_PORT_RESET``         3:2     2     bit 0 port A, bit 1 port B. The port is held in reset while
                                       the bit is set (section Resets).
``G_MAC_A``              51:4    48    port A MAC address (receive filter, Delay_Resp identity)
``G_MAC_B``              99:52   48    port B MAC address
``G_IP_A``               131:100 32    port A IPv4 address (unicast PTP destination)
``G_IP_B``               163:132 32    port B IPv4 address
``G_TDM_ENABLE``         164     1     TDM lanes in use (alignment, playout and capture)
``G_PTP_ENABLE``         165     1     PTP slave on
``G_PTP_PORT_MODE``      167:166 2     0 prefer A, 1 prefer B, 2 only A, 3 only B
``G_PTP_DOMAIN``         175:168 8     PTP domainNumber accepted and expected in the templates
``G_PTP_LOSS_TIMEOUT``   183:176 8     port loss timeout, units of 65,536 cycles, 0 to 255
``G_PTP_DELAY_INTERVAL`` 191:184 8     Delay_Req spacing, units of 65,536 cycles, 0 to 255
``G_PTP_STEP_THRESHOLD`` 223:192 32    offset in ns above which the wallclock is set, not slewed
                                       (above 0 for the servo to act)
``G_PTP_KP_SHIFT``       228:224 5     proportional gain, P = abs(offset) x 2^(12 - KP), 0 to 31
``G_PTP_KI_SHIFT``       233:229 5     integral gain, the same form with KI, 0 to 31
``G_NOMINAL_RATE``       265:234 32    core clock period in ns, 4.28 fixed point
                                       (2^28 x 10^9 / f, 0x80000000 at 125 MHz,
                                       0x8797DD4A at 118 MHz)
``G_IGMP_ENABLE``        266     1     IGMP membership reports on
``G_IGMP_INTERVAL``      282:267 16    report interval, units of 65,536 cycles (0 sends only the
                                       round at enable)
======================== ======= ===== ==============================================================

The servo's P and I terms are in units of 2^-28 ns per cycle. P is clamped to 2^23 - 1.
Each measurement adds sign(offset) x abs(offset) x 2^(12 - KI), clamped to 2^23 - 1, to I,
which is held within -2^23 to 2^23 - 1 and is 0 after every set and while PTP is disabled.
The loop gain per Sync interval of S cycles is S / 2^(16 + KP), so KP near
log2(S) - 16 and KI near KP + 2 are a good start (KP = 8 and KI = 10 for eight Syncs
a second).

Receive context segment
~~~~~~~~~~~~~~~~~~~~~~~

===================== ======= ===== ================================================================
field                 bits    width meaning, units and range
===================== ======= ===== ================================================================
``R_ENABLE``          0       1     context in use
``R_PORTS``           2:1     2     bit 0 accept on port A, bit 1 on port B
``R_L24``             3       1     1 L24, 0 L16
``R_FIRST_CHANNEL``   8:4     5     first TDM output channel, even, 0 to 30
``R_CHANNELS``        14:9    6     channels in the stream, 1 to 32, with first + channels at most
                                    32 (0 never matches)
``R_RESYNC_COUNT``    18:15   4     packets in a row outside the window before a resynchronization,
                                    1 to 15 (0 never resynchronizes)
``R_OFFSET``          50:19   32    context offset O in sample periods (section Receive streams)
``R_DST_A``           82:51   32    IPv4 destination on port A (also the IGMP group on A)
``R_SRC_A``           114:83  32    IPv4 source on port A
``R_UDP_A``           130:115 16    UDP destination port on port A
``R_DST_B``           162:131 32    IPv4 destination on port B (also the IGMP group on B)
``R_SRC_B``           194:163 32    IPv4 source on port B
``R_UDP_B``           210:195 16    UDP destination port on port B
===================== ======= ===== ================================================================

Transmit context segment
~~~~~~~~~~~~~~~~~~~~~~~~

===================== ======= ===== ================================================================
field                 bits    width meaning, units and range
===================== ======= ===== ================================================================
``T_ENABLE``          0       1     context in use
``T_PORTS``           2:1     2     bit 0 send on port A, bit 1 on port B
``T_L24``             3       1     1 L24, 0 L16
``T_FIRST_CHANNEL``   8:4     5     first TDM input channel, even, 0 to 30
``T_CHANNELS``        14:9    6     channels, 1 to 32, with first + channels at most 32
``T_PERIODS``         20:15   6     sample periods per packet, 1 to 48, with periods x channels x
                                    sample bytes at most 1,460 so the frame stays within 1,514 bytes
===================== ======= ===== ================================================================

The fields of a context should change only while it is disabled. An update may set
``R_ENABLE`` or ``T_ENABLE`` together with new fields, provided the context was disabled
before that update (section Where requests meet says what happens otherwise).

Status
------

The STATUS register holds the snapshot above its ready bit, so snapshot bit k is
register bit k + 1. S_WIDTH = 286 + 33 x CONTEXTS (550 at 8). The fields of receive
context c start at snapshot bit B = 286 + 33c.

=========================== ========= ===== =========================================================
field                       snapshot  width meaning
                            bits
=========================== ========= ===== =========================================================
``S_PORT_RX_FRAMES``        15:0,     16    good frames committed to the frame FIFO, port A then
                            31:16           port B, wraps
``S_PORT_RX_ERRORS``        47:32,    16    bad frames (CRC, RX_ER, length, odd bits) and frames
                            63:48           abandoned by a new frame, wraps
``S_PORT_RX_OVERFLOWS``     71:64,    8     frames lost to a full frame FIFO, wraps
                            79:72
``S_PORT_TX_FRAMES``        95:80,    16    frames sent with a good FCS, wraps
                            111:96
``S_PTP_LOCKED``            112       1     PTP locked, as ``status[0]``
``S_PTP_PORT``              113       1     port that drives the servo, 0 A, 1 B
``S_PTP_OFFSET``            145:114   32    last measured offset on that port, signed ns, positive
                                            when the local clock is ahead
``S_PTP_DELAY_A``           177:146   32    mean path delay on port A, signed ns
``S_PTP_DELAY_B``           209:178   32    mean path delay on port B, signed ns
``S_FRAME_COUNT``           241:210   32    frame count (the TDM frame's sample period)
``S_MEDIA_COUNT``           273:242   32    media count (RTP sample count from the wallclock)
``S_MBIST_DONE``            274       1     memory test done
``S_MBIST_FAIL``            285:275   11    memory test failures, one bit per macro index
``SC_SYNCED``               B         1     context c synchronized (a packet accepted since enable or
                                            the last resynchronization)
``SC_ACCEPTED``             B+16:B+1  16    packets accepted by context c, saturates
``SC_LATE``                 B+24:B+17 8     packets whose first period was outside the window,
                                            saturates
``SC_DUPLICATES``           B+32:B+25 8     copies dropped by the merge, saturates
=========================== ========= ===== =========================================================

The port counters are cleared while their port is in reset (soft reset, datapath reset
or ``rst_n``). The context counters are cleared by the datapath reset and ``rst_n`` and
keep their values while the context is disabled.

Templates
---------

Every frame the chip sends is built from a header template that the host writes
through TEMPLATE. The template memory has 256 words of 64 bits. A template holds the
frame from its first byte, eight bytes a word, with byte 8k+j of the frame in bits
63 - 8j down to 56 - 8j of word k.

=================== =========================================================================
address             contents
=================== =========================================================================
16c + 0 to 6        audio header of transmit context c for port A (54 bytes)
16c + 7             next RTP sequence number of context c in bits 15:0, kept by the chip
16c + 8 to 14       audio header of transmit context c for port B
192 + 16p + 0 to 10 Delay_Req frame for port p (86 bytes), p = 0 for A and 1 for B
224 + 8p + 0 to 5   IGMPv2 report frame for port p (46 bytes)
=================== =========================================================================

The remaining words are unused. The chip only reads the templates and, for the
sequence word, writes back. A memory test erases the template memory (groups 2 and 4),
including the sequence words, so the host rewrites every template after such a run and
before it enables transmit contexts, PTP or IGMP again.

Audio header
~~~~~~~~~~~~

The audio header is Ethernet, IPv4 without options, UDP and a 12-byte RTP header. The
two ports' templates may differ in any kept field (addresses in particular), but both
have this layout.

=========== =============================== ==================================================
bytes       field                           source
=========== =============================== ==================================================
0 to 11     destination and source MAC      template
12 to 13    EtherType 0x0800                template
14          version and IHL, 0x45           template (IHL must be 5)
15          DSCP and ECN                    template
16 to 17    IPv4 total length               chip, 40 + payload bytes
18 to 21    identification, flags, fragment template (constant, DF set advised)
22 to 23    TTL, protocol 17                template
24 to 25    IPv4 header checksum            chip, per port
26 to 33    source and destination IPv4     template
34 to 37    UDP source and destination port template
38 to 39    UDP length                      chip, 20 + payload bytes
40 to 41    UDP checksum                    chip, always 0
42          V=2, P=0, X=0, CC=0 (0x80)      template
43          marker and payload type         template
44 to 45    RTP sequence number             chip
46 to 49    RTP timestamp                   chip
50 to 53    SSRC                            template
=========== =============================== ==================================================

The sequence number starts at 0 for the first packet after the context is enabled or
after a datapath reset, and goes up by one per packet sent. The number stored at
16c + 7 is the one the next packet will carry, so a host can write it to set the
sequence of the following packets (the first packet after an enable still carries 0).
A packet that no enabled port takes uses no number.

Delay_Req
~~~~~~~~~

The Delay_Req template is the whole 86-byte frame, and the chip writes only the
sequenceId. The host fills in every other field, including a valid IPv4 checksum.

=========== ================================================ ===========
bytes       field                                            source
=========== ================================================ ===========
0 to 5      01:00:5E:00:01:81                                template
6 to 11     port MAC                                         template
12 to 33    IPv4 header to 224.0.1.129, total length 72,     template
            protocol 17, valid checksum
34 to 41    UDP 319 to 319, length 52, checksum 0            template
42 to 43    messageType 1, versionPTP 2                      template
44 to 47    messageLength 44, ``G_PTP_DOMAIN``, reserved     template
48 to 61    flags, correctionField 0, reserved               template
62 to 71    sourcePortIdentity, the port MAC's EUI-64        template
            (MAC bytes 0 to 2, FF, FE, MAC bytes 3 to 5) and
            portNumber 1
72 to 73    sequenceId                                       chip
74 to 75    controlField 1, logMessageInterval 0x7F          template
76 to 85    originTimestamp 0                                template
=========== ================================================ ===========

The sourcePortIdentity must be exactly that identity, because the slave accepts a
Delay_Resp only when its requestingPortIdentity matches it.

IGMP report
~~~~~~~~~~~

The IGMP template is a 46-byte IGMPv2 membership report with the Router Alert option.
The chip fills in the group in every place it appears, and both checksums.

=========== ================================================ ==========================
bytes       field                                            source
=========== ================================================ ==========================
0 to 5      01:00:5E and the low 23 bits of the group        chip
6 to 13     port MAC, EtherType 0x0800                       template
14 to 15    0x46 (IHL 6), type of service                    template
16 to 23    total length 32, identification, flags, TTL 1,   template
            protocol 2
24 to 25    IPv4 header checksum                             chip
26 to 29    port IPv4 address                                template
30 to 33    destination, the group                           chip
34 to 37    Router Alert 0x94040000                          template
38 to 39    type 0x16, max response time 0                   template
40 to 41    IGMP checksum                                    chip
42 to 45    group address                                    chip
=========== ================================================ ==========================

The MACs pad the IGMP report to 60 bytes.

Receive streams
---------------

Frame filter
~~~~~~~~~~~~

The parser takes good frames from the two ports' frame FIFOs in turn, one frame at a
time, and keeps a frame only if every check below passes. It drops the rest silently.

* The destination MAC is the port's own, broadcast, or any IPv4 multicast address
  (01:00:5E). VLAN-tagged frames are dropped.
* Frame byte 14 (IPv4 version and IHL) is 0x45, the MF flag and fragment offset are 0, the protocol is UDP,
  and the header checksum is correct. DF, the total length and the UDP checksum are not
  checked.
* The UDP length is under 2,048 and fits in the frame.
* A PTP frame has UDP destination port 319 (Sync) or 320 (Follow_Up, Delay_Resp), IPv4
  destination 224.0.1.129 or the port's own address, versionPTP 2 in its low nibble,
  domainNumber equal to ``G_PTP_DOMAIN``, and a UDP length of at least 52 (62 for
  Delay_Resp). Other message types are dropped.
* Any other frame must match a receive context and carry RTP version 2 without the
  padding bit, with a UDP length of at least 20. CSRCs and a header extension of up to
  511 words are skipped. Marker, payload type and SSRC are ignored.

Context match
~~~~~~~~~~~~~

A packet matches context c on port p when the context is enabled, accepts port p, has
``R_CHANNELS`` above 0, and the packet's IPv4 source, IPv4 destination and UDP
destination port equal the context's fields for port p. The lowest-numbered matching
context takes the packet. The payload is read one period after another, each period
holding ``R_CHANNELS`` samples of 2 (L16) or 3 (L24) bytes, big-endian, for channels
``R_FIRST_CHANNEL`` upward. A trailing partial period is ignored.

Merge and window
~~~~~~~~~~~~~~~~

The sequence number only drops duplicates. Each context keeps its last sequence number
and a record of which of the 15 numbers before it have been seen. A packet with the
last number, or with one of those 15 already seen, is dropped and counted in
``SC_DUPLICATES``. Every other packet goes on to the window, and sequence numbers never
reject a packet otherwise. The first packet after enable or a resynchronization sets
the last number. A packet accepted 1 to 32,767 ahead becomes the last.

A sample with RTP timestamp T plays in period Q = T + A + O, where O is ``R_OFFSET``
and A is the context's timestamp adjustment (0 until a resynchronization). O is the
playout delay D in periods plus the sender's media count minus its RTP timestamp, both
modulo 2^32. For a sender whose RTP timestamp equals its media count, O = D. The play
position P is the next period whose playout burst has not started. A sample is written
only if

    0 <= Q - P < 128     (32-bit modular difference)

checked in the cycle of the write. The burst for period F + 1 starts when slot 7 of
frame F begins to leave (about 300 cycles before the FSYNC of F + 1), and P steps in
that cycle. So a sample of period Q must arrive before slot 7 of frame Q - 1, and D
must cover the packet time plus the network delay while staying below 128. A packet's
samples are checked and written at most 1,552 cycles after the last dibit of its frame at
the RMII pins, so the frame must end 1,552 cycles before slot 7 of frame Q - 1 begins to
leave.

The packet as a whole is judged by its first period. If that lies inside the window,
the packet is accepted (``SC_ACCEPTED``) and the context counts as synchronized. If it
lies outside, the packet counts in ``SC_LATE`` and towards a resynchronization. A packet
whose first period is late is still written where its later periods fall inside the
window. One whose first period is early (128 or more ahead) is dropped. The merge
records an accepted packet and a late one, so their copies from the other network are
dropped as duplicates. It does not record an early packet, so that packet's copy counts
towards a resynchronization as well.

A period is marked valid only when all of its samples from one packet were written, so
a period with any sample refused plays silence on all of the context's channels.

Resynchronization
~~~~~~~~~~~~~~~~~

When ``R_RESYNC_COUNT`` packets in a row have their first period outside the window,
the last of them is dropped and the context resynchronizes. A is set so that this
packet's first period lands 64 periods ahead of P, and the context's valid map,
merge state and synchronized flag are cleared. The next packet in the new window is
accepted normally. A count of 0 never resynchronizes. Disabling a context clears A,
the merge state and the valid map as well.

The playout delay must exceed the largest network delay on either port. Otherwise a
copy that arrives after its period has played can, once a resynchronization has
cleared the merge state, be accepted again and replay up to 64 periods plus its
lateness.

Playout
~~~~~~~

Once a frame, when slot 7 of frame F begins to leave, each context's valid bit for
period F + 1 is looked up and consumed, and the 32 samples of F + 1 are fetched for the
next frame. A context owns the channel pairs that hold its channels, from
``R_FIRST_CHANNEL`` / 2 to (``R_FIRST_CHANNEL`` + ``R_CHANNELS`` + 1) / 2 - 1. A pair
plays the stored samples when its owning context is enabled and had the period's bit
set, and silence (0) otherwise. A pair that no enabled context owns plays silence, and
for overlapping contexts the lowest-numbered one owns the pair. A context with an odd
number of channels writes zeros to the partner of its last channel, so that channel is
silent.

The outputs are also silent before the first alignment, while ``G_TDM_ENABLE`` is 0,
in the frame that starts at a frame count reload or a realignment, and until a complete
fetch has been made after any of these. In that silent frame only slot 0 bit 31, which
leaves before the reload is known, may still carry the previous buffer's bit.

Frame count
~~~~~~~~~~~

At every FSYNC the frame count steps by one. It is loaded from the media count instead
(a reload) at the first FSYNC after alignment, at an FSYNC that realigns the frame, and
when the stepped count would be more than one period from the media count, which
happens after every wallclock set. At a reload P is set to the new count plus 1, every
receive valid map is cleared, every partly filled transmit packet is discarded and the
frame that starts there plays silence. A reload that comes while an audio packet is being
sent also holds the transmit capture (section Capture and packet timing).

Transmit streams
----------------

Capture and packet timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The sample of slot s on lane b of frame F is stored for period F. A transmit context
starts its first packet, at period S, with the first FSYNC after it is enabled or after a
memory test, with the FSYNC of a reload, or with the first FSYNC after a capture hold
(below). Each packet covers ``T_PERIODS`` = N consecutive periods S to S + N - 1, the
next one starting at S + N. A packet becomes due at the FSYNC of period S + N and is
sent as soon as the transmit stream is free. It carries RTP timestamp S, the full 32-bit
frame count of its first period.

The payload is period after period, each with channels ``T_FIRST_CHANNEL`` upward,
each sample big-endian from slot bits 31 to 8 (L24) or 31 to 16 (L16). A context may
hold at most three due packets. A fourth drops the oldest, and so does the FSYNC of
period S + 127 for a due packet that starts at period S, since the transmit banks hold
128 periods. That age limit acts only from N = 32. Disabling a context discards
its due packets. A packet that the stream has already taken completes.

A reload discards the packet being filled and those due but not started. A packet
already being sent completes with its own samples. Its payload is read from the transmit
banks while it is sent, and a reload can move the count back onto periods it has not read
yet. So when a reload comes while an audio packet is being sent (from the moment the
transmit stream takes it until its last sample pair has been read), the capture is held:

* From the reload's FSYNC until two core cycles after the packetizer reads that packet's
  last sample pair from the banks, no slot is written to the transmit banks.
* Every context starts its first packet after the reload at the first FSYNC after the
  hold has ended, instead of at the reload frame. The frames that start during the hold
  are in no packet.

For example, a reload that falls while six periods of a 32-channel L24 packet (576
bytes) are still unread holds the capture for about 43 us, over the reload frame and
the two after it, and the contexts start again at the third FSYNC after the reload.

The last sample pair is read less than 10 us before ``tx_en`` falls at the end of the
packet on each port that sends it (the MAC's 16-word buffer, the words in the
packetizer, the FCS and, for a frame not yet on the wire, the end of the frame before
it, the gap and the preamble). Timed from the pins, the first packet after such a
reload therefore starts at the first FSYNC after the end of the packet being sent, or
at the last FSYNC before that end if that FSYNC came less than 10 us before it. A
reload while no audio packet is being sent starts every context at the frame that
begins at the reload.

Transmit stream
~~~~~~~~~~~~~~~

One transmit stream carries every frame, one at a time and never interrupted. When it
is free it starts, in this order of priority, a Delay_Req for port A, a Delay_Req for
port B, a pending IGMP report, and the next due audio packet, taking the transmit
contexts in round robin. An audio packet goes to the ports in ``T_PORTS`` that are
enabled, each with its own header and the same payload. A Delay_Req goes only to its
own port and an IGMP report only to the port of its round.

IGMP reports
~~~~~~~~~~~~

A report round starts when ``G_IGMP_ENABLE`` is set and then every
``G_IGMP_INTERVAL`` x 65,536 cycles while it stays set. A round covers port A and then
port B, skipping a disabled port. On each port it sends one report for 224.0.1.129 and
then one for each enabled receive context in ascending order that accepts the port and
whose destination for that port is multicast (224.0.0.0/4).

Time base
---------

PTP messages
~~~~~~~~~~~~

The slave runs the PTPv2 two-step end-to-end delay mechanism on each enabled port
while ``G_PTP_ENABLE`` is set. It has no best master selection, so every Sync in the
configured domain is used and the network must carry one master per domain. A Sync
without the two-step flag is used with its own origin timestamp.

=================  =====================================================================
message            accepted when
=================  =====================================================================
Sync               on UDP port 319. It replaces any Sync of that port still
                   awaiting its Follow_Up.
Follow_Up          on UDP port 320, on the same port, with the sequenceId of that port's
                   last two-step Sync
Delay_Resp         on UDP port 320, on the same port, with the sequenceId of that port's
                   last Delay_Req and the port's own requestingPortIdentity
=================  =====================================================================

Corrections of Sync, Follow_Up and Delay_Resp are applied in whole nanoseconds and
clamped to about 0.5 s. Ingress and egress times refer to the instant the last SFD
dibit is at the RMII pins.

Delay_Req timing
~~~~~~~~~~~~~~~~

Each enabled port keeps its own exchange and path delay. The first Sync on a port after
its previous Delay_Req starts a timer, and the next Delay_Req for that port is raised
between (I - 1) and I x 65,536 cycles later, where I is ``G_PTP_DELAY_INTERVAL`` (at
once for I = 0). No new Delay_Req is raised while the previous one's egress time is
outstanding. The sequenceId comes from one counter for both ports that starts at 0 and
steps with every Delay_Req that the transmit stream takes, including one that its port
then drops or cuts. A request that is withdrawn (port disabled or reset, PTP disabled, or
a master step) in the very cycle that the stream takes it does not step the counter. A
Delay_Req dropped by its port (disabled or in reset) is abandoned and the next Sync starts
the timer again.

While a port's enable bit is clear, its ``G_PORT_RESET`` bit is set or the datapath reset
at the end of a memory test holds the ports, the port's Delay_Req state is idle. A
request raised, taken by a MAC, or waiting for its egress time or its Delay_Resp is
forgotten, including one that the MAC lost to the reset before its SFD without any
report. After the release the first Sync on the port starts the timer again, so the port
sends its next Delay_Req within one Sync interval plus I x 65,536 cycles. The other
port's exchange and the servo on the selected port are not affected.

The mean path delay of a port is set by its first measurement and then moves a quarter
of the way to each new one. A delay sample of 2^28 ns (0.268 s) or more, or below
-2^28 ns, is ignored. The mean path delay starts over after every wallclock set.

Servo, port selection and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One port drives the servo (``S_PTP_PORT``). In modes 2 and 3 it is always A or B. In
modes 0 and 1 the preferred port drives it, the other port takes over when the
preferred one has completed no Sync and Follow_Up pair for
``G_PTP_LOSS_TIMEOUT`` x 65,536 cycles (a port expires between T and T + 1 units after
its last pair) while the other has not expired, and the preferred port takes back over
at its next completed pair. At start the first port to complete a pair drives the
servo. After a switch the new port's own path delay is used.

The wallclock (seconds, nanoseconds, 28-bit fraction) advances every cycle by the rate,
which is ``G_NOMINAL_RATE`` until the first set. It is set to the master's time at the
first measurement after PTP is enabled, whenever abs(offset) exceeds
``G_PTP_STEP_THRESHOLD``, and when the offset is beyond 2 s. Otherwise the PI servo
trims the rate to nominal - sign(offset) x P - I.

A measurement is one Sync and Follow_Up pair on the servo port, taken with the port's
mean path delay. A pair before the port's first delay sample is no measurement. A delay
sample pairs that Sync with the port's last Delay_Resp, so after a step of the master's
time the first Sync can pair with an exchange from before the step. A step of 104 us
then gives an 18 us path delay on a 5 us path, and a set
13 us ahead. The slave therefore takes no set from a measurement whose offset exceeds
the threshold once a set has been made (a master step). It drops the path delay of both
ports, their waiting Delay_Resp differences and their Delay_Req exchanges, and the next
measurement on the servo port decides again. It comes at the first Sync and Follow_Up
pair that finds the Delay_Resp of an exchange started after the drop, whose delay
sample is then the port's first. A set or a servo update from that measurement ends
the wait, so only one measurement is ever passed over.

A set puts the wallclock within 100 ns of the master's time. The timestamps are taken
to one core cycle at the pins, so one Sync and one Delay_Req exchange can be off by
three cycles (25 ns) together, and the rest allows for a rate error of up to 200 ppm
over the time from the Sync to the load. The bound holds when the path delay is
constant across the Sync and the exchange used, and the Follow_Up arrives within
300 us of its Sync. ``mclk_ref`` then rises within 100 ns of the master's 48 kHz grid,
after the fixed delay of the media count (two core cycles) and one more core cycle to
the output flop.

``status[0]`` and ``S_PTP_LOCKED`` are 1 while PTP is enabled, a set has been made,
the servo port has not expired, and the last measurement on it, made after at least two
rate updates since the last set (the third measurement after a set at the earliest), had
abs(offset) under 1,000 ns. Lock drops at a set, at an
offset of 1 us or more, at expiry of the servo port and when PTP is disabled. Disabling
PTP also restores the nominal rate and clears the pending messages, while the wallclock
runs on. Enabling it again sets the wallclock at the first measurement.

Media count, mclk_ref and ptp_pps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The media count is floor(wallclock x 48,000 / 10^9) modulo 2^32, two cycles behind the
wallclock and exact with no long-term drift. At a wallclock set it stops for 21 cycles
and is then loaded from the new time. ``mclk_ref`` is high while the media count's phase
lies in the first half of its period, so it rises one core cycle after the count steps
and falls half a media period (10.4 us) later, and with PTP locked its rising edges sit on
the master's 48 kHz grid. At a wallclock set it keeps its level until the count is loaded
and then takes the level of the loaded phase, so the high or low time that spans a set
can be shorter or longer. ``ptp_pps`` is high while the wallclock's
nanoseconds are below 10,000,000, whether or not PTP is locked.

After ``rst_n`` the wallclock and the media count are 0 and stand still until
``G_NOMINAL_RATE`` is written. ``ptp_pps`` is then high from the cycle after release and
``mclk_ref`` from the second, until the clock has run 10 ms and 10.4 us.

Memory test
-----------

A start through MBIST tests one group of at most three macros, or all four groups in
turn, with March C- at the core clock. The run holds the core, waits 65,536 cycles for
the units to drain, tests each group (about 5,125 cycles each), resets the datapath for
4 cycles and then releases the core and sets done. A one-group run takes about
70,700 cycles (0.60 ms) and group 4 about 86,000 cycles (0.73 ms).

The request of a start rises at the TCK rising edge that ends Update-DR and reaches the
core through a two-stage synchronizer. The run starts at the sixth core clock edge after
that TCK edge, or at the seventh when the TCK edge falls within the setup and hold
window of the synchronizer's first stage. At that edge the core is held and done is
cleared, and the fail bits are cleared one edge later. So ``status[2]`` falls at the
seventh core edge after the TCK edge and ``status[3]`` at the eighth, each one edge
later in the case above. At 125 MHz the seventh edge comes 48 to 56 ns after the TCK
edge.

=======  =============================================
group    macros (indices)
=======  =============================================
0        jitter banks 0, 1, 2 (0 to 2)
1        jitter bank 3, transmit banks 0, 1 (3 to 5)
2        transmit banks 2, 3, template memory (6 to 8)
3        frame FIFOs A and B (9, 10)
4        groups 0 to 3 in turn
=======  =============================================

A start clears every fail bit and done. A fail bit is set when its macro reads back a
wrong word. Every tested macro is left all zero. While the core is held, no new frame
is received or sent, the parser and the packetizer finish the frame under way, and the
transmit queues are discarded. ``tdm_dout`` carries no defined audio from the end of
the drain until done. The configuration is kept, so ports, streams, PTP and IGMP resume
after the run as configured. The host disables transmit contexts, PTP and IGMP before a
start that covers group 2 or 4 and rewrites the templates before enabling them again,
since the chip would otherwise send frames built from empty templates.

Resets
------

Assertion is asynchronous. Each clock domain leaves reset two edges of its own clock
after the reset is removed, so the minimum lengths below cover release, and every
clock must run at release.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - minimum length
     - clears
     - first cycles after release
   * - ``rst_n``
     - 200 ns (10 REF_CLK periods)
     - The core, the datapath, both ports, every configuration register (to 0), the
       wallclock, the media count and the MBIST results. The TAP and the TCK-side
       stages keep their state, but for the acknowledge synchronizer of each transfer.
     - A transfer that the TCK side still holds, even one that the core acknowledged
       before the reset, is taken as new and completed, so no CONFIG update or MBIST
       start is lost. Each receiver waits for an idle line and each transmitter
       sends 48 idle dibits first.
   * - ``jtag_trst_n``
     - 200 ns (2 TCK periods)
     - The TAP (Test-Logic-Reset, IDCODE), BYPASS, IDCODE, the STATUS stage, both ready
       bits, the MBIST start and result stages, and the TCK side of every transfer. The
       CONFIG stages, the TEMPLATE fields and the MBIST group bits keep their contents,
       and the core keeps its registers.
     - The TAP ignores the first two rising TCK edges after ``jtag_trst_n`` rises and
       moves on the third, so TMS stays high for two edges. The transfers count as busy
       for those edges.
   * - port soft reset (``G_PORT_RESET``)
     - one configuration update (the bit set in one update and cleared in a later one)
     - That port's MAC on both clocks, its CDC FIFOs, its counters, its side of the
       frame FIFO and its Delay_Req state. The other port and the transmit stream run
       on.
     - The port leaves reset two edges of each clock after the update that clears the
       bit. A frame offered in its first core cycle is dropped. The receiver waits for
       an idle line and the transmitter sends 48 idle dibits first.
   * - datapath reset
     - 4 cycles, at the end of every memory test
     - Parser, jitter buffer (valid maps, merge state, A, context counters), playout,
       TDM input, packetizer, frame FIFOs, both ports and their Delay_Req state. The
       configuration, the rest of the PTP slave, the wallclock, the media count and the
       MBIST results stay.
     - TDM realigns at the next FSYNC with a reload. Each transmit context restarts at
       sequence number 0. The ports behave as after a soft reset.

A reset of one side of a transfer never loads stale data and never loses an update.
``rst_n`` alone leaves a pending request on the TCK side, which the core takes after
release. ``jtag_trst_n`` alone withdraws the request. An update that the core has
already taken (from about three core cycles after Update-DR) completes, and one it has
not yet taken is cancelled, so the core registers hold either the old or the new
vector and are never cleared or mixed. No port or handshake accepts a transfer while
the logic behind it is in reset. A port in reset drops transmit frames at their first
word without holding the stream, and the frame FIFO shows no frame to the parser.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - Parser sample write and playout burst on a jitter bank
     - The burst goes first. Sample writes wait in the burst's first cycle and its four
       read cycles, and in a reload cycle and the two after it. A waiting sample is
       judged against P when it is finally written.
   * - Set and clear of one valid bit
     - They never fall in the same cycle, because sets wait out the burst's first cycle,
       in which the burst clears the bits it consumes. A set that waited is judged
       against the P that has just stepped, so it is refused when its period is the one
       consumed. The clear wins.
   * - Valid-bit set and a reload, resynchronization or disable
     - The clear wins. A reload clears every map and no set happens in that cycle. A
       resynchronization or a disable clears its context's map and drops a set of that
       context in the same cycle.
   * - TDM slot write and packetizer read on a transmit bank
     - The TDM write goes first and the read waits one cycle.
   * - TAP template access and packetizer header reads
     - The packetizer goes first. A TAP access waits while the packetizer reads or
       writes header words (at most one header, a few microseconds) and then goes ahead
       of any new frame. A frame's header never mixes words from before and after one
       TAP write, but a template rewritten over several scans can be sent half old and
       half new, so a context's templates are written while it is disabled.
   * - TAP write to a sequence word and the packetizer's read and increment
     - The two never interleave. The written number is used by the next packet of that
       context whose header is started after the write.
   * - Frames for the transmit stream
     - A pending TAP template access first, then Delay_Req on A, Delay_Req on B, IGMP,
       and audio in round robin. A frame under way is never interrupted.
   * - Both ports on one frame
     - A word moves only when every port taking the frame has room. A port that is
       disabled or in reset drops the frame and never stalls the other.
   * - Frames waiting on both ports
     - The parser alternates between the ports frame by frame.
   * - Two PTP messages back to back
     - The slave works on one message (about 100 cycles) and holds one more. A third
       that arrives meanwhile is dropped. Each port holds one egress time.
   * - Configuration update and traffic
     - Every core register loads in the same cycle. A global field takes effect at the
       next event that uses it (the next SFD for receive enable, the next frame for
       transmit, the next measurement for PTP settings). If the fields of an enabled
       receive context change, it keeps its A, merge state and valid map, so for up to
       128 periods its channels may play samples placed under the old fields (pair
       ownership follows the new fields within 17 cycles). If an enabled transmit
       context changes, the packets queued at the change may carry a wrong timestamp or
       layout. Other contexts are not affected.
   * - Memory test start and traffic
     - The core is held at once. Frames under way complete and no new frame is taken
       or sent, the transmit queues are discarded, the units get 65,536 cycles to
       drain, then the test runs and the datapath and both ports are reset.
   * - Port soft reset and a received frame
     - The frame being received is lost and its uncommitted words are rolled back.
       Committed frames not yet read are discarded when the parser finishes the frame
       it is reading, which completes. Nothing is received until release.
   * - Port soft reset and a transmitted frame
     - A frame on the wire is cut at once, so the far end sees a runt or a bad FCS.
       Frames offered during the reset are dropped whole while the other port sends
       them. A Delay_Req dropped this way reports an invalid egress time. A Delay_Req
       that the port had taken but not yet started is lost without a report. The reset
       returns the port's Delay_Req state to idle either way, and the first Sync after
       the release starts the next Delay_Req (section Delay_Req timing).
   * - TAP access during a memory test
     - CONFIG and STATUS work normally. A template access completes its handshake, but
       from the start until done a write can be lost and a read can return stale data.
       An MBIST start while busy is ignored.
   * - A scan during a running transfer
     - CONFIG, TEMPLATE and MBIST scans are ignored whole. STATUS captures ready = 0,
       and a snapshot requested meanwhile runs after the current one.
   * - Frame count reload and a burst or packet
     - A burst under way is abandoned and the reload frame plays silence. Partly filled
       and due transmit packets are discarded. A packet being sent completes with its
       own samples. If it has not yet read its last sample pair, slot writes to the
       transmit banks stop until it has, and every context starts at the first FSYNC
       after that (section Capture and packet timing).
   * - Wallclock set and the counts
     - The media count stops for 21 cycles and is then loaded. The frame count follows
       at the next FSYNC by a reload if it is more than one period off.
