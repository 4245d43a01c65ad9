// ============================================================================
// scan_shift_tb.sv : shift test of every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS     = 8;
    localparam int CLK_HALF   = 20;
    localparam int PCLK_HALF  = 20;
    localparam int PCLK_PHASE = 7;
    localparam int MARGIN     = 512;
    localparam int MIN_WINDOW = 64;

    // ------------------------------------------------------------------------
    // Chain list
    // ------------------------------------------------------------------------
    int     length [CHAINS];
    bit     on_pclk [CHAINS];
    int     cycles;

    // Shifted and observed bits, one entry per shift cycle
    logic   shift_in [CHAINS][$];
    logic   shift_out [CHAINS][$];

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [7:0]  scan_in = 8'd0;
    logic [7:0]  scan_out;

    logic        fail_ready;
    logic        res_valid;
    logic [31:0] res_data;
    logic        res_last;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;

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
        .res_ready  (1'b0),
        .res_data   (res_data),
        .res_last   (res_last),
        .psel       (1'b0),
        .penable    (1'b0),
        .pwrite     (1'b0),
        .paddr      (12'd0),
        .pwdata     (32'd0),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    always #(CLK_HALF) clk = ~clk;

    initial begin
        #(PCLK_PHASE);
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------------
    // 256 bits of a 31-bit sequence seeded for each chain, 64 zeros, 64 ones,
    // then the sequence again
    function automatic void make_pattern(int chain);
        logic [30:0] lfsr = 31'h1234567 ^ (31'(chain + 1) * 31'h9e3779b);
        for (int index = 0; index < cycles; index++) begin
            if (index >= 256 && index < 320) begin
                shift_in[chain].push_back(1'b0);
            end else if (index >= 320 && index < 384) begin
                shift_in[chain].push_back(1'b1);
            end else begin
                shift_in[chain].push_back(lfsr[30]);
                lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Each domain samples its outputs and drives its inputs on the falling
    // edge, so an output sampled there left the chain's last flop on the
    // rising edge before and trails its input by exactly the chain length.
    bit shifting = 1'b0;
    int clk_count = 0;
    int pclk_count = 0;

    task automatic step(bit domain, int count);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (on_pclk[chain] == domain) begin
                shift_out[chain].push_back(scan_out[chain]);
                scan_in[chain] = count < cycles ? shift_in[chain][count] : 1'b0;
            end
        end
    endtask

    always @(negedge clk) begin
        if (shifting && clk_count <= cycles) begin
            step(1'b0, clk_count);
            clk_count++;
        end
    end

    always @(negedge pclk) begin
        if (shifting && pclk_count <= cycles) begin
            step(1'b1, pclk_count);
            pclk_count++;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    function automatic bit aligned(int chain, int delay, bit inverted);
        for (int index = delay; index < cycles; index++) begin
            if (shift_out[chain][index] !== (shift_in[chain][index - delay] ^ inverted)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic int mismatches(int chain, int delay);
        int count = 0;
        for (int index = delay; index < cycles; index++) begin
            if (shift_out[chain][index] !== shift_in[chain][index - delay]) begin
                count++;
            end
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------
    initial begin
        int    longest;
        int    failed;
        int    measured;
        bit    inverted;
        bit    pass;
        string length_key;
        string clock_key;
        string clock_name;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length_key = $sformatf("scan_length_%0d=%%d", chain);
            clock_key = $sformatf("scan_clock_%0d=%%s", chain);
            if (!$value$plusargs(length_key, length[chain])) begin
                $fatal(1, "SCAN FAIL no +scan_length_%0d", chain);
            end
            if (!$value$plusargs(clock_key, clock_name)) begin
                $fatal(1, "SCAN FAIL no +scan_clock_%0d", chain);
            end
            if (clock_name != "clk" && clock_name != "pclk") begin
                $fatal(1, "SCAN FAIL chain %0d on unknown clock '%s'", chain, clock_name);
            end
            if (length[chain] < 1) begin
                $fatal(1, "SCAN FAIL chain %0d has length %0d", chain, length[chain]);
            end
            on_pclk[chain] = clock_name == "pclk";
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = longest + MARGIN;
        for (int chain = 0; chain < CHAINS; chain++) begin
            make_pattern(chain);
        end

        // Resets asserted with both clocks running, then released
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge clk);
        @(posedge pclk);
        shifting = 1'b1;
        wait (clk_count > cycles && pclk_count > cycles);

        // Sample n is taken after n shifts of the pattern
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            measured = -1;
            inverted = 1'b0;
            for (int delay = 0; delay <= cycles - MIN_WINDOW && measured < 0; delay++) begin
                if (aligned(chain, delay, 1'b0)) begin
                    measured = delay;
                end else if (aligned(chain, delay, 1'b1)) begin
                    measured = delay;
                    inverted = 1'b1;
                end
            end
            pass = measured == length[chain] && !inverted;
            failed += !pass;
            $display("CHAIN %0d clock %s length %0d measured %0s%0s mismatches %0d %s",
                     chain, on_pclk[chain] ? "pclk" : "clk", length[chain],
                     measured < 0 ? "none" : $sformatf("%0d", measured),
                     inverted ? " inverted" : "",
                     mismatches(chain, length[chain]), pass ? "PASS" : "FAIL");
        end

        if (failed != 0) begin
            $fatal(1, "SCAN FAIL %0d of %0d chains", failed, CHAINS);
        end
        $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
        $finish;
    end

endmodule
