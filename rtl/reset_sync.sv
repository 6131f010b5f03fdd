// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync #(
  parameter bit GATED = 1'b1
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n,
  output logic gates_open
);

  logic first_stage;
  logic second_stage;
  logic flop_rst_n;

  // Both test selects are kit muxes, so that synthesis can't fold the pad reset into the
  // functional path, where it would bypass the two stages even with test_mode held low.
  // In test mode the synchronizer's own flops take the pad reset too, since the other reset
  // sources are scan flops that change while the chains shift.
  sg13g2_mux2_2 u_flop_reset_mux (
    .A0(arst_n),
    .A1(test_rst_n),
    .S(test_mode),
    .X(flop_rst_n)
  );

  always_ff @(posedge clk or negedge flop_rst_n) begin
    if (!flop_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Clock gates of the domain stay open while it is in reset and close on the edge that releases
  // it, so that a gated register takes each clock edge of the reset. The second stage drives them
  // ahead of the test mux, apart from the reset's own tree.
  if (GATED) begin : g_gates
    assign gates_open = ~second_stage;
  end else begin : g_no_gates
    assign gates_open = 1'b0;
  end

  // Scan needs the reset straight from the pad
  sg13g2_mux2_2 u_reset_mux (
    .A0(second_stage),
    .A1(test_rst_n),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
