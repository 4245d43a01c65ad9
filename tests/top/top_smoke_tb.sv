// ============================================================================
// top_smoke_tb.sv : top-level smoke test of the analyzer
// ============================================================================

`timescale 1ns / 1ps

module top_smoke_tb #(
    parameter int LANES = 4
);

    localparam int CLK_HALF  = 6;
    localparam int PCLK_HALF = 10;

    localparam logic [11:0] ID         = 12'h000;
    localparam logic [11:0] CTRL       = 12'h004;
    localparam logic [11:0] REGION     = 12'h008;
    localparam logic [11:0] SPARES     = 12'h00C;
    localparam logic [11:0] RETIRES    = 12'h010;
    localparam logic [11:0] NODE_LIMIT = 12'h014;
    localparam logic [11:0] UNMAPPED   = 12'h01C;
    localparam logic [11:0] STATUS     = 12'h020;
    localparam logic [11:0] VERDICT    = 12'h024;
    localparam logic [11:0] NODES_P0   = 12'h030;
    localparam logic [11:0] LIST_P0    = 12'h040;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;

    logic        fail_valid = 1'b0;
    logic        fail_ready;
    logic [31:0] fail_flags = 32'd0;
    logic [1:0]  fail_plane = 2'd0;
    logic [9:0]  fail_block = 10'd0;
    logic [6:0]  fail_word = 7'd0;

    logic        res_valid;
    logic        res_ready = 1'b0;
    logic [31:0] res_data;
    logic        res_last;

    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = 12'd0;
    logic [31:0] pwdata = 32'd0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

    logic [7:0]  scan_out;

    int          errors = 0;
    int          checks = 0;
    longint      cycle = 0;
    int          ready_percent = 100;

    // Fail records: plane, rel block, group
    int          fail_plane_list[$];
    int          fail_rel_list[$];
    int          fail_group_list[$];

    logic [31:0] result_words[$];
    logic        result_lasts[$];

    always #(CLK_HALF) clk = ~clk;
    always #(PCLK_HALF) pclk = ~pclk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    repair_analyzer #(
        .LANES (LANES)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .fail_valid (fail_valid),
        .fail_ready (fail_ready),
        .fail_flags (fail_flags),
        .fail_plane (fail_plane),
        .fail_block (fail_block),
        .fail_word  (fail_word),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .res_last   (res_last),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
        checks++;
        if (seen !== wanted) begin
            errors++;
            $display("MISMATCH %s: 0x%08h, expected 0x%08h", what, seen, wanted);
        end
    endtask

    // ------------------------------------------------------------------------
    // APB master
    // ------------------------------------------------------------------------

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        while (!pready) begin
            @(negedge pclk);
        end
        read_data = prdata;
        error     = pslverr;
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic wanted_error);
        logic [31:0] unused;
        logic        error;
        apb_access(1'b1, address, data, unused, error);
        expect_equal($sformatf("PSLVERR of write 0x%03h", address), {31'd0, error}, {31'd0, wanted_error});
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic wanted_error);
        logic error;
        apb_access(1'b0, address, 32'd0, data, error);
        expect_equal($sformatf("PSLVERR of read 0x%03h", address), {31'd0, error}, {31'd0, wanted_error});
    endtask

    task automatic apb_check(input logic [11:0] address, input logic [31:0] wanted);
        logic [31:0] data;
        apb_read(address, data, 1'b0);
        expect_equal($sformatf("read 0x%03h", address), data, wanted);
    endtask

    // ------------------------------------------------------------------------
    // Fail stream
    // ------------------------------------------------------------------------

    function automatic logic [31:0] beat_flags(input int plane, input int rel, input int word);
        logic [31:0] flags = 32'd0;
        for (int i = 0; i < fail_plane_list.size(); i++) begin
            if (fail_plane_list[i] == plane && fail_rel_list[i] == rel && fail_group_list[i] / 32 == word) begin
                flags[fail_group_list[i] % 32] = 1'b1;
            end
        end
        return flags;
    endfunction

    // Beats are driven at the falling edge; fail_ready only changes at the
    // rising edge, so the value seen here is the one the transfer uses.
    task automatic send_region(input int first, input int count, input int bad_beat, input int gap_percent,
                               output longint first_cycle, output longint last_cycle);
        int     total = count * 288;
        int     sent = 0;
        logic   ready_seen = 1'b0;
        int     plane;
        int     rel;
        int     word;
        first_cycle = -1;
        last_cycle  = -1;
        while (sent < total) begin
            @(negedge clk);
            if (fail_valid && ready_seen) begin
                if (first_cycle < 0) begin
                    first_cycle = cycle;
                end
                last_cycle = cycle;
                sent++;
            end
            if (sent == total) begin
                fail_valid = 1'b0;
            end else if ($urandom_range(99) < gap_percent) begin
                fail_valid = 1'b0;
            end else begin
                plane      = sent % 4;
                rel        = sent / 288;
                word       = (sent / 4) % 72;
                fail_valid = 1'b1;
                fail_plane = plane[1:0];
                fail_block = 10'((first + rel) % 1024);
                fail_word  = word[6:0];
                fail_flags = beat_flags(plane, rel, word);
                if (sent == bad_beat) begin
                    fail_word = 7'((word + 1) % 72);
                end
            end
            ready_seen = fail_ready;
        end
        @(negedge clk);
        expect_equal("fail_ready after the last beat", {31'd0, fail_ready}, 32'd0);
    endtask

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------

    always @(negedge clk) begin
        res_ready = $urandom_range(99) < ready_percent;
        if (res_valid && res_ready) begin
            result_words.push_back(res_data);
            result_lasts.push_back(res_last);
        end
    end

    task automatic wait_results(input int words);
        int timeout = 0;
        while (result_words.size() < words && timeout < 200000) begin
            @(negedge clk);
            timeout++;
        end
    endtask

    task automatic check_results(input logic [31:0] wanted[], input logic wanted_last[]);
        expect_equal("result word count", result_words.size(), wanted.size());
        for (int i = 0; i < wanted.size() && i < result_words.size(); i++) begin
            expect_equal($sformatf("result word %0d", i), result_words[i], wanted[i]);
            expect_equal($sformatf("res_last of word %0d", i), {31'd0, result_lasts[i]}, {31'd0, wanted_last[i]});
        end
        result_words.delete();
        result_lasts.delete();
    endtask

    task automatic wait_idle();
        logic [31:0] status;
        int          polls = 0;
        apb_read(STATUS, status, 1'b0);
        while (status[0] && polls < 1000) begin
            apb_read(STATUS, status, 1'b0);
            polls++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Plane 3 hand-over
    // ------------------------------------------------------------------------

    longint plane3_offered = -1;
    longint plane3_taken = -1;
    longint solver0_released = -1;
    longint job_taken[4] = '{-1, -1, -1, -1};
    longint plane_solved[4] = '{-1, -1, -1, -1};

    always @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            if (dut.lane_job_valid[p] && dut.lane_job_ready[p] && job_taken[p] < 0) begin
                job_taken[p] = cycle;
            end
            if (dut.plane_done[p] && plane_solved[p] < 0) begin
                plane_solved[p] = cycle;
            end
        end
        if (dut.lane_job_valid[3] && plane3_offered < 0) begin
            plane3_offered = cycle;
        end
        if (dut.plane_release[0] && solver0_released < 0) begin
            solver0_released = cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] data;
        logic [31:0] wanted[];
        logic        wanted_last[];
        longint      first_cycle;
        longint      last_cycle;

        $display("repair_analyzer smoke test, LANES = %0d", LANES);

        // Both resets, longer than the minimum
        #300;
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);

        // Identity and reset values
        apb_check(ID, 32'h494A_0100);
        apb_check(REGION, 32'h007F_0000);
        apb_check(SPARES, 32'h0492_4924);
        apb_check(RETIRES, 32'h0000_000F);
        apb_check(NODE_LIMIT, 32'h00FF_FFFF);
        apb_check(STATUS, 32'h0000_0000);
        apb_check(CTRL, 32'h0000_0000);
        apb_write(ID, 32'h1234_5678, 1'b1);
        apb_read(UNMAPPED, data, 1'b1);

        // Region 1: four blocks from 1022, so block numbers wrap
        apb_write(REGION, 32'h0003_03FE, 1'b0);
        apb_write(SPARES, 32'h3FFF_FFFF, 1'b0);
        apb_check(SPARES, 32'h0492_4924);
        apb_write(RETIRES, 32'h0000_000F, 1'b0);
        apb_write(NODE_LIMIT, 32'h00FF_FFFF, 1'b0);
        apb_check(REGION, 32'h0003_03FE);

        fail_plane_list = '{0, 1, 1, 1, 1, 3, 3, 3, 3, 3, 3};
        fail_rel_list   = '{1, 0, 1, 2, 3, 2, 2, 2, 2, 2, 3};
        fail_group_list = '{5, 700, 700, 700, 700, 96, 97, 98, 99, 100, 2000};

        apb_write(CTRL, 32'h0000_0001, 1'b0);
        apb_check(STATUS, 32'h0000_0001);
        apb_write(CTRL, 32'h0000_0001, 1'b1);

        send_region(1022, 4, -1, 0, first_cycle, last_cycle);
        $display("region 1: %0d beats accepted in %0d cycles", 4 * 288, last_cycle - first_cycle + 1);
        expect_equal("cycles for 1152 beats", 32'(last_cycle - first_cycle + 1), 32'd1152);

        ready_percent = 60;
        wanted      = '{32'h1001_0100, 32'h2000_0001, 32'h3000_0005,
                        32'h1101_0100, 32'h2000_0001, 32'h3002_02BC,
                        32'h1201_0000, 32'h2000_0000,
                        32'h1301_0101, 32'h2000_0001, 32'h3007_07D0, 32'h4000_0000};
        wanted_last = '{1'b0, 1'b0, 1'b1,
                        1'b0, 1'b0, 1'b1,
                        1'b0, 1'b1,
                        1'b0, 1'b0, 1'b0, 1'b1};
        wait_results(wanted.size());
        check_results(wanted, wanted_last);

        wait_idle();
        apb_check(STATUS, 32'h0000_0002);
        apb_check(VERDICT, 32'h0000_1111);
        apb_check(NODES_P0, 32'd1);
        apb_check(NODES_P0 + 12'h4, 32'd1);
        apb_check(NODES_P0 + 12'h8, 32'd0);
        apb_check(NODES_P0 + 12'hC, 32'd1);
        apb_check(LIST_P0, 32'h0001_0001);
        apb_check(LIST_P0 + 12'h4, 32'h0004_0004);
        apb_check(LIST_P0 + 12'h8, 32'h0000_0000);
        apb_check(LIST_P0 + 12'hC, 32'h0001_0001);

        // Each solver loads the 51 must-repair slots from its lane before it
        // searches, so no map is done within 53 cycles of the hand-off.
        for (int p = 0; p < 4; p++) begin
            $display("plane %0d job taken at cycle %0d, done at %0d", p, job_taken[p], plane_solved[p]);
            expect_equal($sformatf("plane %0d slots loaded before the search", p),
                         {31'd0, plane_solved[p] - job_taken[p] >= 53}, 32'd1);
        end

        if (LANES == 3) begin
            $display("plane 3 job offered at cycle %0d, solver 0 released at %0d, job taken at %0d",
                     plane3_offered, solver0_released, job_taken[3]);
            expect_equal("plane 3 waits for solver 0", {31'd0, job_taken[3] > solver0_released}, 32'd1);
            expect_equal("plane 3 offered before solver 0 was free", {31'd0, plane3_offered < solver0_released}, 32'd1);
        end

        // Region 2: one block with an order error at beat 9
        ready_percent = 100;
        fail_plane_list.delete();
        fail_rel_list.delete();
        fail_group_list.delete();
        apb_write(REGION, 32'h0000_0005, 1'b0);
        apb_write(CTRL, 32'h0000_0001, 1'b0);
        send_region(5, 1, 9, 20, first_cycle, last_cycle);

        wanted      = '{32'h1006_0000, 32'h2000_0000, 32'h1106_0000, 32'h2000_0000,
                        32'h1206_0000, 32'h2000_0000, 32'h1306_0000, 32'h2000_0000};
        wanted_last = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
        wait_results(wanted.size());
        check_results(wanted, wanted_last);

        wait_idle();
        apb_check(STATUS, 32'h0000_000E);
        apb_check(VERDICT, 32'h0000_6666);
        apb_check(NODES_P0, 32'd0);

        $display("%0d checks, %0d mismatches", checks, errors);
        if (errors != 0) begin
            $fatal(1, "smoke test FAILED");
        end
        $display("smoke test PASSED");
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $fatal(1, "smoke test timed out");
    end

endmodule
