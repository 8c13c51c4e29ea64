// Faujasite-LIC top-level testbench

`include "faujasite_id.svh"

module faujasite_tb;

  localparam int LINE_PIXELS = 2048;
  localparam int STRIPES = 16;
  localparam int MEM_WORDS = 1 << 18;
  localparam int REG_TIMEOUT = 200;
  localparam int CAPTURE_TIMEOUT = 800;
  localparam int PRINT_LIMIT = 8;

  // Stall of out_ready at the first header of each line
  localparam int HEADER_STALL_CYCLES = 1720;

  // Longest stall of out_ready once per line at LANES = 2, interface "Output stalls"
  localparam int BUDGET_STALL_CYCLES = 1080;

  // Most cycles to send a line of noise, interface "Output stalls"
  localparam int LINE_SEND_CYCLES = 878;

  localparam logic [15:0] SYNC = 16'hFA57;
  localparam logic [31:0] ID_EXPECTED = `FAUJASITE_ID;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_BIST = 8'h0C;
  localparam logic [7:0] ADDR_BIST_MAP = 8'h10;
  localparam logic [7:0] ADDR_FRAME = 8'h14;
  localparam logic [7:0] ADDR_LOST_COUNT = 8'h18;
  localparam logic [7:0] ADDR_IDLE = 8'h1C;

  localparam int SHORT_LINE = 0;
  localparam int LONG_LINE = 1;
  localparam int ROW_BUSY = 2;
  localparam int BIST_DROP = 3;
  localparam int SEGMENT_LOST = 4;
  localparam int SEGMENT_DISCARDED = 5;
  localparam int BIST_REFUSED = 6;

  // Time base
  // Delays are written as multiples of 1 ns so that the bench does not depend on the
  // timescale that the simulator is given.
  realtime ns = 1ns;
  real clk_period = 7.75;
  real reg_period = 40.0;
  string test_name = "workload";
  int unsigned seed = 1;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_line_start = 1'b0;
  logic        pix_frame_start = 1'b0;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        bist_done;
  logic        bist_fail;

  faujasite dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_line_start (pix_line_start),
    .pix_frame_start(pix_frame_start),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // Bench state
  // The line period follows the LANES field of ID, 12 x 2,048 / LANES cycles.
  int lanes = 4;
  int line_cycles = 6144;
  logic [31:0] id_value = {ID_EXPECTED[31:8], 8'd4};
  longint cycle = 0;
  longint watchdog_cycles = 0;
  int checks_passed = 0;
  int checks_failed = 0;
  int assertion_reports = 0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;
  bit capture_on = 1'b1;
  bit finished = 1'b0;

  int ready_low_percent = 0;
  bit ready_hold_low = 1'b0;
  int sender_id = 0;
  bit reg_port_busy = 1'b0;
  int frames_sent = 0;
  bit compare_ok = 1'b0;
  bit reg_clk_stopped = 1'b0;

  int header_stall_cycles = 0;
  int header_stall_left = 0;
  int header_stall_count = 0;
  int next_header = 0;
  int stalled_header = -1;

  logic [31:0] got_word [$];
  longint got_cycle [$];
  logic [31:0] expect_word [$];
  int expect_line [$];
  int expect_stripe [$];
  int expect_line_start [$];

  // Case files
  logic [31:0] pix_mem [MEM_WORDS];
  logic [31:0] out_mem [MEM_WORDS];
  string case_name = "";
  int pix_count = 0;
  int out_count = 0;
  int line_begin [$];
  int segment_begin [$];

  // Checks and results
  function automatic void check(bit ok, string what);
    if (ok) begin
      checks_passed++;
      $display("[%0d] ok    %s", cycle, what);
    end else begin
      checks_failed++;
      $display("[%0d] FAIL  %s", cycle, what);
    end
  endfunction

  function automatic void assertion_failed(string what);
    checks_failed++;
    assertion_reports++;
    if (assertion_reports <= 20)
      $display("[%0d] FAIL  assertion: %s", cycle, what);
  endfunction

  // Report the two-port macro check
  // Every 2P macro carries the bound port check, three a lane. A count that
  // differs means that the check was not attached.
  function automatic void sram_2p_ports();
    $display("two-port macros: %0d checked, %0d functional and %0d BIST port accesses, %0d edges with both ports, %0d collisions",
             sram_2p_port_check_pkg::macros, sram_2p_port_check_pkg::functional_accesses,
             sram_2p_port_check_pkg::bist_accesses, sram_2p_port_check_pkg::shared_edges,
             sram_2p_port_check_pkg::collisions);
    check(sram_2p_port_check_pkg::macros == 3 * lanes && sram_2p_port_check_pkg::collisions == 0,
          $sformatf("two-port macros: %0d of %0d checked, no port collision", sram_2p_port_check_pkg::macros, 3 * lanes));
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    sram_2p_ports();
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [7:0] header_crc(logic [31:0] word0, logic [31:0] word1);
    logic [7:0] crc = 8'h00;
    logic [55:0] message = {word0, word1[31:8]};
    for (int i = 55; i >= 0; i--) begin
      logic feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Return what is wrong with a header pair, or an empty string
  function automatic string header_fault(logic [31:0] word0, logic [31:0] word1);
    if (word0[31:16] !== SYNC)
      return $sformatf("sync %04h", word0[31:16]);
    if (word0[8] !== 1'b0 || word1[9:8] !== 2'b00)
      return "reserved bits set";
    if (word0[7:0] > 8'd128)
      return $sformatf("length %0d", word0[7:0]);
    if (word0[7:0] == 8'd0 && word1[11:10] != 2'd0)
      return "pad bytes without data";
    if (header_crc(word0, word1) !== word1[7:0])
      return $sformatf("CRC %02h, expected %02h", word1[7:0], header_crc(word0, word1));
    return "";
  endfunction

  // Clocks
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk)
    if (watchdog_cycles > 0 && cycle > watchdog_cycles && !finished) begin
      $display("[%0d] FAIL  watchdog: test %s did not finish within %0d cycles", cycle, test_name, watchdog_cycles);
      checks_failed++;
      finish_bench();
    end

  // Capture output words
  always @(posedge clk)
    if (capture_on && rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      got_word.push_back(out_data);
      got_cycle.push_back(cycle);
    end

  // Drive out_ready
  // With header_stall_cycles set, out_ready falls for that many cycles in the
  // cycle in which the first header of a line appears on out_data.
  always @(negedge clk) begin
    if (header_stall_cycles > 0) begin
      while (next_header < got_word.size())
        next_header += 2 + int'(got_word[next_header][7:0]);
      if (header_stall_left == 0 && next_header != stalled_header && got_word.size() == next_header
          && out_valid === 1'b1 && out_data[31:16] === SYNC && out_data[15:12] === 4'd0) begin
        header_stall_left = header_stall_cycles;
        stalled_header = next_header;
        header_stall_count++;
      end
    end
    out_ready = !ready_hold_low && header_stall_left == 0 && ($urandom_range(99) >= ready_low_percent);
    if (header_stall_left > 0)
      header_stall_left--;
  end

  // Output port assertions
  logic held_valid = 1'b0;
  logic held_ready = 1'b0;
  logic [31:0] held_data = '0;
  bit core_held = 1'b0;
  bit core_reset_fell = 1'b0;

  always @(negedge rst_n)
    core_reset_fell = 1'b1;

  // count clk edges since rst_n fell
  int core_reset_edges = 0;

  always @(negedge rst_n)
    core_reset_edges = 0;

  always @(posedge clk) begin
    if (core_checks) begin
      if (rst_n === 1'b0) begin
        // The core enters reset at the second clk edge after rst_n falls.
        if (core_reset_edges >= 2 && out_valid !== 1'b0)
          assertion_failed("out_valid high in the core reset");
        core_reset_edges++;
      end else begin
        if (core_held && held_valid === 1'b1 && held_ready === 1'b0
            && (out_valid !== 1'b1 || out_data !== held_data))
          assertion_failed($sformatf("out_valid/out_data changed while out_ready was low: %08h to %b/%08h",
                                     held_data, out_valid, out_data));
        if ($isunknown({out_valid, bist_done, bist_fail}))
          assertion_failed($sformatf("unknown control output: out_valid %b bist_done %b bist_fail %b",
                                     out_valid, bist_done, bist_fail));
        if (out_valid === 1'b1 && $isunknown(out_data))
          assertion_failed("unknown out_data with out_valid high");
      end
    end
    held_valid = out_valid;
    held_ready = out_ready;
    held_data = out_data;
    core_held = rst_n === 1'b1 && !core_reset_fell;
    core_reset_fell = 1'b0;
  end

  // Register port assertions
  logic held_ack = 1'b0;
  logic held_req = 1'b0;
  logic [31:0] held_rdata = '0;
  bit reg_held = 1'b0;
  bit reg_reset_fell = 1'b0;

  always @(negedge reg_rst_n)
    reg_reset_fell = 1'b1;

  always @(posedge reg_clk) begin
    if (reg_checks) begin
      if (reg_rst_n === 1'b0) begin
        if (reg_ack !== 1'b0)
          assertion_failed("reg_ack high while reg_rst_n is low");
      end else if (reg_held) begin
        if ($isunknown(reg_ack))
          assertion_failed("unknown reg_ack");
        else if (held_ack === 1'b0 && reg_ack === 1'b1 && held_req !== 1'b1)
          assertion_failed("reg_ack rose without a request");
        else if (held_ack === 1'b1 && reg_ack === 1'b0 && held_req !== 1'b0)
          assertion_failed("reg_ack fell while reg_req was high");
        else if (held_ack === 1'b1 && reg_ack === 1'b1 && reg_rdata !== held_rdata)
          assertion_failed($sformatf("reg_rdata changed while reg_ack was high: %08h to %08h", held_rdata, reg_rdata));
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
          assertion_failed("unknown reg_rdata with reg_ack high");
      end
    end
    held_ack = reg_ack;
    held_req = reg_req;
    held_rdata = reg_rdata;
    reg_held = reg_rst_n === 1'b1 && !reg_reset_fell;
    reg_reset_fell = 1'b0;
  end

  // Register port master
  // A transfer ends with 1 when complete, 0 when reg_rst_n cut it short and -1 on a hang.
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result, input bit at_once = 1'b0);
    if (!at_once || reg_port_busy)
      @(negedge reg_clk);
    while (reg_port_busy)
      @(negedge reg_clk);
    reg_port_busy = 1'b1;
    reg_access_body(write, addr, wdata, rdata, result);
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_access_body(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata, output int result);
    int waited = 0;
    result = -1;
    rdata = '0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;

    waited = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        result = 0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      if (++waited > REG_TIMEOUT) begin
        reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge reg_clk or negedge reg_rst_n);
      if (reg_rst_n !== 1'b1) begin
        result = 0;
        return;
      end
      if (reg_ack === 1'b0)
        break;
      if (++waited > REG_TIMEOUT)
        return;
    end
    result = 1;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
    int result;
    reg_access(1'b0, addr, '0, data, result);
    if (result != 1)
      check(1'b0, $sformatf("read of 0x%02h completes (result %0d)", addr, result));
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int result;
    reg_access(1'b1, addr, data, unused, result);
    if (result != 1)
      check(1'b0, $sformatf("write of 0x%02h completes (result %0d)", addr, result));
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] expected, input string what,
                           input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s: register 0x%02h reads %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
  endtask

  // Register transfer in capture
  // The port flops then run on clk behind the group 3 gate, so the bench
  // drives and samples the handshake on clk and never waits on reg_clk.
  task automatic capture_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit done);
    int waited = 0;
    done = 1'b0;
    rdata = '0;
    @(negedge clk);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < CAPTURE_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      reg_req = 1'b0;
      $display("[%0d] capture %s of 0x%02h: no reg_ack after %0d clk cycles", cycle,
               write ? "write" : "read", addr, CAPTURE_TIMEOUT);
      return;
    end
    rdata = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < CAPTURE_TIMEOUT) begin
      @(negedge clk);
      if (reg_ack === 1'b1 && reg_rdata !== rdata)
        assertion_failed("reg_rdata changed while reg_ack was high in capture");
      waited++;
    end
    done = reg_ack === 1'b0;
    if (!done)
      $display("[%0d] capture access of 0x%02h: reg_ack still high %0d clk cycles after reg_req fell",
               cycle, addr, CAPTURE_TIMEOUT);
  endtask

  task automatic wait_idle(input string what, input int limit_cycles = 0);
    logic [31:0] data;
    longint start = cycle;
    if (limit_cycles == 0)
      limit_cycles = 4 * line_cycles;
    forever begin
      reg_read(ADDR_IDLE, data);
      if (data[0] === 1'b1)
        return;
      if (cycle - start > limit_cycles) begin
        check(1'b0, $sformatf("%s: IDLE set within %0d cycles", what, limit_cycles));
        return;
      end
      repeat (20) @(negedge clk);
    end
  endtask

  // Resets
  task automatic pulse_resets(input bit core, input bit register_side, input real length_ns);
    if (core) begin
      rst_n = 1'b0;
      frames_sent = 0;
    end
    if (register_side) begin
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
    end
    #(length_ns * ns);
    if (core)
      rst_n = 1'b1;
    if (register_side)
      reg_rst_n = 1'b1;
  endtask

  // With random_inputs, the block is reset, driven into an arbitrary state by
  // random inputs on every port, and then reset again at the minimum length of
  // both resets together. It is never left unreset with rst_n high, because a
  // four-state run would then see unknown state.
  task automatic power_up(input bit random_inputs);
    core_checks = 1'b0;
    reg_checks = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pix_valid = 1'b0;
    reg_req = 1'b0;
    repeat (8) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    sram_2p_port_check_pkg::armed = 1'b1;

    if (random_inputs) begin
      repeat (400) begin
        @(negedge clk);
        {pix_valid, pix_line_start, pix_frame_start} = 3'($urandom);
        pix_data = 12'($urandom);
        ready_hold_low = 1'($urandom);
        if ($urandom_range(3) == 0) begin
          reg_req = 1'($urandom);
          reg_write = 1'($urandom);
          reg_addr = 8'($urandom_range(31));
          reg_wdata = $urandom;
        end
      end
      $display("[%0d] random inputs applied, now both resets for %0.0f ns", cycle, 4 * reg_period);
      #(0.29 * clk_period * ns);
      pulse_resets(1'b1, 1'b1, 4 * reg_period);
      ready_hold_low = 1'b0;
    end

    pix_valid = 1'b0;
    reg_req = 1'b0;
    frames_sent = 0;
    repeat (8) @(negedge reg_clk);
    core_checks = 1'b1;
    reg_checks = 1'b1;
    $display("[%0d] reset done", cycle);
  endtask

  // Read a case
  task automatic load_case(input string name);
    int index;
    int crc_faults = 0;
    string fault;
    case_name = name;
    pix_mem[0] = '0;
    out_mem[0] = '0;
    $readmemh({"tests/cases/", name, ".pix"}, pix_mem);
    $readmemh({"tests/cases/", name, ".out"}, out_mem);
    pix_count = int'(pix_mem[0]);
    out_count = int'(out_mem[0]);
    line_begin.delete();
    segment_begin.delete();
    check(pix_count > 0 && pix_count < MEM_WORDS && out_count > 0 && out_count < MEM_WORDS,
          $sformatf("case %s: vector files read (%0d pixels, %0d words)", name, pix_count, out_count));
    if (pix_count <= 0 || out_count <= 0 || pix_count >= MEM_WORDS || out_count >= MEM_WORDS) begin
      finish_bench();
      return;
    end

    for (int i = 1; i <= pix_count; i++)
      if (i == 1 || pix_mem[i][12])
        line_begin.push_back(i);

    index = 1;
    while (index <= out_count) begin
      fault = header_fault(out_mem[index], out_mem[index + 1]);
      if (fault != "") begin
        crc_faults++;
        if (crc_faults <= PRINT_LIMIT)
          $display("  model word %0d: header %08h %08h: %s", index - 1, out_mem[index], out_mem[index + 1], fault);
        if (out_mem[index][31:16] !== SYNC)
          break;
      end
      segment_begin.push_back(index);
      index += 2 + int'(out_mem[index][7:0]);
    end
    check(crc_faults == 0 && index == out_count + 1 && segment_begin.size() % STRIPES == 0,
          $sformatf("case %s: %0d model headers parse with sync and CRC, %0d lines in, %0d lines coded",
                    name, segment_begin.size(), line_begin.size(), segment_begin.size() / STRIPES));
  endtask

  function automatic int coded_lines();
    return segment_begin.size() / STRIPES;
  endfunction

  function automatic int segment_words(int segment);
    return 2 + int'(out_mem[segment_begin[segment]][7:0]);
  endfunction

  function automatic logic [7:0] model_frame(int line);
    return out_mem[segment_begin[line * STRIPES] + 1][31:24];
  endfunction

  // Queue the words of coded lines, with the frame number moved by frame_offset
  function automatic void queue_expected(int first, int count, int frame_offset);
    for (int segment = first * STRIPES; segment < (first + count) * STRIPES; segment++) begin
      int index = segment_begin[segment];
      logic [31:0] word0 = out_mem[index];
      logic [31:0] word1 = out_mem[index + 1];
      if (segment % STRIPES == 0)
        expect_line_start.push_back(expect_word.size());
      word1[31:24] = word1[31:24] + 8'(frame_offset);
      word1[7:0] = header_crc(word0, word1);
      for (int i = 0; i < segment_words(segment); i++) begin
        expect_word.push_back(i == 0 ? word0 : i == 1 ? word1 : out_mem[index + i]);
        expect_line.push_back(segment / STRIPES);
        expect_stripe.push_back(segment % STRIPES);
      end
    end
  endfunction

  function automatic void clear_expected();
    expect_word.delete();
    expect_line.delete();
    expect_stripe.delete();
    expect_line_start.delete();
  endfunction

  // Pixel port
  task automatic pixel_cycle(input bit valid, input logic [31:0] word, input bit at_once = 1'b0,
                             input int owner = -1);
    if (!at_once)
      @(negedge clk);
    if (owner >= 0 && owner != sender_id)
      return;
    pix_valid = valid;
    if (valid) begin
      pix_data = word[11:0];
      pix_line_start = word[12];
      pix_frame_start = word[13];
      if (word[13] && rst_n === 1'b1)
        frames_sent++;
    end else begin
      pix_data = 12'($urandom);
      pix_line_start = 1'($urandom);
      pix_frame_start = 1'($urandom);
    end
  endtask

  // Send input lines from the loaded case, each starting one period after the last
  task automatic send_lines(input int first, input int count, input int period, input int gap_percent = 0,
                            input bit at_once = 1'b0);
    longint slot = 0;
    int me = ++sender_id;
    for (int line = first; line < first + count && line < line_begin.size(); line++) begin
      int low = line_begin[line];
      int high = line + 1 < line_begin.size() ? line_begin[line + 1] : pix_count + 1;
      longint line_slot = longint'(line - first) * period;
      while (slot < line_slot) begin
        pixel_cycle(1'b0, '0, 1'b0, me);
        slot++;
      end
      for (int i = low; i < high; i++) begin
        while (gap_percent > 0 && $urandom_range(99) < gap_percent
               && line_slot + period - slot > (high - i) + 64) begin
          pixel_cycle(1'b0, '0, 1'b0, me);
          slot++;
        end
        pixel_cycle(1'b1, pix_mem[i], at_once && slot == 0, me);
        slot++;
        if (sender_id != me)
          return;
      end
      $display("[%0d] %s line %0d sent (%0d pixels)", cycle, case_name, line, high - low);
    end
    pixel_cycle(1'b0, '0, 1'b0, me);
  endtask

  // Output checks
  task automatic wait_words(input int target, input int patience = 0);
    int seen = got_word.size();
    longint last_change = cycle;
    if (patience == 0)
      patience = 3 * line_cycles + 4000;
    while (got_word.size() < target && cycle - last_change < patience) begin
      @(negedge clk);
      if (got_word.size() != seen) begin
        seen = got_word.size();
        last_change = cycle;
      end
    end
  endtask

  // List received segments marked lost or restarted
  function automatic void list_losses(input int mark);
    int index = mark;
    int listed = 0;
    while (index + 1 < got_word.size() && got_word[index][31:16] === SYNC && listed < 2 * PRINT_LIMIT) begin
      if (got_word[index][10:9] != 2'b00) begin
        string flags = "";
        if (got_word[index][9])
          flags = {flags, " lost"};
        if (got_word[index][10])
          flags = {flags, " restart"};
        listed++;
        $display("  output word %0d: line %0d stripe %0d%s, length %0d",
                 index, got_word[index + 1][23:12], got_word[index][15:12], flags, got_word[index][7:0]);
      end
      index += 2 + int'(got_word[index][7:0]);
    end
  endfunction

  function automatic void compare_output(input string what, input int mark);
    int received = got_word.size() - mark;
    int mismatches = 0;
    for (int i = 0; i < expect_word.size() && i < received; i++)
      if (got_word[mark + i] !== expect_word[i]) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT)
          $display("  word %0d (output word %0d, line %0d stripe %0d): expected %08h got %08h",
                   i, mark + i, expect_line[i], expect_stripe[i], expect_word[i], got_word[mark + i]);
      end
    if (received < expect_word.size())
      $display("  %0d words missing: got %0d of %0d", expect_word.size() - received, received, expect_word.size());
    if (received > expect_word.size())
      $display("  %0d extra words, first %08h", received - expect_word.size(), got_word[mark + expect_word.size()]);
    if (mismatches > 0 || received != expect_word.size())
      list_losses(mark);
    compare_ok = mismatches == 0 && received == expect_word.size();
    check(compare_ok,
          $sformatf("%s: %0d words against the model, %0d mismatches", what, expect_word.size(), mismatches));
  endfunction

  task automatic finish_output(input string what, input int mark);
    wait_words(mark + expect_word.size());
    wait_idle(what);
    repeat (50) @(negedge clk);
    compare_output(what, mark);
  endtask

  // Send lines of the loaded case as a new frame and check every word
  // A frame start that BIST dropped may or may not count in the frame number, so
  // with alternatives > 0 up to that many lower frame numbers are accepted as well.
  task automatic code_and_check(input string what, input int first, input int count,
                                input int period = 0, input int gap_percent = 0,
                                input int alternatives = 0);
    int mark = got_word.size();
    int frame_base = frames_sent;
    if (period == 0)
      period = line_cycles;
    clear_expected();
    queue_expected(first, count, frame_base - int'(model_frame(first)));
    send_lines(first, count, period, gap_percent);
    if (alternatives > 0) begin
      wait_words(mark + 2);
      for (int k = 1; k <= alternatives && got_word.size() >= mark + 2; k++)
        if (got_word[mark + 1][31:24] == 8'(frame_base - k)) begin
          $display("[%0d] %s: frame number %0d, so %0d frame starts dropped by BIST are not counted",
                   cycle, what, got_word[mark + 1][31:24], k);
          frames_sent -= k;
          clear_expected();
          queue_expected(first, count, frame_base - k - int'(model_frame(first)));
        end
    end
    finish_output(what, mark);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Return the most cycles from the first to the last word of an expected
  // line in the output from mark, or 0 when words are missing
  function automatic int longest_line_send(input int mark);
    int longest = 0;
    int lines = expect_line_start.size();
    if (got_word.size() < mark + expect_word.size())
      return 0;
    for (int line = 0; line < lines; line++) begin
      int first = mark + expect_line_start[line];
      int last = mark + (line + 1 < lines ? expect_line_start[line + 1] : expect_word.size()) - 1;
      int cycles = int'(got_cycle[last] - got_cycle[first]) + 1;
      longest = cycles > longest ? cycles : longest;
    end
    return longest;
  endfunction

  // Runs
  task automatic run_workload();
    int mark;
    int lines;
    real period;
    logic [31:0] status;
    load_case("noise16");
    lines = line_begin.size();
    mark = got_word.size();
    clear_expected();
    queue_expected(0, lines, 0);
    $display("FIGURE power_from_ns %0d", int'($realtime / ns + line_cycles * clk_period));
    send_lines(0, lines, line_cycles);
    $display("FIGURE power_to_ns %0d", int'($realtime / ns));
    finish_output("noise16 at the maximum line rate", mark);

    read_status(status);
    check(status == 0, $sformatf("STATUS after the sustained workload is %08h, expected 0", status));
    check_reg(ADDR_LOST_COUNT, 0, "no segment lost");
    if (compare_ok && lines > 1) begin
      longint first_time = got_cycle[mark + expect_line_start[0]];
      longint last_time = got_cycle[mark + expect_line_start[lines - 1]];
      period = real'(last_time - first_time) / (lines - 1);
      $display("line period measured from output: %0.1f cycles over %0d lines", period, lines);
      $display("FIGURE line_cycles %0d", int'(period));
      check(int'(period) <= line_cycles && status[ROW_BUSY] === 1'b0,
            $sformatf("sustained line period %0d cycles, at most %0d at LANES = %0d", int'(period), line_cycles, lanes));
    end else begin
      check(1'b0, "every line emitted as the model says, so a line period can be measured");
    end

    // Time the output of each line
    begin
      int longest = longest_line_send(mark);
      check(compare_ok && longest <= LINE_SEND_CYCLES,
            $sformatf("every line sent in at most %0d cycles with out_ready high, longest %0d",
                      LINE_SEND_CYCLES, longest));
    end
  endtask

  task automatic run_shift();
    real shift_start;
    logic [31:0] data;
    logic [31:0] before_capture = 32'h5CA7_0F0C;
    logic [31:0] pattern [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0000_0001,
                                 32'h8000_0000, 32'h3C96_E187};
    bit done;
    int faults = 0;

    load_case("smooth8");
    reg_write_word(ADDR_SCRATCH, before_capture);

    // Stop reg_clk and enter capture
    @(negedge reg_clk);
    reg_clk_stopped = 1'b1;
    core_checks = 1'b0;
    reg_checks = 1'b0;
    capture_on = 1'b0;
    repeat (4) @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    repeat (12) @(negedge clk);
    $display("[%0d] capture mode, reg_clk held at %b, rst_n %b, reg_rst_n %b", cycle, reg_clk, rst_n, reg_rst_n);

    // Read and write registers in capture
    capture_access(1'b0, ADDR_ID, '0, data, done);
    check(done && data === id_value, $sformatf("capture: ID reads %08h", data));
    capture_access(1'b0, ADDR_SCRATCH, '0, data, done);
    check(done && data === before_capture,
          $sformatf("capture: SCRATCH keeps %08h written in func, reads %08h", before_capture, data));
    foreach (pattern[i]) begin
      capture_access(1'b1, ADDR_SCRATCH, pattern[i], data, done);
      if (!done)
        faults++;
      capture_access(1'b0, ADDR_SCRATCH, '0, data, done);
      if (!done || data !== pattern[i]) begin
        faults++;
        $display("  capture: SCRATCH wrote %08h, read %08h (transfer done %b)", pattern[i], data, done);
      end
    end
    check(faults == 0, $sformatf("capture: SCRATCH keeps %0d patterns with reg_clk stopped", $size(pattern)));
    capture_access(1'b0, ADDR_IDLE, '0, data, done);
    check(done && data === 32'h1, $sformatf("capture: IDLE reads %08h", data));

    // Shift random patterns with capture pulses
    @(negedge clk);
    shift_start = $realtime / ns;
    $display("FIGURE shift_from_ns %0d", int'(shift_start));
    for (int load = 0; load < 3; load++) begin
      scan_en = 1'b1;
      repeat (400) begin
        @(negedge clk);
        scan_in = 16'($urandom);
      end
      @(negedge clk);
      scan_en = 1'b0;
      repeat (8) pixel_cycle(1'($urandom), $urandom);
      $display("[%0d] shift load %0d and capture done", cycle, load);
    end
    scan_en = 1'b1;
    repeat (400) begin
      @(negedge clk);
      scan_in = 16'($urandom);
    end
    $display("FIGURE shift_to_ns %0d", int'($realtime / ns));
    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    pix_valid = 1'b0;

    // Return to func through a reset
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    test_mode = 1'b0;
    reg_clk_stopped = 1'b0;
    repeat (8) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    frames_sent = 0;
    repeat (8) @(negedge reg_clk);
    core_checks = 1'b1;
    reg_checks = 1'b1;
    capture_on = 1'b1;

    check_reg(ADDR_STATUS, 0, "STATUS after the return to func");
    check_reg(ADDR_SCRATCH, 0, "SCRATCH cleared by both resets after capture");
    code_and_check("smooth8 after scan shift", 0, line_begin.size());
  endtask

  task automatic wait_bist_done(output logic [31:0] bist);
    longint start = cycle;
    forever begin
      reg_read(ADDR_BIST, bist);
      if (bist[1] === 1'b1 || cycle - start > 60000)
        break;
      repeat (200) @(negedge clk);
    end
    $display("[%0d] BIST register %08h after %0d cycles", cycle, bist, cycle - start);
  endtask

  task automatic run_bist();
    logic [31:0] data;
    int mark;
    int polls;
    bit sending;

    // Check the state after reset
    check(bist_done === 1'b0 && bist_fail === 1'b0, "bist_done and bist_fail low after reset");
    check_reg(ADDR_BIST, 0, "BIST after reset");
    check_reg(ADDR_IDLE, 1, "IDLE after reset", 32'h1);

    // Run BIST while idle, with a frame arriving during it
    load_case("frames");
    mark = got_word.size();
    reg_write_word(ADDR_BIST, 1);
    reg_read(ADDR_BIST, data);
    check(data[0] === 1'b1 && data[1] === 1'b0, $sformatf("BIST running after the start, register %08h", data));
    check(bist_done === 1'b0, "bist_done low while BIST runs");
    send_lines(0, 1, line_cycles);
    wait_bist_done(data);
    check(data[2:0] === 3'b010, $sformatf("BIST done without fault, register %08h", data));
    check_reg(ADDR_BIST_MAP, 0, "BIST_MAP after a clean run");
    check(bist_done === 1'b1 && bist_fail === 1'b0,
          $sformatf("pins after BIST: bist_done %b bist_fail %b", bist_done, bist_fail));

    // Drop a line after BIST that has no frame start
    send_lines(1, 1, line_cycles);
    check_reg(ADDR_STATUS, 1 << BIST_DROP, "bist_drop set, and the start while idle not refused");
    reg_write_word(ADDR_STATUS, '1);

    // Code the next frame, with no words before it from the dropped lines
    code_and_check("frames line 4 after BIST, nothing for the dropped lines", 4, 1, line_cycles, 0, 1);

    // Refuse a start while a line is coded
    fork
      code_and_check("frames line 8 with a refused BIST start", 8, 1);
      begin
        repeat (1000) @(negedge clk);
        reg_write_word(ADDR_BIST, 1);
        reg_read(ADDR_BIST, data);
        check(data[0] === 1'b0 && data[1] === 1'b1, $sformatf("BIST start refused while busy, register %08h", data));
      end
    join
    check_reg(ADDR_STATUS, 1 << BIST_REFUSED, "bist_refused set", 1 << BIST_REFUSED);
    reg_write_word(ADDR_STATUS, '1);

    // Refuse a start while a line is sent
    load_case("smooth8");
    clear_expected();
    mark = got_word.size();
    queue_expected(0, 2, frames_sent - int'(model_frame(0)));
    send_lines(0, 2, line_cycles);
    wait_words(mark + expect_line_start[1] + 1);
    reg_write_word(ADDR_BIST, 1);
    sending = got_word.size() < mark + expect_word.size();
    reg_read(ADDR_BIST, data);
    check(sending && data[0] === 1'b0,
          $sformatf("BIST start refused while line 1 is sent (%0d of %0d words out), register %08h",
                    got_word.size() - mark, expect_word.size(), data));
    check_reg(ADDR_STATUS, 1 << BIST_REFUSED, "bist_refused set by the start during output");
    reg_write_word(ADDR_STATUS, '1);

    // Poll IDLE, then start BIST at once
    polls = 0;
    do begin
      reg_read(ADDR_IDLE, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 400);
    $display("[%0d] IDLE read %0d times, last value %08h, %0d of %0d words out", cycle, polls, data,
             got_word.size() - mark, expect_word.size());
    check(data[0] === 1'b1 && polls > 1 && got_word.size() >= mark + expect_word.size(),
          "IDLE reads 0 until the last word of line 1 is out, then 1");
    reg_write_word(ADDR_BIST, 1);
    reg_read(ADDR_BIST, data);
    check(data[0] === 1'b1, $sformatf("BIST starts right after IDLE reads 1, register %08h", data));
    check_reg(ADDR_STATUS, 0, "start allowed by IDLE not refused", 1 << BIST_REFUSED);
    compare_output("smooth8 lines 0 and 1 before the gap", mark);
    send_lines(2, 1, line_cycles);
    wait_bist_done(data);
    check(data[2:0] === 3'b010, $sformatf("second BIST done without fault, register %08h", data));
    send_lines(3, 1, line_cycles);
    check_reg(ADDR_STATUS, 1 << BIST_DROP, "bist_drop set by the interrupted frame", 1 << BIST_DROP);

    load_case("frames");
    code_and_check("frames lines 0 and 1 after the second BIST, nothing for lines 2 and 3", 0, 2);
    check(bist_done === 1'b1 && bist_fail === 1'b0, "pins still report a clean BIST");
  endtask

  // Sweep a core reset over every clk cycle of a register transfer
  task automatic reset_during_transfer(input bit write, input logic [7:0] addr, input logic [31:0] value,
                                       input int offset, output logic [31:0] rdata, output int result,
                                       output real request_ns, output real ack_ns, output real reset_ns);
    real anchor;
    @(negedge reg_clk);
    anchor = $realtime / ns;
    request_ns = anchor + 4 * reg_period;
    reset_ns = request_ns + offset * clk_period + 0.3;
    ack_ns = 0;
    fork
      begin
        #((reset_ns - anchor) * ns);
        pulse_resets(1'b1, 1'b0, 4 * clk_period);
      end
      begin
        repeat (4) @(negedge reg_clk);
        fork
          reg_access(write, addr, value, rdata, result, 1'b1);
          begin
            @(negedge reg_clk);
            while (reg_ack !== 1'b1 && reg_req === 1'b1)
              @(negedge reg_clk);
            if (reg_ack === 1'b1)
              ack_ns = $realtime / ns;
          end
        join
      end
    join
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic sweep_core_reset();
    logic [31:0] data;
    int result;
    real request_ns;
    real ack_ns;
    real reset_ns;
    int span;
    int faults = 0;
    int performed = 0;
    int cleared = 0;
    string outcomes = "";

    // Measure a transfer
    @(negedge reg_clk);
    request_ns = $realtime / ns;
    reg_write_word(ADDR_SCRATCH, 32'h0BAD_F00D);
    span = int'(($realtime / ns - request_ns) / clk_period) + 4;
    $display("[%0d] a register write takes about %0d clk cycles", cycle, span);

    // Sweep writes
    for (int offset = -6; offset <= span; offset++) begin
      logic [31:0] pattern = 32'hC0DE_0000 + offset + 100;
      reset_during_transfer(1'b1, ADDR_SCRATCH, pattern, offset, data, result, request_ns, ack_ns, reset_ns);
      reg_read(ADDR_SCRATCH, data);
      if (result != 1 || !(data === 0 || data === pattern)
          || (offset < 0 && data !== pattern)
          || (ack_ns > 0 && reset_ns > ack_ns && data !== 0)) begin
        faults++;
        $display("  write, reset at offset %0d: transfer %0d, SCRATCH %08h (written %08h)", offset, result, data, pattern);
      end
      if (data === pattern)
        performed++;
      else
        cleared++;
      outcomes = {outcomes, data === pattern ? "W" : "0"};
    end
    $display("  write outcomes by offset from -6 (W written, 0 cleared): %s", outcomes);
    check(faults == 0 && performed > 0 && cleared > 0,
          $sformatf("core reset in each cycle of a write: %0d written, %0d cleared, %0d faults", performed, cleared, faults));

    // Sweep reads of SCRATCH
    faults = 0;
    outcomes = "";
    for (int offset = -6; offset <= span; offset++) begin
      logic [31:0] value = 32'h5EED_0000 + offset + 100;
      reg_write_word(ADDR_SCRATCH, value);
      reset_during_transfer(1'b0, ADDR_SCRATCH, '0, offset, data, result, request_ns, ack_ns, reset_ns);
      if (result != 1 || !(data === 0 || data === value)
          || (offset < 0 && data !== 0)
          || (ack_ns > 0 && reset_ns > ack_ns && data !== value)) begin
        faults++;
        $display("  read, reset at offset %0d: transfer %0d, data %08h (held %08h)", offset, result, data, value);
      end
      outcomes = {outcomes, data === value ? "V" : "0"};
    end
    $display("  read outcomes by offset from -6 (V held value, 0 after reset): %s", outcomes);
    check(faults == 0, $sformatf("core reset in each cycle of a read: %0d faults", faults));

    // Sweep reads of ID
    faults = 0;
    for (int offset = -6; offset <= span; offset++) begin
      reset_during_transfer(1'b0, ADDR_ID, '0, offset, data, result, request_ns, ack_ns, reset_ns);
      if (result != 1 || data !== id_value) begin
        faults++;
        $display("  ID read, reset at offset %0d: transfer %0d, data %08h", offset, result, data);
      end
    end
    check(faults == 0, $sformatf("core reset in each cycle of an ID read: %0d faults", faults));
  endtask

  // Sweep reg_rst_n alone, and both resets, over the reg_clk cycles of a write
  task automatic sweep_register_reset(input bit both);
    logic [31:0] data;
    logic [31:0] unused;
    int result;
    int faults = 0;
    string what = "reg_rst_n alone";
    if (both)
      what = "both resets";
    for (int offset = 0; offset <= 9; offset++) begin
      logic [31:0] old_value = 32'hA11C_E000 + offset;
      logic [31:0] new_value = 32'hB0B0_0000 + offset;
      reg_write_word(ADDR_SCRATCH, old_value);
      @(negedge reg_clk);
      fork
        reg_access(1'b1, ADDR_SCRATCH, new_value, unused, result, 1'b1);
        begin
          repeat (offset) @(negedge reg_clk);
          #(0.37 * reg_period * ns);
          pulse_resets(both, 1'b1, 4 * reg_period);
          @(negedge reg_clk);
        end
      join
      reg_read(ADDR_SCRATCH, data);
      if (both ? data !== 0 : !(data === old_value || data === new_value)) begin
        faults++;
        $display("  %s at reg_clk cycle %0d of a write: SCRATCH %08h (old %08h, written %08h)",
                 what, offset, data, old_value, new_value);
      end
    end
    check(faults == 0, $sformatf("%s in each reg_clk cycle of a write: %0d faults, port still answers",
                                 what, faults));
  endtask

  // Send one frame of one line, starting exactly when rst_n rises, and accept
  // either the whole frame or nothing for it
  task automatic frame_after_reset(input string what, input int line, input int mark);
    int words;
    clear_expected();
    queue_expected(line, 1, -int'(model_frame(line)));
    send_lines(line, 1, line_cycles, 0, 1'b1);
    wait_words(mark + expect_word.size(), 2 * line_cycles);
    wait_idle(what);
    words = got_word.size() - mark;
    if (words == 0) begin
      $display("[%0d] %s: the frame start in the first cycle was not taken; sending another frame", cycle, what);
      frames_sent = 0;
      code_and_check({what, ", next frame"}, line, 1);
    end else begin
      frames_sent = 1;
      compare_output({what, ", frame start in the first cycle"}, mark);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    int mark;
    int result;
    int prefix_faults;

    // Check registers after the random start
    check_reg(ADDR_ID, id_value, "ID after a reset from random inputs");
    check_reg(ADDR_SCRATCH, 0, "SCRATCH after a reset from random inputs");
    check_reg(ADDR_STATUS, 0, "STATUS after a reset from random inputs");
    check_reg(ADDR_IDLE, 1, "IDLE after a reset from random inputs", 32'h1);

    // Assert rst_n alone in mid-traffic, then send a frame and a write in its first cycle
    load_case("smooth8");
    reg_write_word(ADDR_SCRATCH, 32'h1234_5678);
    mark = got_word.size();
    clear_expected();
    queue_expected(0, 3, 0);
    fork
      send_lines(0, 3, line_cycles);
      begin
        wait_words(mark + expect_line_start[1] + 20, 4 * line_cycles);
        @(negedge clk);
        #(0.21 * clk_period * ns);
        sender_id++;
        prefix_faults = 0;
        for (int i = 0; i < got_word.size() - mark; i++)
          if (got_word[mark + i] !== expect_word[i])
            prefix_faults++;
        check(got_word.size() > mark && prefix_faults == 0,
              $sformatf("%0d words before the core reset match the model", got_word.size() - mark));
        pulse_resets(1'b1, 1'b0, 4 * clk_period);
        mark = got_word.size();
        load_case("frames");
        fork
          frame_after_reset("rst_n alone", 0, mark);
          begin
            reg_access(1'b1, ADDR_SCRATCH, 32'hFEED_0001, data, result, 1'b1);
            check(result == 1, "write in the first reg_clk cycle after rst_n");
            check_reg(ADDR_SCRATCH, 32'hFEED_0001, "SCRATCH written in the first cycle after rst_n");
            check_reg(ADDR_STATUS, 0, "STATUS after rst_n alone");
          end
        join
      end
    join

    // Assert reg_rst_n alone in mid-traffic, then read in its first cycle
    mark = got_word.size();
    clear_expected();
    queue_expected(4, 1, frames_sent - int'(model_frame(4)));
    fork
      send_lines(4, 1, line_cycles);
      begin
        bit stop = 1'b0;
        fork
          begin
            while (!stop) begin
              if (reg_rst_n !== 1'b1) begin
                @(posedge reg_rst_n);
                continue;
              end
              reg_access(1'b0, ADDR_SCRATCH, '0, data, result);
              if (result == 1 && data !== 32'hFEED_0001)
                check(1'b0, $sformatf("SCRATCH read during traffic gives %08h", data));
            end
          end
          begin
            repeat (3000 + $urandom_range(200)) @(negedge clk);
            #(0.13 * clk_period * ns);
            pulse_resets(1'b0, 1'b1, 4 * reg_period);
            stop = 1'b1;
            reg_access(1'b0, ADDR_SCRATCH, '0, data, result, 1'b1);
            check(result == 1 && data === 32'hFEED_0001,
                  $sformatf("read in the first reg_clk cycle after reg_rst_n gives %08h", data));
          end
        join
      end
    join
    finish_output("frames line 4 across reg_rst_n alone", mark);

    // Assert both resets in mid-traffic, then send a frame and a read in their first cycle
    mark = got_word.size();
    fork
      send_lines(8, 2, line_cycles);
      begin
        repeat (line_cycles + 2500) @(negedge clk);
        #(0.44 * clk_period * ns);
        sender_id++;
        pulse_resets(1'b1, 1'b1, 4 * reg_period);
        mark = got_word.size();
        fork
          frame_after_reset("both resets", 4, mark);
          begin
            reg_access(1'b0, ADDR_SCRATCH, '0, data, result, 1'b1);
            check(result == 1 && data === 0,
                  $sformatf("read in the first cycle after both resets gives SCRATCH %08h", data));
          end
        join
      end
    join

    // Sweep the resets over a transfer
    sweep_core_reset();
    sweep_register_reset(1'b0);
    sweep_register_reset(1'b1);

    // Code a frame after the sweeps
    frames_sent = 0;
    reg_read(ADDR_FRAME, data);
    check(data === 0, $sformatf("FRAME after the sweeps reads %08h", data));
    code_and_check("frames frame 2 after the reset sweeps", 8, 4);
    bist_start_at_core_reset();
  endtask

  // Write 1 to BIST with reg_req rising just after a reg_clk edge, and rst_n
  // falling offset clk cycles after the next reg_clk edge, which samples it
  task automatic bist_write_at_core_reset(input real offset, output int result, output real ack_after_ns);
    logic [31:0] unused;
    real reset_ns = 0;
    ack_after_ns = 0;
    @(posedge reg_clk);
    #(1 * ns);
    fork
      reg_access(1'b1, ADDR_BIST, 1, unused, result, 1'b1);
      begin
        @(posedge reg_clk);
        #(offset * clk_period * ns);
        reset_ns = $realtime / ns;
        pulse_resets(1'b1, 1'b0, 4 * clk_period);
      end
      begin
        int waited = 0;
        while (reg_ack !== 1'b1 && waited < CAPTURE_TIMEOUT) begin
          @(posedge clk);
          waited++;
        end
        ack_after_ns = $realtime / ns - reset_ns;
      end
    join
  endtask

  // Start BIST by writes that meet a core reset
  task automatic bist_start_at_core_reset();
    int steps = 12;
    logic [31:0] bist;
    int result;
    real ack_after_ns;

    // Check a write taken well before the reset
    check_reg(ADDR_IDLE, 1, "IDLE before the BIST write", 32'h1);
    reg_write_word(ADDR_BIST, 1);
    reg_read(ADDR_BIST, bist);
    check(bist[0] === 1'b1, $sformatf("BIST running after a write, register %08h", bist));
    repeat (100) @(negedge clk);
    pulse_resets(1'b1, 1'b0, 4 * clk_period);
    repeat (2000) @(negedge clk);
    reg_read(ADDR_BIST, bist);
    check(bist === 0 && bist_done === 1'b0,
          $sformatf("core reset after the write ends the run and no run follows: BIST %08h, bist_done %b", bist, bist_done));

    // Sweep the reset from 0.5 to 2 clk cycles after the request is sampled
    for (int step = 0; step <= steps; step++) begin
      real offset = 0.5 + 0.125 * step;
      check_reg(ADDR_IDLE, 1, "IDLE before the BIST write", 32'h1);
      bist_write_at_core_reset(offset, result, ack_after_ns);
      reg_read(ADDR_BIST, bist);
      $display("[%0d] BIST write with rst_n falling %0.2f clk cycles after the sampling edge: transfer %0d, reg_ack %0.1f clk cycles after rst_n fell, BIST %08h",
               cycle, offset, result, ack_after_ns / clk_period, bist);
      check(result == 1 && bist[1:0] != 2'b00,
            $sformatf("BIST write met by rst_n %0.2f clk cycles after the sampling edge is performed after the reset: transfer %0d, BIST %08h",
                      offset, result, bist));

      // End the run with a core reset, except the last, which runs to the end
      if (step < steps) begin
        pulse_resets(1'b1, 1'b0, 4 * clk_period);
        repeat (8) @(negedge reg_clk);
      end
    end
    wait_bist_done(bist);
    check(bist[2:0] === 3'b010 && bist_done === 1'b1 && bist_fail === 1'b0,
          $sformatf("BIST started across the reset finishes without fault: register %08h, bist_done %b, bist_fail %b",
                    bist, bist_done, bist_fail));
  endtask

  // Inject one line start, which ends an incomplete line of the open frame
  task automatic short_line_event();
    pixel_cycle(1'b1, 32'h0000_1000);
    pixel_cycle(1'b0, '0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] pattern [8] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A,
                                 32'h0000_0001, 32'h8000_0000, 32'h1234_5678, 32'hFEDC_BA98};
    int faults;
    string outcomes;

    // Check reset values
    check_reg(ADDR_ID, id_value, "ID");
    check_reg(ADDR_SCRATCH, 0, "SCRATCH reset value");
    check_reg(ADDR_STATUS, 0, "STATUS reset value");
    check_reg(ADDR_BIST, 0, "BIST reset value");
    check_reg(ADDR_BIST_MAP, 0, "BIST_MAP reset value");
    check_reg(ADDR_FRAME, 0, "FRAME reset value");
    check_reg(ADDR_LOST_COUNT, 0, "LOST_COUNT reset value");
    check_reg(ADDR_IDLE, 1, "IDLE reset value");
    check(bist_done === 1'b0 && bist_fail === 1'b0, "BIST pins low after reset");

    // Write and read SCRATCH
    faults = 0;
    for (int i = 0; i < 8 + 8; i++) begin
      logic [31:0] value = i < 8 ? pattern[i] : $urandom;
      reg_write_word(ADDR_SCRATCH, value);
      reg_read(ADDR_SCRATCH, data);
      if (data !== value) begin
        faults++;
        $display("  SCRATCH wrote %08h, read %08h", value, data);
      end
    end
    check(faults == 0, "SCRATCH keeps 16 patterns");

    // Write read-only registers
    reg_write_word(ADDR_SCRATCH, 32'h600D_CAFE);
    foreach (pattern[i]) begin
      reg_write_word(ADDR_ID, pattern[i]);
      reg_write_word(ADDR_BIST_MAP, pattern[i]);
      reg_write_word(ADDR_FRAME, pattern[i]);
      reg_write_word(ADDR_LOST_COUNT, pattern[i]);
      reg_write_word(ADDR_IDLE, ~pattern[i]);
    end
    check_reg(ADDR_ID, id_value, "ID after writes");
    check_reg(ADDR_BIST_MAP, 0, "BIST_MAP after writes");
    check_reg(ADDR_FRAME, 0, "FRAME after writes");
    check_reg(ADDR_LOST_COUNT, 0, "LOST_COUNT after writes");
    check_reg(ADDR_IDLE, 1, "IDLE after writes");

    // Read and write unlisted addresses
    faults = 0;
    for (int address = 0; address < 256; address++)
      if (address % 4 != 0 || address > 8'h1C) begin
        reg_read(8'(address), data);
        if (data !== 0) begin
          faults++;
          if (faults <= PRINT_LIMIT)
            $display("  unlisted address 0x%02h reads %08h", address, data);
        end
      end
    check(faults == 0, $sformatf("unlisted addresses read 0 (%0d faults)", faults));
    for (int address = 0; address < 256; address++)
      if (address % 4 != 0 || address > 8'h1C)
        reg_write_word(8'(address), 32'hFFFF_FFFF);
    check_reg(ADDR_SCRATCH, 32'h600D_CAFE, "SCRATCH after writes to unlisted addresses");
    check_reg(ADDR_STATUS, 0, "STATUS after writes to unlisted addresses");
    check_reg(ADDR_BIST, 0, "BIST not started by writes to unlisted addresses");

    // Set STATUS bits from events
    load_case("frames");
    pixel_cycle(1'b1, 32'h0000_3000);
    short_line_event();
    check_reg(ADDR_FRAME, 32'h0001_0000, "FRAME after a frame start and one line start");
    check_reg(ADDR_STATUS, 1 << SHORT_LINE, "short_line from a line of one pixel");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFE);
    check_reg(ADDR_STATUS, 1 << SHORT_LINE, "writing 1 to other bits leaves short_line");
    reg_write_word(ADDR_STATUS, 0);
    check_reg(ADDR_STATUS, 1 << SHORT_LINE, "writing 0 leaves short_line");
    reg_write_word(ADDR_STATUS, 1 << SHORT_LINE);
    check_reg(ADDR_STATUS, 0, "writing 1 clears short_line");

    // Send a long line
    begin
      int mark = got_word.size();
      int first = line_begin[0];
      clear_expected();
      queue_expected(0, 1, frames_sent - int'(model_frame(0)));
      fork
        begin
          for (int i = first; i < first + LINE_PIXELS; i++)
            pixel_cycle(1'b1, pix_mem[i]);
          repeat (5) pixel_cycle(1'b1, $urandom & 32'hFFF);
          pixel_cycle(1'b0, '0);
        end
        begin
          repeat (500) @(negedge clk);
          check_reg(ADDR_IDLE, 0, "IDLE low while a line is received", 32'h1);
          reg_write_word(ADDR_BIST, 1);
          check_reg(ADDR_BIST, 0, "BIST start refused while a line is received", 32'h3);
        end
      join
      check_reg(ADDR_STATUS, (1 << LONG_LINE) | (1 << SHORT_LINE) | (1 << BIST_REFUSED),
                "long_line, short_line and bist_refused set");
      finish_output("line 0 with five extra pixels", mark);
      check_reg(ADDR_FRAME, 32'h0000_0001, "FRAME after the second frame start");
      reg_write_word(ADDR_STATUS, (1 << LONG_LINE) | (1 << BIST_REFUSED));
      check_reg(ADDR_STATUS, 1 << SHORT_LINE, "clearing two bits leaves the third");
      reg_write_word(ADDR_STATUS, '1);
      check_reg(ADDR_STATUS, 0, "STATUS cleared");
    end

    // Clear short_line while a new event arrives near the write
    pixel_cycle(1'b1, 32'h0000_3000);
    pixel_cycle(1'b0, '0);
    faults = 0;
    outcomes = "";
    for (int offset = -10; offset <= 40; offset++) begin
      real anchor;
      real request_ns;
      real ack_ns = 0;
      real event_ns = 0;
      int result;
      reg_write_word(ADDR_STATUS, '1);
      reg_read(ADDR_STATUS, data);
      if (data !== 0)
        faults++;
      @(negedge reg_clk);
      anchor = $realtime / ns;
      request_ns = anchor + 4 * reg_period;
      fork
        begin
          repeat (4) @(negedge reg_clk);
          reg_access(1'b1, ADDR_STATUS, 1 << SHORT_LINE, data, result, 1'b1);
          ack_ns = $realtime / ns;
        end
        begin
          #((request_ns + offset * clk_period - anchor) * ns);
          @(negedge clk);
          event_ns = $realtime / ns + clk_period / 2;
          pixel_cycle(1'b1, 32'h0000_1000, 1'b1);
          pixel_cycle(1'b0, '0);
        end
      join
      reg_read(ADDR_STATUS, data);
      outcomes = {outcomes, data[SHORT_LINE] ? "1" : "0"};
      if ((offset == -10 && data[SHORT_LINE] !== 1'b0) || (event_ns > ack_ns && data[SHORT_LINE] !== 1'b1)
          || data[6:1] !== 0) begin
        faults++;
        $display("  event at offset %0d: STATUS %08h", offset, data);
      end
    end
    $display("  short_line after a clear met by an event, offsets -10 to 40: %s", outcomes);
    check(faults == 0, $sformatf("a clear never loses a later event (%0d faults)", faults));
    reg_write_word(ADDR_STATUS, '1);
    check_reg(ADDR_STATUS, 0, "STATUS cleared at the end");
  endtask

  task automatic run_stalls();
    ready_low_percent = 30;
    load_case("smooth8");
    code_and_check("smooth8 with out_ready 30 % low", 0, line_begin.size());
    load_case("edges8");
    code_and_check("edges8 with out_ready 30 % low and gaps in the lines", 0, line_begin.size(), line_cycles, 40);
    ready_low_percent = 0;
    check_reg(ADDR_STATUS, 0, "STATUS after the stalls");
    header_stalls();
  endtask

  // Expected STATUS bits for the loaded case, from its lines
  function automatic logic [31:0] case_status();
    logic [31:0] status = 0;
    bit started = 1'b0;
    for (int line = 0; line < line_begin.size(); line++) begin
      int low = line_begin[line];
      int high = line + 1 < line_begin.size() ? line_begin[line + 1] : pix_count + 1;
      if (pix_mem[low][13])
        started = 1'b1;
      if (started && pix_mem[low][12]) begin
        if (high - low < LINE_PIXELS && line + 1 < line_begin.size())
          status[SHORT_LINE] = 1'b1;
        if (high - low > LINE_PIXELS)
          status[LONG_LINE] = 1'b1;
      end
    end
    return status;
  endfunction

  task automatic run_errors();
    logic [31:0] status;
    int mark;
    load_case("errors");
    status = case_status();
    mark = got_word.size();
    clear_expected();
    queue_expected(0, coded_lines(), 0);
    send_lines(0, line_begin.size(), line_cycles);
    finish_output("errors case", mark);
    check_reg(ADDR_STATUS, status, "STATUS bits of the errors case");
    check_reg(ADDR_LOST_COUNT, 0, "no segment lost in the errors case");

    // A new frame whose first line is short: the next line must come as the
    // frame's first line, with frame start set and no line above
    reg_write_word(ADDR_STATUS, '1);
    load_case("firstdrop");
    status = case_status();
    mark = got_word.size();
    clear_expected();
    queue_expected(0, coded_lines(), frames_sent - int'(model_frame(0)));
    send_lines(0, line_begin.size(), line_cycles);
    finish_output("firstdrop case, the frame's first line short", mark);
    check_reg(ADDR_STATUS, status, "STATUS bits of the firstdrop case");
    check_reg(ADDR_LOST_COUNT, 0, "no segment lost in the firstdrop case");
  endtask

  task automatic run_frames();
    int mark;
    logic [31:0] data;
    load_case("frames");
    mark = got_word.size();
    clear_expected();
    queue_expected(0, coded_lines(), 0);
    fork
      send_lines(0, line_begin.size(), line_cycles);
      begin
        repeat (line_cycles + 1000) @(negedge clk);
        check_reg(ADDR_IDLE, 0, "IDLE low during the frames", 32'h1);
      end
    join
    finish_output("three frames back to back", mark);
    reg_read(ADDR_FRAME, data);
    check(data[7:0] === 8'd2 && data[27:16] === 12'd3, $sformatf("FRAME after three frames reads %08h", data));
    check_reg(ADDR_STATUS, 0, "STATUS after the frames");

    // Count frames whose only line is dropped
    while (frames_sent < 255) begin
      pixel_cycle(1'b1, 32'h3000 | 32'($urandom_range(4095)));
      repeat ($urandom_range(3)) pixel_cycle(1'b1, 32'($urandom_range(4095)));
      pixel_cycle(1'b0, '0);
    end
    $display("[%0d] frame starts up to frame %0d sent, each with a short line", cycle, frames_sent - 1);
    check_reg(ADDR_FRAME, 32'h0000_00FE, "FRAME after frame 254 with one short line");

    // Code frames 255 and 0 after the wrap
    code_and_check("frames line 4 as frame 255", 4, 1);
    check_reg(ADDR_FRAME, 32'h0000_00FF, "FRAME after frame 255");
    code_and_check("frames line 8 as frame 0 after the wrap", 8, 1);
    check_reg(ADDR_FRAME, 32'h0000_0000, "FRAME after the wrap to frame 0");
    check_reg(ADDR_STATUS, 1 << SHORT_LINE, "only short_line set by the dropped lines");
    check_reg(ADDR_LOST_COUNT, 0, "no segment lost over 257 frames");
  endtask

  task automatic run_carry();
    int mark;
    load_case("carry");
    mark = got_word.size();
    clear_expected();
    queue_expected(0, coded_lines(), 0);
    send_lines(0, line_begin.size(), line_cycles);
    finish_output("carry case", mark);
    check_reg(ADDR_STATUS, 0, "STATUS after the carry case");
    flat_then_noise();
    long_flat_then_change("longflatnear");
  endtask

  task automatic run_flush_runs();
    int mark;
    int losses;
    logic [31:0] status;

    // Send every line at the maximum rate with out_ready high
    load_case("flushruns");
    mark = got_word.size();
    code_and_check("flushruns at the maximum line rate", 0, line_begin.size());
    losses = output_losses(mark, 0, coded_lines() - 1);
    check(losses == 0, $sformatf("flushruns: no segment lost with out_ready high, %0d lost or left out", losses));
    read_status(status);
    check(status == 0, $sformatf("flushruns: STATUS is %08h, segment_lost clear", status));
    check_reg(ADDR_LOST_COUNT, 0, "flushruns: LOST_COUNT");
    long_flat_then_change("longflatnoise");
    full_budget_lines("fullbudget", 0);
  endtask

  // Count the segments of lines first to last that the output from mark lost
  // or left out, or return -1 when a header there is malformed or out of order
  function automatic int output_losses(input int mark, input int first, input int last);
    int index = mark;
    int expected_stripe = 0;
    int losses = 0;
    int last_line [STRIPES];
    foreach (last_line[i])
      last_line[i] = first - 1;
    while (index < got_word.size()) begin
      logic [31:0] word0 = got_word[index];
      logic [31:0] word1 = index + 1 < got_word.size() ? got_word[index + 1] : 'x;
      int stripe = word0[15:12];
      int line = word1[23:12];
      int length = word0[7:0];
      if (header_fault(word0, word1) != "" || stripe != expected_stripe || line <= last_line[stripe] || line > last
          || (word0[9] && length != 0) || index + 2 + length > got_word.size()) begin
        $display("  output word %0d (%08h %08h): malformed or out of order", index, word0, word1);
        return -1;
      end
      losses += line - last_line[stripe] - 1 + int'(word0[9]);
      last_line[stripe] = line;
      expected_stripe = (stripe + 1) % STRIPES;
      index += 2 + length;
    end
    foreach (last_line[i])
      losses += last - last_line[i];
    return losses;
  endfunction

  task automatic run_long_stall();
    int mark;
    int lines = 6;
    int index;
    int segments = 0;
    int lost = 0;
    int discarded = 0;
    int restarts = 0;
    int matched = 0;
    int faults = 0;
    int expected_stripe = 0;
    int last_line [STRIPES];
    bit broken [STRIPES];
    bit restarted [STRIPES];
    logic [31:0] status;
    logic [31:0] lost_count;
    logic [31:0] data;
    int result;
    int losses;
    int returned = 0;
    int clears = 0;
    int nonzero_clears = 0;
    int clear_faults = 0;
    bit clearing = 1'b1;
    bit kept = 1'b0;
    bit cleared = 1'b0;
    int cut_faults = 0;
    string outcomes = "";

    load_case("noise16");
    foreach (last_line[i]) begin
      last_line[i] = -1;
      broken[i] = 1'b0;
      restarted[i] = 1'b0;
    end

    // Hold out_ready low over four line periods
    mark = got_word.size();
    ready_hold_low = 1'b1;
    fork
      send_lines(0, lines, line_cycles);
      begin
        repeat (4 * line_cycles) @(negedge clk);
        ready_hold_low = 1'b0;
        $display("[%0d] out_ready released", cycle);
      end
    join
    wait_idle("noise16 after the stall", 6 * line_cycles);
    repeat (50) @(negedge clk);

    // Walk the headers
    index = mark;
    while (index < got_word.size()) begin
      logic [31:0] word0 = got_word[index];
      logic [31:0] word1 = index + 1 < got_word.size() ? got_word[index + 1] : 'x;
      int stripe = word0[15:12];
      int line = word1[23:12];
      int length = word0[7:0];
      string fault = header_fault(word0, word1);
      if (fault == "" && stripe != expected_stripe)
        fault = $sformatf("stripe %0d, expected %0d", stripe, expected_stripe);
      if (fault == "" && (line < last_line[stripe] || line >= lines || word1[31:24] !== 0))
        fault = $sformatf("frame %0d line %0d after line %0d", word1[31:24], line, last_line[stripe]);
      if (fault == "" && word0[9] && length != 0)
        fault = "lost segment with data";
      if (fault == "" && index + 2 + length > got_word.size())
        fault = "segment cut short";
      if (fault != "") begin
        check(1'b0, $sformatf("header at output word %0d (%08h %08h): %s", index, word0, word1, fault));
        faults++;
        break;
      end

      segments++;
      discarded += line - last_line[stripe] - 1;
      if (line - last_line[stripe] > 1)
        broken[stripe] = 1'b1;
      last_line[stripe] = line;
      expected_stripe = (stripe + 1) % STRIPES;
      if (word0[9]) begin
        lost++;
        broken[stripe] = 1'b1;
      end else if (broken[stripe]) begin
        if (word0[10] !== 1'b1) begin
          faults++;
          $display("  stripe %0d line %0d follows a loss without restart", stripe, line);
        end
        broken[stripe] = 1'b0;
        restarted[stripe] = 1'b1;
        restarts++;
      end else if (!restarted[stripe]) begin
        int model = segment_begin[line * STRIPES + stripe];
        bit same = segment_words(line * STRIPES + stripe) == length + 2;
        for (int i = 0; same && i < length + 2; i++)
          same = got_word[index + i] === out_mem[model + i];
        if (same)
          matched++;
        else begin
          faults++;
          $display("  stripe %0d line %0d differs from the model", stripe, line);
        end
      end
      index += 2 + length;
    end
    foreach (last_line[i])
      discarded += lines - 1 - last_line[i];
    $display("  %0d segments: %0d lost, %0d discarded, %0d restarted, %0d matched the model",
             segments, lost, discarded, restarts, matched);
    check(faults == 0, "headers well formed, stripes in order, restart after every loss, kept segments match the model");
    check(lost > 0, "the stall made segments be lost");
    check(restarts > 0, "streams resumed with restart after the stall");

    read_status(status);
    reg_read(ADDR_LOST_COUNT, lost_count);
    check(status[SEGMENT_LOST] === 1'b1 && status[SEGMENT_DISCARDED] === (discarded > 0) && status[ROW_BUSY] === 1'b0,
          $sformatf("STATUS after the stall is %08h", status));
    check(lost_count[15:0] == lost + discarded,
          $sformatf("LOST_COUNT %0d, expected %0d lost and %0d discarded", lost_count[15:0], lost, discarded));
    reg_write_word(ADDR_STATUS, '1);

    // Read LOST_COUNT again, then read and clear it with one write
    reg_read(ADDR_LOST_COUNT, data);
    check(data === lost_count, $sformatf("a second read of LOST_COUNT gives %0d, unchanged", data[15:0]));
    reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result);
    check(result == 1 && data === 32'(lost + discarded),
          $sformatf("a write to LOST_COUNT returns %08h, the %0d segments lost before it", data, lost + discarded));
    check_reg(ADDR_LOST_COUNT, 0, "LOST_COUNT restarts from 0 after the write");

    // Stall again while writes clear LOST_COUNT back to back
    // The writes stop after the second that returns losses, so that later
    // losses stay in the count for the register-port reset below.
    mark = got_word.size();
    ready_hold_low = 1'b1;
    fork
      begin
        fork
          send_lines(lines, lines, line_cycles);
          begin
            repeat (4 * line_cycles) @(negedge clk);
            ready_hold_low = 1'b0;
            $display("[%0d] out_ready released", cycle);
          end
        join
        clearing = 1'b0;
      end
      while (clearing && nonzero_clears < 2) begin
        reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result);
        clears++;
        if (result != 1 || data[31:16] !== 0)
          clear_faults++;
        if (data[15:0] != 0) begin
          nonzero_clears++;
          $display("[%0d] write to LOST_COUNT returns %0d", cycle, data[15:0]);
        end
        returned += data[15:0];
        repeat ($urandom_range(7)) @(negedge clk);
      end
    join
    wait_idle("noise16 after the second stall", 6 * line_cycles);
    repeat (50) @(negedge clk);
    reg_read(ADDR_LOST_COUNT, lost_count);
    losses = output_losses(mark, lines, 2 * lines - 1);
    $display("  second stall: %0d segments lost or left out, %0d writes returned %0d in all, %0d counted after them",
             losses, clears, returned, lost_count[15:0]);
    check(losses > 0 && clear_faults == 0 && nonzero_clears == 2 && lost_count[15:0] != 0,
          $sformatf("%0d writes to LOST_COUNT during the second stall complete, %0d of them return losses, more follow",
                    clears, nonzero_clears));
    check(returned + int'(lost_count[15:0]) == losses,
          $sformatf("returned counts %0d and LOST_COUNT %0d add up to the %0d segments lost or left out",
                    returned, lost_count[15:0], losses));
    reg_write_word(ADDR_STATUS, '1);

    // Cut writes to LOST_COUNT short with reg_rst_n alone, later each time
    for (int offset = 0; offset <= 16 && !cleared; offset++) begin
      @(negedge reg_clk);
      fork
        reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result, 1'b1);
        begin
          #((offset * clk_period + 0.3) * ns);
          pulse_resets(1'b0, 1'b1, 4 * reg_period);
          @(negedge reg_clk);
        end
      join
      if (result == 1 && data !== lost_count)
        cut_faults++;
      reg_read(ADDR_LOST_COUNT, data);
      if (data === lost_count)
        kept = 1'b1;
      else if (data === 0)
        cleared = 1'b1;
      else
        cut_faults++;
      outcomes = {outcomes, data === lost_count ? "K" : data === 0 ? "0" : "?"};
    end
    $display("  LOST_COUNT after reg_rst_n in a write, by clk cycle from the request (K kept, 0 cleared): %s", outcomes);
    check(cut_faults == 0 && kept && cleared,
          $sformatf("reg_rst_n in a write to LOST_COUNT keeps the count %0d or clears it, %0d faults",
                    lost_count[15:0], cut_faults));
    reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result);
    check(result == 1 && data === 0, $sformatf("a write after the cleared count returns %08h", data));

    // Code a new frame after the stall
    load_case("smooth8");
    code_and_check("smooth8 lines 0 and 1 after the stall", 0, 2);
    discard_then_idle();
    full_budget_lines("fullbudget", BUDGET_STALL_CYCLES);
  endtask

  // Queue a segment under the given header with the data words of a model segment
  function automatic void queue_segment(input logic [31:0] word0, input logic [31:0] word1, input int segment);
    int index = segment_begin[segment];
    word1[7:0] = header_crc(word0, word1);
    if (word0[15:12] == 4'd0)
      expect_line_start.push_back(expect_word.size());
    for (int i = 0; i < 2 + int'(word0[7:0]); i++) begin
      expect_word.push_back(i == 0 ? word0 : i == 1 ? word1 : out_mem[index + i]);
      expect_line.push_back(int'(word1[23:12]));
      expect_stripe.push_back(int'(word0[15:12]));
    end
  endfunction

  // Stall over five line ends of flat lines, so that line 4 finds every
  // descriptor queue full after line 5 has started, then send line 6 to idle lanes
  // and line 7 one line period behind it
  task automatic discard_then_idle();
    int mark;
    int base;
    logic [31:0] lost_count;

    // Restart the watchdog and clear the events, so that the flat lines are judged on their own
    watchdog_cycles = cycle + 14 * line_cycles;
    reg_write_word(ADDR_STATUS, '1);
    reg_write_word(ADDR_LOST_COUNT, 0);

    load_case("flatnoise");
    mark = got_word.size();
    base = frames_sent;
    ready_hold_low = 1'b1;
    fork
      send_lines(0, 6, line_cycles);
      begin
        // Release between the ends of lines 4 and 5, so that line 5 still gets a descriptor
        repeat (5 * line_cycles + line_cycles / 2) @(negedge clk);
        ready_hold_low = 1'b0;
        $display("[%0d] out_ready released after the end of line 4", cycle);
      end
    join
    wait_idle("flatnoise line 5 after the stall", 3 * line_cycles);
    send_lines(6, 2, line_cycles);

    // Expect line 4 discarded, line 5 lost without restart, since it started
    // before the loss, and line 6 restarted. A restarted line is coded as at a
    // frame start, so the flat line 6 gives the data words of line 0.
    clear_expected();
    queue_expected(0, 4, base - int'(model_frame(0)));
    for (int stripe = 0; stripe < STRIPES; stripe++)
      queue_segment({SYNC, 4'(stripe), 1'b0, 1'b0, 1'b1, 1'b0, 8'd0}, {8'(base), 12'd5, 12'd0}, 5 * STRIPES + stripe);
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      logic [31:0] word0 = out_mem[segment_begin[stripe]];
      logic [31:0] word1 = out_mem[segment_begin[stripe] + 1];
      queue_segment({word0[31:12], 2'b01, word0[9:0]}, {8'(base), 12'd6, word1[11:0]}, stripe);
    end

    // Expect line 7 without restart, since no loss comes after line 6 started.
    // It starts while line 6 is still decided and follows the restarted line 6
    // as line 1 follows line 0, so it gives the data words of line 1.
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      logic [31:0] word0 = out_mem[segment_begin[STRIPES + stripe]];
      logic [31:0] word1 = out_mem[segment_begin[STRIPES + stripe] + 1];
      queue_segment({word0[31:12], 2'b00, word0[9:0]}, {8'(base), 12'd7, word1[11:0]}, STRIPES + stripe);
    end
    finish_output("flatnoise lines 0 to 7, line 4 discarded, line 6 sent to idle lanes and line 7 behind it", mark);
    reg_read(ADDR_LOST_COUNT, lost_count);
    check(lost_count[15:0] == 2 * STRIPES,
          $sformatf("LOST_COUNT %0d after the discarded and the lost line, expected %0d", lost_count[15:0], 2 * STRIPES));
  endtask

  task automatic run_overrun();
    int mark;
    int index;
    int faults = 0;
    int lines_seen = 0;
    int last_line = -1;
    logic [31:0] status;

    // Send lines at twice the maximum rate
    load_case("smooth8");
    mark = got_word.size();
    send_lines(0, 6, line_cycles / 2);
    wait_idle("smooth8 at twice the rate", 6 * line_cycles);
    repeat (50) @(negedge clk);

    index = mark;
    while (index < got_word.size() && faults == 0) begin
      for (int stripe = 0; stripe < STRIPES && faults == 0; stripe++) begin
        logic [31:0] word0 = got_word[index];
        logic [31:0] word1 = index + 1 < got_word.size() ? got_word[index + 1] : 'x;
        string fault = header_fault(word0, word1);
        if (fault == "" && (word0[15:12] != stripe || word0[9] || (stripe > 0 && word1[23:12] != last_line)))
          fault = "stripe order, loss or line number";
        if (fault == "" && stripe == 0 && int'(word1[23:12]) <= last_line)
          fault = "line number does not increase";
        if (fault != "") begin
          faults++;
          $display("  output word %0d (%08h %08h): %s", index, word0, word1, fault);
        end
        last_line = word1[23:12];
        index += 2 + int'(word0[7:0]);
      end
      lines_seen++;
    end
    clear_expected();
    queue_expected(0, 1, 0);
    for (int i = 0; i < expect_word.size(); i++)
      if (mark + i >= got_word.size() || got_word[mark + i] !== expect_word[i])
        faults++;
    check(faults == 0 && index == got_word.size(),
          $sformatf("%0d of 6 lines coded whole, line 0 matches the model, headers well formed", lines_seen));
    read_status(status);
    check(status[ROW_BUSY] === 1'b1 && lines_seen < 6, $sformatf("row_busy set by lines at twice the rate, STATUS %08h", status));
    reg_write_word(ADDR_STATUS, '1);

    load_case("frames");
    code_and_check("frames frame 1 after the overrun", 4, 2);
    paced_lines();
  endtask

  // Send lines exactly one line period apart, each with its pixels spread
  // evenly over the period (S in pattern) or as the line start followed by a
  // burst that ends the period (L). The pattern repeats over the lines. The
  // last pixel stays on the port, so that a following call keeps the period,
  // and the caller ends the traffic.
  task automatic send_paced(input int first, input int count, input string pattern);
    int step = line_cycles / LINE_PIXELS;
    for (int line = first; line < first + count; line++) begin
      int low = line_begin[line];
      bit late = pattern[(line - first) % pattern.len()] == "L";
      int next = 0;
      string how = "spread over its period";
      if (late)
        how = "as a late burst";
      for (int slot = 0; slot < line_cycles; slot++) begin
        int due = late ? (next == 0 ? 0 : line_cycles - LINE_PIXELS + next) : next * step;
        if (next < LINE_PIXELS && slot == due) begin
          pixel_cycle(1'b1, pix_mem[low + next]);
          next++;
        end else begin
          pixel_cycle(1'b0, '0);
        end
      end
      $display("[%0d] %s line %0d sent %s", cycle, case_name, line, how);
    end
  endtask

  // Code noise16 in three frames sent back to back at the maximum line rate,
  // with the lines spread over their period, as late bursts and alternating
  task automatic paced_lines();
    int mark;
    int base;
    int lines = 6;
    string patterns [3] = '{"S", "L", "SL"};
    int coded [3] = '{0, 0, 0};
    logic [31:0] status;

    // Restart the watchdog and clear the events, so that the paced lines are judged on their own
    watchdog_cycles = cycle + 26 * line_cycles;
    reg_write_word(ADDR_STATUS, '1);
    reg_write_word(ADDR_LOST_COUNT, 0);

    load_case("noise16");
    mark = got_word.size();
    base = frames_sent;
    clear_expected();
    foreach (patterns[k])
      queue_expected(0, lines, base + k - int'(model_frame(0)));
    foreach (patterns[k])
      send_paced(0, lines, patterns[k]);
    pixel_cycle(1'b0, '0);
    finish_output("noise16 lines paced over the line period", mark);

    // Count the coded lines of each frame
    for (int index = mark; index + 1 < got_word.size() && got_word[index][31:16] === SYNC;
         index += 2 + int'(got_word[index][7:0])) begin
      int frame = int'(8'(got_word[index + 1][31:24] - 8'(base)));
      if (got_word[index][15:12] == 4'd0 && !got_word[index][9] && frame < 3)
        coded[frame]++;
    end
    $display("  lines coded: %0d spread, %0d late, %0d alternating, of %0d each",
             coded[0], coded[1], coded[2], lines);
    check(coded[0] == lines && coded[1] == lines && coded[2] == lines,
          $sformatf("every paced line coded: %0d of %0d", coded[0] + coded[1] + coded[2], 3 * lines));
    read_status(status);
    check(status == 0, $sformatf("STATUS after the paced lines is %08h, row_busy clear", status));
    check_reg(ADDR_LOST_COUNT, 0, "no segment lost with paced lines");
  endtask

  // Code the flat scenes that end in noise at the maximum line rate
  task automatic flat_then_noise();
    string names [2] = '{"flatnoise", "darknoise"};
    logic [31:0] status;

    // Restart the watchdog for both cases
    watchdog_cycles = cycle + 36 * line_cycles;
    foreach (names[k]) begin
      int mark;
      int losses;

      // Clear the events, so that each case is judged on its own
      reg_write_word(ADDR_STATUS, '1);
      reg_write_word(ADDR_LOST_COUNT, 0);

      load_case(names[k]);
      mark = got_word.size();
      code_and_check({names[k], " at the maximum line rate"}, 0, line_begin.size());
      losses = output_losses(mark, 0, line_begin.size() - 1);
      if (losses != 0 && compare_ok)
        list_losses(mark);
      check(losses == 0, $sformatf("%s: no segment lost with out_ready high, %0d lost or left out", names[k], losses));
      read_status(status);
      check(status == 0, $sformatf("%s: STATUS is %08h, segment_lost clear", names[k], status));
      check_reg(ADDR_LOST_COUNT, 0, {names[k], ": LOST_COUNT"});
    end
  endtask

  // Code a case of 64 flat lines and three lines that change at the maximum
  // line rate with out_ready high, and expect no segment lost
  task automatic long_flat_then_change(input string name);
    int mark;
    int losses;
    logic [31:0] status;

    // Restart the watchdog and clear the events, so that the case is judged on its own
    watchdog_cycles = cycle + 72 * line_cycles;
    reg_write_word(ADDR_STATUS, '1);
    reg_write_word(ADDR_LOST_COUNT, 0);

    load_case(name);
    mark = got_word.size();
    code_and_check({name, " at the maximum line rate"}, 0, line_begin.size());
    losses = output_losses(mark, 0, line_begin.size() - 1);
    if (losses != 0 && compare_ok)
      list_losses(mark);
    check(losses == 0, $sformatf("%s: no segment lost with out_ready high, %0d lost or left out", name, losses));
    read_status(status);
    check(status == 0, $sformatf("%s: STATUS is %08h, segment_lost clear", name, status));
    check_reg(ADDR_LOST_COUNT, 0, {name, ": LOST_COUNT"});
  endtask

  // Code a budget case at the maximum line rate, with out_ready high or, with
  // stall_cycles > 0, low for that many cycles from the first header of every line
  task automatic full_budget_lines(input string name, input int stall_cycles);
    int mark;
    int lines;
    int losses;
    string what = {name, " with out_ready high"};
    logic [31:0] status;

    // Restart the watchdog and clear the events, so that the case is judged on its own
    watchdog_cycles = cycle + 77 * line_cycles;
    reg_write_word(ADDR_STATUS, '1);
    reg_write_word(ADDR_LOST_COUNT, 0);

    load_case(name);
    lines = line_begin.size();
    mark = got_word.size();
    if (stall_cycles > 0)
      what = $sformatf("%s with out_ready low for %0d cycles at each line's first header", name, stall_cycles);
    header_stall_count = 0;
    stalled_header = -1;
    next_header = mark;
    header_stall_cycles = stall_cycles;
    code_and_check({what, " at the maximum line rate"}, 0, lines);
    header_stall_cycles = 0;

    if (stall_cycles > 0)
      check(header_stall_count == lines, $sformatf("%s: %0d stalls of %0d cycles, one for each of %0d lines",
                                                   name, header_stall_count, stall_cycles, lines));
    losses = output_losses(mark, 0, lines - 1);
    if (losses != 0 && compare_ok)
      list_losses(mark);
    check(losses == 0, $sformatf("%s: no segment lost, %0d lost or left out", what, losses));
    read_status(status);
    check(status == 0, $sformatf("%s: STATUS is %08h, segment_lost clear", what, status));
    check_reg(ADDR_LOST_COUNT, 0, {what, ": LOST_COUNT"});
  endtask

  // Code noise16 with out_ready low from the first header of every line
  task automatic header_stalls();
    int mark;
    int lines;
    int losses;
    int after_stall = 0;
    logic [31:0] status;

    // Restart the watchdog and clear the events, so that the stalled lines are judged on their own
    watchdog_cycles = cycle + 24 * line_cycles;
    reg_write_word(ADDR_STATUS, '1);
    reg_write_word(ADDR_LOST_COUNT, 0);

    load_case("noise16");
    lines = line_begin.size();
    mark = got_word.size();
    header_stall_count = 0;
    stalled_header = -1;
    next_header = mark;
    header_stall_cycles = HEADER_STALL_CYCLES;
    code_and_check($sformatf("noise16 with out_ready low for %0d cycles at each line's first header",
                             HEADER_STALL_CYCLES), 0, lines);
    header_stall_cycles = 0;

    // Time each line from the end of its stall
    after_stall = longest_line_send(mark);
    if (after_stall > 0)
      $display("  lines sent in at most %0d cycles after their stall", after_stall);

    check(header_stall_count == lines, $sformatf("%0d stalls of %0d cycles, one for each of %0d lines",
                                                 header_stall_count, HEADER_STALL_CYCLES, lines));
    losses = output_losses(mark, 0, lines - 1);
    if (losses != 0 && compare_ok)
      list_losses(mark);
    check(losses == 0, $sformatf("no segment lost with the header stalls, %0d lost or left out", losses));
    read_status(status);
    check(status == 0, $sformatf("STATUS after the header stalls is %08h, segment_lost clear", status));
    check_reg(ADDR_LOST_COUNT, 0, "LOST_COUNT after the header stalls");
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns, reg_clk period %0.1f ns", test_name, seed, clk_period, reg_period);

    // Start both clocks, reg_clk at a random phase
    fork
      forever begin
        #(clk_period / 2 * ns);
        clk = ~clk;
      end
      begin
        #(($urandom_range(39000) / 1000.0 + 0.123) * ns);
        forever begin
          #(reg_period / 2 * ns);
          reg_clk = !reg_clk_stopped && !reg_clk;
        end
      end
    join_none

    watchdog_cycles = 250_000;
    power_up(test_name == "resets");

    // Take the line period from LANES
    begin
      logic [31:0] id;
      reg_read(ADDR_ID, id);
      check(id[31:8] === ID_EXPECTED[31:8] && (id[7:0] == 8'd4 || id[7:0] == 8'd2),
            $sformatf("ID reads %08h, LANES %0d", id, id[7:0]));
      if (id[31:8] === ID_EXPECTED[31:8] && (id[7:0] == 8'd4 || id[7:0] == 8'd2)) begin
        id_value = id;
        lanes = id[7:0];
        line_cycles = 12 * LINE_PIXELS / lanes;
      end
    end
    case (test_name)
      "workload":   watchdog_cycles = cycle + 25 * line_cycles;
      "stalls":     watchdog_cycles = cycle + 25 * line_cycles;
      "shift":      watchdog_cycles = cycle + 14 * line_cycles;
      "frames":     watchdog_cycles = cycle + 24 * line_cycles;
      "registers":  watchdog_cycles = cycle + 12 * line_cycles;
      default:      watchdog_cycles = cycle + 34 * line_cycles;
    endcase

    case (test_name)
      "workload":   run_workload();
      "shift":      run_shift();
      "bist":       run_bist();
      "resets":     run_resets();
      "registers":  run_registers();
      "stalls":     run_stalls();
      "errors":     run_errors();
      "frames":     run_frames();
      "long_stall": run_long_stall();
      "carry":      run_carry();
      "flushruns":  run_flush_runs();
      "overrun":    run_overrun();
      default:      check(1'b0, $sformatf("known test name %s", test_name));
    endcase

    $display("[%0d] test %s done at %0.0f ns", cycle, test_name, $realtime / ns);
    finish_bench();
  end

endmodule
