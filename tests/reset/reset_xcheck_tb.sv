// Reset X check testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 7.75;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam real RESET_LENGTH = 4 * REG_CLK_PERIOD;
  localparam int WATCH_REG_CYCLES = 200;
  localparam int OUTPUTS = 5;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic        out_ready = 1'b1;
  wire  [15:0] scan_out;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         bist_done;
  wire         bist_fail;

  faujasite dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .pix_data       (12'd0),
      .pix_valid      (1'b0),
      .pix_line_start (1'b0),
      .pix_frame_start(1'b0),
      .out_data       (out_data),
      .out_valid      (out_valid),
      .out_ready      (out_ready),
      .reg_clk        (reg_clk),
      .reg_rst_n      (reg_rst_n),
      .reg_req        (1'b0),
      .reg_write      (1'b0),
      .reg_addr       (8'd0),
      .reg_wdata      (32'd0),
      .reg_ack        (reg_ack),
      .reg_rdata      (reg_rdata),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (16'd0),
      .scan_out       (scan_out),
      .bist_done      (bist_done),
      .bist_fail      (bist_fail)
  );

  string names[OUTPUTS] = '{"out_valid", "reg_ack", "bist_done", "bist_fail", "scan_out"};
  int    unknown_samples[OUTPUTS];
  real   reg_clk_offset;
  real   reset_offset;
  int    seed;
  int    failures;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(bist_fail), $isunknown(bist_done), $isunknown(reg_ack),
            $isunknown(out_valid)};
  endfunction

  // Start both clocks at a drawn phase
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    reg_clk_offset = ($urandom() % 4000) / 100.0;
    reset_offset = ($urandom() % 300) / 100.0;
  end

  initial begin
    #(CLK_PERIOD / 2);
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #1;
    #(reg_clk_offset);
    forever #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Assert both resets together at their minimum length
  initial begin
    rst_n = 1'bx;
    reg_rst_n = 1'bx;
    #1;
    $display("reset: seed %0d, reg_clk offset %.2f ns, reset offset %.2f ns", seed, reg_clk_offset, reset_offset);
    #(reset_offset);

    // Confirm that the run starts unknown, or it cannot judge X
    // The resets are asserted before the first clock edge, because the RTL's
    // assertions would fire on unknown state while a reset pin is still unknown.
    if (!$isunknown(out_valid)) begin
      $fatal(1, "reset: out_valid is known before reset, so this run is not four-state");
    end

    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    $display("reset: both resets asserted at %.2f ns for %.0f ns", $realtime, RESET_LENGTH);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset: released at %.2f ns, watching %0d reg_clk cycles", $realtime, WATCH_REG_CYCLES);

    // Sample every output on both clocks until the end
    fork
      begin
        forever begin
          @(negedge clk);
          check_outputs();
        end
      end
      begin
        forever begin
          @(negedge reg_clk);
          check_outputs();
        end
      end
      begin
        repeat (WATCH_REG_CYCLES) @(posedge reg_clk);
      end
    join_any
    disable fork;

    // Report each output
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset: %s unknown in %0d samples", names[index], unknown_samples[index]);
      if (unknown_samples[index] != 0) begin
        failures++;
      end
    end
    $display("outputs: %0d passed, %0d failed", OUTPUTS - failures, failures);
    if (failures != 0) begin
      $error("reset: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  end

  task automatic check_outputs();
    logic [OUTPUTS-1:0] unknown;
    unknown = unknown_outputs();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        unknown_samples[index]++;
        if (unknown_samples[index] == 1) begin
          $display("reset: %s unknown at %.2f ns", names[index], $realtime);
        end
      end
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(RESET_LENGTH + (WATCH_REG_CYCLES + 20) * REG_CLK_PERIOD + 1000.0);
    $fatal(1, "reset: watchdog expired");
  end

endmodule
