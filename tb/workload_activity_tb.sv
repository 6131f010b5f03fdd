// The bench's workload run with a VCD of the chip for the flow's power estimate, by default the whole
// run, as sign-off's power check counts it
`timescale 1ns / 1ps

module workload_activity_tb;

  // A length of 0 dumps until the bench ends the run
  real window_start_us = 0.0;
  real window_length_us = 0.0;
  string vcd;
  bit dumping;
  bit ended;

  awaji_tb bench ();

  task automatic end_window();
    if (dumping && !ended) begin
      ended = 1;
      $dumpflush;
      $display("ACTIVITY window ends at %.1f us", $realtime / 1000.0);
    end
  endtask

  initial begin
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $fatal(1, "no +vcd=FILE");
    end
    void'($value$plusargs("window_start_us=%f", window_start_us));
    void'($value$plusargs("window_length_us=%f", window_length_us));
    #(window_start_us * 1000.0);
    $display("ACTIVITY window from %.1f us for %s", window_start_us,
             window_length_us > 0.0 ? $sformatf("%.1f us", window_length_us) : "the rest of the run");
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    dumping = 1;
    if (window_length_us > 0.0) begin
      #(window_length_us * 1000.0);
      end_window();
      $finish;
    end
  end

  final end_window();

endmodule
