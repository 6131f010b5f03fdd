// TAP data registers for configuration, status, template access and MBIST.
// Each register shifts in the TCK domain, and every transfer to the core uses a
// four-phase request and acknowledge, during which the TCK side holds whatever
// the core reads. The configuration ring is a chain of segments, one per unit
// segment, each with its shift stages and the core registers that the units see.
module cfg_ring
  import awaji_pkg::*;
(
  input  logic                          tck,
  input  logic                          tck_rst_n,
  input  logic                          tck_core_rst_n,
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          gates_open,
  input  logic                          scan_en,
  input  logic                          tdi,
  input  logic                          ir_config,
  input  logic                          ir_status,
  input  logic                          ir_template,
  input  logic                          ir_mbist,
  input  logic                          ir_update,
  input  logic                          dr_capture,
  input  logic                          dr_shift,
  input  logic                          dr_update,
  output logic                          config_tdo,
  output logic                          status_tdo,
  output logic                          template_tdo,
  output logic                          mbist_tdo,

  output logic [G_WIDTH-1:0]            cfg_global,
  output logic [CONTEXTS*R_WIDTH-1:0]   cfg_rx,
  output logic [CONTEXTS*T_WIDTH-1:0]   cfg_tx,
  input  logic [S_WIDTH-1:0]            status_snapshot,

  output logic                          tpl_req,
  input  logic                          tpl_ack,
  output logic                          tpl_write,
  output logic [TEMPLATE_ADDR_BITS-1:0] tpl_addr,
  output logic [63:0]                   tpl_wdata,
  input  logic [63:0]                   tpl_rdata,

  output logic                          mbist_start,
  output logic [2:0]                    mbist_group,
  input  logic                          mbist_busy,
  input  logic                          mbist_done,
  input  logic [10:0]                   mbist_fail
);

  // Configuration handshake
  logic config_request;
  logic config_busy;
  logic config_acknowledge;
  logic config_load;
  logic config_shift;
  logic config_ignored;

  // A scan that begins during a transfer is ignored as a whole. Otherwise its
  // first shifts would be lost and a misaligned vector loaded.
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      config_ignored <= 1'b1;
    end else if (dr_capture && ir_config) begin
      config_ignored <= config_busy;
    end
  end

  handshake_tck u_config_tck (
    .tck(tck),
    .rst_n(tck_rst_n),
    .core_rst_n(tck_core_rst_n),
    .start(dr_update & ir_config & ~config_ignored),
    .acknowledge(config_acknowledge),
    .request(config_request),
    .busy(config_busy),
    .done()
  );

  handshake_core u_config_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(config_request),
    .finish(config_load),
    .take(config_load),
    .acknowledge(config_acknowledge)
  );

  assign config_shift = dr_shift & ir_config & ~config_ignored & ~config_busy;

  // Ring segments: transmit contexts at the TDI end, global at the TDO end
  logic [CONTEXTS:0] tx_chain;
  logic [CONTEXTS:0] rx_chain;

  assign tx_chain[CONTEXTS] = tdi;
  assign rx_chain[CONTEXTS] = tx_chain[0];

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_tx_segment
    cfg_segment #(
      .WIDTH(T_WIDTH)
    ) u_segment (
      .tck(tck),
      .shift(config_shift),
      .serial_in(tx_chain[ctx + 1]),
      .serial_out(tx_chain[ctx]),
      .clk(clk),
      .rst_n(rst_n),
      .gates_open(gates_open),
      .load(config_load),
      .scan_en(scan_en),
      .value(cfg_tx[ctx*T_WIDTH +: T_WIDTH])
    );
  end

  for (genvar ctx = 0; ctx < CONTEXTS; ctx++) begin : g_rx_segment
    cfg_segment #(
      .WIDTH(R_WIDTH)
    ) u_segment (
      .tck(tck),
      .shift(config_shift),
      .serial_in(rx_chain[ctx + 1]),
      .serial_out(rx_chain[ctx]),
      .clk(clk),
      .rst_n(rst_n),
      .gates_open(gates_open),
      .load(config_load),
      .scan_en(scan_en),
      .value(cfg_rx[ctx*R_WIDTH +: R_WIDTH])
    );
  end

  cfg_segment #(
    .WIDTH(G_WIDTH)
  ) u_global_segment (
    .tck(tck),
    .shift(config_shift),
    .serial_in(rx_chain[0]),
    .serial_out(config_tdo),
    .clk(clk),
    .rst_n(rst_n),
    .gates_open(gates_open),
    .load(config_load),
    .scan_en(scan_en),
    .value(cfg_global)
  );

  // Status snapshot requests at Update-IR to STATUS and at each Update-DR
  logic ir_update_last;
  logic status_trigger;
  logic status_wanted;
  logic status_request;
  logic status_busy;
  logic status_done;
  logic status_ready;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_update_last <= 1'b0;
    end else begin
      ir_update_last <= ir_update;
    end
  end

  assign status_trigger = ir_status & (ir_update_last | dr_update);

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      status_wanted <= 1'b0;
    end else begin
      status_wanted <= status_trigger | (status_wanted & status_busy);
    end
  end

  logic status_acknowledge;
  logic status_take;
  logic [S_WIDTH-1:0] status_hold;

  handshake_tck u_status_tck (
    .tck(tck),
    .rst_n(tck_rst_n),
    .core_rst_n(tck_core_rst_n),
    .start(status_wanted),
    .acknowledge(status_acknowledge),
    .request(status_request),
    .busy(status_busy),
    .done(status_done)
  );

  handshake_core u_status_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(status_request),
    .finish(status_take),
    .take(status_take),
    .acknowledge(status_acknowledge)
  );

  logic status_hold_clk;

  clock_gate u_status_hold_gate (
    .clk(clk),
    .enable(status_take),
    .test_enable(scan_en),
    .gated_clk(status_hold_clk)
  );

  always_ff @(posedge status_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else begin
      status_hold <= status_snapshot;
    end
  end

  // Status register, ready in bit 0
  logic status_ready_stage;
  logic [S_WIDTH-1:0] status_stage;

  assign status_ready = status_done & ~status_busy & ~status_wanted;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      status_ready_stage <= 1'b0;
    end else if (dr_capture && ir_status) begin
      status_ready_stage <= status_ready;
    end else if (dr_shift && ir_status) begin
      status_ready_stage <= status_stage[0];
    end
  end

  // Snapshot bits: a capture without a ready snapshot leaves them as they are
  logic status_upper_enable;
  logic status_upper_clk;

  assign status_upper_enable = ir_status & (dr_capture ? status_ready : dr_shift);

  clock_gate u_status_stage_gate (
    .clk(tck),
    .enable(status_upper_enable),
    .test_enable(scan_en),
    .gated_clk(status_upper_clk)
  );

  always_ff @(posedge status_upper_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      status_stage <= '0;
    end else if (dr_capture) begin
      status_stage <= status_hold;
    end else begin
      status_stage <= {tdi, status_stage[S_WIDTH-1:1]};
    end
  end

  assign status_tdo = status_ready_stage;

  // Template access: {write, addr} and data above the ready bit
  logic template_request;
  logic template_busy;
  logic template_done;
  logic template_acknowledge;
  logic template_take;
  logic template_finish;
  logic template_ready;
  logic template_ignored;
  logic template_shift;
  logic [8:0] template_command;
  logic [63:0] template_fields;
  logic template_ready_stage;
  logic [63:0] template_data;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      template_ignored <= 1'b1;
    end else if (dr_capture && ir_template) begin
      template_ignored <= template_busy;
    end
  end

  assign template_shift = dr_shift & ir_template & ~template_ignored;

  handshake_tck u_template_tck (
    .tck(tck),
    .rst_n(tck_rst_n),
    .core_rst_n(tck_core_rst_n),
    .start(dr_update & ir_template & ~template_ignored),
    .acknowledge(template_acknowledge),
    .request(template_request),
    .busy(template_busy),
    .done(template_done)
  );

  assign template_ready = template_done & ~template_busy;

  // No reset on the request fields, for the same reason as the ring stages
  logic template_capture;
  logic template_data_enable;
  logic template_data_clk;
  logic template_command_enable;
  logic template_command_clk;

  assign template_capture = dr_capture & ir_template & template_ready;
  assign template_data_enable = template_capture | template_shift;
  assign template_command_enable = template_shift & ~template_capture;

  clock_gate u_template_data_gate (
    .clk(tck),
    .enable(template_data_enable),
    .test_enable(scan_en),
    .gated_clk(template_data_clk)
  );

  clock_gate u_template_command_gate (
    .clk(tck),
    .enable(template_command_enable),
    .test_enable(scan_en),
    .gated_clk(template_command_clk)
  );

  always_ff @(posedge template_data_clk) begin
    if (template_capture) begin
      template_fields <= template_data;
    end else begin
      template_fields <= {template_command[0], template_fields[63:1]};
    end
  end

  always_ff @(posedge template_command_clk) begin
    template_command <= {tdi, template_command[8:1]};
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      template_ready_stage <= 1'b0;
    end else if (dr_capture && ir_template) begin
      template_ready_stage <= template_ready;
    end else if (template_shift) begin
      template_ready_stage <= template_fields[0];
    end
  end

  assign template_tdo = template_ready_stage;

  handshake_core u_template_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(template_request),
    .finish(template_finish),
    .take(template_take),
    .acknowledge(template_acknowledge)
  );

  // The core keeps its own copy of the access, so a TCK reset can't change it
  logic template_waiting;

  assign template_finish = tpl_req & tpl_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_waiting <= 1'b0;
      tpl_req <= 1'b0;
    end else if (template_take) begin
      template_waiting <= 1'b1;
    end else if (template_waiting && !tpl_ack) begin
      template_waiting <= 1'b0;
      tpl_req <= 1'b1;
    end else if (tpl_req && tpl_ack) begin
      tpl_req <= 1'b0;
    end
  end

  logic template_take_clk;

  clock_gate u_template_take_gate (
    .clk(clk),
    .enable(template_take),
    .test_enable(scan_en),
    .gated_clk(template_take_clk)
  );

  always_ff @(posedge template_take_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_write <= 1'b0;
      tpl_addr <= '0;
    end else begin
      tpl_write <= template_command[8];
      tpl_addr <= template_command[7:0];
    end
  end

  // Access data: the request's data, then a read's result
  logic template_result;
  logic template_value_clk;

  assign template_result = tpl_req & tpl_ack & ~tpl_write;

  clock_gate u_template_value_gate (
    .clk(clk),
    .enable(template_take | template_result),
    .test_enable(scan_en),
    .gated_clk(template_value_clk)
  );

  always_ff @(posedge template_value_clk or negedge rst_n) begin
    if (!rst_n) begin
      template_data <= '0;
    end else if (template_take) begin
      template_data <= template_fields;
    end else begin
      template_data <= tpl_rdata;
    end
  end

  assign tpl_wdata = template_data;

  // MBIST register: start in bit 0, group in bits 3:1
  logic mbist_request;
  logic mbist_handshake_busy;
  logic mbist_acknowledge;
  logic mbist_take;
  logic mbist_start_stage;
  logic [2:0] mbist_group_stage;
  logic [11:0] mbist_upper_stage;

  // A start needs a shift since the last capture, because capture sets bit 0
  logic mbist_shifted;
  logic mbist_ignored;

  handshake_tck u_mbist_tck (
    .tck(tck),
    .rst_n(tck_rst_n),
    .core_rst_n(tck_core_rst_n),
    .start(dr_update & ir_mbist & mbist_start_stage & mbist_shifted & ~mbist_ignored),
    .acknowledge(mbist_acknowledge),
    .request(mbist_request),
    .busy(mbist_handshake_busy),
    .done()
  );

  // Run state, static once a run has ended
  logic mbist_busy_seen;
  logic mbist_done_seen;
  logic [10:0] mbist_fail_seen;

  sync_bit u_mbist_busy_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d(mbist_busy),
    .q(mbist_busy_seen)
  );

  sync_bit u_mbist_done_sync (
    .clk(tck),
    .rst_n(tck_rst_n),
    .d(mbist_done),
    .q(mbist_done_seen)
  );

  for (genvar index = 0; index < 11; index++) begin : g_fail_sync
    sync_bit u_sync (
      .clk(tck),
      .rst_n(tck_rst_n),
      .d(mbist_fail[index]),
      .q(mbist_fail_seen[index])
    );
  end

  logic mbist_capture;
  logic mbist_shift;

  assign mbist_capture = dr_capture & ir_mbist & ~mbist_handshake_busy;
  assign mbist_shift = dr_shift & ir_mbist & ~mbist_ignored;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      mbist_start_stage <= 1'b0;
      mbist_shifted <= 1'b0;
      mbist_ignored <= 1'b1;
    end else if (dr_capture && ir_mbist) begin
      mbist_start_stage <= ~mbist_handshake_busy;
      mbist_shifted <= 1'b0;
      mbist_ignored <= mbist_handshake_busy;
    end else if (mbist_shift) begin
      mbist_start_stage <= mbist_group_stage[0];
      mbist_shifted <= 1'b1;
    end
  end

  logic mbist_upper_enable;
  logic mbist_upper_clk;

  assign mbist_upper_enable = (dr_capture & ir_mbist) ? mbist_capture : mbist_shift;

  clock_gate u_mbist_upper_gate (
    .clk(tck),
    .enable(mbist_upper_enable),
    .test_enable(scan_en),
    .gated_clk(mbist_upper_clk)
  );

  always_ff @(posedge mbist_upper_clk or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      mbist_upper_stage <= '0;
    end else if (mbist_capture) begin
      mbist_upper_stage <= {mbist_fail_seen, 1'b0};
    end else begin
      mbist_upper_stage <= {tdi, mbist_upper_stage[11:1]};
    end
  end

  // The group bits have no reset, since the core may be copying them
  always_ff @(posedge tck) begin
    if (mbist_capture) begin
      mbist_group_stage <= {1'b0, mbist_busy_seen, mbist_done_seen};
    end else if (mbist_shift) begin
      mbist_group_stage <= {mbist_upper_stage[0], mbist_group_stage[2:1]};
    end
  end

  assign mbist_tdo = mbist_start_stage;

  handshake_core u_mbist_core (
    .clk(clk),
    .rst_n(rst_n),
    .request(mbist_request),
    .finish(mbist_start),
    .take(mbist_take),
    .acknowledge(mbist_acknowledge)
  );

  // The start pulse falls one cycle after the take
  logic mbist_start_clk;

  clock_gate u_mbist_start_gate (
    .clk(clk),
    .enable(gates_open | (mbist_take | mbist_start)),
    .test_enable(scan_en),
    .gated_clk(mbist_start_clk)
  );

  always_ff @(posedge mbist_start_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
      mbist_group <= 3'd0;
    end else begin
      mbist_start <= mbist_take;
      if (mbist_take) begin
        mbist_group <= mbist_group_stage;
      end
    end
  end

endmodule
