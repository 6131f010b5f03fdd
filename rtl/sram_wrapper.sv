// Single-port SRAM macro with its MBIST collar and a read data register
module sram_wrapper #(
  parameter int WORDS = 512,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gates_open,
  input  logic                     scan_en,

  // Functional port
  input  logic                     men,
  input  logic                     wen,
  input  logic                     ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [WIDTH-1:0]         din,
  input  logic [WIDTH-1:0]         bm,
  output logic [WIDTH-1:0]         dout,

  // Test port
  input  logic                     func_block,
  input  logic                     bist_en,
  input  logic                     bist_select,
  input  logic                     bist_clear,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [8:0]               bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_check,
  input  logic                     bist_expect,
  output logic                     bist_fail
);

  localparam int ADDR_BITS = $clog2(WORDS);

  logic                 macro_bist_men;
  logic                 macro_bist_wen;
  logic                 macro_bist_ren;
  logic [ADDR_BITS-1:0] macro_bist_addr;
  logic [WIDTH-1:0]     macro_bist_din;
  logic [WIDTH-1:0]     macro_bist_bm;
  logic [WIDTH-1:0]     macro_dout;
  logic                 macro_men;

  // No functional access in the cycles around a change of bist_en
  assign macro_men = men & ~func_block;

  mbist_collar #(
    .WORDS(WORDS),
    .WIDTH(WIDTH),
    .ADDR_BITS(ADDR_BITS)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .gates_open(gates_open),
    .scan_en(scan_en),
    .bist_select(bist_select),
    .bist_clear(bist_clear),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .macro_dout(dout),
    .macro_men(macro_bist_men),
    .macro_wen(macro_bist_wen),
    .macro_ren(macro_bist_ren),
    .macro_addr(macro_bist_addr),
    .macro_din(macro_bist_din),
    .macro_bm(macro_bist_bm),
    .bist_fail(bist_fail)
  );

  // One clock net drives A_CLK and A_BIST_CLK
  generate
    if (WORDS == 512 && WIDTH == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(macro_bist_wen),
        .A_BIST_REN(macro_bist_ren),
        .A_BIST_ADDR(macro_bist_addr),
        .A_BIST_DIN(macro_bist_din),
        .A_BIST_BM(macro_bist_bm)
      );
    end else if (WORDS == 512 && WIDTH == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(macro_bist_wen),
        .A_BIST_REN(macro_bist_ren),
        .A_BIST_ADDR(macro_bist_addr),
        .A_BIST_DIN(macro_bist_din),
        .A_BIST_BM(macro_bist_bm)
      );
    end else begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(macro_men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(bm),
        .A_BIST_CLK(clk),
        .A_BIST_EN(bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(macro_bist_wen),
        .A_BIST_REN(macro_bist_ren),
        .A_BIST_ADDR(macro_bist_addr),
        .A_BIST_DIN(macro_bist_din),
        .A_BIST_BM(macro_bist_bm)
      );
    end
  endgenerate

  // Read data register, clocked only in the cycle after a read
  logic read_issued;
  logic dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (macro_men & ren & ~bist_en) | (macro_bist_men & macro_bist_ren & bist_en);
    end
  end

  clock_gate u_dout_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  // The access takes most of the cycle, so read data goes straight into a register
  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else begin
      dout <= macro_dout;
    end
  end

endmodule
