// ============================================================================
// top_smoke_lanes3_tb.sv : smoke test top with three solvers
// ============================================================================

module top_smoke_lanes3_tb;

    top_smoke_tb #(
        .LANES (3)
    ) u_bench ();

endmodule
