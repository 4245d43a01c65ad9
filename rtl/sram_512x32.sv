// ============================================================================
// sram_512x32.sv : 512x32 two-port SRAM with read capture
// ============================================================================

module sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,

    // Port 0: read or write
    input  logic        p0_en,
    input  logic        p0_we,
    input  logic [3:0]  p0_wmask,
    input  logic [8:0]  p0_addr,
    input  logic [31:0] p0_wdata,
    output logic [31:0] p0_rdata,

    // Port 1: read only
    input  logic        p1_en,
    input  logic [8:0]  p1_addr,
    output logic [31:0] p1_rdata
);

    logic [31:0] dout0;
    logic [31:0] dout1;
    logic        p0_read_pending;
    logic        p1_read_pending;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (dout0),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (dout1)
    );

    // Read data comes after the falling edge, so these registers
    // have half a cycle and are placed at the macro's pins.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_read_pending <= 1'b0;
            p1_read_pending <= 1'b0;
        end else begin
            p0_read_pending <= p0_en & ~p0_we;
            p1_read_pending <= p1_en;
        end
    end

    always_ff @(posedge clk) begin
        if (p0_read_pending) begin
            p0_rdata <= dout0;
        end
        if (p1_read_pending) begin
            p1_rdata <= dout1;
        end
    end

endmodule
