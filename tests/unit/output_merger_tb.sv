// Output merger unit bench

`timescale 1ns / 1ps

module output_merger_tb;
  import faujasite_pkg::*;

  localparam int LINES = 12;

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic [LANES-1:0][STREAMS-1:0]        descriptor_valid;
  descriptor_t [LANES-1:0][STREAMS-1:0] descriptor;
  logic [LANES-1:0][STREAMS-1:0]        descriptor_pop;
  logic [LANES-1:0]                     read_request;
  logic [STREAM_BITS-1:0]               read_stream;
  logic [LANES-1:0][31:0]               read_data;
  logic [LANES-1:0]                     read_data_valid;
  logic [31:0]                          out_data;
  logic                                 out_valid;
  logic                                 out_ready = 1'b0;
  logic                                 idle;

  always #3.875 clk = ~clk;

  output_merger dut (
    .clk(clk),
    .rst_n(rst_n),
    .descriptor_valid(descriptor_valid),
    .descriptor(descriptor),
    .descriptor_pop(descriptor_pop),
    .read_request(read_request),
    .read_stream(read_stream),
    .read_data(read_data),
    .read_data_valid(read_data_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .idle(idle)
  );

  typedef struct {
    descriptor_t head;
    logic [31:0] words[$];
  } segment_t;

  segment_t     segments [LANES][STREAMS][$];
  int           read_pointer [LANES][STREAMS];
  logic [31:0]  expected[$];
  int           passed = 0;
  int           failed = 0;
  int           ready_percent = 100;
  int           received = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // Bytewise CRC-8, polynomial 0x07, initial value 0
  function automatic logic [7:0] crc_of(input byte unsigned message[$]);
    logic [7:0] crc;
    crc = 8'h00;
    foreach (message[b]) begin
      crc = crc ^ message[b];
      for (int i = 0; i < 8; i++) begin
        crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [7:0] crc_bytes(input logic [55:0] message);
    byte unsigned bytes[$];
    for (int b = 6; b >= 0; b--) begin
      bytes.push_back(message[8 * b +: 8]);
    end
    return crc_of(bytes);
  endfunction

  // FIFO model: descriptors and words, read data two cycles after the request
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        descriptor_valid[l][s] = segments[l][s].size() != 0;
        descriptor[l][s] = (segments[l][s].size() != 0) ? segments[l][s][0].head : '0;
      end
    end
  end

  logic [LANES-1:0]        request_d1;
  logic [LANES-1:0][31:0]  data_d1;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      read_data_valid[l] <= request_d1[l];
      read_data[l] <= request_d1[l] ? data_d1[l] : 32'hDEAD_BEEF;
      request_d1[l] <= read_request[l];
      if (read_request[l]) begin
        int s;
        s = int'(read_stream);
        if (segments[l][s].size() == 0 || read_pointer[l][s] >= segments[l][s][0].words.size()) begin
          check(1'b0, $sformatf("lane %0d stream %0d: read past the segment", l, s));
          data_d1[l] <= 32'hBAD0_0000;
        end else begin
          data_d1[l] <= segments[l][s][0].words[read_pointer[l][s]];
          read_pointer[l][s]++;
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (descriptor_pop[l][s]) begin
          check(segments[l][s].size() != 0 && read_pointer[l][s] == segments[l][s][0].words.size(),
                $sformatf("lane %0d stream %0d: pop after %0d reads", l, s, read_pointer[l][s]));
          void'(segments[l][s].pop_front());
          read_pointer[l][s] = 0;
        end
      end
    end
  end

  // Random out_ready, and the pin protocol
  logic        held_valid = 1'b0;
  logic [31:0] held_data;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid) begin
        check(out_valid && out_data == held_data, "out_data and out_valid hold while out_ready is low");
      end
      held_valid <= out_valid && !out_ready;
      held_data <= out_data;
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected word %08h", out_data));
        end else begin
          logic [31:0] word;
          word = expected.pop_front();
          check(out_data == word, $sformatf("word %0d: %08h, expected %08h", received, out_data, word));
        end
        received++;
      end
    end
    #1;
    out_ready <= ($urandom_range(99) < ready_percent);
  end

  // Queue one segment and its expected words
  task automatic add_segment(input int stripe, input descriptor_t head);
    segment_t    segment;
    logic [31:0] word_0;
    logic [31:0] word_1;
    segment.head = head;
    segment.words.delete();
    for (int w = 0; w < int'(head.length_words); w++) begin
      segment.words.push_back($urandom);
    end
    word_0 = {16'hFA57, 4'(stripe), head.frame_start, head.restart, head.lost, 1'b0, head.length_words};
    word_1 = {head.frame, head.line, head.pad_bytes, 2'b00, 8'h00};
    word_1[7:0] = crc_bytes({word_0, word_1[31:8]});
    expected.push_back(word_0);
    expected.push_back(word_1);
    foreach (segment.words[w]) begin
      expected.push_back(segment.words[w]);
    end
    segments[stripe % LANES][stripe / LANES].push_back(segment);
  endtask

  // Queue one line of segments, stripes 0 to 15
  task automatic add_line(input int line, input int max_words);
    for (int stripe = 0; stripe < 16; stripe++) begin
      descriptor_t head;
      head.frame_start = (line % 5) == 0;
      head.restart = $urandom_range(7) == 0;
      head.lost = $urandom_range(9) == 0;
      head.frame = 8'(line / 5);
      head.line = 12'(line);
      head.length_words = head.lost ? 8'd0 : 8'($urandom_range(max_words));
      if ($urandom_range(15) == 0 && !head.lost) begin
        head.length_words = 8'(REGION_WORDS);
      end
      head.pad_bytes = (head.length_words == 0) ? 2'd0 : 2'($urandom_range(3));
      add_segment(stripe, head);
    end
  endtask

  // Queue a line whose segments all hold the same number of data words
  task automatic add_even_line(input int line, input int words);
    for (int stripe = 0; stripe < 16; stripe++) begin
      descriptor_t head;
      head = '0;
      head.lost = words == 0;
      head.line = 12'(line);
      head.length_words = 8'(words);
      add_segment(stripe, head);
    end
  endtask

  // Send what is queued with out_ready high and return the cycles taken
  task automatic time_lines(output int cycles, output int words);
    words = expected.size();
    cycles = 0;
    while (expected.size() != 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(expected.size() == 0, "timed lines sent");
  endtask

  task automatic run_until_empty(input int limit);
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || !idle) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles < limit, "merger drains");
  endtask

  initial begin
    int words_before;
    int cycles;

    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < STREAMS; s++) begin
        read_pointer[l][s] = 0;
      end
    end
    request_d1 = '0;
    read_data_valid = '0;
    read_data = '0;

    check(crc_of('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) == 8'hF4,
          "bench CRC gives the CRC-8 check value");

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    $display("header and CRC, out_ready always high");
    ready_percent = 100;
    for (int line = 0; line < 3; line++) begin
      add_line(line, 12);
    end
    words_before = received;
    cycles = 0;
    while (expected.size() != 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(expected.size() == 0, "three lines sent");
    $display("sent %0d words in %0d cycles", received - words_before, cycles);
    run_until_empty(1000);
    $display("%0d passed, %0d failed so far", passed, failed);

    // The first word needs about ten cycles to reach the pins
    $display("one word a cycle while out_ready is high");
    ready_percent = 100;
    for (int words = 4; words <= 52; words += 48) begin
      int sent;
      add_even_line(50, words);
      add_even_line(51, words);
      time_lines(cycles, sent);
      $display("segments of %0d data words: %0d words in %0d cycles", words, sent, cycles);
      check(cycles <= sent + 12, $sformatf("%0d words sent in %0d cycles", sent, cycles));
      run_until_empty(1000);
    end
    begin
      int sent;
      add_even_line(52, 0);
      time_lines(cycles, sent);
      $display("lost segments: %0d words in %0d cycles", sent, cycles);
      check(cycles <= 6 * 16 + 12, $sformatf("16 lost segments sent in %0d cycles", cycles));
      run_until_empty(1000);
    end

    $display("skid buffer under random out_ready");
    for (int round = 0; round < 4; round++) begin
      ready_percent = 10 + 25 * round;
      for (int line = 0; line < 3; line++) begin
        add_line(3 + 3 * round + line, 40);
      end
      run_until_empty(100000);
      $display("out_ready %0d%%: %0d passed, %0d failed so far", ready_percent, passed, failed);
    end

    $display("stripes arriving late");
    ready_percent = 70;
    begin
      segment_t late [16];
      for (int stripe = 0; stripe < 16; stripe++) begin
        logic [31:0] word_0;
        logic [31:0] word_1;
        late[stripe].head = '0;
        late[stripe].head.line = 12'(100 + stripe);
        late[stripe].head.length_words = 8'(stripe);
        word_0 = {16'hFA57, 4'(stripe), 4'b0000, 8'(stripe)};
        word_1 = {8'h00, 12'(100 + stripe), 4'b0000, 8'h00};
        word_1[7:0] = crc_bytes({word_0, word_1[31:8]});
        expected.push_back(word_0);
        expected.push_back(word_1);
        for (int w = 0; w < stripe; w++) begin
          late[stripe].words.push_back($urandom);
          expected.push_back(late[stripe].words[w]);
        end
      end
      for (int stripe = 15; stripe >= 0; stripe--) begin
        repeat (20) @(posedge clk);
        #1;
        segments[stripe % LANES][stripe / LANES].push_back(late[stripe]);
      end
    end
    run_until_empty(20000);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("output_merger_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("output_merger_tb timed out");
    $finish;
  end

endmodule
