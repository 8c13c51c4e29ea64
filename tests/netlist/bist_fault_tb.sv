// BIST fault testbench for the final netlist

`timescale 1ns / 1ps

`include "../../tb/faujasite_id.svh"

module bist_fault_tb;

  localparam real CLK_PERIOD = 7.75;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam real RESET_LENGTH = 4 * REG_CLK_PERIOD;
  localparam int REG_TIMEOUT = 200;
  localparam int BIST_TIMEOUT = 30000;
  localparam int POLL_CYCLES = 200;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BIST = 8'h0C;
  localparam logic [7:0] ADDR_BIST_MAP = 8'h10;
  localparam logic [7:0] ADDR_IDLE = 8'h1C;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic [11:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  wire  [31:0] out_data;
  wire         out_valid;
  logic        out_ready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         bist_done;
  wire         bist_fail;

  faujasite u_dut (.*);

  int    seed;
  string fault;
  string fault_pin = "-";
  int    map_bit = -1;
  logic  fault_value = 1'bx;
  int    passed = 0;
  int    failed = 0;
  longint cycle = 0;

  task automatic check(input logic condition, input string what);
    if (condition === 1'b1) begin
      passed++;
      $display("[%0d] ok   %s", cycle, what);
    end else begin
      failed++;
      $display("[%0d] FAIL %s", cycle, what);
    end
  endtask

  // Stick one read data bit of the named macro
  // The names follow BIST_MAP: macro m of lane l is bit 8l + m.
  task automatic stick_fault();
    case (fault)
      "none": ;
      "lane0_line_buffer0": begin
        force u_dut.\u_lane[0].u_unit.u_line_buffer.u_ram_bank[0].u_ram.u_macro .A_DOUT[3] = 1'b0;
        fault_pin = "A_DOUT[3]";
        fault_value = 1'b0;
        map_bit = 0;
      end
      "lane0_line_buffer1": begin
        force u_dut.\u_lane[0].u_unit.u_line_buffer.u_ram_bank[1].u_ram.u_macro .A_DOUT[40] = 1'b1;
        fault_pin = "A_DOUT[40]";
        fault_value = 1'b1;
        map_bit = 1;
      end
      "lane0_activity_table": begin
        force u_dut.\u_lane[0].u_unit.u_activity_table.u_ram.u_macro .A_DOUT[17] = 1'b0;
        fault_pin = "A_DOUT[17]";
        fault_value = 1'b0;
        map_bit = 2;
      end
      "lane0_sign_table": begin
        force u_dut.\u_lane[0].u_unit.u_sign_table.u_ram.u_macro .B_DOUT[5] = 1'b1;
        fault_pin = "B_DOUT[5]";
        fault_value = 1'b1;
        map_bit = 3;
      end
      "lane0_fifo": begin
        force u_dut.\u_lane[0].u_unit.u_fifo.u_ram.u_macro .B_DOUT[12] = 1'b0;
        fault_pin = "B_DOUT[12]";
        fault_value = 1'b0;
        map_bit = 4;
      end
      "lane1_line_buffer0": begin
        force u_dut.\u_lane[1].u_unit.u_line_buffer.u_ram_bank[0].u_ram.u_macro .A_DOUT[63] = 1'b1;
        fault_pin = "A_DOUT[63]";
        fault_value = 1'b1;
        map_bit = 8;
      end
      "lane1_line_buffer1": begin
        force u_dut.\u_lane[1].u_unit.u_line_buffer.u_ram_bank[1].u_ram.u_macro .A_DOUT[0] = 1'b0;
        fault_pin = "A_DOUT[0]";
        fault_value = 1'b0;
        map_bit = 9;
      end
      "lane1_activity_table": begin
        force u_dut.\u_lane[1].u_unit.u_activity_table.u_ram.u_macro .B_DOUT[29] = 1'b1;
        fault_pin = "B_DOUT[29]";
        fault_value = 1'b1;
        map_bit = 10;
      end
      "lane1_sign_table": begin
        force u_dut.\u_lane[1].u_unit.u_sign_table.u_ram.u_macro .A_DOUT[20] = 1'b0;
        fault_pin = "A_DOUT[20]";
        fault_value = 1'b0;
        map_bit = 11;
      end
      "lane1_fifo": begin
        force u_dut.\u_lane[1].u_unit.u_fifo.u_ram.u_macro .A_DOUT[31] = 1'b1;
        fault_pin = "A_DOUT[31]";
        fault_value = 1'b1;
        map_bit = 12;
      end
      default: begin
        $display("bist_fault_tb: no macro named %s", fault);
        $fatal(1, "unknown fault %s", fault);
      end
    endcase
  endtask

  // Run one four-phase transfer on the register port
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] result);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    result = reg_rdata;
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      check(1'b0, $sformatf("%s of 0x%02h acknowledged", write ? "write" : "read", address));
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] result);
    transfer(1'b0, address, '0, result);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused);
  endtask

  // Clocks at a drawn reg_clk phase
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    #(CLK_PERIOD / 2);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(($urandom() % 4000) / 100.0);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record when bist_done rises
  longint done_rose_at = -1;
  always @(posedge bist_done) begin
    if (done_rose_at < 0) begin
      done_rose_at = cycle;
    end
  end

  initial begin
    logic [31:0] value;
    logic [15:0] expected_map;
    logic [15:0] seen_map;
    logic        expect_fail;
    longint      started_at;
    longint      polls;

    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end

    // Reset in func, before the first clock edge
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(negedge reg_clk);
    check(!$isunknown({reg_ack, bist_done, bist_fail}), "reg_ack, bist_done and bist_fail known after reset");
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done and bist_fail low after reset");

    // Stick the fault
    stick_fault();
    expected_map = map_bit < 0 ? 16'h0 : 16'(1) << map_bit;
    expect_fail = expected_map != 0;
    $display("bist_fault_tb: fault %s, pin %s stuck at %b, expected map 0x%04h", fault, fault_pin, fault_value,
             expected_map);

    // Start BIST while idle
    read_register(ADDR_ID, value);
    check(value === `FAUJASITE_ID, $sformatf("ID reads %08h", value));
    read_register(ADDR_IDLE, value);
    check(value[0] === 1'b1, $sformatf("IDLE reads %08h before the start", value));
    done_rose_at = -1;
    started_at = cycle;
    write_register(ADDR_BIST, 32'h1);
    read_register(ADDR_BIST, value);
    check(value[1:0] === 2'b01, $sformatf("BIST reads %08h while the run lasts", value));
    check(bist_done === 1'b0, "bist_done low while the run lasts");

    // Poll until done
    polls = 0;
    forever begin
      repeat (POLL_CYCLES) @(negedge clk);
      read_register(ADDR_BIST, value);
      polls++;
      if (value[1] === 1'b1 || cycle - started_at > BIST_TIMEOUT) begin
        break;
      end
    end
    $display("bist_fault_tb: BIST reads %08h after %0d cycles and %0d polls, bist_done rose at cycle %0d", value,
             cycle - started_at, polls, done_rose_at < 0 ? -1 : done_rose_at - started_at);
    check(value[1:0] === 2'b10, $sformatf("BIST done, register %08h", value));
    check(done_rose_at >= 0, "bist_done rose");
    check(value[2] === expect_fail, $sformatf("BIST fail bit %b", value[2]));
    check(bist_done === 1'b1 && bist_fail === expect_fail,
          $sformatf("pins bist_done %b, bist_fail %b", bist_done, bist_fail));

    // Read the map
    read_register(ADDR_BIST_MAP, value);
    seen_map = value[15:0];
    check(value === {16'h0, expected_map}, $sformatf("BIST_MAP reads %08h, expected %08h", value, expected_map));

    // Clear STATUS
    read_register(ADDR_STATUS, value);
    check(!$isunknown(value), $sformatf("STATUS reads %08h", value));
    write_register(ADDR_STATUS, value);
    read_register(ADDR_STATUS, value);
    check(value === 32'h0, $sformatf("STATUS reads %08h after the clear", value));

    $display("bist_fault_tb: result fault=%s pin=%s stuck=%b expected=0x%04h seen=0x%04h done=%b fail=%b",
             fault, fault_pin, fault_value, expected_map, seen_map, bist_done, bist_fail);
    $display("bist_fault_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("bist_fault_tb: %0d checks failed", failed);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2 * BIST_TIMEOUT * CLK_PERIOD);
    $display("bist_fault_tb: watchdog at cycle %0d", cycle);
    $fatal(1, "watchdog");
  end

endmodule
