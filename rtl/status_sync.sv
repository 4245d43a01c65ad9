// ============================================================================
// status_sync.sv : status snapshot crossing from clk to pclk
// ============================================================================

module status_sync #(
    parameter int WIDTH = 203
) (
    // Core side
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] status_in,
    output logic             loaded,
    output logic             delivered,

    // Register side
    input  logic             pclk,
    input  logic             prst_n,
    output logic [WIDTH-1:0] status_out
);

    logic [WIDTH-1:0] holding;
    logic             armed;
    logic             req;
    logic             ack;
    logic             req_sync;
    logic             ack_sync;
    logic             capture;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    sync_2ff u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ack),
        .q     (ack_sync)
    );

    // No load during reset or in the cycle after it. A reset drops req at
    // once, and the register side may still be capturing on the old req,
    // so the holding register must stay put until that side has seen the
    // drop, which the minimum reset length guarantees.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            armed <= 1'b1;
        end
    end

    assign loaded    = armed & ~req & ~ack_sync;
    assign delivered = req & ack_sync;

    always_ff @(posedge clk) begin
        if (loaded) begin
            holding <= status_in;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req <= 1'b0;
        end else if (loaded) begin
            req <= 1'b1;
        end else if (delivered) begin
            req <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    sync_2ff u_req_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (req),
        .q     (req_sync)
    );

    assign capture = req_sync & ~ack;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            ack        <= 1'b0;
            status_out <= '0;
        end else begin
            if (capture) begin
                ack        <= 1'b1;
                status_out <= holding;
            end else if (~req_sync) begin
                ack <= 1'b0;
            end
        end
    end

endmodule
