// Clock gate wrapper

module clock_gate #(
    parameter bit TEST_ENABLE = 1
) (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    if (TEST_ENABLE) begin : g_cell
        sg13g2_slgcp_1 u_cell (
            .CLK (clk),
            .GATE(enable),
            .SCE (test_enable),
            .GCLK(gated_clk)
        );
    end else begin : g_cell
        // Group gates are driven from test control, so they take no test enable.
        logic unused_test_enable;
        assign unused_test_enable = test_enable;

        sg13g2_lgcp_1 u_cell (
            .CLK (clk),
            .GATE(enable),
            .GCLK(gated_clk)
        );
    end

endmodule
