// ============================================================================
// input_rules.sv : assumed behaviour of the front end's inputs
// ============================================================================

module input_rules #(
    parameter bit STREAM_RULES = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    input  logic [6:0]  block_count_m1,
    input  logic [26:0] spare_budget,
    input  logic [3:0]  retire_budget,
    input  logic [2:0]  ecc_allowance,

    input  logic        region_start,
    input  logic        beat_valid,
    input  logic        stream_end,
    input  logic        stream_error,

    input  logic        job_ready,
    input  logic        b0__job_valid,

    output logic        region_open
);

    // ------------------------------------------------------------------------
    // Reset and mode
    // ------------------------------------------------------------------------

    always_comb begin
        reset_first_cycle: assume (rst_n == !$initstate);
        functional_mode: assume (!test_mode);
    end

    // ------------------------------------------------------------------------
    // Regions
    // ------------------------------------------------------------------------

    // A region stays open from its start until the lane's job is taken. The
    // next region starts only once the map of plane 3 has been accepted
    // (Specification, section 6), which is after every lane's job was taken.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region_open <= 1'b0;
        end else if (region_start) begin
            region_open <= 1'b1;
        end else if (b0__job_valid && job_ready) begin
            region_open <= 1'b0;
        end
    end

    always_comb begin
        if (region_open) begin
            start_after_job: assume (!region_start);
        end
    end

    // The configuration crossing loads the bundle at the edge that raises
    // region_start (Specification, sections 3.3 and 7), so the bundle
    // changes only in a cycle with region_start.
    logic        past_valid;
    logic [40:0] config_q;

    initial past_valid = 1'b0;

    always_ff @(posedge clk) begin
        past_valid <= 1'b1;
        config_q   <= {block_count_m1, spare_budget, retire_budget, ecc_allowance};
    end

    always_comb begin
        if (past_valid && !region_start) begin
            config_held: assume ({block_count_m1, spare_budget, retire_budget, ecc_allowance} == config_q);
        end
    end

    // ------------------------------------------------------------------------
    // Beats from the input stage
    // ------------------------------------------------------------------------

    // As fail_input sends them (Specification, sections 3.3 and 4.2): beats of
    // one plane at least four cycles apart and only between region_start and
    // the stream_end pulse, stream_end after the last beat, and stream_error
    // a level from its rise during the stream to the cycle after the next
    // region_start, with no beat while it is set. The proof does not need
    // these rules (task free_stream), but they are kept as the stage's
    // contract.

    logic       streaming;
    logic [2:0] recent_beats;
    logic       start_q;
    logic       error_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            streaming    <= 1'b0;
            recent_beats <= 3'd0;
            start_q      <= 1'b0;
            error_q      <= 1'b0;
        end else begin
            if (region_start) begin
                streaming <= 1'b1;
            end else if (stream_end) begin
                streaming <= 1'b0;
            end
            recent_beats <= {recent_beats[1:0], beat_valid};
            start_q      <= region_start;
            error_q      <= stream_error;
        end
    end

    always_comb begin
        if (STREAM_RULES) begin
            if (beat_valid) begin
                beat_spacing: assume (recent_beats == 3'd0);
                beat_in_stream: assume (streaming && !region_start);
                beat_before_error: assume (!stream_error);
            end
            if (stream_end) begin
                end_in_stream: assume (streaming && !region_start && !beat_valid);
            end
            if (start_q) begin
                error_cleared: assume (!stream_error);
            end else if (error_q) begin
                error_held: assume (stream_error);
            end else if (stream_error) begin
                error_in_stream: assume (streaming);
            end
        end
    end

endmodule
