// ============================================================================
// region_trace.sv : port trace of the bench with resets and write data
// ============================================================================

`timescale 1ns/1ps

module region_trace;

    repair_analyzer_tb bench ();

    // ========================================================================
    // Trace file
    // ========================================================================

    localparam string TRACE_FILE = "region_trace.txt";

    int     handle     = 0;
    longint clk_cycle  = 0;
    longint pclk_cycle = 0;

    initial begin
        handle = $fopen(TRACE_FILE, "w");
        if (handle == 0) begin
            $fatal(1, "region_trace: cannot open %s", TRACE_FILE);
        end
        $fdisplay(handle, "trace clk rst_n test_mode fail_valid fail_ready res_valid res_ready res_last res_data");
        $fdisplay(handle, "trace pclk presetn psel penable pwrite paddr pwdata pready pslverr prdata");
    end

    // ========================================================================
    // Cycles
    // ========================================================================

    // Values before the edge. The resets are sampled like the other ports,
    // since the bench holds each one low for 160 ns, several edges of both
    // clocks.
    always @(posedge bench.dut.clk) begin
        clk_cycle++;
        $fdisplay(handle, "clk %0d %b %b %b %b %b %b %b %h", clk_cycle,
                  bench.dut.rst_n, bench.dut.test_mode, bench.dut.fail_valid, bench.dut.fail_ready,
                  bench.dut.res_valid, bench.dut.res_ready, bench.dut.res_last, bench.dut.res_data);
    end

    always @(posedge bench.dut.pclk) begin
        pclk_cycle++;
        $fdisplay(handle, "pclk %0d %b %b %b %b %h %h %b %b %h", pclk_cycle,
                  bench.dut.presetn, bench.dut.psel, bench.dut.penable, bench.dut.pwrite, bench.dut.paddr,
                  bench.dut.pwdata, bench.dut.pready, bench.dut.pslverr, bench.dut.prdata);
    end

    final begin
        if (handle != 0) begin
            $fdisplay(handle, "end clk %0d pclk %0d", clk_cycle, pclk_cycle);
            $fclose(handle);
        end
    end

endmodule
