// ============================================================================
// stand_ins.sv : formal stand-ins for the clock gate and SRAM
// ============================================================================

// The gate cell is a latch that the formal front end does not read. Its
// instances stay as boxes, and prepare_copy.py turns every register behind
// one into a register on the free clock that loads on the gate's enable or
// test enable.
(* blackbox *)
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);
endmodule

// The macro has only a behavioural model. prepare_copy.py removes each box,
// brings its read data in as free inputs and its other pins out as outputs.
(* blackbox *)
module sram_512x32 #(
    parameter bit P0_EXACT = 1'b1,
    parameter bit P1_USED  = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        p0_clk_en,
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [3:0]  p0_wmask,
    input  logic [8:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,
    input  logic        p1_en,
    input  logic [8:0]  p1_addr,
    output logic [31:0] p1_rdata
);
endmodule
