// Register port and register block unit testbench

`timescale 1ns / 1ps

`include "../../tb/faujasite_id.svh"

module register_handshake_tb;

  import faujasite_pkg::LANES;

  localparam real CLK_PERIOD = 7.75;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam real CORE_RESET_LENGTH = 4 * CLK_PERIOD;
  localparam real REG_RESET_LENGTH = 4 * REG_CLK_PERIOD;
  localparam logic [31:0] ID_BUILT = `FAUJASITE_ID;
  localparam logic [31:0] ID_VALUE = {ID_BUILT[31:8], 8'(LANES)};

  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic core_rst_n;
  logic reg_side_rst_n;
  logic both_rst_n;

  // pins
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // crossing
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // core inputs
  logic             short_line;
  logic             long_line;
  logic             row_busy;
  logic             bist_drop;
  logic [LANES-1:0] segment_lost;
  logic [LANES-1:0] segment_discarded;
  logic [7:0]       frame;
  logic [11:0]      line;
  logic             distributor_idle;
  logic [LANES-1:0] lane_idle;
  logic             merger_idle;
  logic             bist_start;
  logic             bist_running;
  logic             bist_done;
  logic             bist_fail;
  logic [15:0]      bist_map;

  int   passed = 0;
  int   failed = 0;
  int   write_takes = 0;
  int   start_pulses = 0;
  real  last_take_time = 0.0;
  real  last_start_time = 0.0;
  real  core_release_time = 0.0;
  logic status_event_on_take = 1'b0;
  logic short_line_pulse = 1'b0;
  real  reg_clk_phase;

  // generate clocks with a random phase between them
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    reg_clk_phase = real'($urandom_range(0, 3999)) / 100.0;
    #(reg_clk_phase);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // reset synchronizers as in the clock control
  reset_sync #(
    .CLOCKED_ASSERTION(1'b1)
  ) u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(reg_side_rst_n)
  );

  reset_sync u_both_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n | reg_rst_n),
    .test_mode(1'b0),
    .rst_n_out(both_rst_n)
  );

  register_port u_port (
    .clk(reg_clk),
    .rst_n(reg_side_rst_n),
    .*
  );

  register_block u_block (
    .clk(clk),
    .rst_n(core_rst_n),
    .*
  );

  // note when the request and the resets change
  real request_arrival_time = -1.0;
  real pin_fall_time = -1.0;
  real core_fall_time = -1.0;
  real core_rise_time = -1.0;

  always @(posedge u_block.request_synced) begin
    request_arrival_time = $realtime;
  end

  always @(negedge rst_n) begin
    pin_fall_time = $realtime;
  end

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
  end

  // watch the core side
  // No request is taken while the core reset is asserted, and none that
  // reached the synchronizer output after rst_n fell is taken before that reset.
  always @(posedge clk) begin
    if (u_block.take && !core_rst_n) begin
      $display("FAIL request taken during the core reset at %0t", $time);
      failed++;
    end
    if (u_block.take && pin_fall_time >= 0.0 && request_arrival_time > pin_fall_time && core_rise_time < pin_fall_time) begin
      $display("FAIL request that arrived %0.3f ns after rst_n fell taken before the core reset at %0t",
               request_arrival_time - pin_fall_time, $time);
      failed++;
    end
    if (u_block.write_access) begin
      write_takes++;
      last_take_time = $realtime;
    end
    if (bist_start) begin
      start_pulses++;
      last_start_time = $realtime;
    end
  end

  // Raise a short_line event in the cycle of a take when asked to.
  always @(negedge clk) begin
    short_line = short_line_pulse || (status_event_on_take && u_block.take);
  end

  // losses around one access, counted from the rise of reg_req
  localparam int LOSS_BITS = 2 * LANES;

  bit                 loss_watch = 1'b0;
  int                 watch_cycle = 0;
  int                 take_cycle = -1;
  int                 burst_cycle = -1;
  bit                 burst_on_take = 1'b0;
  logic [LOSS_BITS-1:0] burst_bits = '0;
  bit                 random_losses = 1'b0;
  int                 losses_before_take = 0;
  int                 losses_from_take = 0;

  // Drive the planned losses and note the cycle of the take at the falling
  // edge, so that a loss driven in the take's cycle meets the same rising edge
  // as the access.
  always @(negedge clk) begin
    if (loss_watch) begin
      logic [LOSS_BITS-1:0] bits;
      bits = '0;
      if (take_cycle < 0 && u_block.take) begin
        take_cycle = watch_cycle;
      end
      if (random_losses && $urandom_range(0, 2) == 0) begin
        bits = LOSS_BITS'($urandom);
      end
      if (watch_cycle == burst_cycle || (burst_on_take && watch_cycle == take_cycle)) begin
        bits = burst_bits;
      end
      {segment_lost, segment_discarded} = bits;
      if (take_cycle < 0) begin
        losses_before_take += $countones(bits);
      end else begin
        losses_from_take += $countones(bits);
      end
      watch_cycle++;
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

  // one four-phase transfer, abandoned when reg_rst_n is asserted
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] result, output logic completed);
    int cycles;
    completed = 1'b0;
    result = '0;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    while (!reg_ack && reg_rst_n && cycles < 100) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    if (reg_ack && reg_rst_n) begin
      result = reg_rdata;
      reg_req = 1'b0;
      cycles = 0;
      while (reg_ack && cycles < 100) begin
        @(posedge reg_clk);
        #1;
        cycles++;
      end
      completed = !reg_ack;
    end
    reg_req = 1'b0;
    reg_write = $urandom_range(0, 1);
    reg_addr = $urandom;
    reg_wdata = $urandom;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused_result;
    logic completed;
    transfer(1'b1, address, data, unused_result, completed);
    check($sformatf("write 0x%02h completes", address), completed);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] result;
    logic completed;
    transfer(1'b0, address, '0, result, completed);
    check($sformatf("read 0x%02h completes", address), completed);
    check($sformatf("read 0x%02h = 0x%08h, expected 0x%08h", address, result, expected), result == expected);
  endtask

  task automatic pulse_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(REG_RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // basic register behaviour
  task automatic test_registers();
    $display("register_handshake_tb: registers after reset");
    read_register(8'h00, ID_VALUE);
    read_register(8'h04, 32'h0);
    read_register(8'h08, 32'h0);
    read_register(8'h0C, 32'h0);
    read_register(8'h10, 32'h0);
    read_register(8'h18, 32'h0);
    read_register(8'h1C, 32'h1);

    $display("register_handshake_tb: SCRATCH and unlisted addresses");
    write_register(8'h04, 32'hDEAD_BEEF);
    read_register(8'h04, 32'hDEAD_BEEF);
    write_register(8'h20, 32'h1234_5678);
    write_register(8'h05, 32'h1234_5678);
    read_register(8'h04, 32'hDEAD_BEEF);
    read_register(8'h20, 32'h0);
    read_register(8'hFC, 32'h0);
    write_register(8'h00, 32'h0);
    read_register(8'h00, ID_VALUE);

    $display("register_handshake_tb: FRAME, BIST and BIST_MAP inputs");
    @(negedge clk);
    frame = 8'hA5;
    line = 12'h7C3;
    bist_running = 1'b1;
    bist_done = 1'b0;
    bist_fail = 1'b1;
    bist_map = 16'h8421;
    read_register(8'h14, 32'h07C3_00A5);
    read_register(8'h0C, 32'h5);
    read_register(8'h10, 32'h8421);
    @(negedge clk);
    bist_running = 1'b0;
    bist_done = 1'b1;
    bist_fail = 1'b0;
    read_register(8'h0C, 32'h2);

    $display("register_handshake_tb: STATUS events and RW1C");
    @(negedge clk);
    long_line = 1'b1;
    row_busy = 1'b1;
    segment_lost = 2'b10;
    @(negedge clk);
    long_line = 1'b0;
    row_busy = 1'b0;
    segment_lost = '0;
    bist_drop = 1'b1;
    segment_discarded = 2'b01;
    @(negedge clk);
    bist_drop = 1'b0;
    segment_discarded = '0;
    read_register(8'h08, 32'h3E);
    write_register(8'h08, 32'h06);
    read_register(8'h08, 32'h38);
    write_register(8'h08, 32'hFFFF_FFFF);
    read_register(8'h08, 32'h0);

    $display("register_handshake_tb: event meets a clearing write");
    @(posedge clk);
    short_line_pulse = 1'b1;
    @(posedge clk);
    short_line_pulse = 1'b0;
    read_register(8'h08, 32'h1);
    status_event_on_take = 1'b1;
    write_register(8'h08, 32'h1);
    status_event_on_take = 1'b0;
    read_register(8'h08, 32'h1);
    write_register(8'h08, 32'h1);
    read_register(8'h08, 32'h0);

    $display("register_handshake_tb: LOST_COUNT");
    @(negedge clk);
    segment_lost = 2'b11;
    segment_discarded = 2'b10;
    @(negedge clk);
    segment_lost = 2'b01;
    segment_discarded = '0;
    @(negedge clk);
    segment_lost = '0;
    read_register(8'h18, 32'd6);
    @(negedge clk);
    segment_lost = '1;
    segment_discarded = '1;
    repeat (65536 / (2 * LANES) + 10) @(negedge clk);
    segment_lost = '0;
    segment_discarded = '0;
    read_register(8'h18, 32'hFFFF);
    write_register(8'h08, 32'h7F);

    $display("register_handshake_tb: BIST start and refusal");
    start_pulses = 0;
    write_register(8'h0C, 32'h1);
    pulse_core(3);
    check("BIST starts while idle", start_pulses == 1);
    read_register(8'h08, 32'h0);
    write_register(8'h0C, 32'h0);
    pulse_core(3);
    check("write of 0 does not start BIST", start_pulses == 1);
    @(negedge clk);
    lane_idle = 2'b10;
    pulse_core(2);
    read_register(8'h1C, 32'h0);
    write_register(8'h0C, 32'h1);
    pulse_core(3);
    check("BIST refused while busy", start_pulses == 1);
    read_register(8'h08, 32'h40);
    @(negedge clk);
    lane_idle = '1;
    bist_running = 1'b1;
    write_register(8'h08, 32'h40);
    write_register(8'h0C, 32'h1);
    pulse_core(3);
    check("BIST refused while running", start_pulses == 1);
    read_register(8'h08, 32'h40);
    @(negedge clk);
    bist_running = 1'b0;
    write_register(8'h08, 32'h40);
    read_register(8'h1C, 32'h1);

    @(negedge clk);
    bist_done = 1'b0;
    bist_map = '0;
    frame = '0;
    line = '0;
  endtask

  // core reset alone in each cycle of a write
  task automatic test_core_reset();
    logic [31:0] result;
    logic        completed;
    logic [31:0] value;
    logic [31:0] expected;
    int          takes_before;
    $display("register_handshake_tb: core reset in each cycle of a write");
    for (int delay = 0; delay < 40; delay++) begin
      value = 32'h5A00_0000 | delay;
      takes_before = write_takes;
      fork
        begin
          @(posedge reg_req);
          #(delay * CLK_PERIOD + real'($urandom_range(0, 700)) / 100.0);
          rst_n = 1'b0;
          #(CORE_RESET_LENGTH);
          rst_n = 1'b1;
          core_release_time = $realtime;
        end
        transfer(1'b1, 8'h04, value, result, completed);
      join
      check($sformatf("write with core reset at %0d completes", delay), completed);
      check($sformatf("write with core reset at %0d taken once (%0d)", delay, write_takes - takes_before),
            write_takes == takes_before + 1);
      expected = (last_take_time > core_release_time) ? value : 32'h0;
      read_register(8'h04, expected);
      write_register(8'h04, 32'h0);
    end

    $display("register_handshake_tb: core reset in each cycle of a read");
    write_register(8'h04, 32'h0BAD_F00D);
    for (int delay = 0; delay < 40; delay++) begin
      fork
        begin
          @(posedge reg_req);
          #(delay * CLK_PERIOD + real'($urandom_range(0, 700)) / 100.0);
          rst_n = 1'b0;
          #(CORE_RESET_LENGTH);
          rst_n = 1'b1;
          core_release_time = $realtime;
        end
        transfer(1'b0, 8'h04, '0, result, completed);
      join
      check($sformatf("read with core reset at %0d completes", delay), completed);
      check($sformatf("read with core reset at %0d returns old or reset value", delay),
            result == 32'h0BAD_F00D || result == 32'h0);
      write_register(8'h04, 32'h0BAD_F00D);
    end

    $display("register_handshake_tb: access in the first cycle after core reset");
    @(negedge clk);
    rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
    read_register(8'h00, ID_VALUE);
    read_register(8'h04, 32'h0);
  endtask

  // clear the compressor's outputs with the core reset
  always @(negedge core_rst_n) begin
    frame = '0;
    line = '0;
    lane_idle = '1;
  end

  // next state of the acknowledge and read data flops
  logic        acknowledge_next;
  logic [31:0] read_data_next;

  assign acknowledge_next = u_block.take || (u_block.request_synced && acknowledge);
  assign read_data_next = u_block.take ? u_block.read_value : read_data;

  // changes of the take decision between clk edges
  // A zero-delay run cannot show the race at the take, so the take decision and
  // the next state of acknowledge and read_data must change only at a rising
  // clk edge. Changes are judged at the following falling edge.
  bit     edge_watch = 1'b0;
  longint rise_ps = -1;
  longint take_change_ps [$];
  longint acknowledge_change_ps [$];
  longint read_data_change_ps [$];
  int     take_strays = 0;
  int     acknowledge_strays = 0;
  int     read_data_strays = 0;
  int     trial_takes = 0;
  real    trial_take_time = 0.0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int strays(ref longint change_ps [$]);
    int count = 0;
    foreach (change_ps[i]) begin
      if (change_ps[i] != rise_ps) begin
        count++;
      end
    end
    change_ps.delete();
    return count;
  endfunction

  always @(posedge clk) begin
    rise_ps = now_ps();
  end

  always @(u_block.take) begin
    if (edge_watch) begin
      take_change_ps.push_back(now_ps());
    end
  end

  always @(acknowledge_next) begin
    if (edge_watch) begin
      acknowledge_change_ps.push_back(now_ps());
    end
  end

  always @(read_data_next) begin
    if (edge_watch) begin
      read_data_change_ps.push_back(now_ps());
    end
  end

  always @(negedge clk) begin
    take_strays += strays(take_change_ps);
    acknowledge_strays += strays(acknowledge_change_ps);
    read_data_strays += strays(read_data_change_ps);
  end

  always @(posedge acknowledge) begin
    if (edge_watch) begin
      trial_takes++;
      trial_take_time = $realtime;
    end
  end

  // core reset near the take of a synchronized access
  // Kinds 0 to 3 read STATUS, FRAME, IDLE and LOST_COUNT, and kind 4 clears
  // LOST_COUNT. The offset places the fall of rst_n from the clk edge that
  // would take the access, three edges after the request synchronizer output
  // rises.
  string      take_kinds [5] = '{"STATUS read", "FRAME read", "IDLE read", "LOST_COUNT read",
                                 "LOST_COUNT clearing write"};
  logic [7:0] take_addresses [5] = '{8'h08, 8'h14, 8'h1C, 8'h18, 8'h18};

  task automatic reset_at_take(input int kind, input real offset, output string outcome);
    logic [31:0] old_value;
    logic [31:0] reset_value;
    logic [31:0] result;
    logic        returned_ok;
    logic        completed;
    real         reset_start;
    string       what;

    // Give the register a value that the reset changes
    reset_value = '0;
    case (kind)
      0: begin
        @(negedge clk);
        long_line = 1'b1;
        bist_drop = 1'b1;
        @(negedge clk);
        long_line = 1'b0;
        bist_drop = 1'b0;
        old_value = 32'h0A;
      end
      1: begin
        @(negedge clk);
        frame = 8'h5A;
        line = 12'h3C1;
        old_value = 32'h03C1_005A;
      end
      2: begin
        @(negedge clk);
        lane_idle = '0;
        old_value = 32'h0;
        reset_value = 32'h1;
      end
      default: begin
        add_losses(5);
        old_value = 32'd5;
      end
    endcase
    pulse_core(2);

    // Fall within the cycle in which the access waits to be taken
    @(negedge clk);
    take_strays = 0;
    acknowledge_strays = 0;
    read_data_strays = 0;
    trial_takes = 0;
    edge_watch = 1'b1;
    fork
      begin
        @(posedge u_block.request_synced);
        #(3 * CLK_PERIOD + offset);
        rst_n = 1'b0;
        reset_start = $realtime;
        #(CORE_RESET_LENGTH);
        rst_n = 1'b1;
      end
      transfer(kind == 4, take_addresses[kind], $urandom, result, completed);
    join
    pulse_core(4);
    @(negedge clk);
    edge_watch = 1'b0;

    what = $sformatf("%s, rst_n %0.3f ns from the take edge", take_kinds[kind], offset);
    check($sformatf("%s: take decision changes only at clk edges (%0d take, %0d acknowledge, %0d read data changes between edges)",
                    what, take_strays, acknowledge_strays, read_data_strays),
          take_strays == 0 && acknowledge_strays == 0 && read_data_strays == 0);

    // Check the port rules around the reset
    // A take at the edge after which the core reset asserts comes before it.
    if (core_fall_time < reset_start) begin
      outcome = "?";
      returned_ok = 1'b0;
    end else if (trial_take_time <= core_fall_time) begin
      outcome = "T";
      returned_ok = result == old_value;
    end else if (trial_take_time > core_rise_time) begin
      outcome = "A";
      returned_ok = result == reset_value;
    end else begin
      outcome = "R";
      returned_ok = 1'b0;
    end
    check($sformatf("%s: completes, taken once (%0d)", what, trial_takes), completed && trial_takes == 1);
    check($sformatf("%s, taken %s: returns 0x%08h, 0x%08h before the reset and 0x%08h after it",
                    what, outcome, result, old_value, reset_value),
          returned_ok);
    if (kind >= 3) begin
      read_register(8'h18, 32'h0);
    end
  endtask

  task automatic test_reset_at_take();
    real   offsets [12] = '{-3 * CLK_PERIOD, -2 * CLK_PERIOD - 0.5, -2 * CLK_PERIOD - 0.001, -2 * CLK_PERIOD,
                            -2 * CLK_PERIOD + 0.001, -1.5 * CLK_PERIOD, -CLK_PERIOD, -5.0, -2.0, -0.001, 0.0,
                            0.001};
    string outcome;
    string outcomes;
    $display("register_handshake_tb: core reset near the take of a synchronized access");
    outcomes = "";
    foreach (offsets[i]) begin
      outcomes = {outcomes, $sformatf(" %0.3f", offsets[i])};
    end
    $display("register_handshake_tb: rst_n falls at these offsets in ns from the take edge:%s", outcomes);
    for (int kind = 0; kind < 5; kind++) begin
      outcomes = "";
      foreach (offsets[i]) begin
        reset_at_take(kind, offsets[i], outcome);
        outcomes = {outcomes, outcome};
      end
      $display("register_handshake_tb: %s taken before the core reset (T), in it (R) or after it (A), by offset: %s",
               take_kinds[kind], outcomes);
    end
  endtask

  // BIST start written near a core reset
  // rst_n falls 0.5 to 2 clk cycles after the reg_clk edge that samples the
  // write, so the request reaches the synchronizer output after rst_n falls or
  // less than a cycle before. The write must then be taken after the reset and
  // start BIST once. A fall more than a cycle after that output rises lets the
  // write be taken before the reset, which clears the start.
  task automatic test_bist_start_at_reset();
    real         delays [7] = '{0.5, 0.75, 1.0, 1.25, 1.5, 1.75, 2.0};
    real         late_delays [4] = '{1.0, 1.5, 2.0, 2.5};
    logic [31:0] result;
    logic        completed;
    int          starts_before;
    real         offset;
    string       what;

    $display("register_handshake_tb: BIST write with rst_n 0.5 to 2 clk cycles after the reg_clk sampling edge");
    for (int round = 0; round < 4; round++) begin
      foreach (delays[i]) begin
        starts_before = start_pulses;
        fork
          begin
            @(posedge request);
            #(delays[i] * CLK_PERIOD);
            rst_n = 1'b0;
            #(CORE_RESET_LENGTH);
            rst_n = 1'b1;
          end
          transfer(1'b1, 8'h0C, 32'h1, result, completed);
        join
        pulse_core(4);
        what = $sformatf("BIST write, rst_n %0.2f clk cycles after the sampling edge, request %0.2f ns after rst_n",
                         delays[i], request_arrival_time - pin_fall_time);
        check($sformatf("%s: completes", what), completed);
        check($sformatf("%s: taken after the reset (%0.2f ns, reset ends %0.2f ns)", what, last_take_time, core_rise_time),
              last_take_time > core_rise_time);
        check($sformatf("%s: one BIST start after the reset (%0d)", what, start_pulses - starts_before),
              start_pulses == starts_before + 1 && last_start_time > core_rise_time);
      end
    end

    $display("register_handshake_tb: BIST write with rst_n over a cycle after the request synchronizer output");
    foreach (late_delays[i]) begin
      starts_before = start_pulses;
      offset = late_delays[i] * CLK_PERIOD + 0.5;
      fork
        begin
          @(posedge u_block.request_synced);
          #(offset);
          rst_n = 1'b0;
          #(CORE_RESET_LENGTH);
          rst_n = 1'b1;
        end
        transfer(1'b1, 8'h0C, 32'h1, result, completed);
      join
      pulse_core(4);
      what = $sformatf("BIST write, rst_n %0.2f ns after the request synchronizer output", offset);
      check($sformatf("%s: completes", what), completed);
      check($sformatf("%s: taken before the core reset (%0.2f ns, reset %0.2f ns)", what, last_take_time, core_fall_time),
            last_take_time <= core_fall_time && last_take_time > pin_fall_time - 4 * CLK_PERIOD);
      check($sformatf("%s: no BIST start after the reset", what), last_start_time <= core_fall_time);
    end
  endtask

  // reg_clk reset alone in each cycle of a write
  task automatic test_reg_reset();
    logic [31:0] result;
    logic        completed;
    logic [31:0] value;
    logic [31:0] scratch;
    int          takes_before;
    $display("register_handshake_tb: reg_clk reset in each cycle of a write");
    for (int delay = 0; delay < 60; delay++) begin
      value = 32'hC300_0000 | delay;
      write_register(8'h04, 32'h0);
      takes_before = write_takes;
      fork
        begin
          @(posedge reg_req);
          #(delay * CLK_PERIOD + real'($urandom_range(0, 700)) / 100.0);
          reg_rst_n = 1'b0;
          #(REG_RESET_LENGTH);
          reg_rst_n = 1'b1;
        end
        transfer(1'b1, 8'h04, value, result, completed);
      join
      if (!reg_rst_n) begin
        @(posedge reg_rst_n);
      end
      read_register(8'h00, ID_VALUE);
      scratch = u_block.scratch_q;
      check($sformatf("write with reg reset at %0d taken at most once (%0d)", delay, write_takes - takes_before),
            write_takes <= takes_before + 1);
      check($sformatf("write with reg reset at %0d leaves old or new value", delay),
            (scratch == value && write_takes == takes_before + 1) || (scratch == 32'h0 && write_takes == takes_before));
    end
  endtask

  // both resets together in each cycle of a write
  task automatic test_both_resets();
    logic [31:0] result;
    logic        completed;
    $display("register_handshake_tb: both resets in each cycle of a write");
    for (int delay = 0; delay < 60; delay++) begin
      write_register(8'h04, 32'h1111_1111);
      fork
        begin
          @(posedge reg_req);
          #(delay * CLK_PERIOD + real'($urandom_range(0, 700)) / 100.0);
          rst_n = 1'b0;
          reg_rst_n = 1'b0;
          #(REG_RESET_LENGTH);
          rst_n = 1'b1;
          reg_rst_n = 1'b1;
          core_release_time = $realtime;
        end
        transfer(1'b1, 8'h04, 32'h2222_2222, result, completed);
      join
      if (!reg_rst_n) begin
        @(posedge reg_rst_n);
      end
      read_register(8'h00, ID_VALUE);
      if (u_block.scratch_q != 32'h2222_2222) begin
        read_register(8'h04, 32'h0);
      end else begin
        check($sformatf("write with both resets at %0d was taken after release", delay), last_take_time > core_release_time);
      end
    end
  endtask

  // add losses with no access in flight
  task automatic add_losses(input int count);
    while (count > 0) begin
      int now;
      now = count < LOSS_BITS ? count : LOSS_BITS;
      @(negedge clk);
      {segment_lost, segment_discarded} = LOSS_BITS'((1 << now) - 1);
      count -= now;
    end
    @(negedge clk);
    segment_lost = '0;
    segment_discarded = '0;
    pulse_core(2);
  endtask

  // hold every loss input until LOST_COUNT saturates
  task automatic saturate_lost_count();
    @(negedge clk);
    segment_lost = '1;
    segment_discarded = '1;
    repeat (65536 / LOSS_BITS + 10) @(negedge clk);
    segment_lost = '0;
    segment_discarded = '0;
    pulse_core(2);
  endtask

  // one access to LOST_COUNT with the planned losses around it
  task automatic lost_count_access(input logic write, output logic [31:0] result, output logic completed);
    watch_cycle = 0;
    take_cycle = -1;
    losses_before_take = 0;
    losses_from_take = 0;
    fork
      begin
        @(posedge reg_req);
        loss_watch = 1'b1;
      end
      transfer(write, 8'h18, $urandom, result, completed);
    join
    repeat (6) @(posedge clk);
    #1;
    loss_watch = 1'b0;
    segment_lost = '0;
    segment_discarded = '0;
    burst_cycle = -1;
    burst_on_take = 1'b0;
    random_losses = 1'b0;
    pulse_core(2);
  endtask

  // read LOST_COUNT and return its value
  task automatic read_lost_count(output logic [31:0] value);
    logic completed;
    transfer(1'b0, 8'h18, '0, value, completed);
    check("read of LOST_COUNT completes", completed);
  endtask

  // limit a count to 65,535 as LOST_COUNT does
  function automatic int saturated(input longint count);
    return count > 65535 ? 65535 : int'(count);
  endfunction

  // LOST_COUNT read and cleared by a write, with losses near it
  task automatic test_lost_clear();
    logic [31:0] result;
    logic [31:0] value;
    logic        completed;
    int          count;
    int          expected;
    int          relative;
    int          usual_take;
    int          planned;
    bit          seen_before = 1'b0;
    bit          seen_at = 1'b0;
    bit          seen_after = 1'b0;
    int          taken = 0;
    int          kept = 0;
    string       offsets = "";

    $display("register_handshake_tb: core reset clears LOST_COUNT");
    @(negedge clk);
    rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    rst_n = 1'b1;
    pulse_core(4);
    read_register(8'h18, 32'h0);

    $display("register_handshake_tb: loss burst swept over the cycles of a clearing write");
    for (int round = 0; round < 20; round++) begin
      lost_count_access(1'b1, result, completed);
      usual_take = take_cycle;
      count = 1 + round % 5;
      add_losses(count);
      planned = usual_take + round % 5 - 2;
      burst_cycle = planned;
      burst_bits = LOSS_BITS'((1 << (1 + round % LOSS_BITS)) - 1);
      lost_count_access(1'b1, result, completed);
      relative = planned - take_cycle;
      offsets = {offsets, $sformatf(" %0d", relative)};
      expected = count + (relative < 0 ? $countones(burst_bits) : 0);
      seen_before |= relative == -1;
      seen_at |= relative == 0;
      seen_after |= relative == 1;
      check($sformatf("burst at cycle %0d of the take: clearing write returns %0d, expected %0d",
                      relative, result, expected),
            completed && take_cycle >= 0 && result == expected);
      read_register(8'h18, relative < 0 ? 0 : $countones(burst_bits));
    end
    $display("register_handshake_tb: burst cycles from the take:%s", offsets);
    check("bursts met the cycle before the take, the take and the cycle after", seen_before && seen_at && seen_after);

    $display("register_handshake_tb: clearing writes amid random losses");
    for (int round = 0; round < 8; round++) begin
      lost_count_access(1'b1, result, completed);
      count = 3 + round;
      add_losses(count);
      random_losses = 1'b1;
      lost_count_access(1'b1, result, completed);
      expected = saturated(count + losses_before_take);
      check($sformatf("clearing write amid losses returns %0d, expected %0d", result, expected),
            completed && take_cycle >= 0 && result == expected);
      read_register(8'h18, losses_from_take);
    end

    $display("register_handshake_tb: reads amid random losses change nothing");
    lost_count_access(1'b1, result, completed);
    add_losses(7);
    for (int round = 0; round < 4; round++) begin
      read_lost_count(value);
      random_losses = 1'b1;
      lost_count_access(1'b0, result, completed);
      expected = saturated(value + losses_before_take);
      check($sformatf("read amid losses returns %0d, expected %0d", result, expected),
            completed && take_cycle >= 0 && result == expected);
      read_register(8'h18, saturated(value + losses_before_take + losses_from_take));
    end

    $display("register_handshake_tb: reg_clk reset in each cycle of a clearing write");
    for (int delay = 0; delay < 60; delay++) begin
      lost_count_access(1'b1, result, completed);
      count = 1 + delay % 9;
      add_losses(count);
      random_losses = 1'b1;
      fork
        begin
          @(posedge reg_req);
          #(delay * CLK_PERIOD + real'($urandom_range(0, 700)) / 100.0);
          reg_rst_n = 1'b0;
          #(REG_RESET_LENGTH);
          reg_rst_n = 1'b1;
        end
        lost_count_access(1'b1, result, completed);
      join
      if (!reg_rst_n) begin
        @(posedge reg_rst_n);
      end
      read_register(8'h00, ID_VALUE);
      read_lost_count(value);
      if (take_cycle >= 0) begin
        taken++;
        check($sformatf("clearing write with reg reset at %0d taken: LOST_COUNT %0d, expected %0d",
                        delay, value, losses_from_take),
              value == losses_from_take);
      end else begin
        kept++;
        expected = saturated(count + losses_before_take);
        check($sformatf("clearing write with reg reset at %0d not taken: LOST_COUNT %0d, expected %0d",
                        delay, value, expected),
              value == expected);
      end
      if (completed) begin
        expected = saturated(count + losses_before_take);
        check($sformatf("completed clearing write with reg reset at %0d returns %0d, expected %0d",
                        delay, result, expected),
              result == expected);
      end
    end
    $display("register_handshake_tb: reg reset met %0d clearing writes before the take and %0d after it", kept, taken);
    check($sformatf("reg reset met clearing writes before (%0d) and after (%0d) the take", kept, taken),
          kept > 0 && taken > 0);

    $display("register_handshake_tb: LOST_COUNT reads at saturation");
    saturate_lost_count();
    read_register(8'h18, 32'hFFFF);
    read_register(8'h18, 32'hFFFF);

    $display("register_handshake_tb: clearing write at saturation");
    lost_count_access(1'b1, result, completed);
    check($sformatf("clearing write at saturation returns 0x%08h, expected 0x0000FFFF", result),
          completed && result == 32'hFFFF);
    read_register(8'h18, 32'h0);

    $display("register_handshake_tb: clearing write at saturation with %0d losses in its cycle", LOSS_BITS);
    saturate_lost_count();
    burst_on_take = 1'b1;
    burst_bits = '1;
    lost_count_access(1'b1, result, completed);
    check($sformatf("losses seen in the take cycle: %0d before, %0d from it", losses_before_take, losses_from_take),
          take_cycle >= 0 && losses_before_take == 0 && losses_from_take == LOSS_BITS);
    check($sformatf("clearing write at saturation returns 0x%08h, expected 0x0000FFFF", result),
          completed && result == 32'hFFFF);
    read_register(8'h18, LOSS_BITS);

    $display("register_handshake_tb: clearing write at saturation with random losses");
    saturate_lost_count();
    random_losses = 1'b1;
    lost_count_access(1'b1, result, completed);
    check($sformatf("clearing write at saturation amid losses returns 0x%08h", result),
          completed && take_cycle >= 0 && result == 32'hFFFF);
    read_register(8'h18, losses_from_take);

    lost_count_access(1'b1, result, completed);
    read_register(8'h18, 32'h0);
  endtask

  // initial values
  initial begin
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    short_line = 1'b0;
    long_line = 1'b0;
    row_busy = 1'b0;
    bist_drop = 1'b0;
    segment_lost = '0;
    segment_discarded = '0;
    frame = '0;
    line = '0;
    distributor_idle = 1'b1;
    lane_idle = '1;
    merger_idle = 1'b1;
    bist_running = 1'b0;
    bist_done = 1'b0;
    bist_fail = 1'b0;
    bist_map = '0;

    #3;
    $display("register_handshake_tb: reg_clk phase %0.2f ns", reg_clk_phase);
    reset_all();
    check("reg_ack and reg_rdata known after reset", !$isunknown({reg_ack, reg_rdata}));
    check("core side known after reset", !$isunknown({acknowledge, bist_start, request}));
    test_registers();
    test_lost_clear();
    test_core_reset();
    test_reset_at_take();
    test_bist_start_at_reset();
    test_reg_reset();
    test_both_resets();
    test_registers();

    $display("register_handshake_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("register_handshake_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
