// Time base cases: exact media count steps, first set near the master, one-step Sync

// Without PTP the wallclock runs from 0 by the nominal rate, so the media
// count steps to k in cycle ceil(k x 62,500 x 2^28 / (3 x rate)), counted
// from the cycle in which the rate was loaded, plus a fixed delay
localparam longint MEDIA_SPAN = 64'd62_500 << 28;

function automatic longint media_step_cycle(input logic [31:0] rate, input longint count);
  longint triple;
  triple = 3 * longint'(rate);
  return (count * MEDIA_SPAN + triple - 1) / triple;
endfunction

// The phase passes half a media period, where mclk_ref falls, in cycle
// ceil((k + 1/2) x 62,500 x 2^28 / (3 x rate)) of the period that starts count k
function automatic longint media_half_cycle(input logic [31:0] rate, input longint count);
  longint triple;
  triple = 3 * longint'(rate);
  return (count * MEDIA_SPAN + MEDIA_SPAN / 2 + triple - 1) / triple;
endfunction

longint mclk_fall_log[$];

always @(negedge mclk_ref) if (checks_on) mclk_fall_log.push_back($time);

// A rate word next to nominal whose triple has bit 7 set, and with which the
// media count reaches some count in [first, last] less than 2^7 x 2^-28 per
// elapsed cycle past a cycle boundary. An NCO increment short by that bit
// reaches it a cycle later, and one mclk_ref interval grows by a cycle.
function automatic logic [31:0] edge_rate(input logic [31:0] nominal, input longint first, input longint last,
                                          output longint count);
  for (int j = 0; j < 4000; j++) begin
    logic [31:0] rate;
    longint triple;
    rate = nominal + 32'((j % 2 == 1) ? (j + 1) / 2 : -(j / 2));
    triple = 3 * longint'(rate);
    if (!triple[7]) continue;
    for (longint k = first; k <= last; k++) begin
      longint n;
      n = media_step_cycle(rate, k);
      if (n * triple - k * MEDIA_SPAN < 128 * n) begin
        count = k;
        return rate;
      end
    end
  end
  count = -1;
  return nominal;
endfunction

