// The bench's workload run on a netlist, with a VCD of a window of its steady traffic for the flow's
// power estimate
`timescale 1ns / 1ps

module workload_activity_tb;

  // The steady traffic runs from about 1.57 ms to 2.57 ms at 125 MHz
  real window_start_us = 1600.0;
  real window_length_us = 200.0;
  string vcd;

  awaji_tb bench ();

  initial begin
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $fatal(1, "no +vcd=FILE");
    end
    void'($value$plusargs("window_start_us=%f", window_start_us));
    void'($value$plusargs("window_length_us=%f", window_length_us));
    #(window_start_us * 1000.0);
    $display("ACTIVITY window from %.1f us for %.1f us", window_start_us, window_length_us);
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    #(window_length_us * 1000.0);
    $dumpflush;
    $display("ACTIVITY window ends at %.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
