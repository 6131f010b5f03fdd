// March pattern expansion and local compare for one macro
module mbist_collar #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 gates_open,
  input  logic                 scan_en,
  input  logic                 bist_select,
  input  logic                 bist_clear,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_check,
  input  logic                 bist_expect,
  input  logic [WIDTH-1:0]     macro_dout,
  output logic                 macro_men,
  output logic                 macro_wen,
  output logic                 macro_ren,
  output logic [ADDR_BITS-1:0] macro_addr,
  output logic [WIDTH-1:0]     macro_din,
  output logic [WIDTH-1:0]     macro_bm,
  output logic                 bist_fail
);

  // Addresses past a smaller macro's end are skipped, so they can't alias
  logic in_range;

  assign in_range = (bist_addr < WORDS);
  assign macro_men = bist_select & bist_men & in_range;
  assign macro_wen = bist_wen;
  assign macro_ren = bist_ren;
  assign macro_addr = bist_addr[ADDR_BITS-1:0];
  assign macro_din = {WIDTH{bist_data}};
  assign macro_bm = {WIDTH{1'b1}};

  // Compare on the registered read data
  logic check_now;
  logic [WIDTH-1:0] expected;

  logic [1:0] range_delay;

  // Collar gate, open in test steps and while the range delay settles
  logic range_change;
  logic collar_enable;
  logic collar_clk;

  assign range_change = (range_delay[1] ^ range_delay[0]) | (range_delay[0] ^ in_range);
  assign collar_enable = bist_men | bist_check | bist_clear | range_change;

  clock_gate u_collar_gate (
    .clk(clk),
    .enable(gates_open | collar_enable),
    .test_enable(scan_en),
    .gated_clk(collar_clk)
  );

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_delay <= 2'b00;
    end else begin
      range_delay <= {range_delay[0], in_range};
    end
  end

  assign expected = {WIDTH{bist_expect}};
  assign check_now = bist_select & bist_check & range_delay[1];

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_now && (macro_dout != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
