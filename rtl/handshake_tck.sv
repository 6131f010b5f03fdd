// TCK side of a four-phase request and acknowledge to the core clock
module handshake_tck (
  input  logic tck,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic start,
  input  logic acknowledge,
  output logic request,
  output logic busy,
  output logic done
);

  // The acknowledge synchronizer is cleared by the core's reset (rst_n, released on TCK), so
  // that an acknowledge which the core withdrew by its reset never ends the transfer: the
  // request then stays up until the core, out of reset, takes it and acknowledges again. The
  // core's acknowledge may already be high when the stages are released. The first stage
  // then takes it like any other change of an asynchronous input.
  logic acknowledge_seen;

  sync_bit u_acknowledge_sync (
    .clk(tck),
    .rst_n(core_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  // After a TCK reset the core counts as busy for two edges, until the synchronizer's output
  // holds an acknowledge sampled after that reset
  logic settling;

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_settle (
    .clk(tck),
    .rst_n(rst_n),
    .d(1'b0),
    .q(settling)
  );

  assign busy = request | acknowledge_seen | settling;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      done <= 1'b0;
    end else if (request && acknowledge_seen) begin
      request <= 1'b0;
      done <= 1'b1;
    end else if (start && !busy) begin
      request <= 1'b1;
      done <= 1'b0;
    end
  end

endmodule