// Every mclk_ref interval of a run without PTP against the exact steps. The
// media model places each rise's count, so the check needs no cycle offset.
task automatic check_media_steps(input logic [31:0] rate, input string what);
  int checked;
  int wrong;
  longint first_count;
  checked = 0;
  wrong = 0;
  first_count = -1;
  if (!media_known) begin
    fail($sformatf("%s: no media count calibration, so the mclk_ref intervals were not checked", what));
    return;
  end
  for (int i = 1; i < mclk_rise_log.size(); i++) begin
    longint before_ps;
    longint after_ps;
    longint count;
    longint cycles;
    longint expected;
    before_ps = mclk_rise_log[i - 1];
    after_ps = mclk_rise_log[i];
    count = longint'(media_at(after_ps + 62_500_000 / 6));
    if (count < 2) continue;
    if (first_count < 0) first_count = count;
    if (count - 1 != longint'(media_at(before_ps + 62_500_000 / 6))) begin
      fail($sformatf("%s: mclk_ref rises at %0d and %0d ns start counts %0d and %0d", what, before_ps / 1000,
                     after_ps / 1000, media_at(before_ps + 62_500_000 / 6), count));
      return;
    end
    if ((after_ps - before_ps) % core_period_ps != 0) begin
      fail($sformatf("%s: mclk_ref rises at %0d and %0d ps are not a whole number of cycles apart", what, before_ps,
                     after_ps));
      return;
    end
    cycles = (after_ps - before_ps) / core_period_ps;
    expected = media_step_cycle(rate, count) - media_step_cycle(rate, count - 1);
    checked++;
    if (cycles != expected) begin
      wrong++;
      fail($sformatf("%s: mclk_ref rose %0d cycles after the rise before it, at count %0d, where rate word %h gives %0d",
                     what, cycles, count, rate, expected));
    end
  end
  note($sformatf("%s: %0d mclk_ref intervals from count %0d checked against rate word %h, %0d wrong", what, checked,
                 first_count, rate, wrong));
  if (checked < 20) fail($sformatf("%s: only %0d mclk_ref intervals to check", what, checked));
  check_media_halves(rate, what);
endtask

// Each mclk_ref fall against its rise, half a media period later to the cycle
task automatic check_media_halves(input logic [31:0] rate, input string what);
  int checked;
  int wrong;
  int fall;
  checked = 0;
  wrong = 0;
  fall = 0;
  for (int i = 0; i + 1 < mclk_rise_log.size(); i++) begin
    longint rise_ps;
    longint count;
    longint cycles;
    longint expected;
    rise_ps = mclk_rise_log[i];
    count = longint'(media_at(rise_ps + 62_500_000 / 6));
    while (fall < mclk_fall_log.size() && mclk_fall_log[fall] <= rise_ps) fall++;
    if (fall >= mclk_fall_log.size()) break;
    if (count < 2 || mclk_fall_log[fall] >= mclk_rise_log[i + 1]) continue;
    cycles = (mclk_fall_log[fall] - rise_ps) / core_period_ps;
    expected = media_half_cycle(rate, count) - media_step_cycle(rate, count);
    checked++;
    if ((mclk_fall_log[fall] - rise_ps) % core_period_ps != 0 || cycles != expected) begin
      wrong++;
      fail($sformatf("%s: mclk_ref fell %0d ps after its rise at count %0d, where rate word %h gives %0d cycles",
                     what, mclk_fall_log[fall] - rise_ps, count, rate, expected));
    end
  end
  note($sformatf("%s: %0d mclk_ref falls checked against their rises, %0d wrong", what, checked, wrong));
  if (checked < 20) fail($sformatf("%s: only %0d mclk_ref falls to check", what, checked));
endtask

// A one-step Sync on A, then a Follow_Up with its sequenceId. That Follow_Up
// answers no two-step Sync, so the slave must drop it and keep its lock. The
// Sync's origin is its own departure, so it goes out only on an idle line,
// between a pair and the next Sync, and leaves at a planned REF_CLK edge.
localparam longint ONE_STEP_WATCH_PS = 10_000_000;
localparam int IDLE_LINE_CYCLES = 60;

bit one_step_done;

// The line holds no frame that waits for its time: every Delay_Resp is out,
// and nothing was queued or sent for longer than the inter-frame gap
task automatic wait_idle_line_a();
  int quiet;
  bit answers_out;
  longint sfd;
  longint end_ps;
  quiet = 0;
  while (quiet < IDLE_LINE_CYCLES) begin
    @(posedge rmii_ref_clk);
    answers_out = 1;
    foreach (gm_answer_tags[0][i]) if (!phy_sent(0, gm_answer_tags[0][i], sfd, end_ps)) answers_out = 0;
    quiet = (answers_out && phy_a.pending() == 0 && !phy_a.sending) ? quiet + 1 : 0;
  end
endtask

task automatic one_step_follow_up();
  bytes_t message;
  longint start_ps;
  longint sfd_ps;
  longint sent_sfd;
  longint sent_end;
  longint seconds;
  longint ns;
  longint watch_end;
  logic [15:0] seq;
  int sync_tag;
  int follow_up_tag;
  bit lost;
  one_step_done = 0;

  // After a pair on A, with the next Sync well ahead
  while (gm_follow_up_end_ps[0] < gm_last_departure_ps || gm_next_departure_ps - $time < 40_000_000) #(1_000_000);
  #(2_000_000);
  if (status[0] !== 1'b1) begin
    fail("one-step Sync: PTP not locked before it");
    one_step_done = 1;
    return;
  end
  wait_idle_line_a();

  // The idle line takes the frame at the REF_CLK edge start_ps, and its SFD
  // is at the pins 33 REF_CLK later
  start_ps = (($time + 2_000_000) / RMII_PERIOD_PS + 1) * RMII_PERIOD_PS + RMII_PERIOD_PS / 2;
  sfd_ps = start_ps + 33 * RMII_PERIOD_PS;

  // Sync and Follow_Up with one sequenceId
  seq = gm_seq + 16'h8000;
  master_time(sfd_ps - gm_delay_ps[0], seconds, ns);
  message = ptp_header(4'h0, 44, gm_domain, 16'h0000, MASTER_CLOCK_ID, 16'd1, seq, 8'd0, 8'hFD);
  push_timestamp(message, seconds, ns);
  sync_tag = new_tag();
  phy_enqueue(0, ptp_frame(MASTER_MAC, master_ip[0], 1, message), sync_tag, 0, start_ps);
  message = ptp_header(4'h8, 44, gm_domain, 16'h0000, MASTER_CLOCK_ID, 16'd1, seq, 8'd2, 8'hFD);
  push_timestamp(message, seconds, ns);
  follow_up_tag = new_tag();
  phy_enqueue(0, ptp_frame(MASTER_MAC, master_ip[0], 0, message), follow_up_tag);

  // status[0] must stay high until well after the Follow_Up
  watch_end = -1;
  lost = 0;
  while (!lost && (watch_end < 0 || $time < watch_end)) begin
    @(posedge core_clk);
    lost = status[0] !== 1'b1;
    if (watch_end < 0 && phy_sent(0, follow_up_tag, sent_sfd, sent_end)) watch_end = sent_end + ONE_STEP_WATCH_PS;
  end
  if (lost) begin
    fail($sformatf("one-step Sync: PTP lock lost at %0d ns, after a Follow_Up with the sequenceId of the one-step Sync %0d",
                   $time / 1000, seq));
  end else if (!phy_sent(0, sync_tag, sent_sfd, sent_end) || sent_sfd != sfd_ps) begin
    fail($sformatf("one-step Sync: SFD at %0d ps, planned %0d ps", sent_sfd, sfd_ps));
  end else begin
    note($sformatf("one-step Sync %0d on A at %0d ns and a Follow_Up with its sequenceId: lock held", seq, sfd_ps / 1000));
  end
  one_step_done = 1;
endtask

// A grandmaster whose time is 1 us ahead of the wallclock, started while PTP
// is enabled and no set has been made. The first measurement must set the
// wallclock although the offset is under the step threshold, so mclk_ref
// moves onto the master's grid. The wallclock runs from 0 by the nominal
// rate, so the first mclk_ref rise dates its start. The second Sync leaves
// once both ports have their first Delay_Resp, so that it makes that
// measurement.
localparam longint FIRST_SET_OFFSET_NS = 1_000;

bit first_set_done;

function automatic longint first_answer_end(input int port, input longint after_ps);
  longint request_ps;
  longint answer_sfd;
  longint answer_end;
  request_ps = -1;
  foreach (delay_req_sfd_ps[port][i]) if (request_ps < 0 && delay_req_sfd_ps[port][i] > after_ps) request_ps = delay_req_sfd_ps[port][i];
  foreach (gm_answer_request_ps[port][i]) begin
    if (request_ps >= 0 && gm_answer_request_ps[port][i] == request_ps &&
        phy_sent(port, gm_answer_tags[port][i], answer_sfd, answer_end)) return answer_end;
  end
  return -1;
endfunction

task automatic first_set_near_master();
  logic [31:0] rate;
  logic [31:0] master_base;
  longint master_shift;
  longint first_rise;
  longint started_ps;
  longint departure;
  longint follow_up_end;
  longint deadline;
  longint launch;
  longint error_ps;
  logic [31:0] count;
  first_set_done = 0;
  rate = 32'(global_field(G_NOMINAL_RATE, 32));

  // Master 1 us ahead of the wallclock
  while (rise_after(config_update_ps) < 0) #(1_000_000);
  first_rise = rise_after(config_update_ps);
  started_ps = first_rise - (media_step_cycle(rate, 1) + MCLK_DELAY_CYCLES) * core_period_ps;
  gm_seconds0 = 0;
  gm_ns0 = FIRST_SET_OFFSET_NS - started_ps / 1000;
  gm_running = 1;
  gm_next_departure_ps = $time + 1_000_000;
  ->gm_departure_moved;
  departure = gm_next_departure_ps;

  // First exchange on both ports, then the measuring Sync
  deadline = $time + 2 * gm_interval_ps;
  while ((first_answer_end(0, departure) < 0 || first_answer_end(1, departure) < 0) && $time < deadline) #(1_000_000);
  if (first_answer_end(0, departure) < 0 || first_answer_end(1, departure) < 0) begin
    fail("first set near the master: no Delay_Req exchange on both ports after the first Sync");
    first_set_done = 1;
    return;
  end
  gm_next_departure_ps = $time + 1_000_000;
  ->gm_departure_moved;
  departure = gm_next_departure_ps;
  while ((follow_up_after(0, departure, 0) < 0 || follow_up_after(1, departure, 0) < 0) && $time < deadline) #(1_000_000);
  follow_up_end = follow_up_after(0, departure, 0);
  if (follow_up_after(1, departure, 0) > follow_up_end) follow_up_end = follow_up_after(1, departure, 0);
  if (follow_up_after(0, departure, 0) < 0 || follow_up_after(1, departure, 0) < 0) begin
    fail("first set near the master: no Follow_Up on both ports after the exchanges");
    first_set_done = 1;
    return;
  end

  // The first mclk_ref rise after the set and the media count's reload
  while (rise_after(follow_up_end + 5_000_000) < 0) #(1_000_000);
  master_base = 32'(gm_seconds0 * 48000);
  master_shift = gm_ns0 * 1000;
  launch = rise_after(follow_up_end + 5_000_000) - MCLK_DELAY_CYCLES * core_period_ps;
  count = count_at(master_base, master_shift, launch + 62_500_000 / 6);
  error_ps = launch - count_tick_ps(master_base, master_shift, count);
  note($sformatf("first set near the master: wallclock %0d ns behind the master, mclk_ref %0d ns from its grid after the first measurement (bound %0d ns)",
                 FIRST_SET_OFFSET_NS, error_ps / 1000, SET_BOUND_PS / 1000));
  if (error_ps > SET_BOUND_PS || error_ps < -SET_BOUND_PS) begin
    fail($sformatf("first set near the master: mclk_ref rises %0d ns from the master's grid after the first measurement, which must set the wallclock (bound %0d ns)",
                   error_ps / 1000, SET_BOUND_PS / 1000));
  end
  gm_running = 0;
  first_set_done = 1;
endtask
