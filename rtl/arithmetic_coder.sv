// Binary arithmetic coder

module arithmetic_coder
  import faujasite_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // mixed decision at T5
  input  logic                         mix_valid,
  input  logic [STREAM_BITS-1:0]       mix_stream,
  input  logic                         mix_bit,
  input  logic                         mix_first,
  input  logic                         mix_last,
  input  logic [15:0]                  mix_probability,

  // events to the lane FIFO
  output logic                         segment_start_valid,
  output logic [STREAM_BITS-1:0]       segment_start_stream,
  output logic [1:0]                   byte_valid,
  output logic [1:0][STREAM_BITS-1:0]  byte_stream,
  output logic [1:0][7:0]              byte_first,
  output logic [1:0][7:0]              byte_run,
  output logic [1:0][11:0]             byte_run_count,
  output logic                         segment_end_valid,
  output logic [STREAM_BITS-1:0]       segment_end_stream,

  output logic                         idle
);

  // A line end adds one queue cycle per stream for the flushes, and the
  // backlog drains two bytes a cycle before the next line end.
  localparam int DEPTH = 2 * STREAMS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // Rows of the carry-save product at each level of 3:2 compression
  localparam int LEVELS = 6;
  localparam int ROWS [LEVELS + 1] = '{16, 11, 8, 6, 4, 3, 2};

  // Segment budget in bits at a line's first decision
  localparam logic signed [11:0] BUDGET_START = 12'sd96;

  typedef struct packed {
    logic [STREAM_BITS-1:0] stream;
    logic                   start;
    logic                   emit;
    logic                   flush;
    logic [7:0]             first;
    logic                   carry;
    logic [11:0]            count;
  } entry_t;

  // stream state
  logic [32:0]            low_q [STREAMS];
  logic [31:0]            range_q [STREAMS];
  logic [7:0]             cache_q [STREAMS];
  logic [11:0]            pending_q [STREAMS];
  logic signed [11:0]     budget_q [STREAMS];

  // final state of each stream's last line
  logic [7:0]             flush_first_q [STREAMS];
  logic                   flush_carry_q [STREAMS];
  logic [11:0]            flush_count_q [STREAMS];
  logic [31:0]            flush_bytes_q [STREAMS];

  // pipeline
  logic                   c2_valid_q;
  logic [STREAM_BITS-1:0] c2_stream_q;
  logic                   c2_bit_q;
  logic                   c2_first_q;
  logic                   c2_last_q;
  logic [30:0]            c2_bound_sum_q;
  logic [31:7]            c2_bound_carry_q;
  logic [32:0]            c2_low_q;
  logic [31:0]            c2_range_q;
  logic                   c3_valid_q;
  logic [STREAM_BITS-1:0] c3_stream_q;
  logic                   c3_first_q;
  logic                   c3_last_q;
  logic [32:0]            c3_low_q;
  logic [31:0]            c3_range_q;
  logic                   c4_valid_q;
  logic [STREAM_BITS-1:0] c4_stream_q;
  logic                   c4_first_q;
  logic                   c4_last_q;
  logic [32:0]            c4_low_q;
  logic [31:0]            c4_range_q;
  logic [7:0]             c4_cache_q;
  logic [11:0]            c4_pending_q;
  logic                   c4_emit_q;
  logic [7:0]             c4_first_byte_q;
  logic                   c4_carry_q;
  logic [11:0]            c4_count_q;
  logic signed [11:0]     c4_budget_q;

  // event queue
  entry_t                 queue_q [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS-1:0] second_pointer_q;
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS:0]  occupancy_q;
  logic                   flush_phase_q;

  logic [32:0]            c1_low;
  logic [31:0]            c1_range;
  logic                   c1_bypass;
  logic [15:0]            c1_probability;
  logic [31:0]            rows [LEVELS + 1][16] /* verilator split_var */;
  logic [31:0]            bound;
  logic [32:0]            split_low;
  logic [31:0]            split_range;
  logic [7:0]             c3_cache;
  logic [11:0]            c3_pending;
  logic signed [11:0]     c3_budget;
  logic                   renormalize;
  logic                   emit;
  logic [32:0]            next_low;
  logic [31:0]            next_range;
  logic [7:0]             next_cache;
  logic [11:0]            next_pending;
  logic signed [11:0]     next_budget;
  logic                   push;
  entry_t                 push_entry;
  entry_t                 head;
  entry_t                 second;
  logic                   has_second;
  logic [1:0]             pop_count;
  logic [STREAM_BITS-1:0] flush_stream;
  logic [7:0]             flush_run;
  logic [31:0]            flush_bytes;

  // C1: read the state and form the bound in carry-save form
  // Low and range are read here rather than in C2 to keep the stream select
  // off the low adder.  The stream's previous decision wrote them back at
  // least one cycle earlier.
  assign c1_low = mix_first ? 33'd0 : low_q[mix_stream];
  assign c1_range = mix_first ? 32'hFFFF_FFFF : range_q[mix_stream];

  // Code at one half once the segment has spent its budget
  // The models and the mixer still learn from pmix. Only the coder and the
  // decoder see the substitute, and both follow the budget on their own.
  assign c1_bypass = !mix_first && budget_q[mix_stream][11];
  assign c1_probability = c1_bypass ? 16'h8000 : mix_probability;

  // Form one row per probability bit
  for (genvar r = 0; r < 16; r++) begin : g_row
    assign rows[0][r] = c1_probability[r] ? 32'(c1_range[31:16]) << r : 32'd0;
  end

  // Compress the rows three into two, down to a sum and a carry row
  // Every row is non-negative and the rows add up to less than 2^32, so no
  // row ever needs a 33rd bit. By the shape of the tree, bit 31 of the sum
  // row and bits 6:0 of the carry row are always zero and are not registered.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar g = 0; g < ROWS[l] / 3; g++) begin : g_adder
      assign rows[l + 1][2 * g] = rows[l][3 * g] ^ rows[l][3 * g + 1] ^ rows[l][3 * g + 2];
      assign rows[l + 1][2 * g + 1] = ((rows[l][3 * g] & rows[l][3 * g + 1])
                                      | (rows[l][3 * g] & rows[l][3 * g + 2])
                                      | (rows[l][3 * g + 1] & rows[l][3 * g + 2])) << 1;
    end
    for (genvar k = 0; k < ROWS[l] % 3; k++) begin : g_pass
      assign rows[l + 1][2 * (ROWS[l] / 3) + k] = rows[l][3 * (ROWS[l] / 3) + k];
    end
    for (genvar k = ROWS[l + 1]; k < 16; k++) begin : g_unused
      assign rows[l + 1][k] = 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid_q <= 1'b0;
      c2_stream_q <= '0;
      c2_bit_q <= 1'b0;
      c2_first_q <= 1'b0;
      c2_last_q <= 1'b0;
      c2_bound_sum_q <= '0;
      c2_bound_carry_q <= '0;
      c2_low_q <= '0;
      c2_range_q <= '0;
    end else begin
      c2_valid_q <= mix_valid;
      c2_stream_q <= mix_stream;
      c2_bit_q <= mix_bit;
      c2_first_q <= mix_first;
      c2_last_q <= mix_last;
      c2_bound_sum_q <= rows[LEVELS][0][30:0];
      c2_bound_carry_q <= rows[LEVELS][1][31:7];
      c2_low_q <= c1_low;
      c2_range_q <= c1_range;
    end
  end

  // C2: finish the bound and update low and range
  assign bound = 32'(c2_bound_sum_q) + {c2_bound_carry_q, 7'd0};
  assign split_low = c2_bit_q ? c2_low_q : c2_low_q + 33'(c2_bound_sum_q) + 33'({c2_bound_carry_q, 7'd0});
  assign split_range = c2_bit_q ? bound : c2_range_q - 32'(c2_bound_sum_q) - {c2_bound_carry_q, 7'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid_q <= 1'b0;
      c3_stream_q <= '0;
      c3_first_q <= 1'b0;
      c3_last_q <= 1'b0;
      c3_low_q <= '0;
      c3_range_q <= '0;
    end else begin
      c3_valid_q <= c2_valid_q;
      c3_stream_q <= c2_stream_q;
      c3_first_q <= c2_first_q;
      c3_last_q <= c2_last_q;
      c3_low_q <= split_low;
      c3_range_q <= split_range;
    end
  end

  // C3: normalize
  // The split leaves at least 2^16 in the range, so one shift_low always
  // restores it to 2^24 or more.
  assign c3_cache = c3_first_q ? 8'd0 : cache_q[c3_stream_q];
  assign c3_pending = c3_first_q ? 12'd1 : pending_q[c3_stream_q];
  assign c3_budget = c3_first_q ? BUDGET_START : budget_q[c3_stream_q];
  assign renormalize = c3_range_q[31:24] == 8'd0;
  assign emit = renormalize && (c3_low_q[32] || c3_low_q[31:24] != 8'hFF);

  always_comb begin
    next_low = c3_low_q;
    next_range = c3_range_q;
    next_cache = c3_cache;
    next_pending = c3_pending;
    next_budget = c3_budget + 12'sd1;
    if (renormalize) begin
      next_budget = c3_budget - 12'sd7;
      next_low = {1'b0, c3_low_q[23:0], 8'd0};
      next_range = {c3_range_q[23:0], 8'd0};
      if (emit) begin
        next_cache = c3_low_q[31:24];
        next_pending = 12'd1;
      end else begin
        next_pending = c3_pending + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid_q <= 1'b0;
      c4_stream_q <= '0;
      c4_first_q <= 1'b0;
      c4_last_q <= 1'b0;
      c4_low_q <= '0;
      c4_range_q <= '0;
      c4_cache_q <= '0;
      c4_pending_q <= '0;
      c4_emit_q <= 1'b0;
      c4_first_byte_q <= '0;
      c4_carry_q <= 1'b0;
      c4_count_q <= '0;
      c4_budget_q <= '0;
    end else begin
      c4_valid_q <= c3_valid_q;
      c4_stream_q <= c3_stream_q;
      c4_first_q <= c3_first_q;
      c4_last_q <= c3_last_q;
      c4_low_q <= next_low;
      c4_range_q <= next_range;
      c4_cache_q <= next_cache;
      c4_pending_q <= next_pending;
      c4_emit_q <= c3_valid_q && emit;
      c4_first_byte_q <= c3_cache + 8'(c3_low_q[32]);
      c4_carry_q <= c3_low_q[32];
      c4_count_q <= c3_pending - 12'd1;
      c4_budget_q <= next_budget;
    end
  end

  // C4: write the state back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        low_q[s] <= '0;
        range_q[s] <= '0;
        cache_q[s] <= '0;
        pending_q[s] <= '0;
        budget_q[s] <= '0;
      end
    end else if (c4_valid_q) begin
      low_q[c4_stream_q] <= c4_low_q;
      range_q[c4_stream_q] <= c4_range_q;
      cache_q[c4_stream_q] <= c4_cache_q;
      pending_q[c4_stream_q] <= c4_pending_q;
      budget_q[c4_stream_q] <= c4_budget_q;
    end
  end

  // Save the final state for the flush
  // The next line's first decision of the stream overwrites the stream state
  // four cycles later, while the flush may still wait in the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        flush_first_q[s] <= '0;
        flush_carry_q[s] <= 1'b0;
        flush_count_q[s] <= '0;
        flush_bytes_q[s] <= '0;
      end
    end else if (c4_valid_q && c4_last_q) begin
      flush_first_q[c4_stream_q] <= c4_cache_q + 8'(c4_low_q[32]);
      flush_carry_q[c4_stream_q] <= c4_low_q[32];
      flush_count_q[c4_stream_q] <= c4_pending_q - 12'd1;
      flush_bytes_q[c4_stream_q] <= c4_low_q[31:0];
    end
  end

  // Queue the events of each decision in order
  assign push = c4_valid_q && (c4_first_q || c4_emit_q || c4_last_q);
  assign push_entry = '{
    stream: c4_stream_q,
    start: c4_first_q,
    emit: c4_emit_q,
    flush: c4_last_q,
    first: c4_first_byte_q,
    carry: c4_carry_q,
    count: c4_count_q
  };

  assign head = queue_q[read_pointer_q];
  assign second = queue_q[second_pointer_q];
  assign has_second = occupancy_q >= (POINTER_BITS + 1)'(2);
  assign flush_stream = head.stream;
  assign flush_run = flush_carry_q[flush_stream] ? 8'h00 : 8'hFF;
  assign flush_bytes = flush_bytes_q[flush_stream];

  // Drain the queue, two byte events a cycle
  // A flush takes two cycles and shares neither with another entry, so that
  // its end never meets the stream's next start in one cycle.
  always_comb begin
    segment_start_valid = 1'b0;
    segment_start_stream = head.stream;
    segment_end_valid = 1'b0;
    segment_end_stream = head.stream;
    byte_valid = 2'b00;
    byte_stream = {head.stream, head.stream};
    byte_first = {head.first, head.first};
    byte_run = {head.carry ? 8'h00 : 8'hFF, head.carry ? 8'h00 : 8'hFF};
    byte_run_count = {head.count, head.count};
    pop_count = 2'd0;

    if (occupancy_q != '0) begin
      if (!head.flush) begin
        segment_start_valid = head.start;
        byte_valid[0] = head.emit;
        pop_count = 2'd1;
        if (head.emit && has_second && !second.start && !second.flush && second.emit) begin
          byte_valid[1] = 1'b1;
          byte_stream[1] = second.stream;
          byte_first[1] = second.first;
          byte_run[1] = second.carry ? 8'h00 : 8'hFF;
          byte_run_count[1] = second.count;
          pop_count = 2'd2;
        end
      end else if (!flush_phase_q) begin
        byte_valid = 2'b11;
        if (head.emit) begin
          byte_first[1] = flush_first_q[flush_stream];
          byte_run[1] = flush_run;
          byte_run_count[1] = flush_count_q[flush_stream];
        end else begin
          byte_first[0] = flush_first_q[flush_stream];
          byte_run[0] = flush_run;
          byte_run_count[0] = flush_count_q[flush_stream];
          byte_first[1] = flush_bytes[31:24];
          byte_run[1] = flush_bytes[23:16];
          byte_run_count[1] = 12'd1;
        end
      end else begin
        segment_end_valid = 1'b1;
        pop_count = 2'd1;
        if (head.emit) begin
          byte_valid = 2'b11;
          byte_first[0] = flush_bytes[31:24];
          byte_run[0] = flush_bytes[23:16];
          byte_run_count[0] = 12'd1;
        end else begin
          byte_valid = 2'b01;
        end
        byte_first[1] = flush_bytes[15:8];
        byte_run[1] = flush_bytes[7:0];
        byte_run_count[1] = 12'd1;
        if (!head.emit) begin
          byte_first[0] = flush_bytes[15:8];
          byte_run[0] = flush_bytes[7:0];
          byte_run_count[0] = 12'd1;
        end
      end
    end
  end

  // Advance the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        queue_q[e] <= '0;
      end
      read_pointer_q <= '0;
      second_pointer_q <= POINTER_BITS'(1);
      write_pointer_q <= '0;
      occupancy_q <= '0;
      flush_phase_q <= 1'b0;
    end else begin
      if (push) begin
        queue_q[write_pointer_q] <= push_entry;
        write_pointer_q <= write_pointer_q + POINTER_BITS'(1);
      end
      read_pointer_q <= read_pointer_q + POINTER_BITS'(pop_count);
      second_pointer_q <= second_pointer_q + POINTER_BITS'(pop_count);
      occupancy_q <= occupancy_q + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop_count);
      if (occupancy_q != '0 && head.flush) begin
        flush_phase_q <= !flush_phase_q;
      end
    end
  end

  assign idle = !mix_valid && !c2_valid_q && !c3_valid_q && !c4_valid_q && occupancy_q == '0;

  // Check the queue and the range invariant
  // verilator lint_off SYNCASYNCNET
  queue_not_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !push || occupancy_q < (POINTER_BITS + 1)'(DEPTH) || pop_count != 2'd0)
    else $error("arithmetic_coder: event queue overflow");

  one_shift_enough: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !c3_valid_q || c3_range_q >= 32'h0001_0000)
    else $error("arithmetic_coder: range %h below 2^16 after the split", c3_range_q);

  probability_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !mix_valid || (mix_probability >= 16'd256 && mix_probability <= 16'd65280))
    else $error("arithmetic_coder: probability %0d out of range", mix_probability);

  first_or_last: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(mix_valid && mix_first && mix_last))
    else $error("arithmetic_coder: first and last on one decision");
  // verilator lint_on SYNCASYNCNET

endmodule
