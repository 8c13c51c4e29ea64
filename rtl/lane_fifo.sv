// Lane FIFO

module lane_fifo
  import faujasite_pkg::*;
(
  input  logic                                clk,
  input  logic                                macro_clk,
  input  logic                                rst_n,
  input  logic                                scan_enable,

  // coder events
  input  logic                                segment_start_valid,
  input  logic [STREAM_BITS-1:0]              segment_start_stream,
  input  logic [1:0]                          byte_valid,
  input  logic [1:0][STREAM_BITS-1:0]         byte_stream,
  input  logic [1:0][7:0]                     byte_first,
  input  logic [1:0][7:0]                     byte_run,
  input  logic [1:0][11:0]                    byte_run_count,
  input  logic                                segment_end_valid,
  input  logic [STREAM_BITS-1:0]              segment_end_stream,

  // line being decided
  input  coding_info_t                        coding_info,

  // merger side
  output logic [STREAMS-1:0]                  descriptor_valid,
  output descriptor_t [STREAMS-1:0]           descriptor,
  input  logic [STREAMS-1:0]                  descriptor_pop,
  input  logic                                read_request,
  input  logic [STREAM_BITS-1:0]              read_stream,
  output logic [31:0]                         read_data,
  output logic                                read_data_valid,

  // loss events
  output logic [STREAMS-1:0]                  stream_lost,
  output logic                                segment_lost,
  output logic                                segment_discarded,
  output logic                                idle,

  // BIST bus
  input  logic                                bist_guard,
  input  logic                                bist_active,
  input  logic                                bist_men,
  input  logic                                bist_wen,
  input  logic                                bist_ren,
  input  logic                                bist_port_b,
  input  logic [8:0]                          bist_address,
  input  logic                                bist_data,
  input  logic                                bist_compare,
  input  logic                                bist_expect,
  input  logic                                bist_clear,
  output logic                                bist_fail_flag
);

  // Hold six entries a stream for a line end, on top of the end reservation
  // (36 entries at LANES = 4, 64 at LANES = 2). Decisions arrive as fast as
  // the packer pops, so the flushes' entries stay until the budgets run out.
  localparam int QUEUE_DEPTH = 8 + 7 * STREAMS;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int REGION_BITS = $clog2(REGION_WORDS);
  localparam int REGION_BYTES = 4 * REGION_WORDS;
  localparam int DESCRIPTOR_BITS = $clog2(DESCRIPTOR_DEPTH);
  localparam int COUNT_BITS = $clog2(REGION_BYTES);
  localparam int PAYLOAD_BITS = 16 + COUNT_BITS;

  // Byte events are refused while fewer than STREAMS + 2 entries are free,
  // so that every stream can still queue its end marker.
  localparam int BYTE_LIMIT_0 = QUEUE_DEPTH - STREAMS - 1;
  localparam int BYTE_LIMIT_1 = QUEUE_DEPTH - STREAMS - 2;

  // A segment end carries only what the packer needs, because its
  // descriptor is written into the stream's queue when the end is admitted.
  typedef struct packed {
    logic drop;
    logic push;
  } end_payload_t;

  typedef struct packed {
    logic [7:0]            first;
    logic [7:0]            run;
    logic [COUNT_BITS-1:0] count;
  } byte_payload_t;

  typedef struct packed {
    logic                    end_marker;
    logic [STREAM_BITS-1:0]  stream;
    logic [PAYLOAD_BITS-1:0] payload;
  } entry_t;

  // Register the coder events

  logic                        start_valid_q;
  logic [STREAM_BITS-1:0]      start_stream_q;
  logic [1:0]                  byte_valid_q;
  logic [1:0][STREAM_BITS-1:0] byte_stream_q;
  logic [1:0][7:0]             byte_first_q;
  logic [1:0][7:0]             byte_run_q;
  logic [1:0][11:0]            byte_count_q;
  logic                        end_valid_q;
  logic [STREAM_BITS-1:0]      end_stream_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
      start_stream_q <= '0;
      byte_valid_q <= '0;
      byte_stream_q <= '0;
      byte_first_q <= '0;
      byte_run_q <= '0;
      byte_count_q <= '0;
      end_valid_q <= 1'b0;
      end_stream_q <= '0;
    end else begin
      start_valid_q <= segment_start_valid;
      start_stream_q <= segment_start_stream;
      byte_valid_q <= byte_valid;
      byte_stream_q <= byte_stream;
      byte_first_q <= byte_first;
      byte_run_q <= byte_run;
      byte_count_q <= byte_run_count;
      end_valid_q <= segment_end_valid;
      end_stream_q <= segment_end_stream;
    end
  end

  // Decode the events per stream and prepare the lengths
  // The admission compares each length with the stream's free space at once,
  // so the add of two lengths for one stream is done a cycle ahead. Lengths
  // are held at 1023 at most, which still exceeds any region.

  logic                        event_valid_q;
  logic [STREAMS-1:0]          event_start_q;
  logic [STREAMS-1:0]          event_end_q;
  logic [STREAMS-1:0]          event_slot_0_q;
  logic [STREAMS-1:0]          event_slot_1_q;
  logic [9:0]                  event_length_0_q;
  logic [9:0]                  event_length_1_q;
  coding_info_t                event_info_q;
  entry_t                      entry_0;
  entry_t                      entry_1;
  entry_t                      event_entry_0_q;
  entry_t                      event_entry_1_q;
  logic [12:0]                 length_0;
  logic [12:0]                 length_1;
  logic [13:0]                 length_shared;
  logic                        shared_stream;

  function automatic logic [9:0] saturate(input logic [13:0] length);
    return (length > 14'd1023) ? 10'd1023 : length[9:0];
  endfunction

  assign length_0 = 13'(byte_count_q[0]) + 13'd1;
  assign length_1 = 13'(byte_count_q[1]) + 13'd1;
  assign shared_stream = byte_valid_q[0] && (byte_stream_q[0] == byte_stream_q[1]);
  assign length_shared = shared_stream ? 14'(length_0) + 14'(length_1) : 14'(length_1);

  always_comb begin
    byte_payload_t payload_0;
    byte_payload_t payload_1;
    payload_0.first = byte_first_q[0];
    payload_0.run = byte_run_q[0];
    payload_0.count = byte_count_q[0][COUNT_BITS-1:0];
    payload_1.first = byte_first_q[1];
    payload_1.run = byte_run_q[1];
    payload_1.count = byte_count_q[1][COUNT_BITS-1:0];
    entry_0.end_marker = 1'b0;
    entry_0.stream = byte_stream_q[0];
    entry_0.payload = payload_0;
    entry_1.end_marker = 1'b0;
    entry_1.stream = byte_stream_q[1];
    entry_1.payload = payload_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      event_start_q <= '0;
      event_end_q <= '0;
      event_slot_0_q <= '0;
      event_slot_1_q <= '0;
      event_length_0_q <= '0;
      event_length_1_q <= '0;
      event_info_q <= '0;
      event_entry_0_q <= '0;
      event_entry_1_q <= '0;
    end else begin
      event_valid_q <= start_valid_q || (byte_valid_q != '0) || end_valid_q;
      for (int s = 0; s < STREAMS; s++) begin
        event_start_q[s] <= start_valid_q && (start_stream_q == STREAM_BITS'(s));
        event_end_q[s] <= end_valid_q && (end_stream_q == STREAM_BITS'(s));
        event_slot_0_q[s] <= byte_valid_q[0] && (byte_stream_q[0] == STREAM_BITS'(s));
        event_slot_1_q[s] <= byte_valid_q[1] && (byte_stream_q[1] == STREAM_BITS'(s));
      end
      event_length_0_q <= saturate(14'(length_0));
      event_length_1_q <= saturate(length_shared);
      event_info_q <= coding_info;
      event_entry_0_q <= entry_0;
      event_entry_1_q <= entry_1;
    end
  end

  // Admission state per stream

  logic [STREAMS-1:0]       active_q;
  logic [STREAMS-1:0]       lost_q;
  logic [STREAMS-1:0]       awaiting_restart_q;
  logic [STREAMS-1:0][9:0]  free_bytes_q;
  // region_free_q is the free space with the open segment's bytes given back,
  // so a lost or discarded segment restores it without an add.
  logic [STREAMS-1:0][9:0]  region_free_q;
  logic [STREAMS-1:0][2:0]  reserved_q;
  coding_info_t             segment_info_q [STREAMS];

  logic [STREAMS-1:0]       active_d;
  logic [STREAMS-1:0]       lost_d;
  logic [STREAMS-1:0]       awaiting_restart_d;
  logic [STREAMS-1:0][9:0]  free_bytes_d;
  logic [STREAMS-1:0][9:0]  region_free_d;
  logic [STREAMS-1:0][2:0]  reserved_d;
  logic [STREAMS-1:0]       capture_info;
  logic [STREAMS-1:0]       stream_lost_d;

  logic [QUEUE_BITS:0]      queue_count_q;
  logic                     room_0_q;
  logic                     room_1_q;
  logic [1:0]               accept;
  logic                     end_accept;
  entry_t                   entry_end;
  logic                     lost_event_d;
  logic                     discard_event_d;
  logic [STREAMS-1:0]       admit_descriptor;
  descriptor_t              admitted;
  logic [9:0]               admitted_region;
  logic [9:0]               admitted_free;

  // Apply start, bytes and end in order for each stream. When one stream
  // ends and starts in the same cycle, the end is taken first.
  always_comb begin
    accept = '0;
    end_accept = 1'b0;
    lost_event_d = 1'b0;
    discard_event_d = 1'b0;
    entry_end = '0;
    admit_descriptor = '0;
    admitted = '0;
    admitted_region = '0;
    admitted_free = '0;
    capture_info = '0;
    stream_lost_d = '0;
    reserved_d = '0;

    for (int s = 0; s < STREAMS; s++) begin
      logic        starts;
      logic        ends;
      logic        slot_0;
      logic        slot_1;
      logic        end_first;
      logic        live;
      logic        fresh;
      logic        fit_0;
      logic        fit_1;
      logic        lose;
      logic        discard;
      logic [9:0]  free_start;
      logic [9:0]  restored;
      logic [9:0]  returned;
      logic [9:0]  kept;
      logic [9:0]  kept_0;
      logic [9:0]  kept_1;
      logic [9:0]  reserved_next;
      logic        closing_lost;
      end_payload_t closing;

      starts = event_start_q[s];
      ends = event_end_q[s];
      slot_0 = event_slot_0_q[s];
      slot_1 = event_slot_1_q[s];
      end_first = starts && ends;
      fresh = event_info_q.restart[s] || event_info_q.frame_start;
      // Words read by the merger this cycle return to both counts. The
      // candidate counts for every outcome are formed before the admission
      // decides, which then only selects one.
      returned = (read_request && (read_stream == STREAM_BITS'(s))) ? 10'd4 : 10'd0;
      free_start = free_bytes_q[s];
      restored = region_free_q[s] + returned;
      kept = free_bytes_q[s] + returned;
      kept_0 = free_bytes_q[s] + returned - event_length_0_q;
      kept_1 = free_bytes_q[s] + returned - event_length_1_q;

      discard = 1'b0;
      closing = '0;
      closing_lost = 1'b0;
      active_d[s] = active_q[s];
      lost_d[s] = lost_q[s];
      awaiting_restart_d[s] = awaiting_restart_q[s];
      free_bytes_d[s] = free_bytes_q[s];
      region_free_d[s] = restored;
      reserved_next = 10'(reserved_q[s]);

      // start before the bytes
      if (starts && !end_first) begin
        capture_info[s] = 1'b1;
        active_d[s] = 1'b1;
        lost_d[s] = awaiting_restart_q[s] && !fresh;
        awaiting_restart_d[s] = awaiting_restart_q[s] && !fresh;
        stream_lost_d[s] = awaiting_restart_q[s] && !fresh;
      end

      // bytes that fit in the free part of the region
      live = active_d[s] && !lost_d[s];
      fit_0 = event_length_0_q <= free_start;
      fit_1 = event_length_1_q <= free_start;
      lose = 1'b0;
      free_bytes_d[s] = kept;

      if (slot_0 && live) begin
        if (fit_0 && room_0_q) begin
          accept[0] = 1'b1;
          free_bytes_d[s] = kept_0;
        end else begin
          lose = 1'b1;
        end
      end

      if (slot_1 && live && !lose) begin
        // slot 1's length already holds slot 0's when they share the stream
        if (fit_1 && room_1_q) begin
          accept[1] = 1'b1;
          free_bytes_d[s] = kept_1;
        end else begin
          lose = 1'b1;
        end
      end

      if (lose) begin
        lost_d[s] = 1'b1;
        awaiting_restart_d[s] = 1'b1;
        stream_lost_d[s] = 1'b1;
        free_bytes_d[s] = restored;
      end

      // end after the bytes
      if (ends) begin
        discard = reserved_q[s] == 3'(DESCRIPTOR_DEPTH);
        closing_lost = lost_d[s] || !active_d[s];
        closing.drop = closing_lost || discard;
        closing.push = !discard;
        admit_descriptor[s] = !discard;
        admitted.frame_start = segment_info_q[s].frame_start;
        admitted.restart = segment_info_q[s].restart[s];
        admitted.lost = closing_lost;
        admitted.frame = segment_info_q[s].frame;
        admitted.line = segment_info_q[s].line;
        admitted_region = region_free_d[s];
        admitted_free = free_bytes_d[s];
        end_accept = 1'b1;
        entry_end.end_marker = 1'b1;
        entry_end.stream = STREAM_BITS'(s);
        entry_end.payload = PAYLOAD_BITS'(closing);
        if (discard) begin
          discard_event_d = 1'b1;
          awaiting_restart_d[s] = 1'b1;
          stream_lost_d[s] = 1'b1;
          free_bytes_d[s] = restored;
        end else begin
          lost_event_d = closing_lost;
          reserved_next = reserved_next + 10'd1;
          free_bytes_d[s] = free_bytes_d[s] & ~10'd3;
          region_free_d[s] = free_bytes_d[s];
        end
        active_d[s] = 1'b0;
        lost_d[s] = 1'b0;
      end

      // start after an end in the same cycle
      if (end_first) begin
        capture_info[s] = 1'b1;
        active_d[s] = 1'b1;
        lost_d[s] = awaiting_restart_d[s] && !fresh;
        stream_lost_d[s] = stream_lost_d[s] || (awaiting_restart_d[s] && !fresh);
        awaiting_restart_d[s] = awaiting_restart_d[s] && !fresh;
      end

      // words read and descriptors popped by the merger
      if (descriptor_pop[s]) begin
        reserved_next = reserved_next - 10'd1;
      end
      reserved_d[s] = reserved_next[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= '0;
      lost_q <= '0;
      awaiting_restart_q <= '0;
      free_bytes_q <= {STREAMS{10'(REGION_BYTES)}};
      region_free_q <= {STREAMS{10'(REGION_BYTES)}};
      reserved_q <= '0;
      stream_lost <= '0;
      segment_lost <= 1'b0;
      segment_discarded <= 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        segment_info_q[s] <= '0;
      end
    end else begin
      active_q <= active_d;
      lost_q <= lost_d;
      awaiting_restart_q <= awaiting_restart_d;
      free_bytes_q <= free_bytes_d;
      region_free_q <= region_free_d;
      reserved_q <= reserved_d;
      stream_lost <= stream_lost_d;
      segment_lost <= lost_event_d;
      segment_discarded <= discard_event_d;
      for (int s = 0; s < STREAMS; s++) begin
        if (capture_info[s]) begin
          segment_info_q[s] <= event_info_q;
        end
      end
    end
  end

  // Event queue
  // Admitted entries are written into the queue one cycle later, to keep the
  // free-space compare out of the queue write. queue_count_q counts them from
  // admission on, so the room check covers the staged entries too.

  entry_t                queue_q [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write_q;
  logic [QUEUE_BITS-1:0] queue_read_q;
  logic [QUEUE_BITS:0]   queue_fill_q;
  logic [1:0]            staged_accept_q;
  logic                  staged_end_q;
  entry_t                staged_entry_0_q;
  entry_t                staged_entry_1_q;
  entry_t                staged_entry_end_q;
  logic [QUEUE_BITS-1:0] index_1;
  logic [QUEUE_BITS-1:0] index_end;
  logic [1:0]            entries_in;
  logic [1:0]            entries_written;
  logic                  queue_pop;
  entry_t                head;
  logic                  head_valid;

  function automatic logic [QUEUE_BITS-1:0] advance(input logic [QUEUE_BITS-1:0] index, input logic [1:0] step);
    logic [QUEUE_BITS:0] sum;
    sum = (QUEUE_BITS + 1)'(index) + (QUEUE_BITS + 1)'(step);
    if (sum >= (QUEUE_BITS + 1)'(QUEUE_DEPTH)) begin
      sum = sum - (QUEUE_BITS + 1)'(QUEUE_DEPTH);
    end
    return sum[QUEUE_BITS-1:0];
  endfunction

  assign entries_in = 2'(accept[0]) + 2'(accept[1]) + 2'(end_accept);

  // Compare the count with each limit it can reach next cycle
  // The room flags are registered, so that the admission does not wait for
  // the count update. The compares take only queue_count_q, and the entries
  // of this cycle pick the result.
  logic [3:0]            room_0_kept;
  logic [3:0]            room_0_popped;
  logic [3:0]            room_1_kept;
  logic [3:0]            room_1_popped;
  logic                  room_0_next;
  logic                  room_1_next;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      room_0_kept[e] = 32'(queue_count_q) + e <= BYTE_LIMIT_0;
      room_0_popped[e] = 32'(queue_count_q) + e <= BYTE_LIMIT_0 + 1;
      room_1_kept[e] = 32'(queue_count_q) + e <= BYTE_LIMIT_1;
      room_1_popped[e] = 32'(queue_count_q) + e <= BYTE_LIMIT_1 + 1;
    end
  end

  assign room_0_next = queue_pop ? room_0_popped[entries_in] : room_0_kept[entries_in];
  assign room_1_next = queue_pop ? room_1_popped[entries_in] : room_1_kept[entries_in];

  // Stage the admitted entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_accept_q <= '0;
      staged_end_q <= 1'b0;
      staged_entry_0_q <= '0;
      staged_entry_1_q <= '0;
      staged_entry_end_q <= '0;
      queue_count_q <= '0;
      room_0_q <= 1'b1;
      room_1_q <= 1'b1;
    end else begin
      staged_accept_q <= accept;
      staged_end_q <= end_accept;
      staged_entry_0_q <= event_entry_0_q;
      staged_entry_1_q <= event_entry_1_q;
      staged_entry_end_q <= entry_end;
      queue_count_q <= queue_count_q + (QUEUE_BITS + 1)'(entries_in) - (QUEUE_BITS + 1)'(queue_pop);
      room_0_q <= room_0_next;
      room_1_q <= room_1_next;
    end
  end

  // Write the staged entries in order
  assign index_1 = advance(queue_write_q, 2'(staged_accept_q[0]));
  assign index_end = advance(index_1, 2'(staged_accept_q[1]));
  assign entries_written = 2'(staged_accept_q[0]) + 2'(staged_accept_q[1]) + 2'(staged_end_q);
  assign head = queue_q[queue_read_q];
  assign head_valid = queue_fill_q != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_fill_q <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (staged_accept_q[0] && (queue_write_q == QUEUE_BITS'(i))) begin
          queue_q[i] <= staged_entry_0_q;
        end
        if (staged_accept_q[1] && (index_1 == QUEUE_BITS'(i))) begin
          queue_q[i] <= staged_entry_1_q;
        end
        if (staged_end_q && (index_end == QUEUE_BITS'(i))) begin
          queue_q[i] <= staged_entry_end_q;
        end
      end
      queue_write_q <= advance(queue_write_q, entries_written);
      queue_read_q <= advance(queue_read_q, 2'(queue_pop));
      queue_fill_q <= queue_fill_q + (QUEUE_BITS + 1)'(entries_written) - (QUEUE_BITS + 1)'(queue_pop);
    end
  end

  // Packer

  logic [STREAMS-1:0][23:0]            partial_q;
  logic [STREAMS-1:0][1:0]             partial_count_q;
  logic [STREAMS-1:0][REGION_BITS-1:0] write_pointer_q;
  logic [STREAMS-1:0][REGION_BITS-1:0] segment_base_q;
  logic                                started_q;
  logic [COUNT_BITS-1:0]               remaining_q;

  byte_payload_t                       head_bytes;
  end_payload_t                        head_end;
  logic [STREAM_BITS-1:0]              head_stream;
  logic [23:0]                         partial;
  logic [1:0]                          partial_count;
  logic                                first_pending;
  logic [COUNT_BITS-1:0]               remaining;
  logic [10:0]                         total;
  logic [3:0][7:0]                     assembled;
  logic [3:0][7:0]                     padded;
  logic                                complete;
  logic [COUNT_BITS-1:0]               left;
  logic                                offload;
  logic                                head_go;
  logic                                bytes_go;
  logic                                end_now;
  logic                                end_wait;
  logic                                park;
  logic                                word_write;
  logic [31:0]                         word_data;
  logic [STREAMS-1:0]                  push;

  logic [STREAMS-1:0]                  run_busy_q;
  logic [STREAMS-1:0][REGION_BITS-1:0] run_pointer_q;
  logic [STREAMS-1:0][REGION_BITS-1:0] run_words_q;
  logic [STREAMS-1:0][7:0]             run_byte_q;
  logic [STREAMS-1:0]                  parked_q;
  logic [STREAM_BITS-1:0]              run_stream;
  logic                                run_write;

  assign head_bytes = head.payload;
  assign head_end = head.payload[1:0];
  assign head_stream = head.stream;

  // Hold an end while the stream's previous end is still parked
  assign head_go = head_valid && !(head.end_marker && parked_q[head_stream]);
  assign bytes_go = head_go && !head.end_marker;
  assign end_now = head_go && head.end_marker;
  assign partial = partial_q[head_stream];
  assign partial_count = partial_count_q[head_stream];
  assign first_pending = !started_q;
  assign remaining = started_q ? remaining_q : head_bytes.count;
  assign total = 11'(partial_count) + 11'(first_pending) + 11'(remaining);
  assign complete = total >= 11'd4;
  assign left = COUNT_BITS'(total - 11'd4);

  // Hand the whole words of a long run to the stream's run writer
  // Every stream can release a run of up to a region of equal bytes at one
  // line end. Each stream has its own run writer, so the head pops after the
  // run's first word and never waits for another stream's run. A stream whose
  // writer is still busy writes a further run from the head.
  assign offload = complete && (left >= COUNT_BITS'(4)) && !run_busy_q[head_stream];

  // Park the push of an end whose stream still has run words to write
  // The end's own word and pointers are done at once, so the stream's next
  // segment can follow. A dropped segment cancels its run instead, because
  // its space is given back.
  assign end_wait = run_busy_q[head_stream] && !head_end.drop;
  assign park = end_now && end_wait;

  // Line up the held bytes, the first byte and the run byte
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k < 3 && 2'(k) < partial_count) begin
        assembled[3 - k] = partial[23 - 8 * k -: 8];
        padded[3 - k] = partial[23 - 8 * k -: 8];
      end else if (first_pending && (2'(k) == partial_count)) begin
        assembled[3 - k] = head_bytes.first;
        padded[3 - k] = 8'h00;
      end else begin
        assembled[3 - k] = head_bytes.run;
        padded[3 - k] = 8'h00;
      end
    end
  end

  always_comb begin
    queue_pop = 1'b0;
    word_write = 1'b0;
    word_data = assembled;
    if (bytes_go) begin
      word_write = complete;
      queue_pop = !complete || (left == '0) || offload;
    end else if (end_now) begin
      word_write = !head_end.drop && (partial_count != '0);
      word_data = padded;
      queue_pop = 1'b1;
    end
  end

  // Push a parked end once its run is written, else at the end itself
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      if (parked_q[s]) begin
        push[s] = !run_busy_q[s];
      end else begin
        push[s] = end_now && head_end.push && !end_wait && (head_stream == STREAM_BITS'(s));
      end
    end
  end

  // Give a free write cycle to the lowest busy run writer
  always_comb begin
    run_stream = '0;
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (run_busy_q[s]) begin
        run_stream = STREAM_BITS'(s);
      end
    end
  end

  assign run_write = (run_busy_q != '0) && !word_write;

  logic                   write_valid_q;
  logic [8:0]             write_address_q;
  logic [31:0]            write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= '0;
      partial_count_q <= '0;
      write_pointer_q <= '0;
      segment_base_q <= '0;
      started_q <= 1'b0;
      remaining_q <= '0;
      write_valid_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      write_valid_q <= word_write || run_write;
      if (word_write) begin
        write_address_q <= {head_stream, write_pointer_q[head_stream]};
        write_data_q <= word_data;
      end else if (run_write) begin
        write_address_q <= {run_stream, run_pointer_q[run_stream]};
        write_data_q <= {4{run_byte_q[run_stream]}};
      end

      // bytes
      if (bytes_go) begin
        if (offload) begin
          write_pointer_q[head_stream] <= write_pointer_q[head_stream] + 1'b1 + REGION_BITS'(left >> 2);
          partial_q[head_stream] <= {3{head_bytes.run}};
          partial_count_q[head_stream] <= left[1:0];
          started_q <= 1'b0;
        end else if (complete) begin
          write_pointer_q[head_stream] <= write_pointer_q[head_stream] + 1'b1;
          partial_count_q[head_stream] <= '0;
          started_q <= left != '0;
          remaining_q <= left;
        end else begin
          partial_q[head_stream] <= assembled[3:1];
          partial_count_q[head_stream] <= total[1:0];
          started_q <= 1'b0;
        end
      end

      // segment end
      if (end_now) begin
        partial_count_q[head_stream] <= '0;
        if (head_end.drop) begin
          write_pointer_q[head_stream] <= segment_base_q[head_stream];
        end else if (word_write) begin
          write_pointer_q[head_stream] <= write_pointer_q[head_stream] + 1'b1;
          segment_base_q[head_stream] <= write_pointer_q[head_stream] + 1'b1;
        end else begin
          segment_base_q[head_stream] <= write_pointer_q[head_stream];
        end
      end
    end
  end

  // Run writers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_busy_q <= '0;
      run_pointer_q <= '0;
      run_words_q <= '0;
      run_byte_q <= '0;
    end else begin
      if (run_write) begin
        run_busy_q[run_stream] <= run_words_q[run_stream] != REGION_BITS'(1);
        run_pointer_q[run_stream] <= run_pointer_q[run_stream] + 1'b1;
        run_words_q[run_stream] <= run_words_q[run_stream] - 1'b1;
      end
      if (bytes_go && offload) begin
        run_busy_q[head_stream] <= 1'b1;
        run_pointer_q[head_stream] <= write_pointer_q[head_stream] + 1'b1;
        run_words_q[head_stream] <= REGION_BITS'(left >> 2);
        run_byte_q[head_stream] <= head_bytes.run;
      end
      if (end_now && head_end.drop) begin
        run_busy_q[head_stream] <= 1'b0;
      end
    end
  end

  // Parked ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (parked_q[s]) begin
          parked_q[s] <= run_busy_q[s];
        end else begin
          parked_q[s] <= park && (head_stream == STREAM_BITS'(s));
        end
      end
    end
  end

  // Descriptor queues

  descriptor_t                               descriptors_q [STREAMS][DESCRIPTOR_DEPTH];
  logic [STREAMS-1:0][DESCRIPTOR_BITS:0]     descriptor_stored_q;
  logic [STREAMS-1:0][DESCRIPTOR_BITS:0]     descriptor_count_q;
  logic [STREAMS-1:0]                        admit_q;
  descriptor_t                               admitted_q;
  logic [9:0]                                admitted_region_q;
  logic [9:0]                                admitted_free_q;
  logic [9:0]                                admitted_bytes;
  descriptor_t                               written;
  logic [STREAMS-1:0]                        push_q;

  // Show a descriptor one cycle after its last word is written, because a
  // port B read of the word in the write cycle returns the old contents.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q <= '0;
    end else begin
      push_q <= push;
    end
  end

  // Hold the admitted descriptor for a cycle before it is written
  // The segment's bytes are the region space less the free space. The
  // subtraction, word count and pad are left to this cycle, out of the
  // admission.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_q <= '0;
      admitted_q <= '0;
      admitted_region_q <= '0;
      admitted_free_q <= '0;
    end else begin
      admit_q <= admit_descriptor;
      admitted_q <= admitted;
      admitted_region_q <= admitted_region;
      admitted_free_q <= admitted_free;
    end
  end

  always_comb begin
    admitted_bytes = admitted_q.lost ? 10'd0 : admitted_region_q - admitted_free_q;
    written = admitted_q;
    written.length_words = 8'((11'(admitted_bytes) + 11'd3) >> 2);
    written.pad_bytes = 2'(3'd4 - 3'(admitted_bytes[1:0]));
  end

  // Shift each queue towards its head, so the merger reads entry 0 directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_stored_q <= '0;
      descriptor_count_q <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < DESCRIPTOR_DEPTH; i++) begin
          descriptors_q[s][i] <= '0;
        end
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int i = 0; i < DESCRIPTOR_DEPTH; i++) begin
          if (descriptor_pop[s] && i < DESCRIPTOR_DEPTH - 1) begin
            descriptors_q[s][i] <= descriptors_q[s][(i + 1) % DESCRIPTOR_DEPTH];
          end
          if (admit_q[s] && (descriptor_stored_q[s] == (DESCRIPTOR_BITS + 1)'(i + (descriptor_pop[s] ? 1 : 0)))) begin
            descriptors_q[s][i] <= written;
          end
        end
        descriptor_stored_q[s] <= descriptor_stored_q[s] + (DESCRIPTOR_BITS + 1)'(admit_q[s]) - (DESCRIPTOR_BITS + 1)'(descriptor_pop[s]);
        descriptor_count_q[s] <= descriptor_count_q[s] + (DESCRIPTOR_BITS + 1)'(push_q[s]) - (DESCRIPTOR_BITS + 1)'(descriptor_pop[s]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      descriptor_valid[s] = descriptor_count_q[s] != '0;
      descriptor[s] = descriptors_q[s][0];
    end
  end

  // Word reads for the merger

  logic [STREAMS-1:0][REGION_BITS-1:0] read_pointer_q;
  logic                                read_pending_q;
  logic [31:0]                         macro_read_data;
  logic [31:0]                         unused_a_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_pending_q <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (read_request) begin
        read_pointer_q[read_stream] <= read_pointer_q[read_stream] + 1'b1;
      end
      read_pending_q <= read_request;
      read_data_valid <= read_pending_q;
    end
  end

  // Capture DOUT at the macro every cycle
  // The flop takes no enable, because a mux ahead of it would eat into the
  // macro read path. Its value counts only with read_data_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_read_data;
    end
  end

  // Region memory, written on port A and read on port B

  sram_2p_512x32 u_ram (
    .clk(clk),
    .macro_clk(macro_clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .a_enable(write_valid_q),
    .a_write(1'b1),
    .a_address(write_address_q),
    .a_write_data(write_data_q),
    .a_write_mask({32{1'b1}}),
    .a_read_data(unused_a_read_data),
    .b_enable(read_request),
    .b_write(1'b0),
    .b_address({read_stream, read_pointer_q[read_stream]}),
    .b_write_data('0),
    .b_write_mask('0),
    .b_read_data(macro_read_data),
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
    .bist_fail_flag(bist_fail_flag)
  );

  assign idle = !start_valid_q && (byte_valid_q == '0) && !end_valid_q && !event_valid_q && (active_q == '0) && (admit_q == '0)
              && (queue_count_q == '0) && !write_valid_q && (run_busy_q == '0) && (parked_q == '0) && (push_q == '0)
              && (descriptor_valid == '0);

  // Checks
  // verilator lint_off SYNCASYNCNET

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_count_q <= (QUEUE_BITS + 1)'(QUEUE_DEPTH))
    else $error("lane_fifo: event queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(start_valid_q && end_valid_q && start_stream_q == end_stream_q)
    || !((byte_valid_q[0] && byte_stream_q[0] == start_stream_q) || (byte_valid_q[1] && byte_stream_q[1] == start_stream_q)))
    else $error("lane_fifo: bytes in the cycle where a stream ends and starts");

  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !push_q[s] || descriptor_count_q[s] < (DESCRIPTOR_BITS + 1)'(DESCRIPTOR_DEPTH))
      else $error("lane_fifo: descriptor queue %0d overflow", s);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !event_start_q[s] || !active_q[s] || event_end_q[s])
      else $error("lane_fifo: stream %0d starts a segment twice", s);
  end

endmodule
