// ============================================================================
// pass_gate_bound.sv : must-repair gate open cycles against pass loads
// ============================================================================

`timescale 1ns/1ps

module pass_gate_bound;

    repair_analyzer_tb bench ();

    localparam int LANES = 4;

    // Only the region clear can pass an edge that changes no register of the
    // pass, since it clears values that the first region after a reset
    // already holds at 0. Every other enable term marks a cycle in which a
    // counter or a pipeline bit of the pass changes.
    localparam int IDLE_EDGES_PER_REGION = 1;

    bit workload = 1'b0;

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        workload = (test == "workload");
    end

    // ========================================================================
    // Counts
    // ========================================================================

    // Edges are counted at the pass's own clock pin, so that a gate bypassed
    // or fed another clock shows as well as an enable left open. Register
    // values are compared at each falling edge of clk, half a cycle after the
    // edge that loads them. Only cycles out of reset and test mode count.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_count
        longint cycles        = 0;
        longint open_cycles   = 0;
        longint load_cycles   = 0;
        longint region_clears = 0;
        bit     edge_seen     = 1'b0;
        logic [143:0] pass_state;
        logic [143:0] previous;

        assign pass_state = {bench.dut.g_lane[lane].u_lane.u_must_repair.issuing,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.issue_rel,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.read_en,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.read_wait,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.check_rel,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.retire_count,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.retire_valid,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.retire_fail,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.done,
                             bench.dut.g_lane[lane].u_lane.u_must_repair.retire_rel};

        always @(posedge bench.dut.g_lane[lane].u_lane.u_must_repair.clk) begin
            edge_seen = 1'b1;
        end

        always @(negedge bench.dut.clk) begin
            if (bench.armed && bench.rst_n === 1'b1 && bench.test_mode === 1'b0) begin
                cycles++;
                if (edge_seen) begin
                    open_cycles++;
                    if (pass_state !== previous) begin
                        load_cycles++;
                    end
                end
                if (bench.dut.g_lane[lane].u_lane.start_q === 1'b1) begin
                    region_clears++;
                end
            end
            edge_seen = 1'b0;
            previous  = pass_state;
        end

        // A gate may be open in at most as many cycles as its pass loads in,
        // plus one for each region clear. A workload without a region clear
        // on a front end cannot be judged, and fails.
        final begin
            longint bound;
            if (workload) begin
                bound = load_cycles + IDLE_EDGES_PER_REGION * region_clears;
                $display("pass gate of front end %0d: open in %0d of %0d cycles (shut in %0d), loads in %0d, %0d region clear(s), bound %0d",
                         lane, open_cycles, cycles, cycles - open_cycles, load_cycles, region_clears, bound);
                if (region_clears == 0) begin
                    $error("pass_gate_bound: front end %0d saw no region clear, so its gate's open cycles cannot be judged",
                           lane);
                end else if (open_cycles > bound) begin
                    $error("pass_gate_bound: front end %0d must-repair gate open in %0d cycles, over its bound of %0d (loads in %0d cycles plus %0d for each of %0d region clears)",
                           lane, open_cycles, bound, load_cycles, IDLE_EDGES_PER_REGION, region_clears);
                end
            end
        end
    end

endmodule
