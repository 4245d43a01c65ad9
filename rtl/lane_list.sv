// ============================================================================
// lane_list.sv : pairs listed fails into list SRAM words
// ============================================================================

module lane_list (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        region_clear,

    // Fails from the count unit, one slot a cycle
    input  logic        slot_valid,
    input  logic        slot_listed,
    input  logic        slot_last,
    input  logic        slot_group_end,
    input  logic [7:0]  slot_column,
    input  logic [3:0]  slot_repair_group,
    input  logic [6:0]  slot_rel,

    // List SRAM writes
    output logic        write_en,
    output logic [8:0]  write_addr,
    output logic [31:0] write_data,

    // Status
    output logic [9:0]  list_words,
    output logic [10:0] list_entries,
    output logic        list_overflow,

    output logic        busy
);

    // ------------------------------------------------------------------------
    // Pairing
    // ------------------------------------------------------------------------

    // Every RG end flushes the held fail, so a held fail always belongs to
    // the block and RG of the current slot, and the word takes both from it.
    logic       held_valid;
    logic [7:0] held_column;
    logic       take;
    logic       flush;
    logic       write_pair;
    logic       write_new;
    logic       write_held;
    logic       hold_new;
    logic       emit;
    logic [7:0] entry_a;
    logic [7:0] entry_b;
    logic       list_full;

    assign take       = slot_valid & slot_listed;
    assign flush      = slot_valid & slot_last & slot_group_end;
    assign write_pair = take & held_valid;
    assign write_new  = take & ~held_valid & flush;
    assign write_held = ~take & held_valid & flush;
    assign hold_new   = take & ~held_valid & ~flush;
    assign emit       = write_pair | write_new | write_held;
    assign entry_a    = write_new ? slot_column : held_column;
    assign entry_b    = write_pair ? slot_column : 8'd0;
    assign list_full  = list_words[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (region_clear) begin
            held_valid <= 1'b0;
        end else if (hold_new) begin
            held_valid <= 1'b1;
        end else if (write_pair | write_held) begin
            held_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (hold_new) begin
            held_column <= slot_column;
        end
    end

    // ------------------------------------------------------------------------
    // Word write and counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en      <= 1'b0;
            list_words    <= 10'd0;
            list_entries  <= 11'd0;
            list_overflow <= 1'b0;
        end else if (region_clear) begin
            write_en      <= 1'b0;
            list_words    <= 10'd0;
            list_entries  <= 11'd0;
            list_overflow <= 1'b0;
        end else begin
            write_en <= emit & ~list_full;
            if (emit & ~list_full) begin
                list_words   <= list_words + 10'd1;
                list_entries <= list_entries + (write_pair ? 11'd2 : 11'd1);
            end
            if (emit & list_full) begin
                list_overflow <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        write_addr <= list_words[8:0];
        write_data <= {4'd0, write_pair, entry_b, entry_a, slot_repair_group, slot_rel};
    end

    assign busy = write_en;

endmodule
