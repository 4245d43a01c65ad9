// ============================================================================
// lane_solver_stack.sv : decision stack and deepest open level
// ============================================================================

module lane_solver_stack (
    input  logic        clk,
    input  logic        rst_n,

    // Control
    input  logic        start,
    input  logic        push,
    input  logic        push_open,
    input  logic [6:0]  push_rel,
    input  logic [9:0]  push_next_index,
    input  logic        backtrack,

    // Search state
    output logic [5:0]  next_level,
    output logic [5:0]  open_level,
    output logic        has_open,
    output logic [6:0]  open_rel,
    output logic [9:0]  restart_index
);

    localparam int LEVELS = 51;

    logic [LEVELS:1]       open_flags;
    logic [LEVELS:1][6:0]  level_rel;
    logic [LEVELS:1][9:0]  level_next_index;

    // ------------------------------------------------------------------------
    // Level decode
    // ------------------------------------------------------------------------

    logic [LEVELS:1] write_select;
    logic [LEVELS:1] open_select;

    always_comb begin
        for (int level = 1; level <= LEVELS; level++) begin
            write_select[level] = (next_level == 6'(level));
            open_select[level]  = (open_level == 6'(level));
        end
    end

    // ------------------------------------------------------------------------
    // Stack levels
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_flags <= '0;
        end else if (start) begin
            open_flags <= '0;
        end else if (push) begin
            open_flags <= open_flags | (write_select & {LEVELS{push_open}});
        end else if (backtrack) begin
            open_flags <= open_flags & ~open_select;
        end
    end

    always_ff @(posedge clk) begin
        for (int level = 1; level <= LEVELS; level++) begin
            if (push & write_select[level]) begin
                level_rel[level]        <= push_rel;
                level_next_index[level] <= push_next_index;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Depth and deepest open level
    // ------------------------------------------------------------------------

    logic [5:0] lower_open_level;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_level <= 6'd1;
            open_level <= '0;
        end else if (start) begin
            next_level <= 6'd1;
            open_level <= '0;
        end else if (push) begin
            next_level <= next_level + 6'd1;
            if (push_open) begin
                open_level <= next_level;
            end
        end else if (backtrack) begin
            next_level <= open_level + 6'd1;
            open_level <= lower_open_level;
        end
    end

    assign has_open = (open_level != 6'd0);

    // Highest open level below the current one, found from the OR of each
    // aligned block so that every result bit costs one more mux level only.
    logic [63:0]      remaining;
    logic [5:0][63:0] block_any;

    assign remaining = {12'd0, open_flags & ~open_select, 1'b0};

    always_comb begin
        block_any    = '0;
        block_any[0] = remaining;
        for (int size = 1; size < 6; size++) begin
            for (int block = 0; block < (64 >> size); block++) begin
                block_any[size][block] = block_any[size-1][2*block] | block_any[size-1][2*block+1];
            end
        end
        lower_open_level = '0;
        for (int size = 5; size >= 0; size--) begin
            lower_open_level[size] = block_any[size][(lower_open_level >> size) | 6'd1];
        end
    end

    // ------------------------------------------------------------------------
    // Entry of the deepest open level
    // ------------------------------------------------------------------------

    always_comb begin
        open_rel      = '0;
        restart_index = '0;
        for (int level = 1; level <= LEVELS; level++) begin
            open_rel      = open_rel | (level_rel[level] & {7{open_select[level]}});
            restart_index = restart_index | (level_next_index[level] & {10{open_select[level]}});
        end
    end

endmodule
