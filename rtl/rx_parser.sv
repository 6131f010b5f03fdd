// Receive parser. We take whole frames from the two frame FIFOs in turn and decode
// them a word at a time as Ethernet, IPv4, UDP and then RTP or PTP, dropping the rest
// of a frame from its FIFO as soon as one check fails. A matched RTP packet is offered
// to the jitter buffer by its header, and once accepted its payload passes through a
// three-word byte ring that yields one L16 or L24 sample a cycle. Sync, Follow_Up and
// Delay_Resp messages leave as one decoded record each.
module rx_parser
  import awaji_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          gates_open,
  input  logic                          scan_en,
  input  logic                          hold,
  input  logic [G_WIDTH-1:0]            cfg_global,
  input  logic [CONTEXTS*R_WIDTH-1:0]   cfg_rx,

  input  logic [1:0]                    in_valid,
  input  logic [1:0]                    in_first,
  input  logic [1:0]                    in_last,
  input  logic [31:0]                   in_data_a,
  input  logic [31:0]                   in_data_b,
  output logic [1:0]                    in_ready,
  output logic [1:0]                    in_skip,

  output logic                          hdr_valid,
  output logic [CTX_BITS-1:0]           hdr_ctx,
  output logic                          hdr_port,
  output logic [15:0]                   hdr_seq,
  output logic [31:0]                   hdr_timestamp,
  input  logic                          hdr_done,
  input  logic                          hdr_accept,
  input  logic [31:0]                   hdr_period,

  output logic                          smp_valid,
  input  logic                          smp_ready,
  output logic [CTX_BITS-1:0]           smp_ctx,
  output logic [31:0]                   smp_period,
  output logic [4:0]                    smp_channel,
  output logic [31:0]                   smp_data,
  output logic                          smp_mono,
  output logic                          smp_period_end,

  output logic                          ptp_valid,
  output logic                          ptp_port,
  output logic [3:0]                    ptp_type,
  output logic [15:0]                   ptp_seq,
  output logic [31:0]                   ptp_seconds,
  output logic [29:0]                   ptp_ns,
  output logic [31:0]                   ptp_correction,
  output logic                          ptp_two_step,
  output logic                          ptp_for_us,
  output logic [STAMP_BITS-1:0]         ptp_stamp
);

  typedef enum logic [1:0] {
    IDLE,
    DESCRIPTOR,
    FRAME
  } reader_state_t;

  typedef enum logic [2:0] {
    WALK_OFF,
    WALK_CSRC,
    WALK_EXT_HEAD,
    WALK_EXT,
    WALK_DATA
  } walk_state_t;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [15:0] PTP_EVENT_PORT = 16'd319;
  localparam logic [15:0] PTP_GENERAL_PORT = 16'd320;
  localparam logic [31:0] PTP_GROUP = 32'hE000_0181;
  localparam logic [3:0] PTP_SYNC = 4'h0;
  localparam logic [3:0] PTP_FOLLOW_UP = 4'h8;
  localparam logic [3:0] PTP_DELAY_RESP = 4'h9;

  // Fixed header positions, counted in frame words after the descriptor
  localparam int HEAD_WORDS = 24;
  localparam int W_MAC_HIGH = 0;
  localparam int W_MAC_LOW = 1;
  localparam int W_ETHERTYPE = 3;
  localparam int W_FRAGMENT = 5;
  localparam int W_SOURCE_HIGH = 6;
  localparam int W_SOURCE_LOW = 7;
  localparam int W_DEST_LOW = 8;
  localparam int W_UDP_PORT = 9;
  localparam int W_BODY_FIRST = 10;
  localparam int W_BODY_SECOND = 11;
  localparam int W_BODY_THIRD = 12;
  localparam int W_PTP_CORRECTION = 13;
  localparam int W_PTP_SEQ = 18;
  localparam int W_PTP_SECONDS = 19;
  localparam int W_PTP_NS = 20;
  localparam int W_PTP_NS_LOW = 21;
  localparam int W_PTP_REQUESTER = 22;
  localparam int W_PTP_REQUESTER_PORT = 23;

  reader_state_t state;
  walk_state_t walk;
  logic port;

  // Configuration seen from the current port
  logic [47:0] own_mac;
  logic [31:0] own_ip;
  logic [7:0] ptp_domain;

  assign own_mac = port ? cfg_global[G_MAC_B +: 48] : cfg_global[G_MAC_A +: 48];
  assign own_ip = port ? cfg_global[G_IP_B +: 32] : cfg_global[G_IP_A +: 32];
  assign ptp_domain = cfg_global[G_PTP_DOMAIN +: 8];

  logic [CONTEXTS-1:0] ctx_usable;
  logic [CONTEXTS-1:0] ctx_l24;
  logic [4:0] ctx_first [CONTEXTS];
  logic [5:0] ctx_channels [CONTEXTS];
  logic [31:0] ctx_dst [CONTEXTS];
  logic [31:0] ctx_src [CONTEXTS];
  logic [15:0] ctx_udp [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_ctx_cfg
    localparam int BASE = c * R_WIDTH;
    logic on_port;

    assign on_port = port ? cfg_rx[BASE + R_PORTS + 1] : cfg_rx[BASE + R_PORTS];
    assign ctx_channels[c] = cfg_rx[BASE + R_CHANNELS +: 6];
    assign ctx_first[c] = cfg_rx[BASE + R_FIRST_CHANNEL +: 5];
    assign ctx_l24[c] = cfg_rx[BASE + R_L24];
    assign ctx_usable[c] = cfg_rx[BASE + R_ENABLE] & on_port & (ctx_channels[c] != 6'd0);
    assign ctx_dst[c] = port ? cfg_rx[BASE + R_DST_B +: 32] : cfg_rx[BASE + R_DST_A +: 32];
    assign ctx_src[c] = port ? cfg_rx[BASE + R_SRC_B +: 32] : cfg_rx[BASE + R_SRC_A +: 32];
    assign ctx_udp[c] = port ? cfg_rx[BASE + R_UDP_B +: 16] : cfg_rx[BASE + R_UDP_A +: 16];
  end

  // Selected FIFO stream
  logic word_valid;
  logic word_first;
  logic word_last;
  logic [31:0] word_data;

  assign word_valid = port ? in_valid[1] : in_valid[0];
  assign word_first = port ? in_first[1] : in_first[0];
  assign word_last = port ? in_last[1] : in_last[0];
  assign word_data = port ? in_data_b : in_data_a;

  // Frame progress flags
  logic last_taken;
  logic reject;
  logic ptp_done;
  logic unpack_done;
  logic [2:0] tail_count;
  logic tail_expired;
  logic frame_end;
  logic credit_ok;
  logic want_word;
  logic take;
  logic frame_begin;

  // Stage A and ring fill
  logic a_valid;
  logic [3:0] occupancy;

  assign tail_expired = (tail_count == 3'd7);
  assign frame_end = (state == FRAME) & ~hdr_valid & (reject | ptp_done | unpack_done | tail_expired);

  // A word is taken only while stage A and the ring together have room for it, so
  // in_ready comes from registers alone and the ring never holds more than 12 bytes
  assign credit_ok = a_valid ? (occupancy <= 4'd4) : (occupancy <= 4'd8);

  always_comb begin
    want_word = 1'b0;
    if (state == DESCRIPTOR) begin
      want_word = ~hold;
    end else if (state == FRAME) begin
      want_word = ~last_taken & ~reject & ~ptp_done & ~unpack_done & credit_ok;
    end
  end

  assign take = want_word & word_valid;
  assign frame_begin = (state == DESCRIPTOR) & take & word_first;

  assign in_ready[0] = want_word & ~port;
  assign in_ready[1] = want_word & port;
  assign in_skip[0] = frame_end & ~last_taken & ~port;
  assign in_skip[1] = frame_end & ~last_taken & port;

  // Port choice, alternating between ports by frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      port <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!hold && in_valid != 2'b00) begin
            state <= DESCRIPTOR;
            if (port ? in_valid[0] : in_valid[1]) begin
              port <= ~port;
            end
          end
        end
        DESCRIPTOR: begin
          if (hold || !word_valid) begin
            state <= IDLE;
          end else if (frame_begin) begin
            state <= FRAME;
          end
        end
        FRAME: begin
          if (frame_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Stage A holds the last word taken. A word other than a descriptor at a frame
  // boundary is taken and dropped, which brings us back in step with the FIFO.
  logic a_descriptor;
  logic [31:0] a_data;
  logic [8:0] a_index;
  logic [8:0] word_count;
  logic word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= take & ((state == FRAME) | word_first);
    end
  end

  // Words are taken only outside IDLE, and take itself is too deep for an enable
  clock_gate u_word_gate (
    .clk(clk),
    .enable(gates_open | (state != IDLE)),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_descriptor <= 1'b0;
      a_data <= '0;
      a_index <= '0;
      word_count <= '0;
    end else if (take) begin
      a_descriptor <= (state == DESCRIPTOR);
      a_data <= word_data;
      a_index <= word_count;
      word_count <= (state == DESCRIPTOR) ? 9'd0 : word_count + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
    end else if (frame_begin) begin
      last_taken <= word_last;
    end else if (take && state == FRAME) begin
      last_taken <= word_last;
    end
  end

  // Header word decode
  logic [15:0] high;
  logic [15:0] low;
  logic [HEAD_WORDS-1:0] at;

  assign high = a_data[31:16];
  assign low = a_data[15:0];

  // Stage A never holds a word in DESCRIPTOR, so a header word never meets frame_begin
  for (genvar w = 0; w < HEAD_WORDS; w++) begin : g_at
    assign at[w] = a_valid & ~a_descriptor & (a_index == w);
  end

  // Ingress stamp and the room left for UDP
  logic [STAMP_BITS-1:0] frame_stamp;
  logic [11:0] room;
  logic descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(gates_open | (a_valid & a_descriptor)),
    .test_enable(scan_en),
    .gated_clk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stamp <= '0;
      room <= '0;
    end else begin
      frame_stamp <= a_data[31:20];
      room <= {1'b0, a_data[10:0]} - 12'd34;
    end
  end

  // Own, broadcast or IPv4 multicast destination
  logic mac_high_own;
  logic mac_high_broadcast;
  logic mac_multicast;
  logic mac_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_high_own <= 1'b0;
      mac_high_broadcast <= 1'b0;
      mac_multicast <= 1'b0;
    end else if (at[W_MAC_HIGH]) begin
      mac_high_own <= (a_data == own_mac[47:16]);
      mac_high_broadcast <= (a_data == 32'hFFFF_FFFF);
      mac_multicast <= (a_data[31:8] == 24'h01_005E);
    end
  end

  assign mac_ok = (mac_high_own & (high == own_mac[15:0]))
                | (mac_high_broadcast & (high == 16'hFFFF))
                | mac_multicast;

  // IPv4 header checksum. The ten halfwords of a good header fold to exactly 0xFFFF,
  // and their sum has 20 bits, so one fold is enough.
  logic [16:0] checksum_part;
  logic [19:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [3:0] checksum_step;
  logic checksum_add;
  logic take_high;
  logic take_low;

  assign take_high = |at[8:4];
  assign take_low = |at[7:3];

  logic part_clk;
  logic sum_clk;
  logic fold_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum_add <= 1'b0;
      checksum_step <= '0;
    end else begin
      checksum_add <= take_high | take_low;
      if (frame_begin) begin
        checksum_step <= '0;
      end else begin
        checksum_step <= {checksum_step[3] | checksum_step[2], checksum_step[1:0], at[W_DEST_LOW]};
      end
    end
  end

  clock_gate u_part_gate (
    .clk(clk),
    .enable(gates_open | (take_high | take_low)),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum_part <= '0;
    end else begin
      checksum_part <= (take_high ? {1'b0, high} : 17'd0) + (take_low ? {1'b0, low} : 17'd0);
    end
  end

  // Frame starts only in DESCRIPTOR
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(gates_open | (checksum_add | (state == DESCRIPTOR))),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum_sum <= '0;
    end else if (frame_begin) begin
      checksum_sum <= '0;
    end else if (checksum_add) begin
      checksum_sum <= checksum_sum + {3'b000, checksum_part};
    end
  end

  clock_gate u_fold_gate (
    .clk(clk),
    .enable(gates_open | checksum_step[1]),
    .test_enable(scan_en),
    .gated_clk(fold_clk)
  );

  always_ff @(posedge fold_clk or negedge rst_n) begin
    if (!rst_n) begin
      checksum_fold <= '0;
    end else if (!frame_begin) begin
      checksum_fold <= {1'b0, checksum_sum[15:0]} + {13'd0, checksum_sum[19:16]};
    end
  end

  // Context candidates, narrowed halfword by halfword
  logic [CONTEXTS-1:0] candidate;
  logic [CONTEXTS-1:0] candidate_keep;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      candidate_keep[c] = 1'b1;
      if (at[W_SOURCE_HIGH]) begin
        candidate_keep[c] = (low == ctx_src[c][31:16]);
      end
      if (at[W_SOURCE_LOW]) begin
        candidate_keep[c] = (high == ctx_src[c][15:0]) & (low == ctx_dst[c][31:16]);
      end
      if (at[W_DEST_LOW]) begin
        candidate_keep[c] = (high == ctx_dst[c][15:0]);
      end
      if (at[W_UDP_PORT]) begin
        candidate_keep[c] = (high == ctx_udp[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else if (frame_begin) begin
      candidate <= ctx_usable;
    end else begin
      candidate <= candidate & candidate_keep;
    end
  end

  // Lowest candidate wins
  logic [2:0] match_step;
  logic [CTX_BITS-1:0] lowest;
  logic matched;
  logic [CTX_BITS-1:0] ctx;
  logic [5:0] channels;
  logic [5:0] last_index;
  logic [4:0] first_channel;
  logic l24;
  logic [7:0] period_bytes;

  logic [5:0] lowest_channels;
  logic [4:0] lowest_first;
  logic lowest_l24;

  always_comb begin
    lowest = '0;
    lowest_channels = '0;
    lowest_first = '0;
    lowest_l24 = 1'b0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (candidate[c]) begin
        lowest = CTX_BITS'(c);
        lowest_channels = ctx_channels[c];
        lowest_first = ctx_first[c];
        lowest_l24 = ctx_l24[c];
      end
    end
  end

  logic match_clk;
  logic period_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_step <= '0;
      matched <= 1'b0;
    end else if (frame_begin) begin
      match_step <= '0;
      matched <= 1'b0;
    end else begin
      match_step <= {match_step[2] | match_step[1], match_step[0], at[W_UDP_PORT]};
      if (match_step[0]) begin
        matched <= (candidate != '0);
      end
    end
  end

  clock_gate u_match_gate (
    .clk(clk),
    .enable(gates_open | match_step[0]),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx <= '0;
      channels <= '0;
      first_channel <= '0;
      l24 <= 1'b0;
    end else if (!frame_begin) begin
      ctx <= lowest;
      channels <= lowest_channels;
      first_channel <= lowest_first;
      l24 <= lowest_l24;
    end
  end

  clock_gate u_period_gate (
    .clk(clk),
    .enable(gates_open | match_step[1]),
    .test_enable(scan_en),
    .gated_clk(period_clk)
  );

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index <= '0;
      period_bytes <= '0;
    end else if (!frame_begin) begin
      last_index <= channels - 6'd1;
      period_bytes <= l24 ? ({2'b00, channels} + {1'b0, channels, 1'b0}) : {1'b0, channels, 1'b0};
    end
  end

  // UDP ports, length and the PTP destination
  logic ptp_dest_group;
  logic ptp_dest_own;
  logic is_ptp;
  logic ptp_event;
  logic [10:0] udp_length;
  logic udp_long;
  logic [11:0] payload_limit;
  logic udp_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_dest_group <= 1'b0;
      ptp_dest_own <= 1'b0;
      is_ptp <= 1'b0;
    end else if (frame_begin) begin
      is_ptp <= 1'b0;
    end else begin
      if (at[W_SOURCE_LOW]) begin
        ptp_dest_group <= (low == PTP_GROUP[31:16]);
        ptp_dest_own <= (low == own_ip[31:16]);
      end
      if (at[W_DEST_LOW]) begin
        ptp_dest_group <= ptp_dest_group & (high == PTP_GROUP[15:0]);
        ptp_dest_own <= ptp_dest_own & (high == own_ip[15:0]);
      end
      if (at[W_UDP_PORT]) begin
        is_ptp <= ((high == PTP_EVENT_PORT) | (high == PTP_GENERAL_PORT)) & (ptp_dest_group | ptp_dest_own);
      end
    end
  end

  clock_gate u_udp_gate (
    .clk(clk),
    .enable(gates_open | at[W_UDP_PORT]),
    .test_enable(scan_en),
    .gated_clk(udp_clk)
  );

  always_ff @(posedge udp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_event <= 1'b0;
      udp_length <= '0;
      udp_long <= 1'b0;
    end else begin
      ptp_event <= (high == PTP_EVENT_PORT);
      udp_length <= low[10:0];
      udp_long <= (low[15:11] != 5'd0);
    end
  end

  // RTP fixed header
  logic rtp_extension;
  logic [3:0] rtp_csrc_count;
  logic stamp_done;
  logic [3:0] ptp_message;
  logic [15:0] timestamp_high;
  logic [15:0] timestamp_low;
  logic body_clk;
  logic sequence_clk;
  logic timestamp_clk;

  assign ptp_message = low[11:8];
  assign hdr_timestamp = {timestamp_high, timestamp_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_done <= 1'b0;
    end else if (frame_begin) begin
      stamp_done <= 1'b0;
    end else if (at[W_BODY_THIRD] && !is_ptp) begin
      stamp_done <= 1'b1;
    end
  end

  // First body word, RTP or PTP
  clock_gate u_body_gate (
    .clk(clk),
    .enable(gates_open | at[W_BODY_FIRST]),
    .test_enable(scan_en),
    .gated_clk(body_clk)
  );

  always_ff @(posedge body_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_limit <= '0;
      rtp_extension <= 1'b0;
      rtp_csrc_count <= '0;
      ptp_type <= '0;
    end else begin
      payload_limit <= {1'b0, udp_length} + 12'd32;
      rtp_extension <= low[12];
      rtp_csrc_count <= low[11:8];
      if (is_ptp) begin
        ptp_type <= ptp_message;
      end
    end
  end

  clock_gate u_sequence_gate (
    .clk(clk),
    .enable(gates_open | (at[W_BODY_SECOND] & ~is_ptp)),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_seq <= '0;
      timestamp_high <= '0;
    end else begin
      hdr_seq <= high;
      timestamp_high <= low;
    end
  end

  clock_gate u_timestamp_gate (
    .clk(clk),
    .enable(gates_open | (at[W_BODY_THIRD] & ~is_ptp)),
    .test_enable(scan_en),
    .gated_clk(timestamp_clk)
  );

  always_ff @(posedge timestamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_low <= '0;
    end else begin
      timestamp_low <= high;
    end
  end

  // CSRC list and header extension walk, to the first payload word
  logic [8:0] skip_left;
  logic payload_start;
  logic walk_fail;
  logic ring_write;

  always_comb begin
    payload_start = 1'b0;
    walk_fail = 1'b0;
    if (a_valid && !a_descriptor && skip_left == 9'd0) begin
      case (walk)
        WALK_CSRC: payload_start = ~rtp_extension;
        WALK_EXT_HEAD: begin
          payload_start = (high == 16'd0);
          walk_fail = (high[15:9] != 7'd0);
        end
        WALK_EXT: payload_start = 1'b1;
        default: payload_start = 1'b0;
      endcase
    end
  end

  logic walk_clk;

  assign ring_write = payload_start | (a_valid & ~a_descriptor & (walk == WALK_DATA));

  // Walk steps only on a word, reset only in DESCRIPTOR
  clock_gate u_walk_gate (
    .clk(clk),
    .enable(gates_open | (a_valid | (state == DESCRIPTOR))),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= WALK_OFF;
      skip_left <= '0;
    end else if (frame_begin) begin
      walk <= WALK_OFF;
      skip_left <= '0;
    end else if (at[W_BODY_THIRD] && !is_ptp) begin
      walk <= WALK_CSRC;
      skip_left <= {5'd0, rtp_csrc_count};
    end else if (a_valid && !a_descriptor && walk != WALK_OFF && walk != WALK_DATA) begin
      if (skip_left != 9'd0) begin
        skip_left <= skip_left - 9'd1;
      end else if (payload_start) begin
        walk <= WALK_DATA;
      end else if (walk == WALK_CSRC) begin
        walk <= WALK_EXT_HEAD;
      end else if (walk == WALK_EXT_HEAD && !walk_fail) begin
        walk <= WALK_EXT;
        skip_left <= high[8:0] - 9'd1;
      end
    end
  end

  // Checks that drop the frame. RTP padding is refused, because its length byte comes
  // last in the packet, after the samples would have gone out.
  logic fail;
  logic length_fail;
  logic ptp_kind_ok;

  assign length_fail = udp_long | room[11] | ({1'b0, udp_length} > room) | (~is_ptp & (udp_length < 11'd20));

  always_comb begin
    case (ptp_message)
      PTP_SYNC: ptp_kind_ok = ptp_event;
      PTP_FOLLOW_UP: ptp_kind_ok = ~ptp_event;
      PTP_DELAY_RESP: ptp_kind_ok = ~ptp_event;
      default: ptp_kind_ok = 1'b0;
    endcase
  end

  always_comb begin
    fail = 1'b0;
    if (at[W_MAC_LOW] && !mac_ok) begin
      fail = 1'b1;
    end
    if (at[W_ETHERTYPE] && (high != ETHERTYPE_IPV4 || low[15:8] != 8'h45)) begin
      fail = 1'b1;
    end
    if (at[W_FRAGMENT] && (high[13:0] != 14'd0 || low[7:0] != PROTOCOL_UDP)) begin
      fail = 1'b1;
    end
    if (at[W_BODY_FIRST] && length_fail) begin
      fail = 1'b1;
    end
    if (at[W_BODY_FIRST] && !is_ptp && (low[15:14] != 2'd2 || low[13])) begin
      fail = 1'b1;
    end
    if (at[W_BODY_FIRST] && is_ptp && (low[3:0] != 4'd2 || !ptp_kind_ok)) begin
      fail = 1'b1;
    end
    if (at[W_BODY_SECOND] && is_ptp && low[15:8] != ptp_domain) begin
      fail = 1'b1;
    end
    if (checksum_step[2] && checksum_fold != 17'h0_FFFF) begin
      fail = 1'b1;
    end
    if (match_step[1] && !matched && !is_ptp) begin
      fail = 1'b1;
    end
    if (walk_fail) begin
      fail = 1'b1;
    end
    if (hdr_valid && hdr_done && !hdr_accept) begin
      fail = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reject <= 1'b0;
    end else if (frame_begin) begin
      reject <= 1'b0;
    end else if (state == FRAME && fail) begin
      reject <= 1'b1;
    end
  end

  // A frame that ends before its decision is closed after a short wait
  logic input_ended;
  logic accepted;

  assign input_ended = last_taken & ~a_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
    end else if (frame_begin) begin
      tail_count <= '0;
    end else if (state == FRAME && input_ended && !hdr_valid && !accepted && !smp_valid && !tail_expired) begin
      tail_count <= tail_count + 3'd1;
    end
  end

  // PTP message fields
  logic ptp_fields_done;
  logic requester_match;
  logic ptp_length_ok;

  assign ptp_length_ok = (ptp_type == PTP_DELAY_RESP) ? (udp_length >= 11'd62) : (udp_length >= 11'd52);

  logic [15:0] seconds_high;
  logic [15:0] seconds_low;
  logic [13:0] ns_high;
  logic [15:0] ns_low;
  logic correction_clk;
  logic sequence_ptp_clk;
  logic seconds_clk;
  logic ns_clk;
  logic ns_low_clk;

  assign ptp_seconds = {seconds_high, seconds_low};
  assign ptp_ns = {ns_high, ns_low};

  // One gate per message word
  clock_gate u_correction_gate (
    .clk(clk),
    .enable(gates_open | (at[W_PTP_CORRECTION] & is_ptp)),
    .test_enable(scan_en),
    .gated_clk(correction_clk)
  );

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_correction <= '0;
    end else begin
      ptp_correction <= a_data;
    end
  end

  clock_gate u_sequence_ptp_gate (
    .clk(clk),
    .enable(gates_open | (at[W_PTP_SEQ] & is_ptp)),
    .test_enable(scan_en),
    .gated_clk(sequence_ptp_clk)
  );

  always_ff @(posedge sequence_ptp_clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_seq <= '0;
    end else begin
      ptp_seq <= high;
    end
  end

  clock_gate u_seconds_gate (
    .clk(clk),
    .enable(gates_open | (at[W_PTP_SECONDS] & is_ptp)),
    .test_enable(scan_en),
    .gated_clk(seconds_clk)
  );

  always_ff @(posedge seconds_clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds_high <= '0;
    end else begin
      seconds_high <= low;
    end
  end

  clock_gate u_ns_gate (
    .clk(clk),
    .enable(gates_open | (at[W_PTP_NS] & is_ptp)),
    .test_enable(scan_en),
    .gated_clk(ns_clk)
  );

  always_ff @(posedge ns_clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds_low <= '0;
      ns_high <= '0;
    end else begin
      seconds_low <= high;
      ns_high <= low[13:0];
    end
  end

  clock_gate u_ns_low_gate (
    .clk(clk),
    .enable(gates_open | (at[W_PTP_NS_LOW] & is_ptp)),
    .test_enable(scan_en),
    .gated_clk(ns_low_clk)
  );

  always_ff @(posedge ns_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      ns_low <= '0;
    end else begin
      ns_low <= high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_two_step <= 1'b0;
      requester_match <= 1'b0;
      ptp_fields_done <= 1'b0;
    end else if (frame_begin) begin
      ptp_fields_done <= 1'b0;
    end else if (is_ptp) begin
      if (at[W_BODY_THIRD]) begin
        ptp_two_step <= a_data[25];
      end
      if (at[W_PTP_NS_LOW]) begin
        requester_match <= (low == own_mac[47:32]);
      end
      if (at[W_PTP_REQUESTER]) begin
        requester_match <= requester_match
                         & (a_data == {own_mac[31:24], 16'hFFFE, own_mac[23:16]});
      end
      if (at[W_PTP_REQUESTER_PORT]) begin
        requester_match <= requester_match & (a_data == {own_mac[15:0], 16'h0001});
      end
      ptp_fields_done <= ptp_fields_done
                       | (at[W_PTP_NS_LOW] & (ptp_type != PTP_DELAY_RESP))
                       | at[W_PTP_REQUESTER_PORT];
    end
  end

  // One record per accepted message
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_valid <= 1'b0;
      ptp_for_us <= 1'b0;
      ptp_done <= 1'b0;
    end else if (frame_begin) begin
      ptp_valid <= 1'b0;
      ptp_done <= 1'b0;
    end else begin
      ptp_valid <= (state == FRAME) & ptp_fields_done & ~ptp_done & ~reject & ptp_length_ok;
      if (ptp_fields_done && !ptp_done) begin
        ptp_for_us <= (ptp_type != PTP_DELAY_RESP) | requester_match;
        ptp_done <= 1'b1;
      end
    end
  end

  assign ptp_port = port;
  assign ptp_stamp = frame_stamp;

  // Header handshake with the jitter buffer
  logic header_go;
  logic header_sent;

  assign header_go = (state == FRAME) & ~is_ptp & stamp_done & match_step[2] & checksum_step[3]
                   & ~reject & ~fail & ~header_sent & ~smp_valid & ~tail_expired;
  assign hdr_ctx = ctx;
  assign hdr_port = port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      header_sent <= 1'b0;
      accepted <= 1'b0;
    end else if (frame_begin) begin
      header_sent <= 1'b0;
      accepted <= 1'b0;
    end else if (hdr_valid) begin
      if (hdr_done) begin
        hdr_valid <= 1'b0;
        accepted <= hdr_accept;
      end
    end else if (header_go) begin
      hdr_valid <= 1'b1;
      header_sent <= 1'b1;
    end
  end

  // Byte ring: three payload words, read at byte granularity
  logic [31:0] ring [3];
  logic [1:0] write_slot;
  logic [2:0] phase;
  logic [3:0] sample_bytes;
  logic [7:0] ring_byte [12];

  assign sample_bytes = l24 ? 4'd3 : 4'd2;

  for (genvar k = 0; k < 12; k++) begin : g_ring_byte
    assign ring_byte[k] = ring[k / 4][31 - 8 * (k % 4) -: 8];
  end

  // One gate per slot, open for any word after the RTP header
  logic ring_window;
  logic [2:0] ring_clk;

  assign ring_window = a_valid & ~a_descriptor & (walk != WALK_OFF);

  for (genvar slot = 0; slot < 3; slot++) begin : g_ring
    logic [31:0] word;

    clock_gate u_ring_gate (
      .clk(clk),
      .enable(gates_open | (ring_window & (write_slot == 2'(slot)))),
      .test_enable(scan_en),
      .gated_clk(ring_clk[slot])
    );

    always_ff @(posedge ring_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else if (ring_write) begin
        word <= a_data;
      end
    end

    assign ring[slot] = word;
  end

  // Unpacking, with the payload bytes left beyond the current period kept signed
  logic [12:0] left;
  logic payload_started;
  logic primed;
  logic fits;
  logic running;
  logic enough;
  logic period_first;
  logic last_of_period;
  logic emit;
  logic stop;
  logic [5:0] index;

  assign fits = ~left[12];
  assign running = accepted & primed & ~unpack_done;
  assign enough = (occupancy >= sample_bytes);
  assign period_first = (index == 6'd0);
  assign last_of_period = (index == last_index);
  assign emit = running & enough & (~period_first | fits) & (~smp_valid | smp_ready);
  assign stop = (running & period_first & ~fits)
              | (running & input_ended & ~enough)
              | (accepted & input_ended & ~payload_started);

  logic left_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_started <= 1'b0;
      primed <= 1'b0;
      unpack_done <= 1'b0;
    end else if (frame_begin) begin
      payload_started <= 1'b0;
      primed <= 1'b0;
      unpack_done <= 1'b0;
    end else begin
      if (payload_start) begin
        payload_started <= 1'b1;
      end else if (accepted && payload_started && !primed) begin
        primed <= 1'b1;
      end
      if (stop) begin
        unpack_done <= 1'b1;
      end
    end
  end

  // Payload start needs a word and emit needs running
  clock_gate u_left_gate (
    .clk(clk),
    .enable(gates_open | (a_valid | running | (accepted & payload_started & ~primed))),
    .test_enable(scan_en),
    .gated_clk(left_clk)
  );

  always_ff @(posedge left_clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
    end else if (!frame_begin) begin
      if (payload_start) begin
        left <= {1'b0, payload_limit} - {2'b00, a_index, 2'b00};
      end else if (accepted && payload_started && !primed) begin
        left <= left - {5'd0, period_bytes};
      end else if (emit && period_first) begin
        left <= left - {5'd0, period_bytes};
      end
    end
  end

  // Ring pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      occupancy <= '0;
      phase <= '0;
    end else if (frame_begin) begin
      write_slot <= '0;
      occupancy <= '0;
      phase <= '0;
    end else begin
      if (ring_write) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
      occupancy <= occupancy
                 - (emit ? sample_bytes : 4'd0)
                 + (ring_write ? (payload_start ? 4'd2 : 4'd4) : 4'd0);
      if (emit) begin
        if (l24) begin
          phase <= (phase == 3'd3) ? 3'd0 : phase + 3'd1;
        end else begin
          phase <= (phase == 3'd5) ? 3'd0 : phase + 3'd1;
        end
      end
    end
  end

  // Sample at the read position, the first payload byte being ring byte 2
  logic [23:0] sample;

  always_comb begin
    if (l24) begin
      case (phase)
        3'd0: sample = {ring_byte[2], ring_byte[3], ring_byte[4]};
        3'd1: sample = {ring_byte[5], ring_byte[6], ring_byte[7]};
        3'd2: sample = {ring_byte[8], ring_byte[9], ring_byte[10]};
        default: sample = {ring_byte[11], ring_byte[0], ring_byte[1]};
      endcase
    end else begin
      case (phase)
        3'd0: sample = {ring_byte[2], ring_byte[3], 8'h00};
        3'd1: sample = {ring_byte[4], ring_byte[5], 8'h00};
        3'd2: sample = {ring_byte[6], ring_byte[7], 8'h00};
        3'd3: sample = {ring_byte[8], ring_byte[9], 8'h00};
        3'd4: sample = {ring_byte[10], ring_byte[11], 8'h00};
        default: sample = {ring_byte[0], ring_byte[1], 8'h00};
      endcase
    end
  end

  // Sample stream, channel and period counted from the packet's first sample
  logic restart_channel;
  logic next_period;
  logic sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= emit | (smp_valid & ~smp_ready);
    end
  end

  // A header is accepted only while hdr_valid, and emit needs running
  clock_gate u_sample_gate (
    .clk(clk),
    .enable(gates_open | (hdr_valid | running)),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ctx <= '0;
      smp_period <= '0;
      smp_channel <= '0;
      smp_data <= '0;
      smp_mono <= 1'b0;
      smp_period_end <= 1'b0;
      index <= '0;
      restart_channel <= 1'b0;
      next_period <= 1'b0;
    end else begin
      if (hdr_valid && hdr_done && hdr_accept) begin
        smp_ctx <= ctx;
        smp_period <= hdr_period;
        index <= '0;
        restart_channel <= 1'b1;
        next_period <= 1'b0;
      end else if (emit) begin
        smp_period <= smp_period + {31'd0, next_period};
        smp_channel <= restart_channel ? first_channel : smp_channel + 5'd1;
        smp_data <= {sample, 8'h00};
        smp_mono <= last_of_period & channels[0];
        smp_period_end <= last_of_period;
        index <= last_of_period ? 6'd0 : index + 6'd1;
        restart_channel <= last_of_period;
        next_period <= last_of_period;
      end
    end
  end

endmodule
