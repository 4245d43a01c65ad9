// ============================================================================
// lane_solver_prefetch.sv : list prefetch and examined entry registers
// ============================================================================

module lane_solver_prefetch (
    input  logic        clk,
    input  logic        rst_n,

    // Job control
    input  logic        start,
    input  logic        searching,
    input  logic [9:0]  list_words,

    // Backtrack restart
    input  logic        backtrack,
    input  logic [9:0]  restart_index,

    // List SRAM read port
    output logic        list_rd_en,
    output logic [8:0]  list_rd_addr,
    input  logic [31:0] list_rd_data,

    // Examined entry
    output logic        entry_valid,
    output logic        entry_end,
    output logic [6:0]  entry_rel,
    output logic [7:0]  entry_col,
    output logic [9:0]  entry_next_index,
    output logic [8:0]  entry_group_write,
    output logic [8:0]  entry_group_select,
    output logic [7:0]  entry_col_compare,
    output logic [6:0]  entry_rel_compare_low,
    output logic [6:0]  entry_rel_compare_high
);

    // ------------------------------------------------------------------------
    // List word fields
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic       second_valid;
        logic [7:0] second_col;
        logic [7:0] first_col;
        logic [3:0] group;
        logic [6:0] rel;
    } list_word_t;

    // ------------------------------------------------------------------------
    // Read tracking
    // ------------------------------------------------------------------------

    logic [9:0]  fetch_word;
    logic [9:0]  take_word;
    logic        skip_first;
    logic        issued_last;
    logic        issued_before;
    logic [1:0]  buffer_count;
    list_word_t  buffer_head;
    list_word_t  buffer_tail;
    logic        hold_valid;
    logic [7:0]  hold_col;

    logic [9:0]  fetch_next;
    logic [9:0]  take_next;
    logic [9:0]  restart_word;
    logic        arrival;
    logic        available;
    logic        take;
    logic        buffer_pop;
    logic        buffer_push;
    logic [2:0]  occupancy;
    logic        stream_issue;
    list_word_t  arriving;
    list_word_t  head;

    assign fetch_next   = fetch_word + 10'd1;
    assign take_next    = take_word + 10'd1;
    assign restart_word = {1'b0, restart_index[9:1]};
    assign arriving     = list_rd_data[27:0];
    assign arrival      = issued_before;
    assign available    = (buffer_count != 2'd0) | arrival;
    assign head         = (buffer_count != 2'd0) ? buffer_head : arriving;
    assign take         = ~hold_valid & available;
    assign buffer_pop   = take & (buffer_count != 2'd0);
    assign buffer_push  = arrival & ~(take & (buffer_count == 2'd0));

    // Two buffered words cover the read latency at one word per cycle
    assign occupancy    = {1'b0, buffer_count} + {2'b0, issued_last} + {2'b0, issued_before};
    assign stream_issue = (fetch_next < list_words) & (occupancy <= {2'b0, take} + 3'd1);

    // The restart address leaves in the backtrack cycle itself. Every
    // backtrack value is a plain copy of stack data, so that no sum lies
    // behind the decision.
    assign list_rd_en   = searching & (backtrack | stream_issue);
    assign list_rd_addr = backtrack ? restart_word[8:0] : fetch_next[8:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_word    <= '1;
            take_word     <= '0;
            skip_first    <= 1'b0;
            issued_last   <= 1'b0;
            issued_before <= 1'b0;
            buffer_count  <= '0;
            hold_valid    <= 1'b0;
        end else if (start) begin
            fetch_word    <= '1;
            take_word     <= '0;
            skip_first    <= 1'b0;
            issued_last   <= 1'b0;
            issued_before <= 1'b0;
            buffer_count  <= '0;
            hold_valid    <= 1'b0;
        end else if (searching) begin
            if (backtrack) begin
                fetch_word    <= restart_word;
                take_word     <= restart_word;
                skip_first    <= restart_index[0];
                issued_last   <= 1'b1;
                issued_before <= 1'b0;
                buffer_count  <= '0;
                hold_valid    <= 1'b0;
            end else begin
                issued_last   <= stream_issue;
                issued_before <= issued_last;
                if (stream_issue) begin
                    fetch_word <= fetch_next;
                end
                if (take) begin
                    take_word  <= take_next;
                    skip_first <= 1'b0;
                end
                if (buffer_push & ~buffer_pop) begin
                    buffer_count <= buffer_count + 2'd1;
                end else if (buffer_pop & ~buffer_push) begin
                    buffer_count <= buffer_count - 2'd1;
                end
                hold_valid <= take & ~skip_first & head.second_valid;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word buffer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (buffer_pop) begin
            buffer_head <= (buffer_count == 2'd2) ? buffer_tail : arriving;
        end else if (buffer_push & (buffer_count == 2'd0)) begin
            buffer_head <= arriving;
        end
        if (buffer_push & (buffer_pop ? (buffer_count == 2'd2) : (buffer_count == 2'd1))) begin
            buffer_tail <= arriving;
        end
        if (take) begin
            hold_col <= head.second_col;
        end
    end

    // ------------------------------------------------------------------------
    // Examined entry
    // ------------------------------------------------------------------------

    logic [7:0] next_col;
    logic [8:0] next_group;

    assign next_col = skip_first ? head.second_col : head.first_col;

    always_comb begin
        next_group = '0;
        for (int group = 0; group < 9; group++) begin
            next_group[group] = (head.group == 4'(group));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_end   <= 1'b0;
        end else if (start) begin
            entry_valid <= 1'b0;
            entry_end   <= 1'b0;
        end else if (searching) begin
            entry_valid <= ~backtrack & (hold_valid | available);
            entry_end   <= ~backtrack & ~hold_valid & ~available & (take_word == list_words);
        end
    end

    // Copies of the entry split the compare fan-out and must not be merged
    (* keep *) logic [7:0] col_compare;
    (* keep *) logic [6:0] rel_compare_low;
    (* keep *) logic [6:0] rel_compare_high;
    (* keep *) logic [8:0] group_select;

    // The entry keeps the index of the entry after it, which is where a
    // backtrack to its decision restarts. Bit 0 selects the second entry of
    // a word. The last entry of a full list wraps to 0, but a decision on
    // the last entry is never backtracked to.
    always_ff @(posedge clk) begin
        if (searching & ~backtrack) begin
            if (hold_valid) begin
                entry_col        <= hold_col;
                entry_next_index <= {take_word[8:0], 1'b0};
                col_compare      <= hold_col;
            end else if (available) begin
                entry_rel         <= head.rel;
                entry_col         <= next_col;
                entry_next_index  <= (skip_first | ~head.second_valid) ? {take_next[8:0], 1'b0} : {take_word[8:0], 1'b1};
                entry_group_write <= next_group;
                group_select      <= next_group;
                col_compare       <= next_col;
                rel_compare_low   <= head.rel;
                rel_compare_high  <= head.rel;
            end
        end
    end

    assign entry_group_select     = group_select;
    assign entry_col_compare      = col_compare;
    assign entry_rel_compare_low  = rel_compare_low;
    assign entry_rel_compare_high = rel_compare_high;

endmodule
