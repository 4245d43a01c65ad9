// ============================================================================
// start_reset_tb.sv : core reset across a START at the top level
// ============================================================================

`timescale 1ns / 1ps

module start_reset_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    // Registers
    localparam logic [11:0] ADDR_CTRL   = 12'h004;
    localparam logic [11:0] ADDR_REGION = 12'h008;
    localparam logic [11:0] ADDR_STATUS = 12'h020;

    localparam logic [31:0] STATUS_DONE = 32'h0000_0002;

    // One block from block 5
    localparam int BLOCK_FIRST = 5;
    localparam int BEATS       = 288;

    // Reset phases of each run
    localparam int AFTER_STEPS  = 12;
    localparam int BEFORE_STEPS = 8;

    // Offsets of the START write to the clk edges, one run of each phase at
    // each. The pclk edge that first samples the core's acknowledge then
    // falls on either side of the rise of fail_ready. The periods of 20 ns
    // and 200 ns allow three offsets and 60 ns only one, which the three
    // runs then repeat.
    localparam int WRITE_OFFSETS = 3;

    // Bounds
    localparam int  WATCH_CLK      = 400;
    localparam int  BUSY_PCLK      = 100;
    localparam int  START_CLK      = 40;
    localparam int  MAP_CLK        = 20000;
    localparam int  APB_WAIT       = 50;
    localparam real EDGE_MARGIN_NS = 0.3;
    localparam real PCLK_OFFSET_NS = 3.7;

    real clk_ns     = 12.0;
    real pclk_ns    = 20.0;
    real reset_ns   = 160.0;
    bit  clocks_set = 1'b0;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk        = 1'b0;
    logic        rst_n      = 1'b0;
    logic        pclk       = 1'b0;
    logic        presetn    = 1'b0;

    logic        fail_valid = 1'b0;
    wire         fail_ready;
    logic [31:0] fail_flags = '0;
    logic [1:0]  fail_plane = '0;
    logic [9:0]  fail_block = '0;
    logic [6:0]  fail_word  = '0;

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
        .fail_valid (fail_valid),
        .fail_ready (fail_ready),
        .fail_flags (fail_flags),
        .fail_plane (fail_plane),
        .fail_block (fail_block),
        .fail_word  (fail_word),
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
    // Clocks
    // ========================================================================

    initial begin
        wait (clocks_set);
        forever #(clk_ns / 2.0) clk = ~clk;
    end

    initial begin
        wait (clocks_set);
        #(PCLK_OFFSET_NS);
        forever #(pclk_ns / 2.0) pclk = ~pclk;
    end

    int clk_count = 0;

    always @(posedge clk) begin
        clk_count++;
    end

    function automatic int clk_cycles(input real length_ns);
        return int'(length_ns / clk_ns) + 1;
    endfunction

    // Distance from a time to the nearest edge of a clock
    function automatic real edge_distance(input real time_ns, input real first_ns, input real half_ns);
        real offset;
        offset = (time_ns - first_ns) - half_ns * $floor((time_ns - first_ns) / half_ns);
        return (offset < half_ns - offset) ? offset : half_ns - offset;
    endfunction

    function automatic real clk_offset(input real time_ns);
        real offset;
        offset = time_ns - clk_ns / 2.0;
        return offset - clk_ns * $floor(offset / clk_ns);
    endfunction

    function automatic bit clear_of_edges(input real time_ns);
        return edge_distance(time_ns, 0.0, clk_ns / 2.0) >= EDGE_MARGIN_NS
            && edge_distance(time_ns, PCLK_OFFSET_NS, pclk_ns / 2.0) >= EDGE_MARGIN_NS;
    endfunction

    // A reset edge on a clock edge would leave the outcome to the order of
    // events, so each one is moved to the nearest time within the given
    // bounds that keeps clear of both clocks.
    function automatic real clear_time(input real wanted_ns, input real low_ns, input real high_ns);
        real candidate;
        for (int step = 0; step < 60; step++) begin
            candidate = wanted_ns + 0.1 * real'((step + 1) / 2) * ((step % 2 == 0) ? 1.0 : -1.0);
            if (candidate >= low_ns && candidate <= high_ns && clear_of_edges(candidate)) begin
                return candidate;
            end
        end
        return wanted_ns;
    endfunction

    // ========================================================================
    // Reporting
    // ========================================================================

    int    errors     = 0;
    int    cases      = 0;
    int    failed     = 0;
    string case_label = "setup";

    function automatic void fail(input string message);
        errors++;
        $display("  ERROR %0.1f ns, %s: %s", $realtime, case_label, message);
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    int          apb_done    = 0;
    logic [31:0] apb_data    = '0;
    logic        apb_error   = 1'b0;
    int          starts      = 0;
    real         start_ns    = 0.0;
    int          start_rises = 0;

    int          ready_rises = 0;
    real         rise_ns     = 0.0;
    bit          armed       = 1'b0;

    // Access phase ends on the posedge, stimulus on the negedge
    always @(posedge pclk) begin
        if (psel && penable && pready === 1'b1) begin
            apb_data  = prdata;
            apb_error = pslverr;
            apb_done++;
            if (pwrite && paddr == ADDR_CTRL && pwdata[0] && pslverr === 1'b0) begin
                starts++;
                start_ns    = $realtime;
                start_rises = ready_rises;
            end
        end
    end

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        int done_before;
        int waited;
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        done_before = apb_done;
        waited  = 0;
        while (apb_done == done_before && waited < APB_WAIT) begin
            @(negedge pclk);
            waited++;
        end
        psel      = 1'b0;
        penable   = 1'b0;
        pwrite    = 1'b0;
        read_data = apb_data;
        error     = apb_error;
        if (apb_done == done_before) begin
            fail($sformatf("APB access to 0x%03h never completed", address));
            error = 1'b1;
        end
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_access(1'b0, address, '0, data, error);
        if (error !== 1'b0) begin
            fail($sformatf("read of 0x%03h gave PSLVERR", address));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output logic error);
        logic [31:0] unused;
        apb_access(1'b1, address, data, unused, error);
    endtask

    // Reads STATUS until BUSY reads 0 or the time is up
    task automatic poll_idle(input real limit_ns, output logic [31:0] status, output bit idle);
        real deadline_ns;
        deadline_ns = $realtime + limit_ns;
        idle = 1'b0;
        do begin
            reg_read(ADDR_STATUS, status);
            if (status[0] === 1'b0) begin
                idle = 1'b1;
                return;
            end
        end while ($realtime < deadline_ns);
    endtask

    // ========================================================================
    // Streams
    // ========================================================================

    always @(posedge fail_ready) begin
        if (armed) begin
            ready_rises++;
            rise_ns = $realtime;
        end
    end

    // Beats are driven at the negedge. fail_ready only changes at a posedge
    // outside reset, so the value seen here is the one the transfer uses.
    bit feeding    = 1'b0;
    int beats      = 0;
    bit ready_seen = 1'b0;

    always @(negedge clk) begin
        if (fail_valid && ready_seen) begin
            beats++;
        end
        if (feeding && beats < BEATS) begin
            fail_valid = 1'b1;
            fail_plane = 2'(beats % 4);
            fail_block = 10'((BLOCK_FIRST + beats / BEATS) % 1024);
            fail_word  = 7'((beats / 4) % 72);
            fail_flags = '0;
        end else begin
            fail_valid = 1'b0;
        end
        ready_seen = fail_ready;
    end

    // res_ready stays 1, so every word seen valid is taken at the next posedge
    int maps     = 0;
    bit map_open = 1'b0;

    always @(negedge clk) begin
        if (armed && res_valid === 1'b1) begin
            if (!map_open && (res_data[31:28] != 4'h1 || res_data[25:24] != 2'(maps % 4))) begin
                fail($sformatf("map %0d starts with 0x%08h, header of plane %0d expected", maps, res_data, maps % 4));
            end
            map_open = !res_last;
            if (res_last) begin
                maps++;
            end
        end
    end

    // ========================================================================
    // Region steps
    // ========================================================================

    real shortest_latency_ns = 1.0e9;

    // Write START and wait for fail_ready
    task automatic start_region(output bit running);
        logic error;
        int   limit;
        running = 1'b0;
        reg_write(ADDR_CTRL, 32'h1, error);
        if (error !== 1'b0) begin
            fail("START refused with PSLVERR");
            return;
        end
        limit = clk_count + START_CLK;
        wait (ready_rises != start_rises || clk_count >= limit);
        if (ready_rises == start_rises) begin
            fail($sformatf("fail_ready did not rise within %0d clk cycles of START", START_CLK));
            return;
        end
        running = 1'b1;
        if (rise_ns - start_ns < shortest_latency_ns) begin
            shortest_latency_ns = rise_ns - start_ns;
        end
    endtask

    // Feed the running region and check that it ends idle and done
    task automatic finish_region();
        int          maps_before;
        int          limit;
        logic [31:0] status;
        bit          idle;
        maps_before = maps;
        map_open    = 1'b0;
        beats       = 0;
        feeding     = 1'b1;
        limit       = clk_count + 2 * BEATS;
        wait (beats >= BEATS || clk_count >= limit);
        feeding = 1'b0;
        if (beats != BEATS) begin
            fail($sformatf("%0d of %0d beats accepted", beats, BEATS));
            return;
        end
        limit = clk_count + MAP_CLK;
        wait (maps - maps_before >= 4 || clk_count >= limit);
        if (maps - maps_before != 4) begin
            fail($sformatf("%0d of 4 maps received", maps - maps_before));
            return;
        end
        poll_idle(BUSY_PCLK * pclk_ns, status, idle);
        if (!idle) begin
            fail($sformatf("BUSY still 1 %0d pclk cycles after the last map", BUSY_PCLK));
        end else if (status !== STATUS_DONE) begin
            fail($sformatf("STATUS reads 0x%08h after the region, 0x%08h expected", status, STATUS_DONE));
        end
    endtask

    // Wait for the pclk negedge from which a write completes nearest to the
    // wanted offset after a clk posedge. The access that starts here takes
    // its setup at the next negedge and completes 1.5 pclk periods later.
    task automatic align_start(input int write_offset);
        real wanted_ns;
        real distance_ns;
        real best_ns;
        int  best;
        @(negedge pclk);
        wanted_ns = clk_ns * (real'(write_offset) + 0.5) / real'(WRITE_OFFSETS);
        best_ns   = clk_ns;
        best      = 0;
        for (int wait_cycles = 0; wait_cycles < 12; wait_cycles++) begin
            distance_ns = edge_distance($realtime + (real'(wait_cycles) + 2.5) * pclk_ns - wanted_ns,
                                        clk_ns / 2.0, clk_ns);
            if (distance_ns < best_ns - 0.01) begin
                best_ns = distance_ns;
                best    = wait_cycles;
            end
        end
        repeat (best) @(negedge pclk);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    real release_ns = 0.0;

    // rst_n alone, from the given time, held at least the minimum length
    task automatic core_reset(input real fall_ns);
        if (fall_ns > $realtime) begin
            #(fall_ns - $realtime);
        end
        rst_n = 1'b0;
        #0.1;
        if (fail_ready !== 1'b0 || res_valid !== 1'b0) begin
            fail($sformatf("fail_ready %b res_valid %b just after rst_n fell", fail_ready, res_valid));
        end
        release_ns = clear_time(fall_ns + reset_ns, fall_ns + reset_ns, fall_ns + reset_ns + 3.0);
        #(release_ns - $realtime);
        rst_n = 1'b1;
    endtask

    // Both resets bring the block back to idle after a failed case
    task automatic both_resets();
        logic error;
        #(clear_time($realtime + 1.0, $realtime + 1.0, $realtime + 5.0) - $realtime);
        rst_n   = 1'b0;
        presetn = 1'b0;
        feeding = 1'b0;
        #(clear_time($realtime + reset_ns, $realtime + reset_ns, $realtime + reset_ns + 3.0) - $realtime);
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (6) @(posedge pclk);
        repeat (6) @(posedge clk);
        map_open = 1'b0;
        reg_write(ADDR_REGION, 32'(BLOCK_FIRST), error);
        if (error !== 1'b0) begin
            fail("REGION write refused");
        end
    endtask

    // ========================================================================
    // Watch after release
    // ========================================================================

    // STATUS is read without pause from the release of rst_n to the end of
    // the window, and fail_ready is counted all along.
    int          watch_rises;
    real         watch_idle_ns;
    bit          watch_busy_again;
    int          watch_busy_reads;
    int          watch_reads;
    logic [31:0] watch_status;

    task automatic watch_release();
        real         window_ns;
        int          rises_before;
        logic [31:0] status;
        rises_before     = ready_rises;
        window_ns        = (WATCH_CLK * clk_ns > BUSY_PCLK * pclk_ns) ? WATCH_CLK * clk_ns : BUSY_PCLK * pclk_ns;
        watch_idle_ns    = -1.0;
        watch_busy_again = 1'b0;
        watch_busy_reads = 0;
        watch_reads      = 0;
        while ($realtime < release_ns + window_ns) begin
            reg_read(ADDR_STATUS, status);
            watch_reads++;
            if (status[0] !== 1'b0) begin
                watch_busy_reads++;
                if (watch_idle_ns >= 0.0) begin
                    watch_busy_again = 1'b1;
                end
            end else if (watch_idle_ns < 0.0) begin
                watch_idle_ns = $realtime - release_ns;
            end
            watch_status = status;
        end
        watch_rises = ready_rises - rises_before;
    endtask

    // The region is gone: no fail_ready, BUSY 0 in time and for good, and
    // the status of a core out of reset
    function automatic void expect_abandoned();
        if (watch_rises != 0) begin
            fail($sformatf("fail_ready rose %0d time(s) after the release", watch_rises));
        end
        if (watch_idle_ns < 0.0) begin
            fail($sformatf("BUSY read 1 in all %0d STATUS reads after the release", watch_reads));
        end else if (watch_idle_ns > BUSY_PCLK * pclk_ns) begin
            fail($sformatf("BUSY first read 0 %0.1f ns after the release", watch_idle_ns));
        end
        if (watch_busy_again) begin
            fail("BUSY read 1 again after reading 0");
        end
        if (watch_status !== 32'h0) begin
            fail($sformatf("STATUS reads 0x%08h at the end of the watch, 0 expected", watch_status));
        end
    endfunction

    // ========================================================================
    // Cases
    // ========================================================================

    function automatic void close_case(input int errors_before, input string outcome);
        cases++;
        if (errors == errors_before) begin
            $display("CASE PASS  %s: %s", case_label, outcome);
        end else begin
            failed++;
            $display("CASE FAIL  %s: %0d error(s)", case_label, errors - errors_before);
        end
    endfunction

    // rst_n falls within one pclk period after the clk edge that raised fail_ready
    task automatic after_rise_case(input int step, input int write_offset);
        int   errors_before;
        int   starts_before;
        int   limit;
        real  phase_ns;
        logic error;
        bit   reset_done;
        bit   running;
        errors_before = errors;
        starts_before = starts;
        phase_ns      = pclk_ns * (real'(step) + 0.5) / real'(AFTER_STEPS);
        reset_done    = 1'b0;
        case_label    = $sformatf("pclk %0.1f ns, rst_n %0.2f ns after fail_ready", pclk_ns, phase_ns);

        align_start(write_offset);
        fork
            reg_write(ADDR_CTRL, 32'h1, error);
            begin
                limit = clk_count + clk_cycles((APB_WAIT + 3) * pclk_ns);
                wait (starts != starts_before || clk_count >= limit);
                limit = clk_count + START_CLK;
                wait ((starts != starts_before && ready_rises != start_rises) || clk_count >= limit);
                if (starts != starts_before && ready_rises != start_rises) begin
                    phase_ns = clear_time(rise_ns + phase_ns, rise_ns, rise_ns + pclk_ns) - rise_ns;
                    case_label = $sformatf("pclk %0.1f ns, fail_ready %0.1f ns after START, rst_n %0.2f ns after it",
                                           pclk_ns, rise_ns - start_ns, phase_ns);
                    if (rise_ns - start_ns < shortest_latency_ns) begin
                        shortest_latency_ns = rise_ns - start_ns;
                    end
                    core_reset(rise_ns + phase_ns);
                    reset_done = 1'b1;
                end
            end
        join

        if (error !== 1'b0) begin
            fail("START refused with PSLVERR");
        end
        if (!reset_done) begin
            fail("fail_ready did not rise after START, so the reset was not applied");
        end else begin
            watch_release();
            expect_abandoned();
        end

        if (errors == errors_before) begin
            start_region(running);
            if (running) begin
                finish_region();
            end
        end
        if (errors != errors_before) begin
            both_resets();
        end
        close_case(errors_before, $sformatf("BUSY 0 %0.1f ns after the release, %0d STATUS reads",
                                            watch_idle_ns, watch_reads));
    endtask

    // rst_n falls between the START write and the rise of fail_ready
    task automatic before_rise_case(input int step, input int write_offset);
        int    errors_before;
        int    starts_before;
        int    limit;
        real   window_ns;
        real   phase_ns;
        logic  error;
        bit    reset_done;
        bit    running;
        string outcome;
        errors_before = errors;
        starts_before = starts;
        window_ns     = shortest_latency_ns - clk_ns / 2.0;
        phase_ns      = window_ns * (real'(step) + 0.5) / real'(BEFORE_STEPS);
        reset_done    = 1'b0;
        outcome       = "";
        case_label    = $sformatf("pclk %0.1f ns, rst_n %0.2f ns after START", pclk_ns, phase_ns);

        align_start(write_offset);
        fork
            reg_write(ADDR_CTRL, 32'h1, error);
            begin
                limit = clk_count + clk_cycles((APB_WAIT + 3) * pclk_ns);
                wait (starts != starts_before || clk_count >= limit);
                if (starts != starts_before) begin
                    phase_ns = clear_time(start_ns + phase_ns, start_ns, start_ns + window_ns) - start_ns;
                    case_label = $sformatf("pclk %0.1f ns, START %0.1f ns after a clk edge, rst_n %0.2f ns after it",
                                           pclk_ns, clk_offset(start_ns), phase_ns);
                    #(start_ns + phase_ns - $realtime);
                    if (ready_rises != start_rises || fail_ready !== 1'b0) begin
                        fail("fail_ready rose before the planned reset, so the case did not run");
                    end else begin
                        core_reset($realtime);
                        reset_done = 1'b1;
                    end
                end
            end
        join

        if (error !== 1'b0) begin
            fail("START refused with PSLVERR");
        end
        if (reset_done) begin
            watch_release();
            if (watch_rises > 1) begin
                fail($sformatf("fail_ready rose %0d times after the release", watch_rises));
            end else if (watch_rises == 1) begin
                outcome = "region started after the release";
                if (watch_busy_reads != watch_reads) begin
                    fail($sformatf("BUSY read 0 in %0d of %0d STATUS reads while the region ran",
                                   watch_reads - watch_busy_reads, watch_reads));
                end
                if (errors == errors_before) begin
                    finish_region();
                end
            end else begin
                outcome = $sformatf("region abandoned, BUSY 0 %0.1f ns after the release", watch_idle_ns);
                expect_abandoned();
            end
            if (ready_rises - start_rises > 1) begin
                fail($sformatf("fail_ready rose %0d times after one START", ready_rises - start_rises));
            end
        end

        if (errors == errors_before) begin
            start_region(running);
            if (running) begin
                finish_region();
            end
        end
        if (errors != errors_before) begin
            both_resets();
        end
        close_case(errors_before, outcome);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        real  slower_ns;
        logic error;
        bit   running;

        void'($value$plusargs("clk_ns=%f", clk_ns));
        void'($value$plusargs("pclk_ns=%f", pclk_ns));
        slower_ns  = (pclk_ns > clk_ns) ? pclk_ns : clk_ns;
        reset_ns   = (8.0 * slower_ns > 160.0) ? 8.0 * slower_ns : 160.0;
        clocks_set = 1'b1;
        $display("start_reset: clk %0.1f ns, pclk %0.1f ns, resets held %0.1f ns", clk_ns, pclk_ns, reset_ns);

        // Both resets, then one plain region to learn the START latency
        #(reset_ns + 1.3);
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (6) @(posedge pclk);
        armed = 1'b1;
        reg_write(ADDR_REGION, 32'(BLOCK_FIRST), error);
        if (error !== 1'b0) begin
            fail("REGION write refused");
        end
        case_label = "plain region";
        start_region(running);
        if (running) begin
            finish_region();
        end
        if (errors != 0) begin
            $display("start_reset: FAIL, a plain region did not run");
            $fatal(1, "start_reset: plain region failed");
        end
        $display("start_reset: fail_ready rose %0.1f ns after START", shortest_latency_ns);

        for (int step = 0; step < AFTER_STEPS; step++) begin
            for (int write_offset = 0; write_offset < WRITE_OFFSETS; write_offset++) begin
                after_rise_case(step, write_offset);
            end
        end
        for (int step = 0; step < BEFORE_STEPS; step++) begin
            for (int write_offset = 0; write_offset < WRITE_OFFSETS; write_offset++) begin
                before_rise_case(step, write_offset);
            end
        end

        $display("start_reset: pclk %0.1f ns, %0d cases, %0d failed", pclk_ns, cases, failed);
        if (failed != 0) begin
            $display("start_reset: FAIL");
            $fatal(1, "start_reset: %0d case(s) failed", failed);
        end
        $display("start_reset: PASS");
        $finish;
    end

    // Watchdog
    initial begin
        wait (clocks_set);
        #(200000.0 * pclk_ns);
        $display("start_reset: FAIL, timed out");
        $fatal(1, "start_reset: timed out");
    end

endmodule
