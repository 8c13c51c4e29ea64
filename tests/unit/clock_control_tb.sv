// Clock control testbench

`timescale 1ns / 1ps

module clock_control_tb;

    logic       clk = 1'b0;
    logic       reg_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       reg_rst_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic       scan_enable;
    logic [3:0] group_clk;
    logic       reg_side_clk;
    logic       core_rst_n;
    logic       reg_side_rst_n;
    logic       both_rst_n;

    int passed = 0;
    int failed = 0;

    clock_control u_dut (
        .clk           (clk),
        .reg_clk       (reg_clk),
        .rst_n         (rst_n),
        .reg_rst_n     (reg_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_enable   (scan_enable),
        .group_clk     (group_clk),
        .reg_side_clk  (reg_side_clk),
        .core_rst_n    (core_rst_n),
        .reg_side_rst_n(reg_side_rst_n),
        .both_rst_n    (both_rst_n)
    );

    always #3.875 clk = ~clk;
    always #20.0 reg_clk = ~reg_clk;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %0t ns: %s", $time, what);
        end
    endtask

    // Sample the pulses of one clk cycle, just after its rising edge
    task automatic next_cycle(output logic [3:0] groups, output logic reg_side, output logic enable);
        @(posedge clk);
        #1;
        groups   = group_clk;
        reg_side = reg_side_clk;
        enable   = scan_enable;
    endtask

    // Check the func clocks and the reset synchronizers
    task automatic test_func();
        logic [3:0] groups;
        logic       reg_side;
        logic       enable;
        int         release_cycles;

        $display("func: clocks run during reset");
        test_mode = 1'b0;
        scan_en   = 1'b1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        repeat (4) begin
            next_cycle(groups, reg_side, enable);
            check(groups == 4'b1111, "func: every group pulses while rst_n is asserted");
            check(!enable, "func: scan_enable stays low with scan_en high");
        end
        check(!core_rst_n && !reg_side_rst_n && !both_rst_n, "func: every reset asserted");

        $display("func: core reset released after two clk edges");
        @(negedge clk);
        rst_n = 1'b1;
        #0.1;
        check(!both_rst_n, "func: combined reset held while reg_rst_n is asserted");
        release_cycles = 0;
        while (!core_rst_n && release_cycles < 10) begin
            @(posedge clk);
            #0.1;
            release_cycles++;
        end
        check(release_cycles == 2, $sformatf("func: core reset released after %0d edges", release_cycles));
        check(both_rst_n, "func: combined reset released once rst_n is high");

        $display("func: register-port reset released after two reg_clk edges");
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        release_cycles = 0;
        while (!reg_side_rst_n && release_cycles < 10) begin
            @(posedge reg_clk);
            #0.1;
            release_cycles++;
        end
        check(release_cycles == 2, $sformatf("func: register-port reset released after %0d edges", release_cycles));

        $display("func: assertion is immediate");
        @(negedge clk);
        #1;
        rst_n = 1'b0;
        #0.1;
        check(!core_rst_n && both_rst_n, "func: core reset asserted at once, combined reset not");
        reg_rst_n = 1'b0;
        #0.1;
        check(!reg_side_rst_n && !both_rst_n, "func: register-port and combined resets asserted at once");

        $display("func: group and register-port clocks always on");
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        repeat (16) begin
            next_cycle(groups, reg_side, enable);
            check(groups == 4'b1111, "func: every group pulses every cycle");
            check(!enable, "func: scan_enable low");
        end
        repeat (4) begin
            @(posedge reg_clk);
            #0.5;
            check(reg_side_clk, "func: register-port clock follows reg_clk");
            @(negedge reg_clk);
            #0.5;
            check(!reg_side_clk, "func: register-port clock low with reg_clk");
        end
    endtask

    // Check the pin bypass of every reset in test mode
    task automatic test_reset_bypass();
        $display("test: resets bypass the synchronizers");
        test_mode = 1'b1;
        for (int pattern = 0; pattern < 4; pattern++) begin
            @(negedge clk);
            rst_n     = pattern[0];
            reg_rst_n = pattern[1];
            #0.5;
            check(core_rst_n == rst_n, $sformatf("test: core reset follows the pin, pattern %0d", pattern));
            check(reg_side_rst_n == reg_rst_n, $sformatf("test: register-port reset follows the pin, pattern %0d", pattern));
            check(both_rst_n == (rst_n | reg_rst_n), $sformatf("test: combined reset follows the pins, pattern %0d", pattern));
        end
    endtask

    // Check shift, the gap and capture, with scan_en falling in each phase
    task automatic test_scan(input int fall_offset);
        logic [3:0] groups;
        logic       reg_side;
        logic       enable;
        int         expected_group;
        int         last_shift_cycle;
        int         capture_cycle;
        int         cycle;

        $display("scan: shift, then capture with scan_en falling %0d cycles later", fall_offset);
        test_mode = 1'b1;
        scan_en   = 1'b1;
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;

        // Reach the first shift pulse
        cycle = 0;
        do begin
            next_cycle(groups, reg_side, enable);
            cycle++;
        end while (groups == 4'b0000 && cycle < 12);
        check(groups == 4'b0001, "scan: the first shift pulse is group 0");
        check(enable, "scan: scan_enable high at the first shift pulse");

        // Follow three periods of shift
        expected_group = 1;
        repeat (12) begin
            next_cycle(groups, reg_side, enable);
            check(groups == 4'(1 << expected_group), $sformatf("scan: shift pulses group %0d alone (saw %b)", expected_group, groups));
            check(reg_side == (expected_group == 3), "scan: register-port clock pulses with group 3");
            check(enable, "scan: scan_enable high in shift");
            expected_group = (expected_group + 1) % 4;
        end

        // Drop scan_en and find the last shift pulse and the capture
        repeat (fall_offset) next_cycle(groups, reg_side, enable);
        @(negedge clk);
        scan_en          = 1'b0;
        last_shift_cycle = -1;
        capture_cycle    = -1;
        for (cycle = 0; cycle < 16 && capture_cycle < 0; cycle++) begin
            next_cycle(groups, reg_side, enable);
            if (groups == 4'b1000 && enable === 1'b0) begin
                last_shift_cycle = cycle;
            end else if (groups == 4'b1111) begin
                capture_cycle = cycle;
                check(!enable, "scan: scan_enable low at capture");
                check(reg_side, "scan: register-port clock pulses at capture");
            end else if (groups != 4'b0000 && last_shift_cycle >= 0) begin
                check(1'b0, $sformatf("scan: no pulse between the last shift and capture (saw %b)", groups));
            end
        end
        check(last_shift_cycle >= 0, "scan: scan_enable falls on the edge of a group 3 pulse");
        check(capture_cycle - last_shift_cycle == 5, $sformatf("scan: capture %0d cycles after the last shift", capture_cycle - last_shift_cycle));

        // Return to shift
        @(negedge clk);
        scan_en = 1'b1;
        cycle   = 0;
        do begin
            next_cycle(groups, reg_side, enable);
            cycle++;
            check(groups != 4'b1111, "scan: a single capture while scan_en was low for one period");
        end while (groups == 4'b0000 && cycle < 12);
        check(groups == 4'b0001 && enable, "scan: shift resumes with group 0 and scan_enable high");
    endtask

    initial begin
        test_func();
        test_reset_bypass();
        for (int offset = 0; offset < 4; offset++) begin
            test_scan(offset);
        end
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("clock_control_tb failed");
        end
        $finish;
    end

endmodule
