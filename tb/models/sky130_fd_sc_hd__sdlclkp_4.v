// ============================================================================
// sky130_fd_sc_hd__sdlclkp_4.v : behavioural clock gate for simulation
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable_latched;

    // Transparent while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
