// ============================================================================
// ecc_flag_probe.sv : ECC use flags of the RTL across core resets
// ============================================================================

`timescale 1ns/1ps

module ecc_flag_probe;

    repair_analyzer_tb bench ();

    // No map can show the core reset's clear, since the next region start
    // clears the flags before any header. The probe reads them in the RTL.
    logic [3:0] flags;
    logic [3:0] flags_before;

    assign flags = {bench.dut.g_lane[3].u_lane.ecc_used, bench.dut.g_lane[2].u_lane.ecc_used,
                    bench.dut.g_lane[1].u_lane.ecc_used, bench.dut.g_lane[0].u_lane.ecc_used};

    int resets      = 0;
    int resets_set  = 0;
    int probe_fails = 0;

    // Flags as the last clk edge left them, so a reset sees their value
    // ahead of its own clear
    always @(posedge bench.dut.clk) begin
        if (bench.dut.clk_rst_n === 1'b0 && flags !== 4'd0) begin
            probe_fails++;
            $display("ERROR %0.1f ns probe: ECC use flags 0x%0h while the core is in reset", $realtime, flags);
        end
        flags_before <= flags;
    end

    always @(negedge bench.dut.clk_rst_n) begin
        if (bench.armed) begin
            resets++;
            if (flags_before != 4'd0) begin
                resets_set++;
            end
        end
        #1.0;
        if (flags !== 4'd0) begin
            probe_fails++;
            $display("ERROR %0.1f ns probe: ECC use flags 0x%0h just after the core reset", $realtime, flags);
        end
    end

    final begin
        $display("PROBE core resets %0d, with an ECC use flag set %0d, probe errors %0d", resets, resets_set,
                 probe_fails);
    end

endmodule
