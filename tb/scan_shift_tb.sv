// Scan shift through the six chains at 25 MHz: reads one line of scan-in bits a cycle, prints the scan-out bits
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic core_clk = 1'b1;
  logic [5:0] scan_in = '0;
  wire [3:0] tdm_dout;
  wire [3:0] status;
  wire [5:0] scan_out = {status[0], status[1], tdm_dout[3], tdm_dout[2], tdm_dout[1], tdm_dout[0]};

  // Test mode and shift enable held, resets released, the other clocks stopped
  awaji_chip dut (
    .core_clk(core_clk),
    .rmii_ref_clk(1'b0),
    .rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .jtag_tck(1'b0),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_trst_n(1'b1),
    .jtag_tdo(),
    .rmii_a_rxd(2'b00),
    .rmii_a_crs_dv(1'b0),
    .rmii_a_rx_er(1'b0),
    .rmii_a_txd(),
    .rmii_a_tx_en(),
    .rmii_b_rxd(2'b00),
    .rmii_b_crs_dv(1'b0),
    .rmii_b_rx_er(1'b0),
    .rmii_b_txd(),
    .rmii_b_tx_en(),
    .tdm_din(scan_in[3:0]),
    .tdm_bclk(scan_in[4]),
    .tdm_fsync(scan_in[5]),
    .tdm_dout(tdm_dout),
    .mclk_ref(),
    .ptp_pps(),
    .status(status)
  );

  // Tester timing of the shift mode: inputs 10 ns after the rising edge, strobe 10 ns before the next one
  initial begin
    string pattern_file;
    string line;
    int file;
    int cycle;
    if (!$value$plusargs("patterns=%s", pattern_file)) begin
      $fatal(1, "no +patterns= file");
    end
    file = $fopen(pattern_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", pattern_file);
    end
    $display("period %.1f", SHIFT_PERIOD);
    cycle = 0;
    #(SHIFT_PERIOD / 4);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 6) continue;
      for (int chain = 0; chain < 6; chain++) begin
        scan_in[chain] = (line[chain] == "1");
      end
      #(SHIFT_PERIOD / 4);
      core_clk = 1'b0;
      #(SHIFT_PERIOD / 4);
      $display("out %s", format_bits(scan_out));
      #(SHIFT_PERIOD / 4);
      core_clk = 1'b1;
      #(SHIFT_PERIOD / 4);
      cycle++;
    end
    $fclose(file);
    $display("cycles %0d", cycle);
    $finish;
  end

  // Chain 0 first, as in the pattern lines
  function automatic string format_bits(logic [5:0] bits);
    string text = "";
    for (int chain = 0; chain < 6; chain++) begin
      case (bits[chain])
        1'b0: text = {text, "0"};
        1'b1: text = {text, "1"};
        1'bz: text = {text, "z"};
        default: text = {text, "x"};
      endcase
    end
    return text;
  endfunction

endmodule
