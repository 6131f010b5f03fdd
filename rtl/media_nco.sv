// Media clock: the 48 kHz sample count taken exactly from the wallclock, two cycles late.
// The phase is kept in units of ns x 3 modulo 62,500 with the wallclock's 28-bit fraction and
// advances by 3 x wc_rate every cycle, so media_count in cycle n is floor(3 x W(n-2) / 62,500).
// At a wallclock set a sequential divider reloads count and phase 21 cycles later, while the phase
// goes on counting the time elapsed since the set.
module media_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,
  input  logic        scan_en,
  input  logic        wc_set,
  input  logic [31:0] wc_seconds,
  input  logic [29:0] wc_ns,
  input  logic [27:0] wc_frac,
  input  logic [31:0] wc_rate,
  output logic [31:0] media_count,
  output logic        media_tick,
  output logic        mclk_ref
);

  localparam logic [16:0] PERIOD = 17'd62_500;
  localparam logic [15:0] HALF_PERIOD = 16'd31_250;

  // Loader steps
  typedef enum logic [2:0] {
    L_IDLE,
    L_TRIPLE,
    L_ROUND,
    L_DIVIDE,
    L_FINISH,
    L_MERGE_PREP,
    L_MERGE
  } load_state_t;

  // Rate times three, then its integer part a cycle later
  logic [33:0] rate_triple;
  logic [5:0]  step_int;
  logic [16:0] step_wrap;
  logic step_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_triple <= '0;
    end else begin
      rate_triple <= {2'b00, wc_rate} + {1'b0, wc_rate, 1'b0};
    end
  end

  // step_wrap always equals step_int - PERIOD, so an equal integer part changes neither.
  // The gate also opens while the step is zero, so that a simulation whose reset has no
  // falling edge still gives step_wrap its nonzero reset value.
  clock_gate u_step_gate (
    .clk(clk),
    .enable(gates_open | ((rate_triple[33:28] != step_int) | (step_int == 6'd0))),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_int <= '0;
      step_wrap <= 17'd0 - PERIOD;
    end else begin
      step_int <= rate_triple[33:28];
      step_wrap <= {11'd0, rate_triple[33:28]} - PERIOD;
    end
  end

  // Loader registers
  load_state_t load_state;
  logic [3:0]  divide_count;
  logic [31:0] dividend;
  logic [24:0] load_seconds;
  logic [31:0] seconds_product;
  logic [1:0]  frac_carry_in;
  logic [16:0] merge_int;
  logic [16:0] merge_wrap;
  logic [31:0] load_a;
  logic [31:0] load_b;
  logic        load_sub;
  logic [31:0] load_sum;
  logic [17:0] trial;
  logic        loading;
  logic        merge;

  assign loading = load_state != L_IDLE;
  assign merge = load_state == L_MERGE;

  // Loader adder: frac x 3, ns x 3, then seconds x 375 in three steps
  always_comb begin
    load_a = '0;
    load_b = '0;
    load_sub = 1'b0;
    if (wc_set) begin
      load_a = {4'd0, wc_frac};
      load_b = {3'd0, wc_frac, 1'b0};
    end else begin
      case (load_state)
        L_TRIPLE: begin
          load_a = dividend;
          load_b = {dividend[30:0], 1'b0};
        end
        L_ROUND: begin
          load_a = dividend;
          load_b = {30'd0, frac_carry_in};
        end
        L_DIVIDE: begin
          case (divide_count)
            4'd15: begin
              load_a = {load_seconds[22:0], 9'd0};
              load_b = {load_seconds, 7'd0};
              load_sub = 1'b1;
            end
            4'd14: begin
              load_a = seconds_product;
              load_b = {4'd0, load_seconds, 3'd0};
              load_sub = 1'b1;
            end
            4'd13: begin
              load_a = seconds_product;
              load_b = {7'd0, load_seconds};
              load_sub = 1'b1;
            end
            default: begin
            end
          endcase
        end
        L_FINISH: begin
          load_a = seconds_product;
          load_b = {23'd0, dividend[15:7]};
        end
        default: begin
        end
      endcase
    end
  end

  assign load_sum = load_a + (load_b ^ {32{load_sub}}) + {31'd0, load_sub};

  // One restoring division step by 62,500
  assign trial = {dividend[31:16], dividend[15]} - {1'b0, PERIOD};

  // Phase accumulator, fraction one cycle ahead of the integer part
  logic [27:0] frac_phase;
  logic        frac_carry;
  logic [15:0] phase;
  logic [28:0] frac_sum;
  logic [16:0] increment;
  logic [16:0] increment_wrap;
  logic [16:0] phase_plain;
  logic [16:0] phase_wrap;
  logic        wrap;
  logic [15:0] phase_next;
  logic [31:0] count_base;
  logic [31:0] count_step;
  logic        mclk_level;

  assign frac_sum = {1'b0, frac_phase} + {1'b0, rate_triple[27:0]};
  assign increment = merge ? merge_int : {11'd0, step_int};
  assign increment_wrap = merge ? merge_wrap : step_wrap;
  assign phase_plain = {1'b0, phase} + increment + {16'd0, frac_carry};
  assign phase_wrap = {1'b0, phase} + increment_wrap + {16'd0, frac_carry};
  assign wrap = !phase_wrap[16];
  assign phase_next = wrap ? phase_wrap[15:0] : phase_plain[15:0];
  assign count_base = merge ? {seconds_product[24:0], dividend[6:0]} : media_count;
  assign count_step = count_base + 32'd1;

  // Outside a merge the phase grows by at most 64 a cycle, so it wraps only from 61,440 up
  logic near_wrap;
  logic count_clk;

  assign near_wrap = phase[15:12] == 4'hF;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(gates_open | (merge | (near_wrap & ~loading))),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      media_count <= '0;
    end else begin
      media_count <= wrap ? count_step : count_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_phase <= '0;
      frac_carry <= 1'b0;
      phase <= '0;
      media_tick <= 1'b0;
      mclk_level <= 1'b0;
      mclk_ref <= 1'b0;
    end else begin
      if (wc_set) begin
        frac_phase <= load_sum[27:0];
      end else begin
        frac_phase <= frac_sum[27:0];
      end
      frac_carry <= frac_sum[28];

      // The cycle after a set starts the phase from zero, as time elapsed since the set
      if (load_state == L_TRIPLE) begin
        phase <= '0;
      end else begin
        phase <= phase_next;
      end

      if (!loading || merge) begin
        media_tick <= wrap;
        mclk_level <= phase_next < HALF_PERIOD;
      end else begin
        media_tick <= 1'b0;
      end

      // The output flop beside the pad takes an early branch of the clock and only copies the level,
      // whose compare then has a whole cycle on the ordinary tree
      mclk_ref <= mclk_level;
    end
  end

  // Loader: count = seconds x 48,000 + floor(ns x 3 / 62,500), phase = (ns x 3) mod 62,500
  logic set_clk;
  logic loader_clk;
  logic product_clk;
  logic merge_clk;
  logic product_load;

  assign product_load = ~wc_set
                      & (((load_state == L_DIVIDE) & (divide_count[3:2] == 2'b11) & (divide_count[1:0] != 2'b00))
                         | (load_state == L_FINISH));

  clock_gate u_set_gate (
    .clk(clk),
    .enable(gates_open | wc_set),
    .test_enable(scan_en),
    .gated_clk(set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seconds <= '0;
      frac_carry_in <= '0;
    end else begin
      load_seconds <= wc_seconds[24:0];
      frac_carry_in <= load_sum[29:28];
    end
  end

  clock_gate u_loader_gate (
    .clk(clk),
    .enable(gates_open | (wc_set | loading)),
    .test_enable(scan_en),
    .gated_clk(loader_clk)
  );

  always_ff @(posedge loader_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= L_IDLE;
      divide_count <= '0;
      dividend <= '0;
    end else if (wc_set) begin
      dividend <= {2'b00, wc_ns};
      load_state <= L_TRIPLE;
    end else begin
      case (load_state)
        L_TRIPLE: begin
          dividend <= load_sum;
          load_state <= L_ROUND;
        end
        L_ROUND: begin
          dividend <= load_sum;
          divide_count <= 4'd15;
          load_state <= L_DIVIDE;
        end
        L_DIVIDE: begin
          if (trial[17]) begin
            dividend <= {dividend[30:0], 1'b0};
          end else begin
            dividend <= {trial[15:0], dividend[14:0], 1'b1};
          end
          divide_count <= divide_count - 4'd1;
          if (divide_count == 4'd0) begin
            load_state <= L_FINISH;
          end
        end
        L_FINISH: begin
          load_state <= L_MERGE_PREP;
        end
        L_MERGE_PREP: begin
          load_state <= L_MERGE;
        end
        L_MERGE: begin
          load_state <= L_IDLE;
        end
        default: begin
          load_state <= L_IDLE;
        end
      endcase
    end
  end

  // Seconds x 375 in the first three divide steps, then the quotient added
  clock_gate u_product_gate (
    .clk(clk),
    .enable(gates_open | product_load),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds_product <= '0;
    end else begin
      seconds_product <= load_sum;
    end
  end

  clock_gate u_merge_gate (
    .clk(clk),
    .enable(gates_open | (~wc_set & (load_state == L_MERGE_PREP))),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_int <= '0;
      merge_wrap <= '0;
    end else begin
      merge_int <= {1'b0, dividend[31:16]} + {11'd0, rate_triple[33:28]};
      merge_wrap <= {1'b0, dividend[31:16]} + {11'd0, rate_triple[33:28]} - PERIOD;
    end
  end

endmodule
