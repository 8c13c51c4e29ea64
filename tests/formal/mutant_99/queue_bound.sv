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

  localparam int QUEUE_DEPTH = 8 + 4 * STREAMS;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  // Cycles that any entry can hold the head, with the parked end ahead of it
  localparam int ENTRY_CYCLES = 130;
  localparam int WAIT_LIMIT = QUEUE_DEPTH * ENTRY_CYCLES + 16;
  localparam int AGE_MAX = 8191;
  localparam int END_GAP = WAIT_LIMIT + 1;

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
  logic [STREAMS-1:0][12:0] age_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q <= {STREAMS{13'(AGE_MAX)}};
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (segment_end_valid && segment_end_stream == STREAM_BITS'(s)) begin
          age_q[s] <= '0;
        end else if (age_q[s] != 13'(AGE_MAX)) begin
          age_q[s] <= age_q[s] + 13'd1;
        end
      end
    end
  end

`ifndef NO_END_GAP
  // Take the end spacing of each stream as given
  always_comb begin
    if (rst_n && segment_end_valid) begin
      end_gap: assume (age_q[segment_end_stream] >= 13'(END_GAP));
    end
  end
`endif

  // Bound the cycles left until the head pops
  // A started byte run writes four bytes a cycle. A head of the parked
  // stream waits for the run writer, and the parked end takes one more cycle.
  logic [15:0] head_cycles;
  logic [15:0] run_cycles;
  logic [15:0] park_cycles;

  assign run_cycles = u_fifo.started_q ? 16'(u_fifo.remaining_q >> 2) + 16'd1
                                       : 16'((11'(u_fifo.partial_count_q[u_fifo.head_stream]) + 11'd1 + 11'(u_fifo.head_bytes.count)) >> 2) + 16'd1;
  assign park_cycles = !u_fifo.parked_q ? 16'd0
                     : (u_fifo.parked_stream_q == u_fifo.head_stream) ? 16'(u_fifo.run_words_q) + 16'd1
                     : 16'd1;
  assign head_cycles = !u_fifo.head_valid ? 16'(ENTRY_CYCLES)
                     : (u_fifo.head.end_marker ? 16'd1 : run_cycles) + park_cycles;

  // Follow each queued segment end
  // An end is written at index_end in the cycle after its admission and
  // leaves when it pops from the head, parked or not.
  logic [STREAMS-1:0]                  queued_q;
  logic [STREAMS-1:0][5:0]             slot_q;
  logic [STREAMS-1:0][5:0]             offset;
  logic [STREAMS-1:0]                  staged;
  logic [STREAMS-1:0][1:0]             in_flight;
  logic [4:0]                          end_entries;
  logic signed [8:0]                   byte_entries;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
      slot_q <= '0;
    end else begin
      if (u_fifo.queue_pop && u_fifo.head_valid && u_fifo.head.end_marker) begin
        queued_q[u_fifo.head_stream] <= 1'b0;
      end
      if (u_fifo.staged_end_q) begin
        queued_q[u_fifo.staged_entry_end_q.stream] <= 1'b1;
        slot_q[u_fifo.staged_entry_end_q.stream] <= 6'(u_fifo.index_end);
      end
    end
  end

  always_comb begin
    end_entries = 5'(u_fifo.staged_end_q);
    for (int s = 0; s < STREAMS; s++) begin
      offset[s] = (slot_q[s] >= 6'(u_fifo.queue_read_q)) ? slot_q[s] - 6'(u_fifo.queue_read_q)
                                                         : slot_q[s] + 6'(QUEUE_DEPTH) - 6'(u_fifo.queue_read_q);
      staged[s] = u_fifo.staged_end_q && u_fifo.staged_entry_end_q.stream == STREAM_BITS'(s);
      in_flight[s] = 2'(u_fifo.end_valid_q && u_fifo.end_stream_q == STREAM_BITS'(s)) + 2'(u_fifo.event_end_q[s]);
      end_entries = end_entries + 5'(queued_q[s]);
    end
    byte_entries = 9'(u_fifo.queue_count_q) - 9'(end_entries);
  end

  // FIFO's own bound
  always_comb begin
    if (rst_n) begin
      queue_bound: assert (u_fifo.queue_count_q <= 7'(QUEUE_DEPTH));
    end
  end

`ifndef NO_END_GAP
  // Queue lemmas
  logic [7:0] queue_distance;
  logic [2:0] queue_staged;

  assign queue_distance = (u_fifo.queue_write_q >= u_fifo.queue_read_q)
                        ? 8'(u_fifo.queue_write_q) - 8'(u_fifo.queue_read_q)
                        : 8'(u_fifo.queue_write_q) + 8'(QUEUE_DEPTH) - 8'(u_fifo.queue_read_q);
  assign queue_staged = 3'(u_fifo.staged_accept_q[0]) + 3'(u_fifo.staged_accept_q[1]) + 3'(u_fifo.staged_end_q);

  always_comb begin
    if (rst_n) begin
      queue_pointers: assert (u_fifo.queue_write_q < QUEUE_DEPTH && u_fifo.queue_read_q < QUEUE_DEPTH);
      queue_fill: assert ((u_fifo.queue_fill_q == QUEUE_DEPTH) ? (u_fifo.queue_write_q == u_fifo.queue_read_q)
                                                              : (8'(u_fifo.queue_fill_q) == queue_distance));
      queue_count: assert (8'(u_fifo.queue_count_q) == 8'(u_fifo.queue_fill_q) + 8'(queue_staged));
      byte_part: assert (byte_entries <= 9'sd32);
      room_0: assert (u_fifo.room_0_q == (u_fifo.queue_count_q <= 7'(u_fifo.BYTE_LIMIT_0)));
      room_1: assert (u_fifo.room_1_q == (u_fifo.queue_count_q <= 7'(u_fifo.BYTE_LIMIT_1)));
      event_markers: assert (!u_fifo.event_entry_0_q.end_marker && !u_fifo.event_entry_1_q.end_marker);
      staged_markers: assert (!u_fifo.staged_entry_0_q.end_marker && !u_fifo.staged_entry_1_q.end_marker
                              && (!u_fifo.staged_end_q || u_fifo.staged_entry_end_q.end_marker));
      started_head: assert (!u_fifo.started_q || u_fifo.bytes_go);
      started_left: assert (!u_fifo.started_q || u_fifo.remaining_q != '0);
      started_whole: assert (!u_fifo.started_q || u_fifo.partial_count_q[u_fifo.head_stream] == '0);
      run_idle: assert (u_fifo.run_busy_q || u_fifo.run_words_q == '0);
      run_words: assert (!u_fifo.run_busy_q || u_fifo.run_words_q != '0);
      single_end: assert ((u_fifo.event_end_q & (u_fifo.event_end_q - 1'b1)) == '0);
    end
  end

  // One end of each stream at a time, and each end leaves in time
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    always_comb begin
      if (rst_n) begin
        one_end: assert (3'(in_flight[s]) + 3'(staged[s]) + 3'(queued_q[s]) <= 3'd1);
        input_age: assert (!(u_fifo.end_valid_q && u_fifo.end_stream_q == STREAM_BITS'(s)) || age_q[s] == 13'd0);
        event_age: assert (!u_fifo.event_end_q[s] || age_q[s] == 13'd1);
        staged_age: assert (!staged[s] || age_q[s] == 13'd2);
        if (queued_q[s]) begin
          end_slot: assert (slot_q[s] < 6'(QUEUE_DEPTH) && offset[s] < 6'(u_fifo.queue_fill_q));
          end_leaves: assert (16'(age_q[s]) + head_cycles + 16'(offset[s]) * 16'(ENTRY_CYCLES) <= 16'(WAIT_LIMIT));
        end
      end
    end
  end

  // Every queued end is followed
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic [5:0] slot_offset;

    assign slot_offset = (i >= 32'(u_fifo.queue_read_q)) ? 6'(i) - 6'(u_fifo.queue_read_q)
                                                         : 6'(i) + 6'(QUEUE_DEPTH) - 6'(u_fifo.queue_read_q);

    always_comb begin
      if (rst_n && slot_offset < 6'(u_fifo.queue_fill_q) && u_fifo.queue_q[i].end_marker) begin
        slot_followed: assert (queued_q[u_fifo.queue_q[i].stream] && slot_q[u_fifo.queue_q[i].stream] == 6'(i));
      end
    end

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
      always_comb begin
        if (rst_n && queued_q[s] && slot_q[s] == 6'(i)) begin
          end_entry: assert (u_fifo.queue_q[i].end_marker && u_fifo.queue_q[i].stream == STREAM_BITS'(s));
        end
      end
    end
  end

`endif

endmodule
