// March C- memory test through the BIST ports of one group of macros at a time.
// A run holds the core, waits for the units to drain, then for each group blocks
// functional access, switches the group's macros to their BIST port and runs
// the march on all of them together, with the collars comparing the read data.
// The datapath is reset afterwards, since the memories no longer hold its data.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gates_open,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  group,
  output logic        busy,
  output logic        done,
  output logic [10:0] fail,
  output logic        core_hold,
  output logic        datapath_reset,
  output logic        func_block,
  output logic [10:0] bist_en,
  output logic [10:0] bist_select,
  output logic        bist_clear,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [10:0] collar_fail
);

  // Units get 65,536 cycles to finish once held, because a MAC drains the
  // largest packet that it has already taken at wire speed in about 44,000
  // cycles
  localparam int DRAIN_CYCLES = 65536;
  localparam int RESET_CYCLES = 4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    ENABLE,
    MARCH,
    FLUSH,
    DISABLE,
    UNBLOCK,
    BLOCK,
    RESET,
    RELEASE
  } run_state_t;

  run_state_t state;
  logic [15:0] count;
  logic [1:0] current_group;
  logic all_groups;
  logic [2:0] element;
  logic second_op;

  // Macros of the current group
  logic [10:0] group_mask;

  always_comb begin
    case (current_group)
      2'd0: group_mask = 11'b000_0000_0111;
      2'd1: group_mask = 11'b000_0011_1000;
      2'd2: group_mask = 11'b001_1100_0000;
      default: group_mask = 11'b110_0000_0000;
    endcase
  end

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [8:0] address;
  logic two_ops;
  logic descending;
  logic op_write;
  logic op_value;
  logic element_end;
  logic march_end;
  logic next_descending;

  assign address = count[8:0];
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign op_write = (element == 3'd0) || second_op;
  assign op_value = op_write ? element[0] : ~element[0];
  assign element_end = descending ? (address == 9'd0) : (address == 9'd511);
  assign march_end = (element == LAST_ELEMENT) && element_end;

  logic accept;

  assign accept = start && (state == IDLE) && (group <= 3'd4);

  // Run gate. Idle and without a start, no register of the controller changes.
  logic run_enable;
  logic run_clk;

  assign run_enable = (state != IDLE) | start;

  clock_gate u_run_gate (
    .clk(clk),
    .enable(gates_open | run_enable),
    .test_enable(scan_en),
    .gated_clk(run_clk)
  );

  // Sequence
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      current_group <= 2'd0;
      all_groups <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DRAIN;
            count <= '0;
            all_groups <= group[2];
            current_group <= group[2] ? 2'd0 : group[1:0];
          end
        end
        DRAIN: begin
          count <= count + 16'd1;
          if (count == 16'(DRAIN_CYCLES - 1)) begin
            state <= ENABLE;
          end
        end
        ENABLE: begin
          state <= MARCH;
          count <= '0;
          element <= 3'd0;
          second_op <= 1'b0;
        end
        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (march_end) begin
              state <= FLUSH;
            end else if (element_end) begin
              element <= element + 3'd1;
              count <= next_descending ? 16'd511 : 16'd0;
            end else if (descending) begin
              count <= count - 16'd1;
            end else begin
              count <= count + 16'd1;
            end
          end
        end
        FLUSH: begin
          state <= DISABLE;
        end
        DISABLE: begin
          state <= UNBLOCK;
        end
        UNBLOCK: begin
          count <= '0;
          if (all_groups && current_group != 2'd3) begin
            current_group <= current_group + 2'd1;
            state <= BLOCK;
          end else begin
            state <= RESET;
          end
        end
        BLOCK: begin
          state <= ENABLE;
        end
        RESET: begin
          count <= count + 16'd1;
          if (count == 16'(RESET_CYCLES - 1)) begin
            state <= RELEASE;
          end
        end
        RELEASE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Run state and core control
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      core_hold <= 1'b0;
      bist_clear <= 1'b0;
      datapath_reset <= 1'b0;
      func_block <= 1'b0;
    end else begin
      bist_clear <= accept;
      if (accept) begin
        busy <= 1'b1;
        done <= 1'b0;
        core_hold <= 1'b1;
      end else if (state == RELEASE) begin
        busy <= 1'b0;
        done <= 1'b1;
        core_hold <= 1'b0;
      end
      if ((state == DRAIN && count == 16'(DRAIN_CYCLES - 1)) || state == BLOCK) begin
        func_block <= 1'b1;
      end else if (state == UNBLOCK) begin
        func_block <= 1'b0;
      end
      if (state == UNBLOCK && !(all_groups && current_group != 2'd3)) begin
        datapath_reset <= 1'b1;
      end else if (state == RESET && count == 16'(RESET_CYCLES - 1)) begin
        datapath_reset <= 1'b0;
      end
    end
  end

  // Port switch, one group at a time to stay within the power budget
  logic port_enable;
  logic port_clk;

  assign port_enable = (state == ENABLE) | (state == DISABLE) | (state == UNBLOCK);

  clock_gate u_port_gate (
    .clk(clk),
    .enable(gates_open | port_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_select <= '0;
    end else if (state == ENABLE) begin
      bist_en <= group_mask;
      bist_select <= group_mask;
    end else if (state == DISABLE) begin
      bist_en <= '0;
    end else if (state == UNBLOCK) begin
      bist_select <= '0;
    end
  end

  // Memory operations, registered towards the collars
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else if (state == MARCH) begin
      bist_men <= 1'b1;
      bist_wen <= op_write;
      bist_ren <= ~op_write;
      bist_addr <= address;
      bist_data <= op_value;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end
  end

  // Read data reaches the collar compare two cycles after the read
  logic read_delay;
  logic expect_delay;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 1'b0;
      expect_delay <= 1'b0;
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      read_delay <= bist_men & bist_ren;
      expect_delay <= bist_data;
      bist_check <= read_delay;
      bist_expect <= expect_delay;
    end
  end

  assign fail = collar_fail;

endmodule
