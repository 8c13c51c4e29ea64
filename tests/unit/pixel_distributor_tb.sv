// Pixel distributor testbench

module pixel_distributor_tb;
  import faujasite_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [11:0]           pix_data = '0;
  logic                  pix_valid = 1'b0;
  logic                  pix_line_start = 1'b0;
  logic                  pix_frame_start = 1'b0;
  logic [LANES-1:0][3:0] rows_in_use = '0;
  logic                  bist_running = 1'b0;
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
  logic                  idle;
  logic [7:0]            frame_number;
  logic [11:0]           line_number;

  pixel_distributor u_dut (.*);

  int passed = 0;
  int failed = 0;
  int pixels = 0;
  int dones = 0;
  int short_count = 0;
  int long_count = 0;
  int busy_count = 0;
  int drop_count = 0;
  int bad_pixels = 0;
  line_info_t done_info;
  logic [1:0] expected_row = '0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endtask

  // Check lane, address and row of every forwarded pixel; the sample carries its column
  always @(posedge clk) begin
    if (|pixel_valid) begin
      int x;
      x = int'(pixel_data);
      if (pixel_valid != LANES'(1 << ((x / 128) % LANES)) || pixel_address != (STREAM_BITS+7)'(128 * (x / (128 * LANES)) + x % 128) ||
          pixel_row != expected_row) begin
        bad_pixels++;
      end
      pixels++;
    end
    if (line_done) begin
      dones++;
      done_info = line_info;
    end
    short_count += int'(short_line);
    long_count += int'(long_line);
    busy_count += int'(row_busy);
    drop_count += int'(bist_drop);
  end

  task automatic send_line(input int length, input bit frame_start);
    for (int x = 0; x < length; x++) begin
      pix_valid = 1'b1;
      pix_line_start = (x == 0);
      pix_frame_start = (x == 0) && frame_start;
      pix_data = 12'(x);
      @(negedge clk);
    end
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic expect_line(input string name, input int forwarded, input int done_count, input line_info_t info);
    check(pixels == forwarded, $sformatf("%s: %0d pixels forwarded, expected %0d", name, pixels, forwarded));
    check(dones == done_count, $sformatf("%s: %0d lines done, expected %0d", name, dones, done_count));
    if (done_count != 0) begin
      check(done_info == info, $sformatf("%s: line info %p, expected %p", name, done_info, info));
    end
    pixels = 0;
    dones = 0;
    $display("%s checked", name);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Lines before the first frame start are ignored
    send_line(2048, 1'b0);
    expect_line("line before the first frame", 0, 0, '0);

    // Full line, then a long one
    send_line(2048, 1'b1);
    expect_line("first line of frame 0", 2048, 1, '{frame_start: 1'b1, frame: 8'd0, line: 12'd0, row: 2'd0});
    expected_row = 2'd1;
    send_line(2053, 1'b0);
    expect_line("long line", 2048, 1, '{frame_start: 1'b0, frame: 8'd0, line: 12'd1, row: 2'd1});
    check(long_count == 1, $sformatf("long_line pulsed %0d times", long_count));

    // A short line is dropped and its row taken by the next line
    expected_row = 2'd2;
    send_line(1000, 1'b0);
    send_line(2048, 1'b0);
    expect_line("short line and its successor", 3048, 1, '{frame_start: 1'b0, frame: 8'd0, line: 12'd3, row: 2'd2});
    check(short_count == 1, $sformatf("short_line pulsed %0d times", short_count));

    // A busy ring row drops the whole line
    expected_row = 2'd3;
    rows_in_use[LANES - 1] = 4'b1000;
    send_line(2048, 1'b0);
    expect_line("line into a busy row", 0, 0, '0);
    check(busy_count == 1, $sformatf("row_busy pulsed %0d times", busy_count));
    rows_in_use[LANES - 1] = 4'b0000;
    send_line(2048, 1'b0);
    expect_line("line after the row was freed", 2048, 1, '{frame_start: 1'b0, frame: 8'd0, line: 12'd5, row: 2'd3});

    // Lines are dropped from BIST start until the first frame start after it
    expected_row = 2'd0;
    bist_running = 1'b1;
    send_line(2048, 1'b1);
    bist_running = 1'b0;
    @(negedge clk);
    send_line(2048, 1'b0);
    expect_line("lines during and after BIST", 0, 0, '0);
    check(drop_count == 2, $sformatf("bist_drop pulsed %0d times", drop_count));
    send_line(2048, 1'b1);
    expect_line("frame start after BIST", 2048, 1, '{frame_start: 1'b1, frame: 8'd2, line: 12'd0, row: 2'd0});

    // A dropped frame-start line passes the frame start to the next accepted line
    expected_row = 2'd1;
    rows_in_use[0] = 4'b0010;
    send_line(2048, 1'b1);
    rows_in_use[0] = 4'b0000;
    send_line(2048, 1'b0);
    expect_line("first accepted line of frame 3", 2048, 1, '{frame_start: 1'b1, frame: 8'd3, line: 12'd1, row: 2'd1});
    check(frame_number == 8'd3 && line_number == 12'd1, $sformatf("FRAME reads %0d/%0d", frame_number, line_number));

    check(bad_pixels == 0, $sformatf("%0d pixels went to the wrong lane, address or row", bad_pixels));
    check(idle, "distributor not idle at the end");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "distributor bench failed");
    end
    $finish;
  end

endmodule
