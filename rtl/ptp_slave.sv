// PTP slave on both ports: two-step end-to-end delay over UDP/IPv4, the wallclock and its PI servo.
// Messages and egress stamps are queued one deep and worked by a small sequencer around one 32-bit
// adder, which turns core cycle stamps into wallclock time with a shift-add multiplier and keeps each
// port's Sync time, Delay_Req time and mean path delay. The selected port's offset either sets the
// wallclock, exactly 32 cycles after sampling it, or updates the rate through the PI servo.
module ptp_slave
  import awaji_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    gates_open,
  input  logic                    scan_en,
  input  logic [G_WIDTH-1:0]      cfg_global,
  input  logic                    datapath_reset,
  output logic [STAMP_BITS-1:0]   stamp_gray,

  input  logic                    msg_valid,
  input  logic                    msg_port,
  input  logic [3:0]              msg_type,
  input  logic [15:0]             msg_seq,
  input  logic [31:0]             msg_seconds,
  input  logic [29:0]             msg_ns,
  input  logic [31:0]             msg_correction,
  input  logic                    msg_two_step,
  input  logic                    msg_for_us,
  input  logic [STAMP_BITS-1:0]   msg_stamp,

  output logic [1:0]              delay_req,
  output logic [15:0]             delay_req_seq,
  input  logic [1:0]              delay_req_taken,
  input  logic [1:0]              tx_stamp_valid,
  input  logic [1:0]              tx_stamp_ok,
  input  logic [2*STAMP_BITS-1:0] tx_stamp,

  output logic                    wc_set,
  output logic [31:0]             wc_seconds,
  output logic [29:0]             wc_ns,
  output logic [27:0]             wc_frac,
  output logic [31:0]             wc_rate,
  output logic                    locked,
  output logic                    servo_port,
  output logic [31:0]             offset,
  output logic [31:0]             delay_a,
  output logic [31:0]             delay_b,
  output logic                    pps
);

  // A MAC's stamp is the core count at the REF_CLK edge that samples the
  // SFD's last dibit at the pins (the start of the first byte after the SFD),
  // since its synchronizer and its capture take two edges each. Nothing is
  // taken off here; pad and PHY delays are outside the chip.
  localparam int CAPTURE_NS = 0;
  localparam int CAPTURE_SYNC_CYCLES = 0;

  // The product is in ns with 14 fraction bits. Starting the shift-add at
  // this value adds the capture time and half an ns for rounding.
  localparam logic [31:0] PRODUCT_START = 32'(2 * CAPTURE_NS + 1);

  // The wallclock is sampled, the set value computed for a cycle this many
  // cycles later, and loaded exactly then.
  localparam int STEP_CYCLES = 32;

  localparam logic [31:0] BILLION = 32'd1_000_000_000;
  localparam logic [31:0] MINUS_BILLION = 32'hC465_3600;
  localparam logic [31:0] MINUS_TWO_BILLION = 32'h88CA_6C00;
  localparam logic [31:0] GAIN_LIMIT = 32'h007F_FFFF;
  localparam logic [31:0] LOCK_LIMIT_NS = 32'd1_000;
  localparam logic [29:0] PPS_WIDTH_NS = 30'd10_000_000;

  // Event kinds
  localparam logic [1:0] KIND_SYNC = 2'd0;
  localparam logic [1:0] KIND_FOLLOW_UP = 2'd1;
  localparam logic [1:0] KIND_DELAY_RESP = 2'd2;
  localparam logic [1:0] KIND_TX_STAMP = 2'd3;

  // Delay_Req progress per port
  localparam logic [1:0] REQ_IDLE = 2'd0;
  localparam logic [1:0] REQ_PENDING = 2'd1;
  localparam logic [1:0] REQ_WAIT_STAMP = 2'd2;
  localparam logic [1:0] REQ_WAIT_RESP = 2'd3;

  typedef enum logic [5:0] {
    S_IDLE,
    S_DISPATCH,
    S_SYNC_CORRECT,
    S_MUL_START,
    S_MUL,
    S_MUL_DONE,
    S_PRODUCT,
    S_PRODUCT_WRITE,
    S_CONVERTED,
    S_FU_CORRECT,
    S_FU_CORRECT_WRITE,
    S_FU_SUBTRACT,
    S_RESP_CORRECT,
    S_RESP_CORRECT_WRITE,
    S_RESP_SUBTRACT,
    S_RESP_DONE,
    S_PAIR_SUB,
    S_PAIR_SUB_SECONDS,
    S_PAIR_SUB_WRITE,
    S_NORM,
    S_NORM_CHECK,
    S_NORM_UP,
    S_NORM_SECONDS,
    S_TO_NS,
    S_TO_NS_WRITE,
    S_PAIR_DONE,
    S_DELAY_TO_NS,
    S_DELAY_CHECK,
    S_DELAY_DECAY,
    S_DELAY_ADD,
    S_DELAY_WRITE,
    S_DELAY_RESTORE,
    S_MEASURE,
    S_MEASURE_WRITE,
    S_MEASURE_TO_NS,
    S_OFFSET,
    S_ABS_WRITE,
    S_COMPARE,
    S_DECIDE,
    S_STEP_SNAPSHOT,
    S_STEP_FRAC,
    S_STEP_NS,
    S_STEP_NS_WRITE,
    S_STEP_WAIT,
    S_SHIFT,
    S_INTEGRAL,
    S_INTEGRAL_WRITE,
    S_PROPORTIONAL,
    S_TOTAL_WRITE,
    S_RATE,
    S_RATE_WRITE,
    S_DEFER = 6'd55
  } state_t;

  // Configuration
  logic        ptp_enable;
  logic [1:0]  port_enable;
  logic        preferred_port;
  logic        fixed_port;
  logic [7:0]  loss_timeout;
  logic [7:0]  delay_interval;
  logic [31:0] step_threshold;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [31:0] nominal_rate;

  assign ptp_enable = cfg_global[G_PTP_ENABLE];
  assign port_enable = cfg_global[G_PORT_ENABLE +: 2];
  assign preferred_port = cfg_global[G_PTP_PORT_MODE];
  assign fixed_port = cfg_global[G_PTP_PORT_MODE + 1];
  assign loss_timeout = cfg_global[G_PTP_LOSS_TIMEOUT +: 8];
  assign delay_interval = cfg_global[G_PTP_DELAY_INTERVAL +: 8];
  assign step_threshold = cfg_global[G_PTP_STEP_THRESHOLD +: 32];
  assign kp_shift = cfg_global[G_PTP_KP_SHIFT +: 5];
  assign ki_shift = cfg_global[G_PTP_KI_SHIFT +: 5];
  assign nominal_rate = cfg_global[G_NOMINAL_RATE +: 32];

  // Ports held in reset, joined as for the port resets. A held port's Delay_Req state goes
  // back to idle, because a MAC reset after taking a Delay_Req never reports its stamp.
  logic [1:0] port_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_held <= 2'b00;
    end else begin
      port_held <= cfg_global[G_PORT_RESET +: 2] | {2{datapath_reset}};
    end
  end

  // The first cycle with PTP disabled. The servo flags, integral and loss timers
  // take their cleared values, equal to their reset values, in that cycle and
  // keep them while PTP stays disabled, so their gates need open only then.
  logic ptp_was_enabled;
  logic ptp_disabling;

  assign ptp_disabling = !ptp_enable && ptp_was_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptp_was_enabled <= 1'b0;
    end else begin
      ptp_was_enabled <= ptp_enable;
    end
  end

  // Core cycle count, its Gray copy for the MACs, and the 65,536-cycle tick.
  // The tick is registered, high while the count is all ones, so that it can
  // open the timers' clock gates.
  logic [15:0] cycle_count;
  logic [15:0] cycle_next;
  logic        prescale_tick;

  assign cycle_next = cycle_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      stamp_gray <= '0;
      prescale_tick <= 1'b0;
    end else begin
      cycle_count <= cycle_next;
      stamp_gray <= cycle_next[STAMP_BITS-1:0] ^ {1'b0, cycle_next[STAMP_BITS-1:1]};
      prescale_tick <= &cycle_next;
    end
  end

  // Sequencer state and datapath registers
  state_t      state;
  state_t      return_state;
  logic        job_port;
  logic [1:0]  job_kind;
  logic        job_two_step;
  logic        job_match;
  logic [12:0] age;
  logic [4:0]  count;
  logic        multiplier_bit;
  logic        shift_left;
  logic        negative;
  logic        saturated;
  logic [31:0] p_seconds;
  logic [31:0] p_ns;
  logic [31:0] q_seconds;
  logic [29:0] q_ns;
  logic [31:0] x;
  logic [32:0] sum;
  logic [4:0]  step_count;
  logic        set_done;
  logic        set_deferred;
  logic [23:0] integral;
  logic [1:0]  servo_updates;
  logic        locked_servo;
  logic [31:0] rate;

  // Per-port state
  logic [1:0]  sync_pending;
  logic [15:0] sync_seq [2];
  logic [31:0] sync_seconds [2];
  logic [29:0] sync_ns [2];
  logic [31:0] req_seconds [2];
  logic [29:0] req_ns [2];
  logic [31:0] resp_seconds [2];
  logic [29:0] resp_ns [2];
  logic [1:0]  resp_ready;
  logic [31:0] delay_quad [2];
  logic [1:0]  delay_valid;
  logic [1:0]  delay_restart;
  logic [1:0]  req_state [2];
  logic [15:0] req_seq [2];
  logic [1:0]  expired;

  // Sequencer commands to the per-port logic
  logic        event_take;
  logic [1:0]  stamp_take;
  logic [1:0]  sync_seen;
  logic [1:0]  stamp_ok;
  logic [1:0]  stamp_fail;
  logic [1:0]  resp_done;
  logic [1:0]  diff_used;
  logic [1:0]  delivered;
  logic        step_clear;
  logic        wc_load;

  // Event queue, one message
  logic        msg_useful;
  logic [1:0]  msg_kind;
  logic [29:0] msg_correction_clamped;
  logic        event_full;
  logic        event_port;
  logic [1:0]  event_kind;
  logic [15:0] event_seq;
  logic [31:0] event_seconds;
  logic [29:0] event_ns;
  logic [29:0] event_correction;
  logic        event_two_step;
  logic [STAMP_BITS-1:0] event_stamp;

  always_comb begin
    msg_useful = 1'b0;
    msg_kind = KIND_SYNC;
    case (msg_type)
      4'h0: begin
        msg_useful = 1'b1;
        msg_kind = KIND_SYNC;
      end
      4'h8: begin
        msg_useful = 1'b1;
        msg_kind = KIND_FOLLOW_UP;
      end
      4'h9: begin
        msg_useful = msg_for_us;
        msg_kind = KIND_DELAY_RESP;
      end
      default: begin
        msg_useful = 1'b0;
      end
    endcase
  end

  // Corrections beyond 0.5 s are clamped to keep the nanosecond sums in range
  assign msg_correction_clamped = (msg_correction[31:29] == 3'b000 || msg_correction[31:29] == 3'b111)
                                ? msg_correction[29:0]
                                : {msg_correction[31], {29{~msg_correction[31]}}};

  logic event_load;

  assign event_load = ptp_enable && msg_valid && msg_useful && (!event_full || event_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_full <= 1'b0;
    end else if (!ptp_enable) begin
      event_full <= 1'b0;
    end else if (event_load) begin
      event_full <= 1'b1;
    end else if (event_take) begin
      event_full <= 1'b0;
    end
  end

  // Event fields
  logic event_clk;

  clock_gate u_event_gate (
    .clk(clk),
    .enable(gates_open | msg_valid),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_port <= 1'b0;
      event_kind <= KIND_SYNC;
      event_seq <= '0;
      event_seconds <= '0;
      event_ns <= '0;
      event_correction <= '0;
      event_two_step <= 1'b0;
      event_stamp <= '0;
    end else if (event_load) begin
      event_port <= msg_port;
      event_kind <= msg_kind;
      event_seq <= msg_seq;
      event_seconds <= msg_seconds;
      event_ns <= msg_ns;
      event_correction <= msg_correction_clamped;
      event_two_step <= msg_two_step;
      event_stamp <= msg_stamp;
    end
  end

  // Egress stamps, one per port
  logic [1:0]            stamp_full;
  logic [1:0]            stamp_good;
  logic [STAMP_BITS-1:0] stamp_value [2];

  for (genvar port = 0; port < 2; port++) begin : g_egress
    logic                  stamp_load;
    logic                  stamp_clk;
    logic                  good;
    logic [STAMP_BITS-1:0] value;

    assign stamp_load = ptp_enable && !port_held[port] && tx_stamp_valid[port];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp_full[port] <= 1'b0;
      end else if (!ptp_enable || port_held[port]) begin
        stamp_full[port] <= 1'b0;
      end else if (tx_stamp_valid[port]) begin
        stamp_full[port] <= 1'b1;
      end else if (stamp_take[port]) begin
        stamp_full[port] <= 1'b0;
      end
    end

    clock_gate u_stamp_gate (
      .clk(clk),
      .enable(gates_open | stamp_load),
      .test_enable(scan_en),
      .gated_clk(stamp_clk)
    );

    always_ff @(posedge stamp_clk or negedge rst_n) begin
      if (!rst_n) begin
        good <= 1'b0;
        value <= '0;
      end else begin
        good <= tx_stamp_ok[port];
        value <= tx_stamp[port*STAMP_BITS +: STAMP_BITS];
      end
    end

    assign stamp_good[port] = good;
    assign stamp_value[port] = value;
  end

  // Event selection
  logic       egress_port;
  logic       event_match;
  logic [11:0] event_age;
  logic [11:0] egress_age;

  assign egress_port = ~stamp_full[0];
  assign event_age = cycle_count[STAMP_BITS-1:0] - event_stamp;
  assign egress_age = cycle_count[STAMP_BITS-1:0] - stamp_value[egress_port];

  always_comb begin
    case (event_kind)
      KIND_FOLLOW_UP: event_match = sync_pending[event_port] && (event_seq == sync_seq[event_port]);
      KIND_DELAY_RESP: event_match = (req_state[event_port] == REQ_WAIT_RESP) && (event_seq == req_seq[event_port]);
      default: event_match = 1'b1;
    endcase
  end

  // Shift distances from the gain settings, 12 being unity
  logic [4:0] ki_distance;
  logic [4:0] kp_distance;

  assign ki_distance = (ki_shift < 5'd12) ? 5'd12 - ki_shift : ki_shift - 5'd12;
  assign kp_distance = (kp_shift < 5'd12) ? 5'd12 - kp_shift : kp_shift - 5'd12;

  // Datapath source codes
  typedef enum logic [3:0] {
    A_ZERO,
    A_P_NS,
    A_P_SECONDS,
    A_SUM_DOUBLE,
    A_NOMINAL,
    A_DELAY,
    A_THRESHOLD,
    A_X,
    A_INTEGRAL,
    A_NORMALIZE
  } a_source_t;

  typedef enum logic [3:0] {
    B_ZERO,
    B_X,
    B_PRODUCT,
    B_Q_NS,
    B_Q_SECONDS,
    B_BILLION,
    B_ONE,
    B_SECONDS_NS,
    B_MULTIPLY,
    B_STEP_FRAC,
    B_STEP_INT,
    B_DELAY,
    B_START,
    B_NORMALIZE
  } b_source_t;

  typedef enum logic [2:0] {
    T_HOLD,
    T_SUM,
    T_WALLCLOCK,
    T_SYNC,
    T_REQ
  } time_source_t;

  typedef enum logic [1:0] {
    Q_HOLD,
    Q_EVENT,
    Q_SYNC,
    Q_RESP
  } q_source_t;

  typedef enum logic [3:0] {
    X_HOLD,
    X_SUM,
    X_CORRECTION,
    X_FRAC,
    X_P_SECONDS,
    X_STEP_FRAC,
    X_SHIFT,
    X_TO_NS,
    X_HALF
  } x_source_t;

  // ALU operation of each step, one select bit per operand source. We decode it from the
  // next state and register it, so that the operand selects and the subtract come straight
  // from flops and not through the state decode. The terms that depend on data (x[31],
  // negative, sum[28], and sum[31] with p_ns[31] in S_NORM_CHECK) still apply in the step.
  typedef struct packed {
    logic [A_NORMALIZE:A_P_NS] a_select;
    logic [B_NORMALIZE:B_X]    b_select;
    logic                      subtract;
    logic                      subtract_x_sign;
    logic                      subtract_negative;
    logic                      carry_fraction;
  } operation_t;

  function automatic operation_t operation_of(state_t step);
    operation_t result;
    result = '0;
    case (step)
      S_SYNC_CORRECT: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_X] = 1'b1;
        result.subtract = 1'b1;
      end
      S_MUL_START: begin
        result.b_select[B_START] = 1'b1;
      end
      S_MUL: begin
        result.a_select[A_SUM_DOUBLE] = 1'b1;
        result.b_select[B_MULTIPLY] = 1'b1;
      end
      S_PRODUCT: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_PRODUCT] = 1'b1;
        result.subtract = 1'b1;
      end
      S_FU_CORRECT: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_X] = 1'b1;
        result.subtract = 1'b1;
      end
      S_RESP_CORRECT: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_X] = 1'b1;
      end
      S_PAIR_SUB: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_Q_NS] = 1'b1;
        result.subtract = 1'b1;
      end
      S_PAIR_SUB_SECONDS: begin
        result.a_select[A_P_SECONDS] = 1'b1;
        result.b_select[B_Q_SECONDS] = 1'b1;
        result.subtract = 1'b1;
      end
      S_NORM: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_BILLION] = 1'b1;
        result.subtract = 1'b1;
      end
      S_NORM_CHECK: begin
        result.a_select[A_NORMALIZE] = 1'b1;
        result.b_select[B_NORMALIZE] = 1'b1;
      end
      S_NORM_UP: begin
        result.a_select[A_P_SECONDS] = 1'b1;
        result.b_select[B_ONE] = 1'b1;
        result.subtract = 1'b1;
      end
      S_TO_NS: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_SECONDS_NS] = 1'b1;
      end
      S_DELAY_CHECK: begin
        result.a_select[A_DELAY] = 1'b1;
        result.b_select[B_DELAY] = 1'b1;
        result.subtract = 1'b1;
      end
      S_DELAY_ADD: begin
        result.a_select[A_DELAY] = 1'b1;
        result.b_select[B_X] = 1'b1;
      end
      S_MEASURE: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_DELAY] = 1'b1;
        result.subtract = 1'b1;
      end
      S_OFFSET: begin
        result.b_select[B_X] = 1'b1;
        result.subtract_x_sign = 1'b1;
      end
      S_COMPARE: begin
        result.a_select[A_THRESHOLD] = 1'b1;
        result.b_select[B_X] = 1'b1;
        result.subtract = 1'b1;
      end
      S_STEP_FRAC: begin
        result.a_select[A_X] = 1'b1;
        result.b_select[B_STEP_FRAC] = 1'b1;
      end
      S_STEP_NS: begin
        result.a_select[A_P_NS] = 1'b1;
        result.b_select[B_STEP_INT] = 1'b1;
        result.carry_fraction = 1'b1;
      end
      S_INTEGRAL: begin
        result.a_select[A_INTEGRAL] = 1'b1;
        result.b_select[B_X] = 1'b1;
        result.subtract_negative = 1'b1;
      end
      S_PROPORTIONAL: begin
        result.a_select[A_INTEGRAL] = 1'b1;
        result.b_select[B_X] = 1'b1;
        result.subtract_negative = 1'b1;
      end
      S_RATE: begin
        result.a_select[A_NOMINAL] = 1'b1;
        result.b_select[B_X] = 1'b1;
        result.subtract = 1'b1;
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // Sequencer control
  state_t       next_state;
  state_t       next_return;
  time_source_t p_seconds_source;
  time_source_t p_ns_source;
  q_source_t    q_source;
  x_source_t    x_source;
  logic         alu_sub;
  logic         alu_carry;
  operation_t   operation;
  logic         sync_write;
  logic         req_write;
  logic         resp_write;
  logic         job_from_event;
  logic         job_from_stamp;
  logic         step_now;
  logic         master_step;
  logic         delay_reject;
  logic         delay_first;

  assign step_now = !set_done || saturated || !sum[32];
  assign master_step = state == S_DECIDE && step_now && set_done && !set_deferred;
  assign delay_reject = saturated || !(x[31:29] == 3'b000 || x[31:29] == 3'b111);
  assign delay_first = !delay_valid[job_port] || delay_restart[job_port];

  assign alu_sub = operation.subtract | (operation.subtract_x_sign & x[31]) | (operation.subtract_negative & negative);
  assign alu_carry = operation.carry_fraction & sum[28];

  always_comb begin
    next_state = state;
    next_return = return_state;
    p_seconds_source = T_HOLD;
    p_ns_source = T_HOLD;
    q_source = Q_HOLD;
    x_source = X_HOLD;
    sync_write = 1'b0;
    req_write = 1'b0;
    resp_write = 1'b0;
    job_from_event = 1'b0;
    job_from_stamp = 1'b0;
    event_take = 1'b0;
    stamp_take = 2'b00;
    sync_seen = 2'b00;
    stamp_ok = 2'b00;
    stamp_fail = 2'b00;
    resp_done = 2'b00;
    diff_used = 2'b00;
    delivered = 2'b00;
    step_clear = 1'b0;
    wc_load = 1'b0;
    case (state)
      S_IDLE: begin
        if (!ptp_enable) begin
        end else if (event_full) begin
          event_take = 1'b1;
          job_from_event = 1'b1;
          q_source = Q_EVENT;
          x_source = X_CORRECTION;
          if (event_kind == KIND_SYNC) begin
            sync_seen[event_port] = 1'b1;
          end
          if (event_kind == KIND_SYNC) begin
            p_seconds_source = T_WALLCLOCK;
            p_ns_source = T_WALLCLOCK;
            next_state = S_SYNC_CORRECT;
          end else begin
            next_state = S_DISPATCH;
          end
        end else if (|stamp_full) begin
          stamp_take[egress_port] = 1'b1;
          if (!stamp_good[egress_port]) begin
            stamp_fail[egress_port] = 1'b1;
          end else if (req_state[egress_port] == REQ_WAIT_STAMP) begin
            job_from_stamp = 1'b1;
            p_seconds_source = T_WALLCLOCK;
            p_ns_source = T_WALLCLOCK;
            next_state = S_MUL_START;
          end
        end
      end

      // Follow_Up or Delay_Resp matched in the previous cycle
      S_DISPATCH: begin
        if (!job_match) begin
          next_state = S_IDLE;
        end else if (job_kind == KIND_FOLLOW_UP) begin
          p_seconds_source = T_SYNC;
          p_ns_source = T_SYNC;
          next_state = S_FU_CORRECT;
        end else begin
          p_seconds_source = T_REQ;
          p_ns_source = T_REQ;
          next_state = S_RESP_CORRECT;
        end
      end

      // Stamp to wallclock time
      S_SYNC_CORRECT: begin
        next_state = S_MUL_START;
      end
      S_MUL_START: begin
        if (job_kind == KIND_SYNC) begin
          p_ns_source = T_SUM;
        end
        next_state = S_MUL;
      end
      S_MUL: begin
        if (count == 5'd0) begin
          next_state = S_MUL_DONE;
        end
      end
      S_MUL_DONE: begin
        x_source = X_SUM;
        next_state = S_PRODUCT;
      end
      S_PRODUCT: begin
        next_state = S_PRODUCT_WRITE;
      end
      S_PRODUCT_WRITE: begin
        p_ns_source = T_SUM;
        next_return = S_CONVERTED;
        next_state = S_NORM;
      end
      S_CONVERTED: begin
        if (job_kind == KIND_TX_STAMP) begin
          req_write = 1'b1;
          stamp_ok[job_port] = 1'b1;
          next_state = S_IDLE;
        end else if (job_two_step) begin
          sync_write = 1'b1;
          next_state = S_IDLE;
        end else begin
          next_return = S_PAIR_DONE;
          next_state = S_PAIR_SUB;
        end
      end

      // Follow_Up: Sync ingress minus both corrections minus origin
      S_FU_CORRECT: begin
        next_state = S_FU_CORRECT_WRITE;
      end
      S_FU_CORRECT_WRITE: begin
        p_ns_source = T_SUM;
        next_return = S_FU_SUBTRACT;
        next_state = S_NORM;
      end
      S_FU_SUBTRACT: begin
        next_return = S_PAIR_DONE;
        next_state = S_PAIR_SUB;
      end

      // Delay_Resp: egress plus correction minus receive time
      S_RESP_CORRECT: begin
        next_state = S_RESP_CORRECT_WRITE;
      end
      S_RESP_CORRECT_WRITE: begin
        p_ns_source = T_SUM;
        next_return = S_RESP_SUBTRACT;
        next_state = S_NORM;
      end
      S_RESP_SUBTRACT: begin
        next_return = S_RESP_DONE;
        next_state = S_PAIR_SUB;
      end
      S_RESP_DONE: begin
        resp_write = 1'b1;
        resp_done[job_port] = 1'b1;
        next_state = S_IDLE;
      end

      // Time difference P - Q
      S_PAIR_SUB: begin
        next_state = S_PAIR_SUB_SECONDS;
      end
      S_PAIR_SUB_SECONDS: begin
        p_ns_source = T_SUM;
        next_state = S_PAIR_SUB_WRITE;
      end
      S_PAIR_SUB_WRITE: begin
        p_seconds_source = T_SUM;
        next_state = S_NORM;
      end

      // Bring nanoseconds back into 0 .. 10^9 - 1
      S_NORM: begin
        next_state = S_NORM_CHECK;
      end
      S_NORM_CHECK: begin
        if (!sum[31]) begin
          p_ns_source = T_SUM;
          next_state = S_NORM_SECONDS;
        end else if (p_ns[31]) begin
          next_state = S_NORM_UP;
        end else begin
          next_state = return_state;
        end
      end
      S_NORM_UP: begin
        p_ns_source = T_SUM;
        next_state = S_NORM_SECONDS;
      end
      S_NORM_SECONDS: begin
        p_seconds_source = T_SUM;
        next_state = return_state;
      end

      // Time difference to signed ns, saturating beyond -2 .. +2 s
      S_TO_NS: begin
        next_state = S_TO_NS_WRITE;
      end
      S_TO_NS_WRITE: begin
        x_source = X_TO_NS;
        next_state = return_state;
      end

      // Completed Sync/Follow_Up pair, with the Delay_Resp difference if one is waiting
      S_PAIR_DONE: begin
        delivered[job_port] = 1'b1;
        if (resp_ready[job_port]) begin
          sync_write = 1'b1;
          q_source = Q_RESP;
          next_return = S_DELAY_TO_NS;
          next_state = S_PAIR_SUB;
        end else begin
          next_state = S_MEASURE;
        end
      end
      S_DELAY_TO_NS: begin
        next_return = S_DELAY_CHECK;
        next_state = S_TO_NS;
      end
      S_DELAY_CHECK: begin
        diff_used[job_port] = 1'b1;
        if (delay_reject || delay_first) begin
          next_state = S_DELAY_RESTORE;
        end else begin
          x_source = X_HALF;
          next_state = S_DELAY_DECAY;
        end
      end
      S_DELAY_DECAY: begin
        next_state = S_DELAY_ADD;
      end
      S_DELAY_ADD: begin
        next_state = S_DELAY_WRITE;
      end
      S_DELAY_WRITE: begin
        next_state = S_DELAY_RESTORE;
      end
      S_DELAY_RESTORE: begin
        p_seconds_source = T_SYNC;
        p_ns_source = T_SYNC;
        next_state = S_MEASURE;
      end

      // Offset on the selected port
      S_MEASURE: begin
        if (job_port != servo_port || !delay_valid[job_port]) begin
          next_state = S_IDLE;
        end else begin
          next_state = S_MEASURE_WRITE;
        end
      end
      S_MEASURE_WRITE: begin
        p_ns_source = T_SUM;
        next_return = S_MEASURE_TO_NS;
        next_state = S_NORM;
      end
      S_MEASURE_TO_NS: begin
        next_return = S_OFFSET;
        next_state = S_TO_NS;
      end
      S_OFFSET: begin
        sync_write = 1'b1;
        next_state = S_ABS_WRITE;
      end
      S_ABS_WRITE: begin
        x_source = X_SUM;
        p_seconds_source = T_SUM;
        next_state = S_COMPARE;
      end
      S_COMPARE: begin
        next_state = S_DECIDE;
      end
      S_DECIDE: begin
        if (master_step) begin
          next_state = S_DEFER;
        end else if (step_now) begin
          next_state = S_STEP_SNAPSHOT;
        end else begin
          next_return = S_INTEGRAL;
          next_state = S_SHIFT;
        end
      end

      // Wallclock set: sample, add the step cycles, subtract the offset, load on time
      S_STEP_SNAPSHOT: begin
        q_source = Q_SYNC;
        p_seconds_source = T_WALLCLOCK;
        p_ns_source = T_WALLCLOCK;
        x_source = X_FRAC;
        next_state = S_STEP_FRAC;
      end
      S_STEP_FRAC: begin
        next_state = S_STEP_NS;
      end
      S_STEP_NS: begin
        x_source = X_STEP_FRAC;
        next_state = S_STEP_NS_WRITE;
      end
      S_STEP_NS_WRITE: begin
        p_ns_source = T_SUM;
        next_return = S_STEP_WAIT;
        next_state = S_PAIR_SUB;
      end
      S_STEP_WAIT: begin
        if (step_count == 5'(STEP_CYCLES - 1)) begin
          wc_load = 1'b1;
          step_clear = 1'b1;
          next_state = S_IDLE;
        end
      end

      // Gain shift of |offset|, clamped to the correction limit
      S_SHIFT: begin
        x_source = X_SHIFT;
        if (count == 5'd0) begin
          next_state = return_state;
        end
      end

      // PI servo on the rate
      S_INTEGRAL: begin
        next_state = S_INTEGRAL_WRITE;
      end
      S_INTEGRAL_WRITE: begin
        x_source = X_P_SECONDS;
        next_return = S_PROPORTIONAL;
        next_state = S_SHIFT;
      end
      S_PROPORTIONAL: begin
        next_state = S_TOTAL_WRITE;
      end
      S_TOTAL_WRITE: begin
        x_source = X_SUM;
        next_state = S_RATE;
      end
      S_RATE: begin
        next_state = S_RATE_WRITE;
      end
      S_RATE_WRITE: begin
        next_state = S_IDLE;
      end

      // Its code is S_STEP_SNAPSHOT's with bit 4 set, so that a change in metal alone
      // could add it to the released layout
      S_DEFER: begin
        next_state = S_IDLE;
      end

      default: begin
        next_state = S_IDLE;
      end
    endcase
  end

  // Operands
  logic [31:0] alu_a;
  logic [31:0] alu_b;
  logic [32:0] alu_sum;
  logic [31:0] job_delay_quad;
  logic [31:0] job_delay;
  logic [31:0] seconds_in_ns;
  logic [17:0] conversion_rate;
  logic [31:0] normalize_a;
  logic [31:0] normalize_b;

  assign job_delay_quad = delay_quad[job_port];
  assign job_delay = {{2{job_delay_quad[31]}}, job_delay_quad[31:2]};
  assign conversion_rate = nominal_rate[31:14];

  // S_NORM_CHECK: one second up, a billion ns back, or nothing
  assign normalize_a = !sum[31] ? p_seconds : (p_ns[31] ? p_ns : 32'd0);
  assign normalize_b = !sum[31] ? 32'd1 : (p_ns[31] ? BILLION : 32'd0);

  always_comb begin
    case (p_seconds[1:0])
      2'b00: seconds_in_ns = 32'd0;
      2'b01: seconds_in_ns = BILLION;
      2'b11: seconds_in_ns = MINUS_BILLION;
      default: seconds_in_ns = MINUS_TWO_BILLION;
    endcase
  end

  assign alu_a = ({32{operation.a_select[A_P_NS]}} & p_ns)
               | ({32{operation.a_select[A_P_SECONDS]}} & p_seconds)
               | ({32{operation.a_select[A_SUM_DOUBLE]}} & {sum[30:0], 1'b0})
               | ({32{operation.a_select[A_NOMINAL]}} & nominal_rate)
               | ({32{operation.a_select[A_DELAY]}} & job_delay_quad)
               | ({32{operation.a_select[A_THRESHOLD]}} & step_threshold)
               | ({32{operation.a_select[A_X]}} & x)
               | ({32{operation.a_select[A_INTEGRAL]}} & {{8{integral[23]}}, integral})
               | ({32{operation.a_select[A_NORMALIZE]}} & normalize_a);

  assign alu_b = ({32{operation.b_select[B_X]}} & x)
               | ({32{operation.b_select[B_PRODUCT]}} & {14'd0, x[31:14]})
               | ({32{operation.b_select[B_Q_NS]}} & {2'b00, q_ns})
               | ({32{operation.b_select[B_Q_SECONDS]}} & q_seconds)
               | ({32{operation.b_select[B_BILLION]}} & BILLION)
               | ({32{operation.b_select[B_ONE]}} & 32'd1)
               | ({32{operation.b_select[B_SECONDS_NS]}} & seconds_in_ns)
               | ({32{operation.b_select[B_MULTIPLY] & multiplier_bit}} & {14'd0, conversion_rate})
               | ({32{operation.b_select[B_STEP_FRAC]}} & {4'd0, rate[22:0], 5'd0})
               | ({32{operation.b_select[B_STEP_INT]}} & {23'd0, rate[31:23]})
               | ({32{operation.b_select[B_DELAY]}} & job_delay)
               | ({32{operation.b_select[B_START]}} & PRODUCT_START)
               | ({32{operation.b_select[B_NORMALIZE]}} & normalize_b);

  assign alu_sum = {1'b0, alu_a} + {1'b0, alu_b ^ {32{alu_sub}}} + {32'd0, alu_sub | alu_carry};

  // Per-port reads
  logic [31:0] read_sync_seconds;
  logic [29:0] read_sync_ns;
  logic [31:0] read_req_seconds;
  logic [29:0] read_req_ns;

  assign read_sync_seconds = sync_seconds[job_port];
  assign read_sync_ns = sync_ns[job_port];
  assign read_req_seconds = req_seconds[job_port];
  assign read_req_ns = req_ns[job_port];

  // Shifter result
  logic [31:0] shift_value;

  always_comb begin
    if (count == 5'd0) begin
      shift_value = (|x[31:23]) ? GAIN_LIMIT : x;
    end else if (!shift_left) begin
      shift_value = {1'b0, x[31:1]};
    end else if (|x[31:22]) begin
      shift_value = GAIN_LIMIT;
    end else begin
      shift_value = {x[30:0], 1'b0};
    end
  end

  // Clock enables per register group, decoded from registered bits only.
  // Where a data condition picks the value, the enable covers every step
  // that may load and the register keeps its hold for the rest.
  logic       event_offer;
  logic       job_offer;
  logic       busy;
  logic       p_seconds_step;
  logic       p_ns_step;
  logic       q_step;
  logic       x_step;
  logic       count_step;
  logic       flag_step;
  logic       integral_step;
  logic       rate_step;
  logic       offset_step;
  logic [1:0] sync_capture;

  assign event_offer = state == S_IDLE && event_full;
  assign job_offer = state == S_IDLE && (event_full || |stamp_full);
  assign busy = state != S_IDLE;

  assign p_seconds_step = job_offer
                       || state == S_DISPATCH
                       || state == S_PAIR_SUB_WRITE
                       || state == S_NORM_SECONDS
                       || state == S_DELAY_RESTORE
                       || state == S_ABS_WRITE
                       || state == S_STEP_SNAPSHOT;

  assign p_ns_step = job_offer
                  || state == S_DISPATCH
                  || state == S_MUL_START
                  || state == S_PRODUCT_WRITE
                  || state == S_FU_CORRECT_WRITE
                  || state == S_RESP_CORRECT_WRITE
                  || state == S_PAIR_SUB_SECONDS
                  || state == S_NORM_CHECK
                  || state == S_NORM_UP
                  || state == S_DELAY_RESTORE
                  || state == S_MEASURE_WRITE
                  || state == S_STEP_SNAPSHOT
                  || state == S_STEP_NS_WRITE;

  assign q_step = event_offer
               || state == S_PAIR_DONE
               || state == S_STEP_SNAPSHOT;

  assign x_step = event_offer
               || state == S_MUL_DONE
               || state == S_TO_NS_WRITE
               || state == S_DELAY_CHECK
               || state == S_ABS_WRITE
               || state == S_STEP_SNAPSHOT
               || state == S_STEP_NS
               || state == S_SHIFT
               || state == S_INTEGRAL_WRITE
               || state == S_TOTAL_WRITE;

  assign count_step = ptp_enable
                   && (state == S_MUL_START
                    || state == S_MUL
                    || state == S_DECIDE
                    || state == S_INTEGRAL_WRITE
                    || state == S_SHIFT);

  assign flag_step = ptp_disabling
                  || event_offer
                  || state == S_CONVERTED
                  || state == S_DELAY_CHECK
                  || state == S_DECIDE
                  || state == S_STEP_WAIT
                  || state == S_RATE_WRITE;

  assign integral_step = ptp_disabling || state == S_STEP_WAIT || state == S_INTEGRAL_WRITE;
  assign rate_step = !ptp_enable || !set_done || state == S_RATE_WRITE;
  assign offset_step = ptp_enable && state == S_OFFSET;

  for (genvar port = 0; port < 2; port++) begin : g_capture
    assign sync_capture[port] = ptp_enable && event_offer && event_kind == KIND_SYNC && event_port == 1'(port);
  end

  // Adder result
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(gates_open | busy),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= alu_sum;
    end
  end

  // Time operand P
  logic p_seconds_clk;
  logic p_ns_clk;

  clock_gate u_p_seconds_gate (
    .clk(clk),
    .enable(gates_open | p_seconds_step),
    .test_enable(scan_en),
    .gated_clk(p_seconds_clk)
  );

  always_ff @(posedge p_seconds_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_seconds <= '0;
    end else begin
      case (p_seconds_source)
        T_SUM: p_seconds <= sum[31:0];
        T_WALLCLOCK: p_seconds <= wc_seconds;
        T_SYNC: p_seconds <= read_sync_seconds;
        T_REQ: p_seconds <= read_req_seconds;
        default: begin
        end
      endcase
    end
  end

  clock_gate u_p_ns_gate (
    .clk(clk),
    .enable(gates_open | p_ns_step),
    .test_enable(scan_en),
    .gated_clk(p_ns_clk)
  );

  always_ff @(posedge p_ns_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_ns <= '0;
    end else begin
      case (p_ns_source)
        T_SUM: p_ns <= sum[31:0];
        T_WALLCLOCK: p_ns <= {2'b00, wc_ns};
        T_SYNC: p_ns <= {2'b00, read_sync_ns};
        T_REQ: p_ns <= {2'b00, read_req_ns};
        default: begin
        end
      endcase
    end
  end

  // Time operand Q
  logic q_clk;

  clock_gate u_q_gate (
    .clk(clk),
    .enable(gates_open | q_step),
    .test_enable(scan_en),
    .gated_clk(q_clk)
  );

  always_ff @(posedge q_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_seconds <= '0;
      q_ns <= '0;
    end else begin
      case (q_source)
        Q_EVENT: begin
          q_seconds <= event_seconds;
          q_ns <= event_ns;
        end
        Q_SYNC: begin
          q_seconds <= read_sync_seconds;
          q_ns <= read_sync_ns;
        end
        Q_RESP: begin
          q_seconds <= resp_seconds[job_port];
          q_ns <= resp_ns[job_port];
        end
        default: begin
        end
      endcase
    end
  end

  // Operand X
  logic x_clk;

  clock_gate u_x_gate (
    .clk(clk),
    .enable(gates_open | x_step),
    .test_enable(scan_en),
    .gated_clk(x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else begin
      case (x_source)
        X_SUM: x <= sum[31:0];
        X_CORRECTION: x <= {{2{event_correction[29]}}, event_correction};
        X_FRAC: x <= {4'd0, wc_frac};
        X_P_SECONDS: x <= p_seconds;
        X_STEP_FRAC: x <= {4'd0, sum[27:0]};
        X_SHIFT: x <= shift_value;
        X_TO_NS: x <= saturated ? (p_seconds[31] ? 32'h8000_0000 : 32'h7FFF_FFFF) : sum[31:0];
        X_HALF: x <= {x[31], x[31:1]};
        default: begin
        end
      endcase
    end
  end

  // Sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      operation <= '0;
    end else if (!ptp_enable) begin
      state <= S_IDLE;
      operation <= '0;
    end else begin
      state <= next_state;
      operation <= operation_of(next_state);
    end
  end

  // Return state, step counter and saturation. The step counter is read only in
  // S_STEP_WAIT, which S_STEP_SNAPSHOT reaches without passing S_IDLE, so it
  // holds while idle.
  logic sequence_clk;

  clock_gate u_sequence_gate (
    .clk(clk),
    .enable(gates_open | (ptp_enable && busy)),
    .test_enable(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_state <= S_IDLE;
      step_count <= '0;
      saturated <= 1'b0;
    end else begin
      return_state <= next_return;
      if (state == S_STEP_SNAPSHOT) begin
        step_count <= 5'd1;
      end else begin
        step_count <= step_count + 5'd1;
      end
      if (state == S_TO_NS) begin
        saturated <= !((&p_seconds[31:1]) || !(|p_seconds[31:1]));
      end
    end
  end

  // Job
  logic job_clk;

  clock_gate u_job_gate (
    .clk(clk),
    .enable(gates_open | job_offer),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_port <= 1'b0;
      job_kind <= KIND_SYNC;
      job_two_step <= 1'b0;
      job_match <= 1'b0;
      age <= '0;
    end else begin
      if (job_from_event) begin
        job_port <= event_port;
        job_kind <= event_kind;
        job_two_step <= event_two_step;
        job_match <= event_match;
        age <= {1'b0, event_age} + 13'(CAPTURE_SYNC_CYCLES);
      end
      if (job_from_stamp) begin
        job_port <= egress_port;
        job_kind <= KIND_TX_STAMP;
        age <= {1'b0, egress_age} + 13'(CAPTURE_SYNC_CYCLES);
      end
    end
  end

  // Loop counter for the multiplier and the shifter. The multiplier bit for the next
  // count is picked from age along with it, to keep the 13:1 select off the adder.
  logic       count_clk;
  logic [4:0] count_down;

  assign count_down = count - 5'd1;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(gates_open | count_step),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      shift_left <= 1'b0;
      multiplier_bit <= 1'b0;
    end else begin
      case (state)
        S_MUL_START: begin
          count <= 5'd12;
          multiplier_bit <= age[12];
        end
        S_DECIDE: begin
          count <= ki_distance;
          shift_left <= ki_shift < 5'd12;
        end
        S_INTEGRAL_WRITE: begin
          count <= kp_distance;
          shift_left <= kp_shift < 5'd12;
        end
        default: begin
          count <= count_down;
          multiplier_bit <= count_down[3:0] < 4'd13 && age[count_down[3:0]];
        end
      endcase
    end
  end

  // Per-port times and mean path delay
  for (genvar port = 0; port < 2; port++) begin : g_store
    logic        job_here;
    logic        sequence_number_clk;
    logic        sync_time_clk;
    logic        req_time_clk;
    logic        resp_time_clk;
    logic        delay_clk;
    logic [15:0] stored_sync_seq;
    logic [31:0] stored_sync_seconds;
    logic [29:0] stored_sync_ns;
    logic [31:0] stored_req_seconds;
    logic [29:0] stored_req_ns;
    logic [31:0] stored_resp_seconds;
    logic [29:0] stored_resp_ns;
    logic [31:0] stored_delay_quad;

    assign job_here = ptp_enable && job_port == 1'(port);

    // Sync sequence number
    clock_gate u_sequence_number_gate (
      .clk(clk),
      .enable(gates_open | sync_capture[port]),
      .test_enable(scan_en),
      .gated_clk(sequence_number_clk)
    );

    always_ff @(posedge sequence_number_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_sync_seq <= '0;
      end else begin
        stored_sync_seq <= event_seq;
      end
    end

    // Sync time
    clock_gate u_sync_time_gate (
      .clk(clk),
      .enable(gates_open | (job_here && (state == S_CONVERTED || state == S_PAIR_DONE || state == S_OFFSET))),
      .test_enable(scan_en),
      .gated_clk(sync_time_clk)
    );

    always_ff @(posedge sync_time_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_sync_seconds <= '0;
        stored_sync_ns <= '0;
      end else if (sync_write) begin
        stored_sync_seconds <= p_seconds;
        stored_sync_ns <= p_ns[29:0];
      end
    end

    // Delay_Req time
    clock_gate u_req_time_gate (
      .clk(clk),
      .enable(gates_open | (job_here && req_write)),
      .test_enable(scan_en),
      .gated_clk(req_time_clk)
    );

    always_ff @(posedge req_time_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_req_seconds <= '0;
        stored_req_ns <= '0;
      end else begin
        stored_req_seconds <= p_seconds;
        stored_req_ns <= p_ns[29:0];
      end
    end

    // Delay_Resp difference
    clock_gate u_resp_time_gate (
      .clk(clk),
      .enable(gates_open | (job_here && resp_write)),
      .test_enable(scan_en),
      .gated_clk(resp_time_clk)
    );

    always_ff @(posedge resp_time_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_resp_seconds <= '0;
        stored_resp_ns <= '0;
      end else begin
        stored_resp_seconds <= p_seconds;
        stored_resp_ns <= p_ns[29:0];
      end
    end

    // Mean path delay, averaged with weight 1/4 after the first sample
    clock_gate u_delay_gate (
      .clk(clk),
      .enable(gates_open | (job_here && (state == S_DELAY_CHECK || state == S_DELAY_DECAY || state == S_DELAY_WRITE))),
      .test_enable(scan_en),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_delay_quad <= '0;
      end else if (state == S_DELAY_CHECK) begin
        if (!delay_reject && delay_first) begin
          stored_delay_quad <= {x[30:0], 1'b0};
        end
      end else begin
        stored_delay_quad <= sum[31:0];
      end
    end

    assign sync_seq[port] = stored_sync_seq;
    assign sync_seconds[port] = stored_sync_seconds;
    assign sync_ns[port] = stored_sync_ns;
    assign req_seconds[port] = stored_req_seconds;
    assign req_ns[port] = stored_req_ns;
    assign resp_seconds[port] = stored_resp_seconds;
    assign resp_ns[port] = stored_resp_ns;
    assign delay_quad[port] = stored_delay_quad;
  end

  // Pairing, delay and servo flags
  logic flag_clk;

  clock_gate u_flag_gate (
    .clk(clk),
    .enable(gates_open | flag_step),
    .test_enable(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_done <= 1'b0;
      servo_updates <= '0;
      locked_servo <= 1'b0;
      sync_pending <= 2'b00;
      delay_valid <= 2'b00;
      delay_restart <= 2'b00;
    end else if (!ptp_enable) begin
      set_done <= 1'b0;
      servo_updates <= '0;
      locked_servo <= 1'b0;
      sync_pending <= 2'b00;
      delay_valid <= 2'b00;
    end else begin
      if (job_from_event) begin
        if (event_kind == KIND_SYNC) begin
          sync_pending[event_port] <= 1'b0;
        end else if (event_kind == KIND_FOLLOW_UP && event_match) begin
          sync_pending[event_port] <= 1'b0;
        end
      end
      if (state == S_CONVERTED && job_kind == KIND_SYNC && job_two_step) begin
        sync_pending[job_port] <= 1'b1;
      end

      if (state == S_DELAY_CHECK && !delay_reject && delay_first) begin
        delay_valid[job_port] <= 1'b1;
        delay_restart[job_port] <= 1'b0;
      end

      // A step decided after the first set may follow a step of the master's time, and then
      // its delay sample paired a Sync after the step with an exchange from before it. The
      // set waits, and the path delays start again from the next exchange.
      if (master_step) begin
        delay_valid <= 2'b00;
      end

      if (state == S_DECIDE) begin
        if (step_now) begin
          locked_servo <= 1'b0;
        end else begin
          locked_servo <= servo_updates[1] && (x < LOCK_LIMIT_NS);
        end
      end

      // A master step between a Delay_Resp and the next Follow_Up can spoil
      // one delay sample, so the average restarts after a set.
      if (wc_load) begin
        set_done <= 1'b1;
        delay_restart <= 2'b11;
        servo_updates <= '0;
        sync_pending <= 2'b00;
      end

      if (state == S_RATE_WRITE && servo_updates != 2'd3) begin
        servo_updates <= servo_updates + 2'd1;
      end
    end
  end

  // Cleared by the next decision, which sets the wallclock or updates the rate
  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      set_deferred <= 1'b0;
    end else if (state == S_DECIDE) begin
      set_deferred <= master_step;
    end
  end

  // Integral term
  logic integral_clk;

  clock_gate u_integral_gate (
    .clk(clk),
    .enable(gates_open | integral_step),
    .test_enable(scan_en),
    .gated_clk(integral_clk)
  );

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (!ptp_enable) begin
      integral <= '0;
    end else if (wc_load) begin
      integral <= '0;
    end else if (state == S_INTEGRAL_WRITE) begin
      if (sum[31:23] == 9'h000 || sum[31:23] == 9'h1FF) begin
        integral <= sum[23:0];
      end else if (sum[31]) begin
        integral <= 24'h80_0000;
      end else begin
        integral <= 24'h7F_FFFF;
      end
    end
  end

  // Rate, nominal until the first set
  logic rate_clk;

  clock_gate u_rate_gate (
    .clk(clk),
    .enable(gates_open | rate_step),
    .test_enable(scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (!ptp_enable || !set_done) begin
      rate <= nominal_rate;
    end else begin
      rate <= sum[31:0];
    end
  end

  // Offset and its sign
  logic offset_clk;

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(gates_open | offset_step),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      negative <= 1'b0;
    end else begin
      offset <= x;
      negative <= x[31];
    end
  end

  // Delay_Req requests, loss timers per port
  logic [7:0] req_ticks [2];
  logic [1:0] req_timing;
  logic [8:0] loss_ticks [2];
  logic       loss_clk;

  clock_gate u_loss_gate (
    .clk(clk),
    .enable(gates_open | (ptp_disabling || prescale_tick || state == S_PAIR_DONE)),
    .test_enable(scan_en),
    .gated_clk(loss_clk)
  );

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic        port_clear;
    logic        req_start;
    logic        req_fire;
    logic        ticks_clk;
    logic        req_seq_clk;
    logic [7:0]  ticks;
    logic [15:0] taken_seq;

    assign port_clear = !ptp_enable || !port_enable[port] || port_held[port];
    assign req_start = sync_seen[port] && !req_timing[port] && req_state[port] != REQ_PENDING;
    assign req_fire = req_timing[port] && req_ticks[port] >= delay_interval && req_state[port] != REQ_WAIT_STAMP;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        req_state[port] <= REQ_IDLE;
        req_timing[port] <= 1'b0;
      end else if (port_clear) begin
        req_state[port] <= REQ_IDLE;
        req_timing[port] <= 1'b0;
      end else begin
        if (req_start) begin
          req_timing[port] <= 1'b1;
        end else if (req_fire) begin
          req_timing[port] <= 1'b0;
        end

        if (req_fire) begin
          req_state[port] <= REQ_PENDING;
        end else begin
          case (req_state[port])
            REQ_PENDING: begin
              if (delay_req_taken[port]) begin
                req_state[port] <= REQ_WAIT_STAMP;
              end
            end
            REQ_WAIT_STAMP: begin
              if (stamp_ok[port]) begin
                req_state[port] <= REQ_WAIT_RESP;
              end else if (stamp_fail[port]) begin
                req_state[port] <= REQ_IDLE;
              end
            end
            REQ_WAIT_RESP: begin
              if (resp_done[port] || step_clear) begin
                req_state[port] <= REQ_IDLE;
              end
            end
            default: begin
            end
          endcase
        end

        if (master_step) begin
          req_state[port] <= REQ_IDLE;
        end
      end
    end

    // Delay_Req interval timer, cleared at a Sync
    clock_gate u_ticks_gate (
      .clk(clk),
      .enable(gates_open | (prescale_tick || sync_capture[port] || (port_clear && |ticks))),
      .test_enable(scan_en),
      .gated_clk(ticks_clk)
    );

    always_ff @(posedge ticks_clk or negedge rst_n) begin
      if (!rst_n) begin
        ticks <= '0;
      end else if (port_clear || req_start) begin
        ticks <= '0;
      end else if (prescale_tick && ticks != 8'hFF) begin
        ticks <= ticks + 8'd1;
      end
    end

    assign req_ticks[port] = ticks;

    // Sequence number of the Delay_Req taken
    clock_gate u_req_seq_gate (
      .clk(clk),
      .enable(gates_open | delay_req_taken[port]),
      .test_enable(scan_en),
      .gated_clk(req_seq_clk)
    );

    always_ff @(posedge req_seq_clk or negedge rst_n) begin
      if (!rst_n) begin
        taken_seq <= '0;
      end else if (!port_clear && !req_fire && req_state[port] == REQ_PENDING) begin
        taken_seq <= delay_req_seq;
      end
    end

    assign req_seq[port] = taken_seq;

    // The Delay_Resp difference waits here for the next completed pair, so a
    // Delay_Req raised at that pair's Sync does not discard it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resp_ready[port] <= 1'b0;
      end else if (!ptp_enable || !port_enable[port] || port_held[port] || step_clear || master_step ||
                   diff_used[port]) begin
        resp_ready[port] <= 1'b0;
      end else if (resp_done[port]) begin
        resp_ready[port] <= 1'b1;
      end
    end

    assign delay_req[port] = req_state[port] == REQ_PENDING;

    // A port has expired once no Sync/Follow_Up pair completed for more than the timeout
    always_ff @(posedge loss_clk or negedge rst_n) begin
      if (!rst_n) begin
        loss_ticks[port] <= 9'h1FF;
      end else if (!ptp_enable) begin
        loss_ticks[port] <= 9'h1FF;
      end else if (delivered[port]) begin
        loss_ticks[port] <= '0;
      end else if (prescale_tick && loss_ticks[port] != 9'h1FF) begin
        loss_ticks[port] <= loss_ticks[port] + 9'd1;
      end
    end

    assign expired[port] = loss_ticks[port] > {1'b0, loss_timeout};
  end

  // Delay_Req sequence number
  logic delay_req_seq_clk;

  clock_gate u_delay_req_seq_gate (
    .clk(clk),
    .enable(gates_open | (|(delay_req & delay_req_taken))),
    .test_enable(scan_en),
    .gated_clk(delay_req_seq_clk)
  );

  always_ff @(posedge delay_req_seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_req_seq <= '0;
    end else begin
      delay_req_seq <= delay_req_seq + 16'd1;
    end
  end

  // Servo port selection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      servo_port <= 1'b0;
    end else if (!ptp_enable || fixed_port) begin
      servo_port <= preferred_port;
    end else if (servo_port == preferred_port) begin
      if (expired[preferred_port] && !expired[~preferred_port]) begin
        servo_port <= ~preferred_port;
      end
    end else if (delivered[preferred_port]) begin
      servo_port <= preferred_port;
    end
  end

  // Wallclock
  ptp_wallclock u_wallclock (
    .clk(clk),
    .rst_n(rst_n),
    .rate(rate),
    .load(wc_load),
    .load_seconds(p_seconds),
    .load_ns(p_ns[29:0]),
    .load_frac(x[27:0]),
    .seconds(wc_seconds),
    .ns(wc_ns),
    .frac(wc_frac)
  );

  // Outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc_set <= 1'b0;
      locked <= 1'b0;
      pps <= 1'b0;
    end else begin
      wc_set <= wc_load;
      locked <= ptp_enable && set_done && locked_servo && !expired[servo_port];
      pps <= wc_ns < PPS_WIDTH_NS;
    end
  end

  assign wc_rate = rate;
  assign delay_a = {{2{delay_quad[0][31]}}, delay_quad[0][31:2]};
  assign delay_b = {{2{delay_quad[1][31]}}, delay_quad[1][31:2]};

endmodule
