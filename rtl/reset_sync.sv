// Reset synchronizer

module reset_sync #(
    parameter bit CLOCKED_ASSERTION = 1'b0
) (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1_q;
    logic stage2_q;

    if (CLOCKED_ASSERTION) begin : g_clocked
        // Assert and release after two edges
        // The pin reaches only the first stage's D input, so that every flop
        // on this reset enters it at a clk edge.
        always_ff @(posedge clk) begin
            stage1_q <= rst_n_in;
            stage2_q <= stage1_q;
        end
    end else begin : g_asynchronous
        // Assert at once, release after two edges
        always_ff @(posedge clk or negedge rst_n_in) begin
            if (!rst_n_in) begin
                stage1_q <= 1'b0;
                stage2_q <= 1'b0;
            end else begin
                stage1_q <= 1'b1;
                stage2_q <= stage1_q;
            end
        end
    end

    // Pass the pin straight through in test modes so that the tester controls reset.
    assign rst_n_out = test_mode ? rst_n_in : stage2_q;

endmodule
