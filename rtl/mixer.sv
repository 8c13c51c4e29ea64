// Logistic mixer

module mixer
  import faujasite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // decision at T0
  input  logic                   decision_valid,
  input  logic [STREAM_BITS-1:0] decision_stream,
  input  logic [3:0]             decision_bitplane,
  input  logic                   decision_bit,
  input  logic                   decision_first,
  input  logic                   decision_last,
  input  logic                   decision_restart,

  // model probabilities at T2
  input  logic [15:0]            activity_probability,
  input  logic [15:0]            sign_probability,
  input  logic [15:0]            bitplane_probability,

  // mixed decision to the coder, registered at the end of T4
  output logic                   mix_valid,
  output logic [STREAM_BITS-1:0] mix_stream,
  output logic                   mix_bit,
  output logic                   mix_first,
  output logic                   mix_last,
  output logic [15:0]            mix_probability
);

  localparam int SETS = STREAMS * 4;
  localparam int SET_BITS = STREAM_BITS + 2;
  localparam logic signed [15:0] INITIAL_WEIGHT = 16'sd8192;
  localparam bit WRITE_BYPASS = STREAMS <= 4;

  // Squash table points and the rising half of their slopes
  localparam logic [15:0] SQUASH [32] = '{
    16'd255,   16'd360,   16'd508,   16'd716,   16'd1008,  16'd1417,  16'd1986,
    16'd2774,  16'd3855,  16'd5322,  16'd7282,  16'd9845,  16'd13107, 16'd17118,
    16'd21845, 16'd27146, 16'd32768, 16'd38390, 16'd43691, 16'd48418, 16'd52429,
    16'd55691, 16'd58254, 16'd60214, 16'd61681, 16'd62762, 16'd63550, 16'd64119,
    16'd64528, 16'd64820, 16'd65028, 16'd65176
  };
  localparam logic [12:0] SLOPE [16] = '{
    13'd105,  13'd148,  13'd208,  13'd292,  13'd409,  13'd569,  13'd788,  13'd1081,
    13'd1467, 13'd1960, 13'd2563, 13'd3262, 13'd4011, 13'd4727, 13'd5301, 13'd5622
  };

  // weight sets
  logic signed [15:0]     weight_q [SETS][3];
  logic [3:0]             count_q [SETS];
  logic [SETS-1:0]        set_valid_q;

  // pipeline
  logic                   t1_valid_q;
  logic [STREAM_BITS-1:0] t1_stream_q;
  logic [1:0]             t1_group_q;
  logic                   t1_bit_q;
  logic                   t1_first_q;
  logic                   t1_last_q;
  logic                   t1_restart_q;
  logic                   t2_valid_q;
  logic [STREAM_BITS-1:0] t2_stream_q;
  logic [1:0]             t2_group_q;
  logic                   t2_bit_q;
  logic                   t2_first_q;
  logic                   t2_last_q;
  logic                   t2_restart_q;
  logic                   t3_valid_q;
  logic [SET_BITS-1:0]    t3_set_q;
  logic                   t3_bit_q;
  logic                   t3_first_q;
  logic                   t3_last_q;
  logic signed [11:0]     t3_stretch_q [3];
  logic signed [15:0]     t3_weight_q [3];
  logic [3:0]             t3_count_q;
  logic                   t4_valid_q;
  logic [SET_BITS-1:0]    t4_set_q;
  logic                   t4_bit_q;
  logic                   t4_first_q;
  logic                   t4_last_q;
  logic signed [11:0]     t4_stretch_q [3];
  logic signed [15:0]     t4_dot_q;
  logic signed [15:0]     t4_weight_q [3];
  logic [3:0]             t4_count_q;
  logic                   t5_valid_q;
  logic [SET_BITS-1:0]    t5_set_q;
  logic                   t5_bit_q;
  logic                   t5_first_q;
  logic                   t5_last_q;
  logic signed [11:0]     t5_stretch_q [3];
  logic [15:0]            t5_probability_q;
  logic signed [15:0]     t5_weight_q [3];
  logic [3:0]             t5_count_q;
  logic                   t6_valid_q;
  logic [SET_BITS-1:0]    t6_set_q;
  logic signed [12:0]     t6_delta_q [3];
  logic signed [15:0]     t6_weight_q [3];
  logic [3:0]             t6_count_q;

  logic [1:0]             group;
  logic signed [11:0]     stretch [3];
  logic signed [29:0]     dot;
  logic signed [15:0]     dot_scaled;
  logic signed [27:0]     term [3];
  logic                   unused_dot_bits;
  logic signed [11:0]     mixed;
  logic [4:0]             squash_index;
  logic [6:0]             squash_fraction;
  logic [15:0]            squash_low;
  logic [3:0]             slope_index;
  logic [12:0]            squash_slope;
  logic [19:0]            squash_step;
  logic [15:0]            squashed;
  logic [15:0]            probability;
  logic [11:0]            error_magnitude;
  logic signed [12:0]     error_scaled;
  logic signed [24:0]     product [3];
  logic signed [12:0]     delta [3];
  logic signed [16:0]     updated [3];
  logic signed [15:0]     written [3];
  logic [3:0]             written_count;
  logic [SET_BITS-1:0]    t2_set;
  logic                   t2_bypass;

  // Piecewise-linear base-2 logarithm, 8 fraction bits
  function automatic logic [11:0] log_linear(input logic [15:0] value);
    logic [3:0] msb;
    logic [7:0] fraction;
    msb = '0;
    for (int b = 0; b < 16; b++) begin
      if (value[b]) begin
        msb = 4'(b);
      end
    end
    fraction = 8'((value << (4'd15 - msb)) >> 7);
    return {msb, fraction};
  endfunction

  // Stretch a probability into the logistic domain
  function automatic logic signed [11:0] stretch_of(input logic [15:0] p);
    logic [15:0]        complement;
    logic signed [12:0] difference;
    complement = 16'(17'h10000 - {1'b0, p});
    difference = $signed({1'b0, log_linear(p)}) - $signed({1'b0, log_linear(complement)});
    if (difference > 13'sd2047) begin
      return 12'sd2047;
    end
    if (difference < -13'sd2047) begin
      return -12'sd2047;
    end
    return difference[11:0];
  endfunction

  // Map the bitplane to its group
  always_comb begin
    if (decision_bitplane >= 4'd9) begin
      group = 2'd3;
    end else if (decision_bitplane >= 4'd6) begin
      group = 2'd2;
    end else if (decision_bitplane >= 4'd3) begin
      group = 2'd1;
    end else begin
      group = 2'd0;
    end
  end

  // Carry the decision to T2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid_q <= 1'b0;
      t1_stream_q <= '0;
      t1_group_q <= '0;
      t1_bit_q <= 1'b0;
      t1_first_q <= 1'b0;
      t1_last_q <= 1'b0;
      t1_restart_q <= 1'b0;
      t2_valid_q <= 1'b0;
      t2_stream_q <= '0;
      t2_group_q <= '0;
      t2_bit_q <= 1'b0;
      t2_first_q <= 1'b0;
      t2_last_q <= 1'b0;
      t2_restart_q <= 1'b0;
    end else begin
      t1_valid_q <= decision_valid;
      t1_stream_q <= decision_stream;
      t1_group_q <= group;
      t1_bit_q <= decision_bit;
      t1_first_q <= decision_first;
      t1_last_q <= decision_last;
      t1_restart_q <= decision_restart;
      t2_valid_q <= t1_valid_q;
      t2_stream_q <= t1_stream_q;
      t2_group_q <= t1_group_q;
      t2_bit_q <= t1_bit_q;
      t2_first_q <= t1_first_q;
      t2_last_q <= t1_last_q;
      t2_restart_q <= t1_restart_q;
    end
  end

  // Stretch the model probabilities at T2
  assign stretch[0] = stretch_of(activity_probability);
  assign stretch[1] = stretch_of(sign_probability);
  assign stretch[2] = stretch_of(bitplane_probability);

  // Read the weight set at T2
  // The set is read a cycle ahead of M1 to keep the wide set select off the
  // products.  With four streams a lane, the stream's previous decision
  // writes the same set in this cycle, and its new weights are taken instead.
  assign t2_set = {t2_stream_q, t2_group_q};
  assign t2_bypass = WRITE_BYPASS && t6_valid_q && t6_set_q == t2_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_valid_q <= 1'b0;
      t3_set_q <= '0;
      t3_bit_q <= 1'b0;
      t3_first_q <= 1'b0;
      t3_last_q <= 1'b0;
      t3_count_q <= '0;
      for (int i = 0; i < 3; i++) begin
        t3_stretch_q[i] <= '0;
        t3_weight_q[i] <= '0;
      end
    end else begin
      t3_valid_q <= t2_valid_q;
      t3_set_q <= t2_set;
      t3_bit_q <= t2_bit_q;
      t3_first_q <= t2_first_q;
      t3_last_q <= t2_last_q;
      for (int i = 0; i < 3; i++) begin
        t3_stretch_q[i] <= stretch[i];
      end
      if (t2_restart_q || (!t2_bypass && !set_valid_q[t2_set])) begin
        t3_count_q <= 4'd0;
        for (int i = 0; i < 3; i++) begin
          t3_weight_q[i] <= INITIAL_WEIGHT;
        end
      end else if (t2_bypass) begin
        t3_count_q <= written_count;
        for (int i = 0; i < 3; i++) begin
          t3_weight_q[i] <= written[i];
        end
      end else begin
        t3_count_q <= count_q[t2_set];
        for (int i = 0; i < 3; i++) begin
          t3_weight_q[i] <= weight_q[t2_set][i];
        end
      end
    end
  end

  // M1: form the dot product
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      term[i] = t3_weight_q[i] * t3_stretch_q[i];
    end
  end

  assign dot = 30'(term[0]) + 30'(term[1]) + 30'(term[2]);
  assign unused_dot_bits = ^dot[13:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t4_valid_q <= 1'b0;
      t4_set_q <= '0;
      t4_bit_q <= 1'b0;
      t4_first_q <= 1'b0;
      t4_last_q <= 1'b0;
      t4_dot_q <= '0;
      t4_count_q <= '0;
      for (int i = 0; i < 3; i++) begin
        t4_stretch_q[i] <= '0;
        t4_weight_q[i] <= '0;
      end
    end else begin
      t4_valid_q <= t3_valid_q;
      t4_set_q <= t3_set_q;
      t4_bit_q <= t3_bit_q;
      t4_first_q <= t3_first_q;
      t4_last_q <= t3_last_q;
      t4_dot_q <= dot[29:14];
      t4_count_q <= t3_count_q;
      for (int i = 0; i < 3; i++) begin
        t4_stretch_q[i] <= t3_stretch_q[i];
        t4_weight_q[i] <= t3_weight_q[i];
      end
    end
  end

  // M2: clamp the sum
  assign dot_scaled = t4_dot_q;

  always_comb begin
    if (dot_scaled > 16'sd2047) begin
      mixed = 12'sd2047;
    end else if (dot_scaled < -16'sd2047) begin
      mixed = -12'sd2047;
    end else begin
      mixed = dot_scaled[11:0];
    end
  end

  // Squash by interpolation between table points
  assign squash_index = {~mixed[11], mixed[10:7]};
  assign squash_fraction = mixed[6:0];
  assign squash_low = SQUASH[squash_index];

  // Fold the slope lookup
  // The table is symmetric about x = 0, so segment 31 - i has the slope of
  // segment i and half of the slopes are kept.
  assign slope_index = squash_index[4] ? ~squash_index[3:0] : squash_index[3:0];
  assign squash_slope = SLOPE[slope_index];
  assign squash_step = squash_slope * squash_fraction;
  assign squashed = squash_low + 16'(squash_step >> 7);

  // Squashed values never exceed 65280, so only the low bound applies
  assign probability = (squashed < 16'd256) ? 16'd256 : squashed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t5_valid_q <= 1'b0;
      t5_set_q <= '0;
      t5_bit_q <= 1'b0;
      t5_first_q <= 1'b0;
      t5_last_q <= 1'b0;
      t5_probability_q <= '0;
      t5_count_q <= '0;
      for (int i = 0; i < 3; i++) begin
        t5_stretch_q[i] <= '0;
        t5_weight_q[i] <= '0;
      end
    end else begin
      t5_valid_q <= t4_valid_q;
      t5_set_q <= t4_set_q;
      t5_bit_q <= t4_bit_q;
      t5_first_q <= t4_first_q;
      t5_last_q <= t4_last_q;
      t5_probability_q <= probability;
      t5_count_q <= t4_count_q;
      for (int i = 0; i < 3; i++) begin
        t5_stretch_q[i] <= t4_stretch_q[i];
        t5_weight_q[i] <= t4_weight_q[i];
      end
    end
  end

  assign mix_valid = t5_valid_q;
  assign mix_stream = t5_set_q[SET_BITS-1:2];
  assign mix_bit = t5_bit_q;
  assign mix_first = t5_first_q;
  assign mix_last = t5_last_q;
  assign mix_probability = t5_probability_q;

  // M3: error and weight deltas
  // Scale the error
  // pmix lies within 256 to 65280, so 65536 - pmix fits 16 bits and the bit
  // alone gives the sign of (d << 16) - pmix.
  assign error_magnitude = ~t5_probability_q[15:4] + 12'(t5_probability_q[3:0] == 4'd0);
  assign error_scaled = $signed({~t5_bit_q, error_magnitude});

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      product[i] = t5_stretch_q[i] * error_scaled;
      if (t5_count_q >= 4'd8) begin
        delta[i] = 13'(product[i] >>> 14);
      end else if (t5_count_q >= 4'd4) begin
        delta[i] = 13'(product[i] >>> 13);
      end else begin
        delta[i] = 13'(product[i] >>> 12);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t6_valid_q <= 1'b0;
      t6_set_q <= '0;
      t6_count_q <= '0;
      for (int i = 0; i < 3; i++) begin
        t6_delta_q[i] <= '0;
        t6_weight_q[i] <= '0;
      end
    end else begin
      t6_valid_q <= t5_valid_q;
      t6_set_q <= t5_set_q;
      t6_count_q <= t5_count_q;
      for (int i = 0; i < 3; i++) begin
        t6_delta_q[i] <= delta[i];
        t6_weight_q[i] <= t5_weight_q[i];
      end
    end
  end

  // M4: clamp the new weights
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      updated[i] = 17'(t6_weight_q[i]) + 17'(t6_delta_q[i]);
      if (updated[i] > 17'sd32767) begin
        written[i] = 16'sh7fff;
      end else if (updated[i] < -17'sd32768) begin
        written[i] = 16'sh8000;
      end else begin
        written[i] = updated[i][15:0];
      end
    end
  end

  assign written_count = (t6_count_q == 4'd15) ? 4'd15 : t6_count_q + 4'd1;

  // Write the set back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        for (int i = 0; i < 3; i++) begin
          weight_q[s][i] <= '0;
        end
        count_q[s] <= '0;
      end
    end else if (t6_valid_q) begin
      for (int i = 0; i < 3; i++) begin
        weight_q[t6_set_q][i] <= written[i];
      end
      count_q[t6_set_q] <= written_count;
    end
  end

  // Keep the set valid bits
  // A restart clears its stream's four sets at T2.  The previous decision of
  // the stream writes back at its T6, no later than this cycle, and the clear
  // is placed after the write to win when both fall in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid_q <= '0;
    end else begin
      if (t6_valid_q) begin
        set_valid_q[t6_set_q] <= 1'b1;
      end
      if (t2_valid_q && t2_restart_q) begin
        set_valid_q[{t2_stream_q, 2'b00} +: 4] <= 4'b0000;
      end
    end
  end

  // Check that no set is read while its write-back is pending
  // Only the read at T2 has a bypass, so M1 to M3 must never hold the set in M4.
  // verilator lint_off SYNCASYNCNET
  no_set_in_flight: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !t6_valid_q || (!(!WRITE_BYPASS && t2_valid_q && t2_set == t6_set_q)
                    && !(t3_valid_q && t3_set_q == t6_set_q)
                    && !(t4_valid_q && t4_set_q == t6_set_q)
                    && !(t5_valid_q && t5_set_q == t6_set_q)))
    else $error("mixer: set %0d read before its write-back", t6_set_q);

  probabilities_nonzero: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !t2_valid_q || (activity_probability != 16'd0 && sign_probability != 16'd0
                    && bitplane_probability != 16'd0))
    else $error("mixer: zero probability at T2");
  // verilator lint_on SYNCASYNCNET

endmodule
