// ============================================================================
// lane_solver_tb.sv : solver unit testbench against the reference
// ============================================================================

`timescale 1ns / 1ps

module lane_solver_tb;

    localparam int RECORD_HEADER = 116;
    localparam int FILE_WORDS    = 1 << 22;
    localparam int SLOTS         = 51;

    // ------------------------------------------------------------------------
    // Clock, reset and device under test
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n;

    always #5 clk = ~clk;

    logic [26:0]  spare_budget;
    logic [3:0]   retire_budget;
    logic [23:0]  node_limit;
    logic         job_valid;
    logic         job_ready;
    logic [3:0]   job_verdict;
    logic [9:0]   job_words;
    logic [5:0]   job_slot_index;
    logic         job_slot_valid;
    logic [7:0]   job_slot_value;
    logic         list_rd_en;
    logic [8:0]   list_rd_addr;
    logic [31:0]  list_rd_data;
    logic         res_done;
    logic [3:0]   res_verdict;
    logic [23:0]  res_nodes;
    logic [5:0]   res_slot_index;
    logic         res_slot_valid;
    logic [11:0]  res_slot_value;
    logic         res_release;

    lane_solver u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (1'b0),
        .spare_budget    (spare_budget),
        .retire_budget   (retire_budget),
        .node_limit      (node_limit),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_verdict     (job_verdict),
        .job_words       (job_words),
        .job_slot_index  (job_slot_index),
        .job_slot_valid  (job_slot_valid),
        .job_slot_value  (job_slot_value),
        .list_rd_en      (list_rd_en),
        .list_rd_addr    (list_rd_addr),
        .list_rd_data    (list_rd_data),
        .res_done        (res_done),
        .res_verdict     (res_verdict),
        .res_nodes       (res_nodes),
        .res_slot_index  (res_slot_index),
        .res_slot_valid  (res_slot_valid),
        .res_slot_value  (res_slot_value),
        .res_release     (res_release)
    );

    // ------------------------------------------------------------------------
    // List memory
    // ------------------------------------------------------------------------

    // Every input is driven and every output sampled at the falling edge.
    // Read data for an address of cycle n is shown from the middle of cycle
    // n+2 until the middle of n+3, and is random when no read was made.
    logic [31:0] list_memory [512];
    logic        read_first_en;
    logic [8:0]  read_first_addr;
    logic        read_second_en;
    logic [8:0]  read_second_addr;

    always @(negedge clk) begin
        read_first_en    <= list_rd_en;
        read_first_addr  <= list_rd_addr;
        read_second_en   <= read_first_en;
        read_second_addr <= read_first_addr;
        list_rd_data     <= read_second_en ? list_memory[read_second_addr] : $urandom;
    end

    // ------------------------------------------------------------------------
    // Slot read port of the lane
    // ------------------------------------------------------------------------

    // The lane's slots hold the job only from the cycle after the hand-off
    // for as many cycles as there are slots. The port registers the index
    // and then the read, so the slot of an index taken at one edge reaches
    // the solver two edges later. Outside the window, and for indices above
    // the last slot, the port reads random values, so a read made early,
    // late or out of order shows up in the result. Slots that are not valid
    // carry a random value throughout.
    logic [SLOTS-1:0]      slot_image_valid;
    logic [SLOTS-1:0][7:0] slot_image_value;
    logic                  slot_window;
    int                    window_cycle;
    logic                  slot_stage_valid;
    logic [7:0]            slot_stage_value;

    always @(posedge clk) begin
        if (slot_window && job_slot_index < 6'(SLOTS)) begin
            slot_stage_valid <= slot_image_valid[job_slot_index];
            slot_stage_value <= slot_image_value[job_slot_index];
        end else begin
            slot_stage_valid <= 1'($urandom);
            slot_stage_value <= 8'($urandom);
        end
        job_slot_valid <= slot_stage_valid;
        job_slot_value <= slot_stage_value;
    end

    // One slot a cycle, in slot order. The index is sampled at the rising
    // edge, where the solver takes the slot.
    int unsigned load_errors;

    always @(posedge clk) begin
        if (slot_window) begin
            if (job_slot_index !== 6'(window_cycle)) begin
                $display("ERROR: slot index %0d in load cycle %0d", job_slot_index, window_cycle);
                load_errors++;
            end
            window_cycle++;
        end
    end

    // ------------------------------------------------------------------------
    // Search monitor
    // ------------------------------------------------------------------------

    int unsigned examined;
    int unsigned backtracks;
    int unsigned search_cycle;
    int unsigned since_backtrack;
    int unsigned monitor_errors;

    always @(negedge clk) begin
        if ($isunknown({list_rd_en, job_ready, job_slot_index, res_done, u_dut.examine, u_dut.finish, u_dut.backtrack})) begin
            $display("ERROR: unknown control value");
            monitor_errors++;
        end
        if (list_rd_en && !u_dut.searching) begin
            $display("ERROR: list read outside a search");
            monitor_errors++;
        end
        if (list_rd_en && $isunknown(list_rd_addr)) begin
            $display("ERROR: unknown list address");
            monitor_errors++;
        end
        if (u_dut.searching) begin
            search_cycle++;
            if (u_dut.examine) begin
                examined++;
            end
            if (u_dut.examine || u_dut.finish) begin
                since_backtrack = 0;
            end else begin
                if (since_backtrack != 0) begin
                    since_backtrack++;
                end
                if (since_backtrack >= 4) begin
                    $display("ERROR: no entry examined by cycle 4 after a backtrack (cycle %0d of the search)", search_cycle);
                    monitor_errors++;
                end
                if (search_cycle > 3 && since_backtrack != 2 && since_backtrack != 3) begin
                    $display("ERROR: idle cycle %0d while entries stream", search_cycle);
                    monitor_errors++;
                end
            end
            if (u_dut.backtrack) begin
                backtracks++;
                since_backtrack = 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Jobs
    // ------------------------------------------------------------------------

    logic [31:0] file_words [FILE_WORDS];
    int          position;
    int          passed;
    int          failed;

    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic scramble_job();
        job_verdict = 4'($urandom);
        job_words   = 10'($urandom);
        slot_window = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            slot_image_valid[slot] = 1'($urandom);
            slot_image_value[slot] = 8'($urandom);
        end
    endtask

    task automatic run_job(input int number);
        logic [31:0] expected_verdict;
        logic [31:0] expected_nodes;
        logic [31:0] expected_backtracks;
        logic [31:0] expected_examined;
        logic [31:0] expected_slot;
        int          start_delay;
        int          release_delay;
        int          words;
        int          errors;
        int unsigned monitor_before;
        int unsigned load_before;

        if (file_words[position] != 32'h5015_0000) begin
            $fatal(1, "job file out of step at job %0d", number);
        end
        words = int'(file_words[position+5]);

        // Memory holds junk beyond the list
        for (int address = 0; address < 512; address++) begin
            list_memory[address] = $urandom;
        end
        for (int word = 0; word < words; word++) begin
            list_memory[word] = file_words[position+RECORD_HEADER+word];
        end

        // Job and configuration
        spare_budget    = file_words[position+1][26:0];
        retire_budget   = file_words[position+2][3:0];
        node_limit      = file_words[position+3][23:0];
        job_verdict     = file_words[position+4][3:0];
        job_words       = 10'(words);
        for (int slot = 0; slot < 36; slot++) begin
            slot_image_valid[slot] = (slot < 32) ? file_words[position+6][slot] : file_words[position+7][slot-32];
            slot_image_value[slot] = slot_image_valid[slot] ? file_words[position+8+slot][7:0] : 8'($urandom);
        end
        for (int slot = 0; slot < 15; slot++) begin
            slot_image_valid[36+slot] = file_words[position+44][slot];
            slot_image_value[36+slot] = slot_image_valid[36+slot] ? {1'($urandom), file_words[position+45+slot][6:0]}
                                                                  : 8'($urandom);
        end
        expected_verdict    = file_words[position+60];
        expected_nodes      = file_words[position+61];
        expected_backtracks = file_words[position+62];
        expected_examined   = file_words[position+63];
        start_delay         = int'(file_words[position+115][7:0]);
        release_delay       = int'(file_words[position+115][15:8]);

        examined     = 0;
        backtracks   = 0;
        search_cycle = 0;
        errors       = 0;
        monitor_before = monitor_errors;
        load_before    = load_errors;

        // Handshake, then the slot load window of a job to be solved
        wait_cycles(start_delay);
        job_valid = 1'b1;
        while (!job_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        job_valid   = 1'b0;
        job_verdict = 4'($urandom);
        job_words   = 10'($urandom);
        if (file_words[position+4][3:0] == 4'd0) begin
            window_cycle = 0;
            slot_window  = 1'b1;
            wait_cycles(SLOTS);
        end
        scramble_job();

        while (!res_done) begin
            @(negedge clk);
        end

        // Verdict, nodes and search trace
        if (32'(res_verdict) !== expected_verdict) begin
            $display("ERROR: job %0d verdict %0d, expected %0d", number, res_verdict, expected_verdict);
            errors++;
        end
        if (32'(res_nodes) !== expected_nodes) begin
            $display("ERROR: job %0d nodes %0d, expected %0d", number, res_nodes, expected_nodes);
            errors++;
        end
        if (backtracks != expected_backtracks) begin
            $display("ERROR: job %0d backtracks %0d, expected %0d", number, backtracks, expected_backtracks);
            errors++;
        end
        if (examined != expected_examined) begin
            $display("ERROR: job %0d examined %0d entries, expected %0d", number, examined, expected_examined);
            errors++;
        end

        // Slots in slot order
        for (int slot = 0; slot < 64; slot++) begin
            expected_slot = (slot < SLOTS) ? file_words[position+64+slot] : 32'd0;
            res_slot_index = 6'(slot);
            #1;
            if (res_slot_valid !== expected_slot[31]) begin
                $display("ERROR: job %0d slot %0d valid %0d, expected %0d", number, slot, res_slot_valid, expected_slot[31]);
                errors++;
            end else if (res_slot_valid && res_slot_value !== expected_slot[11:0]) begin
                $display("ERROR: job %0d slot %0d value %0d, expected %0d", number, slot, res_slot_value, expected_slot[11:0]);
                errors++;
            end
        end

        // Release
        wait_cycles(release_delay);
        @(negedge clk);
        if (!res_done) begin
            $display("ERROR: job %0d result dropped before release", number);
            errors++;
        end
        res_release = 1'b1;
        @(negedge clk);
        res_release = 1'b0;
        if (res_done || !job_ready) begin
            $display("ERROR: job %0d solver not idle after release", number);
            errors++;
        end

        errors += int'(monitor_errors - monitor_before);
        errors += int'(load_errors - load_before);
        if (errors == 0) begin
            passed++;
        end else begin
            failed++;
        end
        position += RECORD_HEADER + words;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string job_file;
    int    job_count;

    initial begin
        if (!$value$plusargs("jobs=%s", job_file)) begin
            $fatal(1, "no job file given (+jobs=FILE)");
        end
        for (int word = 0; word < FILE_WORDS; word++) begin
            file_words[word] = 32'hFFFF_FFFF;
        end
        $readmemh(job_file, file_words);
        job_count = int'(file_words[0]);
        if (job_count == 0 || file_words[0] == 32'hFFFF_FFFF) begin
            $fatal(1, "no jobs read from %s", job_file);
        end

        rst_n          = 1'b0;
        job_valid      = 1'b0;
        res_release    = 1'b0;
        res_slot_index = '0;
        load_errors    = 0;
        spare_budget   = '0;
        retire_budget  = '0;
        node_limit     = '0;
        scramble_job();
        monitor_errors = 0;
        passed         = 0;
        failed         = 0;
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(2);

        position = 1;
        for (int number = 0; number < job_count; number++) begin
            run_job(number);
        end

        $display("lane_solver_tb: %0d jobs", job_count);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "solver checks failed");
        end
        $finish;
    end

endmodule
