// ============================================================================
// lane_invariants.sv : lane control and must-repair pass invariants
// ============================================================================

// Ports named b0__PATH take the signal PATH of b0's copy, with "__" for the
// hierarchy dot. The correspondence makes them hold in c0's copy as well.
module lane_invariants (
    input  logic       region_open,
    input  logic       region_start,
    input  logic [6:0] block_count_m1,

    input  logic       b0__active,
    input  logic       b0__start_q,
    input  logic [2:0] b0__state,
    input  logic       b0__job_valid,
    input  logic       b0__repair_start,

    input  logic       b0__u_must_repair__issuing,
    input  logic [6:0] b0__u_must_repair__issue_rel,
    input  logic       b0__u_must_repair__read_en,
    input  logic [1:0] b0__u_must_repair__read_wait,
    input  logic [6:0] b0__u_must_repair__check_rel,
    input  logic       b0__u_must_repair__done
);

    localparam logic [2:0] STATE_IDLE   = 3'd0;
    localparam logic [2:0] STATE_STREAM = 3'd1;
    localparam logic [2:0] STATE_REPAIR = 3'd2;
    localparam logic [2:0] STATE_OFFER  = 3'd3;
    localparam logic [2:0] STATE_DONE   = 3'd4;

    logic       issuing;
    logic [6:0] issue_rel;
    logic       read_en;
    logic [1:0] read_wait;
    logic [6:0] check_rel;
    logic       done;
    logic [6:0] pending;
    logic       quiet;
    logic       parked;

    assign issuing   = b0__u_must_repair__issuing;
    assign issue_rel = b0__u_must_repair__issue_rel;
    assign read_en   = b0__u_must_repair__read_en;
    assign read_wait = b0__u_must_repair__read_wait;
    assign check_rel = b0__u_must_repair__check_rel;
    assign done      = b0__u_must_repair__done;

    assign pending = 7'(read_en) + 7'(read_wait[0]) + 7'(read_wait[1]);
    assign quiet   = !issuing && !read_en && (read_wait == 2'd0) && !done;
    assign parked  = (b0__state == STATE_IDLE) || (b0__state == STATE_DONE);

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------

    always_comb begin
        state_legal: assert (b0__state <= STATE_DONE);
        active_is_open: assert (b0__active == region_open);
        job_in_offer: assert (b0__job_valid == (b0__state == STATE_OFFER));
        closed_parked: assert (region_open || (parked && !b0__start_q));
        start_parked: assert (!b0__start_q || parked);
        start_into_repair: assert (!b0__repair_start || (b0__state == STATE_REPAIR));
    end

    // ------------------------------------------------------------------------
    // Must-repair pass
    // ------------------------------------------------------------------------

    // The pass runs only in the repair state, starts from a cleared check
    // count and ends with done on the read of the last block.
    always_comb begin
        if (b0__state != STATE_REPAIR) begin
            pass_idle: assert (quiet && !b0__repair_start);
        end
        if (b0__state == STATE_STREAM) begin
            stream_cleared: assert (check_rel == 7'd0);
        end
        if (b0__state == STATE_REPAIR) begin
            if (b0__repair_start) begin
                pass_starts: assert (quiet && (check_rel == 7'd0));
            end else begin
                pass_running: assert (issuing || (pending != 7'd0) || done);
                reads_counted: assert (check_rel == 7'(issue_rel - pending));
                if (issuing) begin
                    issue_in_range: assert (issue_rel <= block_count_m1);
                    issue_pipeline: assert ((read_en == (issue_rel >= 7'd1)) &&
                                            (read_wait[0] == (issue_rel >= 7'd2)) &&
                                            (read_wait[1] == (issue_rel >= 7'd3)));
                end else begin
                    issue_complete: assert (issue_rel == 7'(block_count_m1 + 7'd1));
                end
                if (done) begin
                    done_last: assert (!issuing && (pending == 7'd0));
                end
            end
        end
    end

    // A pass over three blocks ends within the cover depth
    always_comb begin
        pass_completes: cover (done && (block_count_m1 == 7'd2));
    end

endmodule
