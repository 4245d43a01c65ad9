// ============================================================================
// cfg_sync.sv : region configuration crossing from pclk to clk
// ============================================================================

module cfg_sync (
    // Register side
    input  logic        pclk,
    input  logic        prst_n,
    input  logic        start,
    input  logic [9:0]  reg_block_first,
    input  logic [6:0]  reg_block_count_m1,
    input  logic [26:0] reg_spare_budget,
    input  logic [3:0]  reg_retire_budget,
    input  logic [23:0] reg_node_limit,
    output logic        busy,

    // Core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        region_end,
    input  logic        status_loaded,
    input  logic        status_delivered,
    output logic        region_start,
    output logic        region_done,
    output logic [9:0]  block_first,
    output logic [6:0]  block_count_m1,
    output logic [26:0] spare_budget,
    output logic [3:0]  retire_budget,
    output logic [23:0] node_limit
);

    localparam logic [2:0] IDLE    = 3'd0;
    localparam logic [2:0] RUN     = 3'd1;
    localparam logic [2:0] FLUSH   = 3'd2;
    localparam logic [2:0] DELIVER = 3'd3;
    localparam logic [2:0] RELEASE = 3'd4;

    logic [71:0] holding;
    logic        req;
    logic        ack;
    logic        req_sync;
    logic        ack_sync;
    logic        load;
    logic        take;
    logic [2:0]  state;
    logic [1:0]  awake;

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------

    // The ack synchronizer has no reset, so BUSY still shows a running
    // region at the first access after a presetn-only reset.
    sync_2ff u_ack_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (ack),
        .q     (ack_sync)
    );

    assign busy = req | ack_sync;
    assign load = start & ~busy;

    always_ff @(posedge pclk) begin
        if (load) begin
            holding <= {reg_node_limit, reg_retire_budget, reg_spare_budget, reg_block_count_m1, reg_block_first};
        end
    end

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            req <= 1'b0;
        end else if (load) begin
            req <= 1'b1;
        end else if (ack_sync) begin
            req <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    // The req synchronizer and ack have no core reset, so a request that
    // the core took before rst_n stays acknowledged until the register side
    // drops it, and the core never takes it a second time.
    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (req),
        .q     (req_sync)
    );

    // A request waiting through rst_n is taken at the third edge after release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awake <= 2'b00;
        end else begin
            awake <= {awake[0], 1'b1};
        end
    end

    assign take = awake[1] & (state == IDLE) & req_sync & ~ack;

    always_ff @(posedge clk) begin
        if (take) begin
            {node_limit, retire_budget, spare_budget, block_count_m1, block_first} <= holding;
        end
    end

    // Ack stays up after the region ends until a status snapshot loaded
    // after the end has reached the register side.
    always_ff @(posedge clk) begin
        if (take) begin
            ack <= 1'b1;
        end else if (~req_sync & ((state == IDLE) | (state == RELEASE))) begin
            ack <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            region_start <= 1'b0;
            region_done  <= 1'b0;
        end else begin
            region_start <= take;
            case (state)
                IDLE: begin
                    if (take) begin
                        state       <= RUN;
                        region_done <= 1'b0;
                    end
                end
                RUN: begin
                    if (region_end) begin
                        state       <= FLUSH;
                        region_done <= 1'b1;
                    end
                end
                FLUSH: begin
                    if (status_loaded) begin
                        state <= DELIVER;
                    end
                end
                DELIVER: begin
                    if (status_delivered) begin
                        state <= RELEASE;
                    end
                end
                RELEASE: begin
                    if (~req_sync) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
