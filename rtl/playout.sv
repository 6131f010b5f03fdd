// Receive playout: the play position, the one-cycle valid-map lookup, the bank burst
// and the four TDM8 output lanes. When slot 7 of a frame goes to the serializers, the
// lookup takes every context's valid bit for the next frame's period, and a four-cycle
// burst reads one word per bank and cycle into a 32 x 32-bit frame buffer, with silence
// for pairs whose context missed the period or that no context owns. The serializers
// launch one bit per lane in the cycle after each detected BCLK sampling edge.
module playout
  import awaji_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              gates_open,
  input  logic                              scan_en,
  input  logic [G_WIDTH-1:0]                cfg_global,
  input  logic [CONTEXTS*R_WIDTH-1:0]       cfg_rx,

  input  logic                              bclk_sample,
  input  logic [7:0]                        bit_count,
  input  logic                              frame_aligned,
  input  logic [31:0]                       frame_count,
  input  logic                              frame_reload,

  input  logic [CONTEXTS*PERIODS-1:0]       valid_map,
  output logic [31:0]                       play_position,
  output logic                              burst_start,
  output logic [CONTEXTS*7-1:0]             burst_clear_index,
  output logic                              burst_read,
  output logic [BANKS*BANK_ADDR_BITS-1:0]   burst_addr,
  input  logic [BANKS*64-1:0]               bank_rdata,

  output logic [3:0]                        tdm_dout
);

  localparam int PAIRS = CHANNELS / 2;
  localparam int LANE_PAIRS = PAIRS / BANKS;
  localparam int SLOTS = 8;

  // Configuration fields
  logic tdm_enable;
  logic [CONTEXTS-1:0] ctx_enable;
  logic [6:0] ctx_offset [CONTEXTS];
  logic [4:0] ctx_first [CONTEXTS];
  logic [5:0] ctx_channels [CONTEXTS];

  assign tdm_enable = cfg_global[G_TDM_ENABLE];

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_cfg
    assign ctx_enable[ctx] = cfg_rx[ctx*R_WIDTH + R_ENABLE];
    assign ctx_offset[ctx] = cfg_rx[ctx*R_WIDTH + R_OFFSET +: 7];
    assign ctx_first[ctx] = cfg_rx[ctx*R_WIDTH + R_FIRST_CHANNEL +: 5];
    assign ctx_channels[ctx] = cfg_rx[ctx*R_WIDTH + R_CHANNELS +: 6];
  end

  // Pair ownership, refreshed one pair a cycle
  logic [3:0] scan_pair;
  logic [3:0] scan_pair_held;
  logic [CONTEXTS-1:0] scan_claim_next;
  logic [CONTEXTS-1:0] scan_claim;
  logic [CTX_BITS-1:0] scan_owner;
  logic [PAIRS-1:0] pair_owned;
  logic [CTX_BITS-1:0] pair_owner [PAIRS];

  always_comb begin
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      logic [5:0] pair_limit;
      pair_limit = 6'((7'(ctx_first[ctx]) + 7'(ctx_channels[ctx]) + 7'd1) >> 1);
      scan_claim_next[ctx] = ctx_enable[ctx]
                           & (scan_pair >= ctx_first[ctx][4:1])
                           & (6'(scan_pair) < pair_limit);
    end
  end

  // Overlapping contexts are a configuration error: the lowest one wins
  always_comb begin
    scan_owner = '0;
    for (int ctx = CONTEXTS - 1; ctx >= 0; ctx--) begin
      if (scan_claim[ctx]) begin
        scan_owner = CTX_BITS'(ctx);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pair <= '0;
      scan_pair_held <= '0;
      scan_claim <= '0;
    end else begin
      scan_pair <= scan_pair + 4'd1;
      scan_pair_held <= scan_pair;
      scan_claim <= scan_claim_next;
    end
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_owner
    logic owned;
    logic [CTX_BITS-1:0] owner;
    logic owner_clk;

    clock_gate u_owner_gate (
      .clk(clk),
      .enable(gates_open | (scan_pair_held == 4'(pair))),
      .test_enable(scan_en),
      .gated_clk(owner_clk)
    );

    always_ff @(posedge owner_clk or negedge rst_n) begin
      if (!rst_n) begin
        owned <= 1'b0;
        owner <= '0;
      end else begin
        owned <= |scan_claim;
        owner <= scan_owner;
      end
    end

    assign pair_owned[pair] = owned;
    assign pair_owner[pair] = owner;
  end

  // Burst sequence: step 0 is the burst_start cycle, reads leave in steps 1 to 4,
  // read data returns in steps 4 to 7
  logic burst_trigger;
  logic burst_active;
  logic [2:0] burst_step;

  assign burst_trigger = bclk_sample & frame_aligned & (bit_count == 8'd223);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_start <= 1'b0;
    end else begin
      burst_start <= burst_trigger;
    end
  end

  logic burst_clk;

  clock_gate u_burst_gate (
    .clk(clk),
    .enable(gates_open | (frame_reload | burst_trigger | burst_active)),
    .test_enable(scan_en),
    .gated_clk(burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_step <= '0;
    end else begin
      if (frame_reload) begin
        burst_active <= 1'b0;
      end else if (burst_trigger) begin
        burst_active <= 1'b1;
        burst_step <= '0;
      end else if (burst_active) begin
        burst_step <= burst_step + 3'd1;
        if (burst_step == 3'd7) begin
          burst_active <= 1'b0;
        end
      end
    end
  end

  // Play position
  logic position_clk;

  clock_gate u_position_gate (
    .clk(clk),
    .enable(frame_reload | burst_trigger),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      play_position <= '0;
    end else begin
      play_position <= (frame_reload ? frame_count : play_position) + 32'd1;
    end
  end

  // Lookup index per context, registered the cycle before burst_start
  logic [6:0] lookup_index [CONTEXTS];
  logic index_clk;

  clock_gate u_index_gate (
    .clk(clk),
    .enable(burst_trigger),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_index
    always_ff @(posedge index_clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_index[ctx] <= '0;
      end else begin
        lookup_index[ctx] <= play_position[6:0] - ctx_offset[ctx];
      end
    end

    assign burst_clear_index[ctx*7 +: 7] = lookup_index[ctx];
  end

  // One-cycle lookup. The jitter buffer clears the same bits in this cycle, so
  // this is the only time playout can see them.
  logic [CONTEXTS-1:0] context_hit;
  logic hit_clk;

  clock_gate u_hit_gate (
    .clk(clk),
    .enable(burst_start),
    .test_enable(scan_en),
    .gated_clk(hit_clk)
  );

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_hit
    logic [PERIODS-1:0] context_map;

    assign context_map = valid_map[ctx*PERIODS +: PERIODS];

    always_ff @(posedge hit_clk or negedge rst_n) begin
      if (!rst_n) begin
        context_hit[ctx] <= 1'b0;
      end else begin
        context_hit[ctx] <= ctx_enable[ctx] & context_map[lookup_index[ctx]];
      end
    end
  end

  // Bank reads
  logic [1:0] read_pair;
  logic read_now;

  logic address_clk;

  assign read_pair = burst_step[1:0];
  assign read_now = burst_active & ~burst_step[2] & ~frame_reload;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(read_now),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_read <= 1'b0;
    end else begin
      burst_read <= read_now;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    logic [CTX_BITS-1:0] read_owner;
    logic [6:0] read_index;

    assign read_owner = pair_owner[bank*LANE_PAIRS + int'(read_pair)];

    always_comb begin
      read_index = '0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (read_owner == CTX_BITS'(ctx)) begin
          read_index = lookup_index[ctx];
        end
      end
    end

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        burst_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= '0;
      end else begin
        burst_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS] <= {read_index, read_pair};
      end
    end
  end

  // Silence masks, one per bank, set the step before each pair's data returns
  logic [1:0] mask_pair;
  logic mask_now;
  logic [BANKS-1:0] pair_plays;
  logic mask_clk;

  assign mask_pair = burst_step[1:0] + 2'd1;
  assign mask_now = burst_active & (burst_step >= 3'd3) & (burst_step <= 3'd6);

  clock_gate u_mask_gate (
    .clk(clk),
    .enable(gates_open | mask_now),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_mask
    logic [3:0] mask_index;
    logic owner_hit;

    assign mask_index = 4'(bank*LANE_PAIRS) + 4'(mask_pair);

    always_comb begin
      owner_hit = 1'b0;
      for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
        if (pair_owner[mask_index] == CTX_BITS'(ctx)) begin
          owner_hit = context_hit[ctx];
        end
      end
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_plays[bank] <= 1'b0;
      end else begin
        pair_plays[bank] <= pair_owned[mask_index] & owner_hit;
      end
    end
  end

  // Frame buffer, one gate per pair position across the four banks
  logic [31:0] frame_buffer [BANKS][SLOTS];
  logic [1:0] fill_pair;
  logic fill_now;
  logic [LANE_PAIRS-1:0] fill_clk;

  assign fill_pair = burst_step[1:0];
  assign fill_now = burst_active & burst_step[2];

  for (genvar pair = 0; pair < LANE_PAIRS; pair++) begin : g_fill_gate
    clock_gate u_fill_gate (
      .clk(clk),
      .enable(fill_now & (fill_pair == 2'(pair))),
      .test_enable(scan_en),
      .gated_clk(fill_clk[pair])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fill
    logic [31:0] even_sample;
    logic [31:0] odd_sample;

    assign even_sample = bank_rdata[bank*64 + 32 +: 32] & {32{pair_plays[bank]}};
    assign odd_sample = bank_rdata[bank*64 +: 32] & {32{pair_plays[bank]}};

    for (genvar pair = 0; pair < LANE_PAIRS; pair++) begin : g_pair
      logic [31:0] even_word;
      logic [31:0] odd_word;

      always_ff @(posedge fill_clk[pair] or negedge rst_n) begin
        if (!rst_n) begin
          even_word <= '0;
          odd_word <= '0;
        end else begin
          even_word <= even_sample;
          odd_word <= odd_sample;
        end
      end

      assign frame_buffer[bank][2*pair] = even_word;
      assign frame_buffer[bank][2*pair+1] = odd_word;
    end
  end

  // Buffer state. A frame plays from the buffer only if its burst completed with
  // no reload since, so the first frame after a reload is silent.
  logic buffer_ready;
  logic frame_playing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_ready <= 1'b0;
    end else if (frame_reload || !frame_aligned) begin
      buffer_ready <= 1'b0;
    end else if (burst_active && burst_step == 3'd7) begin
      buffer_ready <= 1'b1;
    end
  end

  logic frame_wrap;
  logic source_ok;

  assign frame_wrap = bit_count == 8'd255;
  assign source_ok = ~frame_reload & (frame_wrap ? buffer_ready : frame_playing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_playing <= 1'b0;
    end else if (frame_reload || !frame_aligned) begin
      frame_playing <= 1'b0;
    end else if (bclk_sample && frame_wrap) begin
      frame_playing <= buffer_ready;
    end
  end

  // Serializers. After the edge of bit k the flop launches bit k+1, so the last bit
  // of a slot loads the next slot's word.
  logic slot_load;
  logic [2:0] next_slot;
  logic [31:0] lane_shift [BANKS];
  logic [BANKS-1:0] lane_bit;

  logic lane_clk;

  assign slot_load = bit_count[4:0] == 5'd31;
  assign next_slot = bit_count[7:5] + 3'd1;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(bclk_sample),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    logic [31:0] slot_word;

    assign slot_word = frame_buffer[lane][next_slot];

    always_comb begin
      if (!source_ok) begin
        lane_bit[lane] = 1'b0;
      end else if (slot_load) begin
        lane_bit[lane] = slot_word[31];
      end else begin
        lane_bit[lane] = lane_shift[lane][31];
      end
    end

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_shift[lane] <= '0;
      end else if (!source_ok) begin
        lane_shift[lane] <= '0;
      end else if (slot_load) begin
        lane_shift[lane] <= {slot_word[30:0], 1'b0};
      end else begin
        lane_shift[lane] <= {lane_shift[lane][30:0], 1'b0};
      end
    end
  end

  // Output flops, the last stage before the pads. They change only in the cycle
  // after a sampling edge, except when alignment is lost with BCLK stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdm_dout <= '0;
    end else if (bclk_sample) begin
      tdm_dout <= lane_bit & {BANKS{frame_aligned & tdm_enable}};
    end else if (!frame_aligned) begin
      tdm_dout <= '0;
    end
  end

endmodule
