// Chip from an unknown state through both resets with quiet inputs; prints every change at the output pads
`timescale 1ns / 1ps

module reset_check_tb;

  // Core clock period from +period_ns, 8.4745 ns unless given
  real core_period = 8.4745;
  localparam real RMII_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;

  logic core_clk = 1'b0;
  logic rmii_ref_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'bx;
  logic jtag_trst_n = 1'bx;

  wire jtag_tdo;
  wire [1:0] rmii_a_txd;
  wire rmii_a_tx_en;
  wire [1:0] rmii_b_txd;
  wire rmii_b_tx_en;
  wire [3:0] tdm_dout;
  wire mclk_ref;
  wire ptp_pps;
  wire [3:0] status;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end
  always #(RMII_PERIOD / 2) rmii_ref_clk = ~rmii_ref_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // Quiet inputs: idle lines, no TDM activity, TMS high so the TAP stays in Test-Logic-Reset
  awaji_chip dut (
    .core_clk(core_clk),
    .rmii_ref_clk(rmii_ref_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .jtag_tck(jtag_tck),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
    .rmii_a_rxd(2'b00),
    .rmii_a_crs_dv(1'b0),
    .rmii_a_rx_er(1'b0),
    .rmii_a_txd(rmii_a_txd),
    .rmii_a_tx_en(rmii_a_tx_en),
    .rmii_b_rxd(2'b00),
    .rmii_b_crs_dv(1'b0),
    .rmii_b_rx_er(1'b0),
    .rmii_b_txd(rmii_b_txd),
    .rmii_b_tx_en(rmii_b_tx_en),
    .tdm_bclk(1'b0),
    .tdm_fsync(1'b0),
    .tdm_din(4'b0000),
    .tdm_dout(tdm_dout),
    .mclk_ref(mclk_ref),
    .ptp_pps(ptp_pps),
    .status(status)
  );

  // Output pads, most significant first in the order of the names line
  wire [16:0] pads = {rmii_a_txd, rmii_a_tx_en, rmii_b_txd, rmii_b_tx_en, jtag_tdo, tdm_dout, mclk_ref,
                      ptp_pps, status};

  always @(pads) begin
    $display("pads %0d %b", $time, pads);
  end

  int unsigned assert_ns = 20;
  int unsigned reset_ns = 200;
  int unsigned run_ns = 5000;

  initial begin
    void'($value$plusargs("assert_ns=%d", assert_ns));
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("run_ns=%d", run_ns));
    $display("names rmii_a_txd[1] rmii_a_txd[0] rmii_a_tx_en rmii_b_txd[1] rmii_b_txd[0] rmii_b_tx_en jtag_tdo tdm_dout[3] tdm_dout[2] tdm_dout[1] tdm_dout[0] mclk_ref ptp_pps status[3] status[2] status[1] status[0]");
    #(assert_ns * 1ns);
    $display("assert %0d", $time);
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(reset_ns * 1ns);
    $display("release %0d", $time);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #(run_ns * 1ns);
    $display("end %0d", $time);
    $finish;
  end

endmodule
