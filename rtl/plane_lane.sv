// ============================================================================
// plane_lane.sv : per-plane front end with its two SRAMs
// ============================================================================

module plane_lane (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // Region configuration
    input  logic [6:0]   block_count_m1,
    input  logic [26:0]  spare_budget,
    input  logic [3:0]   retire_budget,

    // Beats from the input stage
    input  logic         region_start,
    input  logic         beat_valid,
    input  logic [31:0]  beat_flags,
    input  logic [6:0]   beat_word,
    input  logic [6:0]   beat_rel,
    input  logic         stream_end,
    input  logic         stream_error,

    // Job to a solver
    output logic         job_valid,
    input  logic         job_ready,
    output logic [3:0]   job_verdict,
    output logic [10:0]  job_entries,
    input  logic [5:0]   job_slot_index,
    output logic         job_slot_valid,
    output logic [7:0]   job_slot_value,

    // List read port of the solver
    input  logic         list_rd_en,
    input  logic [8:0]   list_rd_addr,
    output logic [31:0]  list_rd_data,

    // Status
    output logic [9:0]   list_words,
    output logic [10:0]  list_entries,
    output logic         list_overflow
);

    localparam logic [3:0] VERDICT_SOLVE         = 4'd0;
    localparam logic [3:0] VERDICT_MUST_FAIL     = 4'd2;
    localparam logic [3:0] VERDICT_LIST_OVERFLOW = 4'd5;
    localparam logic [3:0] VERDICT_STREAM_ERROR  = 4'd6;

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_STREAM,
        STATE_REPAIR,
        STATE_OFFER,
        STATE_DONE
    } lane_state_t;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The lane clock runs from region_start until the job is taken. The
    // SRAMs and their capture registers stay on the free clock.
    logic lane_clk;
    logic active;
    logic clock_enable;

    assign clock_enable = region_start | active;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gated_clk   (lane_clk)
    );

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic        start_q;
    logic        end_q;
    logic        error_q;
    logic        in_valid;
    logic [31:0] in_flags;
    logic [6:0]  in_word;
    logic [6:0]  in_rel;

    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q  <= 1'b0;
            end_q    <= 1'b0;
            error_q  <= 1'b0;
            in_valid <= 1'b0;
        end else begin
            start_q  <= region_start;
            end_q    <= stream_end;
            error_q  <= stream_error;
            in_valid <= beat_valid;
        end
    end

    always_ff @(posedge lane_clk) begin
        if (beat_valid) begin
            in_flags <= beat_flags;
            in_word  <= beat_word;
            in_rel   <= beat_rel;
        end
    end

    // ------------------------------------------------------------------------
    // Compressor, count unit, list writer, must-repair pass
    // ------------------------------------------------------------------------

    logic        counted_valid;
    logic [31:0] counted_flags;
    logic [6:0]  counted_word;
    logic [6:0]  counted_rel;
    logic        table_valid;
    logic        table_flag;
    logic [6:0]  table_rel;
    logic        compressor_busy;

    lane_compressor u_compressor (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .spare_budget  (spare_budget),
        .in_valid      (in_valid),
        .in_flags      (in_flags),
        .in_word       (in_word),
        .in_rel        (in_rel),
        .counted_valid (counted_valid),
        .counted_flags (counted_flags),
        .counted_word  (counted_word),
        .counted_rel   (counted_rel),
        .table_valid   (table_valid),
        .table_flag    (table_flag),
        .table_rel     (table_rel),
        .busy          (compressor_busy)
    );

    logic         count_read_en;
    logic [8:0]   count_read_addr;
    logic [31:0]  count_read_data;
    logic         count_write_en;
    logic [8:0]   count_write_addr;
    logic [31:0]  count_write_data;
    logic         slot_valid;
    logic         slot_listed;
    logic         slot_last;
    logic         slot_group_end;
    logic [7:0]   slot_column;
    logic [3:0]   slot_repair_group;
    logic [6:0]   slot_rel;
    logic [35:0]  mark_valid;
    logic [287:0] mark_column;
    logic         mark_fail;
    logic         count_busy;

    lane_count u_count (
        .clk               (lane_clk),
        .rst_n             (rst_n),
        .region_clear      (start_q),
        .spare_budget      (spare_budget),
        .beat_valid        (counted_valid),
        .beat_fails        (counted_flags),
        .beat_word         (counted_word),
        .beat_rel          (counted_rel),
        .table_valid       (table_valid),
        .table_flag        (table_flag),
        .table_rel         (table_rel),
        .read_en           (count_read_en),
        .read_addr         (count_read_addr),
        .read_data         (count_read_data),
        .write_en          (count_write_en),
        .write_addr        (count_write_addr),
        .write_data        (count_write_data),
        .slot_valid        (slot_valid),
        .slot_listed       (slot_listed),
        .slot_last         (slot_last),
        .slot_group_end    (slot_group_end),
        .slot_column       (slot_column),
        .slot_repair_group (slot_repair_group),
        .slot_rel          (slot_rel),
        .mark_valid        (mark_valid),
        .mark_column       (mark_column),
        .mark_fail         (mark_fail),
        .busy              (count_busy)
    );

    logic        list_write_en;
    logic [8:0]  list_write_addr;
    logic [31:0] list_write_data;
    logic        list_busy;

    lane_list u_list (
        .clk               (lane_clk),
        .rst_n             (rst_n),
        .region_clear      (start_q),
        .slot_valid        (slot_valid),
        .slot_listed       (slot_listed),
        .slot_last         (slot_last),
        .slot_group_end    (slot_group_end),
        .slot_column       (slot_column),
        .slot_repair_group (slot_repair_group),
        .slot_rel          (slot_rel),
        .write_en          (list_write_en),
        .write_addr        (list_write_addr),
        .write_data        (list_write_data),
        .list_words        (list_words),
        .list_entries      (list_entries),
        .list_overflow     (list_overflow),
        .busy              (list_busy)
    );

    assign job_entries = list_entries;

    logic         repair_start;
    logic         repair_read_en;
    logic [8:0]   repair_read_addr;
    logic [31:0]  count_p0_rdata;
    logic [14:0]  retire_valid;
    logic [104:0] retire_rel;
    logic         retire_fail;
    logic         repair_done;

    lane_must_repair u_must_repair (
        .clk            (lane_clk),
        .rst_n          (rst_n),
        .region_clear   (start_q),
        .start          (repair_start),
        .block_count_m1 (block_count_m1),
        .retire_budget  (retire_budget),
        .read_en        (repair_read_en),
        .read_addr      (repair_read_addr),
        .read_flag      (count_p0_rdata[0]),
        .retire_valid   (retire_valid),
        .retire_rel     (retire_rel),
        .retire_fail    (retire_fail),
        .done           (repair_done)
    );

    // ------------------------------------------------------------------------
    // Slot read port
    // ------------------------------------------------------------------------

    // The solver reads the must-repair slots one a cycle after it takes the
    // job. The index and the read are both registered in the lane, so that
    // the index fans out to the multiplexer inside the fence and only the
    // index and the slot cross to the spine. The registers run on the free
    // clock because the lane clock stops at the hand-off. Indices above 50
    // read an empty slot.
    logic [5:0]        slot_index;
    logic [5:0]        retire_index;
    logic [15:0]       retire_valid_padded;
    logic [15:0][6:0]  retire_rel_padded;
    logic              slot_read_valid;
    logic [7:0]        slot_read_value;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_index <= '0;
        end else begin
            slot_index <= job_slot_index;
        end
    end

    assign retire_index        = slot_index - 6'd36;
    assign retire_valid_padded = {1'b0, retire_valid};
    assign retire_rel_padded   = {7'd0, retire_rel};

    always_comb begin
        slot_read_valid = 1'b0;
        slot_read_value = '0;
        if (slot_index < 6'd36) begin
            slot_read_valid = mark_valid[slot_index];
            slot_read_value = mark_column[8*slot_index +: 8];
        end else if (slot_index < 6'd51) begin
            slot_read_valid = retire_valid_padded[retire_index[3:0]];
            slot_read_value = {1'b0, retire_rel_padded[retire_index[3:0]]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_slot_valid <= 1'b0;
            job_slot_value <= '0;
        end else begin
            job_slot_valid <= slot_read_valid;
            job_slot_value <= slot_read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------

    lane_state_t state;
    logic        end_seen;
    logic        pipeline_busy;
    logic        drained;
    logic [3:0]  verdict;

    assign pipeline_busy = in_valid | compressor_busy | count_busy | list_busy;
    assign drained       = end_seen & ~pipeline_busy;

    always_comb begin
        if (error_q) begin
            verdict = VERDICT_STREAM_ERROR;
        end else if (mark_fail | retire_fail) begin
            verdict = VERDICT_MUST_FAIL;
        end else if (list_overflow) begin
            verdict = VERDICT_LIST_OVERFLOW;
        end else begin
            verdict = VERDICT_SOLVE;
        end
    end

    // A stream error skips the must-repair pass, because the block table
    // holds no entry for the blocks that were never delivered.
    always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            active       <= 1'b0;
            end_seen     <= 1'b0;
            repair_start <= 1'b0;
            job_valid    <= 1'b0;
            job_verdict  <= VERDICT_SOLVE;
        end else begin
            repair_start <= 1'b0;

            if (region_start) begin
                active <= 1'b1;
            end else if (job_valid & job_ready) begin
                active <= 1'b0;
            end

            if (start_q) begin
                state     <= STATE_STREAM;
                end_seen  <= 1'b0;
                job_valid <= 1'b0;
            end else begin
                case (state)
                    STATE_STREAM: begin
                        end_seen <= end_seen | end_q;
                        if (drained & error_q) begin
                            state       <= STATE_OFFER;
                            job_valid   <= 1'b1;
                            job_verdict <= verdict;
                        end else if (drained) begin
                            state        <= STATE_REPAIR;
                            repair_start <= 1'b1;
                        end
                    end
                    STATE_REPAIR: begin
                        if (repair_done) begin
                            state       <= STATE_OFFER;
                            job_valid   <= 1'b1;
                            job_verdict <= verdict;
                        end
                    end
                    STATE_OFFER: begin
                        if (job_ready) begin
                            state     <= STATE_DONE;
                            job_valid <= 1'b0;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Count SRAM
    // ------------------------------------------------------------------------

    // Port 0 writes counts and the block table while streaming, then serves
    // the must-repair reads.
    logic       repair_phase;
    logic       count_p0_en;
    logic [8:0] count_p0_addr;

    assign repair_phase  = (state == STATE_REPAIR);
    assign count_p0_en   = repair_phase ? repair_read_en : count_write_en;
    assign count_p0_addr = repair_phase ? repair_read_addr : count_write_addr;

    sram_512x32 u_count_sram (
        .clk      (clk),
        .rst_n    (rst_n),
        .p0_en    (count_p0_en),
        .p0_we    (~repair_phase),
        .p0_wmask (4'hF),
        .p0_addr  (count_p0_addr),
        .p0_wdata (count_write_data),
        .p0_rdata (count_p0_rdata),
        .p1_en    (count_read_en),
        .p1_addr  (count_read_addr),
        .p1_rdata (count_read_data)
    );

    // ------------------------------------------------------------------------
    // List SRAM
    // ------------------------------------------------------------------------

    // Port 0 belongs to the solver from the job offer on
    logic       solver_owns_list;
    logic       list_p0_en;
    logic [8:0] list_p0_addr;

    assign solver_owns_list = (state == STATE_OFFER) | (state == STATE_DONE);
    assign list_p0_en       = solver_owns_list ? list_rd_en : list_write_en;
    assign list_p0_addr     = solver_owns_list ? list_rd_addr : list_write_addr;

    sram_512x32 u_list_sram (
        .clk      (clk),
        .rst_n    (rst_n),
        .p0_en    (list_p0_en),
        .p0_we    (~solver_owns_list),
        .p0_wmask (4'hF),
        .p0_addr  (list_p0_addr),
        .p0_wdata (list_write_data),
        .p0_rdata (list_rd_data),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

endmodule
