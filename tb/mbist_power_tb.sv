// Chip netlist running one MBIST group, with a VCD of a window within its March C-
`timescale 1ns / 1ps

module mbist_power_tb;

  // Core clock period from +period_ns, 8.4745 ns unless given
  real core_period = 8.4745;
  localparam real RMII_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;
  localparam logic [3:0] IR_MBIST = 4'h5;
  localparam int MBIST_BITS = 16;

  // The window lies in the third march element (read 1, write 0, ascending), which starts 1,536 cycles
  // into the march and takes two cycles an address. It stays below address 256, since the collar of
  // the 256-word template macro skips the addresses above.
  localparam int WINDOW_START = 1600;
  localparam int LOW_ADDRESSES_END = 2048;

  logic core_clk = 1'b0;
  logic rmii_ref_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2) core_clk = ~core_clk;
  end
  always #(RMII_PERIOD / 2) rmii_ref_clk = ~rmii_ref_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  // Idle network lines and a silent TDM bus, since the run holds the core
  awaji_chip dut (
    .core_clk(core_clk),
    .rmii_ref_clk(rmii_ref_clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .jtag_tck(jtag_tck),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_trst_n(jtag_trst_n),
    .jtag_tdo(jtag_tdo),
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
    .tdm_bclk(1'b0),
    .tdm_fsync(1'b0),
    .tdm_din(4'b0000),
    .tdm_dout(),
    .mclk_ref(),
    .ptp_pps(),
    .status()
  );

  // BIST enables of the eleven macros, by MBIST index
  wire [10:0] bist_enable = {
    dut.\u_core.g_port[1].u_fifo_ram.g_512x32.u_macro .A_BIST_EN,
    dut.\u_core.g_port[0].u_fifo_ram.g_512x32.u_macro .A_BIST_EN,
    dut.\u_core.u_template_ram.g_256x64.u_macro .A_BIST_EN,
    dut.\u_core.g_tx_bank[3].u_ram.g_512x64.u_macro .A_BIST_EN,
    dut.\u_core.g_tx_bank[2].u_ram.g_512x64.u_macro .A_BIST_EN,
    dut.\u_core.g_tx_bank[1].u_ram.g_512x64.u_macro .A_BIST_EN,
    dut.\u_core.g_tx_bank[0].u_ram.g_512x64.u_macro .A_BIST_EN,
    dut.\u_core.g_jitter_bank[3].u_ram.g_512x64.u_macro .A_BIST_EN,
    dut.\u_core.g_jitter_bank[2].u_ram.g_512x64.u_macro .A_BIST_EN,
    dut.\u_core.g_jitter_bank[1].u_ram.g_512x64.u_macro .A_BIST_EN,
    dut.\u_core.g_jitter_bank[0].u_ram.g_512x64.u_macro .A_BIST_EN
  };

  // TAP driver: TMS and TDI change on the falling edge of TCK, TDO is read on the rising one
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge jtag_tck);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    @(posedge jtag_tck);
    tdo_value = jtag_tdo;
  endtask

  task automatic tap_moves(input string path);
    logic unused;
    foreach (path[i]) begin
      tap_cycle(path[i] == "1", 1'b0, unused);
    end
  endtask

  // From Shift-xR: bits LSB first, the last one moving on to Exit1, then Update and Run-Test/Idle
  task automatic tap_shift(input int count, input logic [31:0] data_in, output logic [31:0] data_out);
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      tap_cycle(i == count - 1, data_in[i], data_out[i]);
    end
    tap_moves("10");
  endtask

  task automatic ir_scan(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_moves("1100");
    tap_shift(4, 32'(instruction), captured);
    if (captured[1:0] !== 2'b01) begin
      $fatal(1, "IR capture %b, expected xx01", captured[3:0]);
    end
  endtask

  task automatic dr_scan(input int count, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_moves("100");
    tap_shift(count, data_in, data_out);
  endtask

  int unsigned group = 0;
  int unsigned window_ns = 3000;
  int unsigned window_cycles;
  string vcd_file = "mbist_power.vcd";

  initial begin
    logic [31:0] captured;
    logic [10:0] group_mask;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("group=%d", group));
    void'($value$plusargs("window_ns=%d", window_ns));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (group > 3) begin
      $fatal(1, "group %0d: MBIST runs groups 0 to 3 one at a time", group);
    end
    group_mask = group == 0 ? 11'b000_0000_0111 : group == 1 ? 11'b000_0011_1000 :
                 group == 2 ? 11'b001_1100_0000 : 11'b110_0000_0000;

    // Both resets, then Test-Logic-Reset and Run-Test/Idle; the window is
    // sized once the clock's process has read the period
    #200;
    window_cycles = int'(window_ns / core_period);
    if (window_cycles == 0 || WINDOW_START + window_cycles > LOW_ADDRESSES_END) begin
      $fatal(1, "a window of %0d ns is empty or reaches address 256", window_ns);
    end
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    tap_moves("111110");

    // Start the group
    ir_scan(IR_MBIST);
    dr_scan(MBIST_BITS, {28'd0, 3'(group), 1'b1}, captured);
    if (captured[0] !== 1'b1) begin
      $fatal(1, "MBIST register not ready at capture (%b)", captured[15:0]);
    end
    $display("mbist group %0d started at %0t", group, $realtime);

    // The march starts after the units have drained, 65,536 core cycles on
    fork
      wait (bist_enable !== '0);
      begin
        #(70000 * core_period);
        $fatal(1, "no macro entered BIST within 70,000 cycles");
      end
    join_any
    disable fork;
    if (bist_enable !== group_mask) begin
      $fatal(1, "BIST enables %b, expected %b for group %0d", bist_enable, group_mask, group);
    end
    $display("march started at %0t", $realtime);

    // Window
    repeat (WINDOW_START) @(posedge core_clk);
    #(core_period / 4);
    $dumpfile(vcd_file);
    $dumpvars(0, dut);
    $display("window from %0t for %0d cycles, %0d into the march", $realtime, window_cycles, WINDOW_START);
    repeat (window_cycles) @(posedge core_clk);
    #(core_period / 4);
    $dumpflush;
    if (bist_enable !== group_mask) begin
      $fatal(1, "BIST enables %b changed within the window", bist_enable);
    end
    $display("window ends at %0t", $realtime);
    $finish;
  end

endmodule
