// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CHAINS_PER_GROUP = 4;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_SOURCES = 4;
  localparam real CLK_PERIOD = 7.75;
  localparam real REG_CLK_PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] out_data;
  wire         out_valid;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         bist_done;
  wire         bist_fail;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  faujasite dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .pix_data       (12'd0),
      .pix_valid      (1'b0),
      .pix_line_start (1'b0),
      .pix_frame_start(1'b0),
      .out_data       (out_data),
      .out_valid      (out_valid),
      .out_ready      (1'b0),
      .reg_clk        (reg_clk),
      .reg_rst_n      (reg_rst_n),
      .reg_req        (1'b0),
      .reg_write      (1'b0),
      .reg_addr       (8'd0),
      .reg_wdata      (32'd0),
      .reg_ack        (reg_ack),
      .reg_rdata      (reg_rdata),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .bist_done      (bist_done),
      .bist_fail      (bist_fail)
  );

  typedef enum {GAP, SHIFT, CAPTURE} period_kind_t;

  // A flop whose captured value is a known function of loaded bits
  typedef struct {
    int chain;
    int position;
    int truth_table;
    int sources;
    int source_chain[MAX_SOURCES];
    int source_position[MAX_SOURCES];
    // -1 for a free branch, -2 for a gate enable that is not predicted
    int enable_sources;
    int enable_table;
    int enable_chain[MAX_SOURCES];
    int enable_position[MAX_SOURCES];
  } capture_check_t;

  int           chain_length[CHAINS];
  logic         chain_model[CHAINS][$];
  logic         chain_captured[CHAINS][$];
  capture_check_t capture_checks[$];
  logic         captured_value[];
  int           captured_compared[CHAINS];
  int           gated_low;
  int           gated_high;
  int           captured_mismatches[CHAINS];
  int           compared[CHAINS];
  int           mismatches[CHAINS];
  int           misplaced[CHAINS];
  int           longest;
  int           margin;
  int           seed;
  int           shift_before_capture;
  int           last_period;
  int           capture_changes;
  logic [15:0]  previous_out;
  logic [15:0]  driven_in;
  logic         sampled_scan_en[$];
  period_kind_t kind;
  int           period;
  int           edge_index;
  int           failed_chains;
  int           capture_period;

  // Read chain lengths and run options
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan: no length given for chain %0d", chain);
      end
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan: chain %0d length %0d out of range", chain, chain_length[chain]);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_capture_checks();
  end

  // Read the predicted captures
  // Each line holds chain, position, truth table, source count and the source
  // chain and position pairs. Bit k of the table index is source k.
  task automatic read_capture_checks();
    string path;
    int file;
    capture_check_t check;
    if (!$value$plusargs("capture_checks=%s", path)) begin
      $fatal(1, "scan: no capture_checks file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d %d", check.chain, check.position, check.truth_table, check.sources) == 4) begin
      if (check.chain < 0 || check.chain >= CHAINS || check.position < 0 || check.position >= chain_length[check.chain]
          || check.sources < 0 || check.sources > MAX_SOURCES) begin
        $fatal(1, "scan: bad capture check %0d in %s", capture_checks.size(), path);
      end
      for (int source = 0; source < check.sources; source++) begin
        if ($fscanf(file, "%d %d", check.source_chain[source], check.source_position[source]) != 2) begin
          $fatal(1, "scan: capture check %0d in %s is cut short", capture_checks.size(), path);
        end
      end
      if ($fscanf(file, "%d", check.enable_sources) != 1 || check.enable_sources < -2 || check.enable_sources > MAX_SOURCES) begin
        $fatal(1, "scan: capture check %0d in %s has no enable field", capture_checks.size(), path);
      end
      if (check.enable_sources >= 0) begin
        if ($fscanf(file, "%d", check.enable_table) != 1) begin
          $fatal(1, "scan: capture check %0d in %s is cut short", capture_checks.size(), path);
        end
        for (int source = 0; source < check.enable_sources; source++) begin
          if ($fscanf(file, "%d %d", check.enable_chain[source], check.enable_position[source]) != 2) begin
            $fatal(1, "scan: capture check %0d in %s is cut short", capture_checks.size(), path);
          end
        end
      end
      capture_checks.push_back(check);
    end
    $fclose(file);
    if (capture_checks.size() == 0) begin
      $fatal(1, "scan: no capture checks in %s", path);
    end
    captured_value = new[capture_checks.size()];
  endtask

  // Predict a captured bit from the loaded chains
  function automatic logic predict(capture_check_t check);
    int index;
    logic source_bit;
    index = 0;
    for (int source = 0; source < check.sources; source++) begin
      source_bit = chain_model[check.source_chain[source]][check.source_position[source]];
      if (source_bit === 1'bx) begin
        return 1'bx;
      end
      index |= int'(source_bit) << source;
    end
    return check.truth_table[index];
  endfunction

  // Predict the enable of a captured bit's clock gates from the loaded chains
  function automatic logic predict_enable(capture_check_t check);
    int index;
    logic source_bit;
    index = 0;
    for (int source = 0; source < check.enable_sources; source++) begin
      source_bit = chain_model[check.enable_chain[source]][check.enable_position[source]];
      if (source_bit === 1'bx) begin
        return 1'bx;
      end
      index |= int'(source_bit) << source;
    end
    return check.enable_table[index];
  endfunction

  // Classify a shift period from the scan_en samples
  // The clock control loads scan_en on the group 3 edge, so a period acts on the
  // sample taken one period earlier, and a capture needs two low samples in a row.
  function automatic period_kind_t kind_of_period(int number);
    logic last;
    logic earlier;
    if (number == 0) begin
      return GAP;
    end
    last = sampled_scan_en[number - 1];
    earlier = (number >= 2) ? sampled_scan_en[number - 2] : 1'b0;
    if (last) begin
      return SHIFT;
    end
    return earlier ? GAP : CAPTURE;
  endfunction

  // Drive the tester side
  initial begin
    shift_before_capture = 0;
    last_period = 0;
    capture_changes = 0;
    #1;
    shift_before_capture = longest + margin + 1;
    last_period = 2 * (longest + margin) + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        chain_model[chain].push_back(1'bx);
        chain_captured[chain].push_back(1'b0);
      end
    end
    $display("scan: %0d chains, longest %0d, %0d periods, seed %0d", CHAINS, longest, last_period, seed);

    // Reset with the pins, which bypass the synchronizers in test mode
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    previous_out = scan_out;
    driven_in = '0;
    edge_index = 0;
    period = 0;

    while (period <= last_period) begin
      @(negedge clk);
      edge_index++;
      period = edge_index / 4;
      kind = kind_of_period(period);

      // Check the stagger
      // A chain output moves only on its own group's edge, or on the capture edge.
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic own_edge;
        logic capture_edge;
        if (scan_out[chain] === previous_out[chain]) begin
          continue;
        end
        own_edge = kind == SHIFT && edge_index % 4 == chain / CHAINS_PER_GROUP;
        capture_edge = kind == CAPTURE && edge_index % 4 == 0;
        if (capture_edge) begin
          capture_changes++;
        end
        if (!own_edge && !capture_edge) begin
          misplaced[chain]++;
          if (misplaced[chain] <= 3) begin
            $error("scan: chain %0d output moved on edge %0d of period %0d (%s), group %0d pulses on edge %0d",
                   chain, edge_index % 4, period, kind.name(), chain / CHAINS_PER_GROUP, chain / CHAINS_PER_GROUP);
          end
        end
      end
      previous_out = scan_out;

      if (edge_index % 4 != 3) begin
        continue;
      end

      // Update the chain model for this period
      sampled_scan_en.push_back(scan_en);
      if (kind == CAPTURE) begin
        capture_period = period;
        foreach (capture_checks[number]) begin
          captured_value[number] = predict(capture_checks[number]);
          if (capture_checks[number].enable_sources >= 0) begin
            case (predict_enable(capture_checks[number]))
              1'b0: gated_low++;
              1'b1: gated_high++;
              default: ;
            endcase
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (kind == SHIFT) begin
          chain_model[chain].push_front(driven_in[chain]);
          void'(chain_model[chain].pop_back());
          chain_captured[chain].push_front(1'b0);
          void'(chain_captured[chain].pop_back());
        end else if (kind == CAPTURE) begin
          for (int position = 0; position < chain_length[chain]; position++) begin
            chain_model[chain][position] = 1'bx;
          end
        end
      end
      if (kind == CAPTURE) begin
        foreach (capture_checks[number]) begin
          chain_model[capture_checks[number].chain][capture_checks[number].position] = captured_value[number];
          chain_captured[capture_checks[number].chain][capture_checks[number].position] = 1'b1;
        end
      end

      // Compare every chain output with its model
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        expected = chain_model[chain][chain_length[chain] - 1];
        if (expected !== 1'bx && chain_captured[chain][chain_length[chain] - 1]) begin
          captured_compared[chain]++;
          if (scan_out[chain] !== expected) begin
            captured_mismatches[chain]++;
            if (captured_mismatches[chain] <= 3) begin
              $error("scan: chain %0d period %0d: captured bit at position %0d is %b, expected %b", chain, period,
                     chain_length[chain] - 1 - (period - capture_period), scan_out[chain], expected);
            end
          end
        end else if (expected !== 1'bx) begin
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $error("scan: chain %0d period %0d: scan_out %b, expected %b", chain, period, scan_out[chain], expected);
            end
          end
        end
      end

      // Drive the next bits and the next scan_en
      driven_in = $urandom();
      scan_in = driven_in;
      scan_en = !(period == shift_before_capture || period == shift_before_capture + 1);
      if (kind == CAPTURE) begin
        $display("scan: period %0d capture, %0d chain outputs moved, %0d captured bits predicted", period,
                 capture_changes, capture_checks.size());
      end else if (period % 500 == 0) begin
        $display("scan: period %0d of %0d, %0d bits compared", period, last_period, compared.sum());
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic flushed;
      flushed = compared[chain] >= 2 * margin;
      $display("scan: chain %0d group %0d length %0d: %0d compared, %0d mismatched, %0d misplaced, %0d captured, %0d mismatched%s",
               chain, chain / CHAINS_PER_GROUP, chain_length[chain], compared[chain], mismatches[chain],
               misplaced[chain], captured_compared[chain], captured_mismatches[chain], flushed ? "" : ", not flushed");
      if (mismatches[chain] != 0 || misplaced[chain] != 0 || !flushed || captured_mismatches[chain] != 0) begin
        failed_chains++;
      end
    end
    $display("chains: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $display("capture: %0d bits compared, %0d mismatched", captured_compared.sum(), captured_mismatches.sum());
    $display("gated: %0d captures with the enable low, %0d with it high", gated_low, gated_high);
    if (captured_compared.sum() != capture_checks.size()) begin
      $error("scan: %0d of %0d predicted captured bits reached scan_out", captured_compared.sum(), capture_checks.size());
    end
    if (failed_chains != 0) begin
      $error("scan: %0d of %0d chains failed", failed_chains, CHAINS);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(CLK_PERIOD * 4 * (2 * MAX_LENGTH + 1000));
    $fatal(1, "scan: watchdog expired");
  end

endmodule
