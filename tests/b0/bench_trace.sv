// ============================================================================
// bench_trace.sv : cycle trace of the top-level testbench's ports
// ============================================================================

`timescale 1ns/1ps

module bench_trace;

    repair_analyzer_tb bench ();

    // ========================================================================
    // Trace file
    // ========================================================================

    // The file goes to the working folder under a fixed name, so the bench
    // runs with its own plusargs and nothing added.
    localparam string TRACE_FILE = "bench_trace.txt";

    int     handle     = 0;
    longint clk_cycle  = 0;
    longint pclk_cycle = 0;

    initial begin
        handle = $fopen(TRACE_FILE, "w");
        if (handle == 0) begin
            $fatal(1, "bench_trace: cannot open %s", TRACE_FILE);
        end
        $fdisplay(handle, "trace clk fail_ready res_valid res_ready res_last res_data");
        $fdisplay(handle, "trace pclk psel penable pwrite paddr pready pslverr prdata");
    end

    // ========================================================================
    // Cycles
    // ========================================================================

    // Values are those before the edge, as the design's own flops take them
    always @(posedge bench.dut.clk) begin
        clk_cycle++;
        $fdisplay(handle, "clk %0d %b %b %b %b %h", clk_cycle,
                  bench.dut.fail_ready, bench.dut.res_valid, bench.dut.res_ready,
                  bench.dut.res_last, bench.dut.res_data);
    end

    always @(posedge bench.dut.pclk) begin
        pclk_cycle++;
        $fdisplay(handle, "pclk %0d %b %b %b %h %b %b %h", pclk_cycle,
                  bench.dut.psel, bench.dut.penable, bench.dut.pwrite, bench.dut.paddr,
                  bench.dut.pready, bench.dut.pslverr, bench.dut.prdata);
    end

    // The closing line marks a complete trace
    final begin
        if (handle != 0) begin
            $fdisplay(handle, "end clk %0d pclk %0d", clk_cycle, pclk_cycle);
            $fclose(handle);
        end
    end

endmodule
