// ============================================================================
// apb_regs.sv : APB register file for configuration and status
// ============================================================================

module apb_regs (
    input  logic        pclk,
    input  logic        rst_n,

    // APB
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Configuration
    output logic [9:0]  block_first,
    output logic [6:0]  block_count_m1,
    output logic [26:0] spare_budget,
    output logic [3:0]  retire_budget,
    output logic [23:0] node_limit,
    output logic        start,
    input  logic        busy,

    // Status snapshot
    input  logic        status_done,
    input  logic        status_stream_error,
    input  logic        status_error_kind,
    input  logic [15:0] status_verdict,
    input  logic [95:0] status_nodes,
    input  logic [87:0] status_list
);

    localparam logic [31:0] ID_VALUE = 32'h494A_0100;

    localparam logic [9:0] ID         = 10'h000;
    localparam logic [9:0] CTRL       = 10'h001;
    localparam logic [9:0] REGION     = 10'h002;
    localparam logic [9:0] SPARES     = 10'h003;
    localparam logic [9:0] RETIRES    = 10'h004;
    localparam logic [9:0] NODE_LIMIT = 10'h005;
    localparam logic [9:0] ECC        = 10'h006;
    localparam logic [9:0] STATUS     = 10'h008;
    localparam logic [9:0] VERDICT    = 10'h009;
    localparam logic [9:0] NODES_P0   = 10'h00C;
    localparam logic [9:0] LIST_P0    = 10'h010;

    logic [9:0]  index;
    logic        capture;
    logic        commit;
    logic        mapped;
    logic        read_only;
    logic        start_request;
    logic [31:0] read_value;
    logic [26:0] spares_clamped;

    logic        write_start;
    logic        write_region;
    logic        write_spares;
    logic        write_retires;
    logic        write_node_limit;

    // ------------------------------------------------------------------------
    // Transfer phases
    // ------------------------------------------------------------------------

    // The setup phase is registered: read data, error and write decode are
    // taken at its end, so prdata, pready and pslverr leave from flops and
    // the access phase needs no wait state. An access whose setup fell in
    // reset is captured in its first access cycle and gets one wait state.
    assign index   = paddr[11:2];
    assign capture = psel & (~pready | ~penable);
    assign commit  = psel & penable & pready;

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            pready <= 1'b0;
        end else begin
            pready <= capture;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    always_comb begin
        read_value = 32'd0;
        mapped     = 1'b1;
        read_only  = 1'b0;
        case (index)
            ID: begin
                read_value = ID_VALUE;
                read_only  = 1'b1;
            end
            CTRL: begin
                read_value = 32'd0;
            end
            REGION: begin
                read_value = {9'd0, block_count_m1, 6'd0, block_first};
            end
            SPARES: begin
                read_value = {5'd0, spare_budget};
            end
            RETIRES: begin
                read_value = {28'd0, retire_budget};
            end
            NODE_LIMIT: begin
                read_value = {8'd0, node_limit};
            end
            ECC: begin
                read_value = 32'd0;
            end
            STATUS: begin
                read_value = {28'd0, status_error_kind, status_stream_error, status_done & ~busy, busy};
                read_only  = 1'b1;
            end
            VERDICT: begin
                read_value = {16'd0, status_verdict};
                read_only  = 1'b1;
            end
            NODES_P0, NODES_P0 + 10'd1, NODES_P0 + 10'd2, NODES_P0 + 10'd3: begin
                read_value = {8'd0, status_nodes[index[1:0]*24 +: 24]};
                read_only  = 1'b1;
            end
            LIST_P0, LIST_P0 + 10'd1, LIST_P0 + 10'd2, LIST_P0 + 10'd3: begin
                read_value = {status_list[index[1:0]*22 + 21],
                              4'd0,
                              status_list[index[1:0]*22 + 10 +: 11],
                              6'd0,
                              status_list[index[1:0]*22 +: 10]};
                read_only  = 1'b1;
            end
            default: begin
                mapped = 1'b0;
            end
        endcase
    end

    assign start_request = pwrite & (index == CTRL) & pwdata[0];

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            prdata           <= 32'd0;
            pslverr          <= 1'b0;
            write_start      <= 1'b0;
            write_region     <= 1'b0;
            write_spares     <= 1'b0;
            write_retires    <= 1'b0;
            write_node_limit <= 1'b0;
        end else if (capture) begin
            prdata           <= pwrite ? 32'd0 : read_value;
            pslverr          <= ~mapped | (pwrite & read_only) | (start_request & busy);
            write_start      <= start_request & ~busy;
            write_region     <= pwrite & (index == REGION);
            write_spares     <= pwrite & (index == SPARES);
            write_retires    <= pwrite & (index == RETIRES);
            write_node_limit <= pwrite & (index == NODE_LIMIT);
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    // pwdata is stable through the access phase, so it is written from the
    // port at the end of that phase.
    for (genvar r = 0; r < 9; r++) begin : g_clamp
        assign spares_clamped[3*r +: 3] = (pwdata[3*r+2] & (pwdata[3*r+1] | pwdata[3*r])) ? 3'd4 : pwdata[3*r +: 3];
    end

    always_ff @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            block_first    <= 10'd0;
            block_count_m1 <= 7'd127;
            spare_budget   <= {9{3'd4}};
            retire_budget  <= 4'd15;
            node_limit     <= 24'hFF_FFFF;
        end else if (commit) begin
            if (write_region) begin
                block_first    <= pwdata[9:0];
                block_count_m1 <= pwdata[22:16];
            end
            if (write_spares) begin
                spare_budget <= spares_clamped;
            end
            if (write_retires) begin
                retire_budget <= pwdata[3:0];
            end
            if (write_node_limit) begin
                node_limit <= pwdata[23:0];
            end
        end
    end

    // BUSY was clear at the setup edge and nothing else can set it before
    // this edge, so the start decision taken there still holds.
    assign start = commit & write_start;

endmodule
