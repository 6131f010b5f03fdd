// Time base cases: exact media count steps

// Without PTP the wallclock runs from 0 by the nominal rate, so the media
// count steps to k in cycle ceil(k x 62,500 x 2^28 / (3 x rate)), counted
// from the cycle in which the rate was loaded, plus a fixed delay
localparam longint MEDIA_SPAN = 64'd62_500 << 28;

function automatic longint media_step_cycle(input logic [31:0] rate, input longint count);
  longint triple;
  triple = 3 * longint'(rate);
  return (count * MEDIA_SPAN + triple - 1) / triple;
endfunction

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
endtask
