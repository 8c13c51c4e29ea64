// Lane FIFO miter, original against mutant 98

module fifo_miter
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
  input  logic                        bist_clear,

  input  logic [31:0]                 macro_a_read_data,
  input  logic [31:0]                 macro_b_read_data
);

  typedef struct packed {
    logic [STREAMS-1:0]        descriptor_valid;
    descriptor_t [STREAMS-1:0] descriptor;
    logic [31:0]               read_data;
    logic                      read_data_valid;
    logic [STREAMS-1:0]        stream_lost;
    logic                      segment_lost;
    logic                      segment_discarded;
    logic                      idle;
    logic                      bist_fail_flag;
  } fifo_outputs_t;

  fifo_outputs_t original;
  fifo_outputs_t mutant;

  lane_fifo u_original (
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
    .descriptor_valid(original.descriptor_valid),
    .descriptor(original.descriptor),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(original.read_data),
    .read_data_valid(original.read_data_valid),
    .stream_lost(original.stream_lost),
    .segment_lost(original.segment_lost),
    .segment_discarded(original.segment_discarded),
    .idle(original.idle),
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
    .bist_fail_flag(original.bist_fail_flag)
  );

  lane_fifo_mutant u_mutant (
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
    .descriptor_valid(mutant.descriptor_valid),
    .descriptor(mutant.descriptor),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(mutant.read_data),
    .read_data_valid(mutant.read_data_valid),
    .stream_lost(mutant.stream_lost),
    .segment_lost(mutant.segment_lost),
    .segment_discarded(mutant.segment_discarded),
    .idle(mutant.idle),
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
    .bist_fail_flag(mutant.bist_fail_flag)
  );

  // Collect the macro pins of each copy
  typedef struct packed {
    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [8:0]  a_address;
    logic [31:0] a_data;
    logic [31:0] a_mask;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [8:0]  b_address;
    logic [31:0] b_data;
    logic [31:0] b_mask;
    logic        bist_enable;
    logic        a_bist_men;
    logic        b_bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_address;
    logic [31:0] bist_data;
  } macro_pins_t;

  macro_pins_t original_pins;
  macro_pins_t mutant_pins;

  assign original_pins = '{
    a_men: u_original.u_ram.u_macro.A_MEN,
    a_wen: u_original.u_ram.u_macro.A_WEN,
    a_ren: u_original.u_ram.u_macro.A_REN,
    a_address: u_original.u_ram.u_macro.A_ADDR,
    a_data: u_original.u_ram.u_macro.A_DIN,
    a_mask: u_original.u_ram.u_macro.A_BM,
    b_men: u_original.u_ram.u_macro.B_MEN,
    b_wen: u_original.u_ram.u_macro.B_WEN,
    b_ren: u_original.u_ram.u_macro.B_REN,
    b_address: u_original.u_ram.u_macro.B_ADDR,
    b_data: u_original.u_ram.u_macro.B_DIN,
    b_mask: u_original.u_ram.u_macro.B_BM,
    bist_enable: u_original.u_ram.u_macro.A_BIST_EN,
    a_bist_men: u_original.u_ram.u_macro.A_BIST_MEN,
    b_bist_men: u_original.u_ram.u_macro.B_BIST_MEN,
    bist_wen: u_original.u_ram.u_macro.A_BIST_WEN,
    bist_ren: u_original.u_ram.u_macro.A_BIST_REN,
    bist_address: u_original.u_ram.u_macro.A_BIST_ADDR,
    bist_data: u_original.u_ram.u_macro.A_BIST_DIN
  };

  assign mutant_pins = '{
    a_men: u_mutant.u_ram.u_macro.A_MEN,
    a_wen: u_mutant.u_ram.u_macro.A_WEN,
    a_ren: u_mutant.u_ram.u_macro.A_REN,
    a_address: u_mutant.u_ram.u_macro.A_ADDR,
    a_data: u_mutant.u_ram.u_macro.A_DIN,
    a_mask: u_mutant.u_ram.u_macro.A_BM,
    b_men: u_mutant.u_ram.u_macro.B_MEN,
    b_wen: u_mutant.u_ram.u_macro.B_WEN,
    b_ren: u_mutant.u_ram.u_macro.B_REN,
    b_address: u_mutant.u_ram.u_macro.B_ADDR,
    b_data: u_mutant.u_ram.u_macro.B_DIN,
    b_mask: u_mutant.u_ram.u_macro.B_BM,
    bist_enable: u_mutant.u_ram.u_macro.A_BIST_EN,
    a_bist_men: u_mutant.u_ram.u_macro.A_BIST_MEN,
    b_bist_men: u_mutant.u_ram.u_macro.B_BIST_MEN,
    bist_wen: u_mutant.u_ram.u_macro.A_BIST_WEN,
    bist_ren: u_mutant.u_ram.u_macro.A_BIST_REN,
    bist_address: u_mutant.u_ram.u_macro.A_BIST_ADDR,
    bist_data: u_mutant.u_ram.u_macro.A_BIST_DIN
  };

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

  // Event queue bookkeeping of the original
  localparam int QUEUE_DEPTH = 8 + 7 * STREAMS;

  logic [7:0] queue_distance;
  logic [2:0] queue_staged;

  assign queue_distance = (u_original.queue_write_q >= u_original.queue_read_q)
                        ? 8'(u_original.queue_write_q) - 8'(u_original.queue_read_q)
                        : 8'(u_original.queue_write_q) + 8'(QUEUE_DEPTH) - 8'(u_original.queue_read_q);
  assign queue_staged = 3'(u_original.staged_accept_q[0]) + 3'(u_original.staged_accept_q[1]) + 3'(u_original.staged_end_q);

