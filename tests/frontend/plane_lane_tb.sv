// ============================================================================
// plane_lane_tb.sv : unit testbench of one plane front end
// ============================================================================

module plane_lane_tb;

    localparam int STIM_SIZE      = 1 << 20;
    localparam int EXPECT_SIZE    = 1 << 16;
    localparam int STIM_MAGIC     = 32'h1A7E_0001;
    localparam int STIM_END       = 32'h1A7E_00FF;
    localparam int EXPECT_MAGIC   = 32'hE000_0001;
    localparam int JOB_TIMEOUT    = 2000;

    // ------------------------------------------------------------------------
    // Clock and lane
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #6 clk = ~clk;

    logic [6:0]   block_count_m1 = '0;
    logic [26:0]  spare_budget = '0;
    logic [3:0]   retire_budget = '0;
    logic         region_start = 1'b0;
    logic         beat_valid = 1'b0;
    logic [31:0]  beat_flags = '0;
    logic [6:0]   beat_word = '0;
    logic [6:0]   beat_rel = '0;
    logic         stream_end = 1'b0;
    logic         stream_error = 1'b0;
    logic         job_valid;
    logic         job_ready = 1'b0;
    logic [3:0]   job_verdict;
    logic [10:0]  job_entries;
    logic [5:0]   job_slot_index = '0;
    logic         job_slot_valid;
    logic [7:0]   job_slot_value;
    logic         list_rd_en = 1'b0;
    logic [8:0]   list_rd_addr = '0;
    logic [31:0]  list_rd_data;
    logic [9:0]   list_words;
    logic [10:0]  list_entries;
    logic         list_overflow;

    plane_lane u_lane (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .block_count_m1  (block_count_m1),
        .spare_budget    (spare_budget),
        .retire_budget   (retire_budget),
        .region_start    (region_start),
        .beat_valid      (beat_valid),
        .beat_flags      (beat_flags),
        .beat_word       (beat_word),
        .beat_rel        (beat_rel),
        .stream_end      (stream_end),
        .stream_error    (stream_error),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_verdict     (job_verdict),
        .job_entries     (job_entries),
        .job_slot_index  (job_slot_index),
        .job_slot_valid  (job_slot_valid),
        .job_slot_value  (job_slot_value),
        .list_rd_en      (list_rd_en),
        .list_rd_addr    (list_rd_addr),
        .list_rd_data    (list_rd_data),
        .list_words      (list_words),
        .list_entries    (list_entries),
        .list_overflow   (list_overflow)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors = 0;
    int checks = 0;
    int region_index = 0;

    task automatic check(input logic ok, input string what, input longint got, input longint want);
        checks++;
        if (!ok) begin
            errors++;
            if (errors <= 40) begin
                $display("ERROR region %0d: %s: got %0h, expected %0h", region_index, what, got, want);
            end
        end
    endtask

    // The lane must leave both SRAMs alone once the job is offered
    logic lane_offered;
    int   gated_edges;

    assign lane_offered = job_valid | (u_lane.state == u_lane.STATE_DONE);

    always @(posedge clk) begin
        if (rst_n && lane_offered && (u_lane.count_write_en || u_lane.list_write_en || u_lane.count_read_en)) begin
            errors++;
            $display("ERROR region %0d: SRAM access by the lane after the job offer", region_index);
        end
    end

    always @(posedge u_lane.lane_clk) begin
        gated_edges++;
    end

    // ------------------------------------------------------------------------
    // Slot read port
    // ------------------------------------------------------------------------

    // Every index of the port is read, one a cycle as the solver does. The
    // slot of an index must appear at the second clock edge after it, and a
    // new index must not disturb the slot on the port before the edge.
    logic [63:0]      read_valid;
    logic [63:0][7:0] read_value;

    task automatic read_slots();
        for (int step = 0; step < 66; step++) begin
            if (step >= 2) begin
                read_valid[step-2] = job_slot_valid;
                read_value[step-2] = job_slot_value;
            end
            job_slot_index = (step < 64) ? 6'(step) : 6'($urandom());
            #1;
            if (step >= 2) begin
                check(job_slot_valid == read_valid[step-2] && job_slot_value == read_value[step-2],
                      $sformatf("slot %0d held until the clock edge", step - 2),
                      job_slot_value, read_value[step-2]);
            end
            @(negedge clk);
        end
        job_slot_index = 6'($urandom());
    endtask

    // ------------------------------------------------------------------------
    // Stimulus and expected results
    // ------------------------------------------------------------------------

    logic [31:0] stim   [STIM_SIZE];
    logic [31:0] expected [EXPECT_SIZE];
    int          stim_at;
    int          expect_at;
    int          beats_total;
    int          list_words_total;
    int          max_list_words;
    int          cycles;

    always @(posedge clk) begin
        cycles++;
    end

    task automatic idle(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic scramble_srams();
        for (int a = 0; a < 512; a++) begin
            u_lane.u_count_sram.u_macro.mem[a] = $urandom();
            u_lane.u_list_sram.u_macro.mem[a] = $urandom();
        end
    endtask

    task automatic run_region();
        int blocks;
        int error_beat;
        int beats;
        int want_words;
        int want_verdict;
        int wait_cycles;
        logic [35:0]      want_spare_valid;
        logic [14:0]      want_ret_valid;
        logic [63:0]      offered_valid;
        logic [63:0][7:0] offered_value;
        logic [31:0]      want_word;
        logic [3:0]       held_verdict;
        logic [10:0]      held_entries;
        int               edges_before;

        check(stim[stim_at] == STIM_MAGIC, "stimulus header", stim[stim_at], STIM_MAGIC);
        blocks      = stim[stim_at + 1] + 1;
        error_beat  = stim[stim_at + 4];
        beats       = stim[stim_at + 6];
        if (stim[stim_at + 5][0]) begin
            scramble_srams();
        end

        // Region start
        block_count_m1 = stim[stim_at + 1][6:0];
        spare_budget   = stim[stim_at + 2][26:0];
        retire_budget  = stim[stim_at + 3][3:0];
        region_start   = 1'b1;
        idle(1);
        region_start = 1'b0;
        idle(1 + ($urandom() % 3));
        stim_at += 7;

        // Beats: one at most every four cycles, none from the error on
        for (int n = 0; n < beats; n++) begin
            if (n == error_beat) begin
                stream_error = 1'b1;
            end
            if (!stream_error) begin
                beat_valid = 1'b1;
                beat_flags = stim[stim_at + 2*n + 1];
                beat_word  = 7'(n % 72);
                beat_rel   = 7'(n / 72);
            end
            idle(1);
            beat_valid = 1'b0;
            beat_flags = $urandom();
            idle(3 + stim[stim_at + 2*n]);
        end
        stim_at     += 2 * beats;
        beats_total += beats;
        stream_end = 1'b1;
        idle(1);
        stream_end = 1'b0;

        // Job offer
        wait_cycles = 0;
        while (!job_valid && wait_cycles < JOB_TIMEOUT + 2 * blocks) begin
            idle(1);
            wait_cycles++;
        end
        check(job_valid, "job offered", job_valid, 1);

        check(expected[expect_at] == EXPECT_MAGIC, "expected header", expected[expect_at], EXPECT_MAGIC);
        want_verdict     = expected[expect_at + 1];
        want_words       = expected[expect_at + 2];
        want_spare_valid = {expected[expect_at + 7][3:0], expected[expect_at + 6]};
        want_ret_valid   = expected[expect_at + 44][14:0];

        check(job_verdict == 4'(want_verdict), "verdict", job_verdict, want_verdict);
        check(list_words == 10'(want_words), "list words", list_words, want_words);
        check(list_entries == 11'(expected[expect_at + 3]), "list entries", list_entries, expected[expect_at + 3]);
        check(job_entries == 11'(expected[expect_at + 3]), "job entries", job_entries, expected[expect_at + 3]);
        check(list_overflow == expected[expect_at + 4][0], "list overflow", list_overflow, expected[expect_at + 4]);
        check((u_lane.mark_fail | u_lane.retire_fail) == expected[expect_at + 5][0], "MUST_FAIL",
              u_lane.mark_fail | u_lane.retire_fail, expected[expect_at + 5]);
        read_slots();
        check(read_valid[35:0] == want_spare_valid, "spare slots valid", read_valid[35:0], want_spare_valid);
        for (int s = 0; s < 36; s++) begin
            if (want_spare_valid[s]) begin
                check(read_value[s] == expected[expect_at + 8 + s][7:0], $sformatf("spare slot %0d", s),
                      read_value[s], expected[expect_at + 8 + s]);
            end
        end
        check(read_valid[50:36] == want_ret_valid, "retire slots valid", read_valid[50:36], want_ret_valid);
        for (int j = 0; j < 15; j++) begin
            if (want_ret_valid[j]) begin
                check(read_value[36 + j] == {1'b0, expected[expect_at + 45 + j][6:0]}, $sformatf("retire slot %0d", j),
                      read_value[36 + j], expected[expect_at + 45 + j]);
            end
        end
        check(read_valid[63:51] == '0 && read_value[63:51] == '0, "slots above 50 empty", read_valid[63:51], 0);
        offered_valid = read_valid;
        offered_value = read_value;

        // List read-back through the solver port, data two cycles after the address
        for (int k = 0; k < want_words + 2; k++) begin
            if (k >= 2) begin
                want_word = expected[expect_at + 60 + k - 2];
                check(list_rd_data == want_word, $sformatf("list word %0d", k - 2), list_rd_data, want_word);
            end
            list_rd_en   = (k < want_words);
            list_rd_addr = 9'(k);
            idle(1);
        end
        list_rd_en = 1'b0;
        expect_at        += 60 + want_words;
        list_words_total += want_words;
        if (want_words > max_list_words) begin
            max_list_words = want_words;
        end

        // Hand-off: the job waits for the solver, then holds with the clock stopped
        idle($urandom() % 20);
        check(job_valid, "job held until taken", job_valid, 1);
        held_verdict = job_verdict;
        held_entries = job_entries;
        job_ready = 1'b1;
        idle(1);
        job_ready = 1'b0;
        check(!job_valid, "job_valid falls when taken", job_valid, 0);
        idle(2);
        edges_before = gated_edges;
        stream_error = 1'b0;
        idle(10);
        check(gated_edges == edges_before, "lane clock stopped", gated_edges - edges_before, 0);
        check(job_verdict == held_verdict && job_entries == held_entries, "job held after hand-off",
              job_entries, held_entries);
        read_slots();
        check(read_valid == offered_valid && read_value == offered_value, "slots held after hand-off",
              read_valid, offered_valid);

        $display("region %2d: verdict %0d  words %3d  entries %4d  overflow %0d  marks %2d  retire %2d  %0d cycles",
                 region_index, job_verdict, list_words, list_entries, list_overflow,
                 $countones(read_valid[35:0]), $countones(read_valid[50:36]), wait_cycles);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string stim_file;
    string expect_file;

    initial begin
        if (!$value$plusargs("stim=%s", stim_file) || !$value$plusargs("expect=%s", expect_file)) begin
            $fatal(1, "plusargs +stim= and +expect= are required");
        end
        for (int a = 0; a < STIM_SIZE; a++) begin
            stim[a] = 32'hDEAD_DEAD;
        end
        $readmemh(stim_file, stim);
        $readmemh(expect_file, expected);
        if (stim[0] != STIM_MAGIC) begin
            $fatal(1, "no stimulus read from %s", stim_file);
        end

        idle(3);
        rst_n = 1'b1;
        idle(3);

        stim_at   = 0;
        expect_at = 0;
        while (stim[stim_at] == STIM_MAGIC) begin
            run_region();
            region_index++;
        end
        check(stim[stim_at] == STIM_END, "stimulus end", stim[stim_at], STIM_END);

        $display("FIGURE regions %0d", region_index);
        $display("FIGURE beats %0d", beats_total);
        $display("FIGURE list_words_checked %0d", list_words_total);
        $display("FIGURE checks %0d", checks);
        $display("FIGURE cycles %0d", cycles);
        if (errors != 0 || region_index == 0) begin
            $fatal(1, "FAIL: %0d of %0d checks failed", errors, checks);
        end
        $display("PASS: %0d checks", checks);
        $finish;
    end

endmodule
