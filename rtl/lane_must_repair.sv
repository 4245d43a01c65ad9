// ============================================================================
// lane_must_repair.sv : block table scan into retire slots
// ============================================================================

module lane_must_repair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         region_clear,
    input  logic         start,
    input  logic [6:0]   block_count_m1,
    input  logic [3:0]   retire_budget,

    // Count SRAM port 0 reads
    output logic         read_en,
    output logic [8:0]   read_addr,
    input  logic         read_flag,

    // Retire slots
    output logic [14:0]  retire_valid,
    output logic [104:0] retire_rel,
    output logic         retire_fail,

    output logic         done
);

    localparam logic [8:0] TABLE_BASE = 9'd288;

    // ------------------------------------------------------------------------
    // Table reads
    // ------------------------------------------------------------------------

    logic       issuing;
    logic [6:0] issue_rel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing   <= 1'b0;
            issue_rel <= 7'd0;
        end else if (start) begin
            issuing   <= 1'b1;
            issue_rel <= 7'd0;
        end else if (issuing) begin
            issuing   <= (issue_rel != block_count_m1);
            issue_rel <= issue_rel + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_en <= 1'b0;
        end else begin
            read_en <= issuing;
        end
    end

    always_ff @(posedge clk) begin
        read_addr <= TABLE_BASE + {2'd0, issue_rel};
    end

    // Read data is usable two cycles after the address cycle
    logic [1:0] read_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait <= 2'd0;
        end else begin
            read_wait <= {read_wait[0], read_en};
        end
    end

    // ------------------------------------------------------------------------
    // Retire slots
    // ------------------------------------------------------------------------

    logic [6:0] check_rel;
    logic [3:0] retire_count;
    logic       slot_free;

    assign slot_free = (retire_count != 4'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_rel    <= 7'd0;
            retire_count <= 4'd0;
            retire_valid <= 15'd0;
            retire_fail  <= 1'b0;
            done         <= 1'b0;
        end else if (region_clear) begin
            check_rel    <= 7'd0;
            retire_count <= 4'd0;
            retire_valid <= 15'd0;
            retire_fail  <= 1'b0;
            done         <= 1'b0;
        end else begin
            done <= read_wait[1] & (check_rel == block_count_m1);
            if (read_wait[1]) begin
                check_rel <= check_rel + 7'd1;
            end
            if (read_wait[1] & read_flag) begin
                if (slot_free) begin
                    retire_valid[retire_count] <= 1'b1;
                    retire_count               <= retire_count + 4'd1;
                end
                if (retire_count >= retire_budget) begin
                    retire_fail <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 15; j++) begin
            if (read_wait[1] && read_flag && (retire_count == 4'(j))) begin
                retire_rel[7*j +: 7] <= check_rel;
            end
        end
    end

endmodule
