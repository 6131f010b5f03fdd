// Receive jitter buffer: per-context stream state, the valid maps and the four jitter
// banks. A header handshake with the parser drops duplicates by sequence number, judges
// the packet's first period against the play window, resynchronizes a context after
// enough packets outside it, and returns the adjusted timestamp. Samples then pass a
// three-stage pipeline that checks each one against the window in the cycle it is
// written, and the last sample of a period sets its valid bit. Playout bursts read the
// banks ahead of parser writes and clear the valid bits that they consume.
module jitter_buffer
  import awaji_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              gates_open,
  input  logic                              scan_en,
  input  logic [CONTEXTS*R_WIDTH-1:0]       cfg_rx,
  input  logic                              frame_reload,
  input  logic [31:0]                       play_position,

  input  logic                              hdr_valid,
  input  logic [CTX_BITS-1:0]               hdr_ctx,
  input  logic                              hdr_port,
  input  logic [15:0]                       hdr_seq,
  input  logic [31:0]                       hdr_timestamp,
  output logic                              hdr_done,
  output logic                              hdr_accept,
  output logic [31:0]                       hdr_period,

  input  logic                              smp_valid,
  output logic                              smp_ready,
  input  logic [CTX_BITS-1:0]               smp_ctx,
  input  logic [31:0]                       smp_period,
  input  logic [4:0]                        smp_channel,
  input  logic [31:0]                       smp_data,
  input  logic                              smp_mono,
  input  logic                              smp_period_end,

  input  logic                              burst_start,
  input  logic [CONTEXTS*7-1:0]             burst_clear_index,
  input  logic                              burst_read,
  input  logic [BANKS*BANK_ADDR_BITS-1:0]   burst_addr,
  output logic [CONTEXTS*PERIODS-1:0]       valid_map,

  output logic [CONTEXTS-1:0]               ctx_synced,
  output logic [15:0]                       ctx_accepted [CONTEXTS],
  output logic [7:0]                        ctx_late [CONTEXTS],
  output logic [7:0]                        ctx_duplicates [CONTEXTS],

  output logic [BANKS-1:0]                  mem_men,
  output logic [BANKS-1:0]                  mem_wen,
  output logic [BANKS-1:0]                  mem_ren,
  output logic [BANKS*BANK_ADDR_BITS-1:0]   mem_addr,
  output logic [BANKS*64-1:0]               mem_din,
  output logic [BANKS*64-1:0]               mem_bm
);

  localparam logic [31:0] RESYNC_MARGIN = 32'd64;

  // Configuration fields
  logic [CONTEXTS-1:0] ctx_enable;
  logic [31:0] ctx_offset [CONTEXTS];
  logic [3:0] ctx_resync_count [CONTEXTS];

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_cfg
    assign ctx_enable[ctx] = cfg_rx[ctx*R_WIDTH + R_ENABLE];
    assign ctx_offset[ctx] = cfg_rx[ctx*R_WIDTH + R_OFFSET +: 32];
    assign ctx_resync_count[ctx] = cfg_rx[ctx*R_WIDTH + R_RESYNC_COUNT +: 4];
  end

  // Header handshake
  typedef enum logic [3:0] {
    HEADER_IDLE,
    HEADER_SELECT,
    HEADER_ADD_ADJUST,
    HEADER_ADD_OFFSET,
    HEADER_SUBTRACT_PLAY,
    HEADER_DECIDE,
    HEADER_RESYNC_NEGATE,
    HEADER_RESYNC_ADD,
    HEADER_WRITE
  } header_state_t;

  header_state_t header_state;
  logic [CTX_BITS-1:0] work_ctx;
  logic header_busy;

  assign header_busy = header_state != HEADER_IDLE;

  // Neither handshake takes a transfer until the cycle after reset ends
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Sample stall. Bank reads go first, and the window terms need two cycles to
  // follow a reloaded play position.
  logic [1:0] reload_settle;
  logic sample_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_settle <= '0;
    end else begin
      reload_settle <= {reload_settle[0], frame_reload};
    end
  end

  assign sample_stall = burst_start | burst_read | frame_reload | (|reload_settle);
  assign smp_ready = running & ~sample_stall & ~header_busy;

  // Stage A: sample as received, with its context's enable and the low half of period
  // plus offset. Adding the low half here, carry included, halves stage B's add.
  logic a_valid;
  logic [CTX_BITS-1:0] a_ctx;
  logic [15:0] a_period_high;
  logic [6:0]  a_index;
  logic [4:0] a_channel;
  logic [31:0] a_data;
  logic a_mono;
  logic a_end;
  logic [16:0] a_low_sum;
  logic [15:0] a_offset_high;
  logic a_enable;
  logic [CTX_BITS-1:0] offset_ctx;
  logic [31:0] input_offset;
  logic input_enable;

  // The header logic runs only while no sample is in flight, so it shares this
  // offset select with the sample input.
  assign offset_ctx = header_busy ? work_ctx : smp_ctx;

  always_comb begin
    input_offset = '0;
    input_enable = 1'b0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (offset_ctx == CTX_BITS'(ctx)) begin
        input_offset = ctx_offset[ctx];
        input_enable = ctx_enable[ctx];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (!sample_stall) begin
      a_valid <= smp_valid & smp_ready;
    end
  end

  logic stage_a_clk;

  clock_gate u_stage_a_gate (
    .clk(clk),
    .enable(gates_open | (smp_valid & smp_ready)),
    .test_enable(scan_en),
    .gated_clk(stage_a_clk)
  );

  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_ctx <= '0;
      a_period_high <= '0;
      a_index <= '0;
      a_channel <= '0;
      a_data <= '0;
      a_mono <= 1'b0;
      a_end <= 1'b0;
      a_low_sum <= '0;
      a_offset_high <= '0;
      a_enable <= 1'b0;
    end else begin
      a_ctx <= smp_ctx;
      a_period_high <= smp_period[31:16];
      a_index <= smp_period[6:0];
      a_channel <= smp_channel;
      a_data <= smp_data;
      a_mono <= smp_mono;
      a_end <= smp_period_end;
      a_low_sum <= {1'b0, smp_period[15:0]} + {1'b0, input_offset[15:0]};
      a_offset_high <= input_offset[31:16];
      a_enable <= input_enable;
    end
  end

  // Stage B: period plus offset, upper half
  logic b_valid;
  logic [CTX_BITS-1:0] b_ctx;
  logic [31:0] b_sum;
  logic [6:0] b_index;
  logic [4:0] b_channel;
  logic [31:0] b_data;
  logic b_mono;
  logic b_end;
  logic b_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (!sample_stall) begin
      b_valid <= a_valid;
    end
  end

  logic stage_b_clk;

  clock_gate u_stage_b_gate (
    .clk(clk),
    .enable(gates_open | (~sample_stall & a_valid)),
    .test_enable(scan_en),
    .gated_clk(stage_b_clk)
  );

  always_ff @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_ctx <= '0;
      b_sum <= '0;
      b_index <= '0;
      b_channel <= '0;
      b_data <= '0;
      b_mono <= 1'b0;
      b_end <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      b_ctx <= a_ctx;
      b_sum <= {a_period_high + a_offset_high + 16'(a_low_sum[16]), a_low_sum[15:0]};
      b_index <= a_index;
      b_channel <= a_channel;
      b_data <= a_data;
      b_mono <= a_mono;
      b_end <= a_end;
      b_enable <= a_enable;
    end
  end

  // Stage C: window check and bank write
  logic c_valid;
  logic [CTX_BITS-1:0] c_ctx;
  logic [31:0] c_sum;
  logic [6:0] c_index;
  logic [4:0] c_channel;
  logic [31:0] c_data;
  logic c_mono;
  logic c_end;
  logic c_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else if (!sample_stall) begin
      c_valid <= b_valid;
    end
  end

  logic stage_c_clk;

  clock_gate u_stage_c_gate (
    .clk(clk),
    .enable(gates_open | (~sample_stall & b_valid)),
    .test_enable(scan_en),
    .gated_clk(stage_c_clk)
  );

  always_ff @(posedge stage_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_ctx <= '0;
      c_sum <= '0;
      c_index <= '0;
      c_channel <= '0;
      c_data <= '0;
      c_mono <= 1'b0;
      c_end <= 1'b0;
      c_enable <= 1'b0;
    end else begin
      c_ctx <= b_ctx;
      c_sum <= b_sum;
      c_index <= b_index;
      c_channel <= b_channel;
      c_data <= b_data;
      c_mono <= b_mono;
      c_end <= b_end;
      c_enable <= b_enable;
    end
  end

  // Window flag for the sample that stage C holds in the next cycle:
  // 0 <= sum - P < 128, split at bit 7 so that no 32-bit subtract is needed.
  // It is recomputed every cycle against the current play position. P moves only
  // in stalled cycles, and play_upper lags P by one cycle, which the stall also
  // covers, so the flag always matches P in a cycle that writes. Playout loads P
  // only with burst_trigger or frame_reload, so P is new only in a burst_start or
  // first reload_settle cycle, and play_upper loads in stalled cycles only.
  logic [24:0] play_upper;
  logic [31:0] window_sum;
  logic window_next;
  logic window_ok;

  assign window_sum = (sample_stall || !b_valid) ? c_sum : b_sum;

  always_comb begin
    if (window_sum[6:0] >= play_position[6:0]) begin
      window_next = window_sum[31:7] == play_position[31:7];
    end else begin
      window_next = window_sum[31:7] == play_upper;
    end
  end

  logic upper_clk;

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(gates_open | sample_stall),
    .test_enable(scan_en),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      play_upper <= 25'd1;
    end else begin
      play_upper <= play_position[31:7] + 25'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_ok <= 1'b0;
    end else begin
      window_ok <= window_next;
    end
  end

  // Write and valid-bit set. A period whose samples were not all written is not
  // marked valid, so that no channel can replay the slot's older contents.
  logic sample_take;
  logic write_now;
  logic set_now;
  logic period_dirty;
  logic header_take;

  assign sample_take = c_valid & ~sample_stall;
  assign write_now = sample_take & c_enable & window_ok;
  assign set_now = write_now & c_end & ~period_dirty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_dirty <= 1'b0;
    end else if (header_take) begin
      period_dirty <= 1'b0;
    end else if (sample_take) begin
      period_dirty <= ~c_end & (period_dirty | ~(c_enable & window_ok));
    end
  end

  // Bank ports. The write data and mask registers are shared by the four banks.
  // The strobes load while an access starts or one is still raised. With every
  // enable low the read and write strobes are low too.
  logic [63:0] write_word;
  logic write_high;
  logic write_low;
  logic strobe_clk;

  clock_gate u_strobe_gate (
    .clk(clk),
    .enable(gates_open | (burst_read | write_now | (|mem_men))),
    .test_enable(scan_en),
    .gated_clk(strobe_clk)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;
    logic address_clk;

    assign bank_write = write_now & (c_channel[4:3] == 2'(bank));

    always_ff @(posedge strobe_clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_men[bank] <= 1'b0;
        mem_wen[bank] <= 1'b0;
        mem_ren[bank] <= 1'b0;
      end else begin
        mem_men[bank] <= burst_read | bank_write;
        mem_wen[bank] <= bank_write;
        mem_ren[bank] <= burst_read;
      end
    end

    clock_gate u_address_gate (
      .clk(clk),
      .enable(gates_open | (burst_read | bank_write)),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= '0;
      end else if (burst_read) begin
        mem_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= burst_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS];
      end else begin
        mem_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= {c_index, c_channel[2:1]};
      end
    end

    assign mem_din[bank*64 +: 64] = write_word;
    assign mem_bm[bank*64 +: 64] = {{32{write_high}}, {32{write_low}}};
  end

  // Even channel in the upper half. A mono sample also writes zeros to its partner.
  logic word_clk;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(gates_open | write_now),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
      write_high <= 1'b0;
      write_low <= 1'b0;
    end else begin
      write_word <= c_channel[0] ? {32'd0, c_data} : {c_data, 32'd0};
      write_high <= ~c_channel[0] | c_mono;
      write_low <= c_channel[0] | c_mono;
    end
  end


  // Per-context state
  logic [31:0] adjust [CONTEXTS];
  logic [15:0] last_seq [CONTEXTS];
  logic [15:0] seen [CONTEXTS];
  logic [3:0] outside_run [CONTEXTS];

  // Working copy of the header's context
  logic [15:0] work_seq;
  logic work_enable;
  logic [3:0] work_limit;
  logic [31:0] work_adjust;
  logic [15:0] work_last;
  logic [15:0] work_seen;
  logic [3:0] work_run;
  logic work_synced;
  logic [15:0] work_accepted;
  logic [7:0] work_late;
  logic [7:0] work_duplicates;
  logic work_resync;

  logic pipe_empty;
  logic header_armed;

  // After hdr_done, hdr_valid must be seen low once before the next header, so a
  // header held one cycle too long is not taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_armed <= 1'b1;
    end else if (header_state == HEADER_DECIDE) begin
      header_armed <= 1'b0;
    end else if (!hdr_valid) begin
      header_armed <= 1'b1;
    end
  end

  assign pipe_empty = ~(a_valid | b_valid | c_valid);
  assign header_take = running & (header_state == HEADER_IDLE) & hdr_valid & pipe_empty & header_armed;

  // Shared adder: acc = (acc or ~acc) + operand + carry
  logic [31:0] accumulator;
  logic [31:0] operand;
  logic [31:0] adder_sum;
  logic adder_invert;
  logic adder_carry;

  assign adder_sum = (accumulator ^ {32{adder_invert}}) + operand + 32'(adder_carry);

  // Selected context state
  logic [3:0] select_limit;
  logic [31:0] select_adjust;
  logic [15:0] select_last;
  logic [15:0] select_seen;
  logic [3:0] select_run;
  logic select_synced;
  logic [15:0] select_accepted;
  logic [7:0] select_late;
  logic [7:0] select_duplicates;

  always_comb begin
    select_limit = '0;
    select_adjust = '0;
    select_last = '0;
    select_seen = '0;
    select_run = '0;
    select_synced = 1'b0;
    select_accepted = '0;
    select_late = '0;
    select_duplicates = '0;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      if (work_ctx == CTX_BITS'(ctx)) begin
        select_limit = ctx_resync_count[ctx];
        select_adjust = adjust[ctx];
        select_last = last_seq[ctx];
        select_seen = seen[ctx];
        select_run = outside_run[ctx];
        select_synced = ctx_synced[ctx];
        select_accepted = ctx_accepted[ctx];
        select_late = ctx_late[ctx];
        select_duplicates = ctx_duplicates[ctx];
      end
    end
  end

  // Merge: duplicate check and the state after taking the packet
  logic [15:0] seq_delta;
  logic duplicate;
  logic [15:0] merge_last;
  logic [15:0] merge_seen;
  logic duplicate_next;
  logic [15:0] merge_last_next;
  logic [15:0] merge_seen_next;
  logic [3:0] back;

  assign back = 4'd0 - seq_delta[3:0];

  always_comb begin
    duplicate_next = 1'b0;
    merge_last_next = work_last;
    merge_seen_next = work_seen;
    if (work_seen == 16'd0) begin
      merge_last_next = work_seq;
      merge_seen_next = 16'd1;
    end else if (seq_delta == 16'd0) begin
      duplicate_next = 1'b1;
    end else if (!seq_delta[15]) begin
      merge_last_next = work_seq;
      if (seq_delta[14:4] != 11'd0) begin
        merge_seen_next = 16'd1;
      end else begin
        merge_seen_next = (work_seen << seq_delta[3:0]) | 16'd1;
      end
    end else if (seq_delta[15:4] == 12'hFFF && seq_delta[3:0] != 4'd0) begin
      duplicate_next = work_seen[back];
      merge_seen_next = work_seen | (16'd1 << back);
    end
  end

  // Decision on the first period's window position d = T0 + A + O - P
  logic start_in_window;
  logic start_late;
  logic resync_due;

  assign start_in_window = accumulator[31:7] == 25'd0;
  assign start_late = accumulator[31];
  assign resync_due = (work_limit != 4'd0) & ((5'(work_run) + 5'd1) >= 5'(work_limit));

  function automatic logic [15:0] saturate16(input logic [15:0] value);
    return (&value) ? value : value + 16'd1;
  endfunction

  function automatic logic [7:0] saturate8(input logic [7:0] value);
    return (&value) ? value : value + 8'd1;
  endfunction

  function automatic logic [3:0] saturate4(input logic [3:0] value);
    return (&value) ? value : value + 4'd1;
  endfunction

  // Header registers, one gate per group of states that loads it
  logic header_select;
  logic header_add_adjust;
  logic header_add_offset;
  logic header_subtract_play;
  logic header_decide;
  logic header_resync_negate;
  logic header_resync_add;

  assign header_select = header_state == HEADER_SELECT;
  assign header_add_adjust = header_state == HEADER_ADD_ADJUST;
  assign header_add_offset = header_state == HEADER_ADD_OFFSET;
  assign header_subtract_play = header_state == HEADER_SUBTRACT_PLAY;
  assign header_decide = header_state == HEADER_DECIDE;
  assign header_resync_negate = header_state == HEADER_RESYNC_NEGATE;
  assign header_resync_add = header_state == HEADER_RESYNC_ADD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_done <= 1'b0;
    end else begin
      hdr_done <= header_decide;
    end
  end

  // Header state. The adder's invert and carry are registered with it, decoded from
  // the state being entered, to keep the state decode off the adder.
  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable(gates_open | (header_take | header_busy)),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_state <= HEADER_IDLE;
      adder_invert <= 1'b0;
      adder_carry <= 1'b0;
    end else begin
      adder_invert <= 1'b0;
      adder_carry <= 1'b0;
      case (header_state)
        HEADER_IDLE: header_state <= HEADER_SELECT;
        HEADER_SELECT: header_state <= HEADER_ADD_ADJUST;
        HEADER_ADD_ADJUST: header_state <= HEADER_ADD_OFFSET;
        HEADER_ADD_OFFSET: begin
          header_state <= HEADER_SUBTRACT_PLAY;
          adder_carry <= 1'b1;
        end
        HEADER_SUBTRACT_PLAY: header_state <= HEADER_DECIDE;
        HEADER_DECIDE: begin
          if (work_enable && !duplicate && !start_in_window && resync_due) begin
            header_state <= HEADER_RESYNC_NEGATE;
            adder_invert <= 1'b1;
            adder_carry <= 1'b1;
          end else begin
            header_state <= HEADER_WRITE;
          end
        end
        HEADER_RESYNC_NEGATE: header_state <= HEADER_RESYNC_ADD;
        HEADER_RESYNC_ADD: header_state <= HEADER_WRITE;
        default: header_state <= HEADER_IDLE;
      endcase
    end
  end

  // Header as taken
  logic take_clk;

  clock_gate u_take_gate (
    .clk(clk),
    .enable(gates_open | header_take),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_ctx <= '0;
      work_seq <= '0;
    end else begin
      work_ctx <= hdr_ctx;
      work_seq <= hdr_seq;
    end
  end

  // Adder operands
  logic accumulator_clk;
  logic operand_clk;

  clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(gates_open | (header_take | header_add_adjust | header_add_offset | header_subtract_play | header_resync_negate)),
    .test_enable(scan_en),
    .gated_clk(accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (header_busy) begin
      accumulator <= adder_sum;
    end else begin
      accumulator <= hdr_timestamp;
    end
  end

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(gates_open | (header_select | header_add_adjust | header_add_offset | header_decide | header_resync_negate)),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
    end else begin
      case (header_state)
        HEADER_SELECT: operand <= select_adjust;
        HEADER_ADD_ADJUST: operand <= input_offset;
        HEADER_ADD_OFFSET: operand <= ~play_position;
        HEADER_DECIDE: operand <= RESYNC_MARGIN;
        // resync negate
        default: operand <= work_adjust;
      endcase
    end
  end

  // Sequence distance
  logic delta_clk;

  clock_gate u_delta_gate (
    .clk(clk),
    .enable(gates_open | header_add_adjust),
    .test_enable(scan_en),
    .gated_clk(delta_clk)
  );

  always_ff @(posedge delta_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_delta <= '0;
    end else begin
      seq_delta <= work_seq - work_last;
    end
  end

  // Period and merge result
  logic merge_clk;

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(gates_open | header_add_offset),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_period <= '0;
      duplicate <= 1'b0;
      merge_last <= '0;
      merge_seen <= '0;
    end else begin
      hdr_period <= accumulator;
      duplicate <= duplicate_next;
      merge_last <= merge_last_next;
      merge_seen <= merge_seen_next;
    end
  end

  // Working context state
  logic work_clk;
  logic adjust_clk;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(gates_open | (header_select | header_decide)),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_enable <= 1'b0;
      work_limit <= '0;
      work_last <= '0;
      work_seen <= '0;
      work_run <= '0;
      work_synced <= 1'b0;
      work_accepted <= '0;
      work_late <= '0;
      work_duplicates <= '0;
      work_resync <= 1'b0;
      hdr_accept <= 1'b0;
    end else if (header_select) begin
      work_enable <= input_enable;
      work_limit <= select_limit;
      work_last <= select_last;
      work_seen <= select_seen;
      work_run <= select_run;
      work_synced <= select_synced;
      work_accepted <= select_accepted;
      work_late <= select_late;
      work_duplicates <= select_duplicates;
      work_resync <= 1'b0;
    end else begin
      hdr_accept <= 1'b0;
      if (!work_enable) begin
        hdr_accept <= 1'b0;
      end else if (duplicate) begin
        work_duplicates <= saturate8(work_duplicates);
      end else if (start_in_window) begin
        hdr_accept <= 1'b1;
        work_accepted <= saturate16(work_accepted);
        work_run <= '0;
        work_synced <= 1'b1;
        work_last <= merge_last;
        work_seen <= merge_seen;
      end else begin
        work_late <= saturate8(work_late);
        if (resync_due) begin
          work_resync <= 1'b1;
          work_run <= '0;
          work_synced <= 1'b0;
          work_last <= '0;
          work_seen <= '0;
        end else begin
          // A packet that starts late is still offered, since its later periods
          // can lie inside the window. Its early samples are refused one by one.
          work_run <= saturate4(work_run);
          hdr_accept <= start_late;
          if (start_late) begin
            work_last <= merge_last;
            work_seen <= merge_seen;
          end
        end
      end
    end
  end

  // A = A + 64 - d puts the packet's first period 64 periods ahead of P
  clock_gate u_adjust_gate (
    .clk(clk),
    .enable(gates_open | (header_select | header_resync_add)),
    .test_enable(scan_en),
    .gated_clk(adjust_clk)
  );

  always_ff @(posedge adjust_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_adjust <= '0;
    end else if (header_select) begin
      work_adjust <= select_adjust;
    end else begin
      work_adjust <= adder_sum;
    end
  end

  // Per-context registers. A disabled context keeps its counters and starts again
  // from A = 0 with an empty map and merge state.
  logic header_write;

  assign header_write = header_state == HEADER_WRITE;

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_context
    logic context_write;
    logic state_clk;
    logic count_clk;
    logic [31:0] context_adjust;
    logic [15:0] context_last;
    logic [15:0] context_seen;
    logic [3:0] context_run;
    logic context_synced;
    logic [15:0] context_accepted;
    logic [7:0] context_late;
    logic [7:0] context_duplicates;

    assign context_write = header_write & (work_ctx == CTX_BITS'(ctx));

    clock_gate u_state_gate (
      .clk(clk),
      .enable(~ctx_enable[ctx] | context_write),
      .test_enable(scan_en),
      .gated_clk(state_clk)
    );

    clock_gate u_count_gate (
      .clk(clk),
      .enable(context_write),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_adjust <= '0;
        context_last <= '0;
        context_seen <= '0;
        context_run <= '0;
        context_synced <= 1'b0;
      end else if (!ctx_enable[ctx]) begin
        context_adjust <= '0;
        context_last <= '0;
        context_seen <= '0;
        context_run <= '0;
        context_synced <= 1'b0;
      end else begin
        context_adjust <= work_adjust;
        context_last <= work_last;
        context_seen <= work_seen;
        context_run <= work_run;
        context_synced <= work_synced;
      end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_accepted <= '0;
        context_late <= '0;
        context_duplicates <= '0;
      end else begin
        context_accepted <= work_accepted;
        context_late <= work_late;
        context_duplicates <= work_duplicates;
      end
    end

    assign adjust[ctx] = context_adjust;
    assign last_seq[ctx] = context_last;
    assign seen[ctx] = context_seen;
    assign outside_run[ctx] = context_run;
    assign ctx_synced[ctx] = context_synced;
    assign ctx_accepted[ctx] = context_accepted;
    assign ctx_late[ctx] = context_late;
    assign ctx_duplicates[ctx] = context_duplicates;
  end

  // Valid maps. One write per context and cycle: the burst clears the bit that
  // playout consumed, otherwise the last sample of a period sets its bit. Sets
  // wait out the burst_start cycle, so the two never meet. A reload, a disabled
  // context or a resync clears the whole map and drops a set in the same cycle.
  logic [PERIODS-1:0] map_bits [CONTEXTS];

  // Each map sits behind one gate. Its enable takes stage C's last sample of a
  // period for the set, which covers set_now without its stall and window terms.
  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_map
    logic map_clear;
    logic map_write;
    logic [6:0] map_index;
    logic map_clk;

    assign map_clear = frame_reload | ~ctx_enable[ctx] | (header_write & work_resync & (work_ctx == CTX_BITS'(ctx)));
    assign map_write = burst_start | (set_now & (c_ctx == CTX_BITS'(ctx)));
    assign map_index = burst_start ? burst_clear_index[ctx*7 +: 7] : c_index;

    clock_gate u_map_gate (
      .clk(clk),
      .enable(gates_open | (map_clear | burst_start | (c_valid & c_end & (c_ctx == CTX_BITS'(ctx))))),
      .test_enable(scan_en),
      .gated_clk(map_clk)
    );

    for (genvar period = 0; period < PERIODS; period++) begin : g_bit
      always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
          map_bits[ctx][period] <= 1'b0;
        end else if (map_clear) begin
          map_bits[ctx][period] <= 1'b0;
        end else if (map_write && map_index == 7'(period)) begin
          map_bits[ctx][period] <= ~burst_start;
        end
      end
    end

    assign valid_map[ctx*PERIODS +: PERIODS] = map_bits[ctx];
  end

endmodule
