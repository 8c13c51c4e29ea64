// Coder miter for mutant 31

module coder_miter
  import faujasite_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mix_valid,
  input  logic [STREAM_BITS-1:0] mix_stream,
  input  logic                   mix_bit,
  input  logic                   mix_first,
  input  logic                   mix_last,
  input  logic [15:0]            mix_probability
);

  localparam int DEPTH = 2 * STREAMS;

  // outputs of both copies
  logic                         original_start_valid;
  logic                         mutant_start_valid;
  logic [STREAM_BITS-1:0]       original_start_stream;
  logic [STREAM_BITS-1:0]       mutant_start_stream;
  logic [1:0]                   original_byte_valid;
  logic [1:0]                   mutant_byte_valid;
  logic [1:0][STREAM_BITS-1:0]  original_byte_stream;
  logic [1:0][STREAM_BITS-1:0]  mutant_byte_stream;
  logic [1:0][7:0]              original_byte_first;
  logic [1:0][7:0]              mutant_byte_first;
  logic [1:0][7:0]              original_byte_run;
  logic [1:0][7:0]              mutant_byte_run;
  logic [1:0][11:0]             original_run_count;
  logic [1:0][11:0]             mutant_run_count;
  logic                         original_end_valid;
  logic                         mutant_end_valid;
  logic [STREAM_BITS-1:0]       original_end_stream;
  logic [STREAM_BITS-1:0]       mutant_end_stream;
  logic                         original_idle;
  logic                         mutant_idle;

  arithmetic_coder u_original (
    .clk(clk),
    .rst_n(rst_n),
    .mix_valid(mix_valid),
    .mix_stream(mix_stream),
    .mix_bit(mix_bit),
    .mix_first(mix_first),
    .mix_last(mix_last),
    .mix_probability(mix_probability),
    .segment_start_valid(original_start_valid),
    .segment_start_stream(original_start_stream),
    .byte_valid(original_byte_valid),
    .byte_stream(original_byte_stream),
    .byte_first(original_byte_first),
    .byte_run(original_byte_run),
    .byte_run_count(original_run_count),
    .segment_end_valid(original_end_valid),
    .segment_end_stream(original_end_stream),
    .idle(original_idle)
  );

  arithmetic_coder_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .mix_valid(mix_valid),
    .mix_stream(mix_stream),
    .mix_bit(mix_bit),
    .mix_first(mix_first),
    .mix_last(mix_last),
    .mix_probability(mix_probability),
    .segment_start_valid(mutant_start_valid),
    .segment_start_stream(mutant_start_stream),
    .byte_valid(mutant_byte_valid),
    .byte_stream(mutant_byte_stream),
    .byte_first(mutant_byte_first),
    .byte_run(mutant_byte_run),
    .byte_run_count(mutant_run_count),
    .segment_end_valid(mutant_end_valid),
    .segment_end_stream(mutant_end_stream),
    .idle(mutant_idle)
  );

  // Start in reset
  // Nothing is defined before the first reset, so the first cycle has rst_n
  // low. The reset stays free after it.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
  end

  // Constrain the decisions as the lane gives them
  // The rule is proved on the lane by lane_first.sby.
`ifndef NO_FIRST_RULE
  first_rule #(
    .ASSUME(1'b1)
  ) u_rule (
    .clk(clk),
    .rst_n(rst_n),
    .mix_valid(mix_valid),
    .mix_stream(mix_stream),
    .mix_first(mix_first)
  );
`endif

  // Compare the outputs
  always_comb begin
    same_start: assert (original_start_valid == mutant_start_valid && original_start_stream == mutant_start_stream);
    same_bytes: assert (original_byte_valid == mutant_byte_valid && original_byte_stream == mutant_byte_stream
                        && original_byte_first == mutant_byte_first && original_byte_run == mutant_byte_run
                        && original_run_count == mutant_run_count);
    same_end: assert (original_end_valid == mutant_end_valid && original_end_stream == mutant_end_stream);
    same_idle: assert (original_idle == mutant_idle);
  end

  // Share the bound rows
  // The script feeds the mutant's C2 bound registers from these copies of the
  // original's rows, so that the solver meets one carry-save tree and not two.
  // The rows depend on c1_range and mix_probability alone, so the cut is exact
  // in every cycle in which same_tree_input holds.
  logic [30:0] original_bound_sum;
  logic [31:7] original_bound_carry;

  assign original_bound_sum = u_original.rows[6][0][30:0];
  assign original_bound_carry = u_original.rows[6][1][31:7];

  always_comb begin
    same_tree_input: assert (u_original.c1_range == u_mutant.c1_range);
  end

  // The bad case drops the rule and keeps only the output comparison, so that
  // its trace ends at a port.
