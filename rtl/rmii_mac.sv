// RMII MAC for one port at 100 Mb/s, with its receive and transmit FIFOs to the core.
// The receive side finds preamble and SFD, packs dibits into 32-bit words, checks
// the CRC and the length, and hands each frame to the core behind a word that
// carries its ingress timestamp. The transmit side takes or drops each frame of the
// shared transmit stream at its first word, then sends preamble, SFD, data, padding
// and FCS. Both timestamps are the Gray core count sampled at the REF_CLK edge of the
// last SFD dibit, taken through the same two-stage synchronizer in both directions.
module rmii_mac
  import awaji_pkg::*;
(
  // RMII side
  input  logic                  rmii_clk,
  input  logic                  rmii_rst_n,
  input  logic                  rmii_gates_open,
  input  logic [1:0]            rxd,
  input  logic                  crs_dv,
  input  logic                  rx_er,
  output logic [1:0]            txd,
  output logic                  tx_en,
  input  logic [STAMP_BITS-1:0] stamp_gray,

  // Core side
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  gates_open,
  input  logic                  enable,
  input  logic                  scan_en,

  output logic                  rx_valid,
  output logic                  rx_first,
  output logic                  rx_last,
  output logic                  rx_good,
  output logic [31:0]           rx_data,
  output logic [1:0]            rx_bytes,
  output logic [STAMP_BITS-1:0] rx_stamp,

  input  logic                  tx_valid,
  input  logic                  tx_first,
  input  logic                  tx_last,
  input  logic [1:0]            tx_bytes,
  input  logic [31:0]           tx_data,
  input  logic                  tx_send,
  input  logic                  tx_stamp_request,
  output logic                  tx_ready,
  output logic                  tx_stamp_valid,
  output logic                  tx_stamp_ok,
  output logic [STAMP_BITS-1:0] tx_stamp,
  output logic [15:0]           tx_frames
);

  // FIFO sizes. Receive entries arrive at most once in 16 REF_CLK cycles and
  // leave at one every other core cycle, so four entries never fill.
  localparam int RX_ADDR_BITS = 2;
  localparam int RX_DEPTH = 1 << RX_ADDR_BITS;
  localparam int RX_WIDTH = 37;
  localparam int TX_ADDR_BITS = 4;
  localparam int TX_DEPTH = 1 << TX_ADDR_BITS;
  localparam int TX_WIDTH = 36;
  localparam int FRAME_COUNT_BITS = 4;
  localparam logic [RX_ADDR_BITS:0] RX_ROOM_LIMIT = (RX_ADDR_BITS + 1)'(RX_DEPTH - 2);
  localparam logic [TX_ADDR_BITS:0] TX_FULL = (TX_ADDR_BITS + 1)'(TX_DEPTH);
  localparam logic [TX_ADDR_BITS:0] TX_ALMOST_FULL = (TX_ADDR_BITS + 1)'(TX_DEPTH - 1);

  // The other port can hold the shared stream for up to about 170 dibits at its
  // own frame end (last word, padding, FCS, gap, preamble), so we start a frame
  // only with 12 words buffered, or with a whole frame.
  localparam logic [TX_ADDR_BITS:0] TX_START_WORDS = 12;

  // Ethernet limits, FCS included
  localparam int MIN_FRAME_BYTES = 64;
  localparam int MAX_FRAME_BYTES = 1522;
  localparam int PAD_BYTES = 60;
  localparam int GAP_DIBITS = 48;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // The gap counter ends one cycle before the preamble starts
  localparam logic [5:0] GAP_COUNT = 6'(GAP_DIBITS - 1);

  // Receive entry kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_LAST = 2'd1;
  localparam logic [1:0] KIND_STAMP = 2'd2;

  // ---------------------------------------------------------------------------
  // RMII domain

  // Timestamp count and enable. The count steps about 2.4 times per REF_CLK
  // cycle, so a sample can span several steps; it still reads as a neighbouring
  // count while the skew between its bits stays under one core clock period.
  logic [STAMP_BITS-1:0] stamp_gray_seen;
  logic [STAMP_BITS-1:0] stamp_seen;
  logic                  enable_seen;

  for (genvar bit_index = 0; bit_index < STAMP_BITS; bit_index++) begin : g_stamp_sync
    sync_bit u_sync (
      .clk(rmii_clk),
      .rst_n(rmii_rst_n),
      .d(stamp_gray[bit_index]),
      .q(stamp_gray_seen[bit_index])
    );
  end

  always_comb begin
    stamp_seen[STAMP_BITS-1] = stamp_gray_seen[STAMP_BITS-1];
    for (int index = STAMP_BITS - 2; index >= 0; index--) begin
      stamp_seen[index] = stamp_seen[index + 1] ^ stamp_gray_seen[index];
    end
  end

  // The enable is a gate of two core flops, registered before it crosses
  logic enable_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_core <= 1'b0;
    end else begin
      enable_core <= enable;
    end
  end

  sync_bit u_enable_sync (
    .clk(rmii_clk),
    .rst_n(rmii_rst_n),
    .d(enable_core),
    .q(enable_seen)
  );

  // Receive input flops and two dibits of lookahead
  logic [1:0] rx_dibit_in;
  logic [1:0] rx_dibit_mid;
  logic [1:0] rx_dibit_out;
  logic       rx_carrier_in;
  logic       rx_carrier_mid;
  logic       rx_carrier_out;
  logic       rx_error_in;
  logic       rx_error_mid;
  logic       rx_error_out;
  logic       rx_data_mid;
  logic       rx_data_out;

  typedef enum logic [1:0] {
    RX_WAIT,
    RX_IDLE,
    RX_PREAMBLE,
    RX_FRAME
  } rx_state_t;

  rx_state_t rx_state;

  // Frame assembly
  logic [31:0]         rx_crc;
  logic [31:0]         rx_crc_next;
  logic [5:0]          rx_byte_shift;
  logic [7:0]          rx_byte;
  logic [1:0]          rx_dibit_count;
  logic [10:0]         rx_byte_count;
  logic [10:0]         rx_byte_count_next;
  logic [31:0]         rx_word;
  logic [31:0]         rx_word_next;
  logic                rx_error_seen;
  logic                rx_overflow;
  logic                rx_stamp_due;
  logic [RX_ADDR_BITS:0] rx_used;

  logic rx_sfd;
  logic rx_take;
  logic rx_active;
  logic rx_empty_end;
  logic rx_dibit_valid;
  logic rx_final;
  logic rx_byte_done;
  logic rx_too_long;
  logic rx_end;
  logic rx_room;
  logic rx_word_done;
  logic rx_push_word;
  logic rx_push_last;
  logic rx_push;
  logic rx_frame_good;
  logic [1:0] rx_last_bytes;
  logic [RX_WIDTH-1:0] rx_entry;

  // SFD detect works on the input flop, so the stamp is written two edges after
  // the one that samples the last SFD dibit. The synchronizer delays the count by
  // the same two edges, so the stamp is the count seen at that sampling edge.
  assign rx_sfd = rx_state == RX_PREAMBLE && rx_carrier_in && rx_dibit_in == 2'b11;
  assign rx_take = enable_seen && rx_used <= RX_ROOM_LIMIT;

  // RMII lets CRS_DV toggle while the PHY empties its buffer after the carrier
  // drops, so a dibit belongs to the frame unless it and the next are both low.
  assign rx_active = rx_state == RX_FRAME && rx_data_out;
  assign rx_empty_end = rx_active && !rx_carrier_out && !rx_carrier_mid;
  assign rx_dibit_valid = rx_active && (rx_carrier_out || rx_carrier_mid);
  assign rx_final = rx_dibit_valid && !rx_carrier_mid && !rx_carrier_in;
  assign rx_byte_done = rx_dibit_valid && rx_dibit_count == 2'd3;
  assign rx_too_long = rx_byte_done && rx_byte_count == 11'(MAX_FRAME_BYTES);
  assign rx_end = rx_final || rx_empty_end || rx_too_long;

  assign rx_byte = {rx_dibit_out, rx_byte_shift};
  assign rx_byte_count_next = rx_byte_count + 11'd1;

  crc32_dibit u_rx_crc (
    .crc(rx_crc),
    .dibit(rx_dibit_out),
    .next_crc(rx_crc_next)
  );

  // Bytes go straight to their lane, first byte in [31:24]
  always_comb begin
    rx_word_next = rx_word;
    if (rx_byte_done) begin
      case (rx_byte_count[1:0])
        2'd0: rx_word_next[31:24] = rx_byte;
        2'd1: rx_word_next[23:16] = rx_byte;
        2'd2: rx_word_next[15:8] = rx_byte;
        default: rx_word_next[7:0] = rx_byte;
      endcase
    end
  end

  // One entry stays free for the last word of the frame in progress
  assign rx_room = rx_used <= RX_ROOM_LIMIT;
  assign rx_word_done = rx_byte_done && rx_byte_count[1:0] == 2'd3 && !rx_end;
  assign rx_push_word = rx_word_done && rx_room;
  assign rx_push_last = rx_active && rx_end;
  assign rx_push = rx_stamp_due || rx_push_word || rx_push_last;

  assign rx_frame_good = rx_final && rx_byte_done && rx_crc_next == CRC_RESIDUE
                       && !rx_error_seen && !rx_error_out && !rx_overflow
                       && rx_byte_count_next >= 11'(MIN_FRAME_BYTES)
                       && rx_byte_count_next <= 11'(MAX_FRAME_BYTES);
  assign rx_last_bytes = rx_byte_done ? rx_byte_count[1:0] : rx_byte_count[1:0] - 2'd1;

  always_comb begin
    if (rx_stamp_due) begin
      rx_entry = {KIND_STAMP, 1'b0, 2'd0, {(32 - STAMP_BITS){1'b0}}, stamp_seen};
    end else if (rx_push_last) begin
      rx_entry = {KIND_LAST, rx_frame_good, rx_last_bytes, rx_word_next};
    end else begin
      rx_entry = {KIND_DATA, 1'b0, 2'd3, rx_word_next};
    end
  end

  always_ff @(posedge rmii_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      rx_dibit_in <= '0;
      rx_dibit_mid <= '0;
      rx_dibit_out <= '0;
      rx_carrier_in <= 1'b1;
      rx_carrier_mid <= 1'b1;
      rx_carrier_out <= 1'b1;
      rx_error_in <= 1'b0;
      rx_error_mid <= 1'b0;
      rx_error_out <= 1'b0;
      rx_data_mid <= 1'b0;
      rx_data_out <= 1'b0;
    end else begin
      rx_dibit_in <= rxd;
      rx_carrier_in <= crs_dv;
      rx_error_in <= rx_er;
      rx_dibit_mid <= rx_dibit_in;
      rx_carrier_mid <= rx_carrier_in;
      rx_error_mid <= rx_error_in;
      rx_dibit_out <= rx_dibit_mid;
      rx_carrier_out <= rx_carrier_mid;
      rx_error_out <= rx_error_mid;
      rx_data_mid <= rx_state == RX_FRAME && !rx_end;
      rx_data_out <= rx_data_mid && !rx_end;
    end
  end

  // A reset can end in mid-frame, so the receiver first waits for an idle line.
  // The carrier flops reset high, so that only two real low samples count.
  always_ff @(posedge rmii_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      rx_state <= RX_WAIT;
    end else begin
      case (rx_state)
        RX_WAIT: begin
          if (!rx_carrier_in && !rx_carrier_mid) begin
            rx_state <= RX_IDLE;
          end
        end
        RX_IDLE: begin
          if (rx_carrier_in && rx_dibit_in == 2'b01) begin
            rx_state <= RX_PREAMBLE;
          end else if (rx_carrier_in && rx_dibit_in != 2'b00) begin
            rx_state <= RX_WAIT;
          end
        end
        RX_PREAMBLE: begin
          if (rx_sfd && rx_take) begin
            rx_state <= RX_FRAME;
          end else if (!rx_carrier_in || rx_dibit_in != 2'b01) begin
            rx_state <= RX_WAIT;
          end
        end
        default: begin
          if (rx_too_long) begin
            rx_state <= RX_WAIT;
          end else if (rx_end) begin
            rx_state <= RX_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge rmii_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      rx_stamp_due <= 1'b0;
    end else begin
      rx_stamp_due <= rx_sfd && rx_take;
    end
  end

  // Byte count, per byte and at the SFD
  logic rx_byte_clk;

  clock_gate u_rx_byte_gate (
    .clk(rmii_clk),
    .enable(rmii_gates_open | (rx_sfd | rx_byte_done)),
    .test_enable(scan_en),
    .gated_clk(rx_byte_clk)
  );

  always_ff @(posedge rx_byte_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      rx_byte_count <= '0;
    end else if (rx_sfd) begin
      rx_byte_count <= '0;
    end else begin
      rx_byte_count <= rx_byte_count_next;
    end
  end

  // CRC, dibit count and error flags restart at the SFD, the word keeps its bytes
  logic rx_crc_clk;
  logic rx_word_clk;

  clock_gate u_rx_crc_gate (
    .clk(rmii_clk),
    .enable(rx_sfd | rx_dibit_valid),
    .test_enable(scan_en),
    .gated_clk(rx_crc_clk)
  );

  clock_gate u_rx_word_gate (
    .clk(rmii_clk),
    .enable(rx_dibit_valid & ~rx_sfd),
    .test_enable(scan_en),
    .gated_clk(rx_word_clk)
  );

  always_ff @(posedge rx_crc_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      rx_crc <= '1;
      rx_dibit_count <= '0;
      rx_error_seen <= 1'b0;
      rx_overflow <= 1'b0;
    end else if (rx_sfd) begin
      rx_crc <= '1;
      rx_dibit_count <= '0;
      rx_error_seen <= 1'b0;
      rx_overflow <= 1'b0;
    end else begin
      rx_crc <= rx_crc_next;
      rx_dibit_count <= rx_dibit_count + 2'd1;
      if (rx_error_out) begin
        rx_error_seen <= 1'b1;
      end
      if (rx_word_done && !rx_room) begin
        rx_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge rx_word_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      rx_byte_shift <= '0;
      rx_word <= '0;
    end else begin
      rx_byte_shift <= rx_byte[7:2];
      rx_word <= rx_word_next;
    end
  end

  // Transmit side, RMII domain
  typedef enum logic [2:0] {
    TX_GAP,
    TX_PREAMBLE,
    TX_DATA,
    TX_PAD,
    TX_FCS,
    TX_FLUSH
  } tx_phase_t;

  tx_phase_t tx_phase;

  logic [TX_WIDTH-1:0]        tx_head;
  logic [TX_ADDR_BITS:0]      tx_count;
  logic                       tx_waiting;
  logic                       tx_pop;
  logic [5:0]                 tx_counter;
  logic [31:0]                tx_shift;
  logic [3:0]                 tx_dibit_index;
  logic                       tx_word_last;
  logic [1:0]                 tx_word_bytes;
  logic [5:0]                 tx_byte_count;
  logic [5:0]                 tx_byte_count_next;
  logic [31:0]                tx_crc;
  logic [31:0]                tx_crc_next;
  logic [1:0]                 tx_crc_input;
  logic                       tx_corrupt;
  logic                       tx_frame_stamp;
  logic                       tx_sfd_launch;
  logic                       tx_sfd_seen;
  logic [STAMP_BITS-1:0]      tx_stamp_captured;
  logic                       tx_stamp_toggle;
  logic                       tx_data_launch;
  logic                       tx_sent_toggle;
  logic [FRAME_COUNT_BITS-1:0] tx_started;
  logic [FRAME_COUNT_BITS-1:0] tx_started_gray;
  logic [FRAME_COUNT_BITS-1:0] tx_complete_gray;
  logic [FRAME_COUNT_BITS-1:0] tx_complete_seen;

  logic       tx_gap_idle;
  logic       tx_start;
  logic       tx_load;
  logic       tx_word_end;
  logic       tx_byte_end;
  logic [1:0] tx_next_dibit;
  logic       tx_next_enable;

  for (genvar bit_index = 0; bit_index < FRAME_COUNT_BITS; bit_index++) begin : g_complete_sync
    sync_bit u_sync (
      .clk(rmii_clk),
      .rst_n(rmii_rst_n),
      .d(tx_complete_gray[bit_index]),
      .q(tx_complete_seen[bit_index])
    );
  end

  assign tx_gap_idle = tx_phase == TX_GAP && tx_counter == '0;
  assign tx_start = tx_gap_idle && tx_waiting
                 && (tx_count >= TX_START_WORDS || tx_complete_seen != tx_started_gray);
  assign tx_byte_end = tx_dibit_index[1:0] == 2'd3;
  assign tx_word_end = tx_dibit_index == {tx_word_bytes, 2'b11};
  assign tx_load = (tx_phase == TX_PREAMBLE && tx_counter == 6'd31)
                || (tx_phase == TX_DATA && tx_word_end && !tx_word_last);
  assign tx_byte_count_next = (tx_byte_count == 6'(PAD_BYTES)) ? tx_byte_count : tx_byte_count + 6'd1;
  assign tx_pop = (tx_load && tx_waiting) || (tx_phase == TX_FLUSH && tx_waiting);

  assign tx_crc_input = (tx_phase == TX_DATA) ? tx_shift[1:0] : 2'b00;

  crc32_dibit u_tx_crc (
    .crc(tx_crc),
    .dibit(tx_crc_input),
    .next_crc(tx_crc_next)
  );

  always_comb begin
    tx_next_dibit = 2'b00;
    tx_next_enable = 1'b1;
    case (tx_phase)
      TX_PREAMBLE: tx_next_dibit = (tx_counter == 6'd31) ? 2'b11 : 2'b01;
      TX_DATA: tx_next_dibit = tx_shift[1:0];
      TX_PAD: tx_next_dibit = 2'b00;
      TX_FCS: tx_next_dibit = tx_corrupt ? tx_crc[1:0] : ~tx_crc[1:0];
      default: tx_next_enable = 1'b0;
    endcase
  end

  always_ff @(posedge rmii_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      txd <= 2'b00;
      tx_en <= 1'b0;
    end else begin
      txd <= tx_next_dibit;
      tx_en <= tx_next_enable;
    end
  end

  // Frame sequencer. An underrun ends the frame with an inverted FCS, so every
  // receiver drops it, and the rest of the frame is then read out and discarded.
  // Idle in the gap with nothing to send, no sequencer register changes.
  logic tx_sequence_clk;
  logic tx_frame_clk;
  logic tx_byte_clk;
  logic tx_word_clk;
  logic tx_frame_enable;
  logic tx_word_enable;

  assign tx_frame_enable = tx_gap_idle & tx_waiting;
  assign tx_word_enable = tx_phase == TX_DATA || tx_phase == TX_PAD
                       || (tx_phase == TX_PREAMBLE && tx_counter == 6'd31);

  clock_gate u_tx_sequence_gate (
    .clk(rmii_clk),
    .enable(rmii_gates_open | (~tx_gap_idle | tx_waiting)),
    .test_enable(scan_en),
    .gated_clk(tx_sequence_clk)
  );

  clock_gate u_tx_frame_gate (
    .clk(rmii_clk),
    .enable(rmii_gates_open | tx_frame_enable),
    .test_enable(scan_en),
    .gated_clk(tx_frame_clk)
  );

  clock_gate u_tx_byte_gate (
    .clk(rmii_clk),
    .enable(rmii_gates_open | (tx_frame_enable | (tx_word_enable & tx_byte_end))),
    .test_enable(scan_en),
    .gated_clk(tx_byte_clk)
  );

  clock_gate u_tx_word_gate (
    .clk(rmii_clk),
    .enable(rmii_gates_open | tx_word_enable),
    .test_enable(scan_en),
    .gated_clk(tx_word_clk)
  );

  always_ff @(posedge tx_sequence_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_phase <= TX_GAP;
      tx_counter <= GAP_COUNT;
      tx_corrupt <= 1'b0;
      tx_sent_toggle <= 1'b0;
    end else begin
      if (tx_load && !tx_waiting) begin
        tx_phase <= TX_FCS;
        tx_corrupt <= 1'b1;
        tx_counter <= '0;
      end else if (tx_load) begin
        tx_phase <= TX_DATA;
      end

      case (tx_phase)
        TX_GAP: begin
          if (tx_counter != '0) begin
            tx_counter <= tx_counter - 6'd1;
          end else if (tx_start) begin
            tx_phase <= TX_PREAMBLE;
            tx_corrupt <= 1'b0;
          end
        end
        TX_PREAMBLE: begin
          if (!tx_load) begin
            tx_counter <= tx_counter + 6'd1;
          end
        end
        TX_DATA: begin
          if (tx_word_end && tx_word_last) begin
            tx_phase <= (tx_byte_count_next == 6'(PAD_BYTES)) ? TX_FCS : TX_PAD;
            tx_counter <= '0;
          end
        end
        TX_PAD: begin
          if (tx_byte_end && tx_byte_count_next == 6'(PAD_BYTES)) begin
            tx_phase <= TX_FCS;
          end
        end
        TX_FCS: begin
          tx_counter <= tx_counter + 6'd1;
          if (tx_counter == 6'd15) begin
            tx_phase <= tx_corrupt ? TX_FLUSH : TX_GAP;
            tx_counter <= GAP_COUNT;
            if (!tx_corrupt) begin
              tx_sent_toggle <= ~tx_sent_toggle;
            end
          end
        end
        TX_FLUSH: begin
          if (tx_waiting && tx_head[34]) begin
            tx_phase <= TX_GAP;
          end
        end
        default: begin
          tx_phase <= TX_GAP;
        end
      endcase
    end
  end

  // Frame start
  always_ff @(posedge tx_frame_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_frame_stamp <= 1'b0;
      tx_started <= '0;
      tx_started_gray <= '0;
    end else if (tx_start) begin
      tx_frame_stamp <= tx_head[35];
      tx_started <= tx_started + 1'b1;
      tx_started_gray <= (tx_started + 1'b1) ^ ((tx_started + 1'b1) >> 1);
    end
  end

  // Byte count, up to the padding length
  always_ff @(posedge tx_byte_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_byte_count <= '0;
    end else if (tx_start) begin
      tx_byte_count <= '0;
    end else if ((tx_phase == TX_DATA || tx_phase == TX_PAD) && tx_byte_end) begin
      tx_byte_count <= tx_byte_count_next;
    end
  end

  // Word in progress
  always_ff @(posedge tx_word_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_dibit_index <= '0;
      tx_word_last <= 1'b0;
      tx_word_bytes <= '0;
    end else if (tx_load) begin
      if (tx_waiting) begin
        tx_word_bytes <= tx_head[33:32];
        tx_word_last <= tx_head[34];
        tx_dibit_index <= '0;
      end
    end else if (tx_phase == TX_DATA || tx_phase == TX_PAD) begin
      tx_dibit_index <= tx_dibit_index + 4'd1;
    end
  end

  // Data shift register and CRC
  logic tx_shift_clk;
  logic tx_crc_clk;
  logic tx_shift_enable;
  logic tx_crc_enable;

  assign tx_shift_enable = tx_load ? tx_waiting : tx_phase == TX_DATA;
  assign tx_crc_enable = tx_start || tx_phase == TX_DATA || tx_phase == TX_PAD || tx_phase == TX_FCS;

  clock_gate u_tx_shift_gate (
    .clk(rmii_clk),
    .enable(tx_shift_enable),
    .test_enable(scan_en),
    .gated_clk(tx_shift_clk)
  );

  clock_gate u_tx_crc_gate (
    .clk(rmii_clk),
    .enable(tx_crc_enable),
    .test_enable(scan_en),
    .gated_clk(tx_crc_clk)
  );

  always_ff @(posedge tx_shift_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_shift <= '0;
    end else if (tx_load) begin
      tx_shift <= {tx_head[7:0], tx_head[15:8], tx_head[23:16], tx_head[31:24]};
    end else begin
      tx_shift <= {2'b00, tx_shift[31:2]};
    end
  end

  always_ff @(posedge tx_crc_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_crc <= '1;
    end else if (tx_phase == TX_FCS) begin
      tx_crc <= {2'b00, tx_crc[31:2]};
    end else if (tx_phase == TX_GAP) begin
      tx_crc <= '1;
    end else begin
      tx_crc <= tx_crc_next;
    end
  end

  // Egress stamp, two edges after the first dibit after the SFD leaves the
  // output flop. That is the edge at which a receiver samples the SFD's last
  // dibit, so egress and ingress stamps refer to the same point of a frame.
  always_ff @(posedge rmii_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_sfd_launch <= 1'b0;
      tx_data_launch <= 1'b0;
      tx_sfd_seen <= 1'b0;
    end else begin
      tx_sfd_launch <= tx_phase == TX_PREAMBLE && tx_counter == 6'd31 && tx_frame_stamp;
      tx_data_launch <= tx_sfd_launch;
      tx_sfd_seen <= tx_data_launch;
    end
  end

  logic tx_stamp_clk;

  clock_gate u_tx_stamp_gate (
    .clk(rmii_clk),
    .enable(tx_sfd_seen),
    .test_enable(scan_en),
    .gated_clk(tx_stamp_clk)
  );

  always_ff @(posedge tx_stamp_clk or negedge rmii_rst_n) begin
    if (!rmii_rst_n) begin
      tx_stamp_captured <= '0;
      tx_stamp_toggle <= 1'b0;
    end else begin
      tx_stamp_captured <= stamp_seen;
      tx_stamp_toggle <= ~tx_stamp_toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFOs between the domains

  logic [RX_WIDTH-1:0]   rx_head;
  logic [RX_ADDR_BITS:0] rx_count;
  logic                  rx_waiting;
  logic                  rx_pop;
  logic                  tx_push;
  logic [TX_WIDTH-1:0]   tx_entry;
  logic [TX_ADDR_BITS:0] tx_used;

  cdc_fifo #(
    .WIDTH(RX_WIDTH),
    .ADDR_BITS(RX_ADDR_BITS)
  ) u_rx_fifo (
    .write_clk(rmii_clk),
    .write_rst_n(rmii_rst_n),
    .write_gates_open(rmii_gates_open),
    .write_push(rx_push),
    .write_data(rx_entry),
    .write_used(rx_used),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_gates_open(gates_open),
    .read_pop(rx_pop),
    .read_data(rx_head),
    .read_count(rx_count),
    .read_ready(rx_waiting),
    .scan_en(scan_en)
  );

  // The transmit push depends on the other port's ready in the same cycle, too
  // late for a clock gate, so these entries keep their load multiplexers behind
  // a gate that opens at the write pointer.
  cdc_fifo #(
    .WIDTH(TX_WIDTH),
    .ADDR_BITS(TX_ADDR_BITS),
    .GATED(1'b0)
  ) u_tx_fifo (
    .write_clk(clk),
    .write_rst_n(rst_n),
    .write_gates_open(gates_open),
    .write_push(tx_push),
    .write_data(tx_entry),
    .write_used(tx_used),
    .read_clk(rmii_clk),
    .read_rst_n(rmii_rst_n),
    .read_gates_open(rmii_gates_open),
    .read_pop(tx_pop),
    .read_data(tx_head),
    .read_count(tx_count),
    .read_ready(tx_waiting),
    .scan_en(scan_en)
  );

  // ---------------------------------------------------------------------------
  // Core domain

  // Receive words, at most one every other cycle
  logic rx_popped;
  logic rx_first_pending;

  assign rx_pop = rx_waiting && !rx_popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_popped <= 1'b0;
      rx_valid <= 1'b0;
    end else begin
      rx_popped <= rx_pop;
      rx_valid <= rx_pop && rx_head[36:35] != KIND_STAMP;
    end
  end

  logic rx_output_clk;

  clock_gate u_rx_output_gate (
    .clk(clk),
    .enable(gates_open | rx_pop),
    .test_enable(scan_en),
    .gated_clk(rx_output_clk)
  );

  always_ff @(posedge rx_output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_first_pending <= 1'b0;
      rx_first <= 1'b0;
      rx_last <= 1'b0;
      rx_good <= 1'b0;
      rx_data <= '0;
      rx_bytes <= '0;
      rx_stamp <= '0;
    end else if (rx_head[36:35] == KIND_STAMP) begin
      rx_stamp <= rx_head[STAMP_BITS-1:0];
      rx_first_pending <= 1'b1;
    end else begin
      rx_first <= rx_first_pending;
      rx_first_pending <= 1'b0;
      rx_last <= rx_head[36:35] == KIND_LAST;
      rx_good <= rx_head[34];
      rx_bytes <= rx_head[33:32];
      rx_data <= rx_head[31:0];
    end
  end

  // Transmit stream: a frame is taken or dropped whole at its first word
  typedef enum logic [1:0] {
    TX_IDLE,
    TX_TAKE,
    TX_DROP
  } tx_mode_t;

  tx_mode_t tx_mode;

  logic                        tx_running;
  logic                        tx_take_now;
  logic                        tx_space;
  logic                        tx_dropped_request;
  logic [FRAME_COUNT_BITS-1:0] tx_complete;
  logic                        tx_stamp_toggle_seen;
  logic                        tx_stamp_toggle_last;
  logic                        tx_stamp_pending;
  logic                        tx_sent_toggle_seen;
  logic                        tx_sent_toggle_last;

  // tx_running is low during reset, so a port in reset drops every frame
  assign tx_take_now = tx_running && enable && tx_send;

  always_comb begin
    case (tx_mode)
      TX_TAKE: tx_ready = tx_space;
      TX_IDLE: tx_ready = tx_space || !(tx_first && tx_take_now);
      default: tx_ready = 1'b1;
    endcase
  end

  assign tx_push = tx_valid && tx_space
                && (tx_mode == TX_TAKE || (tx_mode == TX_IDLE && tx_first && tx_take_now));
  assign tx_entry = {tx_stamp_request, tx_last, tx_last ? tx_bytes : 2'd3, tx_data};
  assign tx_dropped_request = tx_valid && tx_first && tx_mode == TX_IDLE && !tx_take_now
                           && tx_send && tx_stamp_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_running <= 1'b0;
      tx_space <= 1'b1;
      tx_mode <= TX_IDLE;
      tx_complete <= '0;
      tx_complete_gray <= '0;
    end else begin
      tx_running <= 1'b1;

      // Registered to keep the FIFO's pointer arithmetic off the ready path. It
      // counts this cycle's push, and later pops only add room.
      tx_space <= tx_push ? tx_used < TX_ALMOST_FULL : tx_used < TX_FULL;

      case (tx_mode)
        TX_IDLE: begin
          if (tx_valid && tx_first && tx_ready && !tx_last) begin
            tx_mode <= tx_take_now ? TX_TAKE : TX_DROP;
          end
        end
        TX_TAKE: begin
          if (tx_push && tx_last) begin
            tx_mode <= TX_IDLE;
          end
        end
        default: begin
          if (tx_valid && tx_last) begin
            tx_mode <= TX_IDLE;
          end
        end
      endcase

      if (tx_push && tx_last) begin
        tx_complete <= tx_complete + 1'b1;
        tx_complete_gray <= (tx_complete + 1'b1) ^ ((tx_complete + 1'b1) >> 1);
      end
    end
  end

  // Egress stamps and sent frames come back as toggles; the stamp register
  // holds still for a whole frame after its toggle
  sync_bit u_stamp_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tx_stamp_toggle),
    .q(tx_stamp_toggle_seen)
  );

  sync_bit u_sent_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tx_sent_toggle),
    .q(tx_sent_toggle_seen)
  );

  // A drop is reported at once; a stamp waits while a drop is reported
  assign tx_stamp_valid = tx_dropped_request || tx_stamp_pending;
  assign tx_stamp_ok = tx_stamp_pending && !tx_dropped_request;

  logic tx_stamp_arrived;
  logic tx_sent_arrived;
  logic tx_stamp_copy_clk;
  logic tx_frames_clk;

  assign tx_stamp_arrived = tx_stamp_toggle_seen != tx_stamp_toggle_last;
  assign tx_sent_arrived = tx_sent_toggle_seen != tx_sent_toggle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_stamp_toggle_last <= 1'b0;
      tx_stamp_pending <= 1'b0;
      tx_sent_toggle_last <= 1'b0;
    end else begin
      tx_stamp_toggle_last <= tx_stamp_toggle_seen;
      if (tx_stamp_arrived) begin
        tx_stamp_pending <= 1'b1;
      end else if (tx_stamp_ok) begin
        tx_stamp_pending <= 1'b0;
      end
      tx_sent_toggle_last <= tx_sent_toggle_seen;
    end
  end

  clock_gate u_tx_stamp_copy_gate (
    .clk(clk),
    .enable(gates_open | tx_stamp_arrived),
    .test_enable(scan_en),
    .gated_clk(tx_stamp_copy_clk)
  );

  always_ff @(posedge tx_stamp_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_stamp <= '0;
    end else begin
      tx_stamp <= tx_stamp_captured;
    end
  end

  clock_gate u_tx_frames_gate (
    .clk(clk),
    .enable(gates_open | tx_sent_arrived),
    .test_enable(scan_en),
    .gated_clk(tx_frames_clk)
  );

  always_ff @(posedge tx_frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frames <= '0;
    end else begin
      tx_frames <= tx_frames + 16'd1;
    end
  end

endmodule
