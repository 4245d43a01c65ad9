// ============================================================================
// repair_analyzer_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module repair_analyzer_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    // Register map
    localparam logic [11:0] ADDR_ID         = 12'h000;
    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_REGION     = 12'h008;
    localparam logic [11:0] ADDR_SPARES     = 12'h00C;
    localparam logic [11:0] ADDR_RETIRES    = 12'h010;
    localparam logic [11:0] ADDR_NODE_LIMIT = 12'h014;
    localparam logic [11:0] ADDR_ECC        = 12'h018;
    localparam logic [11:0] ADDR_STATUS     = 12'h020;
    localparam logic [11:0] ADDR_VERDICT    = 12'h024;
    localparam logic [11:0] ADDR_NODES      = 12'h030;
    localparam logic [11:0] ADDR_LIST       = 12'h040;

    // Reset values
    localparam logic [31:0] ID_VALUE         = 32'h494A_0100;
    localparam logic [31:0] REGION_RESET     = 32'h007F_0000;
    localparam logic [31:0] SPARES_RESET     = 32'h0492_4924;
    localparam logic [31:0] RETIRES_RESET    = 32'h0000_000F;
    localparam logic [31:0] NODE_LIMIT_RESET = 32'h00FF_FFFF;

    // STATUS fields
    localparam int STATUS_BUSY = 0;
    localparam int STATUS_DONE = 1;

    // Case files
    localparam logic [31:0] CASE_MAGIC   = 32'h1CA5_E001;
    localparam logic [31:0] NOT_CHECKED  = 32'hFFFF_FFFF;
    localparam int          CASE_WORDS   = 1 << 18;
    localparam int          RECORD_BASE  = 24;
    localparam int          MAX_RESULTS  = 256;

    // Geometry
    localparam int BEATS_PER_BLOCK = 288;
    localparam int MAX_BEATS       = 128 * BEATS_PER_BLOCK;
    localparam int GROUPS          = 2304;

    // Timing
    localparam real PCLK_HALF_NS  = 10.0;
    localparam real PCLK_PHASE_NS = 3.7;
    localparam real RESET_NS      = 160.0;
    localparam real WATCHDOG_NS   = 20.0e6;
    localparam int  START_LIMIT   = 200;
    localparam int  BUSY_POLLS    = 100;
    localparam int  APB_WAIT      = 200;
    localparam int  REGION_CYCLES_GOAL = 37000;

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk        = 1'b0;
    logic        rst_n      = 1'b1;
    logic        pclk       = 1'b0;
    logic        presetn    = 1'b1;

    logic        fail_valid = 1'b0;
    wire         fail_ready;
    logic [31:0] fail_flags = '0;
    logic [1:0]  fail_plane = '0;
    logic [9:0]  fail_block = '0;
    logic [6:0]  fail_word  = '0;

    wire         res_valid;
    logic        res_ready  = 1'b1;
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

    logic        scan_en    = 1'b0;
    logic        test_mode  = 1'b0;
    logic [7:0]  scan_in    = '0;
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
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Run state and reporting
    // ========================================================================

    string test_name   = "";
    string case_folder = "tests/cases";
    string case_name   = "-";
    int    error_count = 0;
    int    max_errors  = 3;
    bit    finished    = 1'b0;
    bit    armed       = 1'b0;

    function automatic void finish_run();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d check(s) failed in run %s", error_count, test_name);
            $error("testbench checks failed");
        end
        $finish;
    endfunction

    function automatic void fail(input string message);
        if (!finished) begin
            error_count++;
            $display("ERROR %0.1f ns run %s case %s: %s", $realtime, test_name, case_name, message);
        end
    endfunction

    always @(error_count) begin
        if (error_count >= max_errors) begin
            finish_run();
        end
    end

    // A failure after which the run cannot go on
    function automatic void fatal(input string message);
        max_errors = 1;
        fail(message);
    endfunction

    // ========================================================================
    // Pseudo-random numbers
    // ========================================================================

    // Own generators, so that every simulator and netlist run repeats the
    // same traffic for a given seed
    int unsigned rng_main   = 32'h1234_5678;
    int unsigned rng_stream = 32'h2468_ACE1;
    int unsigned rng_result = 32'h1357_9BDF;
    int unsigned rng_apb    = 32'h0F1E_2D3C;

    function automatic int unsigned random_next(inout int unsigned state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    function automatic int random_below(inout int unsigned state, input int limit);
        if (limit <= 1) begin
            return 0;
        end
        return int'(random_next(state) % limit);
    endfunction

    function automatic void seed_generators(input int seed);
        int unsigned base;
        base = 32'h9E37_79B9 ^ (int'(seed) * 32'h85EB_CA6B);
        rng_main   = (base ^ 32'h1234_5678) | 32'h1;
        rng_stream = (base ^ 32'h2468_ACE0) | 32'h1;
        rng_result = (base ^ 32'h1357_9BDE) | 32'h1;
        rng_apb    = (base ^ 32'h0F1E_2D3C) | 32'h1;
        void'(random_next(rng_main));
        void'(random_next(rng_stream));
        void'(random_next(rng_result));
        void'(random_next(rng_apb));
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    real clk_half_ns = 6.0;

    initial begin
        real period;
        period = 12.0;
        if ($value$plusargs("period_ns=%f", period)) begin
            clk_half_ns = period / 2.0;
        end
        forever begin
            #(clk_half_ns);
            clk = ~clk;
        end
    end

    // pclk is asynchronous to clk, so its edges are offset by an odd phase
    initial begin
        #(PCLK_PHASE_NS);
        forever begin
            pclk = ~pclk;
            #(PCLK_HALF_NS);
        end
    end

    // ========================================================================
    // Case data
    // ========================================================================

    logic [31:0] case_words    [CASE_WORDS];
    logic [31:0] beat_flags    [MAX_BEATS];
    logic [31:0] expected_data [MAX_RESULTS];
    logic        expected_last [MAX_RESULTS];
    int          expected_plane[MAX_RESULTS];

    logic [31:0] case_region     = '0;
    logic [31:0] case_spares     = '0;
    logic [31:0] case_retires    = '0;
    logic [31:0] case_node_limit = '0;
    logic [31:0] case_ecc        = '0;
    logic [31:0] case_verdict    = '0;
    logic [31:0] case_status     = '0;
    logic [31:0] case_nodes [4];
    logic [31:0] case_list  [4];
    int          case_records    = 0;
    int          case_results    = 0;
    int          block_first     = 0;
    int          block_count     = 0;
    int          total_beats     = 0;
    longint      progress_limit  = 4000;

    // Planes are independent, so a case can be sent with its planes renamed:
    // plane p of the file becomes plane (p + rotation) mod 4, and its map,
    // verdict, node count and list count move with it. This puts each
    // directed pattern in front of every solver.
    int          case_rotation   = 0;
    int          case_words_used = CASE_WORDS;

    function automatic logic [31:0] region_stored(input logic [31:0] written);
        return written & 32'h007F_03FF;
    endfunction

    function automatic logic [31:0] spares_stored(input logic [31:0] written);
        logic [31:0] stored;
        stored = '0;
        for (int rg = 0; rg < 9; rg++) begin
            stored[3*rg +: 3] = (written[3*rg +: 3] > 3'd4) ? 3'd4 : written[3*rg +: 3];
        end
        return stored;
    endfunction

    function automatic logic [31:0] retires_stored(input logic [31:0] written);
        return written & 32'h0000_000F;
    endfunction

    function automatic logic [31:0] node_limit_stored(input logic [31:0] written);
        return written & 32'h00FF_FFFF;
    endfunction

    // Configuration of another case, read without disturbing the one running
    logic [31:0] header_words [CASE_WORDS];

    task automatic do_read_case_header(input string name);
        string path;
        int    handle;
        path = {case_folder, "/", name, ".mem"};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fatal({"cannot open ", path});
            return;
        end
        $fclose(handle);
        header_words[0] = '0;
        $readmemh(path, header_words);
        if (header_words[0] !== CASE_MAGIC) begin
            fatal($sformatf("%s: magic word is 0x%08h", path, header_words[0]));
        end
    endtask

    task automatic do_load_case(input string name);
        string  path;
        int     handle;
        int     record_key;
        int     previous_key;
        int     result_base;
        int     plane;
        int     map_start[4];
        int     map_end[4];
        longint budget;

        case_name = name;
        path = {case_folder, "/", name, ".mem"};
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fatal({"cannot open ", path});
            return;
        end
        $fclose(handle);

        // A short file must not leave the previous case behind
        for (int index = 0; index < case_words_used; index++) begin
            case_words[index] = '0;
        end
        $readmemh(path, case_words);
        if (case_words[0] !== CASE_MAGIC) begin
            fatal($sformatf("%s: magic word is 0x%08h", path, case_words[0]));
            return;
        end

        // Header
        case_region     = case_words[1];
        case_spares     = case_words[2];
        case_retires    = case_words[3];
        case_node_limit = case_words[4];
        case_records    = int'(case_words[5]);
        case_results    = int'(case_words[6]);
        case_ecc        = case_words[7];
        case_verdict    = case_words[8];
        for (int p = 0; p < 4; p++) begin
            case_nodes[(p + case_rotation) % 4] = case_words[9 + p];
            case_list[(p + case_rotation) % 4]  = case_words[13 + p];
            case_verdict[4 * ((p + case_rotation) % 4) +: 4] = case_words[8][4 * p +: 4];
        end
        case_status = case_words[17];
        block_first = int'(case_region[9:0]);
        block_count = int'(case_region[22:16]) + 1;
        total_beats = block_count * BEATS_PER_BLOCK;
        if (case_results < 8 || case_results > MAX_RESULTS ||
            RECORD_BASE + case_records + 2 * case_results > CASE_WORDS) begin
            fatal($sformatf("%s: bad sizes, %0d records and %0d result words", path, case_records, case_results));
            return;
        end

        case_words_used = RECORD_BASE + case_records + 2 * case_results;

        // Fail flags of every beat
        for (int n = 0; n < total_beats; n++) begin
            beat_flags[n] = '0;
        end
        previous_key = -1;
        for (int index = 0; index < case_records; index++) begin
            logic [31:0] record;
            int rel;
            int group;
            int beat;
            record = case_words[RECORD_BASE + index];
            plane  = int'(record[31:30]);
            rel    = int'(record[22:16]);
            group  = int'(record[11:0]);
            if (rel >= block_count || group >= GROUPS) begin
                fatal($sformatf("%s: record %0d (0x%08h) lies outside the region", path, index, record));
                return;
            end
            record_key = (rel * BEATS_PER_BLOCK + (group / 32) * 4 + plane) * 32 + group % 32;
            if (record_key <= previous_key) begin
                fatal($sformatf("%s: record %0d (0x%08h) is out of stream order", path, index, record));
                return;
            end
            previous_key = record_key;
            beat = rel * BEATS_PER_BLOCK + (group / 32) * 4 + (plane + case_rotation) % 4;
            beat_flags[beat][group % 32] = 1'b1;
        end

        // Expected result words, maps in plane order after the rotation
        result_base = RECORD_BASE + case_records;
        plane = 0;
        for (int index = 0; index < case_results; index++) begin
            if (plane < 4) begin
                map_start[plane] = index;
            end
            while (index < case_results && !case_words[result_base + 2 * index][0]) begin
                index++;
            end
            if (plane < 4) begin
                map_end[plane] = index;
            end
            plane++;
        end
        if (plane == 4) begin
            int next;
            next = 0;
            for (int target = 0; target < 4; target++) begin
                int source;
                source = (target + 4 - case_rotation) % 4;
                for (int index = map_start[source]; index <= map_end[source]; index++) begin
                    expected_last[next]  = case_words[result_base + 2 * index][0];
                    expected_data[next]  = case_words[result_base + 2 * index + 1];
                    expected_plane[next] = target;
                    if (index == map_start[source]) begin
                        if (expected_data[next][25:24] != 2'(source)) begin
                            fatal($sformatf("%s: the header of map %0d names plane %0d", path, source,
                                            expected_data[next][25:24]));
                        end
                        expected_data[next][25:24] = 2'(target);
                    end
                    next++;
                end
            end
        end
        if (plane != 4 || !case_words[result_base + 2 * case_results - 2][0]) begin
            fatal($sformatf("%s: expected results do not hold four maps", path));
            return;
        end

        // Solve time bound
        budget = 0;
        for (int p = 0; p < 4; p++) begin
            budget += solve_cycles(p);
        end
        progress_limit = budget + 16 * block_count + 4000;
    endtask

    // Result words of the maps ahead of a plane
    function automatic int map_words_before(input int plane);
        int count;
        count = 0;
        while (count < case_results && expected_plane[count] < plane) begin
            count++;
        end
        return count;
    endfunction

    // Between two nodes the solver examines each entry at most once, at one
    // entry a cycle
    function automatic longint solve_cycles(input int plane);
        longint entries;
        entries = (case_list[plane] == NOT_CHECKED) ? 0 : longint'(case_list[plane][26:16]);
        return (longint'(case_nodes[plane][23:0]) + 2) * (entries + 8);
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    int          apb_done       = 0;
    logic [31:0] apb_read_data  = '0;
    logic        apb_read_error = 1'b0;
    int          pclk_cycle     = 0;
    int          pclk_since_release = 0;

    // Access phase on the posedge, stimulus on the negedge
    always @(posedge pclk) begin
        pclk_cycle++;
        if (armed) begin
            if (presetn !== 1'b1 && !test_mode) begin
                pclk_since_release = 0;
                if (pready !== 1'b0) begin
                    fail("pready is high while presetn is asserted");
                end
            end else begin
                if (pclk_since_release < 1000) begin
                    pclk_since_release++;
                end
                // Two edges of the reset synchronizer, then no wait states.
                // The third edge may still see PREADY low, because PREADY
                // can come from a register behind the synchronizer.
                if (pclk_since_release <= 2 && pready !== 1'b0) begin
                    fail($sformatf("pready is high %0d pclk edge(s) after presetn release", pclk_since_release));
                end
                if (pclk_since_release > 3 && psel && penable && pready !== 1'b1) begin
                    fail($sformatf("wait state on an access to 0x%03h", paddr));
                end
            end
        end
        if (psel && penable && pready === 1'b1) begin
            apb_read_data  = prdata;
            apb_read_error = pslverr;
            apb_done++;
        end
    end

    // One process drives the pins. Callers post a request and wait, which
    // keeps the simulator from copying the pin sequence into every caller.
    bit          apb_pending       = 1'b0;
    logic        apb_request_write = 1'b0;
    logic [11:0] apb_request_addr  = '0;
    logic [31:0] apb_request_data  = '0;

    initial begin : apb_master
        int done_before;
        int waited;
        forever begin
            wait (apb_pending);
            @(negedge pclk);
            psel    = 1'b1;
            penable = 1'b0;
            pwrite  = apb_request_write;
            paddr   = apb_request_addr;
            pwdata  = apb_request_data;
            @(negedge pclk);
            penable = 1'b1;
            done_before = apb_done;
            waited = 0;
            while (apb_done == done_before && waited < APB_WAIT) begin
                @(negedge pclk);
                waited++;
            end
            psel    = 1'b0;
            penable = 1'b0;
            pwrite  = 1'b0;
            paddr   = 12'(random_next(rng_apb));
            pwdata  = random_next(rng_apb);
            if (apb_done == done_before) begin
                fatal($sformatf("APB access to 0x%03h never completed", apb_request_addr));
            end
            apb_pending = 1'b0;
        end
    end

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
        apb_request_write = write;
        apb_request_addr  = address;
        apb_request_data  = data;
        apb_pending       = 1'b1;
        wait (!apb_pending);
        read_data = apb_read_data;
        error     = apb_read_error;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_access(1'b0, address, '0, data, error);
        if (error !== 1'b0) begin
            fail($sformatf("read of 0x%03h gave PSLVERR", address));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic        error;
        apb_access(1'b1, address, data, unused, error);
        if (error !== 1'b0) begin
            fail($sformatf("write of 0x%08h to 0x%03h gave PSLVERR", data, address));
        end
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        reg_read(address, data);
        if (data !== expected) begin
            fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
        end
    endtask

    task automatic reg_expect_error(input logic write, input logic [11:0] address, input logic [31:0] data,
                                    input string what);
        logic [31:0] unused;
        logic        error;
        apb_access(write, address, data, unused, error);
        if (error !== 1'b1) begin
            fail($sformatf("%s: %s of 0x%03h gave no PSLVERR", what, write ? "write" : "read", address));
        end
    endtask

    // ========================================================================
    // Fail stream driver
    // ========================================================================

    bit  stream_drive       = 1'b0;
    bit  stray_offer        = 1'b0;
    int  presented_beat     = -1;
    int  stream_gap_percent = 0;
    int  stream_gap_max     = 1;
    int  stream_gap_left    = 0;
    int  stream_gap_last    = 0;
    bit  last_gap_done      = 1'b0;
    int  corrupt_beat       = -1;
    int  corrupt_kind       = 0;

    task automatic drive_beat(input int n);
        int rel;
        int word;
        int plane;
        int block;
        rel   = n / BEATS_PER_BLOCK;
        word  = (n / 4) % 72;
        plane = n % 4;
        block = (block_first + rel) % 1024;
        if (n == corrupt_beat) begin
            if (corrupt_kind == 0) begin
                plane = (plane + 1 + (n / 4) % 3) % 4;
            end else if ((n / 4) % 2 == 0) begin
                word = (word + 1) % 72;
            end else begin
                block = (block + 1) % 1024;
            end
        end
        fail_flags <= (n < total_beats) ? beat_flags[n] : '0;
        fail_plane <= 2'(plane);
        fail_block <= 10'(block);
        fail_word  <= 7'(word);
    endtask

    // Idle cycles carry random data, which the analyzer must ignore
    task automatic drive_idle();
        fail_valid <= 1'b0;
        fail_flags <= random_next(rng_stream);
        fail_plane <= 2'(random_next(rng_stream));
        fail_block <= 10'(random_next(rng_stream));
        fail_word  <= 7'(random_next(rng_stream));
        presented_beat = -1;
    endtask

    always @(negedge clk) begin
        if (stray_offer) begin
            drive_beat(0);
            fail_valid <= 1'b1;
            presented_beat = -1;
        end else if (!stream_drive || beats_accepted >= total_beats) begin
            drive_idle();
        end else if (fail_valid && presented_beat == beats_accepted) begin
            // Held until accepted
        end else if (stream_gap_left > 0) begin
            stream_gap_left--;
            drive_idle();
        end else if (beats_accepted == total_beats - 1 && stream_gap_last > 0 && !last_gap_done) begin
            // A pause just before the last beat
            stream_gap_left = stream_gap_last - 1;
            last_gap_done   = 1'b1;
            drive_idle();
        end else if (stream_gap_percent > 0 && random_below(rng_stream, 100) < stream_gap_percent) begin
            stream_gap_left = random_below(rng_stream, stream_gap_max);
            drive_idle();
        end else begin
            drive_beat(beats_accepted);
            fail_valid <= 1'b1;
            presented_beat = beats_accepted;
        end
    end

    // ========================================================================
    // Result stream driver
    // ========================================================================

    bit ready_hold_low  = 1'b0;
    int ready_percent   = 100;
    int ready_run_max   = 1;
    int ready_run_left  = 0;

    always @(negedge clk) begin
        if (ready_hold_low) begin
            res_ready <= 1'b0;
        end else if (ready_percent >= 100) begin
            res_ready <= 1'b1;
        end else if (ready_run_left > 0) begin
            ready_run_left--;
        end else begin
            res_ready <= (random_below(rng_result, 100) < ready_percent);
            ready_run_left = random_below(rng_result, ready_run_max);
        end
    end

    task automatic set_traffic(input int gap_percent, input int gap_max, input int ready_pct, input int ready_run);
        stream_gap_percent = gap_percent;
        stream_gap_max     = gap_max;
        stream_gap_left    = 0;
        stream_gap_last    = (gap_percent > 0) ? 1 + gap_max : 0;
        ready_percent      = ready_pct;
        ready_run_max      = ready_run;
        ready_run_left     = 0;
    endtask

    task automatic set_random_traffic();
        case (random_below(rng_main, 4))
            0:       set_traffic(0, 1, 100, 1);
            1:       set_traffic(20, 4, 60, 1);
            2:       set_traffic(5, 40, 80, 12);
            default: set_traffic(50, 2, 25, 3);
        endcase
    endtask

    // ========================================================================
    // Port monitor, clk domain
    // ========================================================================

    longint clk_cycle          = 0;
    int     beats_accepted     = 0;
    int     results_accepted   = 0;
    bit     stream_open        = 1'b0;
    bit     results_open       = 1'b0;
    bit     ready_seen         = 1'b0;
    longint region_start_cycle = 0;
    longint ready_cycle        = 0;
    longint first_beat_cycle   = 0;
    longint last_beat_cycle    = 0;
    longint last_result_cycle  = 0;
    longint progress_cycle     = 0;
    bit     held_previous      = 1'b0;
    logic [31:0] held_data     = '0;
    logic        held_last     = 1'b0;

    always @(posedge clk) begin
        clk_cycle++;
        if (armed) begin
            if (rst_n !== 1'b1 && !test_mode) begin
                if (fail_ready !== 1'b0) begin
                    fail("fail_ready is high while rst_n is asserted");
                end
                if (res_valid !== 1'b0) begin
                    fail("res_valid is high while rst_n is asserted");
                end
            end else begin
                // Fail stream
                if (fail_ready === 1'b1 && !stream_open) begin
                    fail("fail_ready is high while no beat is expected");
                end
                if (stream_open && ready_seen && fail_ready !== 1'b1) begin
                    fail($sformatf("fail_ready fell after %0d of %0d beats", beats_accepted, total_beats));
                end
                if (stream_open && fail_ready === 1'b1 && !ready_seen) begin
                    ready_seen  = 1'b1;
                    ready_cycle = clk_cycle;
                end
                if (stream_open && !ready_seen && clk_cycle - region_start_cycle > START_LIMIT) begin
                    fatal($sformatf("fail_ready did not rise within %0d cycles of START", START_LIMIT));
                end
                if (fail_valid && fail_ready === 1'b1 && stream_open) begin
                    if (beats_accepted == 0) begin
                        first_beat_cycle = clk_cycle;
                    end
                    last_beat_cycle = clk_cycle;
                    progress_cycle  = clk_cycle;
                    beats_accepted++;
                    if (beats_accepted == total_beats) begin
                        stream_open = 1'b0;
                    end
                end

                // Result stream
                if (held_previous) begin
                    if (res_valid !== 1'b1) begin
                        fail($sformatf("res_valid fell before result word %0d was accepted", results_accepted));
                    end else if (res_data !== held_data || res_last !== held_last) begin
                        fail($sformatf("result word %0d changed while held: 0x%08h/%0b became 0x%08h/%0b",
                                       results_accepted, held_data, held_last, res_data, res_last));
                    end
                end
                if (res_valid !== 1'b0 && !results_open) begin
                    fail($sformatf("res_valid is high with no result word expected (0x%08h)", res_data));
                end
                if (res_valid === 1'b1 && res_ready && results_open) begin
                    check_result_word();
                end

                // Progress
                if ((stream_open || results_open) && clk_cycle - progress_cycle > progress_limit) begin
                    fatal($sformatf("no progress for %0d cycles: %0d of %0d beats, %0d of %0d result words",
                                    progress_limit, beats_accepted, total_beats, results_accepted, case_results));
                end
            end
            held_previous = (rst_n === 1'b1 || test_mode) && (res_valid === 1'b1) && !res_ready;
            held_data     = res_data;
            held_last     = res_last;
        end
    end

    function automatic void check_result_word();
        int index;
        index = results_accepted;
        if (res_data !== expected_data[index] || res_last !== expected_last[index]) begin
            fail($sformatf("result word %0d (plane %0d): data 0x%08h last %0b, expected data 0x%08h last %0b",
                           index, expected_plane[index], res_data, res_last,
                           expected_data[index], expected_last[index]));
        end
        results_accepted++;
        progress_cycle = clk_cycle;
        if (results_accepted == case_results) begin
            results_open      = 1'b0;
            last_result_cycle = clk_cycle;
        end
    endfunction

    // ========================================================================
    // Region sequence
    // ========================================================================

    // Expected STATUS while idle, once a region has ended
    bit          idle_status_known = 1'b0;
    logic [31:0] idle_status       = '0;

    task automatic do_configure_case();
        reg_write(ADDR_REGION, case_region);
        reg_write(ADDR_SPARES, case_spares);
        reg_write(ADDR_RETIRES, case_retires);
        reg_write(ADDR_NODE_LIMIT, case_node_limit);
        reg_write(ADDR_ECC, case_ecc);
        reg_expect(ADDR_REGION, region_stored(case_region), "REGION read back");
        reg_expect(ADDR_SPARES, spares_stored(case_spares), "SPARES read back");
        reg_expect(ADDR_RETIRES, retires_stored(case_retires), "RETIRES read back");
        reg_expect(ADDR_NODE_LIMIT, node_limit_stored(case_node_limit), "NODE_LIMIT read back");
    endtask

    task automatic do_wait_not_busy();
        logic [31:0] status;
        int polls;
        polls = 0;
        forever begin
            reg_read(ADDR_STATUS, status);
            if (status[STATUS_BUSY] == 1'b0) begin
                break;
            end
            polls++;
            if (polls >= BUSY_POLLS) begin
                fatal($sformatf("BUSY still set after %0d STATUS reads", polls));
                return;
            end
        end
        if (stream_open || results_open) begin
            fail($sformatf("BUSY read 0 before the region ended (%0d beats, %0d result words)",
                           beats_accepted, results_accepted));
        end
        if (idle_status_known && status !== idle_status) begin
            fail($sformatf("STATUS with BUSY low reads 0x%08h, expected 0x%08h", status, idle_status));
        end
    endtask

    // Tracking opens once the START write has completed. The core cannot
    // raise fail_ready before its request synchronizer has seen it.
    function automatic void open_region();
        beats_accepted     = 0;
        results_accepted   = 0;
        ready_seen         = 1'b0;
        region_start_cycle = clk_cycle;
        progress_cycle     = clk_cycle;
        stream_open        = 1'b1;
        results_open       = 1'b1;
        stream_drive       = 1'b1;
        last_gap_done      = 1'b0;
        idle_status_known  = 1'b0;
    endfunction

    function automatic void abandon_region();
        stream_open       = 1'b0;
        results_open      = 1'b0;
        stream_drive      = 1'b0;
        idle_status_known = 1'b0;
    endfunction

    task automatic do_start_region();
        logic [31:0] status;
        do_wait_not_busy();
        reg_write(ADDR_CTRL, 32'h1);
        open_region();
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_BUSY] !== 1'b1) begin
            fail($sformatf("STATUS reads 0x%08h after START, BUSY expected", status));
        end
    endtask

    task automatic do_check_final_status();
        reg_expect(ADDR_STATUS, case_status, "final STATUS");
        reg_expect(ADDR_VERDICT, case_verdict, "final VERDICT");
        for (int p = 0; p < 4; p++) begin
            reg_expect(ADDR_NODES + 12'(4 * p), case_nodes[p], $sformatf("final NODES_P%0d", p));
        end
        for (int p = 0; p < 4; p++) begin
            if (case_list[p] != NOT_CHECKED) begin
                reg_expect(ADDR_LIST + 12'(4 * p), case_list[p], $sformatf("final LIST_P%0d", p));
            end
        end
        idle_status_known = 1'b1;
        idle_status       = case_status;
    endtask

    task automatic do_finish_region();
        while (results_open && !finished) begin
            @(negedge clk);
        end
        stream_drive = 1'b0;

        // The STATUS read that first shows BUSY low already holds the final status
        idle_status_known = 1'b1;
        idle_status       = case_status;
        do_wait_not_busy();
        do_check_final_status();
        $display("CASE %s/%0d: ready %0d cycles after START, %0d beats in %0d cycles, %0d result words in %0d cycles",
                 case_name, case_rotation, ready_cycle - region_start_cycle, beats_accepted,
                 last_beat_cycle - first_beat_cycle + 1, results_accepted, last_result_cycle - last_beat_cycle);
    endtask

    task automatic do_run_case(input string name);
        do_load_case(name);
        do_configure_case();
        do_start_region();
        do_finish_region();
    endtask

    task automatic wait_beats(input int count);
        while (beats_accepted < count && stream_open && !finished) begin
            @(negedge clk);
        end
    endtask

    // First beat of a plane that carries a fail, -1 if there is none
    function automatic int failing_beat(input int plane);
        for (int n = plane; n < total_beats; n += 4) begin
            if (beat_flags[n] != '0) begin
                return n;
            end
        end
        return -1;
    endfunction

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // ========================================================================
    // Reset helpers
    // ========================================================================

    // Offset from a clk negedge that keeps both ends of a 160 ns reset
    // away from every clk edge, so the order of events is defined.
    function automatic real core_offset();
        real offset;
        offset = 0.5 * real'(1 + random_below(rng_main, 11));
        if (offset == 2.0) begin
            offset = 2.5;
        end
        return offset;
    endfunction

    task automatic core_reset(input real length_ns);
        rst_n = 1'b0;
        abandon_region();
        #0.1;
        if (fail_ready !== 1'b0 || res_valid !== 1'b0) begin
            fail($sformatf("fail_ready %0b res_valid %0b just after rst_n fell", fail_ready, res_valid));
        end
        #(length_ns - 0.1);
        rst_n = 1'b1;
    endtask

    task automatic apb_reset(input real length_ns);
        presetn = 1'b0;
        #0.1;
        if (pready !== 1'b0) begin
            fail("pready is high just after presetn fell");
        end
        #(length_ns - 0.1);
        presetn = 1'b1;
    endtask

    task automatic both_reset(input real length_ns);
        rst_n   = 1'b0;
        presetn = 1'b0;
        abandon_region();
        #0.1;
        if (fail_ready !== 1'b0 || res_valid !== 1'b0 || pready !== 1'b0) begin
            fail("a port still accepts transfers just after both resets fell");
        end
        #(length_ns - 0.1);
        rst_n   = 1'b1;
        presetn = 1'b1;
    endtask

    task automatic do_expect_config_reset();
        reg_expect(ADDR_ID, ID_VALUE, "ID");
        reg_expect(ADDR_REGION, REGION_RESET, "REGION after presetn");
        reg_expect(ADDR_SPARES, SPARES_RESET, "SPARES after presetn");
        reg_expect(ADDR_RETIRES, RETIRES_RESET, "RETIRES after presetn");
        reg_expect(ADDR_NODE_LIMIT, NODE_LIMIT_RESET, "NODE_LIMIT after presetn");
        reg_expect(ADDR_ECC, 32'h0, "ECC after presetn");
        reg_expect(ADDR_CTRL, 32'h0, "CTRL after presetn");
    endtask

    task automatic do_expect_config_kept();
        reg_expect(ADDR_REGION, region_stored(case_region), "REGION kept over rst_n");
        reg_expect(ADDR_SPARES, spares_stored(case_spares), "SPARES kept over rst_n");
        reg_expect(ADDR_RETIRES, retires_stored(case_retires), "RETIRES kept over rst_n");
        reg_expect(ADDR_NODE_LIMIT, node_limit_stored(case_node_limit), "NODE_LIMIT kept over rst_n");
    endtask

    // Status registers return to their reset values after the next snapshot
    task automatic do_expect_status_reset(input string what);
        logic [11:0] addresses[10];
        logic [31:0] value;
        logic [11:0] dirty_address;
        logic [31:0] dirty_value;
        int          rounds;

        addresses[0] = ADDR_STATUS;
        addresses[1] = ADDR_VERDICT;
        for (int p = 0; p < 4; p++) begin
            addresses[2 + p] = ADDR_NODES + 12'(4 * p);
            addresses[6 + p] = ADDR_LIST + 12'(4 * p);
        end
        rounds = 0;
        do begin
            dirty_address = '0;
            dirty_value   = '0;
            foreach (addresses[index]) begin
                reg_read(addresses[index], value);
                if (value != 32'h0 && dirty_value == 32'h0) begin
                    dirty_address = addresses[index];
                    dirty_value   = value;
                end
            end
            rounds++;
        end while (dirty_value != 32'h0 && rounds < 4);
        if (dirty_value != 32'h0) begin
            fail($sformatf("%s: 0x%03h still reads 0x%08h, expected its reset value 0", what,
                           dirty_address, dirty_value));
        end

        // Stable once reached
        foreach (addresses[index]) begin
            reg_expect(addresses[index], 32'h0, what);
        end
    endtask

    // A beat offered while the core is idle must not be taken
    task automatic offer_stray_beat(input int cycles);
        stray_offer = 1'b1;
        wait_clk(cycles);
        @(negedge clk);
        stray_offer = 1'b0;
    endtask

    bit poller_run  = 1'b0;
    bit poller_busy = 1'b0;

    task automatic status_poller();
        logic [31:0] value;
        logic        error;
        poller_busy = 1'b1;
        while (poller_run && !finished) begin
            apb_access(1'b0, ADDR_STATUS + 12'(4 * random_below(rng_apb, 2)), '0, value, error);
        end
        poller_busy = 1'b0;
    endtask

    // ========================================================================
    // Sequencer
    // ========================================================================

    // The region steps run in one process, for the same reason as the APB
    // master: every caller would otherwise get its own copy of them.
    typedef enum int {
        STEP_IDLE,
        STEP_HEADER,
        STEP_LOAD,
        STEP_CONFIGURE,
        STEP_NOT_BUSY,
        STEP_START,
        STEP_FINISH,
        STEP_RUN,
        STEP_FINAL_STATUS,
        STEP_CONFIG_RESET,
        STEP_CONFIG_KEPT,
        STEP_STATUS_RESET,
        STEP_WATCH_STATUS
    } step_t;

    step_t step      = STEP_IDLE;
    string step_text = "";

    initial begin : sequencer
        forever begin
            wait (step != STEP_IDLE);
            case (step)
                STEP_HEADER:       do_read_case_header(step_text);
                STEP_LOAD:         do_load_case(step_text);
                STEP_CONFIGURE:    do_configure_case();
                STEP_NOT_BUSY:     do_wait_not_busy();
                STEP_START:        do_start_region();
                STEP_FINISH:       do_finish_region();
                STEP_RUN:          do_run_case(step_text);
                STEP_FINAL_STATUS: do_check_final_status();
                STEP_CONFIG_RESET: do_expect_config_reset();
                STEP_CONFIG_KEPT:  do_expect_config_kept();
                STEP_STATUS_RESET: do_expect_status_reset(step_text);
                STEP_WATCH_STATUS: do_watch_status_to_end();
                default:           fatal("unknown sequencer step");
            endcase
            step = STEP_IDLE;
        end
    end

    task automatic perform(input step_t requested, input string text);
        step_text = text;
        step      = requested;
        wait (step == STEP_IDLE);
    endtask

    task automatic read_case_header(input string name);
        perform(STEP_HEADER, name);
    endtask

    task automatic load_case(input string name);
        perform(STEP_LOAD, name);
    endtask

    task automatic configure_case();
        perform(STEP_CONFIGURE, "");
    endtask

    task automatic wait_not_busy();
        perform(STEP_NOT_BUSY, "");
    endtask

    task automatic start_region();
        perform(STEP_START, "");
    endtask

    task automatic finish_region();
        perform(STEP_FINISH, "");
    endtask

    task automatic run_case(input string name);
        perform(STEP_RUN, name);
    endtask

    task automatic run_rotated(input string name, input int rotation);
        case_rotation = rotation;
        perform(STEP_RUN, name);
        case_rotation = 0;
    endtask

    task automatic check_final_status();
        perform(STEP_FINAL_STATUS, "");
    endtask

    task automatic expect_config_reset();
        perform(STEP_CONFIG_RESET, "");
    endtask

    task automatic expect_config_kept();
        perform(STEP_CONFIG_KEPT, "");
    endtask

    task automatic expect_status_reset(input string what);
        perform(STEP_STATUS_RESET, what);
    endtask

    task automatic watch_status_to_end();
        perform(STEP_WATCH_STATUS, "");
    endtask

    // ========================================================================
    // START latency
    // ========================================================================

    // fail_ready rises at the fourth rising clk edge after the pclk edge that
    // completes the START write. A START written while rst_n is low waits in
    // the crossing, and fail_ready then rises at the sixth rising clk edge
    // after rst_n rises, two more for the reset synchronizer.
    localparam int START_EDGES   = 4;
    localparam int RELEASE_EDGES = 6;

    longint ready_rise_cycle = -1;
    bit     ready_was_low    = 1'b0;

    // The clk edge that raised fail_ready, numbered as clk_cycle counts them
    always @(negedge clk) begin
        if (fail_ready === 1'b1 && ready_was_low) begin
            ready_rise_cycle = clk_cycle;
        end
        ready_was_low = (fail_ready === 1'b0);
    end

    // No clk edge falls on a pclk edge, so clk_cycle is the number of clk
    // edges before the pclk edge that completes the write.
    task automatic write_start(output longint written);
        int start_done;
        ready_rise_cycle = -1;
        start_done = apb_done + 1;
        fork
            reg_write(ADDR_CTRL, 32'h1);
            begin
                wait (apb_done == start_done);
                written = clk_cycle;
                open_region();
            end
        join
    endtask

    task automatic expect_ready_edges(input longint from_cycle, input int edges, input string what);
        int waited;
        waited = 0;
        while (ready_rise_cycle < 0 && waited < START_LIMIT && !finished) begin
            @(negedge clk);
            waited++;
        end
        if (ready_rise_cycle < 0) begin
            fail($sformatf("fail_ready did not rise within %0d cycles %s", START_LIMIT, what));
        end else if (ready_rise_cycle - from_cycle != edges) begin
            fail($sformatf("fail_ready rose at clk edge %0d %s, expected edge %0d", ready_rise_cycle - from_cycle,
                           what, edges));
        end
    endtask

    task automatic expect_busy(input string what);
        logic [31:0] status;
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_BUSY] !== 1'b1) begin
            fail($sformatf("STATUS reads 0x%08h %s, BUSY expected", status, what));
        end
    endtask

    task automatic test_start_latency();
        longint written;
        longint released;
        realtime reset_begin;

        // START with the core out of reset
        load_case("small_a");
        configure_case();
        set_traffic(0, 1, 100, 1);
        wait_not_busy();
        write_start(written);
        fork
            expect_ready_edges(written, START_EDGES, "after the START write");
            expect_busy("in the first access after the START write");
        join
        finish_region();
        $display("START latency: fail_ready at clk edge %0d after the START write", ready_rise_cycle - written);

        // START written while rst_n is low
        load_case("small_b");
        configure_case();
        set_traffic(0, 1, 100, 1);
        wait_not_busy();
        @(negedge clk);
        #(core_offset());
        reset_begin = $realtime;
        rst_n = 1'b0;
        write_start(written);
        expect_busy("after a START written in the core reset");
        if (ready_rise_cycle >= 0) begin
            fatal("fail_ready rose while rst_n was asserted");
        end
        while ($realtime - reset_begin < RESET_NS) begin
            @(negedge clk);
        end
        #(core_offset());
        released = clk_cycle;
        rst_n = 1'b1;
        expect_ready_edges(released, RELEASE_EDGES, "after rst_n rose with a START waiting");
        finish_region();
        $display("START latency: fail_ready at clk edge %0d after rst_n rose", ready_rise_cycle - released);
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic test_workload();
        longint region_cycles;
        set_traffic(0, 1, 100, 1);
        run_case("workload");
        // First to last accepted beat, both counted: 36,864 at one beat a cycle
        region_cycles = last_beat_cycle - first_beat_cycle + 1;
        $display("FIGURE region_cycles %0d", region_cycles);
        if (beats_accepted != MAX_BEATS) begin
            fail($sformatf("workload accepted %0d beats, expected %0d", beats_accepted, MAX_BEATS));
        end
        if (region_cycles > REGION_CYCLES_GOAL) begin
            fail($sformatf("region_cycles %0d is above the goal of %0d", region_cycles, REGION_CYCLES_GOAL));
        end
    endtask

    task automatic test_stalls();
        set_traffic(25, 3, 60, 1);
        run_case("small_a");
        set_traffic(60, 2, 20, 2);
        run_case("small_b");
        set_traffic(4, 60, 50, 1);
        run_case("small_c");
        set_traffic(10, 12, 70, 20);
        run_case("dr2_a");
        set_traffic(5, 30, 100, 1);
        run_case("last_beat");
        set_traffic(0, 1, 100, 1);
        run_case("small_a");
    endtask

    task automatic test_rst_core();
        logic [31:0] status;
        int          polls;

        // A finished region first, so that status holds more than reset values
        set_traffic(0, 1, 100, 1);
        run_case("small_b");

        // Reset during the stream
        load_case("small_a");
        configure_case();
        set_traffic(20, 3, 70, 1);
        start_region();
        wait_beats(total_beats / 4 + random_below(rng_main, total_beats / 2));
        @(negedge clk);
        #(core_offset());
        fork
            core_reset(RESET_NS);
            begin
                polls = 0;
                do begin
                    reg_read(ADDR_STATUS, status);
                    polls++;
                end while (status[STATUS_BUSY] && polls < 8);
                if (status[STATUS_BUSY]) begin
                    fail("BUSY did not fall after rst_n");
                end
            end
        join
        fork
            offer_stray_beat(24);
            begin
                reg_read(ADDR_STATUS, status);
                if (status[STATUS_BUSY] !== 1'b0) begin
                    fail("BUSY set in the first access after rst_n release");
                end
            end
        join
        expect_config_kept();
        expect_status_reset("status after rst_n in the stream");

        // A full region after the reset
        set_traffic(10, 4, 80, 2);
        run_case("small_c");

        // Reset while result words wait
        load_case("small_a");
        configure_case();
        set_traffic(0, 1, 100, 1);
        start_region();
        while (results_accepted < 2 && results_open && !finished) begin
            @(negedge clk);
        end
        ready_hold_low = 1'b1;
        polls = 0;
        while (res_valid !== 1'b1 && polls < 2000) begin
            @(negedge clk);
            polls++;
        end
        if (res_valid !== 1'b1) begin
            fail("no result word waiting before the reset");
        end
        #(core_offset());
        core_reset(RESET_NS);
        fork
            offer_stray_beat(24);
            begin
                reg_read(ADDR_STATUS, status);
                if (status[STATUS_BUSY] !== 1'b0) begin
                    fail("BUSY set in the first access after rst_n release");
                end
            end
        join
        ready_hold_low = 1'b0;
        expect_config_kept();
        expect_status_reset("status after rst_n in the result stream");

        // START written while the core is in reset is taken at its release
        load_case("small_b");
        configure_case();
        set_traffic(15, 3, 75, 1);
        @(negedge clk);
        #(core_offset());
        fork
            core_reset(4.0 * RESET_NS);
            begin
                #1.0;
                wait_not_busy();
                reg_write(ADDR_CTRL, 32'h1);
                open_region();
                if (rst_n !== 1'b0) begin
                    fatal("bench timing: START completed after the core reset");
                end
            end
        join
        finish_region();

        // rst_n in each of the cycles after a failing beat of plane 1 was
        // taken, while that beat is still in the lane's input register. The
        // next region must not see it.
        for (int offset = 0; offset < 4; offset++) begin
            int beat;
            load_case("small_c");
            beat = failing_beat(1);
            if (beat < 0) begin
                fatal("small_c has no fail on plane 1");
            end
            configure_case();
            set_traffic(0, 1, 100, 1);
            start_region();
            wait_beats(beat + 1);
            repeat (offset) @(negedge clk);
            #(core_offset());
            core_reset(RESET_NS);
            wait_clk(4);
            run_case("small_c");
        end

        // Test mode holds the synchronized resets inactive, so a reset pulse
        // leaves the region and the registers as they were
        load_case("small_a");
        configure_case();
        set_traffic(0, 1, 100, 1);
        start_region();
        wait_beats(total_beats / 2);
        @(negedge clk);
        test_mode = 1'b1;
        #(core_offset());
        rst_n   = 1'b0;
        presetn = 1'b0;
        expect_config_kept();
        rst_n   = 1'b1;
        presetn = 1'b1;
        wait_clk(8);
        @(negedge clk);
        test_mode = 1'b0;
        finish_region();

        // Test mode through a whole region. Plane 3 is solved while the map
        // of plane 1 is held back, so its solver waits with its result while
        // every clock gate is open.
        load_case("nodes64");
        configure_case();
        set_traffic(0, 1, 100, 1);
        @(negedge clk);
        test_mode = 1'b1;
        start_region();
        while (results_accepted < map_words_before(1) && results_open && !finished) begin
            @(negedge clk);
        end
        ready_hold_low = 1'b1;
        wait_clk(int'(solve_cycles(3)) + 200);
        @(negedge clk);
        ready_hold_low = 1'b0;
        finish_region();
        @(negedge clk);
        test_mode = 1'b0;

        // Undisturbed region
        set_traffic(0, 1, 100, 1);
        run_case("small_c");

        test_start_latency();
    endtask

    task automatic test_rst_apb();
        logic [31:0] status;

        // presetn during the stream, with an access waiting through it
        load_case("small_a");
        configure_case();
        set_traffic(15, 3, 80, 1);
        start_region();
        wait_beats(total_beats / 3 + random_below(rng_main, total_beats / 3));
        @(negedge pclk);
        #(1.05 + real'(random_below(rng_main, 8)));
        fork
            apb_reset(RESET_NS);
            begin
                #1.0;
                // The region still runs, so BUSY reads 1 with the first ready
                reg_read(ADDR_STATUS, status);
                if (status !== 32'h1) begin
                    fail($sformatf("first STATUS read after presetn gives 0x%08h, expected 0x00000001", status));
                end
            end
        join
        expect_config_reset();
        finish_region();

        // presetn while solving, access in the first cycle after release
        load_case("small_b");
        configure_case();
        set_traffic(0, 1, 100, 1);
        ready_hold_low = 1'b1;
        start_region();
        while (stream_open && !finished) begin
            @(negedge clk);
        end
        #(1.05 + real'(random_below(rng_main, 5)));
        apb_reset(RESET_NS);
        reg_read(ADDR_STATUS, status);
        if (status !== 32'h1) begin
            fail($sformatf("first STATUS read after presetn gives 0x%08h, expected 0x00000001", status));
        end
        expect_config_reset();
        ready_hold_low = 1'b0;
        finish_region();

        // Undisturbed region
        set_traffic(0, 1, 100, 1);
        run_case("small_c");
    endtask

    task automatic after_both_reset(input string what);
        logic [31:0] status;
        reg_read(ADDR_STATUS, status);
        if (status[STATUS_BUSY] !== 1'b0) begin
            fail($sformatf("%s: BUSY set after both resets", what));
        end
        expect_config_reset();
        expect_status_reset(what);
    endtask

    // Handshake of a configuration transfer, in clk cycles after the START
    // write: request synchronizer, start and acknowledge, acknowledge
    // synchronizer on pclk and request release, with a margin.
    localparam int HANDSHAKE_CYCLES = 18;

    task automatic test_rst_both();
        string small_cases[3] = '{"small_a", "small_b", "small_c"};
        int    cycles;

        // From random states, with traffic in flight on every port
        for (int round = 0; round < 4; round++) begin
            load_case(small_cases[round % 3]);
            configure_case();
            set_random_traffic();
            start_region();
            poller_run = 1'b1;
            fork
                status_poller();
            join_none
            cycles = random_below(rng_main, total_beats + total_beats / 4 + 400);
            wait_clk(cycles);
            @(negedge clk);
            #(core_offset());
            both_reset(RESET_NS);
            poller_run = 1'b0;
            wait (!poller_busy);
            after_both_reset($sformatf("both resets, random start %0d at cycle %0d", round, cycles));
            set_random_traffic();
            run_case(small_cases[(round + 1) % 3]);
        end

        // Every clk cycle of the START handshake. Offset 0 falls in the clk
        // cycle of the pclk edge that completes the START write.
        for (int offset = 0; offset < HANDSHAKE_CYCLES; offset++) begin
            int start_done;
            bit started;
            load_case(small_cases[offset % 3]);
            configure_case();
            set_traffic(0, 1, 100, 1);
            wait_not_busy();
            start_done = apb_done + 1;
            fork
                reg_write(ADDR_CTRL, 32'h1);
            join_none
            wait (apb_done == start_done);
            open_region();
            if (offset == 0) begin
                #1.5;
            end else begin
                wait_clk(offset);
                #3.5;
            end
            started = ready_seen;
            both_reset(RESET_NS);
            $display("SWEEP offset %0d: stream started %0b", offset, started);
            wait (!apb_pending);
            wait_clk(30);
            after_both_reset($sformatf("both resets %0d cycles after START", offset));
            run_case(small_cases[(offset + 1) % 3]);
        end
    endtask

    // Position: a beat number, -1 for a random beat, -2 for the last beat
    task automatic run_stream_error(input string name, input int kind, input int position);
        load_case(name);
        if (position == -2) begin
            position = total_beats - 1;
        end
        if (case_status !== (32'h6 | (32'(kind) << 3))) begin
            fatal($sformatf("%s expects STATUS 0x%08h, not a %s error", name, case_status,
                            kind ? "order" : "rotation"));
        end
        corrupt_kind = kind;
        corrupt_beat = (position < 0) ? random_below(rng_main, total_beats) : position;
        if (kind == 0) begin
            $display("CASE %s: rotation error at beat %0d", name, corrupt_beat);
        end else begin
            $display("CASE %s: order error at beat %0d", name, corrupt_beat);
        end
        configure_case();
        start_region();
        finish_region();
        corrupt_beat = -1;
        if (beats_accepted != total_beats) begin
            fail($sformatf("%0d beats accepted after a stream error, expected %0d", beats_accepted, total_beats));
        end
    endtask

    task automatic test_stream_err();
        set_traffic(10, 3, 70, 1);
        run_stream_error("err_rotation", 0, -1);
        run_stream_error("err_order", 1, -1);
        run_stream_error("err_order", 1, -2);
        run_stream_error("err_rotation", 0, 0);
        // STREAM_ERR describes the last region only
        set_traffic(0, 1, 100, 1);
        run_case("small_a");
    endtask

    task automatic test_budgets();
        set_traffic(0, 1, 100, 1);
        run_case("budget0");
        run_case("budgetmax");
        run_case("mark_overflow");
        run_case("retire9");
        run_rotated("retire9", 1);
        run_rotated("budgetmax", 1);
        run_rotated("budget0", 3);
        for (int rotation = 0; rotation < 4; rotation++) begin
            run_rotated("retire_levels", rotation);
        end
    endtask

    task automatic test_nodes();
        set_traffic(0, 1, 100, 1);
        run_case("nodes_k");
        run_case("nodes_k1");
        run_case("case3");
        run_rotated("nodes_k1", 1);
        run_rotated("nodes_k", 1);
        run_rotated("case3", 2);
        run_case("nodes64");
        run_rotated("nodes64", 3);

        // Full region with a long search on every plane
        run_case("solve_load");
        if (beats_accepted != MAX_BEATS || last_beat_cycle - first_beat_cycle + 1 != MAX_BEATS) begin
            fail($sformatf("solve_load took %0d beats in %0d cycles, expected one a cycle for %0d", beats_accepted,
                           last_beat_cycle - first_beat_cycle + 1, MAX_BEATS));
        end
        $display("FIGURE region_result_cycles %0d", last_result_cycle - first_beat_cycle + 1);
        $display("FIGURE region_result_tail %0d", last_result_cycle - last_beat_cycle);
    endtask

    // Bit 18 of the node count is reached only after 262,144 nodes. The run
    // is not one of the netlist runs, each of which would take 20 s to a
    // minute longer with it.
    task automatic test_nodes_long();
        set_traffic(0, 1, 100, 1);
        run_case("nodes40001");
    endtask

    task automatic test_list();
        set_traffic(0, 1, 100, 1);
        run_case("list512");
        run_case("list513");
        run_case("cols5");
        run_case("cols32");
        run_case("cols36");
    endtask

    task automatic test_review();
        set_traffic(0, 1, 100, 1);
        run_case("dr1_a");
        run_case("dr1_b");
        run_case("dr1_c");
        run_case("dr2_a");
        run_case("dr2_b");
        run_case("unwind");
        run_case("deep_unwind");
        run_case("plane3_table");
        for (int rotation = 1; rotation < 4; rotation++) begin
            run_rotated("unwind", rotation);
            run_rotated("dr2_b", rotation);
            run_rotated("deep_unwind", rotation);
        end
        run_rotated("dr1_c", 3);
        run_rotated("plane3_table", 1);
        for (int rotation = 0; rotation < 4; rotation++) begin
            run_rotated("pop_levels", rotation);
        end
        run_case("mark_levels");
    endtask

    task automatic test_random();
        for (int index = 0; index < 8; index++) begin
            set_random_traffic();
            run_rotated($sformatf("rand_%0d", index), (index + 3) % 4);
        end
    endtask

    // Status registers read while a region ends. A snapshot that shows DONE
    // carries the final values, and BUSY falls only after such a snapshot.
    // Once the last result word is taken only STATUS is polled, so that the
    // short window with DONE and BUSY both set is not missed.
    task automatic do_watch_status_to_end();
        logic [11:0] addresses[9];
        logic [31:0] expected[9];
        logic [31:0] status;
        logic [31:0] value;
        bit          seen_running;
        bit          seen_done;
        int          index;
        int          reads;

        addresses[0] = ADDR_VERDICT;
        expected[0]  = case_verdict;
        for (int p = 0; p < 4; p++) begin
            addresses[1 + p] = ADDR_NODES + 12'(4 * p);
            expected[1 + p]  = case_nodes[p];
            addresses[5 + p] = ADDR_LIST + 12'(4 * p);
            expected[5 + p]  = case_list[p];
        end
        seen_running = 1'b0;
        seen_done    = 1'b0;
        index        = 0;
        reads        = 0;
        forever begin
            reg_read(ADDR_STATUS, status);
            reads++;
            if (!status[STATUS_BUSY]) begin
                break;
            end
            if (!status[STATUS_DONE]) begin
                seen_running = 1'b1;
            end else if (seen_running && !seen_done) begin
                seen_done = 1'b1;
                if (status !== (case_status | 32'h1)) begin
                    fail($sformatf("STATUS 0x%08h with DONE while BUSY, expected 0x%08h", status,
                                   case_status | 32'h1));
                end
                foreach (addresses[other]) begin
                    reg_expect(addresses[other], expected[other], "status read after DONE was seen");
                end
            end
            if (results_open) begin
                reg_read(addresses[index], value);
                index = (index + 1) % 9;
            end
            if (reads > 20000) begin
                fatal("region never ended while status was polled");
                return;
            end
        end
        if (!seen_running) begin
            fail("STATUS never showed a running region");
        end
        if (stream_open || results_open) begin
            fail("BUSY read 0 before the region ended");
        end
        $display("STATUS watch: %0d reads, DONE seen while BUSY %0b", reads, seen_done);
        do_check_final_status();
    endtask

    task automatic test_regs();
        logic [11:0] unmapped[8] = '{12'h01C, 12'h028, 12'h02C, 12'h050, 12'h07C, 12'h100, 12'h808, 12'hFFC};
        logic [11:0] read_only[11];

        // Reset values
        reg_expect(ADDR_ID, ID_VALUE, "ID reset");
        reg_expect(ADDR_CTRL, 32'h0, "CTRL reset");
        reg_expect(ADDR_REGION, REGION_RESET, "REGION reset");
        reg_expect(ADDR_SPARES, SPARES_RESET, "SPARES reset");
        reg_expect(ADDR_RETIRES, RETIRES_RESET, "RETIRES reset");
        reg_expect(ADDR_NODE_LIMIT, NODE_LIMIT_RESET, "NODE_LIMIT reset");
        reg_expect(ADDR_ECC, 32'h0, "ECC reset");
        expect_status_reset("status reset");

        // paddr[1:0] are ignored
        reg_expect(ADDR_ID | 12'h3, ID_VALUE, "ID at offset 3");
        reg_write(ADDR_RETIRES | 12'h2, 32'h0000_0007);
        reg_expect(ADDR_RETIRES | 12'h1, 32'h0000_0007, "RETIRES written at offset 2");

        // Read and write of every writable register
        reg_write(ADDR_REGION, 32'hFFFF_FFFF);
        reg_expect(ADDR_REGION, 32'h007F_03FF, "REGION all ones");
        reg_write(ADDR_REGION, 32'h0015_02A5);
        reg_expect(ADDR_REGION, 32'h0015_02A5, "REGION pattern");
        reg_write(ADDR_REGION, 32'hFF80_FC00);
        reg_expect(ADDR_REGION, 32'h0000_0000, "REGION unused bits");
        reg_write(ADDR_SPARES, 32'h0000_0000);
        reg_expect(ADDR_SPARES, 32'h0000_0000, "SPARES zero");
        reg_write(ADDR_SPARES, 32'h3FFF_FFFF);
        reg_expect(ADDR_SPARES, 32'h0492_4924, "SPARES above 4 clamped");
        // Fields 0..8 written as 0,1,2,3,4,5,6,7,3
        reg_write(ADDR_SPARES, 32'hFBFA_C688);
        reg_expect(ADDR_SPARES, 32'h0392_4688, "SPARES mixed fields clamped");
        reg_write(ADDR_SPARES, 32'h0124_9249);
        reg_expect(ADDR_SPARES, 32'h0124_9249, "SPARES ones");
        reg_write(ADDR_RETIRES, 32'hFFFF_FFF5);
        reg_expect(ADDR_RETIRES, 32'h0000_0005, "RETIRES pattern");
        reg_write(ADDR_RETIRES, 32'h0000_000A);
        reg_expect(ADDR_RETIRES, 32'h0000_000A, "RETIRES pattern");
        reg_write(ADDR_NODE_LIMIT, 32'hFFFF_FFFF);
        reg_expect(ADDR_NODE_LIMIT, 32'h00FF_FFFF, "NODE_LIMIT all ones");
        reg_write(ADDR_NODE_LIMIT, 32'h1234_5678);
        reg_expect(ADDR_NODE_LIMIT, 32'h0034_5678, "NODE_LIMIT pattern");
        reg_write(ADDR_NODE_LIMIT, 32'h00A5_A5A5);
        reg_expect(ADDR_NODE_LIMIT, 32'h00A5_A5A5, "NODE_LIMIT pattern");
        reg_write(ADDR_ECC, 32'hFFFF_FFFF);
        reg_expect(ADDR_ECC, 32'h0, "ECC in the base");
        reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
        reg_expect(ADDR_CTRL, 32'h0, "CTRL reads 0");
        reg_expect(ADDR_STATUS, 32'h0, "STATUS after a CTRL write without START");

        // Errors leave every register as it was
        read_only[0] = ADDR_ID;
        read_only[1] = ADDR_STATUS;
        read_only[2] = ADDR_VERDICT;
        for (int p = 0; p < 4; p++) begin
            read_only[3 + p] = ADDR_NODES + 12'(4 * p);
            read_only[7 + p] = ADDR_LIST + 12'(4 * p);
        end
        foreach (read_only[index]) begin
            reg_expect_error(1'b1, read_only[index], 32'hFFFF_FFFF, "read-only register");
        end
        foreach (unmapped[index]) begin
            reg_expect_error(1'b0, unmapped[index], 32'h0, "unmapped address");
            reg_expect_error(1'b1, unmapped[index], 32'hFFFF_FFFF, "unmapped address");
        end
        reg_expect(ADDR_ID, ID_VALUE, "ID after writes");
        reg_expect(ADDR_REGION, 32'h0000_0000, "REGION after bad writes");
        reg_expect(ADDR_SPARES, 32'h0124_9249, "SPARES after bad writes");
        reg_expect(ADDR_RETIRES, 32'h0000_000A, "RETIRES after bad writes");
        reg_expect(ADDR_NODE_LIMIT, 32'h00A5_A5A5, "NODE_LIMIT after bad writes");
        expect_status_reset("status after bad writes");

        // START while BUSY, and configuration written while a region runs
        load_case("small_a");
        configure_case();
        set_traffic(10, 3, 60, 2);
        start_region();
        reg_expect_error(1'b1, ADDR_CTRL, 32'h1, "START while BUSY");
        reg_write(ADDR_CTRL, 32'h0);
        read_case_header("small_b");
        reg_write(ADDR_REGION, header_words[1]);
        reg_write(ADDR_SPARES, header_words[2]);
        reg_write(ADDR_RETIRES, header_words[3]);
        reg_write(ADDR_NODE_LIMIT, header_words[4]);
        reg_expect(ADDR_REGION, region_stored(header_words[1]), "REGION written while busy");
        reg_expect(ADDR_SPARES, spares_stored(header_words[2]), "SPARES written while busy");
        watch_status_to_end();

        // The next region takes the configuration written while busy
        load_case("small_b");
        reg_expect(ADDR_STATUS, idle_status, "idle STATUS");
        start_region();
        finish_region();
        reg_expect(ADDR_STATUS, case_status, "STATUS stays after the region");
        wait_clk(100);
        reg_expect(ADDR_STATUS, case_status, "STATUS stays after the region");
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("max_errors=%d", max_errors));
        void'($value$plusargs("cases=%s", case_folder));
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        seed_generators(seed);
        for (int p = 0; p < 4; p++) begin
            case_nodes[p] = '0;
            case_list[p]  = '0;
        end

        // Power-on reset, applied twice. A flop whose reset net starts low
        // sees no falling edge, and behind a stopped clock gate it would keep
        // its start value, so the second reset reaches every flop through an
        // edge. Outputs are judged from the second reset on.
        #1.0;
        rst_n   = 1'b0;
        presetn = 1'b0;
        #60.0;
        rst_n   = 1'b1;
        presetn = 1'b1;
        #100.0;
        rst_n   = 1'b0;
        presetn = 1'b0;
        #1.0;
        armed = 1'b1;
        #200.0;
        rst_n   = 1'b1;
        presetn = 1'b1;
        wait_clk(8);

        case (test_name)
            "workload":   test_workload();
            "stalls":     test_stalls();
            "rst_core":   test_rst_core();
            "rst_apb":    test_rst_apb();
            "rst_both":   test_rst_both();
            "stream_err": test_stream_err();
            "budgets":    test_budgets();
            "nodes":      test_nodes();
            "nodes_long": test_nodes_long();
            "start_latency": test_start_latency();
            "list":       test_list();
            "review":     test_review();
            "regs":       test_regs();
            "random":     test_random();
            default:      fatal({"unknown test ", test_name});
        endcase
        wait_clk(20);
        finish_run();
    end

    initial begin
        #(WATCHDOG_NS);
        fatal("watchdog expired");
    end

endmodule
