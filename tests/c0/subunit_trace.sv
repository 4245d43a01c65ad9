// ============================================================================
// subunit_trace.sv : register loads and gate enables of each clk cycle
// ============================================================================

`timescale 1ns/1ps

module subunit_trace;

    repair_analyzer_tb bench ();

    // ========================================================================
    // Trace file
    // ========================================================================

    // The file goes to the working folder under a fixed name, so the bench
    // runs with its own plusargs and nothing added.
    localparam string TRACE_FILE = "subunit_trace.txt";

    int     handle    = 0;
    longint clk_cycle = 0;
    longint written   = 0;

    initial begin
        handle = $fopen(TRACE_FILE, "w");
        if (handle == 0) begin
            $fatal(1, "subunit_trace: cannot open %s", TRACE_FILE);
        end
        $fdisplay(handle, "trace clk loads enables");
    end

    // ========================================================================
    // Probes
    // ========================================================================

    // A register is read at each falling edge of clk, half a cycle after
    // the rising edge that loads it, and counts as loaded when its value
    // differs from the one read a cycle before (x and z included). An enable
    // is read just before the rising edge, the value that the gate's latch
    // holds through the high phase.
    `define SUBUNIT_REGISTER(index, path) \
        if (1) begin : register_``index \
            logic [$bits(bench.dut.path)-1:0] previous; \
            initial begin \
                wait (handle != 0); \
                $fdisplay(handle, "register %0d %s %0d", index, `"path`", $bits(bench.dut.path)); \
            end \
            always @(negedge bench.dut.clk) begin \
                loads[index] = (bench.dut.path !== previous); \
                previous     = bench.dut.path; \
            end \
        end

    `define SUBUNIT_ENABLE(index, path) \
        if (1) begin : enable_``index \
            initial begin \
                wait (handle != 0); \
                $fdisplay(handle, "enable %0d %s", index, `"path`"); \
            end \
            always @(posedge bench.dut.clk) begin \
                enables[index] = bench.dut.path; \
            end \
        end

    // Both lists are generated: the counts set REGISTER_COUNT and
    // ENABLE_COUNT, the probes hold one probe a line. Enable 0 is test_mode.
    `include "subunit_counts.svh"

    logic [REGISTER_COUNT-1:0] loads;
    logic [ENABLE_COUNT-1:0]   enables;
    logic [ENABLE_COUNT-1:0]   line_enables;
    bit                        line_pending = 1'b0;

    `include "subunit_probes.svh"

    // ========================================================================
    // Cycles
    // ========================================================================

    // The line of a cycle is written at the next rising edge, once the
    // loads of its falling edge are in, with the enables of its own edge.
    // The enable probes write at the same edge, so the line takes the ones
    // kept from the edge before.
    always @(posedge bench.dut.clk) begin
        if (line_pending) begin
            $fdisplay(handle, "clk %0d %h %b", clk_cycle, loads, line_enables);
            written++;
        end
        clk_cycle++;
        line_pending = 1'b0;
    end

    always @(negedge bench.dut.clk) begin
        line_enables = enables;
        line_pending = (clk_cycle > 0);
    end

    // The closing line marks a complete trace. A rising edge at the
    // finish has no falling edge to read its loads at, so its cycle is left
    // out, as sign-off's count of clk cycles leaves it out.
    final begin
        if (handle != 0) begin
            if (line_pending) begin
                $fdisplay(handle, "clk %0d %h %b", clk_cycle, loads, line_enables);
                written++;
            end
            $fdisplay(handle, "end clk %0d", written);
            $fclose(handle);
        end
    end

endmodule
