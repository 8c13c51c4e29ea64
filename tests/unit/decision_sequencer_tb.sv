// Lane front-end timing testbench

module decision_sequencer_tb;
  import faujasite_pkg::*;

  localparam int MAX_LINES = 12;
  localparam int LINE_PERIOD = 12 * 2048 / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // pixel port
  logic [11:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;

  // distributor outputs
  logic [LANES-1:0][3:0] rows_in_use;
  logic [LANES-1:0]      pixel_valid;
  logic [11:0]           pixel_data;
  logic [STREAM_BITS+6:0] pixel_address;
  logic [1:0]            pixel_row;
  logic                  line_done;
  line_info_t            line_info;
  logic                  short_line;
  logic                  long_line;
  logic                  row_busy;
  logic                  bist_drop;
  logic                  distributor_idle;
  logic [7:0]            frame_number;
  logic [11:0]           line_number;

  pixel_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_line_start(pix_line_start),
    .pix_frame_start(pix_frame_start),
    .rows_in_use(rows_in_use),
    .bist_running(1'b0),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_address(pixel_address),
    .pixel_row(pixel_row),
    .line_done(line_done),
    .line_info(line_info),
    .short_line(short_line),
    .long_line(long_line),
    .row_busy(row_busy),
    .bist_drop(bist_drop),
    .idle(distributor_idle),
    .frame_number(frame_number),
    .line_number(line_number)
  );

  // lane front ends
  logic [LANES-1:0]                   decision_valid;
  logic [LANES-1:0][STREAM_BITS-1:0]  decision_stream;
  logic [LANES-1:0][3:0]              decision_bitplane;
  logic [LANES-1:0]                   decision_bit;
  logic [LANES-1:0][2:0]              decision_ctx_act;
  logic [LANES-1:0][2:0]              decision_ctx_sign;
  logic [LANES-1:0]                   decision_first;
  logic [LANES-1:0]                   decision_last;
  logic [LANES-1:0]                   decision_restart;
  coding_info_t                       coding_info [LANES];
  logic [LANES-1:0]                   lane_idle;
  logic [LANES-1:0]                   buffer_idle;

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    logic                     line_ready;
    line_info_t               ready_info;
    logic                     read_valid;
    logic [STREAM_BITS+6:0]   read_address;
    logic [63:0]              read_data;
    logic                     read_data_valid;
    logic                     wb_valid;
    logic [STREAM_BITS+6:0]   wb_address;
    logic [1:0]               wb_row;
    logic [3:0]               wb_bits;
    logic                     line_start;
    logic [1:0]               line_row;
    logic [STREAMS-1:0]       line_fresh;
    logic                     line_busy;
    logic [STREAMS-1:0]       record_valid;
    logic [STREAMS-1:0]       record_full;
    logic [STREAMS-1:0][11:0] record_z;
    logic [STREAMS-1:0][2:0]  record_ctx_act;
    logic [STREAMS-1:0][2:0]  record_ctx_sign;
    logic [STREAMS-1:0]       record_first;
    logic [STREAMS-1:0]       record_last;
    logic [STREAMS-1:0]       record_restart;
    logic                     record_pop;
    logic [BUFFER_MACROS-1:0] bist_fail_flags;

    line_buffer u_line_buffer (
      .clk(clk),
      .macro_clk(clk),
      .rst_n(rst_n),
      .scan_enable(1'b0),
      .pixel_valid(pixel_valid[l]),
      .pixel_data(pixel_data),
      .pixel_address(pixel_address),
      .pixel_row(pixel_row),
      .line_done(line_done),
      .line_info(line_info),
      .read_valid(read_valid),
      .read_address(read_address),
      .read_data(read_data),
      .read_data_valid(read_data_valid),
      .wb_valid(wb_valid),
      .wb_address(wb_address),
      .wb_row(wb_row),
      .wb_bits(wb_bits),
      .line_ready(line_ready),
      .ready_info(ready_info),
      .idle(buffer_idle[l]),
      .bist_guard(1'b0),
      .bist_active(1'b0),
      .bist_men(1'b0),
      .bist_wen(1'b0),
      .bist_ren(1'b0),
      .bist_port_b(1'b0),
      .bist_address(9'd0),
      .bist_data(1'b0),
      .bist_compare(1'b0),
      .bist_expect(1'b0),
      .bist_clear(1'b0),
      .bist_fail_flags(bist_fail_flags)
    );

    predictor u_predictor (
      .clk(clk),
      .rst_n(rst_n),
      .line_start(line_start),
      .line_row(line_row),
      .line_fresh(line_fresh),
      .line_busy(line_busy),
      .read_valid(read_valid),
      .read_address(read_address),
      .read_data(read_data),
      .read_data_valid(read_data_valid),
      .wb_valid(wb_valid),
      .wb_address(wb_address),
      .wb_row(wb_row),
      .wb_bits(wb_bits),
      .record_valid(record_valid),
      .record_full(record_full),
      .record_z(record_z),
      .record_ctx_act(record_ctx_act),
      .record_ctx_sign(record_ctx_sign),
      .record_first(record_first),
      .record_last(record_last),
      .record_restart(record_restart),
      .record_pop(record_pop)
    );

    decision_sequencer u_sequencer (
      .clk(clk),
      .rst_n(rst_n),
      .line_ready(line_ready),
      .ready_info(ready_info),
      .stream_lost('0),
      .rows_in_use(rows_in_use[l]),
      .lane_idle(lane_idle[l]),
      .line_start(line_start),
      .line_row(line_row),
      .line_fresh(line_fresh),
      .line_busy(line_busy),
      .record_valid(record_valid),
      .record_full(record_full),
      .record_z(record_z),
      .record_ctx_act(record_ctx_act),
      .record_ctx_sign(record_ctx_sign),
      .record_first(record_first),
      .record_last(record_last),
      .record_restart(record_restart),
      .record_pop(record_pop),
      .decision_valid(decision_valid[l]),
      .decision_stream(decision_stream[l]),
      .decision_bitplane(decision_bitplane[l]),
      .decision_bit(decision_bit[l]),
      .decision_ctx_act(decision_ctx_act[l]),
      .decision_ctx_sign(decision_ctx_sign[l]),
      .decision_first(decision_first[l]),
      .decision_last(decision_last[l]),
      .decision_restart(decision_restart[l]),
      .coding_info(coding_info[l])
    );
  end

  // vectors
  int          line_count;
  int          vector_frame [MAX_LINES];
  int          vector_line [MAX_LINES];
  logic        vector_frame_start [MAX_LINES];
  logic [11:0] vector_sample [MAX_LINES][2048];
  logic [17:0] vector_record [MAX_LINES][LANES][STREAMS][128];

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int decisions [LANES][STREAMS];
  int last_cycle [LANES][STREAMS];
  int gaps [LANES];
  int line_first_cycle [LANES][MAX_LINES];
  int line_last_cycle [LANES][MAX_LINES];
  int events = 0;
  int first_pixel_cycle = 0;
  event check_layout;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // Record the deepest line-buffer queue of each lane
  int queue_peak [LANES];

  for (genvar l = 0; l < LANES; l++) begin : u_queue_watch
    always @(posedge clk) begin
      int depth;
      depth = int'(6'(u_lane[l].u_line_buffer.write_pointer_q - u_lane[l].u_line_buffer.read_pointer_q));
      if (depth > queue_peak[l]) begin
        queue_peak[l] = depth;
      end
    end
  end

  // Check that stream s sits in macro s div 4 at word 128 * (s mod 4) + c
  for (genvar l = 0; l < LANES; l++) begin : u_layout_check
    for (genvar m = 0; m < BUFFER_MACROS; m++) begin : u_bank
      always @(check_layout) begin
        int wrong;
        wrong = 0;
        for (int y = line_count - 4; y < line_count; y++) begin
          for (int j = 0; j < 4; j++) begin
            for (int c = 0; c < 128; c++) begin
              logic [63:0] word;
              int x;
              word = u_lane[l].u_line_buffer.u_ram_bank[m].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[128 * j + c];
              x = 128 * (LANES * (4 * m + j) + l) + c;
              if (word[16 * (y % 4) +: 12] != vector_sample[y][x]) begin
                wrong++;
              end
            end
          end
        end
        check(wrong == 0, $sformatf("lane %0d macro %0d: %0d pixels not at their word", l, m, wrong));
        $display("lane %0d macro %0d: last four lines checked in place", l, m);
      end
    end
  end

  task automatic load_vectors();
    int file;
    int status;
    int value;
    int frame;
    int line;
    int frame_start;
    int act;
    int sign;
    int first;
    int last;
    int restart;
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "front_vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    status = $fscanf(file, "%d", line_count);
    for (int y = 0; y < line_count; y++) begin
      status = $fscanf(file, "%d %d %d", frame, line, frame_start);
      vector_frame[y] = frame;
      vector_line[y] = line;
      vector_frame_start[y] = 1'(frame_start);
      for (int x = 0; x < 2048; x++) begin
        status = $fscanf(file, "%h", value);
        vector_sample[y][x] = 12'(value);
      end
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < STREAMS; s++) begin
          for (int c = 0; c < 128; c++) begin
            status = $fscanf(file, "%h %d %d %d %d %d", value, act, sign, first, last, restart);
            vector_record[y][l][s][c] = {12'(value), 3'(act), 3'(sign)};
          end
        end
      end
    end
    $fclose(file);
    $display("loaded %0d lines from %s", line_count, path);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Compare every decision with the reference and time the slots
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (decision_valid[l]) begin
          int s;
          int k;
          int pixel;
          int y;
          int c;
          int b;
          logic [17:0] expected;
          s = int'(decision_stream[l]);
          k = decisions[l][s];
          pixel = k / 12;
          b = 11 - k % 12;
          y = pixel / 128;
          c = pixel % 128;
          expected = vector_record[y][l][s][c];
          check(int'(decision_bitplane[l]) == b, $sformatf("lane %0d stream %0d bitplane %0d, expected %0d", l, s, decision_bitplane[l], b));
          check(decision_bit[l] == expected[6 + b], $sformatf("lane %0d stream %0d line %0d column %0d bit %0d wrong", l, s, y, c, b));
          check(decision_ctx_act[l] == expected[5:3] && decision_ctx_sign[l] == expected[2:0],
                $sformatf("lane %0d stream %0d line %0d column %0d contexts %0d %0d, expected %0d %0d", l, s, y, c,
                          decision_ctx_act[l], decision_ctx_sign[l], expected[5:3], expected[2:0]));
          check(decision_first[l] == (c == 0 && b == 11) && decision_last[l] == (c == 127 && b == 0) &&
                decision_restart[l] == (c == 0 && b == 11 && vector_frame_start[y]),
                $sformatf("lane %0d stream %0d line %0d column %0d flags", l, s, y, c));
          if (k > 0 && cycle - last_cycle[l][s] != STREAMS) begin
            gaps[l]++;
            $display("lane %0d stream %0d: %0d cycles between decisions at line %0d column %0d", l, s,
                     cycle - last_cycle[l][s], y, c);
          end
          if (decision_first[l] && s == 0) begin
            line_first_cycle[l][y] = cycle;
            check(coding_info[l].frame == 8'(vector_frame[y]) && coding_info[l].line == 12'(vector_line[y]) &&
                  coding_info[l].frame_start == vector_frame_start[y] && coding_info[l].restart == '0,
                  $sformatf("lane %0d coding info of line %0d", l, y));
          end
          if (decision_last[l] && s == STREAMS - 1) begin
            line_last_cycle[l][y] = cycle;
          end
          last_cycle[l][s] = cycle;
          decisions[l][s]++;
        end
      end
      if (short_line || long_line || row_busy || bist_drop) begin
        events++;
      end
    end
  end

  // Place pixel x of a line in its period: B at one pixel per cycle from the
  // line start, S spread evenly, L with the line start alone and the rest in
  // the last cycles of the period
  function automatic int pixel_slot(input byte timing, input int x);
    case (timing)
      "S": return x * LINE_PERIOD / 2048;
      "L": return (x == 0) ? 0 : LINE_PERIOD - 2048 + x;
      default: return x;
    endcase
  endfunction

  // Drive lines one every LINE_PERIOD cycles, timed by +pattern (B, S or L a line, repeated)
  initial begin
    string pattern;
    pattern = "B";
    void'($value$plusargs("pattern=%s", pattern));
    load_vectors();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    first_pixel_cycle = cycle;
    for (int y = 0; y < line_count; y++) begin
      byte timing;
      int x;
      timing = pattern[y % pattern.len()];
      x = 0;
      for (int t = 0; t < LINE_PERIOD; t++) begin
        pix_valid = (x < 2048) && (pixel_slot(timing, x) == t);
        pix_line_start = pix_valid && (x == 0);
        pix_frame_start = pix_line_start && vector_frame_start[y];
        pix_data = pix_valid ? vector_sample[y][x] : 12'd0;
        x += int'(pix_valid);
        @(negedge clk);
      end
      $display("line %0d sent (%c), frame %0d line %0d, lane 0 has %0d decisions", y, timing, frame_number, line_number,
               decisions[0].sum());
    end
    pix_valid = 1'b0;
    while (!(&lane_idle) || !(&buffer_idle)) @(negedge clk);
    repeat (20) @(negedge clk);
    -> check_layout;
    @(negedge clk);

    // Check counts, slot gaps and the sustained line period
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        check(decisions[l][s] == line_count * 128 * 12,
              $sformatf("lane %0d stream %0d made %0d decisions, expected %0d", l, s, decisions[l][s], line_count * 128 * 12));
      end
      check(gaps[l] == 0, $sformatf("lane %0d lost %0d slots", l, gaps[l]));
      // Time every line from its first to its last decision, and from one start to the next
      for (int y = 0; y < line_count; y++) begin
        int length;
        int period;
        length = line_last_cycle[l][y] - line_first_cycle[l][y] + 1;
        period = (y + 1 < line_count) ? line_first_cycle[l][y + 1] - line_first_cycle[l][y] : length;
        check(length == LINE_PERIOD && period == LINE_PERIOD,
              $sformatf("lane %0d line %0d took %0d cycles, period %0d, expected %0d", l, y, length, period, LINE_PERIOD));
        $display("lane %0d line %0d: %0d cycles, next line %0d cycles later", l, y, length, period);
      end
      $display("lane %0d: first decision %0d cycles after the first pixel, %0d slots lost, queue peak %0d of 32", l,
               line_first_cycle[l][0] - first_pixel_cycle, gaps[l], queue_peak[l]);
    end
    check(events == 0, $sformatf("%0d unexpected status events", events));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "front-end bench failed");
    end
    $finish;
  end

  initial begin
    #10000000;
    $fatal(1, "timeout");
  end

endmodule
