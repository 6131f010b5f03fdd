// Core logic: clocks and resets, both network ports, the receive and
// transmit audio paths, the time base, and the test and configuration access.
module awaji_core
  import awaji_pkg::*;
(
  input  logic       core_clk,
  input  logic       rmii_ref_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  input  logic       jtag_trst_n,
  output logic       jtag_tdo,

  input  logic [1:0] rmii_a_rxd,
  input  logic       rmii_a_crs_dv,
  input  logic       rmii_a_rx_er,
  output logic [1:0] rmii_a_txd,
  output logic       rmii_a_tx_en,

  input  logic [1:0] rmii_b_rxd,
  input  logic       rmii_b_crs_dv,
  input  logic       rmii_b_rx_er,
  output logic [1:0] rmii_b_txd,
  output logic       rmii_b_tx_en,

  input  logic       tdm_bclk,
  input  logic       tdm_fsync,
  input  logic [3:0] tdm_din,
  output logic [3:0] tdm_dout,

  output logic       mclk_ref,
  output logic       ptp_pps,
  output logic [3:0] status
);

  // Clocks and resets
  logic clk;
  logic rmii_clk;
  logic tck;
  logic core_rst_n;
  logic tck_rst_n;
  logic tck_core_rst_n;
  logic [1:0] port_rmii_rst_n;
  logic [1:0] port_core_rst_n;
  logic [1:0] port_soft_reset;
  logic datapath_reset;
  logic datapath_rst_n;
  logic core_gates_open;
  logic datapath_gates_open;
  logic [1:0] port_rmii_gates_open;
  logic [1:0] port_core_gates_open;

  clock_reset u_clock_reset (
    .core_clk(core_clk),
    .rmii_ref_clk(rmii_ref_clk),
    .jtag_tck(jtag_tck),
    .rst_n(rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .port_soft_reset(port_soft_reset),
    .datapath_reset(datapath_reset),
    .clk(clk),
    .rmii_clk(rmii_clk),
    .tck(tck),
    .core_rst_n(core_rst_n),
    .datapath_rst_n(datapath_rst_n),
    .tck_rst_n(tck_rst_n),
    .tck_core_rst_n(tck_core_rst_n),
    .port_rmii_rst_n(port_rmii_rst_n),
    .port_core_rst_n(port_core_rst_n),
    .core_gates_open(core_gates_open),
    .datapath_gates_open(datapath_gates_open),
    .port_rmii_gates_open(port_rmii_gates_open),
    .port_core_gates_open(port_core_gates_open)
  );

  // Configuration and status
  logic [G_WIDTH-1:0] cfg_global;
  logic [CONTEXTS*R_WIDTH-1:0] cfg_rx;
  logic [CONTEXTS*T_WIDTH-1:0] cfg_tx;
  logic [S_WIDTH-1:0] status_snapshot;

  assign port_soft_reset = cfg_global[G_PORT_RESET +: 2];

  // TAP and its data registers
  logic ir_config;
  logic ir_status;
  logic ir_template;
  logic ir_mbist;
  logic dr_capture;
  logic dr_shift;
  logic dr_update;
  logic ir_update;
  logic ring_tdo;
  logic status_tdo;
  logic template_tdo;
  logic mbist_tdo;

  jtag_tap u_tap (
    .tck(tck),
    .trst_n(tck_rst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .ir_config(ir_config),
    .ir_status(ir_status),
    .ir_template(ir_template),
    .ir_mbist(ir_mbist),
    .ir_update(ir_update),
    .dr_capture(dr_capture),
    .dr_shift(dr_shift),
    .dr_update(dr_update),
    .config_tdo(ring_tdo),
    .status_tdo(status_tdo),
    .template_tdo(template_tdo),
    .mbist_tdo(mbist_tdo)
  );

  // Template memory access from the TAP
  logic tpl_req;
  logic tpl_ack;
  logic tpl_write;
  logic [TEMPLATE_ADDR_BITS-1:0] tpl_addr;
  logic [63:0] tpl_wdata;
  logic [63:0] tpl_rdata;

  // MBIST control from the TAP
  logic mbist_start;
  logic [2:0] mbist_group;
  logic mbist_busy;
  logic mbist_done;
  logic [10:0] mbist_fail;

  cfg_ring u_cfg_ring (
    .tck(tck),
    .tck_rst_n(tck_rst_n),
    .tck_core_rst_n(tck_core_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .gates_open(core_gates_open),
    .scan_en(scan_en),
    .tdi(jtag_tdi),
    .ir_config(ir_config),
    .ir_status(ir_status),
    .ir_template(ir_template),
    .ir_mbist(ir_mbist),
    .ir_update(ir_update),
    .dr_capture(dr_capture),
    .dr_shift(dr_shift),
    .dr_update(dr_update),
    .config_tdo(ring_tdo),
    .status_tdo(status_tdo),
    .template_tdo(template_tdo),
    .mbist_tdo(mbist_tdo),
    .cfg_global(cfg_global),
    .cfg_rx(cfg_rx),
    .cfg_tx(cfg_tx),
    .status_snapshot(status_snapshot),
    .tpl_req(tpl_req),
    .tpl_ack(tpl_ack),
    .tpl_write(tpl_write),
    .tpl_addr(tpl_addr),
    .tpl_wdata(tpl_wdata),
    .tpl_rdata(tpl_rdata),
    .mbist_start(mbist_start),
    .mbist_group(mbist_group),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // Memory test
  logic core_hold;
  logic func_block;
  logic [10:0] bist_en;
  logic [10:0] bist_select;
  logic bist_clear;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [10:0] bist_fail;

  mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .gates_open(core_gates_open),
    .scan_en(scan_en),
    .start(mbist_start),
    .group(mbist_group),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .core_hold(core_hold),
    .datapath_reset(datapath_reset),
    .func_block(func_block),
    .bist_en(bist_en),
    .bist_select(bist_select),
    .bist_clear(bist_clear),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .collar_fail(bist_fail)
  );

  // Time base
  logic [STAMP_BITS-1:0] stamp_gray;
  logic wc_set;
  logic [31:0] wc_seconds;
  logic [29:0] wc_ns;
  logic [27:0] wc_frac;
  logic [31:0] wc_rate;
  logic ptp_locked;
  logic ptp_port;
  logic [31:0] ptp_offset;
  logic [31:0] ptp_delay_a;
  logic [31:0] ptp_delay_b;

  // PTP messages decoded by the parser
  logic ptp_msg_valid;
  logic ptp_msg_port;
  logic [3:0] ptp_msg_type;
  logic [15:0] ptp_msg_seq;
  logic [31:0] ptp_msg_seconds;
  logic [29:0] ptp_msg_ns;
  logic [31:0] ptp_msg_correction;
  logic ptp_msg_two_step;
  logic ptp_msg_for_us;
  logic [STAMP_BITS-1:0] ptp_msg_stamp;

  // Delay_Req requests and egress stamps
  logic [1:0] delay_req;
  logic [15:0] delay_req_seq;
  logic [1:0] delay_req_taken;
  logic [1:0] tx_stamp_valid;
  logic [1:0] tx_stamp_ok;
  logic [2*STAMP_BITS-1:0] tx_stamp;

  ptp_slave u_ptp (
    .clk(clk),
    .rst_n(core_rst_n),
    .gates_open(core_gates_open),
    .scan_en(scan_en),
    .cfg_global(cfg_global),
    .datapath_reset(datapath_reset),
    .stamp_gray(stamp_gray),
    .msg_valid(ptp_msg_valid),
    .msg_port(ptp_msg_port),
    .msg_type(ptp_msg_type),
    .msg_seq(ptp_msg_seq),
    .msg_seconds(ptp_msg_seconds),
    .msg_ns(ptp_msg_ns),
    .msg_correction(ptp_msg_correction),
    .msg_two_step(ptp_msg_two_step),
    .msg_for_us(ptp_msg_for_us),
    .msg_stamp(ptp_msg_stamp),
    .delay_req(delay_req),
    .delay_req_seq(delay_req_seq),
    .delay_req_taken(delay_req_taken),
    .tx_stamp_valid(tx_stamp_valid),
    .tx_stamp_ok(tx_stamp_ok),
    .tx_stamp(tx_stamp),
    .wc_set(wc_set),
    .wc_seconds(wc_seconds),
    .wc_ns(wc_ns),
    .wc_frac(wc_frac),
    .wc_rate(wc_rate),
    .locked(ptp_locked),
    .servo_port(ptp_port),
    .offset(ptp_offset),
    .delay_a(ptp_delay_a),
    .delay_b(ptp_delay_b),
    .pps(ptp_pps)
  );

  logic [31:0] media_count;
  logic media_tick;

  media_nco u_media_nco (
    .clk(clk),
    .rst_n(core_rst_n),
    .gates_open(core_gates_open),
    .scan_en(scan_en),
    .wc_set(wc_set),
    .wc_seconds(wc_seconds),
    .wc_ns(wc_ns),
    .wc_frac(wc_frac),
    .wc_rate(wc_rate),
    .media_count(media_count),
    .media_tick(media_tick),
    .mclk_ref(mclk_ref)
  );

  // Network ports
  logic [1:0] rmii_rxd [2];
  logic [1:0] rmii_crs_dv;
  logic [1:0] rmii_rx_er;
  logic [1:0] rmii_txd [2];
  logic [1:0] rmii_tx_en;

  assign rmii_rxd[0] = rmii_a_rxd;
  assign rmii_rxd[1] = rmii_b_rxd;
  assign rmii_crs_dv = {rmii_b_crs_dv, rmii_a_crs_dv};
  assign rmii_rx_er = {rmii_b_rx_er, rmii_a_rx_er};
  assign rmii_a_txd = rmii_txd[0];
  assign rmii_b_txd = rmii_txd[1];
  assign rmii_a_tx_en = rmii_tx_en[0];
  assign rmii_b_tx_en = rmii_tx_en[1];

  // Shared transmit stream: per-port header words, common payload
  logic tx_valid;
  logic tx_first;
  logic tx_last;
  logic [1:0] tx_bytes;
  logic [31:0] tx_data [2];
  logic [1:0] tx_send;
  logic tx_stamp_request;
  logic [1:0] tx_ready;
  logic tx_move;

  // A word moves only when every port that takes the frame has room, so both
  // MACs see the same words
  assign tx_move = tx_valid & (&(tx_ready | ~tx_send));

  // Receive words into the frame FIFOs
  logic [1:0] rx_valid;
  logic [1:0] rx_first;
  logic [1:0] rx_last;
  logic [1:0] rx_good;
  logic [31:0] rx_data [2];
  logic [1:0] rx_bytes [2];
  logic [STAMP_BITS-1:0] rx_stamp [2];

  // Frame FIFO read side
  logic [1:0] fifo_valid;
  logic [1:0] fifo_first;
  logic [1:0] fifo_last;
  logic [31:0] fifo_data [2];
  logic [1:0] fifo_ready;
  logic [1:0] fifo_skip;

  // Frame FIFO memories
  logic [1:0] fifo_mem_men;
  logic [1:0] fifo_mem_wen;
  logic [1:0] fifo_mem_ren;
  logic [FIFO_ADDR_BITS-1:0] fifo_mem_addr [2];
  logic [31:0] fifo_mem_din [2];
  logic [31:0] fifo_mem_dout [2];

  // Port counters
  logic [15:0] port_rx_frames [2];
  logic [15:0] port_rx_errors [2];
  logic [7:0] port_rx_overflows [2];
  logic [15:0] port_tx_frames [2];

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic port_enable;

    assign port_enable = cfg_global[G_PORT_ENABLE + port] & ~core_hold;

    rmii_mac u_mac (
      .rmii_clk(rmii_clk),
      .rmii_rst_n(port_rmii_rst_n[port]),
      .rmii_gates_open(port_rmii_gates_open[port]),
      .rxd(rmii_rxd[port]),
      .crs_dv(rmii_crs_dv[port]),
      .rx_er(rmii_rx_er[port]),
      .txd(rmii_txd[port]),
      .tx_en(rmii_tx_en[port]),
      .stamp_gray(stamp_gray),
      .clk(clk),
      .rst_n(port_core_rst_n[port]),
      .gates_open(port_core_gates_open[port]),
      .enable(port_enable),
      .scan_en(scan_en),
      .rx_valid(rx_valid[port]),
      .rx_first(rx_first[port]),
      .rx_last(rx_last[port]),
      .rx_good(rx_good[port]),
      .rx_data(rx_data[port]),
      .rx_bytes(rx_bytes[port]),
      .rx_stamp(rx_stamp[port]),
      .tx_valid(tx_move),
      .tx_first(tx_first),
      .tx_last(tx_last),
      .tx_bytes(tx_bytes),
      .tx_data(tx_data[port]),
      .tx_send(tx_send[port]),
      .tx_stamp_request(tx_stamp_request),
      .tx_ready(tx_ready[port]),
      .tx_stamp_valid(tx_stamp_valid[port]),
      .tx_stamp_ok(tx_stamp_ok[port]),
      .tx_stamp(tx_stamp[port*STAMP_BITS +: STAMP_BITS]),
      .tx_frames(port_tx_frames[port])
    );

    frame_fifo u_fifo (
      .clk(clk),
      .rst_n(datapath_rst_n),
      .gates_open(datapath_gates_open),
      .port_rst_n(port_core_rst_n[port]),
      .scan_en(scan_en),
      .in_valid(rx_valid[port]),
      .in_first(rx_first[port]),
      .in_last(rx_last[port]),
      .in_good(rx_good[port]),
      .in_data(rx_data[port]),
      .in_bytes(rx_bytes[port]),
      .in_stamp(rx_stamp[port]),
      .out_valid(fifo_valid[port]),
      .out_first(fifo_first[port]),
      .out_last(fifo_last[port]),
      .out_data(fifo_data[port]),
      .out_ready(fifo_ready[port]),
      .out_skip(fifo_skip[port]),
      .mem_men(fifo_mem_men[port]),
      .mem_wen(fifo_mem_wen[port]),
      .mem_ren(fifo_mem_ren[port]),
      .mem_addr(fifo_mem_addr[port]),
      .mem_din(fifo_mem_din[port]),
      .mem_dout(fifo_mem_dout[port]),
      .rx_frames(port_rx_frames[port]),
      .rx_errors(port_rx_errors[port]),
      .rx_overflows(port_rx_overflows[port])
    );

    sram_wrapper #(
      .WORDS(512),
      .WIDTH(32)
    ) u_fifo_ram (
      .clk(clk),
      .rst_n(core_rst_n),
      .gates_open(core_gates_open),
      .scan_en(scan_en),
      .men(fifo_mem_men[port]),
      .wen(fifo_mem_wen[port]),
      .ren(fifo_mem_ren[port]),
      .addr(fifo_mem_addr[port]),
      .din(fifo_mem_din[port]),
      .bm({32{1'b1}}),
      .dout(fifo_mem_dout[port]),
      .func_block(func_block),
      .bist_en(bist_en[9 + port]),
      .bist_select(bist_select[9 + port]),
      .bist_clear(bist_clear),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_fail(bist_fail[9 + port])
    );
  end

  // Receive path
  logic hdr_valid;
  logic [CTX_BITS-1:0] hdr_ctx;
  logic hdr_port;
  logic [15:0] hdr_seq;
  logic [31:0] hdr_timestamp;
  logic hdr_done;
  logic hdr_accept;
  logic [31:0] hdr_period;

  logic smp_valid;
  logic smp_ready;
  logic [CTX_BITS-1:0] smp_ctx;
  logic [31:0] smp_period;
  logic [4:0] smp_channel;
  logic [31:0] smp_data;
  logic smp_mono;
  logic smp_period_end;

  logic [15:0] ctx_accepted [CONTEXTS];
  logic [7:0] ctx_late [CONTEXTS];
  logic [7:0] ctx_duplicates [CONTEXTS];
  logic [CONTEXTS-1:0] ctx_synced;

  rx_parser u_rx_parser (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .gates_open(datapath_gates_open),
    .scan_en(scan_en),
    .hold(core_hold),
    .cfg_global(cfg_global),
    .cfg_rx(cfg_rx),
    .in_valid(fifo_valid),
    .in_first(fifo_first),
    .in_last(fifo_last),
    .in_data_a(fifo_data[0]),
    .in_data_b(fifo_data[1]),
    .in_ready(fifo_ready),
    .in_skip(fifo_skip),
    .hdr_valid(hdr_valid),
    .hdr_ctx(hdr_ctx),
    .hdr_port(hdr_port),
    .hdr_seq(hdr_seq),
    .hdr_timestamp(hdr_timestamp),
    .hdr_done(hdr_done),
    .hdr_accept(hdr_accept),
    .hdr_period(hdr_period),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_ctx(smp_ctx),
    .smp_period(smp_period),
    .smp_channel(smp_channel),
    .smp_data(smp_data),
    .smp_mono(smp_mono),
    .smp_period_end(smp_period_end),
    .ptp_valid(ptp_msg_valid),
    .ptp_port(ptp_msg_port),
    .ptp_type(ptp_msg_type),
    .ptp_seq(ptp_msg_seq),
    .ptp_seconds(ptp_msg_seconds),
    .ptp_ns(ptp_msg_ns),
    .ptp_correction(ptp_msg_correction),
    .ptp_two_step(ptp_msg_two_step),
    .ptp_for_us(ptp_msg_for_us),
    .ptp_stamp(ptp_msg_stamp)
  );

  // Jitter banks, one per TDM output lane
  logic [BANKS-1:0] jb_men;
  logic [BANKS-1:0] jb_wen;
  logic [BANKS-1:0] jb_ren;
  logic [BANKS*BANK_ADDR_BITS-1:0] jb_addr;
  logic [BANKS*64-1:0] jb_din;
  logic [BANKS*64-1:0] jb_bm;
  logic [BANKS*64-1:0] jb_dout;

  // Playout lookup and burst
  logic [31:0] play_position;
  logic burst_start;
  logic [CONTEXTS*7-1:0] burst_clear_index;
  logic burst_read;
  logic [BANKS*BANK_ADDR_BITS-1:0] burst_addr;
  logic [CONTEXTS*PERIODS-1:0] valid_map;

  // Frame timing from the TDM input side
  logic bclk_sample;
  logic [7:0] bit_count;
  logic frame_aligned;
  logic [31:0] frame_count;
  logic frame_start;
  logic frame_reload;

  jitter_buffer u_jitter_buffer (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .gates_open(datapath_gates_open),
    .scan_en(scan_en),
    .cfg_rx(cfg_rx),
    .frame_reload(frame_reload),
    .play_position(play_position),
    .hdr_valid(hdr_valid),
    .hdr_ctx(hdr_ctx),
    .hdr_port(hdr_port),
    .hdr_seq(hdr_seq),
    .hdr_timestamp(hdr_timestamp),
    .hdr_done(hdr_done),
    .hdr_accept(hdr_accept),
    .hdr_period(hdr_period),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_ctx(smp_ctx),
    .smp_period(smp_period),
    .smp_channel(smp_channel),
    .smp_data(smp_data),
    .smp_mono(smp_mono),
    .smp_period_end(smp_period_end),
    .burst_start(burst_start),
    .burst_clear_index(burst_clear_index),
    .burst_read(burst_read),
    .burst_addr(burst_addr),
    .valid_map(valid_map),
    .ctx_synced(ctx_synced),
    .ctx_accepted(ctx_accepted),
    .ctx_late(ctx_late),
    .ctx_duplicates(ctx_duplicates),
    .mem_men(jb_men),
    .mem_wen(jb_wen),
    .mem_ren(jb_ren),
    .mem_addr(jb_addr),
    .mem_din(jb_din),
    .mem_bm(jb_bm)
  );

  playout u_playout (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .gates_open(datapath_gates_open),
    .scan_en(scan_en),
    .cfg_global(cfg_global),
    .cfg_rx(cfg_rx),
    .bclk_sample(bclk_sample),
    .bit_count(bit_count),
    .frame_aligned(frame_aligned),
    .frame_count(frame_count),
    .frame_reload(frame_reload),
    .valid_map(valid_map),
    .play_position(play_position),
    .burst_start(burst_start),
    .burst_clear_index(burst_clear_index),
    .burst_read(burst_read),
    .burst_addr(burst_addr),
    .bank_rdata(jb_dout),
    .tdm_dout(tdm_dout)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_jitter_bank
    sram_wrapper #(
      .WORDS(512),
      .WIDTH(64)
    ) u_ram (
      .clk(clk),
      .rst_n(core_rst_n),
      .gates_open(core_gates_open),
      .scan_en(scan_en),
      .men(jb_men[bank]),
      .wen(jb_wen[bank]),
      .ren(jb_ren[bank]),
      .addr(jb_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
      .din(jb_din[bank*64 +: 64]),
      .bm(jb_bm[bank*64 +: 64]),
      .dout(jb_dout[bank*64 +: 64]),
      .func_block(func_block),
      .bist_en(bist_en[bank]),
      .bist_select(bist_select[bank]),
      .bist_clear(bist_clear),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_fail(bist_fail[bank])
    );
  end

  // Transmit path
  logic [BANKS-1:0] tdm_wr_valid;
  logic [BANK_ADDR_BITS-1:0] tdm_wr_addr;
  logic tdm_wr_half;
  logic [BANKS*32-1:0] tdm_wr_data;

  tdm_in u_tdm_in (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .gates_open(datapath_gates_open),
    .scan_en(scan_en),
    .cfg_global(cfg_global),
    .tdm_bclk(tdm_bclk),
    .tdm_fsync(tdm_fsync),
    .tdm_din(tdm_din),
    .media_count(media_count),
    .bclk_sample(bclk_sample),
    .bit_count(bit_count),
    .frame_aligned(frame_aligned),
    .frame_count(frame_count),
    .frame_start(frame_start),
    .frame_reload(frame_reload),
    .wr_valid(tdm_wr_valid),
    .wr_addr(tdm_wr_addr),
    .wr_half(tdm_wr_half),
    .wr_data(tdm_wr_data)
  );

  logic [BANKS-1:0] tb_men;
  logic [BANKS-1:0] tb_wen;
  logic [BANKS-1:0] tb_ren;
  logic [BANKS*BANK_ADDR_BITS-1:0] tb_addr;
  logic [BANKS*64-1:0] tb_din;
  logic [BANKS*64-1:0] tb_bm;
  logic [BANKS*64-1:0] tb_dout;

  logic tpl_men;
  logic tpl_wen;
  logic tpl_ren;
  logic [TEMPLATE_ADDR_BITS-1:0] tpl_mem_addr;
  logic [63:0] tpl_din;
  logic [63:0] tpl_dout;

  packetizer u_packetizer (
    .clk(clk),
    .rst_n(datapath_rst_n),
    .gates_open(datapath_gates_open),
    .scan_en(scan_en),
    .hold(core_hold),
    .cfg_global(cfg_global),
    .cfg_rx(cfg_rx),
    .cfg_tx(cfg_tx),
    .frame_count(frame_count),
    .frame_start(frame_start),
    .frame_reload(frame_reload),
    .tdm_wr_valid(tdm_wr_valid),
    .tdm_wr_addr(tdm_wr_addr),
    .tdm_wr_half(tdm_wr_half),
    .tdm_wr_data(tdm_wr_data),
    .bank_men(tb_men),
    .bank_wen(tb_wen),
    .bank_ren(tb_ren),
    .bank_addr(tb_addr),
    .bank_din(tb_din),
    .bank_bm(tb_bm),
    .bank_rdata(tb_dout),
    .tpl_men(tpl_men),
    .tpl_wen(tpl_wen),
    .tpl_ren(tpl_ren),
    .tpl_mem_addr(tpl_mem_addr),
    .tpl_din(tpl_din),
    .tpl_dout(tpl_dout),
    .tpl_req(tpl_req),
    .tpl_ack(tpl_ack),
    .tpl_write(tpl_write),
    .tpl_addr(tpl_addr),
    .tpl_wdata(tpl_wdata),
    .tpl_rdata(tpl_rdata),
    .delay_req(delay_req),
    .delay_req_seq(delay_req_seq),
    .delay_req_taken(delay_req_taken),
    .tx_valid(tx_valid),
    .tx_first(tx_first),
    .tx_last(tx_last),
    .tx_bytes(tx_bytes),
    .tx_data_a(tx_data[0]),
    .tx_data_b(tx_data[1]),
    .tx_send(tx_send),
    .tx_stamp_request(tx_stamp_request),
    .tx_ready(tx_ready)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_tx_bank
    sram_wrapper #(
      .WORDS(512),
      .WIDTH(64)
    ) u_ram (
      .clk(clk),
      .rst_n(core_rst_n),
      .gates_open(core_gates_open),
      .scan_en(scan_en),
      .men(tb_men[bank]),
      .wen(tb_wen[bank]),
      .ren(tb_ren[bank]),
      .addr(tb_addr[bank*BANK_ADDR_BITS +: BANK_ADDR_BITS]),
      .din(tb_din[bank*64 +: 64]),
      .bm(tb_bm[bank*64 +: 64]),
      .dout(tb_dout[bank*64 +: 64]),
      .func_block(func_block),
      .bist_en(bist_en[4 + bank]),
      .bist_select(bist_select[4 + bank]),
      .bist_clear(bist_clear),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_check(bist_check),
      .bist_expect(bist_expect),
      .bist_fail(bist_fail[4 + bank])
    );
  end

  sram_wrapper #(
    .WORDS(256),
    .WIDTH(64)
  ) u_template_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .gates_open(core_gates_open),
    .scan_en(scan_en),
    .men(tpl_men),
    .wen(tpl_wen),
    .ren(tpl_ren),
    .addr(tpl_mem_addr),
    .din(tpl_din),
    .bm({64{1'b1}}),
    .dout(tpl_dout),
    .func_block(func_block),
    .bist_en(bist_en[8]),
    .bist_select(bist_select[8]),
    .bist_clear(bist_clear),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[8])
  );

  // Status snapshot
  always_comb begin
    status_snapshot = '0;
    for (int port = 0; port < 2; port++) begin
      status_snapshot[S_PORT_RX_FRAMES + 16*port +: 16] = port_rx_frames[port];
      status_snapshot[S_PORT_RX_ERRORS + 16*port +: 16] = port_rx_errors[port];
      status_snapshot[S_PORT_RX_OVERFLOWS + 8*port +: 8] = port_rx_overflows[port];
      status_snapshot[S_PORT_TX_FRAMES + 16*port +: 16] = port_tx_frames[port];
    end
    status_snapshot[S_PTP_LOCKED] = ptp_locked;
    status_snapshot[S_PTP_PORT] = ptp_port;
    status_snapshot[S_PTP_OFFSET +: 32] = ptp_offset;
    status_snapshot[S_PTP_DELAY_A +: 32] = ptp_delay_a;
    status_snapshot[S_PTP_DELAY_B +: 32] = ptp_delay_b;
    status_snapshot[S_FRAME_COUNT +: 32] = frame_count;
    status_snapshot[S_MEDIA_COUNT +: 32] = media_count;
    status_snapshot[S_MBIST_DONE] = mbist_done;
    status_snapshot[S_MBIST_FAIL +: 11] = mbist_fail;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      status_snapshot[S_CTX_BASE + ctx*SC_WIDTH + SC_SYNCED] = ctx_synced[ctx];
      status_snapshot[S_CTX_BASE + ctx*SC_WIDTH + SC_ACCEPTED +: 16] = ctx_accepted[ctx];
      status_snapshot[S_CTX_BASE + ctx*SC_WIDTH + SC_LATE +: 8] = ctx_late[ctx];
      status_snapshot[S_CTX_BASE + ctx*SC_WIDTH + SC_DUPLICATES +: 8] = ctx_duplicates[ctx];
    end
  end

  // Status pins: lock, receive activity, and the two memory test results
  status_pins u_status_pins (
    .clk(clk),
    .rst_n(core_rst_n),
    .ptp_locked(ptp_locked),
    .ctx_synced(ctx_synced),
    .mbist_done(mbist_done),
    .mbist_failed(|mbist_fail),
    .status(status)
  );

endmodule
