// The packetizer writes the four TDM input lanes into the transmit banks and builds every
// frame the chip sends: RTP audio packets for the transmit contexts, PTP Delay_Req messages
// and IGMPv2 membership reports. Each context counts complete TDM frames and queues a packet
// once the last period of it has been written. A sequencer then reads the header templates
// twice, once to sum the IPv4 headers and once to send them with lengths, checksums,
// sequence number and timestamp filled in, and packs the samples from the banks into one
// payload stream that both ports share.
module packetizer
  import awaji_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            gates_open,
  input  logic                            scan_en,
  input  logic                            hold,
  input  logic [G_WIDTH-1:0]              cfg_global,
  input  logic [CONTEXTS*R_WIDTH-1:0]     cfg_rx,
  input  logic [CONTEXTS*T_WIDTH-1:0]     cfg_tx,
  input  logic [31:0]                     frame_count,
  input  logic                            frame_start,
  input  logic                            frame_reload,

  input  logic [BANKS-1:0]                tdm_wr_valid,
  input  logic [BANK_ADDR_BITS-1:0]       tdm_wr_addr,
  input  logic                            tdm_wr_half,
  input  logic [BANKS*32-1:0]             tdm_wr_data,

  output logic [BANKS-1:0]                bank_men,
  output logic [BANKS-1:0]                bank_wen,
  output logic [BANKS-1:0]                bank_ren,
  output logic [BANKS*BANK_ADDR_BITS-1:0] bank_addr,
  output logic [BANKS*64-1:0]             bank_din,
  output logic [BANKS*64-1:0]             bank_bm,
  input  logic [BANKS*64-1:0]             bank_rdata,

  output logic                            tpl_men,
  output logic                            tpl_wen,
  output logic                            tpl_ren,
  output logic [TEMPLATE_ADDR_BITS-1:0]   tpl_mem_addr,
  output logic [63:0]                     tpl_din,
  input  logic [63:0]                     tpl_dout,

  input  logic                            tpl_req,
  output logic                            tpl_ack,
  input  logic                            tpl_write,
  input  logic [TEMPLATE_ADDR_BITS-1:0]   tpl_addr,
  input  logic [63:0]                     tpl_wdata,
  output logic [63:0]                     tpl_rdata,

  input  logic [1:0]                      delay_req,
  input  logic [15:0]                     delay_req_seq,
  output logic [1:0]                      delay_req_taken,

  output logic                            tx_valid,
  output logic                            tx_first,
  output logic                            tx_last,
  output logic [1:0]                      tx_bytes,
  output logic [31:0]                     tx_data_a,
  output logic [31:0]                     tx_data_b,
  output logic [1:0]                      tx_send,
  output logic                            tx_stamp_request,
  input  logic [1:0]                      tx_ready
);

  // Frame kinds
  localparam logic [1:0] KIND_AUDIO = 2'd0;
  localparam logic [1:0] KIND_DELAY_REQ = 2'd1;
  localparam logic [1:0] KIND_IGMP = 2'd2;

  // Header lane sources
  localparam int FILL_CODES = 11;
  localparam logic [3:0] FILL_TEMPLATE = 4'd0;
  localparam logic [3:0] FILL_TOTAL_LENGTH = 4'd1;
  localparam logic [3:0] FILL_UDP_LENGTH = 4'd2;
  localparam logic [3:0] FILL_ZERO = 4'd3;
  localparam logic [3:0] FILL_IP_CHECKSUM = 4'd4;
  localparam logic [3:0] FILL_IGMP_CHECKSUM = 4'd5;
  localparam logic [3:0] FILL_SEQUENCE = 4'd6;
  localparam logic [3:0] FILL_FIELD_HIGH = 4'd7;
  localparam logic [3:0] FILL_FIELD_LOW = 4'd8;
  localparam logic [3:0] FILL_MAC_PREFIX = 4'd9;
  localparam logic [3:0] FILL_MAC_GROUP = 4'd10;

  // Header word indices (32-bit words of the frame)
  localparam logic [4:0] SUM_FIRST_WORD = 5'd3;
  localparam logic [4:0] SUM_LAST_WORD = 5'd11;
  localparam logic [4:0] AUDIO_TAIL_WORD = 5'd13;
  localparam logic [4:0] DELAY_REQ_LAST_WORD = 5'd21;
  localparam logic [4:0] IGMP_LAST_WORD = 5'd11;

  localparam logic [31:0] PTP_GROUP = 32'hE000_0181;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    READ_A,
    READ_B,
    CAPTURE_A,
    CAPTURE_B,
    STEP,
    SUM_LOW,
    FOLD_HIGH,
    FOLD_CARRY,
    PAYLOAD
  } state_t;

  // Which lanes (16-bit, counted from the frame's first byte) the packetizer writes
  function automatic logic [3:0] lane_code(input logic [1:0] kind, input logic [5:0] lane);
    logic [3:0] code;
    code = FILL_TEMPLATE;
    if (kind == KIND_AUDIO) begin
      case (lane)
        6'd8: code = FILL_TOTAL_LENGTH;
        6'd12: code = FILL_IP_CHECKSUM;
        6'd19: code = FILL_UDP_LENGTH;
        6'd20: code = FILL_ZERO;
        6'd22: code = FILL_SEQUENCE;
        6'd23: code = FILL_FIELD_HIGH;
        6'd24: code = FILL_FIELD_LOW;
        default: code = FILL_TEMPLATE;
      endcase
    end else if (kind == KIND_IGMP) begin
      case (lane)
        6'd0: code = FILL_MAC_PREFIX;
        6'd1: code = FILL_MAC_GROUP;
        6'd2: code = FILL_FIELD_LOW;
        6'd12: code = FILL_IP_CHECKSUM;
        6'd15: code = FILL_FIELD_HIGH;
        6'd16: code = FILL_FIELD_LOW;
        6'd20: code = FILL_IGMP_CHECKSUM;
        6'd21: code = FILL_FIELD_HIGH;
        6'd22: code = FILL_FIELD_LOW;
        default: code = FILL_TEMPLATE;
      endcase
    end else if (lane == 6'd36) begin
      code = FILL_FIELD_LOW;
    end
    return code;
  endfunction

  // IPv4 header lanes: 20 bytes for audio, 24 with the Router Alert option for IGMP
  function automatic logic ip_lane(input logic [1:0] kind, input logic [5:0] lane);
    logic [5:0] last_lane;
    last_lane = (kind == KIND_IGMP) ? 6'd18 : 6'd16;
    return (lane >= 6'd7) && (lane <= last_lane);
  endfunction

  function automatic logic igmp_lane(input logic [1:0] kind, input logic [5:0] lane);
    return (kind == KIND_IGMP) && (lane >= 6'd19) && (lane <= 6'd22);
  endfunction

  // Configuration fields
  logic [1:0]  port_enable;
  logic        igmp_enable;
  logic [15:0] igmp_interval;

  assign port_enable = cfg_global[G_PORT_ENABLE +: 2];
  assign igmp_enable = cfg_global[G_IGMP_ENABLE];
  assign igmp_interval = cfg_global[G_IGMP_INTERVAL +: 16];

  logic [CONTEXTS-1:0] ctx_enable;
  logic [1:0]          ctx_ports [CONTEXTS];
  logic [CONTEXTS-1:0] ctx_l24;
  logic [4:0]          ctx_first [CONTEXTS];
  logic [5:0]          ctx_channels [CONTEXTS];
  logic [5:0]          ctx_periods [CONTEXTS];
  logic [CONTEXTS-1:0] rx_enable;
  logic [1:0]          rx_ports [CONTEXTS];
  logic [31:0]         rx_group_a [CONTEXTS];
  logic [31:0]         rx_group_b [CONTEXTS];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_config
    assign ctx_enable[c] = cfg_tx[c*T_WIDTH + T_ENABLE];
    assign ctx_ports[c] = cfg_tx[c*T_WIDTH + T_PORTS +: 2];
    assign ctx_l24[c] = cfg_tx[c*T_WIDTH + T_L24];
    assign ctx_first[c] = cfg_tx[c*T_WIDTH + T_FIRST_CHANNEL +: 5];
    assign ctx_channels[c] = cfg_tx[c*T_WIDTH + T_CHANNELS +: 6];
    assign ctx_periods[c] = cfg_tx[c*T_WIDTH + T_PERIODS +: 6];
    assign rx_enable[c] = cfg_rx[c*R_WIDTH + R_ENABLE];
    assign rx_ports[c] = cfg_rx[c*R_WIDTH + R_PORTS +: 2];
    assign rx_group_a[c] = cfg_rx[c*R_WIDTH + R_DST_A +: 32];
    assign rx_group_b[c] = cfg_rx[c*R_WIDTH + R_DST_B +: 32];
  end

  // Sequencer state used by the blocks below
  state_t      state;
  logic [4:0]  word_index;
  logic        summing;
  logic [2:0]  setup_count;
  logic        idle_free;
  logic        start_delay_req;
  logic        start_igmp;
  logic        start_audio;
  logic        frame_starting;
  logic        start_possible;
  logic [CTX_BITS-1:0] frame_context;
  logic [5:0]  periods_left;
  logic        audio_take;
  logic [1:0]  audio_send;
  logic        tx_free;
  logic        tx_move;
  logic        payload_start;
  logic        header_push;
  logic        header_last;
  logic        payload_emit;
  logic        payload_last;
  logic        pairs_done;
  logic        tap_pending;
  logic        frame_tick;
  logic        reload_tick;
  logic        capture_hold;

  // Frame ticks
  // frame_count is read one cycle after frame_start, when it holds the new count whichever
  // cycle tdm_in updates it in.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tick <= 1'b0;
      reload_tick <= 1'b0;
    end else begin
      frame_tick <= frame_start;
      reload_tick <= frame_start & frame_reload;
    end
  end

  // Per-context packet queues
  // boundary is the low byte of the frame count at which the packet being filled is due.
  // The queued packets are the ones just before it, so the oldest starts at
  // boundary - (pending + 1) x periods. Grants never fall in a frame_start or frame_tick
  // cycle, so a take and a tick never meet.
  // The banks hold 128 periods, and the capture writes period F over period F - 128. A
  // packet's first pair is read less than one frame after its take, and its later periods
  // come faster than the capture moves, so a packet is sent whole from its own periods if its
  // first period is at most 126 periods old at the take. Each frame tick therefore drops the
  // oldest queued packet when the tick makes it 127 periods old, which happens only from 32
  // periods a packet, and at most once a tick, since the next one is a packet younger.
  logic [CTX_BITS-1:0] audio_pointer;
  logic [CONTEXTS-1:0] ctx_queued;
  logic [CONTEXTS-1:0] ctx_fresh;
  logic [CONTEXTS-1:0] ctx_clear;
  logic [1:0]          ctx_pending [CONTEXTS];
  logic [7:0]          ctx_boundary [CONTEXTS];
  logic                sequence_write;
  logic                context_clk;

  clock_gate u_context_gate (
    .clk(clk),
    .enable(gates_open | (frame_tick | reload_tick | start_possible | (state == SETUP) | (|ctx_clear))),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic        armed;
    logic [7:0]  boundary;
    logic [1:0]  pending;
    logic        fresh;
    logic        flush;
    logic        due;
    logic        take;
    logic [7:0]  boundary_base;
    logic [7:0]  boundary_next;
    logic [8:0]  oldest_span;
    logic [8:0]  frames_to_due;
    logic        stale;

    assign flush = ~ctx_enable[c] | hold | capture_hold;
    assign due = armed & (frame_count[7:0] == boundary);
    assign take = audio_take & (audio_pointer == CTX_BITS'(c));
    assign boundary_base = (armed & ~reload_tick) ? boundary : frame_count[7:0];
    assign boundary_next = boundary_base + {2'b00, ctx_periods[c]};

    // At a tick the oldest queued packet, (pending + 1) x periods before the boundary, is
    // oldest_span - frames_to_due periods behind the new frame count
    always_comb begin
      case (pending)
        2'd1: oldest_span = {2'b00, ctx_periods[c], 1'b0};
        2'd2: oldest_span = {2'b00, ctx_periods[c], 1'b0} + {3'b000, ctx_periods[c]};
        default: oldest_span = {1'b0, ctx_periods[c], 2'b00};
      endcase
    end

    assign frames_to_due = {1'b0, boundary - frame_count[7:0]};
    assign stale = armed & (pending != 2'd0) & (oldest_span >= 9'd127 + frames_to_due);

    // A flush or a disable that still has something to clear
    assign ctx_clear[c] = (flush & (armed | (pending != 2'd0))) | (~ctx_enable[c] & ~fresh);

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        armed <= 1'b0;
        boundary <= '0;
        pending <= '0;
      end else if (flush) begin
        armed <= 1'b0;
        pending <= '0;
      end else if (reload_tick) begin
        armed <= 1'b1;
        boundary <= boundary_next;
        pending <= '0;
      end else if (frame_tick) begin
        armed <= 1'b1;
        if (!armed || due) begin
          boundary <= boundary_next;
        end
        // With three packets queued, or with the oldest 127 periods behind, the oldest is dropped
        if (due && pending != 2'd3 && !stale) begin
          pending <= pending + 2'd1;
        end else if (!due && stale) begin
          pending <= pending - 2'd1;
        end
      end else if (take) begin
        pending <= pending - 2'd1;
      end
    end

    // Until its first packet after an enable or reset the context sends sequence number 0
    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh <= 1'b1;
      end else if (!ctx_enable[c]) begin
        fresh <= 1'b1;
      end else if (sequence_write && frame_context == CTX_BITS'(c)) begin
        fresh <= 1'b0;
      end
    end

    assign ctx_queued[c] = (pending != 2'd0);
    assign ctx_pending[c] = pending;
    assign ctx_boundary[c] = boundary;
    assign ctx_fresh[c] = fresh;
  end

  // Round-robin context select
  logic        selected_queued;
  logic [1:0]  selected_pending;
  logic [7:0]  selected_boundary;
  logic [1:0]  selected_ports;
  logic        selected_l24;
  logic [4:0]  selected_first;
  logic [5:0]  selected_channels;
  logic [5:0]  selected_periods;

  always_comb begin
    selected_queued = 1'b0;
    selected_pending = '0;
    selected_boundary = '0;
    selected_ports = '0;
    selected_l24 = 1'b0;
    selected_first = '0;
    selected_channels = '0;
    selected_periods = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (audio_pointer == CTX_BITS'(c)) begin
        selected_queued = ctx_queued[c];
        selected_pending = ctx_pending[c];
        selected_boundary = ctx_boundary[c];
        selected_ports = ctx_ports[c];
        selected_l24 = ctx_l24[c];
        selected_first = ctx_first[c];
        selected_channels = ctx_channels[c];
        selected_periods = ctx_periods[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      audio_pointer <= '0;
    end else if (audio_take || !selected_queued) begin
      if (audio_pointer == CTX_BITS'(CONTEXTS - 1)) begin
        audio_pointer <= '0;
      end else begin
        audio_pointer <= audio_pointer + 1'b1;
      end
    end
  end

  // IGMP report schedule
  logic [15:0]       igmp_prescale;
  logic [15:0]       igmp_units;
  logic              igmp_enable_seen;
  logic              prescale_wrap;
  logic              igmp_interval_reached;
  logic              igmp_fire;
  logic              igmp_round;
  logic              igmp_ready;
  logic              igmp_scan_port;
  logic [CTX_BITS:0] igmp_item;
  logic [31:0]       candidate_group;
  logic              candidate_valid;
  logic              igmp_advance;
  logic              igmp_take;

  assign igmp_interval_reached = ({1'b0, igmp_units} + 17'd1) == {1'b0, igmp_interval};
  assign igmp_fire = igmp_enable & (~igmp_enable_seen | ((igmp_prescale == 16'hFFFF) & igmp_interval_reached));

  // Prescaler wrap a cycle ahead, high exactly while igmp_prescale is 16'hFFFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      igmp_prescale <= '0;
      igmp_enable_seen <= 1'b0;
      prescale_wrap <= 1'b0;
    end else begin
      igmp_enable_seen <= igmp_enable;
      prescale_wrap <= igmp_enable & (igmp_prescale == 16'hFFFE);
      if (!igmp_enable) begin
        igmp_prescale <= '0;
      end else begin
        igmp_prescale <= igmp_prescale + 16'd1;
      end
    end
  end

  // Interval count and report scan
  logic igmp_clk;

  clock_gate u_igmp_gate (
    .clk(clk),
    .enable(gates_open | (igmp_round | igmp_ready | (igmp_enable ^ igmp_enable_seen) | prescale_wrap)),
    .test_enable(scan_en),
    .gated_clk(igmp_clk)
  );

  always_ff @(posedge igmp_clk or negedge rst_n) begin
    if (!rst_n) begin
      igmp_units <= '0;
    end else if (!igmp_enable) begin
      igmp_units <= '0;
    end else if (igmp_prescale == 16'hFFFF) begin
      if (igmp_interval_reached) begin
        igmp_units <= '0;
      end else begin
        igmp_units <= igmp_units + 16'd1;
      end
    end
  end

  // Item 0 is the PTP group, item c + 1 is receive context c
  always_comb begin
    candidate_group = PTP_GROUP;
    candidate_valid = port_enable[igmp_scan_port];
    for (int c = 0; c < CONTEXTS; c++) begin
      if (igmp_item == (CTX_BITS + 1)'(c + 1)) begin
        candidate_group = igmp_scan_port ? rx_group_b[c] : rx_group_a[c];
        candidate_valid = port_enable[igmp_scan_port] & rx_enable[c] & rx_ports[c][igmp_scan_port]
                        & (candidate_group[31:28] == 4'hE);
      end
    end
  end

  assign igmp_take = start_igmp;
  assign igmp_advance = (igmp_round & ~igmp_ready & ~candidate_valid) | igmp_take;

  always_ff @(posedge igmp_clk or negedge rst_n) begin
    if (!rst_n) begin
      igmp_round <= 1'b0;
      igmp_ready <= 1'b0;
      igmp_scan_port <= 1'b0;
      igmp_item <= '0;
    end else if (!igmp_enable) begin
      igmp_round <= 1'b0;
      igmp_ready <= 1'b0;
    end else if (igmp_fire) begin
      igmp_round <= 1'b1;
      igmp_ready <= 1'b0;
      igmp_scan_port <= 1'b0;
      igmp_item <= '0;
    end else begin
      // The scan stands still while a report is ready, and the frame takes its group from it
      if (igmp_round && !igmp_ready && candidate_valid) begin
        igmp_ready <= 1'b1;
      end else if (igmp_take) begin
        igmp_ready <= 1'b0;
      end
      if (igmp_advance) begin
        if (igmp_item != (CTX_BITS + 1)'(CONTEXTS)) begin
          igmp_item <= igmp_item + 1'b1;
        end else if (!igmp_scan_port) begin
          igmp_scan_port <= 1'b1;
          igmp_item <= '0;
        end else begin
          igmp_round <= 1'b0;
        end
      end
    end
  end

  // Template access from the TAP
  // tpl_req comes from the configuration ring's core side, which holds it until tpl_ack.
  // The last-seen flop resets to 0, so a request still high when our reset ends is taken
  // again rather than left waiting for an acknowledge that would never come. Repeating
  // a read or a write is harmless.
  logic tap_req_seen;
  logic tap_issue;
  logic tap_stage1;
  logic tap_stage2;
  logic tap_read1;
  logic tap_read2;

  // The TAP gets the template memory only while the sequencer holds no header word in it
  assign tap_issue = tap_pending & ((state == IDLE) | (state == PAYLOAD));

  logic tap_clk;

  clock_gate u_tap_gate (
    .clk(clk),
    .enable(gates_open | (tpl_req | tap_req_seen | tap_pending | tap_stage1 | tap_stage2 | tap_read1 | tap_read2 | tpl_ack)),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_req_seen <= 1'b0;
      tap_pending <= 1'b0;
      tap_stage1 <= 1'b0;
      tap_stage2 <= 1'b0;
      tap_read1 <= 1'b0;
      tap_read2 <= 1'b0;
      tpl_ack <= 1'b0;
    end else begin
      tap_req_seen <= tpl_req;
      if (tpl_req && !tap_req_seen) begin
        tap_pending <= 1'b1;
      end else if (tap_issue) begin
        tap_pending <= 1'b0;
      end
      tap_stage1 <= tap_issue;
      tap_stage2 <= tap_stage1;
      tap_read1 <= tap_issue & ~tpl_write;
      tap_read2 <= tap_read1;
      if (tap_stage2) begin
        tpl_ack <= 1'b1;
      end else if (!tpl_req) begin
        tpl_ack <= 1'b0;
      end
    end
  end

  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk(clk),
    .enable(gates_open | tap_read2),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_rdata <= '0;
    end else begin
      tpl_rdata <= tpl_dout;
    end
  end

  // Frame select
  assign idle_free = (state == IDLE) & ~tap_pending & ~hold;
  assign start_delay_req = idle_free & (delay_req != 2'b00);
  assign start_igmp = idle_free & (delay_req == 2'b00) & igmp_ready;
  assign audio_take = idle_free & (delay_req == 2'b00) & ~igmp_ready & selected_queued
                    & ~frame_start & ~frame_tick;
  assign audio_send = selected_ports & port_enable;
  // A packet with no enabled port leaves the queue without being built
  assign start_audio = audio_take & (audio_send != 2'b00);
  assign frame_starting = start_delay_req | start_igmp | start_audio;

  // Every cycle a frame can start in, a superset of frame_starting without the
  // context select, for the gate enables
  assign start_possible = idle_free & ((delay_req != 2'b00) | igmp_ready | (|ctx_queued));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_req_taken <= 2'b00;
    end else if (start_delay_req) begin
      delay_req_taken <= delay_req[0] ? 2'b01 : 2'b10;
    end else begin
      delay_req_taken <= 2'b00;
    end
  end

  // Frame descriptor
  logic [1:0]          frame_kind;
  logic                frame_port;
  logic [1:0]          frame_send;
  logic                frame_stamp;
  logic [15:0]         frame_sequence;
  logic [1:0]          frame_pending;
  logic [7:0]          frame_boundary;
  logic [7:0]          frame_span;
  logic                frame_l24;
  logic [4:0]          frame_first;
  logic [5:0]          frame_channels;
  logic [5:0]          frame_periods;
  logic [31:0]         field_word;
  logic                frame_clk;

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(gates_open | (start_possible | (state == SETUP))),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_kind <= KIND_AUDIO;
      frame_port <= 1'b0;
      frame_context <= '0;
      frame_send <= 2'b00;
      frame_stamp <= 1'b0;
      frame_pending <= '0;
      frame_l24 <= 1'b0;
      frame_first <= '0;
      frame_channels <= '0;
      frame_periods <= '0;
    end else if (start_delay_req) begin
      frame_kind <= KIND_DELAY_REQ;
      frame_port <= ~delay_req[0];
      frame_send <= delay_req[0] ? 2'b01 : 2'b10;
      frame_stamp <= 1'b1;
    end else if (start_igmp) begin
      frame_kind <= KIND_IGMP;
      frame_port <= igmp_scan_port;
      frame_send <= igmp_scan_port ? 2'b10 : 2'b01;
      frame_stamp <= 1'b0;
    end else if (start_audio) begin
      frame_kind <= KIND_AUDIO;
      frame_context <= audio_pointer;
      frame_send <= audio_send;
      frame_stamp <= 1'b0;
      frame_pending <= selected_pending;
      frame_l24 <= selected_l24;
      frame_first <= selected_first;
      frame_channels <= selected_channels;
      frame_periods <= selected_periods;
    end
  end

  // Setup steps of an audio frame
  logic setup_audio;
  logic sequence_read;
  logic sequence_capture;
  logic setup_done;

  assign setup_audio = (state == SETUP) & (frame_kind == KIND_AUDIO);
  assign sequence_read = setup_audio & (setup_count == 3'd0);
  assign sequence_capture = setup_audio & (setup_count == 3'd2);
  assign sequence_write = setup_audio & (setup_count == 3'd3);
  assign setup_done = (setup_count == 3'd7) & ((frame_kind != KIND_AUDIO) | (periods_left == 6'd0));

  // Field word: RTP timestamp, IGMP group or Delay_Req sequenceId
  // The oldest queued packet starts (pending + 1) x periods before the boundary, less than
  // 256 frames back, so its timestamp is the frame count with the low byte replaced and a
  // borrow from the upper bits when that byte is above the count's own.
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_span <= '0;
      frame_boundary <= '0;
    end else if (start_audio) begin
      frame_boundary <= selected_boundary;
    end else if (setup_audio && setup_count == 3'd0) begin
      case (frame_pending)
        2'd1: frame_span <= {1'b0, frame_periods, 1'b0};
        2'd2: frame_span <= {1'b0, frame_periods, 1'b0} + {2'b00, frame_periods};
        default: frame_span <= {frame_periods, 2'b00};
      endcase
    end else if (setup_audio && setup_count == 3'd1) begin
      frame_boundary <= frame_boundary - frame_span;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_word <= '0;
    end else if (start_delay_req) begin
      field_word <= {16'h0000, delay_req_seq};
    end else if (start_igmp) begin
      field_word <= candidate_group;
    end else if (start_audio) begin
      field_word <= frame_count;
    end else if (setup_audio && setup_count == 3'd2) begin
      field_word[31:8] <= field_word[31:8] - {23'b0, (frame_boundary > field_word[7:0])};
      field_word[7:0] <= frame_boundary;
    end
  end

  // RTP sequence number, kept in word 7 of the context's port A template
  logic frame_fresh;

  always_comb begin
    frame_fresh = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (frame_context == CTX_BITS'(c)) begin
        frame_fresh = ctx_fresh[c];
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sequence <= '0;
    end else if (sequence_capture) begin
      frame_sequence <= frame_fresh ? 16'h0000 : tpl_dout[15:0];
    end
  end

  // UDP length (payload + 20), one period's bytes added per setup cycle
  logic [12:0] udp_length;
  logic [7:0]  period_bytes;

  assign period_bytes = frame_l24 ? ({1'b0, frame_channels, 1'b0} + {2'b00, frame_channels})
                                  : {1'b0, frame_channels, 1'b0};

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      udp_length <= '0;
    end else if (start_audio) begin
      udp_length <= 13'd20;
    end else if (setup_audio && periods_left != 6'd0) begin
      udp_length <= udp_length + {5'b00000, period_bytes};
    end
  end

  // Sequencer
  // Header words are built in the output register itself: a word starts only when the
  // register is empty, side A fills tx_data_a and side B fills tx_data_b, then the word is
  // pushed. The checksum pass uses the same registers without pushing.
  logic sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(gates_open | (start_possible | ((state == IDLE) & (setup_count != 3'd0))
            | ((state != IDLE) & (state != PAYLOAD)) | ((state == PAYLOAD) & pairs_done))),
    .test_enable(scan_en),
    .gated_clk(sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      word_index <= '0;
      summing <= 1'b0;
      setup_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          setup_count <= '0;
          if (frame_starting) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (setup_count != 3'd7) begin
            setup_count <= setup_count + 3'd1;
          end
          if (setup_done) begin
            state <= READ_A;
            if (frame_kind == KIND_DELAY_REQ) begin
              word_index <= '0;
              summing <= 1'b0;
            end else begin
              word_index <= SUM_FIRST_WORD;
              summing <= 1'b1;
            end
          end
        end
        READ_A: begin
          if (!tx_valid) begin
            state <= READ_B;
          end
        end
        READ_B: begin
          state <= CAPTURE_A;
        end
        CAPTURE_A: begin
          state <= CAPTURE_B;
        end
        CAPTURE_B: begin
          state <= STEP;
        end
        STEP: begin
          if (summing) begin
            state <= SUM_LOW;
          end else if (payload_start) begin
            state <= PAYLOAD;
          end else if (header_last) begin
            state <= IDLE;
          end else begin
            word_index <= word_index + 5'd1;
            state <= READ_A;
          end
        end
        SUM_LOW: begin
          if (word_index == SUM_LAST_WORD) begin
            state <= FOLD_HIGH;
          end else begin
            word_index <= word_index + 5'd1;
            state <= READ_A;
          end
        end
        FOLD_HIGH: begin
          state <= FOLD_CARRY;
        end
        FOLD_CARRY: begin
          word_index <= '0;
          summing <= 1'b0;
          state <= READ_A;
        end
        PAYLOAD: begin
          if (payload_emit && payload_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Template memory port
  // Side A reads port A's template, side B port B's. Delay_Req and IGMP frames read their
  // own port's template on both sides, so both words are equal.
  logic       sequencer_read;
  logic       read_side;
  logic [7:0] sequencer_address;
  logic [15:0] sequence_next;

  assign sequencer_read = ((state == READ_A) & ~tx_valid) | (state == READ_B) | sequence_read;
  assign read_side = (state == READ_B);
  assign sequence_next = frame_sequence + 16'd1;

  always_comb begin
    if (sequence_read || sequence_write) begin
      sequencer_address = 8'({frame_context, 4'b0111});
    end else begin
      case (frame_kind)
        KIND_DELAY_REQ: sequencer_address = {3'b110, frame_port, word_index[4:1]};
        KIND_IGMP: sequencer_address = {4'b1110, frame_port, word_index[3:1]};
        default: sequencer_address = 8'({frame_context, read_side, word_index[3:1]});
      endcase
    end
  end

  assign tpl_men = sequencer_read | sequence_write | tap_issue;
  assign tpl_wen = sequence_write | (tap_issue & tpl_write);
  assign tpl_ren = sequencer_read | (tap_issue & ~tpl_write);
  assign tpl_mem_addr = tap_issue ? tpl_addr : sequencer_address;
  assign tpl_din = tap_issue ? tpl_wdata : {48'h0000_0000_0000, sequence_next};

  // Header lane fill
  logic [16:0] sum_a;
  logic [16:0] sum_b;
  logic [31:0] template_half;
  logic [5:0]  lane_high;
  logic [5:0]  lane_low;
  logic [3:0]  code_high;
  logic [3:0]  code_low;
  logic        fill_side_b;
  logic [15:0] fill_value [FILL_CODES];
  logic [31:0] fill_word;

  assign template_half = word_index[0] ? tpl_dout[31:0] : tpl_dout[63:32];
  assign lane_high = {word_index, 1'b0};
  assign lane_low = {word_index, 1'b1};
  assign code_high = lane_code(frame_kind, lane_high);
  assign code_low = lane_code(frame_kind, lane_low);
  assign fill_side_b = (state == CAPTURE_B);

  // Checksum lanes read as zero while the header is being summed. Side B sums the IGMP
  // message in an IGMP frame, where both sides carry the same IPv4 header.
  assign fill_value[FILL_TEMPLATE] = 16'h0000;
  assign fill_value[FILL_TOTAL_LENGTH] = {3'b000, udp_length} + 16'd20;
  assign fill_value[FILL_UDP_LENGTH] = {3'b000, udp_length};
  assign fill_value[FILL_ZERO] = 16'h0000;
  assign fill_value[FILL_IP_CHECKSUM] = summing ? 16'h0000
                                      : ((fill_side_b & (frame_kind == KIND_AUDIO)) ? ~sum_b[15:0] : ~sum_a[15:0]);
  assign fill_value[FILL_IGMP_CHECKSUM] = summing ? 16'h0000 : ~sum_b[15:0];
  assign fill_value[FILL_SEQUENCE] = frame_sequence;
  assign fill_value[FILL_FIELD_HIGH] = field_word[31:16];
  assign fill_value[FILL_FIELD_LOW] = field_word[15:0];
  assign fill_value[FILL_MAC_PREFIX] = 16'h0100;
  assign fill_value[FILL_MAC_GROUP] = {8'h5E, 1'b0, field_word[22:16]};

  assign fill_word[31:16] = (code_high == FILL_TEMPLATE) ? template_half[31:16] : fill_value[code_high];
  assign fill_word[15:0] = (code_low == FILL_TEMPLATE) ? template_half[15:0] : fill_value[code_low];

  // Header checksums
  // One lane a cycle, high lanes in STEP and low lanes in SUM_LOW, with the carry out of
  // bit 15 added back in the next cycle. The two fold cycles add the last carries.
  logic        sum_low;
  logic [5:0]  sum_lane;
  logic        mask_a;
  logic        mask_b;
  logic [15:0] add_a;
  logic [15:0] add_b;

  assign sum_low = (state == SUM_LOW);
  assign sum_lane = sum_low ? lane_low : lane_high;
  assign mask_a = summing & ((state == STEP) | sum_low) & ip_lane(frame_kind, sum_lane);
  assign mask_b = summing & ((state == STEP) | sum_low)
                & ((frame_kind == KIND_IGMP) ? igmp_lane(frame_kind, sum_lane) : ip_lane(frame_kind, sum_lane));
  assign add_a = ~mask_a ? 16'h0000 : (sum_low ? tx_data_a[15:0] : tx_data_a[31:16]);
  assign add_b = ~mask_b ? 16'h0000 : (sum_low ? tx_data_b[15:0] : tx_data_b[31:16]);

  logic sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(gates_open | (start_possible | summing)),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
    end else if (frame_starting) begin
      sum_a <= '0;
      sum_b <= '0;
    end else if (mask_a || mask_b || state == FOLD_HIGH || state == FOLD_CARRY) begin
      sum_a <= {1'b0, sum_a[15:0]} + {1'b0, add_a} + {16'h0000, sum_a[16]};
      sum_b <= {1'b0, sum_b[15:0]} + {1'b0, add_b} + {16'h0000, sum_b[16]};
    end
  end

  // Header word control
  always_comb begin
    case (frame_kind)
      KIND_DELAY_REQ: header_last = (word_index == DELAY_REQ_LAST_WORD);
      KIND_IGMP: header_last = (word_index == IGMP_LAST_WORD);
      default: header_last = 1'b0;
    endcase
  end

  // Word 13 of an audio frame holds the last two header bytes of each port, which stay in
  // the output register and become the first payload word.
  assign payload_start = (state == STEP) & ~summing & (frame_kind == KIND_AUDIO)
                       & (word_index == AUDIO_TAIL_WORD);
  assign header_push = (state == STEP) & ~summing & ~payload_start;

  // Payload reads
  // A pair is read only when both samples of the previous one are in the packer, because the
  // bank's read register holds them until then. TDM writes take a bank first, and the read
  // waits a cycle.
  logic [6:0]  read_period;
  logic [4:0]  read_channel;
  logic [5:0]  channels_left;
  logic [1:0]  read_bank;
  logic        read_single;
  logic        read_stage1;
  logic        read_stage2;
  logic [1:0]  samples_left;
  logic        sample_odd;
  logic        more_pairs;
  logic        read_ready;
  logic        read_issue;
  logic        read_clk;
  logic [47:0] bank_samples;
  logic [23:0] sample_bytes;

  assign more_pairs = (periods_left != 6'd0) & (frame_channels != 6'd0);
  assign read_ready = (state == PAYLOAD) & more_pairs & ~read_stage1 & ~read_stage2
                    & (samples_left == 2'd0);
  assign read_issue = read_ready & ~tdm_wr_valid[read_channel[4:3]];
  assign pairs_done = ~more_pairs & ~read_stage1 & ~read_stage2 & (samples_left == 2'd0);

  clock_gate u_read_gate (
    .clk(clk),
    .enable(gates_open | (start_possible | (state == SETUP) | (state == STEP) | read_ready)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_period <= '0;
      periods_left <= '0;
      read_channel <= '0;
      channels_left <= '0;
      read_bank <= '0;
      read_single <= 1'b0;
    end else if (start_audio) begin
      periods_left <= selected_periods;
    end else if (setup_audio && periods_left != 6'd0) begin
      periods_left <= periods_left - 6'd1;
    end else if (payload_start) begin
      read_period <= field_word[6:0];
      periods_left <= frame_periods;
      read_channel <= frame_first;
      channels_left <= frame_channels;
    end else if (read_issue) begin
      read_bank <= read_channel[4:3];
      read_single <= (channels_left == 6'd1);
      if (channels_left <= 6'd2) begin
        read_period <= read_period + 7'd1;
        periods_left <= periods_left - 6'd1;
        read_channel <= frame_first;
        channels_left <= frame_channels;
      end else begin
        read_channel <= read_channel + 5'd2;
        channels_left <= channels_left - 6'd2;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_issue;
      read_stage2 <= read_stage1;
    end
  end

  // Capture hold after a reload
  // A reload can move the frame count back onto periods that the audio packet being sent
  // has not read yet. Slot writes therefore stop from such a reload until that packet's last
  // sample pair has been read, and the contexts stay flushed, so each starts again at the
  // first frame start after the hold.
  logic audio_reading;
  logic reads_done;
  logic [BANKS-1:0] capture_write;

  assign reads_done = (state == PAYLOAD) & ~more_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      audio_reading <= 1'b0;
      capture_hold <= 1'b0;
    end else begin
      if (start_audio) begin
        audio_reading <= 1'b1;
      end else if (reads_done) begin
        audio_reading <= 1'b0;
      end
      if (reads_done) begin
        capture_hold <= 1'b0;
      end else if (frame_start && frame_reload && audio_reading) begin
        capture_hold <= 1'b1;
      end
    end
  end

  assign capture_write = tdm_wr_valid & ~{BANKS{capture_hold}};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_read;

    assign bank_read = read_issue & (read_channel[4:3] == 2'(b));
    assign bank_men[b] = capture_write[b] | bank_read;
    assign bank_wen[b] = capture_write[b];
    assign bank_ren[b] = bank_read;
    assign bank_addr[b*BANK_ADDR_BITS +: BANK_ADDR_BITS] = tdm_wr_valid[b] ? tdm_wr_addr
                                                          : {read_period, read_channel[2:1]};
    assign bank_din[b*64 +: 64] = {2{tdm_wr_data[b*32 +: 32]}};
    assign bank_bm[b*64 +: 64] = tdm_wr_half ? {32'h0000_0000, 32'hFFFF_FFFF}
                                             : {32'hFFFF_FFFF, 32'h0000_0000};
  end

  // Sample select, even channel (bits [63:32]) first, big-endian
  always_comb begin
    case (read_bank)
      2'd0: bank_samples = {bank_rdata[63:40], bank_rdata[31:8]};
      2'd1: bank_samples = {bank_rdata[127:104], bank_rdata[95:72]};
      2'd2: bank_samples = {bank_rdata[191:168], bank_rdata[159:136]};
      default: bank_samples = {bank_rdata[255:232], bank_rdata[223:200]};
    endcase
  end

  assign sample_bytes[23:8] = sample_odd ? bank_samples[23:8] : bank_samples[47:32];
  assign sample_bytes[7:0] = ~frame_l24 ? 8'h00 : (sample_odd ? bank_samples[7:0] : bank_samples[31:24]);

  // Byte packer
  // Holds up to 6 bytes, first byte in [47:40]. A sample goes in only while fewer than 4
  // bytes wait, and a word goes out only when 4 or more wait or the packet has ended, so
  // the two never happen in the same cycle. The packet starts with 2 placeholder bytes,
  // which the first word leaves to the header tail already in the output register.
  logic [47:0] pack;
  logic [2:0]  pack_count;
  logic        pack_first;
  logic        pack_insert;
  logic        emit_ready;

  assign pack_insert = (state == PAYLOAD) & (samples_left != 2'd0) & (pack_count < 3'd4);
  assign emit_ready = (pack_count >= 3'd4) | (pairs_done & (pack_count != 3'd0));
  assign payload_emit = (state == PAYLOAD) & emit_ready & tx_free;
  assign payload_last = pairs_done & (pack_count <= 3'd4);

  logic pack_clk;

  clock_gate u_pack_gate (
    .clk(clk),
    .enable(gates_open | ((state == STEP) | read_stage2 | pack_insert | ((state == PAYLOAD) & tx_free))),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_left <= '0;
      sample_odd <= 1'b0;
    end else if (read_stage2) begin
      samples_left <= read_single ? 2'd1 : 2'd2;
      sample_odd <= 1'b0;
    end else if (pack_insert) begin
      samples_left <= samples_left - 2'd1;
      sample_odd <= 1'b1;
    end
  end

  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
      pack_count <= '0;
      pack_first <= 1'b0;
    end else if (payload_start) begin
      pack <= '0;
      pack_count <= 3'd2;
      pack_first <= 1'b1;
    end else if (payload_emit) begin
      pack <= {pack[15:0], 32'h0000_0000};
      pack_count <= payload_last ? 3'd0 : pack_count - 3'd4;
      pack_first <= 1'b0;
    end else if (pack_insert) begin
      pack <= pack | ({sample_bytes, 24'h000000} >> {pack_count[1:0], 3'b000});
      pack_count <= pack_count + (frame_l24 ? 3'd3 : 3'd2);
    end
  end

  // Output word
  assign tx_move = tx_valid & ((tx_ready | ~tx_send) == 2'b11);
  assign tx_free = ~tx_valid | tx_move;

  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(gates_open | ((state == CAPTURE_A) | (state == CAPTURE_B) | (state == STEP)
            | ((state == PAYLOAD) & ~tx_valid) | tx_move)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_a <= '0;
      tx_data_b <= '0;
    end else if (state == CAPTURE_A) begin
      tx_data_a <= fill_word;
    end else if (state == CAPTURE_B) begin
      tx_data_b <= fill_word;
    end else if (payload_emit) begin
      tx_data_a[31:16] <= pack_first ? tx_data_a[31:16] : pack[47:32];
      tx_data_b[31:16] <= pack_first ? tx_data_b[31:16] : pack[47:32];
      tx_data_a[15:0] <= pack[31:16];
      tx_data_b[15:0] <= pack[31:16];
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_first <= 1'b0;
      tx_last <= 1'b0;
      tx_bytes <= '0;
      tx_send <= '0;
      tx_stamp_request <= 1'b0;
    end else if (header_push) begin
      tx_valid <= 1'b1;
      tx_first <= (word_index == 5'd0);
      tx_last <= header_last;
      tx_bytes <= header_last ? 2'd1 : 2'd3;
      tx_send <= frame_send;
      tx_stamp_request <= frame_stamp;
    end else if (payload_emit) begin
      tx_valid <= 1'b1;
      tx_first <= 1'b0;
      tx_last <= payload_last;
      tx_bytes <= payload_last ? 2'(pack_count - 3'd1) : 2'd3;
      tx_send <= frame_send;
      tx_stamp_request <= frame_stamp;
    end else if (tx_move) begin
      tx_valid <= 1'b0;
    end
  end

endmodule
