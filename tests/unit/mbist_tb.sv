// Memory BIST unit testbench

`timescale 1ns / 1ps

module mbist_tb;

  localparam int MACROS = 2;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_enable = 1'b0;
  logic              bist_start = 1'b0;
  logic              bist_running;
  logic              bist_done;
  logic              bist_fail;
  logic [MACROS-1:0] bist_map;
  logic              bist_clear_valid;
  logic              bist_guard;
  logic              bist_active;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic              bist_port_b;
  logic [8:0]        bist_address;
  logic              bist_data;
  logic              bist_compare;
  logic              bist_expect;
  logic              bist_clear;
  logic [MACROS-1:0] bist_fail_flags;

  // functional ports
  logic        line_enable = 1'b0;
  logic        line_write = 1'b0;
  logic [8:0]  line_address = '0;
  logic [63:0] line_write_data = '0;
  logic [63:0] line_read_data;
  logic        a_enable = 1'b0;
  logic        a_write = 1'b0;
  logic [8:0]  a_address = '0;
  logic [31:0] a_read_data;
  logic        b_enable = 1'b0;
  logic        b_write = 1'b0;
  logic [8:0]  b_address = '0;
  logic [31:0] b_write_data = '0;
  logic [31:0] b_read_data;

  int passed = 0;
  int failed = 0;
  int stuck_cell = 0;
  int clear_pulses = 0;

  always #3.875 clk = ~clk;

  mbist_controller #(
    .MACROS(MACROS)
  ) u_controller (
    .*
  );

  sram_1p_512x64 u_line_ram (
    .clk(clk),
    .macro_clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .enable(line_enable),
    .write(line_write),
    .address(line_address),
    .write_data(line_write_data),
    .write_mask({64{1'b1}}),
    .read_data(line_read_data),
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
    .bist_fail_flag(bist_fail_flags[0])
  );

  sram_2p_512x32 u_table_ram (
    .clk(clk),
    .macro_clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .a_enable(a_enable),
    .a_write(a_write),
    .a_address(a_address),
    .a_write_data('0),
    .a_write_mask('0),
    .a_read_data(a_read_data),
    .b_enable(b_enable),
    .b_write(b_write),
    .b_address(b_address),
    .b_write_data(b_write_data),
    .b_write_mask({32{1'b1}}),
    .b_read_data(b_read_data),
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
    .bist_fail_flag(bist_fail_flags[1])
  );

  // Model a stuck-at-1 cell in the two-port array by rewriting it after every edge.
  always @(negedge clk) begin
    if (stuck_cell != 0) begin
      u_table_ram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[100][7] = 1'b1;
    end
  end

  // check the MEN guard around BIST_EN
  logic active_before;
  logic guard_before;

  always @(posedge clk) begin
    active_before <= bist_active;
    guard_before <= bist_guard;
    if (rst_n && (bist_active != active_before) && !(guard_before && bist_guard)) begin
      $display("FAIL guard not held around a BIST_EN change at %0t", $time);
      failed++;
    end
    if (rst_n && bist_guard && (u_line_ram.u_macro.A_MEN || u_table_ram.u_macro.A_MEN || u_table_ram.u_macro.B_MEN)) begin
      $display("FAIL functional MEN high under guard at %0t", $time);
      failed++;
    end
    if (bist_clear_valid) begin
      clear_pulses++;
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic run_bist(input string name, input logic [MACROS-1:0] expected_map);
    int cycles;
    int pulses_before;
    pulses_before = clear_pulses;
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 1;
    while (!(bist_done && !bist_running) && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);
    $display("%s: done after %0d cycles, fail %0b, map %b", name, cycles, bist_fail, bist_map);
    check({name, " done"}, bist_done);
    check({name, " fail"}, bist_fail == (expected_map != 0));
    check({name, " map"}, bist_map == expected_map);
    check({name, " idle again"}, !bist_running && !bist_guard && !bist_active);
    check({name, " valid bits cleared once"}, clear_pulses == pulses_before + 1);
    check({name, " cycle count"}, cycles > 10000 && cycles < 11000);
  endtask

  initial begin
    $display("mbist_tb: reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    $display("mbist_tb: clean run");
    run_bist("clean", 2'b00);

    $display("mbist_tb: stuck-at-1 cell in the two-port array");
    stuck_cell = 1;
    run_bist("stuck cell", 2'b10);
    stuck_cell = 0;

    $display("mbist_tb: stuck-at-0 read bit on the single-port macro");
    force u_line_ram.u_macro.A_DOUT[63] = 1'b0;
    run_bist("stuck read bit", 2'b01);
    release u_line_ram.u_macro.A_DOUT[63];

    $display("mbist_tb: stuck-at-1 read bit on port B only");
    force u_table_ram.u_macro.B_DOUT[0] = 1'b1;
    run_bist("port B bit", 2'b10);
    release u_table_ram.u_macro.B_DOUT[0];

    $display("mbist_tb: clean run after faults");
    run_bist("clean again", 2'b00);

    $display("mbist_tb: functional access after BIST");
    @(negedge clk);
    b_enable = 1'b1;
    b_write = 1'b1;
    b_address = 9'd33;
    b_write_data = 32'hCAFE_F00D;
    line_enable = 1'b1;
    line_write = 1'b1;
    line_address = 9'd77;
    line_write_data = 64'h0123_4567_89AB_CDEF;
    @(negedge clk);
    b_enable = 1'b0;
    a_enable = 1'b1;
    a_address = 9'd33;
    line_write = 1'b0;
    @(negedge clk);
    a_enable = 1'b0;
    line_enable = 1'b0;
    @(negedge clk);
    check("two-port functional read", a_read_data == 32'hCAFE_F00D);
    check("single-port functional read", line_read_data == 64'h0123_4567_89AB_CDEF);

    $display("mbist_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
