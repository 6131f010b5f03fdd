// Flop FIFO between two clock domains with Gray-coded pointers.
// Each side keeps a binary pointer and a registered Gray copy, and the other
// side sees that copy through one synchronizer per bit. The writer must not
// push when write_used equals the depth, and the reader must not pop when
// read_count is zero. With GATED set, each entry and the write pointer are
// loaded through their own clock gates, so write_push must settle early in the
// write clock's cycle. Without it, an entry's clock runs only while the write
// pointer is at that entry, and write_push selects its data through a mux.
// The read pointer has a gate too, so read_pop must also settle early.
module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 3,
  parameter bit GATED = 1'b1
) (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_gates_open,
  input  logic                 write_push,
  input  logic [WIDTH-1:0]     write_data,
  output logic [ADDR_BITS:0]   write_used,

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  input  logic                 read_gates_open,
  input  logic                 read_pop,
  output logic [WIDTH-1:0]     read_data,
  output logic [ADDR_BITS:0]   read_count,
  output logic                 read_ready,

  input  logic                 scan_en
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] entries [DEPTH];

  // Pointers, binary and Gray
  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] write_ptr_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_seen;
  logic [ADDR_BITS:0] read_ptr_seen;
  logic [ADDR_BITS:0] read_ptr;
  logic [ADDR_BITS:0] read_ptr_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_seen;
  logic [ADDR_BITS:0] write_ptr_seen;

  // Write side

  assign write_ptr_next = write_ptr + {{ADDR_BITS{1'b0}}, write_push};

  if (GATED) begin : g_write_gated
    logic write_ptr_clk;

    clock_gate u_write_gate (
      .clk(write_clk),
      .enable(write_gates_open | write_push),
      .test_enable(scan_en),
      .gated_clk(write_ptr_clk)
    );

    always_ff @(posedge write_ptr_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_ptr <= '0;
        write_gray <= '0;
      end else begin
        write_ptr <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
    end
  end else begin : g_write_plain
    always_ff @(posedge write_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        write_ptr <= '0;
        write_gray <= '0;
      end else begin
        write_ptr <= write_ptr_next;
        write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_write;
    logic [WIDTH-1:0] entry;

    assign entry_write = write_push && write_ptr[ADDR_BITS-1:0] == index;
    assign entries[index] = entry;

    if (GATED) begin : g_gated
      logic entry_clk;

      clock_gate u_entry_gate (
        .clk(write_clk),
        .enable(entry_write),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          entry <= '0;
        end else begin
          entry <= write_data;
        end
      end
    end else begin : g_plain
      logic entry_slot;
      logic entry_clk;

      assign entry_slot = write_ptr[ADDR_BITS-1:0] == index;

      clock_gate u_entry_gate (
        .clk(write_clk),
        .enable(entry_slot),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          entry <= '0;
        end else if (entry_write) begin
          entry <= write_data;
        end
      end
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_read_sync
    sync_bit u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .d(read_gray[bit_index]),
      .q(read_gray_seen[bit_index])
    );
  end

  always_comb begin
    read_ptr_seen[ADDR_BITS] = read_gray_seen[ADDR_BITS];
    for (int index = ADDR_BITS - 1; index >= 0; index--) begin
      read_ptr_seen[index] = read_ptr_seen[index + 1] ^ read_gray_seen[index];
    end
  end

  assign write_used = write_ptr - read_ptr_seen;

  // Read side

  assign read_ptr_next = read_ptr + {{ADDR_BITS{1'b0}}, read_pop};

  logic read_ptr_clk;

  clock_gate u_read_gate (
    .clk(read_clk),
    .enable(read_gates_open | read_pop),
    .test_enable(scan_en),
    .gated_clk(read_ptr_clk)
  );

  always_ff @(posedge read_ptr_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin : g_write_sync
    sync_bit u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .d(write_gray[bit_index]),
      .q(write_gray_seen[bit_index])
    );
  end

  always_comb begin
    write_ptr_seen[ADDR_BITS] = write_gray_seen[ADDR_BITS];
    for (int index = ADDR_BITS - 1; index >= 0; index--) begin
      write_ptr_seen[index] = write_ptr_seen[index + 1] ^ write_gray_seen[index];
    end
  end

  assign read_count = write_ptr_seen - read_ptr;
  assign read_data = entries[read_ptr[ADDR_BITS-1:0]];

  // Not empty, from the Gray copies without the subtraction
  assign read_ready = write_gray_seen != read_gray;

endmodule
