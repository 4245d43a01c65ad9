// ============================================================================
// lane_compressor.sv : per-RG fail budget and block flag
// ============================================================================

module lane_compressor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [26:0] spare_budget,

    // Registered beat
    input  logic        in_valid,
    input  logic [31:0] in_flags,
    input  logic [6:0]  in_word,
    input  logic [6:0]  in_rel,

    // Counted beat, held for four cycles
    output logic        counted_valid,
    output logic [31:0] counted_flags,
    output logic [6:0]  counted_word,
    output logic [6:0]  counted_rel,

    // Block table entry
    output logic        table_valid,
    output logic        table_flag,
    output logic [6:0]  table_rel,

    output logic        busy
);

    localparam logic [6:0] LAST_WORD = 7'd71;

    // ------------------------------------------------------------------------
    // Fail count of the beat
    // ------------------------------------------------------------------------

    logic [15:0][1:0] pair_sum;
    logic [7:0][2:0]  quad_sum;
    logic [3:0][3:0]  octet_sum;
    logic [1:0][4:0]  half_sum;
    logic [5:0]       flag_total;
    logic [2:0]       beat_fails;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            pair_sum[i] = {1'b0, in_flags[2*i]} + {1'b0, in_flags[2*i+1]};
        end
        for (int i = 0; i < 8; i++) begin
            quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
        end
        for (int i = 0; i < 4; i++) begin
            octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
        end
        for (int i = 0; i < 2; i++) begin
            half_sum[i] = {1'b0, octet_sum[2*i]} + {1'b0, octet_sum[2*i+1]};
        end
        flag_total = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
    end

    // Five stands for any count above the largest budget
    assign beat_fails = (flag_total > 6'd4) ? 3'd5 : flag_total[2:0];

    // ------------------------------------------------------------------------
    // Decision stage
    // ------------------------------------------------------------------------

    logic        decide_valid;
    logic [31:0] decide_flags;
    logic [6:0]  decide_word;
    logic [6:0]  decide_rel;
    logic [2:0]  decide_fails;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_valid <= 1'b0;
        end else begin
            decide_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            decide_flags <= in_flags;
            decide_word  <= in_word;
            decide_rel   <= in_rel;
            decide_fails <= beat_fails;
        end
    end

    logic [3:0]  repair_group;
    logic [47:0] budget_table;
    logic [2:0]  budget;
    logic       group_start;
    logic       block_start;
    logic       block_flagged;
    logic [2:0] group_fails;
    logic       flagged_before;
    logic [2:0] fails_before;
    logic [3:0] fails_total;
    logic       over_budget;
    logic       counted;
    logic       flagged_after;

    // Padded to 16 RGs so that every index reads a defined value
    assign budget_table   = {21'd0, spare_budget};
    assign repair_group   = decide_word[6:3];
    assign budget         = budget_table[3*repair_group +: 3];
    assign group_start    = (decide_word[2:0] == 3'd0);
    assign block_start    = (decide_word == 7'd0);
    assign flagged_before = block_flagged & ~block_start;
    assign fails_before   = group_start ? 3'd0 : group_fails;
    assign fails_total    = {1'b0, fails_before} + {1'b0, decide_fails};
    assign over_budget    = (fails_total > {1'b0, budget});
    assign counted        = ~flagged_before & ~over_budget;
    assign flagged_after  = flagged_before | over_budget;

    // Block and RG state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_flagged <= 1'b0;
            group_fails   <= 3'd0;
        end else if (decide_valid) begin
            block_flagged <= flagged_after;
            group_fails   <= counted ? fails_total[2:0] : fails_before;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counted_valid <= 1'b0;
            table_valid   <= 1'b0;
        end else begin
            counted_valid <= decide_valid;
            table_valid   <= decide_valid & (decide_word == LAST_WORD);
        end
    end

    always_ff @(posedge clk) begin
        if (decide_valid) begin
            counted_flags <= counted ? decide_flags : 32'd0;
            counted_word  <= decide_word;
            counted_rel   <= decide_rel;
            table_flag    <= flagged_after;
            table_rel     <= decide_rel;
        end
    end

    assign busy = decide_valid | counted_valid | table_valid;

endmodule
