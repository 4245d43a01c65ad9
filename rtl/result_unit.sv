// ============================================================================
// result_unit.sv : repair maps in plane order to the result port
// ============================================================================

module result_unit (
    input  logic        clk,
    input  logic        rst_n,

    // Region
    input  logic        region_start,
    input  logic [9:0]  block_first,
    output logic        region_end,

    // Plane results, plane p in slice p
    input  logic [3:0]  plane_done,
    input  logic [15:0] plane_verdict,
    input  logic [95:0] plane_nodes,
    output logic [5:0]  slot_index,
    input  logic [3:0]  plane_slot_valid,
    input  logic [47:0] plane_slot_value,
    output logic [3:0]  plane_release,

    // Status
    output logic [15:0] verdicts,
    output logic [95:0] nodes,

    // Result stream
    output logic        res_valid,
    input  logic        res_ready,
    output logic [31:0] res_data,
    output logic        res_last
);

    localparam logic [2:0] IDLE   = 3'd0;
    localparam logic [2:0] WAIT   = 3'd1;
    localparam logic [2:0] COUNT  = 3'd2;
    localparam logic [2:0] HEADER = 3'd3;
    localparam logic [2:0] NODES  = 3'd4;
    localparam logic [2:0] SLOTS  = 3'd5;
    localparam logic [2:0] DRAIN  = 3'd6;

    localparam logic [3:0] REPAIRED  = 4'd1;
    localparam logic [5:0] LAST_SLOT = 6'd50;
    localparam logic [5:0] RETIRE_0  = 6'd36;

    logic [2:0]  state;
    logic [1:0]  plane;
    logic [3:0]  verdict;
    logic [23:0] node_count;
    logic        current_done;
    logic [3:0]  current_verdict;
    logic        current_slot_valid;
    logic [11:0] current_slot_value;

    logic        scanning;
    logic        capture_valid;
    logic        capture_slot_valid;
    logic        capture_retire;
    logic [11:0] capture_value;
    logic        advance;

    logic [5:0]  spare_count;
    logic [3:0]  retire_count;
    logic [5:0]  words_left;
    logic [9:0]  retire_block;

    logic        push;
    logic        push_ready;
    logic [31:0] push_data;
    logic        push_last;
    logic        skid_valid;
    logic [31:0] skid_data;
    logic        skid_last;
    logic        last_accepted;

    // ------------------------------------------------------------------------
    // Current plane
    // ------------------------------------------------------------------------

    assign current_done       = plane_done[plane];
    assign current_verdict    = plane_verdict[plane*4 +: 4];
    assign current_slot_valid = plane_slot_valid[plane];
    assign current_slot_value = plane_slot_value[plane*12 +: 12];
    assign verdict            = verdicts[plane*4 +: 4];
    assign node_count         = nodes[plane*24 +: 24];

    // Verdicts and node counts for status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdicts <= 16'd0;
            nodes    <= 96'd0;
        end else if (region_start) begin
            verdicts <= 16'd0;
            nodes    <= 96'd0;
        end else if ((state == WAIT) & current_done) begin
            for (int p = 0; p < 4; p++) begin
                if (plane == p[1:0]) begin
                    verdicts[p*4 +: 4] <= plane_verdict[p*4 +: 4];
                    nodes[p*24 +: 24]  <= plane_nodes[p*24 +: 24];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Map sequence
    // ------------------------------------------------------------------------

    // Slots are read twice, once to count them for the header and once to
    // send them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            plane         <= 2'd0;
            plane_release <= 4'd0;
            region_end    <= 1'b0;
        end else begin
            plane_release <= 4'd0;
            region_end    <= 1'b0;
            case (state)
                IDLE: begin
                    if (region_start) begin
                        state <= WAIT;
                        plane <= 2'd0;
                    end
                end
                WAIT: begin
                    if (current_done) begin
                        state <= (current_verdict == REPAIRED) ? COUNT : HEADER;
                    end
                end
                COUNT: begin
                    if (~scanning & ~capture_valid) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (push_ready) begin
                        state <= NODES;
                    end
                end
                NODES: begin
                    if (push_ready) begin
                        state <= (words_left == 6'd0) ? DRAIN : SLOTS;
                    end
                end
                SLOTS: begin
                    if (push & push_last) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (last_accepted) begin
                        plane_release[plane] <= 1'b1;
                        if (plane == 2'd3) begin
                            state      <= IDLE;
                            region_end <= 1'b1;
                        end else begin
                            state <= WAIT;
                            plane <= plane + 2'd1;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Slot scan
    // ------------------------------------------------------------------------

    // The read port is combinational in the solver, so its answer is
    // captured before use. The capture holds while a slot word waits for
    // room in the output buffer.
    assign advance = (state == COUNT) | ~capture_valid | ~capture_slot_valid | push_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning      <= 1'b0;
            slot_index    <= 6'd0;
            capture_valid <= 1'b0;
        end else if (((state == WAIT) & current_done & (current_verdict == REPAIRED))
                     | ((state == NODES) & push_ready & (words_left != 6'd0))) begin
            scanning      <= 1'b1;
            slot_index    <= 6'd0;
            capture_valid <= 1'b0;
        end else if ((state == SLOTS) & push & push_last) begin
            scanning      <= 1'b0;
            capture_valid <= 1'b0;
        end else if (advance) begin
            capture_valid <= scanning;
            if (scanning & (slot_index == LAST_SLOT)) begin
                scanning <= 1'b0;
            end else if (scanning) begin
                slot_index <= slot_index + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            capture_slot_valid <= current_slot_valid;
            capture_value      <= current_slot_value;
            capture_retire     <= slot_index >= RETIRE_0;
        end
    end

    // ------------------------------------------------------------------------
    // Slot counts
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (state == WAIT) begin
            spare_count  <= 6'd0;
            retire_count <= 4'd0;
        end else if ((state == COUNT) & capture_valid & capture_slot_valid) begin
            if (capture_retire) begin
                retire_count <= retire_count + 4'd1;
            end else begin
                spare_count <= spare_count + 6'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == HEADER) begin
            words_left <= spare_count + {2'd0, retire_count};
        end else if ((state == SLOTS) & push) begin
            words_left <= words_left - 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Map words
    // ------------------------------------------------------------------------

    assign retire_block = block_first + {3'd0, capture_value[6:0]};

    always_comb begin
        push      = 1'b0;
        push_data = 32'd0;
        push_last = 1'b0;
        case (state)
            HEADER: begin
                push      = push_ready;
                push_data = {4'h1, 2'd0, plane, 4'd0, verdict, 2'd0, spare_count, 4'd0, retire_count};
            end
            NODES: begin
                push      = push_ready;
                push_data = {4'h2, 4'd0, node_count};
                push_last = words_left == 6'd0;
            end
            SLOTS: begin
                push      = push_ready & capture_valid & capture_slot_valid;
                push_last = words_left == 6'd1;
                if (capture_retire) begin
                    push_data = {4'h4, 18'd0, retire_block};
                end else begin
                    push_data = {4'h3, 8'd0, capture_value[11:8], 4'd0, capture_value};
                end
            end
            default: begin
                push = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    // Two entries: the port register and a skid register. The engine sees
    // only the skid register's state, so res_ready reaches nothing but the
    // load enables of the port register.
    assign push_ready    = ~skid_valid;
    assign last_accepted = res_valid & res_ready & res_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (res_ready | ~res_valid) begin
            res_valid  <= skid_valid | push;
            skid_valid <= 1'b0;
        end else if (push) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (res_ready | ~res_valid) begin
            res_data <= skid_valid ? skid_data : push_data;
            res_last <= skid_valid ? skid_last : push_last;
        end
        if (push) begin
            skid_data <= push_data;
            skid_last <= push_last;
        end
    end

endmodule
