// Receive frame FIFO for one port in a 512x32 SRAM, holding whole good frames only.
// Each frame takes a reserved descriptor word followed by its data words. The
// descriptor is written and the commit pointer advanced only after a good last
// word, and anything else rolls the write pointer back to the commit pointer.
// The reader streams committed frames, descriptor first, and prefetches around
// the two-cycle read latency into a three-word buffer.
module frame_fifo
  import awaji_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      gates_open,
  input  logic                      port_rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic                      in_first,
  input  logic                      in_last,
  input  logic                      in_good,
  input  logic [31:0]               in_data,
  input  logic [1:0]                in_bytes,
  input  logic [STAMP_BITS-1:0]     in_stamp,

  output logic                      out_valid,
  output logic                      out_first,
  output logic                      out_last,
  output logic [31:0]               out_data,
  input  logic                      out_ready,
  input  logic                      out_skip,

  output logic                      mem_men,
  output logic                      mem_wen,
  output logic                      mem_ren,
  output logic [FIFO_ADDR_BITS-1:0] mem_addr,
  output logic [31:0]               mem_din,
  input  logic [31:0]               mem_dout,

  output logic [15:0]               rx_frames,
  output logic [15:0]               rx_errors,
  output logic [7:0]                rx_overflows
);

  localparam int PTR_BITS = FIFO_ADDR_BITS + 1;

  // The room flag is registered, so it must allow for one more write and for
  // the reserved descriptor word: a word is taken only with 3 or more words free.
  localparam logic [PTR_BITS-1:0] ROOM_LIMIT = PTR_BITS'((1 << FIFO_ADDR_BITS) - 3);

  // Pointers carry one wrap bit above the address
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] commit_ptr;
  logic [PTR_BITS-1:0] read_ptr;

  // ---------------------------------------------------------------------------
  // Write side

  logic                      in_frame;
  logic [FIFO_ADDR_BITS-1:0] frame_words;
  logic                      room;
  logic                      desc_pending;
  logic [31:0]               desc_word;

  logic                      word_start;
  logic                      word_continue;
  logic                      word_write;
  logic                      word_overflow;
  logic                      desc_write;
  logic [PTR_BITS-1:0]       used;
  logic                      frame_abandoned;
  logic                      frame_bad;
  logic [PTR_BITS-1:0]       word_addr;
  logic [FIFO_ADDR_BITS-1:0] words_before;
  logic [10:0]               frame_length;

  // The port's reset is asserted asynchronously, so both sides take it as a condition only through
  // this flop, never straight into the gates ahead of the SRAM and the clock gate
  logic port_running;

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_running <= 1'b0;
    end else begin
      port_running <= 1'b1;
    end
  end

  assign word_start = in_valid && in_first;
  assign word_continue = in_valid && !in_first && in_frame;
  assign word_write = port_running && (word_start || word_continue) && room;
  assign word_overflow = port_running && (word_start || word_continue) && !room;
  assign desc_write = port_running && desc_pending;
  assign used = write_ptr - read_ptr;

  // A first word that finds an open frame drops that frame
  assign frame_abandoned = word_start && in_frame && port_running;
  assign frame_bad = word_write && in_last && !in_good;

  // The descriptor sits at the commit pointer
  assign word_addr = word_start ? commit_ptr + 1'b1 : write_ptr;
  assign words_before = word_start ? '0 : frame_words;
  assign frame_length = {words_before, in_bytes} + 11'd1;

  // The source never sends a word in the cycle after a last word, which is
  // when the descriptor is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
      desc_pending <= 1'b0;
    end else if (!port_running) begin
      room <= 1'b0;
      desc_pending <= 1'b0;
    end else begin
      room <= used <= ROOM_LIMIT;
      if (desc_write) begin
        desc_pending <= 1'b0;
      end
      if (word_write && in_last && in_good) begin
        desc_pending <= 1'b1;
      end
    end
  end

  // Write pointer
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(gates_open | (~port_running | word_write | word_overflow)),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      in_frame <= 1'b0;
    end else if (!port_running || word_overflow) begin
      write_ptr <= commit_ptr;
      in_frame <= 1'b0;
    end else begin
      write_ptr <= (in_last && !in_good) ? commit_ptr : word_addr + 1'b1;
      in_frame <= !in_last;
    end
  end

  // Frame length so far
  logic words_clk;

  clock_gate u_words_gate (
    .clk(clk),
    .enable(gates_open | word_write),
    .test_enable(scan_en),
    .gated_clk(words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words <= '0;
    end else begin
      frame_words <= words_before + 1'b1;
    end
  end

  // Commit pointer
  logic commit_clk;

  clock_gate u_commit_gate (
    .clk(clk),
    .enable(gates_open | desc_write),
    .test_enable(scan_en),
    .gated_clk(commit_clk)
  );

  always_ff @(posedge commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ptr <= '0;
    end else begin
      commit_ptr <= write_ptr;
    end
  end

  // Counters, cleared while the port is held in reset
  logic frames_clk;
  logic errors_clk;
  logic overflows_clk;

  clock_gate u_frames_gate (
    .clk(clk),
    .enable(gates_open | (~port_running | desc_write)),
    .test_enable(scan_en),
    .gated_clk(frames_clk)
  );

  always_ff @(posedge frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_frames <= '0;
    end else if (!port_running) begin
      rx_frames <= '0;
    end else begin
      rx_frames <= rx_frames + 16'd1;
    end
  end

  clock_gate u_errors_gate (
    .clk(clk),
    .enable(gates_open | (~port_running | frame_abandoned | frame_bad)),
    .test_enable(scan_en),
    .gated_clk(errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_errors <= '0;
    end else if (!port_running) begin
      rx_errors <= '0;
    end else begin
      rx_errors <= rx_errors + {15'd0, frame_abandoned} + {15'd0, frame_bad};
    end
  end

  clock_gate u_overflows_gate (
    .clk(clk),
    .enable(gates_open | (~port_running | word_overflow)),
    .test_enable(scan_en),
    .gated_clk(overflows_clk)
  );

  always_ff @(posedge overflows_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_overflows <= '0;
    end else if (!port_running) begin
      rx_overflows <= '0;
    end else begin
      rx_overflows <= rx_overflows + 8'd1;
    end
  end

  // Descriptor of a good frame, held until it is written
  logic desc_clk;

  clock_gate u_desc_gate (
    .clk(clk),
    .enable(word_write & in_last & in_good),
    .test_enable(scan_en),
    .gated_clk(desc_clk)
  );

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_word <= '0;
    end else begin
      desc_word <= {in_stamp, {(20 - 11){1'b0}}, frame_length};
    end
  end

  // ---------------------------------------------------------------------------
  // Read side

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_DESC,
    READ_LENGTH,
    READ_DATA
  } read_state_t;

  read_state_t read_state;

  logic [PTR_BITS-1:0] read_ptr_next;
  logic [PTR_BITS-1:0] frame_end;
  logic [PTR_BITS-1:0] frame_end_sum;
  logic [10:0]         desc_length;
  logic                frame_active;
  logic                flush_request;
  logic [PTR_BITS-1:0] flush_target;

  // Reads in flight: stage one was issued last cycle, stage two is in mem_dout
  logic stage_one_valid;
  logic stage_one_first;
  logic stage_one_last;
  logic stage_two_valid;
  logic stage_two_first;
  logic stage_two_last;

  // Return buffer
  logic [33:0] buffer [3];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [1:0]  buffer_count;
  logic [2:0]  outstanding;

  logic consume;
  logic credit;
  logic mem_busy;
  logic start_frame;
  logic read_word;
  logic read_issue;
  logic skip;
  logic flush_now;

  assign read_ptr_next = read_ptr + 1'b1;
  assign frame_end_sum = read_ptr + {1'b0, desc_length[10:2]} + {9'd0, |desc_length[1:0]};

  assign out_valid = buffer_count != 2'd0;
  // The head counts 0 to 2 only; the select reads every code, so none is undefined
  assign {out_first, out_last, out_data} = (buffer_head == 2'd2) ? buffer[2] : (buffer_head == 2'd1) ? buffer[1] : buffer[0];

  assign consume = out_valid && out_ready;
  assign outstanding = {1'b0, buffer_count} + {2'b00, stage_one_valid} + {2'b00, stage_two_valid};
  assign credit = outstanding < 3'd3 || (outstanding == 3'd3 && consume);
  assign mem_busy = desc_write || word_write;

  // A new frame starts only when the last one has left the buffer
  assign start_frame = read_state == READ_IDLE && port_running && !flush_request && !frame_active
                    && outstanding == 3'd0 && read_ptr != commit_ptr;
  assign read_word = read_state == READ_DATA && read_ptr != frame_end && credit;
  assign read_issue = !mem_busy && (start_frame || read_word);
  assign skip = out_skip && frame_active;
  assign flush_now = read_state == READ_IDLE && port_running && flush_request && !frame_active
                  && outstanding == 3'd0;

  // Memory port, writes first
  assign mem_men = mem_busy || read_issue;
  assign mem_wen = mem_busy;
  assign mem_ren = read_issue;
  assign mem_din = desc_write ? desc_word : in_data;

  always_comb begin
    if (desc_write) begin
      mem_addr = commit_ptr[FIFO_ADDR_BITS-1:0];
    end else if (word_write) begin
      mem_addr = word_addr[FIFO_ADDR_BITS-1:0];
    end else begin
      mem_addr = read_ptr[FIFO_ADDR_BITS-1:0];
    end
  end

  // The port reset empties the FIFO, but the frame being read is allowed to
  // finish, so the reader moves to the commit point seen during the reset at
  // its next frame boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else if (!port_running) begin
      flush_request <= 1'b1;
    end else if (flush_now) begin
      flush_request <= 1'b0;
    end
  end

  logic flush_clk;

  clock_gate u_flush_gate (
    .clk(clk),
    .enable(gates_open | (~port_running)),
    .test_enable(scan_en),
    .gated_clk(flush_clk)
  );

  always_ff @(posedge flush_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_target <= '0;
    end else begin
      flush_target <= commit_ptr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      stage_one_valid <= 1'b0;
      stage_one_first <= 1'b0;
      stage_one_last <= 1'b0;
      stage_two_valid <= 1'b0;
      stage_two_first <= 1'b0;
      stage_two_last <= 1'b0;
    end else begin
      stage_one_valid <= read_issue;
      stage_one_first <= read_issue && start_frame;
      stage_one_last <= read_word && read_ptr_next == frame_end;
      stage_two_valid <= stage_one_valid;
      stage_two_first <= stage_one_first;
      stage_two_last <= stage_one_last;

      if (consume && out_last) begin
        frame_active <= 1'b0;
      end

      if (read_state == READ_DESC && stage_two_valid) begin
        frame_active <= 1'b1;
      end

      // Skip drops the rest of the frame, in flight and buffered
      if (skip) begin
        stage_one_valid <= 1'b0;
        stage_two_valid <= 1'b0;
        frame_active <= 1'b0;
      end
    end
  end

  // Read pointer and state. The enable leaves out the memory port and credit
  // terms of read_issue. Outside a frame the reader moves only with committed
  // words waiting or a flush pending.
  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(gates_open | (skip | (read_state != READ_IDLE) | (port_running & (flush_request | (read_ptr != commit_ptr))))),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state <= READ_IDLE;
      read_ptr <= '0;
    end else begin
      if (read_issue) begin
        read_ptr <= read_ptr_next;
      end

      case (read_state)
        READ_IDLE: begin
          if (flush_now) begin
            read_ptr <= flush_target;
          end else if (read_issue) begin
            read_state <= READ_DESC;
          end
        end
        READ_DESC: begin
          if (stage_two_valid) begin
            read_state <= READ_LENGTH;
          end
        end
        READ_LENGTH: begin
          read_state <= READ_DATA;
        end
        default: begin
          if (read_ptr == frame_end) begin
            read_state <= READ_IDLE;
          end
        end
      endcase

      if (skip) begin
        read_state <= READ_IDLE;
        read_ptr <= (read_state == READ_LENGTH) ? frame_end_sum : frame_end;
      end
    end
  end

  // Descriptor length and frame end
  logic length_clk;
  logic end_clk;

  clock_gate u_length_gate (
    .clk(clk),
    .enable(gates_open | (read_state == READ_DESC & stage_two_valid)),
    .test_enable(scan_en),
    .gated_clk(length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_length <= '0;
    end else begin
      desc_length <= mem_dout[10:0];
    end
  end

  clock_gate u_end_gate (
    .clk(clk),
    .enable(gates_open | (read_state == READ_LENGTH)),
    .test_enable(scan_en),
    .gated_clk(end_clk)
  );

  always_ff @(posedge end_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end <= '0;
    end else begin
      frame_end <= frame_end_sum;
    end
  end

  // Buffer pointers
  logic pointer_clk;

  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(gates_open | (skip | stage_two_valid | consume)),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else if (skip) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (stage_two_valid) begin
        buffer_tail <= (buffer_tail == 2'd2) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (consume) begin
        buffer_head <= (buffer_head == 2'd2) ? 2'd0 : buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + {1'b0, stage_two_valid} - {1'b0, consume};
    end
  end

  // Buffer entries, each behind its own gate
  for (genvar index = 0; index < 3; index++) begin : g_buffer
    logic entry_clk;
    logic [33:0] entry;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(stage_two_valid & ~skip & (buffer_tail == 2'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {stage_two_first, stage_two_last, mem_dout};
      end
    end

    assign buffer[index] = entry;
  end

endmodule
