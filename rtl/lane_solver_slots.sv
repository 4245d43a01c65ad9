// ============================================================================
// lane_solver_slots.sv : spare and retire slots with entry compare
// ============================================================================

module lane_solver_slots (
    input  logic         clk,
    input  logic         rst_n,

    // Budgets
    input  logic [26:0]  spare_budget,
    input  logic [3:0]   retire_budget,

    // Must-repair load
    input  logic         clear,
    input  logic         load,
    input  logic [5:0]   load_index,
    input  logic         load_valid,
    input  logic [7:0]   load_value,

    // Examined entry
    input  logic [8:0]   entry_group_write,
    input  logic [8:0]   entry_group_select,
    input  logic [7:0]   entry_col_compare,
    input  logic [6:0]   entry_rel_compare_low,
    input  logic [6:0]   entry_rel_compare_high,
    input  logic [7:0]   entry_col,
    input  logic [6:0]   entry_rel,

    // Search state
    input  logic [5:0]   next_level,
    input  logic [5:0]   open_level,
    input  logic [6:0]   open_rel,

    // Decision
    input  logic         take_spare,
    input  logic         take_retire,
    input  logic         backtrack,
    output logic         covered,
    output logic         spare_room,
    output logic         retire_room,

    // Result read port
    input  logic [5:0]   read_index,
    output logic         read_valid,
    output logic [11:0]  read_value
);

    localparam int GROUPS  = 9;
    localparam int SPARES  = 36;
    localparam int RETIRES = 15;

    logic [SPARES-1:0]        spare_valid;
    logic [SPARES-1:0][7:0]   spare_col;
    logic [SPARES-1:0][5:0]   spare_level;
    logic [RETIRES-1:0]       retire_valid;
    logic [RETIRES-1:0][6:0]  retire_rel;
    logic [RETIRES-1:0][5:0]  retire_level;

    // ------------------------------------------------------------------------
    // Room and lowest free slot
    // ------------------------------------------------------------------------

    logic [GROUPS-1:0] group_room;
    logic [SPARES-1:0] spare_pick;

    always_comb begin
        for (int group = 0; group < GROUPS; group++) begin
            group_room[group] = ({2'd0, spare_valid[4*group]}
                               + {2'd0, spare_valid[4*group+1]}
                               + {2'd0, spare_valid[4*group+2]}
                               + {2'd0, spare_valid[4*group+3]}) < spare_budget[3*group +: 3];
            spare_pick[4*group]   = ~spare_valid[4*group];
            spare_pick[4*group+1] = ~spare_valid[4*group+1] & spare_valid[4*group];
            spare_pick[4*group+2] = ~spare_valid[4*group+2] & (&spare_valid[4*group +: 2]);
            spare_pick[4*group+3] = ~spare_valid[4*group+3] & (&spare_valid[4*group +: 3]);
        end
    end

    assign spare_room = |(group_room & entry_group_write);

    // ------------------------------------------------------------------------
    // Load decode
    // ------------------------------------------------------------------------

    logic [SPARES-1:0]  spare_load;
    logic [RETIRES-1:0] retire_load;

    always_comb begin
        for (int slot = 0; slot < SPARES; slot++) begin
            spare_load[slot] = load & (load_index == 6'(slot));
        end
        for (int slot = 0; slot < RETIRES; slot++) begin
            retire_load[slot] = load & (load_index == 6'(SPARES + slot));
        end
    end

    // A backtrack refills the lowest retire slot that is free once the
    // slots of the unwound levels are released.
    logic [SPARES-1:0]  spare_unwound;
    logic [RETIRES-1:0] retire_unwound;
    logic [RETIRES-1:0] retire_kept;
    logic [RETIRES-1:0] retire_pick;
    logic [RETIRES-1:0] retire_refill;
    logic [3:0]         kept_count;

    always_comb begin
        for (int slot = 0; slot < SPARES; slot++) begin
            spare_unwound[slot] = spare_level[slot] >= open_level;
        end
        for (int slot = 0; slot < RETIRES; slot++) begin
            retire_unwound[slot] = retire_level[slot] >= open_level;
        end
        retire_kept = retire_valid & ~retire_unwound;
        kept_count  = '0;
        for (int slot = 0; slot < RETIRES; slot++) begin
            kept_count = kept_count + {3'd0, retire_kept[slot]};
        end
        for (int slot = 0; slot < RETIRES; slot++) begin
            retire_pick[slot]   = ~retire_valid[slot];
            retire_refill[slot] = ~retire_kept[slot];
            for (int lower = 0; lower < slot; lower++) begin
                retire_pick[slot]   = retire_pick[slot] & retire_valid[lower];
                retire_refill[slot] = retire_refill[slot] & retire_kept[lower];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry compare
    // ------------------------------------------------------------------------

    logic [3:0]         selected_valid;
    logic [3:0][7:0]    selected_col;
    logic [3:0]         spare_hit;
    logic [RETIRES-1:0] retire_hit;

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            selected_valid[way] = 1'b0;
            selected_col[way]   = '0;
            for (int group = 0; group < GROUPS; group++) begin
                selected_valid[way] = selected_valid[way] | (spare_valid[4*group+way] & entry_group_select[group]);
                selected_col[way]   = selected_col[way] | (spare_col[4*group+way] & {8{entry_group_select[group]}});
            end
            spare_hit[way] = selected_valid[way] & (selected_col[way] == entry_col_compare);
        end
        for (int slot = 0; slot < RETIRES; slot++) begin
            if (slot < 8) begin
                retire_hit[slot] = retire_valid[slot] & (retire_rel[slot] == entry_rel_compare_low);
            end else begin
                retire_hit[slot] = retire_valid[slot] & (retire_rel[slot] == entry_rel_compare_high);
            end
        end
    end

    assign covered = (|spare_hit) | (|retire_hit);

    // ------------------------------------------------------------------------
    // Spare slots
    // ------------------------------------------------------------------------

    logic [SPARES-1:0] spare_write;

    always_comb begin
        for (int slot = 0; slot < SPARES; slot++) begin
            spare_write[slot] = take_spare & entry_group_write[slot/4] & spare_pick[slot];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= '0;
        end else if (clear) begin
            spare_valid <= '0;
        end else if (load) begin
            spare_valid <= spare_valid | (spare_load & {SPARES{load_valid}});
        end else if (take_spare) begin
            spare_valid <= spare_valid | spare_write;
        end else if (backtrack) begin
            spare_valid <= spare_valid & ~spare_unwound;
        end
    end

    // Must-repair slots take level 0 through the shared level bus
    logic [5:0] spare_level_data;

    assign spare_level_data = next_level & {6{~load}};

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SPARES; slot++) begin
            if (spare_load[slot] | spare_write[slot]) begin
                spare_col[slot]   <= load ? load_value : entry_col;
                spare_level[slot] <= spare_level_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Retire slots
    // ------------------------------------------------------------------------

    logic [RETIRES-1:0] retire_write;
    logic [RETIRES-1:0] retire_back;

    assign retire_write = retire_pick & {RETIRES{take_retire}};
    assign retire_back  = retire_refill & {RETIRES{backtrack}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_valid <= '0;
        end else if (clear) begin
            retire_valid <= '0;
        end else if (load) begin
            retire_valid <= retire_valid | (retire_load & {RETIRES{load_valid}});
        end else if (take_retire) begin
            retire_valid <= retire_valid | retire_pick;
        end else if (backtrack) begin
            retire_valid <= retire_kept | retire_refill;
        end
    end

    // The count is kept in a register so that no sum lies before the
    // decision. It always equals the number of valid retire slots.
    logic [3:0] retire_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_count <= '0;
        end else if (clear) begin
            retire_count <= '0;
        end else if (load) begin
            retire_count <= retire_count + {3'd0, load_valid & (|retire_load)};
        end else if (take_retire) begin
            retire_count <= retire_count + 4'd1;
        end else if (backtrack) begin
            retire_count <= kept_count + 4'd1;
        end
    end

    assign retire_room = retire_count < retire_budget;

    logic [6:0] retire_rel_data;
    logic [5:0] retire_level_data;

    assign retire_rel_data   = backtrack ? open_rel : entry_rel;
    assign retire_level_data = backtrack ? open_level : (next_level & {6{~load}});

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < RETIRES; slot++) begin
            if (retire_load[slot] | retire_write[slot] | retire_back[slot]) begin
                retire_rel[slot]   <= load ? load_value[6:0] : retire_rel_data;
                retire_level[slot] <= retire_level_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result read port
    // ------------------------------------------------------------------------

    // Retire slots padded to 16 so that every index reads a defined value
    logic [5:0]        retire_index;
    logic [15:0]       retire_valid_padded;
    logic [15:0][6:0]  retire_rel_padded;

    assign retire_index        = read_index - 6'd36;
    assign retire_valid_padded = {1'b0, retire_valid};
    assign retire_rel_padded   = {7'd0, retire_rel};

    always_comb begin
        read_valid = 1'b0;
        read_value = '0;
        if (read_index < 6'd36) begin
            read_valid = spare_valid[read_index];
            read_value = {read_index[5:2], spare_col[read_index]};
        end else if (read_index < 6'd51) begin
            read_valid = retire_valid_padded[retire_index[3:0]];
            read_value = {5'd0, retire_rel_padded[retire_index[3:0]]};
        end
    end

endmodule
