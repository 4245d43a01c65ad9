// ============================================================================
// apb_idle_probe_tb.sv : PREADY outside the access phase
// ============================================================================

`timescale 1ns / 1ps

module apb_idle_probe_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    // Registers
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_REGION     = 12'h008;
    localparam logic [11:0] ADDR_SPARES     = 12'h00C;
    localparam logic [11:0] ADDR_RETIRES    = 12'h010;
    localparam logic [11:0] ADDR_NODE_LIMIT = 12'h014;
    localparam logic [11:0] ADDR_STATUS     = 12'h020;
    localparam logic [11:0] ADDR_VERDICT    = 12'h024;
    localparam logic [11:0] ADDR_HOLE       = 12'h01C;
    localparam logic [11:0] ADDR_BEYOND     = 12'h050;

    // Writable bits and reset values
    localparam logic [31:0] REGION_MASK      = 32'h007F_03FF;
    localparam logic [31:0] SPARES_MASK      = 32'h07FF_FFFF;
    localparam logic [31:0] RETIRES_MASK     = 32'h0000_000F;
    localparam logic [31:0] NODE_LIMIT_MASK  = 32'h00FF_FFFF;
    localparam logic [31:0] REGION_RESET     = 32'h007F_0000;
    localparam logic [31:0] SPARES_RESET     = 32'h0492_4924;
    localparam logic [31:0] RETIRES_RESET    = 32'h0000_000F;
    localparam logic [31:0] NODE_LIMIT_RESET = 32'h00FF_FFFF;

    // Traffic
    localparam int TRANSFERS = 300;
    localparam int MAX_GAP   = 3;

    // Bounds
    localparam int  SETTLE_PCLK    = 8;
    localparam int  APB_WAIT       = 20;
    localparam int  MAX_ERRORS     = 5;
    localparam real PCLK_NS        = 20.0;
    localparam real PCLK_OFFSET_NS = 3.7;
    localparam real RESET_NS       = 200.0;
    localparam real WATCHDOG_NS    = 1.0e6;

    real clk_ns = 12.0;
    int  seed   = 1;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk        = 1'b0;
    logic        rst_n      = 1'b0;
    logic        pclk       = 1'b0;
    logic        presetn    = 1'b0;

    wire         fail_ready;
    wire         res_valid;
    wire  [31:0] res_data;
    wire         res_last;

    logic        psel       = 1'b0;
    logic        penable    = 1'b0;
    logic        pwrite     = 1'b0;
    logic [11:0] paddr      = '0;
    logic [31:0] pwdata     = '0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;

    wire  [7:0]  scan_out;

    repair_analyzer dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .pclk       (pclk),
        .presetn    (presetn),
        .fail_valid (1'b0),
        .fail_ready (fail_ready),
        .fail_flags (32'd0),
        .fail_plane (2'd0),
        .fail_block (10'd0),
        .fail_word  (7'd0),
        .res_valid  (res_valid),
        .res_ready  (1'b1),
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

    // ========================================================================
    // Reporting
    // ========================================================================

    int    errors     = 0;
    bit    finished   = 1'b0;
    string step_label = "reset";

    function automatic void finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d check(s) failed", errors);
            $error("APB probe checks failed");
        end
        $finish;
    endfunction

    function automatic void fail(input string message);
        if (finished) begin
            return;
        end
        errors++;
        $display("ERROR %0.1f ns, %s: %s", $realtime, step_label, message);
        if (errors >= MAX_ERRORS) begin
            finish_run();
        end
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        real period;
        if ($value$plusargs("period_ns=%f", period)) begin
            clk_ns = period;
        end
        forever #(clk_ns / 2.0) clk = ~clk;
    end

    initial begin
        #(PCLK_OFFSET_NS);
        forever #(PCLK_NS / 2.0) pclk = ~pclk;
    end

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog expired");
        finish_run();
    end

    // ========================================================================
    // Pseudo-random numbers
    // ========================================================================

    // Own generator, so that every simulator repeats the same traffic
    int unsigned rng = 32'h0F1E_2D3C;

    function automatic int unsigned random_next();
        rng ^= rng << 13;
        rng ^= rng >> 17;
        rng ^= rng << 5;
        return rng;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_next() % limit);
    endfunction

    // ========================================================================
    // PREADY rule
    // ========================================================================

    // PREADY is checked at every pclk edge, idle and setup phases included,
    // because the Interface document holds it at 0 outside the access phase.
    // A master samples it only in the access phase, so the main testbench
    // sees no difference there.
    bit    checking      = 1'b0;
    bit    access_before = 1'b0;
    int    idle_edges    = 0;
    int    setup_edges   = 0;
    int    access_edges  = 0;
    int    back_to_back  = 0;
    string phase         = "";

    int          apb_done  = 0;
    logic [31:0] apb_data  = '0;
    logic        apb_error = 1'b0;

    always @(posedge pclk) begin
        if (checking) begin
            if (psel && penable) begin
                access_edges++;
                if (pready !== 1'b1) begin
                    fail($sformatf("pready is %b in the access phase to 0x%03h", pready, paddr));
                end
            end else begin
                if (psel) begin
                    setup_edges++;
                    phase = "a setup";
                end else begin
                    idle_edges++;
                    phase = "an idle";
                end
                if (access_before) begin
                    back_to_back += psel;
                    phase = {phase, " cycle right after an access phase"};
                end else begin
                    phase = {phase, " cycle"};
                end
                if (pready !== 1'b0) begin
                    fail($sformatf("pready is %b in %s", pready, phase));
                end
            end
            access_before = psel && penable;
        end
        if (psel && penable && pready === 1'b1) begin
            apb_data  = prdata;
            apb_error = pslverr;
            apb_done++;
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    // Called at a negedge of pclk, and returns at a negedge after the gap.
    // A gap of 0 leaves PSEL high, so the next setup phase follows the
    // access phase at once.
    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input int gap, output logic [31:0] read_data, output logic error);
        int done_before;
        int waited;

        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);

        penable     = 1'b1;
        done_before = apb_done;
        waited      = 0;
        do begin
            @(negedge pclk);
            waited++;
        end while (apb_done == done_before && waited < APB_WAIT);
        if (apb_done == done_before) begin
            fail($sformatf("access to 0x%03h never completed", address));
        end
        read_data = apb_data;
        error     = apb_error;

        if (gap > 0) begin
            psel    = 1'b0;
            penable = 1'b0;
            pwrite  = 1'b0;
            paddr   = 12'(random_next());
            pwdata  = random_next();
            repeat (gap) @(negedge pclk);
        end
    endtask

    // ========================================================================
    // Register model
    // ========================================================================

    logic [31:0] region     = REGION_RESET;
    logic [31:0] spares     = SPARES_RESET;
    logic [31:0] retires    = RETIRES_RESET;
    logic [31:0] node_limit = NODE_LIMIT_RESET;

    function automatic logic [31:0] spares_clamped(input logic [31:0] data);
        logic [31:0] stored;
        stored = '0;
        for (int group = 0; group < 9; group++) begin
            stored[3*group +: 3] = (data[3*group +: 3] > 3'd4) ? 3'd4 : data[3*group +: 3];
        end
        return stored;
    endfunction

    // One access with its expected outcome. ID and STATUS change between
    // revisions, so their data are not checked.
    task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input int gap);
        logic [31:0] read_data;
        logic        error;
        logic        expect_error;
        logic        known;
        logic [31:0] expected;

        expect_error = 1'b0;
        known        = 1'b1;
        expected     = '0;
        case (address)
            ADDR_REGION: begin
                if (write) region = data & REGION_MASK;
                expected = region;
            end
            ADDR_SPARES: begin
                if (write) spares = spares_clamped(data & SPARES_MASK);
                expected = spares;
            end
            ADDR_RETIRES: begin
                if (write) retires = data & RETIRES_MASK;
                expected = retires;
            end
            ADDR_NODE_LIMIT: begin
                if (write) node_limit = data & NODE_LIMIT_MASK;
                expected = node_limit;
            end
            ADDR_CTRL: begin
                expected = '0;
            end
            ADDR_ID, ADDR_STATUS, ADDR_VERDICT: begin
                expect_error = write;
                known        = 1'b0;
            end
            default: begin
                expect_error = 1'b1;
            end
        endcase

        transfer(write, address, data, gap, read_data, error);

        if (error !== expect_error) begin
            fail($sformatf("%s of 0x%03h gave pslverr %b", write ? "write" : "read", address, error));
        end
        if (!write && known && !expect_error && read_data !== expected) begin
            fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, read_data, expected));
        end
    endtask

    function automatic logic [11:0] random_address();
        case (random_below(10))
            0:       return ADDR_REGION;
            1:       return ADDR_SPARES;
            2:       return ADDR_RETIRES;
            3:       return ADDR_NODE_LIMIT;
            4:       return ADDR_CTRL;
            5:       return ADDR_ID;
            6:       return ADDR_STATUS;
            7:       return ADDR_HOLE;
            8:       return ADDR_BEYOND + 12'(4 * random_below(1004));
            default: return ADDR_VERDICT;
        endcase
    endfunction

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin : stimulus
        logic        write;
        logic [11:0] address;
        logic [31:0] data;

        if ($value$plusargs("seed=%d", seed)) begin
            rng = (32'h9E37_79B9 ^ (int'(seed) * 32'h85EB_CA6B)) | 32'h1;
        end

        // Both resets, then a few edges for the synchronizers
        #(RESET_NS);
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (SETTLE_PCLK) @(negedge pclk);
        checking = 1'b1;
        repeat (2) @(negedge pclk);

        // Fixed pairs, so that every seed has both kinds of gap
        step_label = "pairs";
        access(1'b0, ADDR_REGION, '0, 0);
        access(1'b1, ADDR_REGION, 32'h0035_0123, 0);
        access(1'b0, ADDR_REGION, '0, 1);
        access(1'b1, ADDR_RETIRES, 32'h0000_0007, 1);
        access(1'b0, ADDR_RETIRES, '0, 0);
        access(1'b1, ADDR_ID, 32'h0000_0001, 0);
        access(1'b0, ADDR_HOLE, '0, 2);

        // Random traffic with gaps of 0 to MAX_GAP cycles
        step_label = "random";
        for (int index = 0; index < TRANSFERS; index++) begin
            address = random_address();
            write   = (random_below(3) == 0) && (address != ADDR_CTRL);
            data    = random_next();
            access(write, address, data, random_below(MAX_GAP + 1));
        end

        // Idle to the end
        psel    = 1'b0;
        penable = 1'b0;
        repeat (4) @(negedge pclk);

        $display("apb_idle_probe: %0d transfers, %0d access, %0d setup (%0d right after an access) and %0d idle edges checked",
                 TRANSFERS + 7, access_edges, setup_edges, back_to_back, idle_edges);
        if (back_to_back == 0 || idle_edges == 0) begin
            fail("the traffic had no back-to-back transfer or no idle cycle");
        end
        finish_run();
    end

endmodule
