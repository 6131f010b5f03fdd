// Clock selection for test and one reset synchronizer per domain
module clock_reset (
  input  logic       core_clk,
  input  logic       rmii_ref_clk,
  input  logic       jtag_tck,
  input  logic       rst_n,
  input  logic       jtag_trst_n,
  input  logic       test_mode,
  input  logic [1:0] port_soft_reset,
  input  logic       datapath_reset,
  output logic       clk,
  output logic       rmii_clk,
  output logic       tck,
  output logic       core_rst_n,
  output logic       datapath_rst_n,
  output logic       tck_rst_n,
  output logic       tck_core_rst_n,
  output logic [1:0] port_rmii_rst_n,
  output logic [1:0] port_core_rst_n,
  output logic       core_gates_open,
  output logic       datapath_gates_open,
  output logic [1:0] port_rmii_gates_open,
  output logic [1:0] port_core_gates_open
);

  assign clk = core_clk;

  // In test mode one clock shifts every chain
  clock_mux u_rmii_clock_mux (
    .clk0(rmii_ref_clk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(rmii_clk)
  );

  clock_mux u_tck_mux (
    .clk0(jtag_tck),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(tck)
  );

  reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(core_rst_n),
    .gates_open(core_gates_open)
  );

  reset_sync #(
    .GATED(1'b0)
  ) u_tck_reset (
    .clk(tck),
    .arst_n(jtag_trst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tck_rst_n),
    .gates_open()
  );

  // The core's reset released on TCK, for the TCK side's copies of the core's acknowledges
  reset_sync #(
    .GATED(1'b0)
  ) u_tck_core_reset (
    .clk(tck),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(tck_core_rst_n),
    .gates_open()
  );

  // The datapath is reset again after a memory test
  logic datapath_arst_n;

  assign datapath_arst_n = rst_n & ~datapath_reset;

  reset_sync u_datapath_reset (
    .clk(clk),
    .arst_n(datapath_arst_n),
    .test_mode(test_mode),
    .test_rst_n(rst_n),
    .rst_n(datapath_rst_n),
    .gates_open(datapath_gates_open)
  );

  // A port's soft reset holds its MAC and its side of the frame FIFO
  for (genvar port = 0; port < 2; port++) begin : g_port
    logic port_hold;
    logic port_arst_n;

    // The two reset requests are joined in a flop, so that the asynchronous reset of the
    // RMII side never sees a glitch of the gate that joins them
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        port_hold <= 1'b1;
      end else begin
        port_hold <= port_soft_reset[port] | datapath_reset;
      end
    end

    assign port_arst_n = rst_n & ~port_hold;

    reset_sync u_rmii_reset (
      .clk(rmii_clk),
      .arst_n(port_arst_n),
      .test_mode(test_mode),
      .test_rst_n(rst_n),
      .rst_n(port_rmii_rst_n[port]),
      .gates_open(port_rmii_gates_open[port])
    );

    reset_sync u_core_side_reset (
      .clk(clk),
      .arst_n(port_arst_n),
      .test_mode(test_mode),
      .test_rst_n(rst_n),
      .rst_n(port_core_rst_n[port]),
      .gates_open(port_core_gates_open[port])
    );
  end

endmodule
