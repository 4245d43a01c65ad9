// ============================================================================
// reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;

    // Asserted at once, released after two edges
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan shift keeps every reset inactive
    assign rst_n = stage2 | test_mode;

endmodule
