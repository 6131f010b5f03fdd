// One segment of the configuration ring: TCK shift stages and core registers
module cfg_segment #(
  parameter int WIDTH = 8
) (
  input  logic             tck,
  input  logic             shift,
  input  logic             serial_in,
  output logic             serial_out,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             gates_open,
  input  logic             load,
  input  logic             scan_en,
  output logic [WIDTH-1:0] value
);

  // The stages have no reset. A TCK reset must not change them while the core
  // may be loading them, and they are only ever read after a full scan.
  logic [WIDTH-1:0] stage;
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk(tck),
    .enable(shift),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    stage <= {serial_in, stage[WIDTH-1:1]};
  end

  assign serial_out = stage[0];

  // Core registers. The gate is open in reset, since the units read these registers from the
  // release on, before the first load (the nominal rate drives the wallclock).
  logic load_clk;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(gates_open | load),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= stage;
    end
  end

endmodule
