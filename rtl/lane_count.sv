// ============================================================================
// lane_count.sv : failing-block counts and must-spare marks
// ============================================================================

module lane_count (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         region_clear,
    input  logic [26:0]  spare_budget,

    // Counted beat
    input  logic         beat_valid,
    input  logic [31:0]  beat_fails,
    input  logic [6:0]   beat_word,
    input  logic [6:0]   beat_rel,

    // Block table entry
    input  logic         table_valid,
    input  logic         table_flag,
    input  logic [6:0]   table_rel,

    // Count SRAM
    output logic         read_en,
    output logic [8:0]   read_addr,
    input  logic [31:0]  read_data,
    output logic         write_en,
    output logic [8:0]   write_addr,
    output logic [31:0]  write_data,

    // Fails to the list writer
    output logic         slot_valid,
    output logic         slot_listed,
    output logic         slot_last,
    output logic         slot_group_end,
    output logic [7:0]   slot_column,
    output logic [3:0]   slot_repair_group,
    output logic [6:0]   slot_rel,

    // Marks
    output logic [35:0]  mark_valid,
    output logic [287:0] mark_column,
    output logic         mark_fail,

    output logic         busy
);

    localparam logic [8:0] TABLE_BASE = 9'd288;

    // Age of a beat: count reads are issued at 0 to 3, counts updated at
    // 3 to 6 and fails picked at 7 to 10, one per cycle.
    logic [10:1] beat_age;
    logic [10:0] age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_age <= 10'd0;
        end else begin
            beat_age <= age[9:0];
        end
    end

    assign age = {beat_age, beat_valid};

    // ------------------------------------------------------------------------
    // Count reads (port 1)
    // ------------------------------------------------------------------------

    logic       first_block;
    logic [7:0] issue_fails;
    logic [1:0] issue_slot;

    assign first_block = (beat_rel == 7'd0);

    always_comb begin
        issue_fails = 8'd0;
        issue_slot  = 2'd0;
        for (int q = 0; q < 4; q++) begin
            if (age[q]) begin
                issue_fails = beat_fails[8*q +: 8];
                issue_slot  = 2'(q);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
        end else begin
            read_en <= (|age[3:0]) & ~first_block & (|issue_fails);
        end
    end

    always_ff @(posedge clk) begin
        read_addr <= {beat_word, issue_slot};
    end

    // ------------------------------------------------------------------------
    // Count write-back (port 0)
    // ------------------------------------------------------------------------

    // Consecutive beats of a plane carry consecutive words and so disjoint
    // count words, and a count word comes back only 72 beats later, long
    // after its write-back, so no read can miss a pending write.
    logic [31:0] update_fails;
    logic [6:0]  update_word;
    logic [6:0]  update_rel;
    logic        update_first;

    always_ff @(posedge clk) begin
        if (age[2]) begin
            update_fails <= beat_fails;
            update_word  <= beat_word;
            update_rel   <= beat_rel;
            update_first <= first_block;
        end
    end

    logic        update_active;
    logic [7:0]  update_byte;
    logic [1:0]  update_slot;
    logic [31:0] new_counts;
    logic [7:0]  saturated;
    logic        count_write;

    assign update_active = |age[6:3];

    always_comb begin
        update_byte = 8'd0;
        update_slot = 2'd0;
        for (int q = 0; q < 4; q++) begin
            if (age[3+q]) begin
                update_byte = update_fails[8*q +: 8];
                update_slot = 2'(q);
            end
        end
    end

    // Saturating increments
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            saturated[j] = ~update_first & update_byte[j] & (read_data[4*j +: 4] == 4'hF);
            if (update_first) begin
                new_counts[4*j +: 4] = {3'd0, update_byte[j]};
            end else if (update_byte[j] & ~saturated[j]) begin
                new_counts[4*j +: 4] = read_data[4*j +: 4] + 4'd1;
            end else begin
                new_counts[4*j +: 4] = read_data[4*j +: 4];
            end
        end
    end

    // Block 0 writes all four count words of every beat, flagged or not, so
    // no count of a region depends on the SRAM's earlier contents.
    assign count_write = update_active & (update_first | (|update_byte));

    // Block table entry waits for a slot without a count write
    logic       table_pending;
    logic       table_pending_flag;
    logic [6:0] table_pending_rel;
    logic       table_write;

    assign table_write = table_pending & ~count_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
        end else if (table_valid) begin
            table_pending <= 1'b1;
        end else if (table_write) begin
            table_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (table_valid) begin
            table_pending_flag <= table_flag;
            table_pending_rel  <= table_rel;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_en <= 1'b0;
        end else begin
            write_en <= count_write | table_write;
        end
    end

    always_ff @(posedge clk) begin
        if (count_write) begin
            write_addr <= {update_word, update_slot};
            write_data <= new_counts;
        end else begin
            write_addr <= TABLE_BASE + {2'd0, table_pending_rel};
            write_data <= {31'd0, table_pending_flag};
        end
    end

    // ------------------------------------------------------------------------
    // Fail extraction
    // ------------------------------------------------------------------------

    logic [23:0] saturated_low;

    always_ff @(posedge clk) begin
        if (|age[5:3]) begin
            saturated_low <= {saturated, saturated_low[23:8]};
        end
    end

    logic [31:0] pick_remaining;
    logic [31:0] pick_saturated;
    logic [6:0]  pick_rel;
    logic [3:0]  pick_repair_group;
    logic [2:0]  pick_word_low;
    logic        pick_active;
    logic [31:0] pick_lowest;
    logic [4:0]  pick_index;
    logic        pick_fail;
    logic        pick_hit_saturated;

    assign pick_active = |age[10:7];

    // Lowest remaining fail first
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            pick_lowest[i] = pick_remaining[i] & ~(|(pick_remaining & ((32'd1 << i) - 32'd1)));
        end
    end

    always_comb begin
        pick_index = 5'd0;
        for (int i = 0; i < 32; i++) begin
            pick_index = pick_index | ({5{pick_lowest[i]}} & 5'(i));
        end
    end

    assign pick_fail          = |pick_remaining;
    assign pick_hit_saturated = |(pick_lowest & pick_saturated);

    // A new beat's load takes priority over the last pick of the previous one
    always_ff @(posedge clk) begin
        if (age[6]) begin
            pick_remaining    <= update_fails;
            pick_saturated    <= {saturated, saturated_low};
            pick_rel          <= update_rel;
            pick_repair_group <= update_word[6:3];
            pick_word_low     <= update_word[2:0];
        end else if (pick_active) begin
            pick_remaining <= pick_remaining & ~pick_lowest;
        end
    end

    // ------------------------------------------------------------------------
    // Marking
    // ------------------------------------------------------------------------

    logic       check_valid;
    logic       check_fail;
    logic       check_saturated;
    logic       check_last;
    logic       check_group_end;
    logic [7:0] check_column;
    logic [3:0] check_repair_group;
    logic [6:0] check_rel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= pick_active;
        end
    end

    always_ff @(posedge clk) begin
        check_fail         <= pick_fail;
        check_saturated    <= pick_hit_saturated;
        check_last         <= age[10];
        check_group_end    <= (pick_word_low == 3'd7);
        check_column       <= {pick_word_low, pick_index};
        check_repair_group <= pick_repair_group;
        check_rel          <= pick_rel;
    end

    logic [63:0]    marks_table;
    logic [511:0]   columns_table;
    logic [47:0]    budget_table;
    logic [3:0]     group_marks;
    logic [31:0]    group_columns;
    logic [2:0]     group_budget;
    logic [3:0]     column_match;
    logic           already_marked;
    logic [2:0]     mark_count;
    logic           group_full;
    logic           new_mark;
    logic           store_mark;
    logic [5:0]     store_slot;
    logic           listed;

    // Tables padded to 16 RGs so that every index reads a defined value
    assign marks_table   = {28'd0, mark_valid};
    assign columns_table = {224'd0, mark_column};
    assign budget_table  = {21'd0, spare_budget};
    assign group_marks   = marks_table[4*check_repair_group +: 4];
    assign group_columns = columns_table[32*check_repair_group +: 32];
    assign group_budget  = budget_table[3*check_repair_group +: 3];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            column_match[k] = group_marks[k] & (group_columns[8*k +: 8] == check_column);
        end
    end

    assign already_marked = |column_match;

    // Marks fill the lowest free slot, so the valid slots are a prefix
    always_comb begin
        if (group_marks[3]) begin
            mark_count = 3'd4;
        end else if (group_marks[2]) begin
            mark_count = 3'd3;
        end else if (group_marks[1]) begin
            mark_count = 3'd2;
        end else if (group_marks[0]) begin
            mark_count = 3'd1;
        end else begin
            mark_count = 3'd0;
        end
    end

    assign group_full = (mark_count >= group_budget);
    assign new_mark   = check_valid & check_fail & check_saturated & ~already_marked;
    assign store_mark = new_mark & ~group_full;
    assign store_slot = {check_repair_group, mark_count[1:0]};
    assign listed     = check_fail & ~already_marked & ~store_mark;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_valid <= 36'd0;
            mark_fail  <= 1'b0;
        end else if (region_clear) begin
            mark_valid <= 36'd0;
            mark_fail  <= 1'b0;
        end else begin
            if (store_mark) begin
                mark_valid[store_slot] <= 1'b1;
            end
            if (new_mark & group_full) begin
                mark_fail <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 36; s++) begin
            if (store_mark && (store_slot == 6'(s))) begin
                mark_column[8*s +: 8] <= check_column;
            end
        end
    end

    // ------------------------------------------------------------------------
    // To the list writer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= check_valid;
        end
    end

    always_ff @(posedge clk) begin
        slot_listed       <= listed;
        slot_last         <= check_last;
        slot_group_end    <= check_group_end;
        slot_column       <= check_column;
        slot_repair_group <= check_repair_group;
        slot_rel          <= check_rel;
    end

    assign busy = (|beat_age) | check_valid | slot_valid | table_pending | write_en | read_en;

endmodule
