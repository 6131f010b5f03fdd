// Whole MBIST run on the chip netlist through the TAP, optionally with one read-data bit of a macro stuck
`timescale 1ns / 1ps

module mbist_netlist_tb;

  // Core clock period from +period_ns, 8.4745 ns unless given
  real core_period = 8.4745;
  localparam real RMII_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;
  localparam logic [3:0] IR_MBIST = 4'h5;
  localparam int MBIST_BITS = 16;
  localparam int MACROS = 11;

  // A poll every 20 us. Group 4 takes about 86,000 cycles, so a run is given twice that.
  localparam int POLL_TCK = 200;
  localparam int RUN_LIMIT = 172000;

  logic core_clk = 1'b0;
  logic rmii_ref_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire jtag_tdo;
  wire [3:0] status;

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
    .status(status)
  );

  // BIST pins of the eleven macros, by MBIST index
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

  wire [10:0] bist_access = {
    dut.\u_core.g_port[1].u_fifo_ram.g_512x32.u_macro .A_BIST_MEN,
    dut.\u_core.g_port[0].u_fifo_ram.g_512x32.u_macro .A_BIST_MEN,
    dut.\u_core.u_template_ram.g_256x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_tx_bank[3].u_ram.g_512x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_tx_bank[2].u_ram.g_512x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_tx_bank[1].u_ram.g_512x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_tx_bank[0].u_ram.g_512x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_jitter_bank[3].u_ram.g_512x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_jitter_bank[2].u_ram.g_512x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_jitter_bank[1].u_ram.g_512x64.u_macro .A_BIST_MEN,
    dut.\u_core.g_jitter_bank[0].u_ram.g_512x64.u_macro .A_BIST_MEN
  };

  wire [10:0] bist_write = {
    dut.\u_core.g_port[1].u_fifo_ram.g_512x32.u_macro .A_BIST_WEN,
    dut.\u_core.g_port[0].u_fifo_ram.g_512x32.u_macro .A_BIST_WEN,
    dut.\u_core.u_template_ram.g_256x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_tx_bank[3].u_ram.g_512x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_tx_bank[2].u_ram.g_512x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_tx_bank[1].u_ram.g_512x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_tx_bank[0].u_ram.g_512x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_jitter_bank[3].u_ram.g_512x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_jitter_bank[2].u_ram.g_512x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_jitter_bank[1].u_ram.g_512x64.u_macro .A_BIST_WEN,
    dut.\u_core.g_jitter_bank[0].u_ram.g_512x64.u_macro .A_BIST_WEN
  };

  wire [10:0] bist_read = {
    dut.\u_core.g_port[1].u_fifo_ram.g_512x32.u_macro .A_BIST_REN,
    dut.\u_core.g_port[0].u_fifo_ram.g_512x32.u_macro .A_BIST_REN,
    dut.\u_core.u_template_ram.g_256x64.u_macro .A_BIST_REN,
    dut.\u_core.g_tx_bank[3].u_ram.g_512x64.u_macro .A_BIST_REN,
    dut.\u_core.g_tx_bank[2].u_ram.g_512x64.u_macro .A_BIST_REN,
    dut.\u_core.g_tx_bank[1].u_ram.g_512x64.u_macro .A_BIST_REN,
    dut.\u_core.g_tx_bank[0].u_ram.g_512x64.u_macro .A_BIST_REN,
    dut.\u_core.g_jitter_bank[3].u_ram.g_512x64.u_macro .A_BIST_REN,
    dut.\u_core.g_jitter_bank[2].u_ram.g_512x64.u_macro .A_BIST_REN,
    dut.\u_core.g_jitter_bank[1].u_ram.g_512x64.u_macro .A_BIST_REN,
    dut.\u_core.g_jitter_bank[0].u_ram.g_512x64.u_macro .A_BIST_REN
  };

  // Pin activity, sampled mid-cycle, which is what the macros take at the next rising edge
  int unsigned cycle = 0;
  int unsigned enabled_cycles [MACROS];
  int unsigned reads [MACROS];
  int unsigned writes [MACROS];
  int unsigned unknown_cycles = 0;
  int unsigned windows = 0;
  int unsigned window_start = 0;
  logic [10:0] window_enables = '0;

  always @(negedge core_clk) begin
    cycle++;
    if ($isunknown({bist_enable, bist_access & bist_enable, bist_write & bist_enable, bist_read & bist_enable})) begin
      unknown_cycles++;
    end
    for (int index = 0; index < MACROS; index++) begin
      if (bist_enable[index] === 1'b1) begin
        enabled_cycles[index]++;
        if (bist_access[index] === 1'b1 && bist_write[index] === 1'b1) begin
          writes[index]++;
        end
        if (bist_access[index] === 1'b1 && bist_read[index] === 1'b1) begin
          reads[index]++;
        end
      end
    end

    // Each stretch of one enable pattern is a window
    if (bist_enable !== window_enables) begin
      if (window_enables !== '0) begin
        $display("window %0d enables %b from %0d cycles %0d", windows, window_enables, window_start,
                 cycle - window_start);
      end
      if (bist_enable !== '0) begin
        windows++;
        window_start = cycle;
      end
      window_enables = bist_enable;
    end
  end

  // Done pin rising
  int unsigned done_pin_cycle = 0;

  always @(negedge core_clk) begin
    if (status[2] === 1'b1 && done_pin_cycle == 0) begin
      done_pin_cycle = cycle;
    end
  end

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

  // Stuck read data: the macro's output carries its model's read register with one bit held
  int fault_macro = -1;
  int fault_bit = 0;
  int fault_value = 1;
  logic [63:0] stuck_clear = '0;
  logic [63:0] stuck_set = '0;

  task automatic plant_fault();
    stuck_clear = 64'd1 << fault_bit;
    stuck_set = fault_value ? stuck_clear : 64'd0;
    case (fault_macro)
      0: force dut.\u_core.g_jitter_bank[0].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_jitter_bank[0].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      1: force dut.\u_core.g_jitter_bank[1].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_jitter_bank[1].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      2: force dut.\u_core.g_jitter_bank[2].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_jitter_bank[2].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      3: force dut.\u_core.g_jitter_bank[3].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_jitter_bank[3].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      4: force dut.\u_core.g_tx_bank[0].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_tx_bank[0].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      5: force dut.\u_core.g_tx_bank[1].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_tx_bank[1].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      6: force dut.\u_core.g_tx_bank[2].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_tx_bank[2].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      7: force dut.\u_core.g_tx_bank[3].u_ram.g_512x64.u_macro .A_DOUT =
           dut.\u_core.g_tx_bank[3].u_ram.g_512x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      8: force dut.\u_core.u_template_ram.g_256x64.u_macro .A_DOUT =
           dut.\u_core.u_template_ram.g_256x64.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear | stuck_set;
      9: force dut.\u_core.g_port[0].u_fifo_ram.g_512x32.u_macro .A_DOUT =
           dut.\u_core.g_port[0].u_fifo_ram.g_512x32.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
           & ~stuck_clear[31:0] | stuck_set[31:0];
      10: force dut.\u_core.g_port[1].u_fifo_ram.g_512x32.u_macro .A_DOUT =
            dut.\u_core.g_port[1].u_fifo_ram.g_512x32.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r
            & ~stuck_clear[31:0] | stuck_set[31:0];
      default: $fatal(1, "no macro %0d", fault_macro);
    endcase
    $display("fault macro %0d bit %0d value %0d on the read data output", fault_macro, fault_bit, fault_value);
  endtask

  int unsigned group = 4;

  initial begin
    logic [31:0] captured;
    logic [10:0] fail;
    int unsigned start_cycle;
    int unsigned polls;
    int unsigned ignored;
    logic busy_seen;
    logic finished;

    void'($value$plusargs("group=%d", group));
    if (group > 4) begin
      $fatal(1, "group %0d: MBIST takes groups 0 to 4", group);
    end
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      if (fault_macro < 0 || fault_macro >= MACROS || fault_bit < 0 || fault_bit >= (fault_macro >= 9 ? 32 : 64)
          || fault_value < 0 || fault_value > 1) begin
        $fatal(1, "fault macro %0d bit %0d value %0d is outside the chip", fault_macro, fault_bit, fault_value);
      end
      plant_fault();
    end

    // Both resets, then Test-Logic-Reset and Run-Test/Idle
    #200;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    tap_moves("111110");
    $display("pins before status[2] %b status[3] %b", status[2], status[3]);

    // Result register after reset
    ir_scan(IR_MBIST);
    dr_scan(MBIST_BITS, 32'd0, captured);
    $display("register before %b", captured[15:0]);

    // Start
    dr_scan(MBIST_BITS, {28'd0, 3'(group), 1'b1}, captured);
    start_cycle = cycle;
    $display("start group %0d cycle %0d capture %b", group, start_cycle, captured[15:0]);

    // Poll until done. Each poll shifts in zeros, so that none starts another run.
    polls = 0;
    ignored = 0;
    busy_seen = 1'b0;
    finished = 1'b0;
    while (!finished && cycle - start_cycle < RUN_LIMIT) begin
      repeat (POLL_TCK) @(posedge jtag_tck);
      dr_scan(MBIST_BITS, 32'd0, captured);
      polls++;
      if (captured[0] !== 1'b1) begin
        ignored++;
      end else begin
        busy_seen |= captured[2] === 1'b1;
        finished = captured[1] === 1'b1 && captured[2] === 1'b0;
      end
    end
    fail = captured[15:5];
    $display("polls %0d ignored %0d busy seen %b", polls, ignored, busy_seen);
    if (!finished) begin
      $display("timeout after %0d cycles, register %b", cycle - start_cycle, captured[15:0]);
    end
    $display("register after %b done %b busy %b fail %b", captured[15:0], captured[1], captured[2], fail);

    // The pins follow their sources a cycle late, so they are read a few cycles on
    repeat (4) @(posedge core_clk);
    #(core_period / 4);
    $display("pins after status[2] %b status[3] %b", status[2], status[3]);
    if (done_pin_cycle != 0) begin
      $display("run cycles %0d from the start scan to status[2]", done_pin_cycle - start_cycle);
    end
    $display("unknown enable cycles %0d", unknown_cycles);
    for (int index = 0; index < MACROS; index++) begin
      $display("macro %0d fail %b enabled %0d reads %0d writes %0d", index, fail[index], enabled_cycles[index],
               reads[index], writes[index]);
    end
    $display("end");
    $finish;
  end

endmodule
