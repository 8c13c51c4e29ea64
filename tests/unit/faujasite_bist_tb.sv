// Top-level BIST and register smoke testbench

`timescale 1ns / 1ps

`include "../../tb/faujasite_id.svh"

module faujasite_bist_tb;

  localparam real CLK_PERIOD = 7.75;
  localparam real REG_CLK_PERIOD = 40.0;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        reg_rst_n;
  logic [11:0] pix_data;
  logic        pix_valid;
  logic        pix_line_start;
  logic        pix_frame_start;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  int passed = 0;
  int failed = 0;
  int words_out = 0;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(real'($urandom_range(0, 3999)) / 100.0);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  faujasite u_dut (
    .*
  );

  int decisions = 0;
  int lines_ready = 0;
  int coder_bytes = 0;
  int segments_done = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      words_out++;
    end
    if (u_dut.u_lane[0].u_unit.decision_valid) begin
      decisions++;
    end
    if (u_dut.u_lane[0].u_unit.line_ready) begin
      lines_ready++;
    end
    if (u_dut.u_lane[0].u_unit.byte_valid != 0) begin
      coder_bytes++;
    end
    if (u_dut.u_lane[0].u_unit.segment_end_valid) begin
      segments_done++;
    end
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] result);
    int cycles;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (!reg_ack && cycles < 100) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    check($sformatf("access 0x%02h acknowledged", address), reg_ack);
    result = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack && cycles < 200) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] result;
    transfer(1'b0, address, '0, result);
    check($sformatf("read 0x%02h = 0x%08h, expected 0x%08h", address, result, expected), result == expected);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    transfer(1'b1, address, data, result);
  endtask

  task automatic run_bist(input string name, input logic [15:0] expected_map);
    logic [31:0] result;
    int polls;
    write_register(8'h0C, 32'h1);
    polls = 0;
    do begin
      transfer(1'b0, 8'h0C, '0, result);
      polls++;
    end while (result[1:0] != 2'b10 && polls < 400);
    $display("faujasite_bist_tb: %s finished, BIST register 0x%0h after %0d polls", name, result, polls);
    check({name, " done"}, result[1] && !result[0]);
    check({name, " fail bit"}, result[2] == (expected_map != 0));
    check({name, " bist_done pin"}, bist_done);
    check({name, " bist_fail pin"}, bist_fail == (expected_map != 0));
    read_register(8'h10, {16'h0, expected_map});
  endtask

  // one line of a ramp, starting a frame
  task automatic send_line(input logic frame_start);
    for (int x = 0; x < 2048; x++) begin
      @(posedge clk);
      #1;
      pix_valid = 1'b1;
      pix_line_start = (x == 0);
      pix_frame_start = (x == 0) && frame_start;
      pix_data = 12'(x * 3);
    end
    @(posedge clk);
    #1;
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pix_data = '0;
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_frame_start = 1'b0;
    out_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("faujasite_bist_tb: reset");
    #(4 * REG_CLK_PERIOD);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(2 * REG_CLK_PERIOD);
    check("outputs known after reset", !$isunknown({out_valid, reg_ack, bist_done, bist_fail, scan_out}));
    read_register(8'h00, `FAUJASITE_ID);
    read_register(8'h1C, 32'h1);

    $display("faujasite_bist_tb: clean BIST on all macros");
    run_bist("clean run", 16'h0000);
    read_register(8'h08, 32'h0);

    $display("faujasite_bist_tb: stuck read bit in lane 1 sign table, port B");
    force u_dut.u_lane[1].u_unit.u_sign_table.u_ram.u_macro.B_DOUT[5] = 1'b1;
    run_bist("lane 1 sign table", 16'h0800);
    release u_dut.u_lane[1].u_unit.u_sign_table.u_ram.u_macro.B_DOUT[5];

    $display("faujasite_bist_tb: stuck read bit in lane 0 activity table, port A");
    force u_dut.u_lane[0].u_unit.u_activity_table.u_ram.u_macro.A_DOUT[17] = 1'b0;
    run_bist("lane 0 activity table", 16'h0004);
    release u_dut.u_lane[0].u_unit.u_activity_table.u_ram.u_macro.A_DOUT[17];

    $display("faujasite_bist_tb: stuck read bit in lane 0 second line buffer");
    force u_dut.u_lane[0].u_unit.u_line_buffer.u_ram_bank[1].u_ram.u_macro.A_DOUT[40] = 1'b0;
    run_bist("lane 0 line buffer 1", 16'h0002);
    release u_dut.u_lane[0].u_unit.u_line_buffer.u_ram_bank[1].u_ram.u_macro.A_DOUT[40];

    $display("faujasite_bist_tb: stuck read bits in lane 1 first line buffer and lane 1 FIFO");
    force u_dut.u_lane[1].u_unit.u_line_buffer.u_ram_bank[0].u_ram.u_macro.A_DOUT[3] = 1'b1;
    force u_dut.u_lane[1].u_unit.u_fifo.u_ram.u_macro.A_DOUT[31] = 1'b0;
    run_bist("lane 1 line buffer 0 and FIFO", 16'h1100);
    release u_dut.u_lane[1].u_unit.u_line_buffer.u_ram_bank[0].u_ram.u_macro.A_DOUT[3];
    release u_dut.u_lane[1].u_unit.u_fifo.u_ram.u_macro.A_DOUT[31];

    $display("faujasite_bist_tb: clean run clears the map");
    run_bist("second clean run", 16'h0000);

    $display("faujasite_bist_tb: BIST refused while a line is coded");
    send_line(1'b1);
    send_line(1'b0);
    read_register(8'h1C, 32'h0);
    write_register(8'h0C, 32'h1);
    read_register(8'h08, 32'h40);
    read_register(8'h0C, 32'h2);
    write_register(8'h08, 32'h40);

    $display("faujasite_bist_tb: wait for idle");
    begin
      logic [31:0] result;
      int polls;
      polls = 0;
      do begin
        transfer(1'b0, 8'h1C, '0, result);
        polls++;
      end while (result != 32'h1 && polls < 2000);
      check("idle after the lines", result == 32'h1);
    end
    $display("faujasite_bist_tb: %0d words sent; lane 0: %0d lines ready, %0d decisions, %0d byte events, %0d segments",
             words_out, lines_ready, decisions, coder_bytes, segments_done);
    $display("faujasite_bist_tb: idle flags distributor %b lanes %b merger %b", u_dut.distributor_idle, u_dut.lane_idle, u_dut.merger_idle);
    $display("faujasite_bist_tb: lane 0 idle: buffer %b sequencer %b coder %b fifo %b", u_dut.u_lane[0].u_unit.buffer_idle,
             u_dut.u_lane[0].u_unit.sequencer_idle, u_dut.u_lane[0].u_unit.coder_idle, u_dut.u_lane[0].u_unit.fifo_idle);
    check("words were sent", words_out > 0);

    $display("faujasite_bist_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("faujasite_bist_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
