Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and
saw only the requirements and the plan. Each finding below came with a failing case,
and the plan was changed before the RTL was written. A second reading of the plan and
the requirements added the rows S1 to S6, and the rows P1 onward were found later, by
the protocol models, the reference model, the unit benches, the first synthesis and the
layout runs.

The last column names the testbench run (``+test=NAME``), model or flow run that covers
the row. A row marked open is not yet covered and stands in the open list of the README.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - FSYNC's phase against the media tick is the board's. A packet built at the tick mixed periods across its channels, and a burst near the tick skipped a period.
     - A frame count steps at each FSYNC, loaded from the media count and reloaded only when more than one period off. It gives every sample's period and the timestamp.
     - bench ``phase``: FSYNC near, between and just before media ticks, all 32 channels both ways
   * - R2
     - serious
     - The two copies of a redundant stream use different addresses per network, so one address per context never saw copy B, and one header stream sent A's headers on B.
     - Receive contexts match per port; transmit keeps a template per context and port with its own IPv4 checksum; equal header lengths keep one payload stream in step.
     - bench ``workload`` (different addresses per network) and ``redundancy`` (loss on A only and on B only)
   * - R3
     - serious
     - The wallclock starts at 0 against a master near 1.7e9 s; a rate-only servo never closes the gap and RTP timestamps are wrong.
     - The wallclock is set at first lock and when the offset passes a threshold, and the media count is loaded from it at each set.
     - bench ``ptp``: master from 1.7e9 s, RTP timestamps of sent packets against master time
   * - R4
     - moderate
     - A mono context writing half a word left the partner replaying old contents as a 375 Hz buzz.
     - A mono context writes the partner half with zeros in the same write.
     - bench ``mono``: stereo context reconfigured to mono
   * - R5
     - moderate
     - IGMP snooping switches forward neither PTP nor the streams to a port that never reports membership.
     - Periodic IGMPv2 reports per port for the PTP group and every receive group.
     - bench ``igmp``: report frames and their interval on both ports
   * - R6
     - serious
     - A reset of either side alone made the core load cleared or stale ring stages, or lose an update.
     - Four-phase handshake: the core loads only on a rising request seen out of reset; the TCK side holds its stages until the acknowledge; a falling request never loads.
     - bench ``resets``: each reset alone in mid-traffic and at its minimum length, an update in the first cycle after each reset
   * - R7
     - serious
     - A port's soft reset stalled the shared transmit stream, or released mid-packet and sent a tail with a valid FCS.
     - Each MAC takes or drops whole frames at frame start and never stalls the shared stream.
     - bench ``port_reset``
   * - R8
     - serious
     - A soft reset left an uncommitted frame in the FIFO, and the next good frame committed both.
     - The soft reset rolls the FIFO back to its commit pointer; so does a start of frame that finds an uncommitted one.
     - bench ``port_reset``: the next frame and the played samples
   * - R9
     - serious
     - A sender restart was rejected for up to 8.2 s; an accepted copy far from the play point overwrote unplayed slots.
     - Acceptance by the timestamp window alone; the sequence number only drops duplicates; resynchronization after a configured count.
     - message and pipeline models; bench ``window`` (sequence jump, early and late packets)
   * - R10
     - moderate
     - MBIST started with the core running broke the macro's rule around A_BIST_EN and sent March data as headers.
     - MBIST starts only with the core held, A_MEN low around each A_BIST_EN change, and the datapath reset after it.
     - bench ``mbist`` (entered from traffic, no frame leaves); ``make mbist-sim``, the whole March test of all 11 macros through the TAP on the final netlist, with a planted fault that fails its macro alone
   * - R11
     - serious
     - The TDM output cannot meet 4 ns from the clock pin in one cycle.
     - Each output flop changes only in the cycle after a detected sampling edge, nine cycles before the next; two-cycle exception.
     - bench assertion on the launch spacing in every run; sign-off timing is open
   * - R12
     - serious
     - TDO on the falling edge was 0.26 ns short.
     - The TDO flop beside its pad on an early TCK branch; jtag_tdo next to jtag_tck.
     - sign-off timing, open
   * - R13
     - serious
     - 10 pF board loads break the output pads' stated 2 pF limits.
     - The outside pins are held to the pads' table range instead.
     - sign-off electrical check (28 of 28 items passed in the first whole run)
   * - R14
     - moderate
     - March C- on all eleven macros draws two to three times the functional peak.
     - MBIST in groups of at most three macros.
     - ``make ir-mbist``: each group simulated on the final netlist, static drop from the supply pads alone, 0.79% at worst against 1.6%

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - Parser and playout applied the context offset with opposite signs, so only a zero offset worked.
     - The offset is the playout delay. A sample is accepted when 0 <= T + A + O - P < 128, and playout looks up Q - O.
     - reference model tests; bench ``window`` (a stream with 48 periods of delay)
   * - S2
     - serious
     - One set of exchange registers paired a Sync from one port with the other port's Follow_Up and delay.
     - Sync, Follow_Up and delay state per port; one selected port drives the servo, with a loss timeout and switchover on its own delay.
     - bench ``ptp`` (5 us and 45 us, loss of port A)
   * - S3
     - serious
     - A sample accepted after its burst stayed valid and played 128 periods later when a later packet was lost.
     - The play position is the next period whose burst has not started, stepped at the burst start; window check and set are atomic against the step.
     - bench ``window`` (late packet then loss); pipeline model
   * - S4
     - serious
     - A frame-count reload stopped a transmit context for up to a day, and left skipped periods valid.
     - At each reload partial packets are discarded and every valid map is cleared, including a set in flight.
     - bench ``reload``
   * - S5
     - serious
     - A truncated NCO drifted 0.57 ppm from the wallclock and was never corrected.
     - The NCO accumulates three times the wallclock increment modulo 62,500 ns.
     - reference model's long-run test; bench ``ptp`` (RTP timestamps against master time)
   * - S6
     - serious
     - The launch rule and the FSYNC latency conflicted for common codec formats.
     - Codec samples on the rising edge, no bit delay; slot 0 bit 31 is launched after the previous frame's last sampling edge.
     - bench ``phase`` and ``workload`` (fsync_to_dout_cycles)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - A period whose first sample was refused at the window's far edge, and whose last sample came after the play position stepped, was set and played the refused channels from 128 periods earlier.
     - The jitter buffer drops a period's set when any of its samples was refused.
     - pipeline model (the failing case is kept behind a constant); bench ``window`` (burst sweep on a stereo context, which fails on RTL without the fix)
   * - P2
     - serious
     - A parser write in the burst's lookup cycle either landed in the slot being read or replayed one window later.
     - Parser writes wait in the lookup cycle as well as in the read cycles.
     - pipeline model; bench ``window`` (burst sweep: bursts meet the samples of the period 128 ahead and the last sample of the period consumed, and the run fails on RTL whose writes are not held in the lookup cycle)
   * - P3
     - moderate
     - With copies arriving after their period played, two resynchronizations could let an old copy play again.
     - None in hardware. Only a memory of copies that outlives the resynchronization could refuse the old copy, and it would refuse a restarted sender too, which the resynchronization exists to accept. The playout delay must exceed the largest network delay, which the specification states.
     - message model (passes only with that rule); stays a listed weakness
   * - P4
     - serious
     - The packetizer held a word until every taking port was ready, while a MAC counted every valid cycle as a transfer.
     - The core moves a transmit word only when every taking port is ready.
     - bench ``workload`` (both ports)
   * - P5
     - moderate
     - The MBIST drain of 2,048 cycles was shorter than a MAC takes to send the largest frame it has already taken.
     - The drain is 65,536 cycles.
     - bench ``mbist``
   * - P6
     - moderate
     - A transmit FIFO started at four words underran while the other port held the stream at a frame end.
     - 16 words, started at 12 words or a whole frame.
     - MAC unit bench; bench ``workload``
   * - P7
     - moderate
     - Egress and ingress stamps referred to different points of a frame, and the PTP slave took a further 77 ns off.
     - Both refer to the first byte after the SFD at the pins; nothing more is taken off.
     - bench ``ptp``
   * - P8
     - moderate
     - A Delay_Req taken by a MAC and lost to its soft reset before its SFD gives no egress report, so that port sends no more.
     - While a port is held in reset, by its soft reset or by the datapath reset, the PTP slave keeps that port's Delay_Req state idle, as for a cleared enable, and drops its waiting egress time. The lost request is forgotten and the first Sync after the release starts the next one.
     - bench ``port_reset`` (a Delay_Req taken and lost to the soft reset before its SFD)
   * - P9
     - moderate
     - MBIST erases the templates, and enabled contexts then send frames with empty headers.
     - None in hardware. The chip cannot rebuild the templates, and holding frames back until they are rewritten would need a rule for which writes count as a rewrite. The host disables streams, PTP and IGMP before a test that covers the template memory and rewrites the templates after it, as the interface description states (section Memory test).
     - bench ``mbist`` (follows that host rule); stays a host rule
   * - P10
     - minor
     - The ring stages have no reset, so a four-state simulation shows X on TDO while unwritten stages are shifted.
     - None in hardware. A reset of the stages could change them while the core loads them (R6), and both ``rst_n`` and ``jtag_trst_n`` leave them as they are on purpose. A host reads back only what a full scan has written, so only a read before the first write shows unknown bits.
     - four-state simulation of the control outputs; stays a listed weakness
   * - P11
     - moderate
     - The first synthesis counted 65,853 logic cells against about 32,000.
     - Clock gates behind the wrapper on the wide register banks, and CONTEXTS set from the count.
     - run record of the trial synthesis
   * - P12
     - minor
     - A frame-count reload that moves the count back onto the periods of a transmit packet still being sent lets the new frame's slot writes overwrite samples that packet has not read yet.
     - A reload that comes while an audio packet is still reading the transmit banks stops the slot writes until its last sample pair has been read, and every context starts at the first FSYNC after that.
     - reference model test; bench ``reload`` (a reload while a packet is being sent)
   * - P13
     - moderate
     - A port's soft reset and the MBIST datapath reset met in a gate ahead of the RMII side's reset synchronizer, and the port enable met the MBIST hold in a gate ahead of its synchronizer. Either gate can glitch when its two core flops change in one cycle, which resets the port or lets it take a frame.
     - Both gates are registered in the core domain before they cross (``port_hold``, ``enable_core``).
     - sign-off crossing check, with the reset and synchronizer entries of the configuration
   * - P14
     - moderate
     - The power grid met the pad ring's supply bus on the west and east sides only, so the eight supply pads of the north and south fed the core around the corners. From the north pads alone the MBIST drop was 38 mV, twice the limit.
     - A 20 um strap from each of those pads to its ring line (TopMetal2 for the outer net, TopMetal1 for the inner one).
     - ``make ir-mbist``; the power stage's TopMetal2 spacing check
   * - P15
     - minor
     - The signal ports stood on the bond pads' TopMetal2, above Metal5, the top signal layer.
     - Each port is drawn on its bond pad's Metal5.
     - sign-off routing check
   * - P16
     - moderate
     - The specification said that a memory test group stays below the workload's power. The IR check at MBIST activity reads 67.4 mW for groups 0 and 1 against 44.3 mW for the workload.
     - The specification now gives the memory test's power and holds the drop of each group to the same 1.6%. The board's core supply is sized for the memory test (integration notes, section Figures of the last runs).
     - ``make ir-mbist``
   * - P17
     - minor
     - After the grandmaster stepped its time back by 104 us while unlocked, the next Sync gave a path delay of 18,020 ns on a 5,000 ns path and an offset of 91,149 ns, which fits a delay sample that pairs the stepped Sync with the Delay_Req exchange from before the step. The wallclock was then set 13 us ahead and ``mclk_ref`` stood 7.83 us off the master's grid until a later Sync set it again.
     - Fixed in release 1.1 as a metal-only change of the 1.0 layout. A step decided after the first set now drops both ports' path delays, their waiting Delay_Resp differences and their Delay_Req exchanges, and the set waits for the next measurement, whose delay comes from an exchange after the step. The specification gives a set's accuracy as 100 ns.
     - the master step case in the ``reload`` run (fails on the 1.0 RTL, 13,029 ns ahead; 4 to 11 ns on 1.1); ``make release-1.1`` and sign-off of the ECO configuration

