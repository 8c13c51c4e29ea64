// Clock and reset control

module clock_control (
    input  logic       clk,
    input  logic       reg_clk,
    input  logic       rst_n,
    input  logic       reg_rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    output logic       scan_enable,
    output logic [3:0] group_clk,
    output logic       reg_side_clk,
    output logic       core_rst_n,
    output logic       reg_side_rst_n,
    output logic       both_rst_n
);

    logic [1:0] phase_q;
    logic [1:0] slot_phase;
    logic       scan_enable_load;
    logic       scan_enable_next;
    logic       scan_enable_q;
    logic       capture_next;
    logic [3:0] group_enable_next;
    logic [3:0] group_enable_q;
    logic [3:0] group_gate_enable;
    logic       reg_mux_clk;
    logic       both_reset_in_n;

    // Reset synchronizers
    reset_sync #(
        .CLOCKED_ASSERTION(1'b1)
    ) u_core_reset_sync (
        .clk      (clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    reset_sync u_reg_reset_sync (
        .clk      (reg_mux_clk),
        .rst_n_in (reg_rst_n),
        .test_mode(test_mode),
        .rst_n_out(reg_side_rst_n)
    );

    // The combined reset is asserted only while both pins are low.
    assign both_reset_in_n = rst_n | reg_rst_n;

    reset_sync u_both_reset_sync (
        .clk      (clk),
        .rst_n_in (both_reset_in_n),
        .test_mode(test_mode),
        .rst_n_out(both_rst_n)
    );

    // Phase counter
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase_q <= 2'd0;
        end else begin
            phase_q <= phase_q + 2'd1;
        end
    end

    // Sample scan_en on the edge that pulses group 3, so that every group of
    // the next period sees the same value and group 0 sees it first.
    assign scan_enable_load = (phase_q == 2'd2);
    assign scan_enable_next = scan_enable_load ? scan_en : scan_enable_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scan_enable_q <= 1'b0;
        end else begin
            scan_enable_q <= scan_enable_next;
        end
    end

    assign scan_enable = scan_enable_q & test_mode;

    // Decode group enables
    // An enable flop is loaded one edge before the pulse it opens, from the
    // next value of the scan_en register, so that every pulse sees the scan
    // enable that its enable was decoded from. Capture needs scan_en low at
    // two samples in a row, which keeps every gate closed for one whole
    // period after the last shift.
    assign slot_phase = phase_q + 2'd2;
    assign capture_next = scan_enable_load && !scan_en && !scan_enable_q;

    for (genvar group = 0; group < 4; group++) begin : g_group_enable
        assign group_enable_next[group] = (scan_enable_next && (slot_phase == 2'(group))) || capture_next;
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            group_enable_q <= 4'b0000;
        end else begin
            group_enable_q <= group_enable_next;
        end
    end

    // Open every gate in func, whatever the reset state, because the core
    // side of the register port must finish a taken request during rst_n.
    assign group_gate_enable = group_enable_q | {4{!test_mode}};

    // Group clock gates
    clock_gate #(.TEST_ENABLE(0)) u_group_gate_0 (
        .clk        (clk),
        .enable     (group_gate_enable[0]),
        .test_enable(1'b0),
        .gated_clk  (group_clk[0])
    );

    clock_gate #(.TEST_ENABLE(0)) u_group_gate_1 (
        .clk        (clk),
        .enable     (group_gate_enable[1]),
        .test_enable(1'b0),
        .gated_clk  (group_clk[1])
    );

    clock_gate #(.TEST_ENABLE(0)) u_group_gate_2 (
        .clk        (clk),
        .enable     (group_gate_enable[2]),
        .test_enable(1'b0),
        .gated_clk  (group_clk[2])
    );

    clock_gate #(.TEST_ENABLE(0)) u_group_gate_3 (
        .clk        (clk),
        .enable     (group_gate_enable[3]),
        .test_enable(1'b0),
        .gated_clk  (group_clk[3])
    );

    // Register-port clock
    clock_mux u_reg_clock_mux (
        .clk0   (reg_clk),
        .clk1   (clk),
        .select (test_mode),
        .clk_out(reg_mux_clk)
    );

    clock_gate #(.TEST_ENABLE(0)) u_reg_gate (
        .clk        (reg_mux_clk),
        .enable     (group_gate_enable[3]),
        .test_enable(1'b0),
        .gated_clk  (reg_side_clk)
    );

    // At most one group is opened per shift cycle.
    always @(posedge clk) begin
        if (test_mode && scan_enable_q) begin
            assert ((group_enable_q & (group_enable_q - 4'd1)) == 4'd0);
        end
    end

endmodule
