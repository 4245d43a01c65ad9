// ============================================================================
// repair_analyzer_lanes3_tb.sv : three-solver build against the bench cases
// ============================================================================

`timescale 1ns/1ps

module repair_analyzer_lanes3_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [11:0] ADDR_CTRL       = 12'h004;
    localparam logic [11:0] ADDR_REGION     = 12'h008;
    localparam logic [11:0] ADDR_SPARES     = 12'h00C;
    localparam logic [11:0] ADDR_RETIRES    = 12'h010;
    localparam logic [11:0] ADDR_NODE_LIMIT = 12'h014;
    localparam logic [11:0] ADDR_STATUS     = 12'h020;
    localparam logic [11:0] ADDR_VERDICT    = 12'h024;
    localparam logic [11:0] ADDR_NODES      = 12'h030;
    localparam logic [11:0] ADDR_LIST       = 12'h040;

    localparam logic [31:0] CASE_MAGIC      = 32'h1CA5_E001;
    localparam int          CASE_WORDS      = 1 << 18;
    localparam int          RECORD_BASE     = 24;
    localparam int          MAX_RESULTS     = 256;
    localparam int          MAX_BEATS       = 128 * 288;
    localparam int          STALL_LIMIT     = 400000;

    // ========================================================================
    // Design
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
    wire  [7:0]  scan_out;

    repair_analyzer #(
        .LANES (3)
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
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    always #6.0 clk = ~clk;

    initial begin
        #3.7;
        forever #10.0 pclk = ~pclk;
    end

    // ========================================================================
    // Reporting
    // ========================================================================

    int    error_count = 0;
    string case_name   = "-";
    string case_folder = "tests/cases";

    function automatic void fail(input string message);
        error_count++;
        $display("ERROR %0.1f ns case %s: %s", $realtime, case_name, message);
        if (error_count >= 5) begin
            $display("LANES3 FAIL");
            $finish;
        end
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    int          apb_done  = 0;
    logic [31:0] apb_data  = '0;
    logic        apb_error = 1'b0;

    always @(posedge pclk) begin
        if (psel && penable && pready === 1'b1) begin
            apb_data  = prdata;
            apb_error = pslverr;
            apb_done++;
        end
    end

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        int done_before;
        @(negedge pclk);
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = address;
        pwdata  = data;
        @(negedge pclk);
        penable = 1'b1;
        done_before = apb_done;
        while (apb_done == done_before) begin
            @(negedge pclk);
        end
        psel    = 1'b0;
        penable = 1'b0;
        read_data = apb_data;
        if (apb_error !== 1'b0) begin
            fail($sformatf("PSLVERR on an access to 0x%03h", address));
        end
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        apb_access(1'b1, address, data, unused);
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        apb_access(1'b0, address, '0, data);
        if (data !== expected) begin
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
        end
    endtask

    // ========================================================================
    // Case data
    // ========================================================================

    logic [31:0] case_words    [CASE_WORDS];
    logic [31:0] beat_flags    [MAX_BEATS];
    logic [31:0] expected_data [MAX_RESULTS];
    logic        expected_last [MAX_RESULTS];
    int          total_beats  = 0;
    int          case_results = 0;
    int          block_first  = 0;

    task automatic load_case(input string name);
        string path;
        int    handle;
        int    block_count;
        int    records;
        path = {case_folder, "/", name, ".mem"};
        case_name = name;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail({"cannot open ", path});
            $display("LANES3 FAIL");
            $finish;
        end
        $fclose(handle);
        $readmemh(path, case_words);
        if (case_words[0] !== CASE_MAGIC) begin
            fail("bad magic word");
        end
        block_first  = int'(case_words[1][9:0]);
        block_count  = int'(case_words[1][22:16]) + 1;
        total_beats  = block_count * 288;
        records      = int'(case_words[5]);
        case_results = int'(case_words[6]);
        for (int n = 0; n < total_beats; n++) begin
            beat_flags[n] = '0;
        end
        for (int index = 0; index < records; index++) begin
            logic [31:0] record;
            int group;
            record = case_words[RECORD_BASE + index];
            group  = int'(record[11:0]);
            beat_flags[int'(record[22:16]) * 288 + (group / 32) * 4 + int'(record[31:30])][group % 32] = 1'b1;
        end
        for (int index = 0; index < case_results; index++) begin
            expected_last[index] = case_words[RECORD_BASE + records + 2 * index][0];
            expected_data[index] = case_words[RECORD_BASE + records + 2 * index + 1];
        end
    endtask

    // ========================================================================
    // Streams
    // ========================================================================

    int     beats_sent     = 0;
    int     words_received = 0;
    bit     streaming      = 1'b0;
    longint cycle          = 0;
    longint first_beat     = 0;
    longint last_beat      = 0;
    longint last_word      = 0;
    int unsigned random_state = 32'h3C6E_F372;

    // Full-rate stream: the next beat is always offered
    always @(negedge clk) begin
        if (streaming && beats_sent < total_beats) begin
            fail_valid <= 1'b1;
            fail_flags <= beat_flags[beats_sent];
            fail_plane <= 2'(beats_sent % 4);
            fail_block <= 10'((block_first + beats_sent / 288) % 1024);
            fail_word  <= 7'((beats_sent / 4) % 72);
        end else begin
            fail_valid <= 1'b0;
        end
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        res_ready <= (random_state % 4) != 0;
    end

    always @(posedge clk) begin
        cycle++;
        if (fail_valid && fail_ready) begin
            if (beats_sent == 0) begin
                first_beat = cycle;
            end
            last_beat = cycle;
            beats_sent++;
        end
        if (res_valid && res_ready) begin
            if (words_received >= case_results) begin
                fail($sformatf("extra result word 0x%08h", res_data));
            end else if (res_data !== expected_data[words_received] ||
                         res_last !== expected_last[words_received]) begin
                fail($sformatf("result word %0d: data 0x%08h last %0b, expected data 0x%08h last %0b",
                               words_received, res_data, res_last,
                               expected_data[words_received], expected_last[words_received]));
            end
            words_received++;
            last_word = cycle;
        end
    end

    // ========================================================================
    // Region
    // ========================================================================

    task automatic run_case(input string name);
        logic [31:0] status;
        int          waited;

        load_case(name);
        reg_write(ADDR_REGION, case_words[1]);
        reg_write(ADDR_SPARES, case_words[2]);
        reg_write(ADDR_RETIRES, case_words[3]);
        reg_write(ADDR_NODE_LIMIT, case_words[4]);
        beats_sent     = 0;
        words_received = 0;
        reg_write(ADDR_CTRL, 32'h1);
        streaming = 1'b1;

        waited = 0;
        while (words_received < case_results && waited < STALL_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        streaming = 1'b0;
        if (words_received < case_results) begin
            fail($sformatf("%0d of %0d result words after %0d cycles", words_received, case_results, waited));
            return;
        end

        waited = 0;
        do begin
            apb_access(1'b0, ADDR_STATUS, '0, status);
            waited++;
        end while (status[0] && waited < 100);
        reg_expect(ADDR_STATUS, case_words[17], "STATUS");
        reg_expect(ADDR_VERDICT, case_words[8], "VERDICT");
        for (int p = 0; p < 4; p++) begin
            reg_expect(ADDR_NODES + 12'(4 * p), case_words[9 + p], $sformatf("NODES_P%0d", p));
            reg_expect(ADDR_LIST + 12'(4 * p), case_words[13 + p], $sformatf("LIST_P%0d", p));
        end
        $display("CASE %s: %0d beats in %0d cycles, %0d result words in %0d cycles", name, beats_sent,
                 last_beat - first_beat + 1, words_received, last_word - last_beat);
        if (last_beat - first_beat + 1 != total_beats) begin
            fail("the stream stalled");
        end
    endtask

    initial begin
        void'($value$plusargs("cases=%s", case_folder));
        #1.0;
        rst_n   = 1'b0;
        presetn = 1'b0;
        #200.0;
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (8) @(posedge clk);

        run_case("small_a");
        run_case("dr2_a");
        run_case("workload");
        run_case("small_b");
        run_case("retire9");
        run_case("nodes64");

        if (error_count == 0) begin
            $display("LANES3 PASS");
        end else begin
            $display("LANES3 FAIL");
        end
        $finish;
    end

    initial begin
        #20.0e6;
        fail("watchdog expired");
        $display("LANES3 FAIL");
        $finish;
    end

endmodule