`ifdef OVERFLOW_TRACE
  // Compare the outputs and the macro pins
  always_comb begin
    outputs_equal: assert (original == mutant);
    pins_equal: assert (original_pins == mutant_pins);
  end

  // Drive the events that overflow the event queue
  // Stream 0 hands a 100-byte run to its run writer, so its next run of 150
  // bytes is written from the head one word a cycle, and the writer gets no
  // cycle. Single bytes of streams 2 to 7 fill the queue up to the byte limit,
  // and ends of stream 0 then overflow it and replace the head entry while
  // started_q is set.
  logic [7:0] step_q = 8'd0;

  always_ff @(posedge clk) begin
    if (step_q != 8'hFF) begin
      step_q <= step_q + 8'd1;
    end
  end

  always_comb begin
    automatic logic [7:0] k = step_q - 8'd11;
    assume (rst_n == (step_q != 8'd0));
    assume (!scan_enable && coding_info == '0 && descriptor_pop == '0 && !read_request);
    assume ({bist_guard, bist_active, bist_men, bist_wen, bist_ren, bist_port_b, bist_data, bist_compare, bist_expect, bist_clear} == '0);
    assume (segment_start_valid == (step_q >= 8'd1 && step_q <= 8'd8));
    if (segment_start_valid) begin
      assume (segment_start_stream == STREAM_BITS'(step_q - 8'd1));
    end
    assume (segment_end_valid == (step_q >= 8'd31 && step_q <= 8'd50));
    if (segment_end_valid) begin
      assume (segment_end_stream == STREAM_BITS'(0));
    end
    if (step_q == 8'd9) begin
      assume (byte_valid == 2'b01 && byte_stream[0] == 0 && byte_run_count[0] == 12'd100 && byte_first[0] == 8'hAA && byte_run[0] == 8'hFF);
    end else if (step_q == 8'd10) begin
      assume (byte_valid == 2'b01 && byte_stream[0] == 0 && byte_run_count[0] == 12'd150 && byte_first[0] == 8'hBB && byte_run[0] == 8'h00);
    end else if (step_q >= 8'd11 && step_q <= 8'd30) begin
      assume (byte_valid == 2'b11 && byte_run_count == '0);
      assume (byte_stream[0] == STREAM_BITS'(2 + k % 3) && byte_stream[1] == STREAM_BITS'(5 + k % 3));
      assume (byte_first[0] == k && byte_first[1] == k + 8'd100);
    end else begin
      assume (byte_valid == 2'b00);
    end
  end
`else
  // Assume the event queue bound of the lane FIFO's own overflow check
  always_comb begin
    queue_bound: assume (u_original.queue_count_q <= QUEUE_DEPTH);
  end

  // Prove the queue lemmas on the original alone, then take them as given
  // in the miter, where the original copy behaves exactly as it does alone.
