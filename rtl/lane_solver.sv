// ============================================================================
// lane_solver.sv : branch-and-bound repair solver for one plane
// ============================================================================

module lane_solver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // Configuration
    input  logic [26:0]  spare_budget,
    input  logic [3:0]   retire_budget,
    input  logic [23:0]  node_limit,

    // Job from the plane lane
    input  logic         job_valid,
    output logic         job_ready,
    input  logic [3:0]   job_verdict,
    input  logic [9:0]   job_words,
    output logic [5:0]   job_slot_index,
    input  logic         job_slot_valid,
    input  logic [7:0]   job_slot_value,

    // List SRAM read port
    output logic         list_rd_en,
    output logic [8:0]   list_rd_addr,
    input  logic [31:0]  list_rd_data,

    // Result
    output logic         res_done,
    output logic [3:0]   res_verdict,
    output logic [23:0]  res_nodes,
    input  logic [5:0]   res_slot_index,
    output logic         res_slot_valid,
    output logic [11:0]  res_slot_value,
    input  logic         res_release
);

    localparam logic [3:0] VERDICT_REPAIRED  = 4'd1;
    localparam logic [3:0] VERDICT_NO_REPAIR = 4'd3;
    localparam logic [3:0] VERDICT_ABORTED   = 4'd4;
    localparam logic [5:0] LAST_SLOT         = 6'd50;

    typedef enum logic [1:0] {
        IDLE,
        LOAD,
        SEARCH,
        DONE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic gated_clk;
    logic clock_enable;
    logic loading;
    logic searching;
    logic accept;
    logic release_done;

    assign loading      = (state == LOAD);
    assign searching    = (state == SEARCH);
    assign job_ready    = (state == IDLE);
    assign accept       = job_valid & job_ready;
    assign release_done = res_release & (state == DONE);
    assign clock_enable = loading | searching | accept | release_done;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
    );

    // ------------------------------------------------------------------------
    // Units
    // ------------------------------------------------------------------------

    logic        start;
    logic        needs_search;
    logic        entry_valid;
    logic        entry_end;
    logic [6:0]  entry_rel;
    logic [7:0]  entry_col;
    logic [9:0]  entry_next_index;
    logic [8:0]  entry_group_write;
    logic [8:0]  entry_group_select;
    logic [7:0]  entry_col_compare;
    logic [6:0]  entry_rel_compare_low;
    logic [6:0]  entry_rel_compare_high;
    logic [5:0]  next_level;
    logic [5:0]  open_level;
    logic        has_open;
    logic [6:0]  open_rel;
    logic [9:0]  restart_index;
    logic        covered;
    logic        spare_room;
    logic        retire_room;
    logic        take_spare;
    logic        take_retire;
    logic        backtrack;
    logic [9:0]  job_words_held;
    logic [5:0]  load_slot;

    // The lane registers both the index and its slot read, so each slot
    // arrives two cycles after its index. The first two load cycles take
    // slots 62 and 63, which load nothing.
    assign needs_search = (job_verdict == 4'd0);
    assign load_slot    = job_slot_index - 6'd2;
    assign start        = loading & (load_slot == LAST_SLOT);

    lane_solver_prefetch u_prefetch (
        .clk                    (gated_clk),
        .rst_n                  (rst_n),
        .start                  (start),
        .searching              (searching),
        .list_words             (job_words_held),
        .backtrack              (backtrack),
        .restart_index          (restart_index),
        .list_rd_en             (list_rd_en),
        .list_rd_addr           (list_rd_addr),
        .list_rd_data           (list_rd_data),
        .entry_valid            (entry_valid),
        .entry_end              (entry_end),
        .entry_rel              (entry_rel),
        .entry_col              (entry_col),
        .entry_next_index       (entry_next_index),
        .entry_group_write      (entry_group_write),
        .entry_group_select     (entry_group_select),
        .entry_col_compare      (entry_col_compare),
        .entry_rel_compare_low  (entry_rel_compare_low),
        .entry_rel_compare_high (entry_rel_compare_high)
    );

    lane_solver_stack u_stack (
        .clk             (gated_clk),
        .rst_n           (rst_n),
        .start           (start),
        .push            (take_spare | take_retire),
        .push_open       (spare_room & retire_room),
        .push_rel        (entry_rel),
        .push_next_index (entry_next_index),
        .backtrack       (backtrack),
        .next_level      (next_level),
        .open_level      (open_level),
        .has_open        (has_open),
        .open_rel        (open_rel),
        .restart_index   (restart_index)
    );

    lane_solver_slots u_slots (
        .clk                    (gated_clk),
        .rst_n                  (rst_n),
        .spare_budget           (spare_budget),
        .retire_budget          (retire_budget),
        .clear                  (accept),
        .load                   (loading),
        .load_index             (load_slot),
        .load_valid             (job_slot_valid),
        .load_value             (job_slot_value),
        .entry_group_write      (entry_group_write),
        .entry_group_select     (entry_group_select),
        .entry_col_compare      (entry_col_compare),
        .entry_rel_compare_low  (entry_rel_compare_low),
        .entry_rel_compare_high (entry_rel_compare_high),
        .entry_col              (entry_col),
        .entry_rel              (entry_rel),
        .next_level             (next_level),
        .open_level             (open_level),
        .open_rel               (open_rel),
        .take_spare             (take_spare),
        .take_retire            (take_retire),
        .backtrack              (backtrack),
        .covered                (covered),
        .spare_room             (spare_room),
        .retire_room            (retire_room),
        .read_index             (res_slot_index),
        .read_valid             (res_slot_valid),
        .read_value             (res_slot_value)
    );

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    logic examine;
    logic finish;
    logic miss;
    logic at_limit;
    logic abort;
    logic no_repair;

    assign at_limit    = (res_nodes == node_limit);
    assign examine     = searching & entry_valid;
    assign finish      = searching & entry_end;
    assign miss        = examine & ~covered;
    assign take_spare  = miss & spare_room & ~at_limit;
    assign take_retire = miss & ~spare_room & retire_room & ~at_limit;
    assign backtrack   = miss & ~spare_room & ~retire_room & has_open & ~at_limit;
    assign abort       = miss & at_limit & (spare_room | retire_room | has_open);
    assign no_repair   = miss & ~spare_room & ~retire_room & ~has_open;

    // ------------------------------------------------------------------------
    // Job state and result
    // ------------------------------------------------------------------------

    always_ff @(posedge gated_clk) begin
        if (accept) begin
            job_words_held <= job_words;
        end
    end

    // Slot load, 53 cycles for the 51 slots of the lane's read port
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            job_slot_index <= '0;
        end else if (accept) begin
            job_slot_index <= '0;
        end else if (loading) begin
            job_slot_index <= job_slot_index + 6'd1;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            res_verdict <= '0;
            res_nodes   <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (accept) begin
                        state       <= needs_search ? LOAD : DONE;
                        res_verdict <= job_verdict;
                        res_nodes   <= '0;
                    end
                end
                LOAD: begin
                    if (start) begin
                        state <= SEARCH;
                    end
                end
                SEARCH: begin
                    if (take_spare | take_retire | backtrack) begin
                        res_nodes <= res_nodes + 24'd1;
                    end
                    if (finish) begin
                        state       <= DONE;
                        res_verdict <= VERDICT_REPAIRED;
                    end else if (no_repair) begin
                        state       <= DONE;
                        res_verdict <= VERDICT_NO_REPAIR;
                    end else if (abort) begin
                        state       <= DONE;
                        res_verdict <= VERDICT_ABORTED;
                    end
                end
                DONE: begin
                    if (res_release) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign res_done = (state == DONE);

    // ------------------------------------------------------------------------
    // Backtrack latency check
    // ------------------------------------------------------------------------

    // Cycles since the last backtrack, with the backtrack cycle as cycle 1
    logic [1:0] restart_age;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_age <= '0;
        end else if (backtrack) begin
            restart_age <= 2'd1;
        end else if (examine | finish | ~searching) begin
            restart_age <= '0;
        end else if (restart_age != 2'd0) begin
            restart_age <= restart_age + 2'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (searching && restart_age == 2'd3) begin
            assert (examine || finish)
                else $error("lane_solver: no entry examined by the fourth cycle after a backtrack");
        end
    end

endmodule