`ifndef NO_FIRST_RULE
  // Track the streams whose pending count was written since reset
  logic [STREAMS-1:0] written_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= '0;
    end else if (u_original.c4_valid_q) begin
      written_q[u_original.c4_stream_q] <= 1'b1;
    end
  end

  // Strengthen the induction: every other register pair is equal
  always_comb begin
    same_c2: assert (u_original.c2_valid_q == u_mutant.c2_valid_q
                     && u_original.c2_stream_q == u_mutant.c2_stream_q
                     && u_original.c2_bit_q == u_mutant.c2_bit_q
                     && u_original.c2_first_q == u_mutant.c2_first_q
                     && u_original.c2_last_q == u_mutant.c2_last_q
                     && u_original.c2_bound_sum_q == u_mutant.c2_bound_sum_q
                     && u_original.c2_bound_carry_q == u_mutant.c2_bound_carry_q
                     && u_original.c2_low_q == u_mutant.c2_low_q
                     && u_original.c2_range_q == u_mutant.c2_range_q);
    same_c3: assert (u_original.c3_valid_q == u_mutant.c3_valid_q
                     && u_original.c3_stream_q == u_mutant.c3_stream_q
                     && u_original.c3_first_q == u_mutant.c3_first_q
                     && u_original.c3_last_q == u_mutant.c3_last_q
                     && u_original.c3_low_q == u_mutant.c3_low_q
                     && u_original.c3_range_q == u_mutant.c3_range_q);
    same_c4: assert (u_original.c4_valid_q == u_mutant.c4_valid_q
                     && u_original.c4_stream_q == u_mutant.c4_stream_q
                     && u_original.c4_first_q == u_mutant.c4_first_q
                     && u_original.c4_last_q == u_mutant.c4_last_q
                     && u_original.c4_low_q == u_mutant.c4_low_q
                     && u_original.c4_range_q == u_mutant.c4_range_q
                     && u_original.c4_cache_q == u_mutant.c4_cache_q
                     && u_original.c4_emit_q == u_mutant.c4_emit_q
                     && u_original.c4_first_byte_q == u_mutant.c4_first_byte_q
                     && u_original.c4_carry_q == u_mutant.c4_carry_q);
    same_queue_control: assert (u_original.read_pointer_q == u_mutant.read_pointer_q
                                && u_original.second_pointer_q == u_mutant.second_pointer_q
                                && u_original.write_pointer_q == u_mutant.write_pointer_q
                                && u_original.occupancy_q == u_mutant.occupancy_q
                                && u_original.flush_phase_q == u_mutant.flush_phase_q);
  end

  // The count and pending copy of C4 are computed in every cycle and differ
  // while C4 holds no decision.
  always_comb begin
    same_c4_count: assert (!u_original.c4_valid_q
                           || (u_original.c4_pending_q == u_mutant.c4_pending_q
                               && u_original.c4_count_q == u_mutant.c4_count_q));
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_comb begin
      same_entry: assert (u_original.queue_q[e] == u_mutant.queue_q[e]);
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always_comb begin
      same_state: assert (u_original.low_q[s] == u_mutant.low_q[s]
                          && u_original.range_q[s] == u_mutant.range_q[s]
                          && u_original.cache_q[s] == u_mutant.cache_q[s]);
      same_flush: assert (u_original.flush_first_q[s] == u_mutant.flush_first_q[s]
                          && u_original.flush_carry_q[s] == u_mutant.flush_carry_q[s]
                          && u_original.flush_count_q[s] == u_mutant.flush_count_q[s]
                          && u_original.flush_bytes_q[s] == u_mutant.flush_bytes_q[s]);
      same_pending: assert (!written_q[s] || u_original.pending_q[s] == u_mutant.pending_q[s]);
    end
  end

  // Relate the rule's flags to the writes
  // A stream's decision with first reaches the write-back three cycles after
  // the rule marks it opened, and two after it marks it settled.
  for (genvar s = 0; s < STREAMS; s++) begin : g_flag
    logic first_in_c2;
    logic first_in_c3;
    logic first_in_c4;

    assign first_in_c2 = u_original.c2_valid_q && u_original.c2_first_q && u_original.c2_stream_q == STREAM_BITS'(s);
    assign first_in_c3 = u_original.c3_valid_q && u_original.c3_first_q && u_original.c3_stream_q == STREAM_BITS'(s);
    assign first_in_c4 = u_original.c4_valid_q && u_original.c4_first_q && u_original.c4_stream_q == STREAM_BITS'(s);

    always_comb begin
      opened_on_way: assert (!u_rule.opened_q[s] || written_q[s] || first_in_c2 || first_in_c3 || first_in_c4);
      settled_on_way: assert (!u_rule.settled_q[s] || written_q[s] || first_in_c3 || first_in_c4);
      c2_reads_written: assert (!(u_original.c2_valid_q && !u_original.c2_first_q && u_original.c2_stream_q == STREAM_BITS'(s))
                                || written_q[s] || first_in_c4);
      c3_reads_written: assert (!(u_original.c3_valid_q && !u_original.c3_first_q && u_original.c3_stream_q == STREAM_BITS'(s))
                                || written_q[s]);
    end
  end
`endif

endmodule
