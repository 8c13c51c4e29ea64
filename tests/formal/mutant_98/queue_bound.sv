// Lane FIFO event queue bound

module queue_bound
  import faujasite_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_enable,

  input  logic                        segment_start_valid,
  input  logic [STREAM_BITS-1:0]      segment_start_stream,
  input  logic [1:0]                  byte_valid,
  input  logic [1:0][STREAM_BITS-1:0] byte_stream,
  input  logic [1:0][7:0]             byte_first,
  input  logic [1:0][7:0]             byte_run,
  input  logic [1:0][11:0]            byte_run_count,
  input  logic                        segment_end_valid,
  input  logic [STREAM_BITS-1:0]      segment_end_stream,
  input  coding_info_t                coding_info,

  input  logic [STREAMS-1:0]          descriptor_pop,
  input  logic                        read_request,
  input  logic [STREAM_BITS-1:0]      read_stream,

  input  logic                        bist_guard,
  input  logic                        bist_active,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic                        bist_port_b,
  input  logic [8:0]                  bist_address,
  input  logic                        bist_data,
  input  logic                        bist_compare,
  input  logic                        bist_expect,
  input  logic                        bist_clear
);

  localparam int QUEUE_DEPTH = 8 + 7 * STREAMS;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int AGE_MAX = 8191;

  // Segment ends of one stream reach the FIFO at least END_GAP + 1 cycles apart
  localparam int END_GAP = 5217;

  // Cycles that a byte entry can hold the head
  localparam int ENTRY_CYCLES = 65;

  // Words of one run, and of the runs of every stream together
  localparam int RUN_MAX = 63;
  localparam int RUN_WORDS = RUN_MAX * STREAMS;

  // An end is three cycles old in its first cycle in the queue. It has at
  // most 63 entries ahead of it, and the run words left can grow by one run
  // in the cycle before.
  localparam int QUEUED_AGE = 3;
  localparam int QUEUED_LIMIT = QUEUED_AGE + ENTRY_CYCLES + RUN_WORDS + RUN_MAX + (QUEUE_DEPTH - 1) * ENTRY_CYCLES;

  lane_fifo u_fifo (
    .clk(clk),
    .macro_clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .segment_start_valid(segment_start_valid),
    .segment_start_stream(segment_start_stream),
    .byte_valid(byte_valid),
    .byte_stream(byte_stream),
    .byte_first(byte_first),
    .byte_run(byte_run),
    .byte_run_count(byte_run_count),
    .segment_end_valid(segment_end_valid),
    .segment_end_stream(segment_end_stream),
    .coding_info(coding_info),
    .descriptor_valid(),
    .descriptor(),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(),
    .read_data_valid(),
    .stream_lost(),
    .segment_lost(),
    .segment_discarded(),
    .idle(),
    .bist_guard(bist_guard),
    .bist_active(bist_active),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_port_b(bist_port_b),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_compare(bist_compare),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_flag()
  );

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

  // Count the cycles since each stream's last segment end at the input
  logic [STREAMS-1:0][12:0] end_age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_age_q <= {STREAMS{13'(AGE_MAX)}};
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (segment_end_valid && segment_end_stream == STREAM_BITS'(s)) begin
          end_age_q[s] <= '0;
        end else if (end_age_q[s] != 13'(AGE_MAX)) begin
          end_age_q[s] <= end_age_q[s] + 13'd1;
        end
      end
    end
  end

`ifndef NO_END_GAP
  // Take the end spacing of each stream as given
  always_comb begin
    if (rst_n && segment_end_valid) begin
      end_gap: assume (end_age_q[segment_end_stream] >= 13'(END_GAP));
    end
  end
`endif

  // Bound the cycles left until the head pops
  // A byte entry writes a word a cycle from the head until it pops. An end
  // waits only while its stream's last end is parked, and every cycle of that
  // wait writes a run word. pending_q pays for those cycles, so head_left_q
  // keeps its count in them.
  logic [7:0] head_cycles;
  logic [6:0] head_left_q;

  assign head_cycles = u_fifo.head.end_marker ? 8'd1 + 8'(u_fifo.parked_q[u_fifo.head_stream])
                                              : 8'(u_fifo.total >> 2) + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_left_q <= 7'(ENTRY_CYCLES);
    end else if (!u_fifo.head_valid || u_fifo.queue_pop) begin
      head_left_q <= 7'(ENTRY_CYCLES);
    end else if (!u_fifo.run_write) begin
      head_left_q <= head_left_q - 7'd1;
    end
  end

  // Count the run words left to write
  // Each cycle changes the count of at most two streams: an offload or a
  // cancelled run at the head, and a word of the lowest busy run. A lemma
  // over the sum of all eight counts gives the solvers no answer, so the sum
  // is kept in a tree of partial counts, and each lemma adds two of them.
  logic                     offload_now;
  logic                     cancel;
  logic [STREAMS-1:0][9:0]  run_count;
  logic [STREAMS-1:0][9:0]  run_change;
  logic [3:0][9:0]          pair_change;
  logic [1:0][9:0]          quad_change;
  logic [9:0]               pending_change;
  logic [3:0][9:0]          pair_q;
  logic [1:0][9:0]          quad_q;
  logic [9:0]               pending_q;

  assign offload_now = u_fifo.bytes_go && u_fifo.offload;
  assign cancel = u_fifo.end_now && u_fifo.head_end.drop && u_fifo.run_busy_q[u_fifo.head_stream];

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      run_count[s] = u_fifo.run_busy_q[s] ? 10'(u_fifo.run_words_q[s]) : '0;
      run_change[s] = '0;
      if (u_fifo.head_stream == STREAM_BITS'(s) && offload_now) begin
        run_change[s] = 10'(u_fifo.left >> 2);
      end else if (u_fifo.head_stream == STREAM_BITS'(s) && cancel) begin
        run_change[s] = -run_count[s];
      end else if (u_fifo.run_stream == STREAM_BITS'(s) && u_fifo.run_write) begin
        run_change[s] = 10'h3FF;
      end
    end
    for (int i = 0; i < 4; i++) begin
      pair_change[i] = run_change[2 * i] + run_change[2 * i + 1];
    end
    for (int j = 0; j < 2; j++) begin
      quad_change[j] = pair_change[2 * j] + pair_change[2 * j + 1];
    end
    pending_change = quad_change[0] + quad_change[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_q <= '0;
      quad_q <= '0;
      pending_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pair_q[i] <= pair_q[i] + pair_change[i];
      end
      for (int j = 0; j < 2; j++) begin
        quad_q[j] <= quad_q[j] + quad_change[j];
      end
      pending_q <= pending_q + pending_change;
    end
  end

  // Mark the queue slots that hold an entry
  logic [QUEUE_DEPTH-1:0] live_q;
  logic [QUEUE_DEPTH-1:0] written;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      written[i] = (u_fifo.staged_accept_q[0] && u_fifo.queue_write_q == QUEUE_BITS'(i))
                || (u_fifo.staged_accept_q[1] && u_fifo.index_1 == QUEUE_BITS'(i))
                || (u_fifo.staged_end_q && u_fifo.index_end == QUEUE_BITS'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (u_fifo.queue_pop && u_fifo.queue_read_q == QUEUE_BITS'(i)) begin
          live_q[i] <= 1'b0;
        end
        if (written[i]) begin
          live_q[i] <= 1'b1;
        end
      end
    end
  end

  // Follow each queued segment end
  // An end is written at index_end in the cycle after its admission and
  // leaves when it pops from the head. ahead_q counts the entries in front
  // of it, and wait_q gives each of them its head time.
  logic [STREAMS-1:0]            queued_q;
  logic [STREAMS-1:0][5:0]       slot_q;
  logic [STREAMS-1:0][5:0]       ahead_q;
  logic [STREAMS-1:0][15:0]      wait_q;
  logic [5:0]                    read_next;
  logic [5:0]                    end_ahead;

  assign read_next = !u_fifo.queue_pop ? 6'(u_fifo.queue_read_q)
                   : (u_fifo.queue_read_q == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? 6'd0
                   : 6'(u_fifo.queue_read_q) + 6'd1;
  assign end_ahead = (6'(u_fifo.index_end) >= read_next) ? 6'(u_fifo.index_end) - read_next
                                                         : 6'(u_fifo.index_end) + 6'(QUEUE_DEPTH) - read_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
      slot_q <= '0;
      ahead_q <= '0;
      wait_q <= '0;
    end else begin
      if (u_fifo.queue_pop) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (ahead_q[s] != '0) begin
            ahead_q[s] <= ahead_q[s] - 6'd1;
            wait_q[s] <= wait_q[s] - 16'(ENTRY_CYCLES);
          end
        end
      end
      if (u_fifo.queue_pop && u_fifo.head_valid && u_fifo.head.end_marker) begin
        queued_q[u_fifo.head_stream] <= 1'b0;
      end
      if (u_fifo.staged_end_q) begin
        queued_q[u_fifo.staged_entry_end_q.stream] <= 1'b1;
        slot_q[u_fifo.staged_entry_end_q.stream] <= 6'(u_fifo.index_end);
        ahead_q[u_fifo.staged_entry_end_q.stream] <= end_ahead;
        wait_q[u_fifo.staged_entry_end_q.stream] <= 16'(end_ahead) * 16'(ENTRY_CYCLES);
      end
    end
  end

  // Split the queue count into ends and bytes
  logic [STREAMS-1:0][6:0]       reach;
  logic [STREAMS-1:0][5:0]       place;
  logic [STREAMS-1:0]            staged;
  logic [STREAMS-1:0][1:0]       in_flight;
  logic [4:0]                    end_entries;
  logic signed [8:0]             byte_entries;
  logic [7:0]                    queue_distance;
  logic [2:0]                    queue_staged;

  always_comb begin
    end_entries = 5'(u_fifo.staged_end_q);
    for (int s = 0; s < STREAMS; s++) begin
      reach[s] = 7'(u_fifo.queue_read_q) + 7'(ahead_q[s]);
      place[s] = (reach[s] >= 7'(QUEUE_DEPTH)) ? 6'(reach[s] - 7'(QUEUE_DEPTH)) : 6'(reach[s]);
      staged[s] = u_fifo.staged_end_q && u_fifo.staged_entry_end_q.stream == STREAM_BITS'(s);
      in_flight[s] = 2'(u_fifo.end_valid_q && u_fifo.end_stream_q == STREAM_BITS'(s)) + 2'(u_fifo.event_end_q[s]);
      end_entries = end_entries + 5'(queued_q[s]);
    end
    byte_entries = 9'(u_fifo.queue_count_q) - 9'(end_entries);
  end

  assign queue_distance = (u_fifo.queue_write_q >= u_fifo.queue_read_q)
                        ? 8'(u_fifo.queue_write_q) - 8'(u_fifo.queue_read_q)
                        : 8'(u_fifo.queue_write_q) + 8'(QUEUE_DEPTH) - 8'(u_fifo.queue_read_q);
  assign queue_staged = 3'(u_fifo.staged_accept_q[0]) + 3'(u_fifo.staged_accept_q[1]) + 3'(u_fifo.staged_end_q);

  // Lemmas on the queue and the packer
  typedef struct packed {
    logic bound;
    logic pointers;
    logic fill;
    logic count;
    logic byte_part;
    logic room_0;
    logic room_1;
    logic event_markers;
    logic staged_markers;
    logic single_end;
    logic started_head;
    logic started_left;
    logic started_whole;
    logic head_live;
  } queue_facts_t;

  queue_facts_t queue_facts;

  always_comb begin
    queue_facts.bound = u_fifo.queue_count_q <= 7'(QUEUE_DEPTH);
    queue_facts.pointers = u_fifo.queue_write_q < QUEUE_DEPTH && u_fifo.queue_read_q < QUEUE_DEPTH;
    queue_facts.fill = (u_fifo.queue_fill_q == QUEUE_DEPTH) ? (u_fifo.queue_write_q == u_fifo.queue_read_q)
                                                            : (8'(u_fifo.queue_fill_q) == queue_distance);
    queue_facts.count = 8'(u_fifo.queue_count_q) == 8'(u_fifo.queue_fill_q) + 8'(queue_staged);
    queue_facts.byte_part = byte_entries <= $signed(9'(u_fifo.BYTE_LIMIT_0 + 1));
    queue_facts.room_0 = u_fifo.room_0_q == (u_fifo.queue_count_q <= 7'(u_fifo.BYTE_LIMIT_0));
    queue_facts.room_1 = u_fifo.room_1_q == (u_fifo.queue_count_q <= 7'(u_fifo.BYTE_LIMIT_1));
    queue_facts.event_markers = !u_fifo.event_entry_0_q.end_marker && !u_fifo.event_entry_1_q.end_marker;
    queue_facts.staged_markers = !u_fifo.staged_entry_0_q.end_marker && !u_fifo.staged_entry_1_q.end_marker
                                 && (!u_fifo.staged_end_q || u_fifo.staged_entry_end_q.end_marker);
    queue_facts.single_end = (u_fifo.event_end_q & (u_fifo.event_end_q - 1'b1)) == '0;
    queue_facts.started_head = !u_fifo.started_q || u_fifo.bytes_go;
    queue_facts.started_left = !u_fifo.started_q || u_fifo.remaining_q != '0;
    queue_facts.started_whole = !u_fifo.started_q || u_fifo.partial_count_q[u_fifo.head_stream] == '0;
    queue_facts.head_live = u_fifo.head_valid == live_q[u_fifo.queue_read_q];
  end

  // Lemmas on the head's cycles
  typedef struct packed {
    logic hold;
    logic limit;
    logic left;
    logic offload;
  } head_facts_t;

  head_facts_t head_facts;

  always_comb begin
    head_facts.hold = !u_fifo.head_valid || head_cycles <= 8'(head_left_q);
    head_facts.limit = head_left_q <= 7'(ENTRY_CYCLES);
    head_facts.left = !u_fifo.head_valid || head_left_q != '0;
    head_facts.offload = !offload_now || 7'(u_fifo.left >> 2) + 7'd2 <= head_left_q;
  end

  // Lemmas on the run writers
  typedef struct packed {
    logic       words;
    logic [3:0] pairs;
    logic [1:0] quads;
    logic       total;
    logic       limit;
    logic       live;
    logic       hold;
    logic       offload;
    logic       drain;
  } run_facts_t;

  run_facts_t run_facts;

  always_comb begin
    run_facts.words = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      run_facts.words &= !u_fifo.run_busy_q[s] || u_fifo.run_words_q[s] != '0;
    end
    for (int i = 0; i < 4; i++) begin
      run_facts.pairs[i] = pair_q[i] == run_count[2 * i] + run_count[2 * i + 1];
    end
    for (int j = 0; j < 2; j++) begin
      run_facts.quads[j] = quad_q[j] == pair_q[2 * j] + pair_q[2 * j + 1];
    end
    run_facts.total = pending_q == quad_q[0] + quad_q[1];
    run_facts.limit = pending_q <= 10'(RUN_WORDS);
    run_facts.live = u_fifo.run_busy_q == '0 || pending_q != '0;
    run_facts.hold = u_fifo.queue_pop || pending_change == (u_fifo.run_write ? 10'h3FF : 10'd0);
    run_facts.offload = !offload_now || pending_change == 10'(u_fifo.left >> 2);
    run_facts.drain = !u_fifo.queue_pop || offload_now || pending_q + pending_change <= pending_q;
  end

  // Lemmas on each stream's segment end
  // The end's age, the head's cycles left, the run words left and the head
  // time of each entry ahead of it stay within QUEUED_LIMIT together.
  typedef struct packed {
    logic one_end;
    logic input_age;
    logic event_age;
    logic staged_age;
    logic slot;
    logic head;
    logic young;
    logic place;
    logic wait_time;
    logic ready;
    logic leaves;
  } stream_facts_t;

  stream_facts_t [STREAMS-1:0] stream_facts;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_facts[s].one_end = 3'(in_flight[s]) + 3'(staged[s]) + 3'(queued_q[s]) <= 3'd1;
      stream_facts[s].input_age = !(u_fifo.end_valid_q && u_fifo.end_stream_q == STREAM_BITS'(s)) || end_age_q[s] == 13'd0;
      stream_facts[s].event_age = !u_fifo.event_end_q[s] || end_age_q[s] == 13'd1;
      stream_facts[s].staged_age = !staged[s] || end_age_q[s] == 13'd2;
      stream_facts[s].slot = !queued_q[s] || 7'(slot_q[s]) < 7'(QUEUE_DEPTH);
      stream_facts[s].head = !queued_q[s] || u_fifo.head_valid;
      stream_facts[s].young = !queued_q[s] || end_age_q[s] < 13'(QUEUED_LIMIT + ENTRY_CYCLES);
      stream_facts[s].place = !queued_q[s] || slot_q[s] == place[s];
      stream_facts[s].wait_time = !queued_q[s] || wait_q[s] == 16'(ahead_q[s]) * 16'(ENTRY_CYCLES);
      stream_facts[s].ready = !queued_q[s] || ahead_q[s] != '0
                              || (u_fifo.head_valid && u_fifo.head.end_marker && u_fifo.head_stream == STREAM_BITS'(s));
      stream_facts[s].leaves = !queued_q[s] || 16'(end_age_q[s]) + 16'(head_left_q) + 16'(pending_q) + wait_q[s] <= 16'(QUEUED_LIMIT);
    end
  end

  // Lemmas on each queue slot, and on each slot and stream
  typedef struct packed {
    logic live;
    logic kept;
  } slot_facts_t;

  typedef struct packed {
    logic followed;
    logic entry;
  } pair_facts_t;

  slot_facts_t [QUEUE_DEPTH-1:0]              slot_facts;
  pair_facts_t [QUEUE_DEPTH-1:0][STREAMS-1:0] pair_facts;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic [5:0] slot_offset;
    logic       slot_end;

    assign slot_offset = (i >= 32'(u_fifo.queue_read_q)) ? 6'(i) - 6'(u_fifo.queue_read_q)
                                                         : 6'(i) + 6'(QUEUE_DEPTH) - 6'(u_fifo.queue_read_q);
    assign slot_end = live_q[i] && u_fifo.queue_q[i].end_marker;
    assign slot_facts[i].live = live_q[i] == (7'(slot_offset) < 7'(u_fifo.queue_fill_q));
    assign slot_facts[i].kept = !(live_q[i] && written[i]);

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
      assign pair_facts[i][s].followed = !(slot_end && u_fifo.queue_q[i].stream == STREAM_BITS'(s))
                                         || (queued_q[s] && slot_q[s] == 6'(i));
      assign pair_facts[i][s].entry = !(queued_q[s] && slot_q[s] == 6'(i))
                                      || (slot_end && u_fifo.queue_q[i].stream == STREAM_BITS'(s));
    end
  end

`ifdef NO_END_GAP
  // Check the FIFO's own bound with free ends
  always_comb begin
    if (rst_n) begin
      queue_bound: assert (queue_facts.bound);
    end
  end
`else
  // Take every lemma as held in the cycle before
  // Each task proves its own group of lemmas in a cycle from all groups in
  // the cycle before, so the tasks together make one induction over time.
  // The bound is proved only when every task of the link passes.
  logic lemmas_held_q = 1'b1;

  always_ff @(posedge clk) begin
    lemmas_held_q <= !rst_n || (&queue_facts && &head_facts && &run_facts && &stream_facts && &slot_facts && &pair_facts);
  end

  always_comb begin
    held: assume (lemmas_held_q);
  end

`ifdef PROVE_QUEUE
  // Prove the FIFO's own bound and the queue and packer lemmas
  always_comb begin
    if (rst_n) begin
      queue_bound: assert (queue_facts.bound);
      queue_pointers: assert (queue_facts.pointers);
      queue_fill: assert (queue_facts.fill);
      queue_count: assert (queue_facts.count);
      byte_part: assert (queue_facts.byte_part);
      room_0: assert (queue_facts.room_0);
      room_1: assert (queue_facts.room_1);
      event_markers: assert (queue_facts.event_markers);
      staged_markers: assert (queue_facts.staged_markers);
      single_end: assert (queue_facts.single_end);
      started_head: assert (queue_facts.started_head);
      started_left: assert (queue_facts.started_left);
      started_whole: assert (queue_facts.started_whole);
      head_live: assert (queue_facts.head_live);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot_check
    always_comb begin
      if (rst_n) begin
        slot_live: assert (slot_facts[i].live);
        slot_kept: assert (slot_facts[i].kept);
      end
    end
  end
`endif

`ifdef PROVE_HEAD
  // Prove the bound on the head's cycles
  always_comb begin
    if (rst_n) begin
      head_hold: assert (head_facts.hold);
      head_limit: assert (head_facts.limit);
      head_left: assert (head_facts.left);
      head_offload: assert (head_facts.offload);
    end
  end
`endif

`ifdef PROVE_RUNS
  // Prove the count of run words
  always_comb begin
    if (rst_n) begin
      run_busy_words: assert (run_facts.words);
      run_pairs: assert (&run_facts.pairs);
      run_quads: assert (&run_facts.quads);
      run_total: assert (run_facts.total);
      pending_limit: assert (run_facts.limit);
      pending_live: assert (run_facts.live);
      pending_hold: assert (run_facts.hold);
      pending_offload: assert (run_facts.offload);
      pending_drain: assert (run_facts.drain);
    end
  end
`endif

`ifdef PROVE_ENDS
  // Prove that stream PROVE_ENDS has one end at a time and that it leaves in time
  always_comb begin
    if (rst_n) begin
      one_end: assert (stream_facts[`PROVE_ENDS].one_end);
      input_age: assert (stream_facts[`PROVE_ENDS].input_age);
      event_age: assert (stream_facts[`PROVE_ENDS].event_age);
      staged_age: assert (stream_facts[`PROVE_ENDS].staged_age);
      end_slot: assert (stream_facts[`PROVE_ENDS].slot);
      end_head: assert (stream_facts[`PROVE_ENDS].head);
      end_young: assert (stream_facts[`PROVE_ENDS].young);
      end_place: assert (stream_facts[`PROVE_ENDS].place);
      end_wait: assert (stream_facts[`PROVE_ENDS].wait_time);
      end_ready: assert (stream_facts[`PROVE_ENDS].ready);
      end_leaves: assert (stream_facts[`PROVE_ENDS].leaves);
    end
  end
`endif

`ifdef PROVE_SLOTS
  // Prove that every queued end is followed
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_pair_check
    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
      always_comb begin
        if (rst_n) begin
          slot_followed: assert (pair_facts[i][s].followed);
          end_entry: assert (pair_facts[i][s].entry);
        end
      end
    end
  end
`endif
`endif

endmodule
