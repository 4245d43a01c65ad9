// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pclk = 1'b0;
    logic        presetn = 1'b0;
    logic        fail_valid = 1'b0;
    logic        fail_ready;
    logic [31:0] fail_flags = '0;
    logic [1:0]  fail_plane = '0;
    logic [9:0]  fail_block = '0;
    logic [6:0]  fail_word = '0;
    logic        res_valid;
    logic        res_ready = 1'b1;
    logic [31:0] res_data;
    logic        res_last;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [11:0] paddr = '0;
    logic [31:0] pwdata = '0;
    logic [31:0] prdata;
    logic        pready;
    logic        pslverr;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    int unsigned errors = 0;
    int unsigned words = 0;
    bit          checking = 1'b0;

    repair_analyzer dut (.*);

    always #6.0 clk = ~clk;

    initial begin
        #3.7;
        forever #10.0 pclk = ~pclk;
    end

    // Control outputs once both resets have acted. In a layout netlist the
    // scan outputs are the last flops of the chains, which hold data without
    // a reset outside shift, so they are checked on the RTL alone.
`ifdef XCHECK_NETLIST
    wire [7:0] scan_checked = 8'h00;
`else
    wire [7:0] scan_checked = scan_out;
`endif

    always @(posedge clk) begin
        if (checking && $isunknown({fail_ready, res_valid, scan_checked})) begin
            errors++;
            $error("unknown clk-domain control output: fail_ready=%b res_valid=%b scan_out=%b",
                   fail_ready, res_valid, scan_out);
        end
        if (checking && res_valid && $isunknown({res_data, res_last})) begin
            errors++;
            $error("unknown result word while res_valid: %h last=%b", res_data, res_last);
        end
        if (res_valid && res_ready) begin
            words++;
        end
    end

    always @(posedge pclk) begin
        if (checking && $isunknown({pready, pslverr})) begin
            errors++;
            $error("unknown APB control output: pready=%b pslverr=%b", pready, pslverr);
        end
        if (checking && psel && penable && pready && !pwrite && $isunknown(prdata)) begin
            errors++;
            $error("unknown read data at %h", paddr);
        end
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        psel    <= 1'b1;
        penable <= 1'b0;
        pwrite  <= write;
        paddr   <= address;
        pwdata  <= data;
        @(posedge pclk);
        penable <= 1'b1;
        do @(posedge pclk); while (!pready);
        psel    <= 1'b0;
        penable <= 1'b0;
    endtask

    initial begin
        int beat;

        // Resets held, then released
        #200.0;
        rst_n   = 1'b1;
        presetn = 1'b1;
        repeat (4) @(posedge pclk);
        checking = 1'b1;

        // Status reads
        apb_access(1'b0, 12'h000, '0);
        apb_access(1'b0, 12'h020, '0);

        // One clean block on every plane
        apb_access(1'b1, 12'h008, 32'h0000_0000);
        apb_access(1'b1, 12'h004, 32'h0000_0001);
        beat = 0;
        while (beat < 288) begin
            @(posedge clk);
            fail_valid <= 1'b1;
            fail_plane <= 2'(beat % 4);
            fail_word  <= 7'((beat / 4) % 72);
            fail_flags <= (beat == 40) ? 32'h0000_0100 : 32'h0;
            @(negedge clk);
            if (fail_ready) begin
                beat++;
            end
        end
        @(posedge clk);
        fail_valid <= 1'b0;

        // Maps of all four planes
        repeat (3000) @(posedge clk);
        apb_access(1'b0, 12'h024, '0);

        if (words < 8) begin
            errors++;
            $error("only %0d result words seen", words);
        end
        if (errors == 0) begin
            $display("XCHECK PASS: %0d result words, no unknown control output", words);
        end else begin
            $display("XCHECK FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
