// ============================================================================
// fail_input.sv : fail-stream port, order checks and plane dispatch
// ============================================================================

module fail_input (
    input  logic        clk,
    input  logic        rst_n,

    // Region
    input  logic        region_start,
    input  logic [9:0]  block_first,
    input  logic [6:0]  block_count_m1,

    // Fail stream
    input  logic        fail_valid,
    output logic        fail_ready,
    input  logic [31:0] fail_flags,
    input  logic [1:0]  fail_plane,
    input  logic [9:0]  fail_block,
    input  logic [6:0]  fail_word,

    // Beats to the lanes
    output logic [3:0]  beat_valid,
    output logic [31:0] beat_flags,
    output logic [6:0]  beat_word,
    output logic [6:0]  beat_rel,
    output logic        stream_end,
    output logic        stream_error,
    output logic        error_kind
);

    localparam logic [6:0] LAST_WORD = 7'd71;

    logic        ready;
    logic        port_valid;
    logic [31:0] port_flags;
    logic [1:0]  port_plane;
    logic [9:0]  port_block;
    logic [6:0]  port_word;

    logic [1:0]  expect_plane;
    logic [6:0]  expect_word;
    logic [6:0]  expect_rel;
    logic [9:0]  expect_block;

    logic        last_block;
    logic        at_last;
    logic        at_next_to_last;
    logic        port_beat_last;
    logic        rotation_fault;
    logic        order_fault;
    logic        fault;
    logic        deliver;
    logic        last_delivered;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    // The port registers load every cycle and port_valid marks a taken beat.
    // Only the ready flop looks at fail_valid, through one gate, so that it
    // can drop right after the last beat of the region.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready      <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            port_valid <= fail_valid & ready;
            if (region_start) begin
                ready <= 1'b1;
            end else if (fail_valid & port_beat_last) begin
                ready <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        port_flags <= fail_flags;
        port_plane <= fail_plane;
        port_block <= fail_block;
        port_word  <= fail_word;
    end

    assign fail_ready = ready;

    // ------------------------------------------------------------------------
    // Expected position
    // ------------------------------------------------------------------------

    // The counters describe the beat held in the port register, so the beat
    // at the port is one further on whenever port_valid is set.
    assign last_block      = expect_rel == block_count_m1;
    assign at_last         = last_block & (expect_word == LAST_WORD) & (expect_plane == 2'd3);
    assign at_next_to_last = last_block & (expect_word == LAST_WORD) & (expect_plane == 2'd2);
    assign port_beat_last  = port_valid ? at_next_to_last : at_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_plane <= 2'd0;
            expect_word  <= 7'd0;
            expect_rel   <= 7'd0;
            expect_block <= 10'd0;
        end else if (region_start) begin
            expect_plane <= 2'd0;
            expect_word  <= 7'd0;
            expect_rel   <= 7'd0;
            expect_block <= block_first;
        end else if (port_valid) begin
            expect_plane <= expect_plane + 2'd1;
            if (expect_plane == 2'd3) begin
                if (expect_word == LAST_WORD) begin
                    expect_word  <= 7'd0;
                    expect_rel   <= expect_rel + 7'd1;
                    expect_block <= expect_block + 10'd1;
                end else begin
                    expect_word <= expect_word + 7'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Order checks
    // ------------------------------------------------------------------------

    assign rotation_fault = port_plane != expect_plane;
    assign order_fault    = (port_block != expect_block) | (port_word != expect_word);
    assign fault          = port_valid & (rotation_fault | order_fault);
    assign deliver        = port_valid & ~fault & ~stream_error;

    // First fault of the region only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_error <= 1'b0;
            error_kind   <= 1'b0;
        end else if (region_start) begin
            stream_error <= 1'b0;
            error_kind   <= 1'b0;
        end else if (fault & ~stream_error) begin
            stream_error <= 1'b1;
            error_kind   <= ~rotation_fault;
        end
    end

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid     <= 4'd0;
            last_delivered <= 1'b0;
            stream_end     <= 1'b0;
        end else begin
            for (int p = 0; p < 4; p++) begin
                beat_valid[p] <= deliver & (expect_plane == p[1:0]);
            end
            last_delivered <= port_valid & at_last;
            stream_end     <= last_delivered;
        end
    end

    always_ff @(posedge clk) begin
        beat_flags <= port_flags;
        beat_word  <= expect_word;
        beat_rel   <= expect_rel;
    end

endmodule
