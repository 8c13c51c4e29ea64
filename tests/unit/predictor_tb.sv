// Predictor unit testbench

module predictor_tb;
  import faujasite_pkg::*;

  localparam int MAX_LINES = 16;
  localparam int LINE_WORDS = STREAMS * 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                     line_start = 1'b0;
  logic [1:0]               line_row = '0;
  logic [STREAMS-1:0]       line_fresh = '0;
  logic                     line_busy;
  logic                     read_valid;
  logic [STREAM_BITS+6:0]   read_address;
  logic [63:0]              read_data;
  logic                     read_data_valid;
  logic                     wb_valid;
  logic [STREAM_BITS+6:0]   wb_address;
  logic [1:0]               wb_row;
  logic [3:0]               wb_bits;
  logic [STREAMS-1:0]       record_valid;
  logic [STREAMS-1:0]       record_full;
  logic [STREAMS-1:0][11:0] record_z;
  logic [STREAMS-1:0][2:0]  record_ctx_act;
  logic [STREAMS-1:0][2:0]  record_ctx_sign;
  logic [STREAMS-1:0]       record_first;
  logic [STREAMS-1:0]       record_last;
  logic [STREAMS-1:0]       record_restart;
  logic                     record_pop;

  predictor u_dut (.*);

  always #5 clk = ~clk;

  // vectors
  int          line_count;
  logic [1:0]  vector_row [MAX_LINES];
  logic [STREAMS-1:0] vector_fresh [MAX_LINES];
  logic [11:0] vector_sample [MAX_LINES][LINE_WORDS];
  logic [20:0] vector_record [MAX_LINES][STREAMS][128];

  // line memory with the line buffer's read latency
  logic [63:0] memory [LINE_WORDS];
  logic [63:0] stage_data;
  logic        stage_valid;

  int passed = 0;
  int failed = 0;
  int checked [STREAMS];
  int written [STREAMS];
  logic pop_enable = 1'b1;

  function automatic logic [20:0] pack(input logic [11:0] z, input logic [2:0] act, input logic [2:0] sign,
                                       input logic first, input logic last, input logic restart);
    return {z, act, sign, first, last, restart};
  endfunction

  function automatic logic [3:0] class_sign(input logic [11:0] z);
    int length;
    length = 0;
    for (int i = 0; i < 12; i++) begin
      if (z[i]) length = i + 1;
    end
    return {3'(length >> 1), z[0]};
  endfunction

  task automatic load_vectors();
    int file;
    int status;
    int value;
    int fresh;
    int first;
    int last;
    int restart;
    int act;
    int sign;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "predictor_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    status = $fscanf(file, "%d", line_count);
    for (int l = 0; l < line_count; l++) begin
      status = $fscanf(file, "%d %h", value, fresh);
      vector_row[l] = 2'(value);
      vector_fresh[l] = STREAMS'(fresh);
      for (int i = 0; i < LINE_WORDS; i++) begin
        status = $fscanf(file, "%h", value);
        vector_sample[l][i] = 12'(value);
      end
      for (int s = 0; s < STREAMS; s++) begin
        for (int c = 0; c < 128; c++) begin
          status = $fscanf(file, "%h %d %d %d %d %d", value, act, sign, first, last, restart);
          vector_record[l][s][c] = pack(12'(value), 3'(act), 3'(sign), 1'(first), 1'(last), 1'(restart));
        end
      end
    end
    $fclose(file);
    $display("loaded %0d lines from %s", line_count, path);
  endtask

  task automatic store_line(input int l);
    for (int i = 0; i < LINE_WORDS; i++) begin
      memory[i][16 * vector_row[l] +: 12] = vector_sample[l][i];
    end
  endtask

  // Serve reads two cycles later and apply write-backs
  always_ff @(posedge clk) begin
    stage_valid <= read_valid;
    stage_data <= memory[read_address];
    read_data <= stage_data;
    read_data_valid <= stage_valid;
  end

  // Check write-backs against the expected residual of that column
  always @(posedge clk) begin
    if (wb_valid) begin
      int s;
      int c;
      int l;
      s = int'(wb_address[STREAM_BITS+6:7]);
      c = int'(wb_address[6:0]);
      l = written[s] / 128;
      if (c != written[s] % 128 || wb_row != vector_row[l] ||
          wb_bits != class_sign(vector_record[l][s][c][20:9])) begin
        failed++;
        $display("FAIL write-back stream %0d line %0d column %0d: got %h row %0d", s, l, c, wb_bits, wb_row);
      end else begin
        passed++;
      end
      memory[wb_address][16 * wb_row + 12 +: 4] <= wb_bits;
      written[s]++;
    end
  end

  // Pop like the sequencer: every stream at once
  assign record_pop = (&record_valid) & pop_enable;

  always @(posedge clk) begin
    if (record_pop) begin
      for (int s = 0; s < STREAMS; s++) begin
        logic [20:0] got;
        logic [20:0] expected;
        int l;
        int c;
        l = checked[s] / 128;
        c = checked[s] % 128;
        got = pack(record_z[s], record_ctx_act[s], record_ctx_sign[s], record_first[s], record_last[s], record_restart[s]);
        expected = vector_record[l][s][c];
        if (got === expected) begin
          passed++;
        end else begin
          failed++;
          if (failed < 20) begin
            $display("FAIL line %0d stream %0d column %0d: z %h act %0d sign %0d flags %b, expected z %h act %0d sign %0d flags %b",
                     l, s, c, got[20:9], got[8:6], got[5:3], got[2:0], expected[20:9], expected[8:6], expected[5:3], expected[2:0]);
          end
        end
        checked[s]++;
      end
    end
  end

  // Throttle the pops in the second half to exercise full queues
  always @(posedge clk) begin
    pop_enable <= (checked[0] < line_count * 64) ? 1'b1 : ($urandom_range(0, 63) == 0);
  end

  initial begin
    int start_cycle;
    int cycle;
    load_vectors();
    for (int i = 0; i < LINE_WORDS; i++) begin
      memory[i] = {$urandom(), $urandom()};
    end
    store_line(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    for (int l = 0; l < line_count; l++) begin
      while (line_busy) @(negedge clk);
      @(negedge clk);
      line_start = 1'b1;
      line_row = vector_row[l];
      line_fresh = vector_fresh[l];
      @(negedge clk);
      line_start = 1'b0;
      if (l + 1 < line_count) begin
        store_line(l + 1);
      end
      start_cycle = $time / 10;
      @(negedge clk);
      while (line_busy) @(negedge clk);
      $display("line %0d (row %0d, fresh %b) predicted in %0d cycles, %0d records checked", l, vector_row[l],
               vector_fresh[l], $time / 10 - start_cycle, checked.sum());
    end
    repeat (400) @(posedge clk);
    for (int s = 0; s < STREAMS; s++) begin
      if (checked[s] != line_count * 128) begin
        failed++;
        $display("FAIL stream %0d: %0d records, expected %0d", s, checked[s], line_count * 128);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "predictor bench failed");
    end
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
