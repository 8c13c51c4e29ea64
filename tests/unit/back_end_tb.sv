// Lane back-end testbench

`timescale 1ns / 1ps

module back_end_tb;
  import faujasite_pkg::*;

  localparam int START_TOKEN = 256;
  localparam int END_TOKEN = 257;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         decision_valid = 1'b0;
  logic [STREAM_BITS-1:0]       decision_stream = '0;
  logic [3:0]                   decision_bitplane = '0;
  logic                         decision_bit = 1'b0;
  logic [2:0]                   decision_ctx_act = '0;
  logic [2:0]                   decision_ctx_sign = '0;
  logic                         decision_first = 1'b0;
  logic                         decision_last = 1'b0;
  logic                         decision_restart = 1'b0;

  logic [15:0]                  activity_probability;
  logic [15:0]                  sign_probability;
  logic [15:0]                  bitplane_probability;
  logic                         mix_valid;
  logic [STREAM_BITS-1:0]       mix_stream;
  logic                         mix_bit;
  logic                         mix_first;
  logic                         mix_last;
  logic [15:0]                  mix_probability;
  logic                         segment_start_valid;
  logic [STREAM_BITS-1:0]       segment_start_stream;
  logic [1:0]                   byte_valid;
  logic [1:0][STREAM_BITS-1:0]  byte_stream;
  logic [1:0][7:0]              byte_first;
  logic [1:0][7:0]              byte_run;
  logic [1:0][11:0]             byte_run_count;
  logic                         segment_end_valid;
  logic [STREAM_BITS-1:0]       segment_end_stream;
  logic                         coder_idle;
  logic                         activity_fail;
  logic                         sign_fail;

  int expected [STREAMS][$];
  bit segment_bad [STREAMS];
  int segment_bytes [STREAMS];
  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int deepest_queue = 0;

  always #3.875 clk = ~clk;

  model_table u_activity_table (
    .clk(clk), .macro_clk(clk), .rst_n(rst_n), .scan_enable(1'b0),
    .decision_valid(decision_valid), .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane), .decision_bit(decision_bit),
    .decision_ctx(decision_ctx_act), .decision_restart(decision_restart),
    .clear_all(1'b0), .probability(activity_probability),
    .bist_guard(1'b0), .bist_active(1'b0), .bist_men(1'b0), .bist_wen(1'b0),
    .bist_ren(1'b0), .bist_port_b(1'b0), .bist_address('0), .bist_data(1'b0),
    .bist_compare(1'b0), .bist_expect(1'b0), .bist_clear(1'b0),
    .bist_fail_flag(activity_fail)
  );

  model_table u_sign_table (
    .clk(clk), .macro_clk(clk), .rst_n(rst_n), .scan_enable(1'b0),
    .decision_valid(decision_valid), .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane), .decision_bit(decision_bit),
    .decision_ctx(decision_ctx_sign), .decision_restart(decision_restart),
    .clear_all(1'b0), .probability(sign_probability),
    .bist_guard(1'b0), .bist_active(1'b0), .bist_men(1'b0), .bist_wen(1'b0),
    .bist_ren(1'b0), .bist_port_b(1'b0), .bist_address('0), .bist_data(1'b0),
    .bist_compare(1'b0), .bist_expect(1'b0), .bist_clear(1'b0),
    .bist_fail_flag(sign_fail)
  );

  bitplane_model u_bitplane_model (
    .clk(clk), .rst_n(rst_n),
    .decision_valid(decision_valid), .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane), .decision_bit(decision_bit),
    .decision_first(decision_first), .decision_last(decision_last),
    .decision_restart(decision_restart), .probability(bitplane_probability)
  );

  mixer u_mixer (
    .clk(clk), .rst_n(rst_n),
    .decision_valid(decision_valid), .decision_stream(decision_stream),
    .decision_bitplane(decision_bitplane), .decision_bit(decision_bit),
    .decision_first(decision_first), .decision_last(decision_last),
    .decision_restart(decision_restart),
    .activity_probability(activity_probability), .sign_probability(sign_probability),
    .bitplane_probability(bitplane_probability),
    .mix_valid(mix_valid), .mix_stream(mix_stream), .mix_bit(mix_bit),
    .mix_first(mix_first), .mix_last(mix_last), .mix_probability(mix_probability)
  );

  arithmetic_coder u_coder (
    .clk(clk), .rst_n(rst_n),
    .mix_valid(mix_valid), .mix_stream(mix_stream), .mix_bit(mix_bit),
    .mix_first(mix_first), .mix_last(mix_last), .mix_probability(mix_probability),
    .segment_start_valid(segment_start_valid), .segment_start_stream(segment_start_stream),
    .byte_valid(byte_valid), .byte_stream(byte_stream), .byte_first(byte_first),
    .byte_run(byte_run), .byte_run_count(byte_run_count),
    .segment_end_valid(segment_end_valid), .segment_end_stream(segment_end_stream),
    .idle(coder_idle)
  );

  // Compare one token with the next expected one of its stream
  task automatic check_token(input int stream, input int token);
    int want;
    if (expected[stream].size() == 0) begin
      $display("cycle %0d: stream %0d gave token %0d after its last expected one", cycle, stream, token);
      failed++;
      return;
    end
    want = expected[stream].pop_front();
    if (token == START_TOKEN) begin
      segment_bad[stream] = (want != START_TOKEN);
      segment_bytes[stream] = 0;
    end else if (token != want) begin
      if (!segment_bad[stream]) begin
        $display("cycle %0d: stream %0d byte %0d is %0d, expected %0d",
                 cycle, stream, segment_bytes[stream], token, want);
      end
      segment_bad[stream] = 1'b1;
    end else if (token != END_TOKEN) begin
      segment_bytes[stream]++;
    end
    if (token == END_TOKEN) begin
      if (segment_bad[stream] || want != END_TOKEN) begin
        failed++;
        $display("cycle %0d: stream %0d segment of %0d bytes FAILED", cycle, stream, segment_bytes[stream]);
      end else begin
        passed++;
        $display("cycle %0d: stream %0d segment of %0d bytes matches", cycle, stream, segment_bytes[stream]);
      end
    end
  endtask

  // Collect coder events in their order within a cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(u_coder.occupancy_q) > deepest_queue) begin
        deepest_queue = int'(u_coder.occupancy_q);
      end
      if (segment_start_valid) begin
        check_token(int'(segment_start_stream), START_TOKEN);
      end
      for (int slot = 0; slot < 2; slot++) begin
        if (byte_valid[slot]) begin
          check_token(int'(byte_stream[slot]), int'(byte_first[slot]));
          for (int r = 0; r < int'(byte_run_count[slot]); r++) begin
            check_token(int'(byte_stream[slot]), int'(byte_run[slot]));
          end
        end
      end
      if (segment_end_valid) begin
        check_token(int'(segment_end_stream), END_TOKEN);
      end
    end
  end

  initial begin
    int handle;
    int fields;
    int stream;
    int token;
    int valid;
    int plane;
    int bit_value;
    int act;
    int sign;
    int first;
    int last;
    int restart;
    string directory;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/rw_back/vectors";
    end

    // Load the expected tokens
    handle = $fopen({directory, "/back_expected.txt"}, "r");
    if (handle == 0) begin
      $display("cannot open %s/back_expected.txt", directory);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    while ($fscanf(handle, "%d %d\n", stream, token) == 2) begin
      if (stream >= STREAMS) begin
        $display("expected tokens name stream %0d, but a lane has %0d streams", stream, STREAMS);
        $display("0 passed, 1 failed");
        $fatal(1);
      end
      expected[stream].push_back(token);
    end
    $fclose(handle);
    for (int s = 0; s < STREAMS; s++) begin
      $display("stream %0d: %0d expected tokens loaded", s, expected[s].size());
    end

    // Release reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Drive one decision a cycle
    handle = $fopen({directory, "/back_stimulus.txt"}, "r");
    if (handle == 0) begin
      $display("cannot open %s/back_stimulus.txt", directory);
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    while (1) begin
      fields = $fscanf(handle, "%d %d %d %d %d %d %d %d %d\n", valid, stream, plane,
                       bit_value, act, sign, first, last, restart);
      if (fields != 9) begin
        break;
      end
      decision_valid <= valid[0];
      decision_stream <= STREAM_BITS'(stream);
      decision_bitplane <= 4'(plane);
      decision_bit <= bit_value[0];
      decision_ctx_act <= 3'(act);
      decision_ctx_sign <= 3'(sign);
      decision_first <= first[0];
      decision_last <= last[0];
      decision_restart <= restart[0];
      @(posedge clk);
      cycle++;
      if (cycle % 5000 == 0) begin
        $display("cycle %0d: %0d segments passed, %0d failed", cycle, passed, failed);
      end
    end
    $fclose(handle);
    decision_valid <= 1'b0;

    // Wait for the coder to drain
    repeat (200) @(posedge clk);
    if (!coder_idle) begin
      $display("coder not idle after the last decision");
      failed++;
    end
    if (activity_fail || sign_fail) begin
      $display("BIST fail flag raised with BIST idle");
      failed++;
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (expected[s].size() != 0) begin
        $display("stream %0d: %0d expected tokens never came", s, expected[s].size());
        failed++;
      end
    end
    $display("deepest coder queue: %0d entries", deepest_queue);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
