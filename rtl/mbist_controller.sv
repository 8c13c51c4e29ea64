// Memory BIST controller

module mbist_controller #(
  parameter int MACROS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  // register block
  input  logic              bist_start,
  output logic              bist_running,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [MACROS-1:0] bist_map,

  // distributor and model tables
  output logic              bist_clear_valid,

  // broadcast bus to the collars
  output logic              bist_guard,
  output logic              bist_active,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic              bist_port_b,
  output logic [8:0]        bist_address,
  output logic              bist_data,
  output logic              bist_compare,
  output logic              bist_expect,
  output logic              bist_clear,
  input  logic [MACROS-1:0] bist_fail_flags
);

  typedef enum logic [2:0] {
    IDLE,
    GUARD,
    CLEAR,
    MARCH,
    GAP,
    DRAIN,
    FINISH,
    RELEASE
  } state_t;

  state_t      state_q;
  logic [2:0]  element_q;
  logic [8:0]  step_q;
  logic        second_q;
  logic [1:0]  wait_q;
  logic        compare_delay_q;
  logic        expect_delay_q;

  logic        single_op;
  logic        descending;
  logic        op_write;
  logic        op_data;
  logic        last_op;
  logic        last_step;
  logic        last_element;

  // decode the March C- element
  assign single_op = (element_q == 3'd0) || (element_q == 3'd5);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_write = (element_q == 3'd0) || (!single_op && second_q);
  assign op_data = ((element_q == 3'd1) || (element_q == 3'd3)) ? second_q :
                   ((element_q == 3'd2) || (element_q == 3'd4)) ? !second_q : 1'b0;
  assign last_op = single_op || second_q;
  assign last_step = &step_q;
  assign last_element = (element_q == 3'd5);

  // sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      element_q <= '0;
      step_q <= '0;
      second_q <= 1'b0;
      wait_q <= '0;
      bist_port_b <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (bist_start) begin
            state_q <= GUARD;
          end
        end

        GUARD: begin
          state_q <= CLEAR;
          element_q <= '0;
          step_q <= '0;
          second_q <= 1'b0;
          bist_port_b <= 1'b0;
        end

        CLEAR: begin
          state_q <= MARCH;
        end

        MARCH: begin
          second_q <= !last_op && !second_q;
          if (last_op) begin
            step_q <= step_q + 9'd1;
          end
          if (last_op && last_step) begin
            element_q <= last_element ? 3'd0 : element_q + 3'd1;
          end
          if (last_op && last_step && last_element) begin
            state_q <= bist_port_b ? DRAIN : GAP;
            wait_q <= '0;
          end
        end

        // Hold the port select until the last port A read has been captured and compared.
        GAP: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd2) begin
            state_q <= MARCH;
            bist_port_b <= 1'b1;
          end
        end

        DRAIN: begin
          wait_q <= wait_q + 2'd1;
          if (wait_q == 2'd3) begin
            state_q <= FINISH;
          end
        end

        FINISH: begin
          state_q <= RELEASE;
        end

        default: begin
          state_q <= IDLE;
          bist_port_b <= 1'b0;
        end
      endcase
    end
  end

  // register the macro bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_address <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_men <= (state_q == MARCH);
      bist_wen <= (state_q == MARCH) && op_write;
      bist_ren <= (state_q == MARCH) && !op_write;
      bist_address <= descending ? ~step_q : step_q;
      bist_data <= op_data;
    end
  end

  // Delay compare and expect by two cycles, since the collar compares the read word one cycle after the macro edge that read it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay_q <= 1'b0;
      expect_delay_q <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      compare_delay_q <= bist_ren;
      expect_delay_q <= bist_data;
      bist_compare <= compare_delay_q;
      bist_expect <= expect_delay_q;
    end
  end

  // drive guard, enable and clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_guard <= 1'b0;
      bist_active <= 1'b0;
      bist_clear <= 1'b0;
      bist_running <= 1'b0;
      bist_clear_valid <= 1'b0;
    end else begin
      bist_guard <= ((state_q != IDLE) && (state_q != RELEASE)) || (bist_start && (state_q == IDLE));
      bist_active <= (state_q == GUARD) || (state_q == CLEAR) || (state_q == MARCH) ||
                     (state_q == GAP) || (state_q == DRAIN);
      bist_clear <= (state_q == GUARD);
      bist_running <= (state_q != IDLE) || bist_start;
      bist_clear_valid <= (state_q == FINISH);
    end
  end

  // keep the result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_map <= '0;
    end else if (state_q == GUARD) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_map <= '0;
    end else if (state_q == FINISH) begin
      bist_done <= 1'b1;
      bist_fail <= |bist_fail_flags;
      bist_map <= bist_fail_flags;
    end
  end

endmodule
