// Lane FIFO unit bench

`timescale 1ns / 1ps

module lane_fifo_tb;
  import faujasite_pkg::*;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         segment_start_valid = 1'b0;
  logic [STREAM_BITS-1:0]       segment_start_stream = '0;
  logic [1:0]                   byte_valid = '0;
  logic [1:0][STREAM_BITS-1:0]  byte_stream = '0;
  logic [1:0][7:0]              byte_first = '0;
  logic [1:0][7:0]              byte_run = '0;
  logic [1:0][11:0]             byte_run_count = '0;
  logic                         segment_end_valid = 1'b0;
  logic [STREAM_BITS-1:0]       segment_end_stream = '0;
  coding_info_t                 coding_info = '0;
  logic [STREAMS-1:0]           descriptor_valid;
  descriptor_t [STREAMS-1:0]    descriptor;
  logic [STREAMS-1:0]           descriptor_pop = '0;
  logic                         read_request = 1'b0;
  logic [STREAM_BITS-1:0]       read_stream = '0;
  logic [31:0]                  read_data;
  logic                         read_data_valid;
  logic [STREAMS-1:0]           stream_lost;
  logic                         segment_lost;
  logic                         segment_discarded;
  logic                         idle;
  logic                         bist_fail_flag;

  always #3.875 clk = ~clk;

  lane_fifo dut (
    .clk(clk),
    .macro_clk(clk),
    .rst_n(rst_n),
    .scan_enable(1'b0),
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
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(read_data),
    .read_data_valid(read_data_valid),
    .stream_lost(stream_lost),
    .segment_lost(segment_lost),
    .segment_discarded(segment_discarded),
    .idle(idle),
    .bist_guard(1'b0),
    .bist_active(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_port_b(1'b0),
    .bist_address('0),
    .bist_data(1'b0),
    .bist_compare(1'b0),
    .bist_expect(1'b0),
    .bist_clear(1'b0),
    .bist_fail_flag(bist_fail_flag)
  );

  // Expected segments
  typedef struct {
    byte unsigned bytes[$];
    bit           frame_start;
    bit           restart;
    bit [7:0]     frame;
    bit [11:0]    line;
    bit           must_lose;
    bit           may_lose;
  } segment_t;

  segment_t     building [STREAMS];
  bit           open_segment [STREAMS];
  segment_t     expected [STREAMS][$];
  int unsigned  outstanding_segments [STREAMS];
  logic [31:0]  expected_words[$];
  int           passed = 0;
  int           failed = 0;
  int           lost_seen = 0;
  int           lost_events = 0;
  int           discard_events = 0;
  int           stream_lost_pulses = 0;
  bit           reader_enable = 1'b1;
  int           reader_gap = 0;
  int unsigned  line_number = 0;
  int           queue_peak = 0;

  int           run_cycles = 0;
  int           run_cycles_peak = 0;

  // Track the event queue level and the run writers' busy time
  always @(posedge clk) begin
    if (int'(dut.queue_count_q) > queue_peak) begin
      queue_peak = int'(dut.queue_count_q);
    end
    run_cycles = (dut.run_busy_q != '0) ? run_cycles + 1 : 0;
    if (run_cycles > run_cycles_peak) begin
      run_cycles_peak = run_cycles;
    end
  end

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Count event pulses
  always @(posedge clk) begin
    if (rst_n) begin
      lost_events += int'(segment_lost);
      discard_events += int'(segment_discarded);
      stream_lost_pulses += $countones(stream_lost);
    end
  end

  // Stage events for the next cycle
  task automatic tick();
    @(posedge clk);
    #1;
    segment_start_valid = 1'b0;
    segment_end_valid = 1'b0;
    byte_valid = '0;
  endtask

  task automatic start(input int stream, input bit restart, input bit frame_start);
    segment_start_valid = 1'b1;
    segment_start_stream = STREAM_BITS'(stream);
    coding_info.frame_start = frame_start;
    coding_info.restart = '0;
    coding_info.restart[stream] = restart;
    coding_info.frame = 8'(line_number >> 4);
    coding_info.line = 12'(line_number);
    line_number++;
    building[stream].bytes.delete();
    building[stream].frame_start = frame_start;
    building[stream].restart = restart;
    building[stream].frame = coding_info.frame;
    building[stream].line = coding_info.line;
    building[stream].must_lose = 1'b0;
    building[stream].may_lose = 1'b0;
    open_segment[stream] = 1'b1;
  endtask

  task automatic emit(input int slot, input int stream, input byte unsigned first, input byte unsigned run,
                      input int count);
    byte_valid[slot] = 1'b1;
    byte_stream[slot] = STREAM_BITS'(stream);
    byte_first[slot] = first;
    byte_run[slot] = run;
    byte_run_count[slot] = 12'(count);
    building[stream].bytes.push_back(first);
    for (int i = 0; i < count; i++) begin
      building[stream].bytes.push_back(run);
    end
  endtask

  task automatic finish(input int stream, input bit must_lose, input bit may_lose, input bit discarded);
    segment_end_valid = 1'b1;
    segment_end_stream = STREAM_BITS'(stream);
    building[stream].must_lose = must_lose;
    building[stream].may_lose = may_lose || must_lose;
    open_segment[stream] = 1'b0;
    if (!discarded) begin
      expected[stream].push_back(building[stream]);
      outstanding_segments[stream]++;
    end
  endtask

  // Read finished segments like the merger
  initial begin : reader
    wait (rst_n);
    forever begin
      bit served;
      served = 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        @(posedge clk);
        #1;
        if (reader_enable && descriptor_valid[s]) begin
          segment_t    segment;
          descriptor_t head;
          int          words;
          served = 1'b1;
          head = descriptor[s];
          if (expected[s].size() == 0) begin
            check(1'b0, $sformatf("stream %0d: descriptor with nothing expected", s));
          end else begin
            segment = expected[s].pop_front();
            words = (segment.bytes.size() + 3) / 4;
            check(head.frame == segment.frame && head.line == segment.line,
                  $sformatf("stream %0d: frame/line %0d/%0d, expected %0d/%0d", s, head.frame, head.line,
                            segment.frame, segment.line));
            check(head.frame_start == segment.frame_start && head.restart == segment.restart,
                  $sformatf("stream %0d line %0d: flags", s, head.line));
            if (head.lost) begin
              lost_seen++;
              check(segment.may_lose, $sformatf("stream %0d line %0d: unexpected loss", s, head.line));
              check(head.length_words == 0 && head.pad_bytes == 0,
                    $sformatf("stream %0d line %0d: lost segment with length", s, head.line));
            end else begin
              check(!segment.must_lose, $sformatf("stream %0d line %0d: loss missing", s, head.line));
              check(int'(head.length_words) == words && int'(head.pad_bytes) == 4 * words - segment.bytes.size(),
                    $sformatf("stream %0d line %0d: length %0d pad %0d for %0d bytes", s, head.line,
                              head.length_words, head.pad_bytes, segment.bytes.size()));
              for (int w = 0; w < int'(head.length_words); w++) begin
                logic [31:0] word;
                for (int k = 0; k < 4; k++) begin
                  word[31 - 8 * k -: 8] = (4 * w + k < segment.bytes.size()) ? segment.bytes[4 * w + k] : 8'h00;
                end
                expected_words.push_back(word);
                read_request = 1'b1;
                read_stream = STREAM_BITS'(s);
                @(posedge clk);
                #1;
                read_request = 1'b0;
                repeat ($urandom_range(reader_gap)) @(posedge clk);
                #0;
              end
            end
            descriptor_pop[s] = 1'b1;
            @(posedge clk);
            #1;
            descriptor_pop[s] = 1'b0;
            outstanding_segments[s]--;
          end
        end
      end
    end
  end

  // Compare read data
  always @(posedge clk) begin
    if (rst_n && read_data_valid) begin
      logic [31:0] word;
      if (expected_words.size() == 0) begin
        check(1'b0, "read data with nothing expected");
      end else begin
        word = expected_words.pop_front();
        check(read_data === word, $sformatf("read %08h, expected %08h", read_data, word));
      end
    end
  end

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while (cycles < limit) begin
      bit empty;
      empty = idle && expected_words.size() == 0;
      for (int s = 0; s < STREAMS; s++) begin
        empty &= expected[s].size() == 0;
      end
      if (empty) break;
      @(posedge clk);
      cycles++;
    end
    #1;
    check(cycles < limit, "FIFO drains");
  endtask

  // Random bytes, carries and runs on all streams, no loss expected
  task automatic random_packing(input int segments_per_stream, input int long_run);
    int done [STREAMS];
    int events_left [STREAMS];
    for (int s = 0; s < STREAMS; s++) begin
      done[s] = 0;
      events_left[s] = 0;
    end
    forever begin
      bit all_done;
      int slot;
      all_done = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        all_done &= (done[s] == segments_per_stream) && !open_segment[s];
      end
      if (all_done) break;

      // start one stream at most, with the info held for the next cycle
      if (!segment_start_valid) begin
        int s;
        s = $urandom_range(STREAMS - 1);
        if (!open_segment[s] && done[s] < segments_per_stream && outstanding_segments[s] < 2
            && $urandom_range(3) == 0) begin
          start(s, $urandom_range(7) == 0, 1'b0);
          events_left[s] = $urandom_range(REGION_WORDS * 15 / 32, 1);
          tick();
          tick();
          continue;
        end
      end

      slot = 0;
      for (int s = 0; s < STREAMS && slot < 2; s++) begin
        if (open_segment[s] && events_left[s] > 0 && $urandom_range(3 * STREAMS - 1) == 0) begin
          int kind;
          int count;
          kind = $urandom_range(9);
          count = 0;
          if (kind < 5) begin
            emit(slot, s, 8'($urandom), 8'hFF, 0);
          end else if (kind < 7) begin
            count = $urandom_range(6, 1);
            emit(slot, s, 8'($urandom), 8'hFF, count);
          end else if (kind < 9) begin
            count = $urandom_range(8, 1);
            emit(slot, s, 8'($urandom), 8'h00, count);
          end else begin
            count = $urandom_range(long_run);
            emit(slot, s, 8'($urandom), 8'hFF, count);
          end
          events_left[s]--;
          slot++;
          // a second event of the same stream in slot 1
          if (slot == 1 && events_left[s] > 0 && $urandom_range(3) == 0) begin
            emit(1, s, 8'($urandom), 8'hFF, $urandom_range(2));
            events_left[s]--;
            slot++;
          end
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (open_segment[s] && events_left[s] == 0 && !segment_end_valid) begin
          finish(s, 1'b0, 1'b0, 1'b0);
          done[s]++;
        end
      end
      tick();
    end
  endtask

  localparam int REGION_BYTES = 4 * REGION_WORDS;

  // Line-end flushes of every stream, five bytes each
  task automatic flush_burst();
    for (int s = 0; s < STREAMS; s++) begin
      start(s, 1'b0, s == 0);
      tick();
      tick();
    end
    for (int cycle = 0; cycle < 3 * STREAMS; cycle++) begin
      for (int slot = 0; slot < 2; slot++) begin
        int index;
        index = 2 * cycle + slot;
        if (index < 5 * STREAMS) begin
          emit(slot, index % STREAMS, 8'($urandom), (index % 3 == 0) ? 8'h00 : 8'hFF, index % 3);
        end
      end
      if (cycle >= 2 * STREAMS) begin
        finish(cycle - 2 * STREAMS, 1'b0, 1'b0, 1'b0);
      end
      tick();
    end
  endtask

  // Line-end flushes in the order the coder sends them: in the first cycle the
  // last decision's bytes and the held byte with its run, in the second two
  // byte pairs and the end
  task automatic coder_flush();
    for (int s = 0; s < STREAMS; s++) begin
      start(s, 1'b0, s == 0);
      tick();
      tick();
    end
    for (int s = 0; s < STREAMS; s++) begin
      emit(0, s, 8'($urandom), 8'hFF, 0);
      emit(1, s, 8'($urandom), 8'hFF, 1);
      tick();
      emit(0, s, 8'($urandom), 8'($urandom), 1);
      emit(1, s, 8'($urandom), 8'($urandom), 1);
      finish(s, 1'b0, 1'b0, 1'b0);
      tick();
    end
  endtask

  // One stream ends and starts again in the same cycle
  task automatic end_and_start();
    start(1, 1'b0, 1'b0);
    tick();
    tick();
    emit(0, 1, 8'h00, 8'h00, 3);
    emit(1, 1, 8'h5A, 8'hFF, 2);
    tick();
    finish(1, 1'b0, 1'b0, 1'b0);
    start(1, 1'b0, 1'b0);
    tick();
    tick();
    emit(0, 1, 8'h00, 8'h77, 9);
    finish(1, 1'b0, 1'b0, 1'b0);
    tick();
  endtask

  // Every stream releases a run as long as its region allows at one line end,
  // and the next line's bytes follow at one a cycle
  task automatic line_end_runs();
    int next_bytes;
    int run;
    next_bytes = 256 / STREAMS;
    run = REGION_BYTES - 24 - next_bytes;
    for (int s = 0; s < STREAMS; s++) begin
      start(s, 1'b0, s == 0);
      tick();
      tick();
    end

    // plain bytes, then the runs of every stream within a few cycles
    for (int cycle = 0; cycle < 8 * STREAMS; cycle++) begin
      emit(0, cycle % STREAMS, 8'($urandom), 8'hFF, 0);
      tick();
    end
    for (int s = 0; s < STREAMS; s += 2) begin
      emit(0, s, 8'($urandom), (s % 4 == 0) ? 8'hFF : 8'h00, run);
      emit(1, s + 1, 8'($urandom), 8'hFF, run - s);
      tick();
    end

    // flush tails and ends, each stream starting its next line at once
    for (int s = 0; s < STREAMS; s++) begin
      emit(0, s, 8'($urandom), 8'hFF, 0);
      emit(1, s, 8'($urandom), 8'hFF, 1);
      tick();
      finish(s, 1'b0, 1'b0, 1'b0);
      start(s, 1'b0, 1'b0);
      tick();
    end

    // next line at one byte a cycle
    for (int cycle = 0; cycle < next_bytes * STREAMS; cycle++) begin
      emit(0, cycle % STREAMS, 8'($urandom), 8'hFF, 0);
      tick();
    end
    for (int s = 0; s < STREAMS; s++) begin
      finish(s, 1'b0, 1'b0, 1'b0);
      tick();
    end
  endtask

  task automatic segment_of(input int stream, input int bytes, input bit restart, input bit frame_start,
                            input bit must_lose, input bit may_lose, input bit discarded);
    start(stream, restart, frame_start);
    tick();
    tick();
    emit(0, stream, 8'h00, 8'hFF, bytes - 1);
    tick();
    finish(stream, must_lose, may_lose, discarded);
    tick();
    tick();
    tick();
    while (dut.queue_count_q != 0) begin
      tick();
    end
  endtask

  initial begin
    int lost_before;
    int discard_before;
    int pulses_before;

    for (int s = 0; s < STREAMS; s++) begin
      open_segment[s] = 1'b0;
      outstanding_segments[s] = 0;
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) tick();

    $display("packing: random bytes, carries and runs");
    reader_gap = 1;
    random_packing(40, 24);
    wait_drained(20000);
    check(lost_events == 0 && discard_events == 0 && stream_lost_pulses == 0, "packing: no loss");
    $display("packing: %0d passed, %0d failed so far", passed, failed);

    $display("flush: every stream ends together");
    reader_gap = 0;
    for (int i = 0; i < 4; i++) begin
      flush_burst();
      while (dut.queue_count_q != 0) begin
        tick();
      end
    end
    end_and_start();
    wait_drained(2000);
    check(lost_events == 0 && discard_events == 0, "flush: no loss");
    for (int i = 0; i < 4; i++) begin
      coder_flush();
      while (dut.queue_count_q != 0) begin
        tick();
      end
    end
    wait_drained(2000);
    $display("flush: event queue peak %0d entries", queue_peak);
    check(lost_events == 0 && discard_events == 0, "coder flush: no loss");
    $display("flush: %0d passed, %0d failed so far", passed, failed);

    $display("runs: every stream releases a long run at one line end");
    queue_peak = 0;
    run_cycles_peak = 0;
    for (int i = 0; i < 3; i++) begin
      line_end_runs();
      wait_drained(5000);
    end
    $display("runs: event queue peak %0d entries, run writers busy for %0d cycles at most", queue_peak,
             run_cycles_peak);
    check(lost_events == 0 && discard_events == 0 && stream_lost_pulses == 0, "runs: no loss");
    check(run_cycles_peak <= 700, "runs: written within 700 cycles");
    $display("runs: %0d passed, %0d failed so far", passed, failed);

    $display("loss: region overflow with the reader stopped");
    reader_enable = 1'b0;
    lost_before = lost_events;
    pulses_before = stream_lost_pulses;
    segment_of(0, REGION_BYTES * 5 / 8, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    segment_of(0, REGION_BYTES * 5 / 8, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    check(stream_lost_pulses > pulses_before, "overflow: stream_lost pulse");
    segment_of(0, 20, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    segment_of(0, 40, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    check(lost_events == lost_before + 2, $sformatf("overflow: %0d lost events", lost_events - lost_before));

    $display("loss: segment longer than the region");
    segment_of(1, REGION_BYTES + 88, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0);
    segment_of(1, 9, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    check(lost_events == lost_before + 3, "long segment lost");

    $display("loss: descriptor queue full");
    discard_before = discard_events;
    for (int i = 0; i < DESCRIPTOR_DEPTH; i++) begin
      segment_of(2, 10 + i, i == 0, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    segment_of(2, 7, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    segment_of(2, 7, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    check(discard_events == discard_before + 2, $sformatf("discard: %0d events", discard_events - discard_before));
    reader_enable = 1'b1;
    wait_drained(5000);
    segment_of(2, 11, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    segment_of(2, 13, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0);
    wait_drained(5000);
    $display("loss: %0d passed, %0d failed so far", passed, failed);

    $display("loss: event queue full behind a long run");
    lost_before = lost_seen;
    start(3, 1'b1, 1'b0);
    tick();
    tick();
    emit(0, 3, 8'h00, 8'hFF, REGION_BYTES - 32);
    tick();
    for (int s = 0; s < 3; s++) begin
      start(s, 1'b1, 1'b0);
      building[s].may_lose = 1'b1;
      tick();
      tick();
    end
    for (int i = 0; i < 8 * STREAMS; i++) begin
      emit(0, i % 3, 8'($urandom), 8'hFF, 0);
      emit(1, (i + 1) % 3, 8'($urandom), 8'hFF, 0);
      tick();
    end
    for (int s = 0; s < 4; s++) begin
      finish(s, 1'b0, s < 3, 1'b0);
      tick();
    end
    wait_drained(5000);
    check(lost_seen > lost_before, $sformatf("queue full: %0d segments lost", lost_seen - lost_before));
    for (int s = 0; s < 3; s++) begin
      segment_of(s, 5 + s, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    wait_drained(5000);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("lane_fifo_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("lane_fifo_tb timed out");
    $finish;
  end

endmodule
