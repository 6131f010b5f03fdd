// Chip testbench for the latency from the last SFD dibit at the RMII pads to the ingress stamp
`timescale 1ns / 10fs

module sfd_latency_tb;
  import awaji_pkg::*;

  // Core clock period from +period_ns, 8.4745 ns unless given
  real core_period = 8.4745;
  localparam real TCK_PERIOD = 100.0;

  // REF_CLK runs 100 ppm fast against the core clock, as two board oscillators may. The SFD
  // edges then drift through every core clock phase at any core period, also where 20 ns is
  // a whole number of half core periods (8.0 ns).
  localparam real RMII_PERIOD = 19.998;

  // The core clock starts off the REF_CLK grid, so that no edges of the two ever coincide
  localparam real CORE_START = 1.23456;

  localparam int RING_BITS = G_WIDTH + CONTEXTS * (R_WIDTH + T_WIDTH);
  localparam logic [3:0] IR_CONFIG = 4'h2;
  localparam logic [1:0] KIND_STAMP = 2'd2;
  localparam int PREAMBLE_DIBITS = 31;
  localparam int MIN_GAP_CYCLES = 48;
  localparam int STAMP_TIMEOUT_CYCLES = 16;

  int frames = 64;

  logic core_clk = 1'b0;
  logic rmii_ref_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic rst_n = 1'bx;
  logic jtag_trst_n = 1'bx;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;

  logic [1:0] line_rxd [2] = '{2'b00, 2'b00};
  logic [1:0] line_crs_dv = 2'b00;
  logic [1:0] sfd_marker = 2'b00;
  bit [1:0] sending = 2'b00;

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
    #(CORE_START);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  always #(RMII_PERIOD / 2) rmii_ref_clk = ~rmii_ref_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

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
    .rmii_a_rxd(line_rxd[0]),
    .rmii_a_crs_dv(line_crs_dv[0]),
    .rmii_a_rx_er(1'b0),
    .rmii_a_txd(rmii_a_txd),
    .rmii_a_tx_en(rmii_a_tx_en),
    .rmii_b_rxd(line_rxd[1]),
    .rmii_b_crs_dv(line_crs_dv[1]),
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

  // REF_CLK edges and what each one sampled
  int unsigned ref_edge = 0;
  realtime core_rise_time = 0.0;
  logic [STAMP_BITS-1:0] count_at_edge;
  realtime phase_at_edge;
  logic [1:0] rxd_at_edge [2];
  logic [1:0] crs_dv_at_edge;
  logic [1:0] marker_at_edge;

  always @(posedge core_clk) core_rise_time = $realtime;

  // Everything is taken with nonblocking assignments, so the checks on the falling edge see the values
  // at the rising edge, whatever the order of the processes at that edge
  always @(posedge rmii_ref_clk) begin
    ref_edge <= ref_edge + 1;
    count_at_edge <= dut.u_core.u_ptp.cycle_count[STAMP_BITS-1:0];
    phase_at_edge <= $realtime - core_rise_time;
    rxd_at_edge <= line_rxd;
    crs_dv_at_edge <= line_crs_dv;
    marker_at_edge <= sfd_marker;
  end

  // TAP access
  task automatic tap_cycle(input logic tms_value, input logic tdi_value);
    @(negedge jtag_tck);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    @(posedge jtag_tck);
  endtask

  task automatic ir_scan(input logic [3:0] instruction);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tap_cycle(i == 3, instruction[i]);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  task automatic dr_scan(input logic [RING_BITS-1:0] data);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    for (int i = 0; i < RING_BITS; i++) tap_cycle(i == RING_BITS - 1, data[i]);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
  endtask

  // Ports are A and B in the printed lines
  function automatic string port_name(input int port);
    return port == 0 ? "A" : "B";
  endfunction

  typedef struct {
    int index;
    int unsigned launch;
    int unsigned sample;
    logic [STAMP_BITS-1:0] count;
    realtime phase;
    realtime drive;
  } pending_t;

  int unsigned launch_edge [2];
  realtime drive_delay [2];
  int sent [2] = '{0, 0};
  int stamped [2] = '{0, 0};

  for (genvar port = 0; port < 2; port++) begin : g_line

    // Frames: preamble, SFD and a few bytes, with gaps and drive delays that vary from frame to frame.
    // The drive delay stays within the 2 to 14 ns that RMII allows after REF_CLK.
    task automatic send_frame(input int index);
      int data_bytes;
      int extra_gap;

      data_bytes = 6 + (index * 5 + port) % 7;
      extra_gap = (index * (port == 0 ? 3 : 7) + port * 2) % 11;
      drive_delay[port] = 2.0 + ((index * 7 + port * 4) % 13);

      for (int dibit = 0; dibit <= PREAMBLE_DIBITS; dibit++) begin
        @(posedge rmii_ref_clk);
        #(drive_delay[port]);
        line_crs_dv[port] = 1'b1;
        line_rxd[port] = (dibit == PREAMBLE_DIBITS) ? 2'b11 : 2'b01;
        sfd_marker[port] = dibit == PREAMBLE_DIBITS;
        if (dibit == PREAMBLE_DIBITS) launch_edge[port] = ref_edge;
      end

      for (int dibit = 0; dibit < 4 * data_bytes; dibit++) begin
        @(posedge rmii_ref_clk);
        #(drive_delay[port]);
        line_rxd[port] = 2'((index * 13 + dibit * 3) % 4);
        sfd_marker[port] = 1'b0;
      end

      @(posedge rmii_ref_clk);
      #(drive_delay[port]);
      line_crs_dv[port] = 1'b0;
      line_rxd[port] = 2'b00;
      repeat (MIN_GAP_CYCLES + extra_gap) @(posedge rmii_ref_clk);
    endtask

    // Stamp entries written into the MAC's receive FIFO, matched to the frames in order
    pending_t pending [$];
    logic [2:0] write_ptr_last;
    bit watching = 1'b0;

    always @(negedge rmii_ref_clk) begin
      logic [2:0] write_ptr;
      logic [36:0] entry;
      pending_t frame;

      if (watching) begin
        if (marker_at_edge[port]) begin
          if (rxd_at_edge[port] !== 2'b11 || crs_dv_at_edge[port] !== 1'b1) begin
            $display("error port=%s the SFD edge %0d sampled rxd %b and crs_dv %b", port_name(port), ref_edge,
                     rxd_at_edge[port], crs_dv_at_edge[port]);
          end
          frame.index = sent[port];
          frame.launch = launch_edge[port];
          frame.sample = ref_edge;
          frame.count = count_at_edge;
          frame.phase = phase_at_edge;
          frame.drive = drive_delay[port];
          pending.push_back(frame);
          sent[port]++;
        end

        write_ptr = dut.u_core.g_port[port].u_mac.u_rx_fifo.write_ptr;
        if (write_ptr !== write_ptr_last) begin
          if (write_ptr !== 3'(write_ptr_last + 1)) begin
            $display("error port=%s receive FIFO pointer went from %b to %b at edge %0d", port_name(port),
                     write_ptr_last, write_ptr, ref_edge);
          end
          entry = dut.u_core.g_port[port].u_mac.u_rx_fifo.entries[write_ptr_last[1:0]];
          if (entry[36:35] == KIND_STAMP) begin
            if (pending.size() == 0) begin
              $display("error port=%s stamp written at edge %0d with no frame pending", port_name(port), ref_edge);
            end else begin
              frame = pending.pop_front();
              $display("frame port=%s index=%0d launch=%0d sample=%0d capture=%0d cycles=%0d count=%0d stamp=%0d phase_ps=%0d drive_ps=%0d",
                       port_name(port), frame.index, frame.launch, frame.sample, ref_edge, ref_edge - frame.sample,
                       frame.count, entry[STAMP_BITS-1:0], longint'(frame.phase * 1000.0),
                       longint'(frame.drive * 1000.0));
              stamped[port]++;
            end
          end
          write_ptr_last = write_ptr;
        end

        if (pending.size() != 0 && ref_edge - pending[0].sample > STAMP_TIMEOUT_CYCLES) begin
          $display("error port=%s no stamp within %0d cycles of the SFD edge %0d (frame %0d)", port_name(port),
                   STAMP_TIMEOUT_CYCLES, pending[0].sample, pending[0].index);
          void'(pending.pop_front());
        end
      end
    end

    // The port's frames, once the ports are enabled
    initial begin
      wait (sending[port]);
      @(negedge rmii_ref_clk);
      write_ptr_last = dut.u_core.g_port[port].u_mac.u_rx_fifo.write_ptr;
      watching = 1'b1;
      for (int index = 0; index < frames; index++) send_frame(index);
      sending[port] = 1'b0;
    end
  end

  // Both ports enabled through the configuration ring, the rest of it zero
  initial begin
    logic [RING_BITS-1:0] ring;

    void'($value$plusargs("frames=%d", frames));
    #1;
    $display("clocks core_period_ps=%0d ref_period_ps=%0d", longint'(core_period * 1000.0 + 0.5),
             longint'(RMII_PERIOD * 1000.0 + 0.5));

    #19;
    rst_n = 1'b0;
    jtag_trst_n = 1'b0;

    #200;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    repeat (4) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);

    ring = '0;
    ring[G_PORT_ENABLE +: 2] = 2'b11;
    ir_scan(IR_CONFIG);
    dr_scan(ring);
    repeat (8) tap_cycle(1'b0, 1'b0);

    $display("config port_enable=%b", dut.u_core.cfg_global[G_PORT_ENABLE +: 2]);
    if (dut.u_core.cfg_global[G_PORT_ENABLE +: 2] !== 2'b11) begin
      $display("error port=- the ports were not enabled through the configuration ring");
    end

    sending = 2'b11;
    wait (sending == 2'b00);
    repeat (2 * STAMP_TIMEOUT_CYCLES) @(posedge rmii_ref_clk);
    for (int port = 0; port < 2; port++) begin
      $display("sent port=%s frames=%0d stamped=%0d", port_name(port), sent[port], stamped[port]);
    end
    $display("end time_ns=%0d", longint'($realtime));
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("error port=- the simulation ran out of time");
    $finish;
  end

endmodule
