// Lane predictor

module predictor
  import faujasite_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // line control
  input  logic                          line_start,
  input  logic [1:0]                    line_row,
  input  logic [STREAMS-1:0]            line_fresh,
  output logic                          line_busy,

  // line buffer
  output logic                          read_valid,
  output logic [STREAM_BITS+6:0]        read_address,
  input  logic [63:0]                   read_data,
  input  logic                          read_data_valid,
  output logic                          wb_valid,
  output logic [STREAM_BITS+6:0]        wb_address,
  output logic [1:0]                    wb_row,
  output logic [3:0]                    wb_bits,

  // pixel records, head of each stream's queue
  output logic [STREAMS-1:0]            record_valid,
  output logic [STREAMS-1:0]            record_full,
  output logic [STREAMS-1:0][11:0]      record_z,
  output logic [STREAMS-1:0][2:0]       record_ctx_act,
  output logic [STREAMS-1:0][2:0]       record_ctx_sign,
  output logic [STREAMS-1:0]            record_first,
  output logic [STREAMS-1:0]            record_last,
  output logic [STREAMS-1:0]            record_restart,
  input  logic                          record_pop
);

  // A step every 10 cycles keeps the line buffer accesses at 2 in 10, so a
  // 128-pixel burst leaves at most 27 pixels in the 32-pixel queue. With two
  // lanes the next burst is 128 cycles away, which drains the queue again.
  // A line of 129 rounds then takes 10 x 129 cycles per stream, against the
  // sequencer's 12 x 128.
  localparam int STEP_CYCLES = 10;
  localparam int RECORD_DEPTH = 2;
  localparam int STREAM_INDEX_BITS = $clog2(STREAMS);

  typedef struct packed {
    logic [11:0] x;
    logic [11:0] n;
    logic [11:0] nn;
    logic [11:0] nw;
    logic [11:0] w;
    logic [11:0] ww;
    logic [3:0]  n_bits;
    logic [3:0]  w_bits;
  } window_t;

  typedef struct packed {
    logic [11:0] z;
    logic [2:0]  ctx_act;
    logic [2:0]  ctx_sign;
    logic        first;
    logic        last;
    logic        restart;
  } record_t;

  // line state
  logic                           busy_q;
  logic [1:0]                     row_q;
  logic [STREAMS-1:0]             fresh_q;
  logic [STREAMS-1:0][1:0]        rows_above_q;

  // step launch
  logic                           launching_q;
  logic [STREAM_INDEX_BITS-1:0]   next_stream_q;
  logic [6:0]                     next_column_q;
  logic                           next_prologue_q;
  logic [3:0]                     timer_q;
  logic                           launch;
  logic                           needs_read;
  logic [STREAM_INDEX_BITS-1:0]   step_stream_q;
  logic [6:0]                     step_column_q;
  logic                           step_prologue_q;
  logic                           step_read_q;
  logic                           step_final_q;
  logic [1:0]                     step_rows_above_q;
  logic                           step_fresh_q;
  logic                           step_first_q;
  logic                           step_second_q;
  logic                           step_last_q;
  logic [8:0]                     pipe_q;

  // windows and the column read ahead
  window_t                        window_q [STREAMS];
  window_t                        head;
  window_t                        window_next;
  logic [11:0]                    column_x_q;
  logic [11:0]                    column_n_q;
  logic [3:0]                     column_n_bits_q;
  logic [11:0]                    column_nn_q;
  logic [1:0]                     row_above;
  logic [1:0]                     row_above_2;

  // stage 1
  logic                           first_column;
  logic                           second_column;
  logic                           last_column;
  logic [1:0]                     rows_above;
  logic [11:0]                    w_raw;
  logic [3:0]                     w_bits_raw;
  logic [11:0]                    n;
  logic [11:0]                    nw;
  logic [11:0]                    ne;
  logic [11:0]                    nn;
  logic [11:0]                    nne;
  logic [11:0]                    w;
  logic [11:0]                    ww;
  logic [3:0]                     n_bits;
  logic                           ne_sign;
  logic [3:0]                     w_bits;
  logic [11:0]                    s1_w_ww_q;
  logic [11:0]                    s1_n_nw_q;
  logic [11:0]                    s1_n_ne_q;
  logic [11:0]                    s1_w_nw_q;
  logic [11:0]                    s1_n_nn_q;
  logic [11:0]                    s1_ne_nne_q;
  logic [12:0]                    s1_w_plus_n_q;
  logic signed [12:0]             s1_ne_minus_nw_q;
  logic [11:0]                    s1_x_q;
  logic [11:0]                    s1_w_q;
  logic [11:0]                    s1_n_q;
  logic [3:0]                     s1_class_sum_q;
  logic [2:0]                     s1_ctx_sign_q;

  // stage 2
  logic [13:0]                    dh;
  logic [13:0]                    dv;
  logic signed [15:0]             u;
  logic [13:0]                    s2_dh_q;
  logic [13:0]                    s2_dv_q;
  logic signed [15:0]             s2_u_q;
  logic [11:0]                    s2_x_q;
  logic [11:0]                    s2_w_q;
  logic [11:0]                    s2_n_q;
  logic [3:0]                     s2_class_sum_q;
  logic [2:0]                     s2_ctx_sign_q;

  // stage 3
  logic signed [14:0]             gradient;
  logic                           s3_w_strong_q;
  logic                           s3_n_strong_q;
  logic                           s3_w_half_q;
  logic                           s3_w_quarter_q;
  logic                           s3_n_half_q;
  logic                           s3_n_quarter_q;
  logic signed [17:0]             w16;
  logic signed [17:0]             n16;
  logic signed [17:0]             half_t16;
  // Bits 2:0 of the candidates lie below the rounding bit and are never read.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [17:0]             t16;
  logic signed [17:0]             half_w;
  logic signed [17:0]             quarter_w;
  logic signed [17:0]             half_n;
  logic signed [17:0]             quarter_n;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:3]             s3_w16_q;
  logic signed [17:3]             s3_n16_q;
  logic signed [17:3]             s3_t16_q;
  logic signed [17:3]             s3_half_w_q;
  logic signed [17:3]             s3_quarter_w_q;
  logic signed [17:3]             s3_half_n_q;
  logic signed [17:3]             s3_quarter_n_q;
  logic [14:0]                    s3_activity_q;
  logic [11:0]                    s3_x_q;
  logic [3:0]                     s3_class_sum_q;
  logic [2:0]                     s3_ctx_sign_q;

  // stage 4
  logic signed [17:3]             p16;
  logic [3:0]                     activity_length;
  logic [3:0]                     activity_half;
  logic [2:0]                     ctx_act;
  logic [11:0]                    s4_operand_q;
  logic                           s4_carry_q;
  logic [11:0]                    s4_x_q;
  logic [2:0]                     s4_ctx_act_q;
  logic [2:0]                     s4_ctx_sign_q;

  // stage 5
  logic [11:0]                    coarse;
  logic                           round_up;
  logic                           clamp_low;
  logic                           clamp_high;
  logic [11:0]                    operand;
  logic                           carry;
  logic [11:0]                    residual;
  logic [11:0]                    z;
  logic [11:0]                    s5_z_q;
  logic [2:0]                     s5_ctx_act_q;
  logic [2:0]                     s5_ctx_sign_q;

  // result
  logic [3:0]                     z_length;
  logic [2:0]                     z_class;
  logic [3:0]                     result_bits;
  record_t                        result;

  // record queues
  record_t                        queue_q [STREAMS][RECORD_DEPTH];
  logic [STREAMS-1:0][1:0]        count_q;
  logic [STREAMS-1:0]             push;
  logic [STREAMS-1:0]             pop;

  function automatic logic [3:0] bit_length(input logic [14:0] value);
    bit_length = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  function automatic logic [11:0] distance(input logic [11:0] a, input logic [11:0] b);
    distance = (a >= b) ? a - b : b - a;
  endfunction

  // Start a line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      row_q <= '0;
      fresh_q <= '0;
      rows_above_q <= '0;
    end else begin
      if (line_start) begin
        busy_q <= 1'b1;
        row_q <= line_row;
        fresh_q <= line_fresh;
        for (int s = 0; s < STREAMS; s++) begin
          if (line_fresh[s]) begin
            rows_above_q[s] <= 2'd0;
          end else if (rows_above_q[s] != 2'd2) begin
            rows_above_q[s] <= rows_above_q[s] + 2'd1;
          end
        end
      end else if (pipe_q[8] && step_final_q) begin
        busy_q <= 1'b0;
      end
    end
  end

  assign line_busy = busy_q;

  // Launch one step every STEP_CYCLES while its stream has room for a record
  assign launch = launching_q && timer_q == 4'd0 &&
                  (next_prologue_q || count_q[next_stream_q] < 2'(RECORD_DEPTH));
  assign needs_read = next_prologue_q || next_column_q != 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launching_q <= 1'b0;
      next_stream_q <= '0;
      next_column_q <= '0;
      next_prologue_q <= 1'b0;
      timer_q <= '0;
      step_stream_q <= '0;
      step_column_q <= '0;
      step_prologue_q <= 1'b0;
      step_read_q <= 1'b0;
      step_final_q <= 1'b0;
      step_rows_above_q <= '0;
      step_fresh_q <= 1'b0;
      step_first_q <= 1'b0;
      step_second_q <= 1'b0;
      step_last_q <= 1'b0;
      pipe_q <= '0;
      read_valid <= 1'b0;
      read_address <= '0;
    end else begin
      pipe_q <= {pipe_q[7:0], launch};
      read_valid <= launch & needs_read;
      if (timer_q != 4'd0) begin
        timer_q <= timer_q - 4'd1;
      end
      if (line_start) begin
        launching_q <= 1'b1;
        next_stream_q <= '0;
        next_column_q <= '0;
        next_prologue_q <= 1'b1;
      end else if (launch) begin
        timer_q <= 4'(STEP_CYCLES - 1);
        step_stream_q <= next_stream_q;
        step_column_q <= next_column_q;
        step_prologue_q <= next_prologue_q;
        step_read_q <= needs_read;
        step_final_q <= ~next_prologue_q && next_column_q == 7'd127 && next_stream_q == STREAM_INDEX_BITS'(STREAMS - 1);
        step_rows_above_q <= rows_above_q[next_stream_q];
        step_fresh_q <= fresh_q[next_stream_q];
        step_first_q <= next_column_q == 7'd0;
        step_second_q <= next_column_q == 7'd1;
        step_last_q <= next_column_q == 7'd127;
        read_address <= {next_stream_q, next_prologue_q ? 7'd0 : next_column_q + 7'd1};
        next_stream_q <= next_stream_q + 1'b1;
        if (next_stream_q == STREAM_INDEX_BITS'(STREAMS - 1)) begin
          next_prologue_q <= 1'b0;
          if (!next_prologue_q) begin
            next_column_q <= next_column_q + 7'd1;
          end
          if (!next_prologue_q && next_column_q == 7'd127) begin
            launching_q <= 1'b0;
          end
        end
      end
    end
  end

  // Capture column c+1 of the three rows
  assign row_above = row_q - 2'd1;
  assign row_above_2 = row_q - 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_x_q <= '0;
      column_n_q <= '0;
      column_n_bits_q <= '0;
      column_nn_q <= '0;
    end else if (pipe_q[2] && step_read_q) begin
      column_x_q <= read_data[16 * row_q +: 12];
      column_n_q <= read_data[16 * row_above +: 12];
      column_n_bits_q <= read_data[16 * row_above + 12 +: 4];
      column_nn_q <= read_data[16 * row_above_2 +: 12];
    end
  end

  // Substitute missing neighbours
  // The stream's row count and the column flags are registered at launch, to
  // keep the stream select out of stage 1. They hold for the whole line.
  assign head = window_q[0];
  assign first_column = step_first_q;
  assign second_column = step_second_q;
  assign last_column = step_last_q;
  assign rows_above = step_rows_above_q;

  always_comb begin
    w_raw = first_column ? 12'd0 : head.w;
    w_bits_raw = first_column ? 4'd0 : head.w_bits;
    n = (rows_above == 2'd0) ? w_raw : head.n;
    n_bits = (rows_above == 2'd0) ? w_bits_raw : head.n_bits;
    nw = head.nw;
    ne = column_n_q;
    ne_sign = column_n_bits_q[0];
    nn = head.nn;
    nne = column_nn_q;
    if (rows_above == 2'd0) begin
      nw = w_raw;
      ne = w_raw;
      ne_sign = w_bits_raw[0];
      nne = w_raw;
    end
    if (rows_above != 2'd2) begin
      nn = n;
      nne = ne;
    end
    w = head.w;
    ww = head.ww;
    w_bits = head.w_bits;
    if (first_column) begin
      w = n;
      w_bits = n_bits;
      ww = n;
      nw = n;
    end
    if (second_column) begin
      ww = w;
    end
    if (last_column) begin
      ne = n;
      ne_sign = n_bits[0];
      nne = nn;
    end
  end

  // Stage 1: distances between neighbours
  always_ff @(posedge clk) begin
    if (pipe_q[3]) begin
      s1_w_ww_q <= distance(w, ww);
      s1_n_nw_q <= distance(n, nw);
      s1_n_ne_q <= distance(n, ne);
      s1_w_nw_q <= distance(w, nw);
      s1_n_nn_q <= distance(n, nn);
      s1_ne_nne_q <= distance(ne, nne);
      s1_w_plus_n_q <= 13'(w) + 13'(n);
      s1_ne_minus_nw_q <= 13'(ne) - 13'(nw);
      s1_x_q <= head.x;
      s1_w_q <= w;
      s1_n_q <= n;
      s1_class_sum_q <= 4'(w_bits[3:1]) + 4'(n_bits[3:1]);
      s1_ctx_sign_q <= {w_bits[0], n_bits[0], ne_sign};
    end
  end

  // Stage 2: gradients
  assign dh = 14'(s1_w_ww_q) + 14'(s1_n_nw_q) + 14'(s1_n_ne_q);
  assign dv = 14'(s1_w_nw_q) + 14'(s1_n_nn_q) + 14'(s1_ne_nne_q);
  assign u = signed'({3'b000, s1_w_plus_n_q}) * 16'sd2 + 16'(s1_ne_minus_nw_q);

  always_ff @(posedge clk) begin
    if (pipe_q[4]) begin
      s2_dh_q <= dh;
      s2_dv_q <= dv;
      s2_u_q <= u;
      s2_x_q <= s1_x_q;
      s2_w_q <= s1_w_q;
      s2_n_q <= s1_n_q;
      s2_class_sum_q <= s1_class_sum_q;
      s2_ctx_sign_q <= s1_ctx_sign_q;
    end
  end

  // Stage 3: compare the gradients and form the candidates, in sixteenths
  // The candidates are registered apart, so that synthesis cannot share one
  // adder between them behind the gradient select.
  assign gradient = signed'({1'b0, s2_dv_q}) - signed'({1'b0, s2_dh_q});
  assign w16 = signed'({2'b00, s2_w_q, 4'b0000});
  assign n16 = signed'({2'b00, s2_n_q, 4'b0000});
  assign t16 = 18'(s2_u_q) * 18'sd4;
  assign half_t16 = 18'(s2_u_q) * 18'sd2;
  assign half_w = half_t16 + (w16 >>> 1);
  assign quarter_w = half_t16 + 18'(s2_u_q) + (w16 >>> 2);
  assign half_n = half_t16 + (n16 >>> 1);
  assign quarter_n = half_t16 + 18'(s2_u_q) + (n16 >>> 2);

  always_ff @(posedge clk) begin
    if (pipe_q[5]) begin
      s3_w_strong_q <= gradient > 15'sd80;
      s3_n_strong_q <= gradient < -15'sd80;
      s3_w_half_q <= gradient > 15'sd32;
      s3_w_quarter_q <= gradient > 15'sd8;
      s3_n_half_q <= gradient < -15'sd32;
      s3_n_quarter_q <= gradient < -15'sd8;
      s3_w16_q <= w16[17:3];
      s3_n16_q <= n16[17:3];
      s3_t16_q <= t16[17:3];
      s3_half_w_q <= half_w[17:3];
      s3_quarter_w_q <= quarter_w[17:3];
      s3_half_n_q <= half_n[17:3];
      s3_quarter_n_q <= quarter_n[17:3];
      s3_activity_q <= 15'(s2_dh_q) + 15'(s2_dv_q);
      s3_x_q <= s2_x_q;
      s3_class_sum_q <= s2_class_sum_q;
      s3_ctx_sign_q <= s2_ctx_sign_q;
    end
  end

  // Stage 4: select the prediction and form the activity context
  always_comb begin
    if (s3_w_strong_q) begin
      p16 = s3_w16_q;
    end else if (s3_n_strong_q) begin
      p16 = s3_n16_q;
    end else if (s3_w_half_q) begin
      p16 = s3_half_w_q;
    end else if (s3_w_quarter_q) begin
      p16 = s3_quarter_w_q;
    end else if (s3_n_half_q) begin
      p16 = s3_half_n_q;
    end else if (s3_n_quarter_q) begin
      p16 = s3_quarter_n_q;
    end else begin
      p16 = s3_t16_q;
    end
  end

  assign activity_length = bit_length(s3_activity_q);
  assign activity_half = 4'((5'(activity_length) + 5'(s3_class_sum_q)) >> 1);
  assign ctx_act = activity_half[3] ? 3'd7 : activity_half[2:0];

  // Prepare the residual add of stage 5
  // The residual is x plus the complement of the rounded prediction. A clamp
  // turns the operand to 0 with a carry of 0 (low) or 1 (high), so that stage 5
  // holds one adder with no select in front of it.
  assign coarse = p16[15:4];
  assign round_up = p16[3];
  assign clamp_low = p16[17] && !(p16[17:4] == -14'sd1 && round_up);
  assign clamp_high = !p16[17] && (p16[16] || (coarse == 12'hFFF && round_up));

  always_comb begin
    if (clamp_low) begin
      operand = 12'd0;
      carry = 1'b0;
    end else if (clamp_high) begin
      operand = 12'd0;
      carry = 1'b1;
    end else begin
      operand = ~coarse;
      carry = ~round_up;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe_q[6]) begin
      s4_operand_q <= operand;
      s4_carry_q <= carry;
      s4_x_q <= s3_x_q;
      s4_ctx_act_q <= ctx_act;
      s4_ctx_sign_q <= s3_ctx_sign_q;
    end
  end

  // Stage 5: residual and zigzag map
  assign residual = s4_x_q + s4_operand_q + {11'd0, s4_carry_q};

  assign z = {residual[10:0], 1'b0} ^ {12{residual[11]}};

  always_ff @(posedge clk) begin
    if (pipe_q[7]) begin
      s5_z_q <= z;
      s5_ctx_act_q <= s4_ctx_act_q;
      s5_ctx_sign_q <= s4_ctx_sign_q;
    end
  end

  // Class and sign of the residual
  assign z_length = bit_length({3'b000, s5_z_q});
  assign z_class = 3'(z_length >> 1);
  assign result_bits = {z_class, s5_z_q[0]};
  assign result = '{
    z: s5_z_q,
    ctx_act: s5_ctx_act_q,
    ctx_sign: s5_ctx_sign_q,
    first: first_column,
    last: last_column,
    restart: step_fresh_q & first_column
  };

  // Write the class and sign back into the row slot
  // The write-back leaves in the cycle before the next step's column read at
  // the earliest, so the pipeline has no room for another stage.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_address <= '0;
      wb_row <= '0;
      wb_bits <= '0;
    end else begin
      wb_valid <= pipe_q[8] & ~step_prologue_q;
      wb_address <= {step_stream_q, step_column_q};
      wb_row <= row_q;
      wb_bits <= result_bits;
    end
  end

  // Rotate the stream windows after every step
  always_comb begin
    window_next.x = column_x_q;
    window_next.n = column_n_q;
    window_next.nn = column_nn_q;
    window_next.n_bits = column_n_bits_q;
    window_next.nw = head.n;
    window_next.w = head.x;
    window_next.ww = head.w;
    window_next.w_bits = result_bits;
    if (step_prologue_q) begin
      window_next.nw = '0;
      window_next.w = '0;
      window_next.ww = '0;
      window_next.w_bits = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        window_q[s] <= '0;
      end
    end else if (pipe_q[8]) begin
      for (int s = 0; s < STREAMS - 1; s++) begin
        window_q[s] <= window_q[s + 1];
      end
      window_q[STREAMS - 1] <= window_next;
    end
  end

  // Queue the records per stream
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      push[s] = pipe_q[8] && !step_prologue_q && step_stream_q == STREAM_INDEX_BITS'(s);
      pop[s] = record_pop && count_q[s] != 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        count_q[s] <= count_q[s] + 2'(push[s]) - 2'(pop[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (pop[s]) begin
        queue_q[s][0] <= queue_q[s][1];
      end
      if (push[s]) begin
        queue_q[s][1'(count_q[s] - 2'(pop[s]))] <= result;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      record_valid[s] = (count_q[s] != 2'd0);
      record_full[s] = (count_q[s] == 2'(RECORD_DEPTH));
      record_z[s] = queue_q[s][0].z;
      record_ctx_act[s] = queue_q[s][0].ctx_act;
      record_ctx_sign[s] = queue_q[s][0].ctx_sign;
      record_first[s] = queue_q[s][0].first;
      record_last[s] = queue_q[s][0].last;
      record_restart[s] = queue_q[s][0].restart;
    end
  end

  // Check the step timing
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pipe_q[2] && step_read_q && !read_data_valid))
    else $error("column read returned late");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(line_start && busy_q))
    else $error("line started while the predictor was busy");
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_valid && wb_valid))
    else $error("read and write-back in one cycle");
  // verilator lint_on SYNCASYNCNET

endmodule
