Metal revision 1 (release 2.2): ID 0xFA050102 and LOST_COUNT read-and-clear on a write, in the RTL and in every test that reads them

diff --git a/rtl/register_block.sv b/rtl/register_block.sv
index 7f038d1..d535eb3 100644
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -46,7 +46,9 @@ module register_block
   localparam logic [7:0] ADDRESS_FRAME = 8'h14;
   localparam logic [7:0] ADDRESS_LOST_COUNT = 8'h18;
   localparam logic [7:0] ADDRESS_IDLE = 8'h1C;
-  localparam logic [31:0] ID_VALUE = {24'hFA0500, 8'(LANES)};
+  // Every metal fix raises the metal revision, ID[15:8].
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [31:0] ID_VALUE = {16'hFA05, METAL_REVISION, 8'(LANES)};
   localparam int COUNT_BITS = $clog2(2 * LANES + 1);
 
   logic                  request_synced;
@@ -61,6 +63,7 @@ module register_block
   logic [15:0]           lost_count_q;
   logic [COUNT_BITS-1:0] lost_events;
   logic [16:0]           lost_sum;
+  logic                  lost_clear;
   logic                  idle_q;
   logic                  start_request;
   logic                  start_refused_q;
@@ -161,9 +164,16 @@ module register_block
 
   assign lost_sum = {1'b0, lost_count_q} + 17'(lost_events);
 
+  // A write of any data to LOST_COUNT returns the count that it replaces
+  // (read_data takes read_value on every access) and restarts the count from
+  // the losses of its own cycle, so that none goes uncounted.
+  assign lost_clear = write_access && (request_address == ADDRESS_LOST_COUNT);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lost_count_q <= '0;
+    end else if (lost_clear) begin
+      lost_count_q <= 16'(lost_events);
     end else if (lost_sum[16]) begin
       lost_count_q <= '1;
     end else begin
diff --git a/tb/faujasite_id.svh b/tb/faujasite_id.svh
new file mode 100644
index 0000000..c359df0
--- /dev/null
+++ b/tb/faujasite_id.svh
@@ -0,0 +1,9 @@
+// Expected ID register
+
+`ifndef FAUJASITE_ID_SVH
+`define FAUJASITE_ID_SVH
+
+// ID[31:16] 0xFA05, ID[15:8] metal revision 1, ID[7:0] LANES (2)
+`define FAUJASITE_ID 32'hFA05_0102
+
+`endif
diff --git a/tb/faujasite_tb.sv b/tb/faujasite_tb.sv
index e3e9429..71fed60 100644
--- a/tb/faujasite_tb.sv
+++ b/tb/faujasite_tb.sv
@@ -1,5 +1,7 @@
 // Faujasite-LIC top-level testbench
 
+`include "faujasite_id.svh"
+
 module faujasite_tb;
 
   localparam int LINE_PIXELS = 2048;
@@ -10,6 +12,7 @@ module faujasite_tb;
   localparam int PRINT_LIMIT = 8;
 
   localparam logic [15:0] SYNC = 16'hFA57;
+  localparam logic [31:0] ID_EXPECTED = `FAUJASITE_ID;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_SCRATCH = 8'h04;
@@ -92,7 +95,7 @@ module faujasite_tb;
   // The line period follows the LANES field of ID, 12 x 2,048 / LANES cycles.
   int lanes = 4;
   int line_cycles = 6144;
-  logic [31:0] id_value = 32'hFA05_0004;
+  logic [31:0] id_value = {ID_EXPECTED[31:8], 8'd4};
   longint cycle = 0;
   longint watchdog_cycles = 0;
   int checks_passed = 0;
@@ -1452,6 +1455,36 @@ module faujasite_tb;
     check_reg(ADDR_STATUS, 0, "STATUS after the carry case");
   endtask
 
+  // Count the segments of lines first to last that the output from mark lost
+  // or left out, or return -1 when a header there is malformed or out of order
+  function automatic int output_losses(input int mark, input int first, input int last);
+    int index = mark;
+    int expected_stripe = 0;
+    int losses = 0;
+    int last_line [STRIPES];
+    foreach (last_line[i])
+      last_line[i] = first - 1;
+    while (index < got_word.size()) begin
+      logic [31:0] word0 = got_word[index];
+      logic [31:0] word1 = index + 1 < got_word.size() ? got_word[index + 1] : 'x;
+      int stripe = word0[15:12];
+      int line = word1[23:12];
+      int length = word0[7:0];
+      if (header_fault(word0, word1) != "" || stripe != expected_stripe || line <= last_line[stripe] || line > last
+          || (word0[9] && length != 0) || index + 2 + length > got_word.size()) begin
+        $display("  output word %0d (%08h %08h): malformed or out of order", index, word0, word1);
+        return -1;
+      end
+      losses += line - last_line[stripe] - 1 + int'(word0[9]);
+      last_line[stripe] = line;
+      expected_stripe = (stripe + 1) % STRIPES;
+      index += 2 + length;
+    end
+    foreach (last_line[i])
+      losses += last - last_line[i];
+    return losses;
+  endfunction
+
   task automatic run_long_stall();
     int mark;
     int lines = 6;
@@ -1468,6 +1501,18 @@ module faujasite_tb;
     bit restarted [STRIPES];
     logic [31:0] status;
     logic [31:0] lost_count;
+    logic [31:0] data;
+    int result;
+    int losses;
+    int returned = 0;
+    int clears = 0;
+    int nonzero_clears = 0;
+    int clear_faults = 0;
+    bit clearing = 1'b1;
+    bit kept = 1'b0;
+    bit cleared = 1'b0;
+    int cut_faults = 0;
+    string outcomes = "";
 
     load_case("noise16");
     foreach (last_line[i]) begin
@@ -1560,6 +1605,87 @@ module faujasite_tb;
           $sformatf("LOST_COUNT %0d, expected %0d lost and %0d discarded", lost_count[15:0], lost, discarded));
     reg_write_word(ADDR_STATUS, '1);
 
+    // Read LOST_COUNT again, then read and clear it with one write
+    reg_read(ADDR_LOST_COUNT, data);
+    check(data === lost_count, $sformatf("a second read of LOST_COUNT gives %0d, unchanged", data[15:0]));
+    reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result);
+    check(result == 1 && data === 32'(lost + discarded),
+          $sformatf("a write to LOST_COUNT returns %08h, the %0d segments lost before it", data, lost + discarded));
+    check_reg(ADDR_LOST_COUNT, 0, "LOST_COUNT restarts from 0 after the write");
+
+    // Stall again while writes clear LOST_COUNT back to back
+    // The writes stop after the second that returns losses, so that later
+    // losses stay in the count for the register-port reset below.
+    mark = got_word.size();
+    ready_hold_low = 1'b1;
+    fork
+      begin
+        fork
+          send_lines(lines, lines, line_cycles);
+          begin
+            repeat (4 * line_cycles) @(negedge clk);
+            ready_hold_low = 1'b0;
+            $display("[%0d] out_ready released", cycle);
+          end
+        join
+        clearing = 1'b0;
+      end
+      while (clearing && nonzero_clears < 2) begin
+        reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result);
+        clears++;
+        if (result != 1 || data[31:16] !== 0)
+          clear_faults++;
+        if (data[15:0] != 0) begin
+          nonzero_clears++;
+          $display("[%0d] write to LOST_COUNT returns %0d", cycle, data[15:0]);
+        end
+        returned += data[15:0];
+        repeat ($urandom_range(7)) @(negedge clk);
+      end
+    join
+    wait_idle("noise16 after the second stall", 6 * line_cycles);
+    repeat (50) @(negedge clk);
+    reg_read(ADDR_LOST_COUNT, lost_count);
+    losses = output_losses(mark, lines, 2 * lines - 1);
+    $display("  second stall: %0d segments lost or left out, %0d writes returned %0d in all, %0d counted after them",
+             losses, clears, returned, lost_count[15:0]);
+    check(losses > 0 && clear_faults == 0 && nonzero_clears == 2 && lost_count[15:0] != 0,
+          $sformatf("%0d writes to LOST_COUNT during the second stall complete, %0d of them return losses, more follow",
+                    clears, nonzero_clears));
+    check(returned + int'(lost_count[15:0]) == losses,
+          $sformatf("returned counts %0d and LOST_COUNT %0d add up to the %0d segments lost or left out",
+                    returned, lost_count[15:0], losses));
+    reg_write_word(ADDR_STATUS, '1);
+
+    // Cut writes to LOST_COUNT short with reg_rst_n alone, later each time
+    for (int offset = 0; offset <= 16 && !cleared; offset++) begin
+      @(negedge reg_clk);
+      fork
+        reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result, 1'b1);
+        begin
+          #((offset * clk_period + 0.3) * ns);
+          pulse_resets(1'b0, 1'b1, 4 * reg_period);
+          @(negedge reg_clk);
+        end
+      join
+      if (result == 1 && data !== lost_count)
+        cut_faults++;
+      reg_read(ADDR_LOST_COUNT, data);
+      if (data === lost_count)
+        kept = 1'b1;
+      else if (data === 0)
+        cleared = 1'b1;
+      else
+        cut_faults++;
+      outcomes = {outcomes, data === lost_count ? "K" : data === 0 ? "0" : "?"};
+    end
+    $display("  LOST_COUNT after reg_rst_n in a write, by clk cycle from the request (K kept, 0 cleared): %s", outcomes);
+    check(cut_faults == 0 && kept && cleared,
+          $sformatf("reg_rst_n in a write to LOST_COUNT keeps the count %0d or clears it, %0d faults",
+                    lost_count[15:0], cut_faults));
+    reg_access(1'b1, ADDR_LOST_COUNT, $urandom, data, result);
+    check(result == 1 && data === 0, $sformatf("a write after the cleared count returns %08h", data));
+
     // Code a new frame after the stall
     load_case("smooth8");
     code_and_check("smooth8 lines 0 and 1 after the stall", 0, 2);
@@ -1644,9 +1770,9 @@ module faujasite_tb;
     begin
       logic [31:0] id;
       reg_read(ADDR_ID, id);
-      check(id[31:8] === 24'hFA0500 && (id[7:0] == 8'd4 || id[7:0] == 8'd2),
+      check(id[31:8] === ID_EXPECTED[31:8] && (id[7:0] == 8'd4 || id[7:0] == 8'd2),
             $sformatf("ID reads %08h, LANES %0d", id, id[7:0]));
-      if (id[31:8] === 24'hFA0500 && (id[7:0] == 8'd4 || id[7:0] == 8'd2)) begin
+      if (id[31:8] === ID_EXPECTED[31:8] && (id[7:0] == 8'd4 || id[7:0] == 8'd2)) begin
         id_value = id;
         lanes = id[7:0];
         line_cycles = 12 * LINE_PIXELS / lanes;
diff --git a/tests/netlist/bist_fault_tb.sv b/tests/netlist/bist_fault_tb.sv
index 68aa93e..6d8c5a7 100644
--- a/tests/netlist/bist_fault_tb.sv
+++ b/tests/netlist/bist_fault_tb.sv
@@ -2,6 +2,8 @@
 
 `timescale 1ns / 1ps
 
+`include "../../tb/faujasite_id.svh"
+
 module bist_fault_tb;
 
   localparam real CLK_PERIOD = 7.75;
@@ -227,7 +229,7 @@ module bist_fault_tb;
 
     // Start BIST while idle
     read_register(ADDR_ID, value);
-    check(value === 32'hFA05_0002, $sformatf("ID reads %08h", value));
+    check(value === `FAUJASITE_ID, $sformatf("ID reads %08h", value));
     read_register(ADDR_IDLE, value);
     check(value[0] === 1'b1, $sformatf("IDLE reads %08h before the start", value));
     done_rose_at = -1;
diff --git a/tests/unit/faujasite_bist_tb.sv b/tests/unit/faujasite_bist_tb.sv
index 6dce84f..8be5b54 100644
--- a/tests/unit/faujasite_bist_tb.sv
+++ b/tests/unit/faujasite_bist_tb.sv
@@ -2,6 +2,8 @@
 
 `timescale 1ns / 1ps
 
+`include "../../tb/faujasite_id.svh"
+
 module faujasite_bist_tb;
 
   localparam real CLK_PERIOD = 7.75;
@@ -174,7 +176,7 @@ module faujasite_bist_tb;
     reg_rst_n = 1'b1;
     #(2 * REG_CLK_PERIOD);
     check("outputs known after reset", !$isunknown({out_valid, reg_ack, bist_done, bist_fail, scan_out}));
-    read_register(8'h00, 32'hFA05_0002);
+    read_register(8'h00, `FAUJASITE_ID);
     read_register(8'h1C, 32'h1);
 
     $display("faujasite_bist_tb: clean BIST on all macros");
@@ -234,6 +236,9 @@ module faujasite_bist_tb;
     check("words were sent", words_out > 0);
 
     $display("faujasite_bist_tb: %0d passed, %0d failed", passed, failed);
+    if (failed != 0 || passed == 0) begin
+      $error("faujasite_bist_tb: %0d checks failed", failed);
+    end
     $finish;
   end
 
diff --git a/tests/unit/register_handshake_tb.sv b/tests/unit/register_handshake_tb.sv
index 48845e2..780e59e 100644
--- a/tests/unit/register_handshake_tb.sv
+++ b/tests/unit/register_handshake_tb.sv
@@ -2,6 +2,8 @@
 
 `timescale 1ns / 1ps
 
+`include "../../tb/faujasite_id.svh"
+
 module register_handshake_tb;
 
   import faujasite_pkg::LANES;
@@ -10,7 +12,8 @@ module register_handshake_tb;
   localparam real REG_CLK_PERIOD = 40.0;
   localparam real CORE_RESET_LENGTH = 4 * CLK_PERIOD;
   localparam real REG_RESET_LENGTH = 4 * REG_CLK_PERIOD;
-  localparam logic [31:0] ID_VALUE = {24'hFA0500, 8'(LANES)};
+  localparam logic [31:0] ID_BUILT = `FAUJASITE_ID;
+  localparam logic [31:0] ID_VALUE = {ID_BUILT[31:8], 8'(LANES)};
 
   logic clk;
   logic reg_clk;
@@ -131,6 +134,45 @@ module register_handshake_tb;
     short_line = short_line_pulse || (status_event_on_take && u_block.take);
   end
 
+  // losses around one access, counted from the rise of reg_req
+  localparam int LOSS_BITS = 2 * LANES;
+
+  bit                 loss_watch = 1'b0;
+  int                 watch_cycle = 0;
+  int                 take_cycle = -1;
+  int                 burst_cycle = -1;
+  bit                 burst_on_take = 1'b0;
+  logic [LOSS_BITS-1:0] burst_bits = '0;
+  bit                 random_losses = 1'b0;
+  int                 losses_before_take = 0;
+  int                 losses_from_take = 0;
+
+  // Drive the planned losses and note the cycle of the take at the falling
+  // edge, so that a loss driven in the take's cycle meets the same rising edge
+  // as the access.
+  always @(negedge clk) begin
+    if (loss_watch) begin
+      logic [LOSS_BITS-1:0] bits;
+      bits = '0;
+      if (take_cycle < 0 && u_block.take) begin
+        take_cycle = watch_cycle;
+      end
+      if (random_losses && $urandom_range(0, 2) == 0) begin
+        bits = LOSS_BITS'($urandom);
+      end
+      if (watch_cycle == burst_cycle || (burst_on_take && watch_cycle == take_cycle)) begin
+        bits = burst_bits;
+      end
+      {segment_lost, segment_discarded} = bits;
+      if (take_cycle < 0) begin
+        losses_before_take += $countones(bits);
+      end else begin
+        losses_from_take += $countones(bits);
+      end
+      watch_cycle++;
+    end
+  end
+
   task automatic check(input string name, input logic condition);
     if (condition) begin
       passed++;
@@ -455,6 +497,221 @@ module register_handshake_tb;
     end
   endtask
 
+  // add losses with no access in flight
+  task automatic add_losses(input int count);
+    while (count > 0) begin
+      int now;
+      now = count < LOSS_BITS ? count : LOSS_BITS;
+      @(negedge clk);
+      {segment_lost, segment_discarded} = LOSS_BITS'((1 << now) - 1);
+      count -= now;
+    end
+    @(negedge clk);
+    segment_lost = '0;
+    segment_discarded = '0;
+    pulse_core(2);
+  endtask
+
+  // hold every loss input until LOST_COUNT saturates
+  task automatic saturate_lost_count();
+    @(negedge clk);
+    segment_lost = '1;
+    segment_discarded = '1;
+    repeat (65536 / LOSS_BITS + 10) @(negedge clk);
+    segment_lost = '0;
+    segment_discarded = '0;
+    pulse_core(2);
+  endtask
+
+  // one access to LOST_COUNT with the planned losses around it
+  task automatic lost_count_access(input logic write, output logic [31:0] result, output logic completed);
+    watch_cycle = 0;
+    take_cycle = -1;
+    losses_before_take = 0;
+    losses_from_take = 0;
+    fork
+      begin
+        @(posedge reg_req);
+        loss_watch = 1'b1;
+      end
+      transfer(write, 8'h18, $urandom, result, completed);
+    join
+    repeat (6) @(posedge clk);
+    #1;
+    loss_watch = 1'b0;
+    segment_lost = '0;
+    segment_discarded = '0;
+    burst_cycle = -1;
+    burst_on_take = 1'b0;
+    random_losses = 1'b0;
+    pulse_core(2);
+  endtask
+
+  // read LOST_COUNT and return its value
+  task automatic read_lost_count(output logic [31:0] value);
+    logic completed;
+    transfer(1'b0, 8'h18, '0, value, completed);
+    check("read of LOST_COUNT completes", completed);
+  endtask
+
+  // limit a count to 65,535 as LOST_COUNT does
+  function automatic int saturated(input longint count);
+    return count > 65535 ? 65535 : int'(count);
+  endfunction
+
+  // LOST_COUNT read and cleared by a write, with losses near it
+  task automatic test_lost_clear();
+    logic [31:0] result;
+    logic [31:0] value;
+    logic        completed;
+    int          count;
+    int          expected;
+    int          relative;
+    int          usual_take;
+    int          planned;
+    bit          seen_before = 1'b0;
+    bit          seen_at = 1'b0;
+    bit          seen_after = 1'b0;
+    int          taken = 0;
+    int          kept = 0;
+    string       offsets = "";
+
+    $display("register_handshake_tb: core reset clears LOST_COUNT");
+    @(negedge clk);
+    rst_n = 1'b0;
+    #(CORE_RESET_LENGTH);
+    rst_n = 1'b1;
+    pulse_core(4);
+    read_register(8'h18, 32'h0);
+
+    $display("register_handshake_tb: loss burst swept over the cycles of a clearing write");
+    for (int round = 0; round < 20; round++) begin
+      lost_count_access(1'b1, result, completed);
+      usual_take = take_cycle;
+      count = 1 + round % 5;
+      add_losses(count);
+      planned = usual_take + round % 5 - 2;
+      burst_cycle = planned;
+      burst_bits = LOSS_BITS'((1 << (1 + round % LOSS_BITS)) - 1);
+      lost_count_access(1'b1, result, completed);
+      relative = planned - take_cycle;
+      offsets = {offsets, $sformatf(" %0d", relative)};
+      expected = count + (relative < 0 ? $countones(burst_bits) : 0);
+      seen_before |= relative == -1;
+      seen_at |= relative == 0;
+      seen_after |= relative == 1;
+      check($sformatf("burst at cycle %0d of the take: clearing write returns %0d, expected %0d",
+                      relative, result, expected),
+            completed && take_cycle >= 0 && result == expected);
+      read_register(8'h18, relative < 0 ? 0 : $countones(burst_bits));
+    end
+    $display("register_handshake_tb: burst cycles from the take:%s", offsets);
+    check("bursts met the cycle before the take, the take and the cycle after", seen_before && seen_at && seen_after);
+
+    $display("register_handshake_tb: clearing writes amid random losses");
+    for (int round = 0; round < 8; round++) begin
+      lost_count_access(1'b1, result, completed);
+      count = 3 + round;
+      add_losses(count);
+      random_losses = 1'b1;
+      lost_count_access(1'b1, result, completed);
+      expected = saturated(count + losses_before_take);
+      check($sformatf("clearing write amid losses returns %0d, expected %0d", result, expected),
+            completed && take_cycle >= 0 && result == expected);
+      read_register(8'h18, losses_from_take);
+    end
+
+    $display("register_handshake_tb: reads amid random losses change nothing");
+    lost_count_access(1'b1, result, completed);
+    add_losses(7);
+    for (int round = 0; round < 4; round++) begin
+      read_lost_count(value);
+      random_losses = 1'b1;
+      lost_count_access(1'b0, result, completed);
+      expected = saturated(value + losses_before_take);
+      check($sformatf("read amid losses returns %0d, expected %0d", result, expected),
+            completed && take_cycle >= 0 && result == expected);
+      read_register(8'h18, saturated(value + losses_before_take + losses_from_take));
+    end
+
+    $display("register_handshake_tb: reg_clk reset in each cycle of a clearing write");
+    for (int delay = 0; delay < 60; delay++) begin
+      lost_count_access(1'b1, result, completed);
+      count = 1 + delay % 9;
+      add_losses(count);
+      random_losses = 1'b1;
+      fork
+        begin
+          @(posedge reg_req);
+          #(delay * CLK_PERIOD + real'($urandom_range(0, 700)) / 100.0);
+          reg_rst_n = 1'b0;
+          #(REG_RESET_LENGTH);
+          reg_rst_n = 1'b1;
+        end
+        lost_count_access(1'b1, result, completed);
+      join
+      if (!reg_rst_n) begin
+        @(posedge reg_rst_n);
+      end
+      read_register(8'h00, ID_VALUE);
+      read_lost_count(value);
+      if (take_cycle >= 0) begin
+        taken++;
+        check($sformatf("clearing write with reg reset at %0d taken: LOST_COUNT %0d, expected %0d",
+                        delay, value, losses_from_take),
+              value == losses_from_take);
+      end else begin
+        kept++;
+        expected = saturated(count + losses_before_take);
+        check($sformatf("clearing write with reg reset at %0d not taken: LOST_COUNT %0d, expected %0d",
+                        delay, value, expected),
+              value == expected);
+      end
+      if (completed) begin
+        expected = saturated(count + losses_before_take);
+        check($sformatf("completed clearing write with reg reset at %0d returns %0d, expected %0d",
+                        delay, result, expected),
+              result == expected);
+      end
+    end
+    $display("register_handshake_tb: reg reset met %0d clearing writes before the take and %0d after it", kept, taken);
+    check($sformatf("reg reset met clearing writes before (%0d) and after (%0d) the take", kept, taken),
+          kept > 0 && taken > 0);
+
+    $display("register_handshake_tb: LOST_COUNT reads at saturation");
+    saturate_lost_count();
+    read_register(8'h18, 32'hFFFF);
+    read_register(8'h18, 32'hFFFF);
+
+    $display("register_handshake_tb: clearing write at saturation");
+    lost_count_access(1'b1, result, completed);
+    check($sformatf("clearing write at saturation returns 0x%08h, expected 0x0000FFFF", result),
+          completed && result == 32'hFFFF);
+    read_register(8'h18, 32'h0);
+
+    $display("register_handshake_tb: clearing write at saturation with %0d losses in its cycle", LOSS_BITS);
+    saturate_lost_count();
+    burst_on_take = 1'b1;
+    burst_bits = '1;
+    lost_count_access(1'b1, result, completed);
+    check($sformatf("losses seen in the take cycle: %0d before, %0d from it", losses_before_take, losses_from_take),
+          take_cycle >= 0 && losses_before_take == 0 && losses_from_take == LOSS_BITS);
+    check($sformatf("clearing write at saturation returns 0x%08h, expected 0x0000FFFF", result),
+          completed && result == 32'hFFFF);
+    read_register(8'h18, LOSS_BITS);
+
+    $display("register_handshake_tb: clearing write at saturation with random losses");
+    saturate_lost_count();
+    random_losses = 1'b1;
+    lost_count_access(1'b1, result, completed);
+    check($sformatf("clearing write at saturation amid losses returns 0x%08h", result),
+          completed && take_cycle >= 0 && result == 32'hFFFF);
+    read_register(8'h18, losses_from_take);
+
+    lost_count_access(1'b1, result, completed);
+    read_register(8'h18, 32'h0);
+  endtask
+
   // initial values
   initial begin
     rst_n = 1'b1;
@@ -485,12 +742,16 @@ module register_handshake_tb;
     check("reg_ack and reg_rdata known after reset", !$isunknown({reg_ack, reg_rdata}));
     check("core side known after reset", !$isunknown({acknowledge, bist_start, request}));
     test_registers();
+    test_lost_clear();
     test_core_reset();
     test_reg_reset();
     test_both_resets();
     test_registers();
 
     $display("register_handshake_tb: %0d passed, %0d failed", passed, failed);
+    if (failed != 0 || passed == 0) begin
+      $error("register_handshake_tb: %0d checks failed", failed);
+    end
     $finish;
   end
 
