// TDM8 input: frame timing for both audio directions and the four input lanes.
// BCLK, FSYNC and the lane data are synchronized and sampled at every BCLK rising
// edge, and a bit counter aligned by FSYNC gives each sampled bit its place in the
// frame. The frame count steps at every frame start and is reloaded from the media
// count when it has drifted, and each complete slot of the four lanes is written
// to the transmit banks at the address of its frame's period.
module tdm_in
  import awaji_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      gates_open,
  input  logic                      scan_en,
  input  logic [G_WIDTH-1:0]        cfg_global,
  input  logic                      tdm_bclk,
  input  logic                      tdm_fsync,
  input  logic [3:0]                tdm_din,
  input  logic [31:0]               media_count,

  output logic                      bclk_sample,
  output logic [7:0]                bit_count,
  output logic                      frame_aligned,
  output logic [31:0]               frame_count,
  output logic                      frame_start,
  output logic                      frame_reload,

  output logic [BANKS-1:0]          wr_valid,
  output logic [BANK_ADDR_BITS-1:0] wr_addr,
  output logic                      wr_half,
  output logic [BANKS*32-1:0]       wr_data
);

  localparam int IDLE_LIMIT = 63;

  logic tdm_enable;

  assign tdm_enable = cfg_global[G_TDM_ENABLE];

  // Pad synchronizers
  logic bclk_sync;
  logic fsync_sync;
  logic [BANKS-1:0] din_sync;

  sync_bit u_bclk_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tdm_bclk),
    .q(bclk_sync)
  );

  sync_bit u_fsync_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tdm_fsync),
    .q(fsync_sync)
  );

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_din_sync
    sync_bit u_din_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(tdm_din[lane]),
      .q(din_sync[lane])
    );
  end

  // Edge detect
  logic bclk_last;
  logic fsync_last;
  logic edge_now;
  logic fsync_rise;
  logic [BANKS-1:0] din_sample;
  logic [5:0] idle_count;

  assign edge_now = bclk_sync & ~bclk_last;
  assign fsync_rise = fsync_sync & ~fsync_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bclk_last <= 1'b0;
      bclk_sample <= 1'b0;
      din_sample <= '0;
    end else begin
      bclk_last <= bclk_sync;
      bclk_sample <= edge_now;
      din_sample <= din_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (edge_now) begin
      idle_count <= '0;
    end else if (idle_count != 6'(IDLE_LIMIT)) begin
      idle_count <= idle_count + 6'd1;
    end
  end

  // Frame count against the media count, two register stages
  logic [31:0] count_difference;
  logic count_near;
  logic count_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_difference <= '0;
      count_near <= 1'b0;
    end else begin
      count_difference <= frame_count - media_count;
      count_near <= (count_difference == 32'd0) | (&count_difference[31:1]);
    end
  end

  // Bit counter and frame alignment
  logic [7:0] bit_next;
  logic aligned_next;
  logic start_next;
  logic realign;
  logic reload_next;

  assign bit_next = fsync_rise ? 8'd0 : bit_count + 8'd1;
  assign aligned_next = tdm_enable & (fsync_rise | frame_aligned);
  assign start_next = aligned_next & (fsync_rise | (&bit_count));

  // An FSYNC that the counter did not expect also reloads, because the cut frame
  // leaves the playout burst and any transmit packet out of step with the count.
  assign realign = fsync_rise & (~frame_aligned | (bit_count != 8'd255));
  assign reload_next = start_next & (realign | ~count_loaded | ~count_near);

  logic bit_clk;

  clock_gate u_bit_gate (
    .clk(clk),
    .enable(gates_open | edge_now),
    .test_enable(scan_en),
    .gated_clk(bit_clk)
  );

  always_ff @(posedge bit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fsync_last <= 1'b0;
      bit_count <= '0;
    end else begin
      fsync_last <= fsync_sync;
      bit_count <= bit_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_aligned <= 1'b0;
      frame_start <= 1'b0;
      frame_reload <= 1'b0;
    end else if (edge_now) begin
      frame_aligned <= aligned_next;
      frame_start <= start_next;
      frame_reload <= reload_next;
    end else begin
      frame_start <= 1'b0;
      frame_reload <= 1'b0;
      if (idle_count == 6'(IDLE_LIMIT)) begin
        frame_aligned <= 1'b0;
      end
    end
  end

  // Frame count
  logic count_clk;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(gates_open | (edge_now & start_next)),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      count_loaded <= 1'b0;
    end else begin
      frame_count <= reload_next ? media_count : frame_count + 32'd1;
      count_loaded <= 1'b1;
    end
  end

  // Lane deserializers
  // They shift only on a detected BCLK edge, about one core cycle in ten.
  logic [31:0] lane_shift [BANKS];
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(gates_open | bclk_sample),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_shift[lane] <= '0;
      end else begin
        lane_shift[lane] <= {lane_shift[lane][30:0], din_sample[lane]};
      end
    end

    assign wr_data[lane*32 +: 32] = lane_shift[lane];
  end

  // Transmit bank writes, one per slot with all four lanes
  logic slot_done;

  assign slot_done = bclk_sample & frame_aligned & (bit_count[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= {BANKS{slot_done}};
    end
  end

  logic address_clk;

  clock_gate u_address_gate (
    .clk(clk),
    .enable(gates_open | slot_done),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr <= '0;
      wr_half <= 1'b0;
    end else begin
      wr_addr <= {frame_count[6:0], bit_count[7:6]};
      wr_half <= bit_count[5];
    end
  end

endmodule
