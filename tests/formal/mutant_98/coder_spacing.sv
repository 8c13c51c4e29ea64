// Segment end spacing of the coder

module coder_spacing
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

  logic                         segment_start_valid;
  logic [STREAM_BITS-1:0]       segment_start_stream;
  logic [1:0]                   byte_valid;
  logic [1:0][STREAM_BITS-1:0]  byte_stream;
  logic [1:0][7:0]              byte_first;
  logic [1:0][7:0]              byte_run;
  logic [1:0][11:0]             byte_run_count;
  logic                         segment_end_valid;
  logic [STREAM_BITS-1:0]       segment_end_stream;
  logic                         idle;

  // coder event queue
  localparam int DEPTH = 2 * STREAMS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  arithmetic_coder u_coder (.*);

  // Start from reset
  logic initialized_q = 1'b0;

  always_ff @(posedge clk) begin
    initialized_q <= 1'b1;
  end

  always_comb begin
    if (!initialized_q) begin
      assume (!rst_n);
    end
  end

  // Count the decision slots
  // The offset is free, so every phase of the sequencer is covered.
  (* anyconst *) logic [STREAM_BITS-1:0] PHASE_RESET;
  logic [STREAM_BITS-1:0] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_RESET;
    end else begin
      phase_q <= phase_q + STREAM_BITS'(1);
    end
  end

  // Track each stream's first and last decisions
  logic [STREAMS-1:0]       expect_last_q;
  logic [STREAMS-1:0][12:0] flag_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_last_q <= '0;
      flag_age_q <= {STREAMS{13'd8191}};
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (mix_valid && mix_stream == STREAM_BITS'(s) && (mix_first || mix_last)) begin
          expect_last_q[s] <= mix_first;
          flag_age_q[s] <= '0;
        end else if (flag_age_q[s] != 13'd8191) begin
          flag_age_q[s] <= flag_age_q[s] + 13'd1;
        end
      end
    end
  end

  // Take the decision rule at the coder input as given
  // The lane proves it at the mixer outputs (lane_spacing.sby).
  always_comb begin
    if (rst_n && mix_valid) begin
      slot_order: assume (mix_stream == phase_q);
    end
    if (rst_n && mix_valid && mix_first) begin
      first_spacing: assume (!mix_last && !expect_last_q[mix_stream] && flag_age_q[mix_stream] >= 13'd7);
    end
`ifndef NO_LAST_SPACING
    if (rst_n && mix_valid && mix_last) begin
      last_spacing: assume (expect_last_q[mix_stream] && flag_age_q[mix_stream] >= 13'd5999);
    end
`endif
  end

  // Count the cycles since each stream's last segment end
  logic [STREAMS-1:0][12:0] end_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_age_q <= {STREAMS{13'd8191}};
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (segment_end_valid && segment_end_stream == STREAM_BITS'(s)) begin
          end_age_q[s] <= '0;
        end else if (end_age_q[s] != 13'd8191) begin
          end_age_q[s] <= end_age_q[s] + 13'd1;
        end
      end
    end
  end

`ifndef NO_LEMMAS
  localparam int AGE_NONE = 8191;

  // Cycles from a last decision until its flush has left the queue, at most
  localparam int WAIT_LIMIT = 40;

  // Count the cycles since each stream's last decision with last
  logic [STREAMS-1:0][12:0] last_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_age_q <= {STREAMS{13'(AGE_NONE)}};
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (mix_valid && mix_stream == STREAM_BITS'(s) && mix_last) begin
          last_age_q[s] <= '0;
        end else if (last_age_q[s] != 13'(AGE_NONE)) begin
          last_age_q[s] <= last_age_q[s] + 13'd1;
        end
      end
    end
  end

  // Classify the cycle by what leaves the queue
  logic       queue_busy;
  logic       pair_pop;
  logic       head_flush;
  logic       head_start_only;
  logic       second_charged;
  logic [POINTER_BITS:0] occupancy;

  assign occupancy = u_coder.occupancy_q;
  assign head_flush = occupancy != '0 && u_coder.head.flush;
  assign head_start_only = occupancy >= (POINTER_BITS + 1)'(2) && !u_coder.head.flush && u_coder.head.start && !u_coder.head.emit;
  assign pair_pop = occupancy != '0 && !u_coder.head.flush && u_coder.pop_count == 2'd2;
  assign second_charged = occupancy >= (POINTER_BITS + 1)'(2) && !u_coder.head.flush && u_coder.pop_count == 2'd1 && !head_start_only;
  assign queue_busy = occupancy >= (POINTER_BITS + 1)'(2) || head_flush;

  // Follow each queued flush and start entry
  logic [STREAMS-1:0]      flush_queued_q;
  logic [STREAMS-1:0][POINTER_BITS-1:0] flush_slot_q;
  logic [STREAMS-1:0]      start_queued_q;
  logic [STREAMS-1:0][POINTER_BITS-1:0] start_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_queued_q <= '0;
      flush_slot_q <= '0;
      start_queued_q <= '0;
      start_slot_q <= '0;
    end else begin
      if (occupancy != '0 && u_coder.pop_count != 2'd0) begin
        if (u_coder.head.flush) begin
          flush_queued_q[u_coder.head.stream] <= 1'b0;
        end
        if (u_coder.head.start) begin
          start_queued_q[u_coder.head.stream] <= 1'b0;
        end
      end
      if (u_coder.push && u_coder.push_entry.flush) begin
        flush_queued_q[u_coder.push_entry.stream] <= 1'b1;
        flush_slot_q[u_coder.push_entry.stream] <= u_coder.write_pointer_q;
      end
      if (u_coder.push && u_coder.push_entry.start) begin
        start_queued_q[u_coder.push_entry.stream] <= 1'b1;
        start_slot_q[u_coder.push_entry.stream] <= u_coder.write_pointer_q;
      end
    end
  end

  // Account for every cycle of a busy queue
  // A busy cycle either pops a pair of emits or is charged to the flush or
  // start entry that keeps the pair from popping: a flush at most three
  // times (as second entry and in both of its head cycles), a start at most
  // twice. Only a flush in its first head cycle lets the queue grow, once
  // per stream and busy period, so the queue holds at most 1 + STREAMS
  // entries.
  logic [4:0]              pairs_q;
  logic [STREAMS-1:0][2:0] flush_charges_q;
  logic [STREAMS-1:0][2:0] start_charges_q;
  logic [STREAMS-1:0]      grown_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_q <= '0;
      flush_charges_q <= '0;
      start_charges_q <= '0;
      grown_q <= '0;
    end else if (!queue_busy) begin
      pairs_q <= '0;
      flush_charges_q <= '0;
      start_charges_q <= '0;
      grown_q <= '0;
    end else begin
      if (pair_pop) begin
        pairs_q <= pairs_q + 5'd1;
      end
      if (head_flush) begin
        flush_charges_q[u_coder.head.stream] <= flush_charges_q[u_coder.head.stream] + 3'd1;
        if (!u_coder.flush_phase_q) begin
          grown_q[u_coder.head.stream] <= 1'b1;
        end
      end
      if (head_start_only) begin
        start_charges_q[u_coder.head.stream] <= start_charges_q[u_coder.head.stream] + 3'd1;
      end
      if (second_charged && u_coder.second.flush) begin
        flush_charges_q[u_coder.second.stream] <= flush_charges_q[u_coder.second.stream] + 3'd1;
      end
      if (second_charged && !u_coder.second.flush) begin
        start_charges_q[u_coder.second.stream] <= start_charges_q[u_coder.second.stream] + 3'd1;
      end
    end
  end

  // Sum the accounts
  logic [4:0] grown_count;
  logic [7:0] busy_cycles;

  always_comb begin
    grown_count = '0;
    busy_cycles = 8'(pairs_q);
    for (int s = 0; s < STREAMS; s++) begin
      grown_count = grown_count + 5'(grown_q[s]);
      busy_cycles = busy_cycles + 8'(flush_charges_q[s]) + 8'(start_charges_q[s]);
    end
  end

  // Form the lemmas
  // Each one is a fact that must hold in every cycle out of reset.
  logic [12:0]                global_facts;
  logic [DEPTH-1:0][2:0]      slot_facts;
  logic [STREAMS-1:0][18:0]   stream_facts;

  // Queue structure, the decisions in C2 to C4, and the growth bound
  always_comb begin
    global_facts[0] = u_coder.write_pointer_q == u_coder.read_pointer_q + occupancy[POINTER_BITS-1:0]
                      && u_coder.second_pointer_q == u_coder.read_pointer_q + POINTER_BITS'(1);
    global_facts[1] = !u_coder.flush_phase_q || head_flush;
    global_facts[2] = 8'(occupancy) + 8'(pairs_q) <= 8'd1 + 8'(grown_count);
    global_facts[3] = !u_coder.c2_valid_q || !(u_coder.c2_first_q && u_coder.c2_last_q);
    global_facts[4] = !u_coder.c3_valid_q || !(u_coder.c3_first_q && u_coder.c3_last_q);
    global_facts[5] = !u_coder.c4_valid_q || !(u_coder.c4_first_q && u_coder.c4_last_q);
    global_facts[6] = !(u_coder.c2_valid_q && u_coder.c2_last_q) || last_age_q[u_coder.c2_stream_q] == 13'd0;
    global_facts[7] = !(u_coder.c3_valid_q && u_coder.c3_last_q) || last_age_q[u_coder.c3_stream_q] == 13'd1;
    global_facts[8] = !(u_coder.c4_valid_q && u_coder.c4_last_q) || last_age_q[u_coder.c4_stream_q] == 13'd2;
    global_facts[9] = !(u_coder.c2_valid_q && u_coder.c2_first_q)
                      || (expect_last_q[u_coder.c2_stream_q] && flag_age_q[u_coder.c2_stream_q] == 13'd0);
    global_facts[10] = !(u_coder.c3_valid_q && u_coder.c3_first_q)
                       || (expect_last_q[u_coder.c3_stream_q] && flag_age_q[u_coder.c3_stream_q] == 13'd1);
    global_facts[11] = !(u_coder.c4_valid_q && u_coder.c4_first_q)
                       || (expect_last_q[u_coder.c4_stream_q] && flag_age_q[u_coder.c4_stream_q] == 13'd2);
    global_facts[12] = (!segment_end_valid || end_age_q[segment_end_stream] >= 13'd5217)
                       && u_coder.occupancy_q <= (POINTER_BITS + 1)'(DEPTH);
  end

  // Entries of the queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic [POINTER_BITS-1:0] offset;
    logic                    live;

    assign offset = POINTER_BITS'(i) - u_coder.read_pointer_q;
    assign live = (POINTER_BITS + 1)'(offset) < occupancy;
    assign slot_facts[i][0] = !live || ((u_coder.queue_q[i].start || u_coder.queue_q[i].emit || u_coder.queue_q[i].flush)
                                        && !(u_coder.queue_q[i].start && u_coder.queue_q[i].flush));
    assign slot_facts[i][1] = !live || !u_coder.queue_q[i].flush
                              || (flush_queued_q[u_coder.queue_q[i].stream] && flush_slot_q[u_coder.queue_q[i].stream] == POINTER_BITS'(i));
    assign slot_facts[i][2] = !live || !u_coder.queue_q[i].start
                              || (start_queued_q[u_coder.queue_q[i].stream] && start_slot_q[u_coder.queue_q[i].stream] == POINTER_BITS'(i));
  end

  // Each stream's entries, charges and ages
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic [POINTER_BITS-1:0] flush_offset;
    logic [POINTER_BITS-1:0] start_offset;
    logic [15:0] flush_left;
    logic [15:0] start_left;
    logic        flush_in_pipeline;
    logic        start_in_pipeline;
    logic        flush_pending;
    logic        flush_entry;
    logic        start_entry;
    logic        flush_head;
    logic        start_head;

    assign flush_offset = flush_slot_q[s] - u_coder.read_pointer_q;
    assign start_offset = start_slot_q[s] - u_coder.read_pointer_q;
    assign flush_left = {16'(flush_offset), 1'b0} + 16'd2 - 16'(u_coder.flush_phase_q);
    assign start_left = {16'(start_offset), 1'b0} + 16'd1 - 16'(u_coder.flush_phase_q);
    assign flush_in_pipeline = (u_coder.c2_valid_q && u_coder.c2_last_q && u_coder.c2_stream_q == STREAM_BITS'(s))
                             || (u_coder.c3_valid_q && u_coder.c3_last_q && u_coder.c3_stream_q == STREAM_BITS'(s))
                             || (u_coder.c4_valid_q && u_coder.c4_last_q && u_coder.c4_stream_q == STREAM_BITS'(s));
    assign start_in_pipeline = (u_coder.c2_valid_q && u_coder.c2_first_q && u_coder.c2_stream_q == STREAM_BITS'(s))
                             || (u_coder.c3_valid_q && u_coder.c3_first_q && u_coder.c3_stream_q == STREAM_BITS'(s))
                             || (u_coder.c4_valid_q && u_coder.c4_first_q && u_coder.c4_stream_q == STREAM_BITS'(s));
    assign flush_pending = flush_in_pipeline || flush_queued_q[s];
    assign flush_head = flush_queued_q[s] && flush_offset == '0;
    assign start_head = start_queued_q[s] && start_offset == '0;

    // Check the entry at each followed slot
    always_comb begin
      flush_entry = 1'b0;
      start_entry = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (flush_slot_q[s] == POINTER_BITS'(i) && u_coder.queue_q[i].flush && u_coder.queue_q[i].stream == STREAM_BITS'(s)) begin
          flush_entry = 1'b1;
        end
        if (start_slot_q[s] == POINTER_BITS'(i) && u_coder.queue_q[i].start && u_coder.queue_q[i].stream == STREAM_BITS'(s)) begin
          start_entry = 1'b1;
        end
      end
    end

    // flags against the last decision count
    assign stream_facts[s][0] = expect_last_q[s] || flag_age_q[s] == last_age_q[s];
    assign stream_facts[s][1] = !expect_last_q[s] || last_age_q[s] == 13'(AGE_NONE)
                                || 16'(last_age_q[s]) >= 16'(flag_age_q[s]) + 16'd8;

    // queued entries
    assign stream_facts[s][2] = !flush_queued_q[s] || ((POINTER_BITS + 1)'(flush_offset) < occupancy && flush_entry);
    assign stream_facts[s][3] = !flush_queued_q[s] || (last_age_q[s] >= 13'd3 && 16'(last_age_q[s]) + flush_left <= 16'(WAIT_LIMIT));
    assign stream_facts[s][4] = !flush_queued_q[s] || !flush_in_pipeline;
    assign stream_facts[s][5] = !start_queued_q[s] || ((POINTER_BITS + 1)'(start_offset) < occupancy && start_entry);
    assign stream_facts[s][6] = !start_queued_q[s] || (expect_last_q[s] && flag_age_q[s] >= 13'd3
                                                       && 16'(flag_age_q[s]) + start_left <= 16'(WAIT_LIMIT));
    assign stream_facts[s][7] = !start_queued_q[s] || !start_in_pipeline;

    // charges
    assign stream_facts[s][8] = flush_charges_q[s] <= 3'd3;
    assign stream_facts[s][9] = start_charges_q[s] <= 3'd2;
    assign stream_facts[s][10] = !(flush_in_pipeline || (flush_queued_q[s] && flush_offset != '0))
                                 || (flush_charges_q[s] == 3'd0 && !grown_q[s]);
    assign stream_facts[s][11] = !(flush_head && !u_coder.flush_phase_q) || (flush_charges_q[s] <= 3'd1 && !grown_q[s]);
    assign stream_facts[s][12] = !(flush_head && u_coder.flush_phase_q) || (flush_charges_q[s] <= 3'd2 && grown_q[s]);
    assign stream_facts[s][13] = !(start_in_pipeline || (start_queued_q[s] && start_offset != '0)) || start_charges_q[s] == 3'd0;
    assign stream_facts[s][14] = !start_head || start_charges_q[s] <= 3'd1;
    assign stream_facts[s][15] = !(flush_charges_q[s] != 3'd0 || grown_q[s])
                                 || 16'(last_age_q[s]) <= 16'(busy_cycles) + 16'(WAIT_LIMIT);
    assign stream_facts[s][16] = start_charges_q[s] == 3'd0
                                 || (expect_last_q[s] && 16'(flag_age_q[s]) <= 16'(busy_cycles) + 16'(WAIT_LIMIT));

    // segment end ages
    assign stream_facts[s][17] = !flush_pending || end_age_q[s] == 13'(AGE_NONE)
                                 || 16'(end_age_q[s]) >= 16'(last_age_q[s]) + 16'd6008 - 16'(WAIT_LIMIT);
    assign stream_facts[s][18] = flush_pending || 16'(end_age_q[s]) + 16'(WAIT_LIMIT) >= 16'(last_age_q[s]);
  end

  // Take every lemma as held in the cycle before
  // Each task proves its own group of lemmas in a cycle from all groups in
  // the cycle before, so the tasks together make one induction over time.
  // The rule holds only when the tasks global, slots and every stream task
  // pass.
  logic lemmas_held_q = 1'b1;

  always_ff @(posedge clk) begin
    lemmas_held_q <= !rst_n || (&global_facts && &slot_facts && &stream_facts);
  end

  always_comb begin
    held: assume (lemmas_held_q);
  end

`ifdef PROVE_GLOBAL
  // Prove the queue structure and the growth bound
  for (genvar k = 0; k < 13; k++) begin : g_global_check
    always_comb begin
      if (rst_n) begin
        global_lemma: assert (global_facts[k]);
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot_check
    for (genvar k = 0; k < 3; k++) begin : g_fact
      always_comb begin
        if (rst_n) begin
          slot_lemma: assert (slot_facts[i][k]);
        end
      end
    end
  end
`endif

`ifdef PROVE_STREAM
  // Prove one stream's lemmas
  for (genvar k = 0; k < 19; k++) begin : g_stream_check
    always_comb begin
      if (rst_n) begin
        stream_lemma: assert (stream_facts[`PROVE_STREAM][k]);
      end
    end
  end
`endif
`endif

  // Check the end spacing rule at the outputs and the queue bound
  always_comb begin
    if (rst_n && segment_end_valid) begin
      end_spacing: assert (end_age_q[segment_end_stream] >= 13'd5217);
    end
    if (rst_n) begin
      queue_bound: assert (u_coder.occupancy_q <= (POINTER_BITS + 1)'(DEPTH));
    end
  end

endmodule