`ifdef LEMMAS_PROVED
  `define LEMMA assume
`else
  `define LEMMA assert
`endif

  always_comb begin
    queue_pointers: `LEMMA (u_original.queue_write_q < QUEUE_DEPTH && u_original.queue_read_q < QUEUE_DEPTH);
    queue_fill: `LEMMA ((u_original.queue_fill_q == QUEUE_DEPTH) ? (u_original.queue_write_q == u_original.queue_read_q)
                                                                : (8'(u_original.queue_fill_q) == queue_distance));
    queue_count: `LEMMA (8'(u_original.queue_count_q) == 8'(u_original.queue_fill_q) + 8'(queue_staged));
    started_head: `LEMMA (!u_original.started_q || u_original.bytes_go);
  end

`ifndef ORIGINAL_ONLY
  // Induction lemmas
  // Every register but remaining_q is equal in both copies, and remaining_q
  // is equal whenever started_q reads it.
  typedef struct packed {
    logic start_valid;
    logic start_stream;
    logic byte_valid;
    logic byte_stream;
    logic byte_first;
    logic byte_run;
    logic byte_count;
    logic end_valid;
    logic end_stream;
    logic event_valid;
    logic event_start;
    logic event_end;
    logic event_slot_0;
    logic event_slot_1;
    logic event_length_0;
    logic event_length_1;
    logic event_info;
    logic event_entry_0;
    logic event_entry_1;
  } event_facts_t;

  typedef struct packed {
    logic               active;
    logic               lost;
    logic               awaiting_restart;
    logic               free_bytes;
    logic               region_free;
    logic               reserved;
    logic               stream_lost;
    logic               segment_lost;
    logic               segment_discarded;
    logic               queue_count;
    logic               room_0;
    logic               room_1;
    logic               admit;
    logic               admitted;
    logic               admitted_region;
    logic               admitted_free;
    logic [STREAMS-1:0] segment_info;
  } admission_facts_t;

  typedef struct packed {
    logic queue_write;
    logic queue_read;
    logic queue_fill;
    logic staged_accept;
    logic staged_end;
    logic staged_entry_0;
    logic staged_entry_1;
    logic staged_entry_end;
  } queue_facts_t;

  typedef struct packed {
    logic partial;
    logic partial_count;
    logic write_pointer;
    logic segment_base;
    logic started;
    logic remaining;
  } packer_facts_t;

  typedef struct packed {
    logic run_busy;
    logic run_pointer;
    logic run_words;
    logic run_byte;
    logic parked;
    logic push;
    logic write_valid;
    logic write_address;
    logic write_data;
  } writer_facts_t;

  typedef struct packed {
    logic descriptor_stored;
    logic descriptor_count;
    logic read_pointer;
    logic read_pending;
    logic read_data_valid;
    logic read_data;
    logic captured;
    logic outputs;
    logic pins;
  } merger_facts_t;

  event_facts_t                             event_facts;
  admission_facts_t                         admission_facts;
  queue_facts_t                             queue_facts;
  logic [QUEUE_DEPTH-1:0]                   entry_facts;
  packer_facts_t                            packer_facts;
  writer_facts_t                            writer_facts;
  merger_facts_t                            merger_facts;
  logic [STREAMS-1:0][DESCRIPTOR_DEPTH-1:0] descriptor_facts;

  always_comb begin
    event_facts.start_valid = u_original.start_valid_q == u_mutant.start_valid_q;
    event_facts.start_stream = u_original.start_stream_q == u_mutant.start_stream_q;
    event_facts.byte_valid = u_original.byte_valid_q == u_mutant.byte_valid_q;
    event_facts.byte_stream = u_original.byte_stream_q == u_mutant.byte_stream_q;
    event_facts.byte_first = u_original.byte_first_q == u_mutant.byte_first_q;
    event_facts.byte_run = u_original.byte_run_q == u_mutant.byte_run_q;
    event_facts.byte_count = u_original.byte_count_q == u_mutant.byte_count_q;
    event_facts.end_valid = u_original.end_valid_q == u_mutant.end_valid_q;
    event_facts.end_stream = u_original.end_stream_q == u_mutant.end_stream_q;
    event_facts.event_valid = u_original.event_valid_q == u_mutant.event_valid_q;
    event_facts.event_start = u_original.event_start_q == u_mutant.event_start_q;
    event_facts.event_end = u_original.event_end_q == u_mutant.event_end_q;
    event_facts.event_slot_0 = u_original.event_slot_0_q == u_mutant.event_slot_0_q;
    event_facts.event_slot_1 = u_original.event_slot_1_q == u_mutant.event_slot_1_q;
    event_facts.event_length_0 = u_original.event_length_0_q == u_mutant.event_length_0_q;
    event_facts.event_length_1 = u_original.event_length_1_q == u_mutant.event_length_1_q;
    event_facts.event_info = u_original.event_info_q == u_mutant.event_info_q;
    event_facts.event_entry_0 = u_original.event_entry_0_q == u_mutant.event_entry_0_q;
    event_facts.event_entry_1 = u_original.event_entry_1_q == u_mutant.event_entry_1_q;

    admission_facts.active = u_original.active_q == u_mutant.active_q;
    admission_facts.lost = u_original.lost_q == u_mutant.lost_q;
    admission_facts.awaiting_restart = u_original.awaiting_restart_q == u_mutant.awaiting_restart_q;
    admission_facts.free_bytes = u_original.free_bytes_q == u_mutant.free_bytes_q;
    admission_facts.region_free = u_original.region_free_q == u_mutant.region_free_q;
    admission_facts.reserved = u_original.reserved_q == u_mutant.reserved_q;
    admission_facts.stream_lost = u_original.stream_lost == u_mutant.stream_lost;
    admission_facts.segment_lost = u_original.segment_lost == u_mutant.segment_lost;
    admission_facts.segment_discarded = u_original.segment_discarded == u_mutant.segment_discarded;
    admission_facts.queue_count = u_original.queue_count_q == u_mutant.queue_count_q;
    admission_facts.room_0 = u_original.room_0_q == u_mutant.room_0_q;
    admission_facts.room_1 = u_original.room_1_q == u_mutant.room_1_q;
    admission_facts.admit = u_original.admit_q == u_mutant.admit_q;
    admission_facts.admitted = u_original.admitted_q == u_mutant.admitted_q;
    admission_facts.admitted_region = u_original.admitted_region_q == u_mutant.admitted_region_q;
    admission_facts.admitted_free = u_original.admitted_free_q == u_mutant.admitted_free_q;
    for (int s = 0; s < STREAMS; s++) begin
      admission_facts.segment_info[s] = u_original.segment_info_q[s] == u_mutant.segment_info_q[s];
    end

    queue_facts.queue_write = u_original.queue_write_q == u_mutant.queue_write_q;
    queue_facts.queue_read = u_original.queue_read_q == u_mutant.queue_read_q;
    queue_facts.queue_fill = u_original.queue_fill_q == u_mutant.queue_fill_q;
    queue_facts.staged_accept = u_original.staged_accept_q == u_mutant.staged_accept_q;
    queue_facts.staged_end = u_original.staged_end_q == u_mutant.staged_end_q;
    queue_facts.staged_entry_0 = u_original.staged_entry_0_q == u_mutant.staged_entry_0_q;
    queue_facts.staged_entry_1 = u_original.staged_entry_1_q == u_mutant.staged_entry_1_q;
    queue_facts.staged_entry_end = u_original.staged_entry_end_q == u_mutant.staged_entry_end_q;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_facts[i] = u_original.queue_q[i] == u_mutant.queue_q[i];
    end

    packer_facts.partial = u_original.partial_q == u_mutant.partial_q;
    packer_facts.partial_count = u_original.partial_count_q == u_mutant.partial_count_q;
    packer_facts.write_pointer = u_original.write_pointer_q == u_mutant.write_pointer_q;
    packer_facts.segment_base = u_original.segment_base_q == u_mutant.segment_base_q;
    packer_facts.started = u_original.started_q == u_mutant.started_q;
    packer_facts.remaining = !u_original.started_q || u_original.remaining_q == u_mutant.remaining_q;
    writer_facts.run_busy = u_original.run_busy_q == u_mutant.run_busy_q;
    writer_facts.run_pointer = u_original.run_pointer_q == u_mutant.run_pointer_q;
    writer_facts.run_words = u_original.run_words_q == u_mutant.run_words_q;
    writer_facts.run_byte = u_original.run_byte_q == u_mutant.run_byte_q;
    writer_facts.parked = u_original.parked_q == u_mutant.parked_q;
    writer_facts.push = u_original.push_q == u_mutant.push_q;
    writer_facts.write_valid = u_original.write_valid_q == u_mutant.write_valid_q;
    writer_facts.write_address = u_original.write_address_q == u_mutant.write_address_q;
    writer_facts.write_data = u_original.write_data_q == u_mutant.write_data_q;

    merger_facts.descriptor_stored = u_original.descriptor_stored_q == u_mutant.descriptor_stored_q;
    merger_facts.descriptor_count = u_original.descriptor_count_q == u_mutant.descriptor_count_q;
    for (int s = 0; s < STREAMS; s++) begin
      for (int i = 0; i < DESCRIPTOR_DEPTH; i++) begin
        descriptor_facts[s][i] = u_original.descriptors_q[s][i] == u_mutant.descriptors_q[s][i];
      end
    end
    merger_facts.read_pointer = u_original.read_pointer_q == u_mutant.read_pointer_q;
    merger_facts.read_pending = u_original.read_pending_q == u_mutant.read_pending_q;
    merger_facts.read_data_valid = u_original.read_data_valid == u_mutant.read_data_valid;
    merger_facts.read_data = u_original.read_data == u_mutant.read_data;
    merger_facts.captured = u_original.u_ram.u_collar.captured_q == u_mutant.u_ram.u_collar.captured_q;
    merger_facts.outputs = original == mutant;
    merger_facts.pins = original_pins == mutant_pins;
  end

`ifdef BAD_MUTANT
  // Check every lemma from reset
  always_comb begin
    if (rst_n) begin
      events_equal: assert (&event_facts);
      admission_equal: assert (&admission_facts);
      queue_equal: assert (&queue_facts && &entry_facts);
      packer_equal: assert (&packer_facts);
      writers_equal: assert (&writer_facts);
      merger_equal: assert (&merger_facts && &descriptor_facts);
    end
  end
`else
  // Take every lemma as held in the cycle before
  // Each task proves one group of lemmas in a cycle from all groups in the
  // cycle before, as the FIFO link does, and the miter holds only when every
  // group passes.
  logic lemmas_held_q = 1'b1;

  always_ff @(posedge clk) begin
    lemmas_held_q <= !rst_n || (&event_facts && &admission_facts && &queue_facts && &entry_facts && &packer_facts
                                && &writer_facts && &merger_facts && &descriptor_facts);
  end

  always_comb begin
    held: assume (lemmas_held_q);
  end

  always_comb begin
    if (rst_n) begin
`ifdef PROVE_ADMISSION
      events_equal: assert (&event_facts);
      admission_equal: assert (&admission_facts);
`endif
`ifdef PROVE_QUEUE
      queue_equal: assert (&queue_facts);
`endif
`ifdef PROVE_ENTRIES
      entries_equal: assert (&entry_facts[10 * `PROVE_ENTRIES +: 10]);
`endif
`ifdef PROVE_PACKER
      packer_equal: assert (&packer_facts);
`endif
`ifdef PROVE_WRITERS
      writers_equal: assert (&writer_facts);
`endif
`ifdef PROVE_MERGER
      merger_equal: assert (&merger_facts);
`endif
`ifdef PROVE_DESCRIPTORS
      descriptors_equal: assert (&descriptor_facts[2 * `PROVE_DESCRIPTORS +: 2]);
`endif
    end
  end
`endif
`endif

`endif

endmodule