Findings for the 125 MHz grade
------------------------------

The plan of release 2.0, which runs the core at 8.0 ns, was held against the release 1.1
layout and bench. Rows G1 to G3 concern that revision's layout. A trial of the RTL at
8.0 ns (run 26) kept every class of core_clk path positive before the clock tree, so all
three are fixed in the layout of release 2.0, as the specification describes in section
The 125 MHz grade. They are covered by the whole sign-off runs of release 2.0 (runs 32 and
33, and runs 29 and 30 on its first signed-off layout) and by the project's checks named in
each row. Row G4 concerns the bench, which was locked
before the layout work started.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - moderate
     - The plan's fallback of a two-cycle SRAM read gives no relief: ``A_DOUT`` has an arc from every enabled ``A_CLK`` edge, so the capture stays a one-cycle path, and the playout burst needs a read every cycle.
     - The fallback is dropped, and the read stays a one-cycle path with no multicycle path. Each ``A_DOUT`` pin drives its read register's D pin with nothing between, since no layout step may buffer the ``A_DOUT`` nets, and read registers placed more than 40 um from their pin move into the rows below it. After the tree each macro's ``A_CLK`` and ``A_BIST_CLK`` move up the tree, to nets of the same polarity with room under the fanout limit of 8, until they take ``core_clk`` at least 0.5 ns ahead of the read registers. The stated lead is at least 0.3 ns at the slow corner and at most 1.2 ns at either corner, which leaves the read registers over 0.4 ns of hold.
     - sign-off setup and hold of every ``A_DOUT`` capture in ``awaji_chip_125`` (runs 32 and 33, and runs 29 and 30 on the first signed-off layout); ``make clock-check`` (SRAM clock lead), which fails on its self-test case of a lead over the maximum
   * - G2
     - moderate
     - TDM inputs are core_clk paths, and at 8.0 ns their window of 3.76 ns leaves -0.34 ns with 1 ns board edges.
     - The SDC states the board's edges at every input, 0.12 ns at the fastest and 1 ns at the slowest. The hold delay at the TDM inputs is sized for the fast corner's need: hold repair adds delay cells before routing with its 0.1 ns margin, and the timing ECO trims them on the routed extraction while hold keeps that margin and a guard of 0.02 ns at both corners. In run 32 one cell went from each input, and ``tdm_din[1]`` keeps six (1.31 ns at the fast corner, 3.63 ns at the slow one); sign-off leaves +0.158 to +0.273 ns of hold and +0.777 ns or more of setup. The TDM input flops stay on the ordinary tree, about 2.6 ns of insertion at the slow corner and 1.2 ns at the fast one in run 32. The review's estimate of 0.4 ns of insertion at the fast corner does not hold for this tree, but setup passes with the real figures.
     - sign-off setup and hold of ``tdm_din*``, ``tdm_bclk`` and ``tdm_fsync`` at the slow and fast corners in ``awaji_chip_125`` (runs 32 and 33, and runs 29 and 30 on the first signed-off layout)
   * - G3
     - moderate
     - Registered outputs (``status``, ``ptp_pps``, ``mclk_ref``) keep -0.04 to +0.09 ns at 8.0 ns before fill.
     - The flops stand beside their pads, as in release 1.0, and take core_clk from an early branch. Each group of flops within 300 um of each other has a chain of ``sg13g2_buf_8`` about every 700 um from the ``core_clk`` pad's net, down the clock pad's column and along the south edge, which delivers the clock from 1.16 ns after the clock pin at the slow corner in run 32, against a mean of 2.61 ns for the tree. Sign-off's configurations list the six flops as clocked apart for pin timing.
     - sign-off output setup in ``func`` and ``mbist`` at the slow corner in ``awaji_chip_125`` (runs 32 and 33, and runs 29 and 30 on the first signed-off layout); the flow's timing of the filled database
   * - G4
     - serious
     - Release 1.1's bench at 8.0 ns fails the ``window`` run ("the period 128 ahead was silent 8 times and played 0 times"), since its burst sweep aims at a lead of 414 ns that holds only at 118 MHz. The workload prints -1 cycles from FSYNC to the first output bit, where it prints 0 at 8.4745 ns.
     - Every figure of the bench that depends on the core period is derived from ``+period_ns`` or measured in the run (the verification plan, section Core clock period): the sweep's lead, the PTP loss timeout, the codec's period, the FSYNC figure and the frame count reload after MBIST.
     - ``make bench-periods`` (sign-off's bench check at 7.5, 8.0 and 8.4745 ns, in CI), run 25; the Verilator bench at eleven more periods from 7.6 to 8.5 ns

Findings for release 2.1
------------------------

The plan of release 2.1, which gates the clocks of the registers that load in few cycles
to bring the workload's power down, was read for budget faults and for faults at mode
changes and limits. Rows W1 to W4 and their fixes are in the specification's sections
Clock gates and Power. They are covered by the whole sign-off runs of release 2.1 (runs 37
and 38, 46 and 49, and 53 and 56 for the repaired layout) and by the project's checks
named in each row. Row W5 was found by the bench
started from random register states, before the first sign-off of the gated RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - serious
     - A ``sg13g2_slgcp_1`` driving 8 flops directly: 8 clock pins are 23.5 fF, the gate's rise transition reaches the 150 ps clock slew limit at about 35 fF, so 11 fF (about 77 um) is left for wire. Eight read registers along a 784 um macro edge span about 98 um, 37.7 fF and about 162 ps, before fill.
     - No gate drives flops directly. Each gate drives a buffered subtree that the tree builder balances through it. Where the tree builder leaves a gate on its registers' clock pins, the clock tree stage puts a clock buffer between them, and it stops if any gate still drives a flop, latch or macro clock pin after its repairs. ``make clock-check`` fails on such a direct drive, and was seen failing on run 37's netlist, on the collar gates of frame FIFO B and transmit bank 3.
     - ``make clock-check`` on the signed-off layout: 282 of 282 gates drive buffers alone, in every mode (runs 46, 49, 53 and 56), where the tree stage had put a buffer behind one collar gate (jitter bank 1's, 3 pins); the check failed on run 37's netlist; sign-off's electrical and clocks checks, and the clock-check's slew at every clock-tree pin at both corners (runs 46, 49, 53 and 56)
   * - W2
     - moderate
     - A gate over 64 read registers or a 32-bit register drives a subtree, so its clock pin sits up to about 0.9 ns early. An enable taken from logic within about 0.5 ns of the worst path fails setup, and removing the feedback mux gives back only about 0.2 ns.
     - Enables come from registers or shallow logic, a registered superset with the exact condition kept as a mux where the condition is deep. The enables are a class of their own in ``make path-classes``, and with the tree built it tables each gate's clock arrival against its registers'.
     - ``make path-classes`` placed and after the tree (run 37: enables +2.118 ns placed and +1.750 ns after the tree, leads 0.208 to 1.072 ns over 237 gates; +1.338 ns setup and +0.181 ns hold on sign-off's parasitics); sign-off's slack in every mode (runs 37 and 38)
   * - W3
     - moderate
     - The per-unit counts of flops clocked every cycle sum to 6,365, not 5,973; the core_clk units hold only about 4,465, fewer than the 4,500 to be gated; the gates' own clock pins were left out. The stated 22 mW saving was about 2.5 mW high.
     - The saving is derived per clock domain with the gates' own power: about 19.6 mW, about 27 mW in all. The target stays at most 32.5 mW.
     - sign-off's ``power_mw`` on the 2.1 layout, 16.63 mW in run 37, 16.56 mW on the layout of run 46 and 16.49 mW on the repaired layout (run 53); ``make power-table`` on releases 2.0 and 2.1 (runs 32 and 37)
   * - W4
     - moderate
     - Release 2.0's MBIST IR check ran group 2 at 70.0 mW against the workload's 46.49 mW, so the workload's IR run does not bound the worst static drop.
     - The claim is dropped. The MBIST IR check is named as the worst static drop and holds each group to 1.6%.
     - ``make checks`` (``ir-mbist``) on the 2.1 layout, 0.70% at worst in run 37, 0.83% (group 0, VSS) on the layout of run 46 and 0.54% (group 2, VSS) on the repaired layout (run 53)
   * - W5
     - serious
     - With the reset low from the start of a simulation, an asynchronous clear happens only on a clock edge. The bench started from random register states (seeds 1 and 2) failed 8 of its 12 runs on the gated RTL, since gated registers kept their start values until their first load; release 2.0's RTL passed.
     - Every gate added in 2.1 is open while its domain is in reset: the inverted second stage of the domain's reset synchronizer is ORed into its enable, and falls on the releasing edge. A copy of the second stage fed from the first was refused by sign-off's crossing check (run 36). The configuration ring's load gates from 2.0 were added to them after seed 4 failed ``mono`` and ``window``: the nominal rate kept its start value and ran the wallclock before the first CONFIG update.
     - ``make bench-random``, every run from random starts at seeds 1 to 8, 96 of 96 passed on the final RTL and bench (runs 46, 49, 53 and 56, and CI); sign-off's gatesim from three random starts and all ones (runs 46, 49, 53 and 56)
