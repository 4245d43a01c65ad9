// ============================================================================
// solver_dispatch.sv : plane-to-solver routing of jobs and results
// ============================================================================

module solver_dispatch #(
    parameter int LANES = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               region_start,

    // Lane jobs
    input  logic [3:0]         lane_job_valid,
    output logic [3:0]         lane_job_ready,
    input  logic [15:0]        lane_job_verdict,
    input  logic [39:0]        lane_job_words,
    output logic [23:0]        lane_job_slot_index,
    input  logic [3:0]         lane_job_slot_valid,
    input  logic [31:0]        lane_job_slot_value,

    // Lane list ports
    output logic [3:0]         lane_list_rd_en,
    output logic [35:0]        lane_list_rd_addr,
    input  logic [127:0]       lane_list_rd_data,

    // Solver jobs
    output logic [LANES-1:0]     solver_job_valid,
    input  logic [LANES-1:0]     solver_job_ready,
    output logic [LANES*4-1:0]   solver_job_verdict,
    output logic [LANES*10-1:0]  solver_job_words,
    input  logic [LANES*6-1:0]   solver_job_slot_index,
    output logic [LANES-1:0]     solver_job_slot_valid,
    output logic [LANES*8-1:0]   solver_job_slot_value,

    // Solver list ports
    input  logic [LANES-1:0]     solver_list_rd_en,
    input  logic [LANES*9-1:0]   solver_list_rd_addr,
    output logic [LANES*32-1:0]  solver_list_rd_data,

    // Solver results
    input  logic [LANES-1:0]     solver_res_done,
    input  logic [LANES*4-1:0]   solver_res_verdict,
    input  logic [LANES*24-1:0]  solver_res_nodes,
    input  logic [LANES-1:0]     solver_res_slot_valid,
    input  logic [LANES*12-1:0]  solver_res_slot_value,
    output logic [LANES-1:0]     solver_res_release,

    // Plane results
    output logic [3:0]         plane_done,
    output logic [15:0]        plane_verdict,
    output logic [95:0]        plane_nodes,
    output logic [3:0]         plane_slot_valid,
    output logic [47:0]        plane_slot_value,
    input  logic [3:0]         plane_release
);

    if (LANES == 4) begin : g_direct

        // --------------------------------------------------------------------
        // One solver per plane
        // --------------------------------------------------------------------

        assign solver_job_valid      = lane_job_valid;
        assign lane_job_ready        = solver_job_ready;
        assign solver_job_verdict    = lane_job_verdict;
        assign solver_job_words      = lane_job_words;
        assign lane_job_slot_index   = solver_job_slot_index;
        assign solver_job_slot_valid = lane_job_slot_valid;
        assign solver_job_slot_value = lane_job_slot_value;

        assign lane_list_rd_en     = solver_list_rd_en;
        assign lane_list_rd_addr   = solver_list_rd_addr;
        assign solver_list_rd_data = lane_list_rd_data;

        assign plane_done         = solver_res_done;
        assign plane_verdict      = solver_res_verdict;
        assign plane_nodes        = solver_res_nodes;
        assign plane_slot_valid   = solver_res_slot_valid;
        assign plane_slot_value   = solver_res_slot_value;
        assign solver_res_release = plane_release;

    end else begin : g_shared

        // --------------------------------------------------------------------
        // Plane 3 on solver 0
        // --------------------------------------------------------------------

        // Maps leave in plane order, so solver 0 is always the first whose
        // own map has been sent. Plane 3 therefore waits for solver 0's
        // release and then takes it over, list port included.
        logic plane3_active;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                plane3_active <= 1'b0;
            end else if (region_start) begin
                plane3_active <= 1'b0;
            end else if (plane_release[0]) begin
                plane3_active <= 1'b1;
            end
        end

        // Jobs
        assign solver_job_valid[0]     = plane3_active ? lane_job_valid[3] : lane_job_valid[0];
        assign solver_job_verdict[3:0] = plane3_active ? lane_job_verdict[15:12] : lane_job_verdict[3:0];
        assign solver_job_words[9:0]   = plane3_active ? lane_job_words[39:30] : lane_job_words[9:0];

        assign solver_job_valid[2:1]    = lane_job_valid[2:1];
        assign solver_job_verdict[11:4] = lane_job_verdict[11:4];
        assign solver_job_words[29:10]  = lane_job_words[29:10];

        assign lane_job_ready[0]   = solver_job_ready[0] & ~plane3_active;
        assign lane_job_ready[2:1] = solver_job_ready[2:1];
        assign lane_job_ready[3]   = solver_job_ready[0] & plane3_active;

        // Slot read ports
        assign lane_job_slot_index[17:0]  = solver_job_slot_index;
        assign lane_job_slot_index[23:18] = solver_job_slot_index[5:0];

        assign solver_job_slot_valid[0]    = plane3_active ? lane_job_slot_valid[3] : lane_job_slot_valid[0];
        assign solver_job_slot_value[7:0]  = plane3_active ? lane_job_slot_value[31:24] : lane_job_slot_value[7:0];
        assign solver_job_slot_valid[2:1]  = lane_job_slot_valid[2:1];
        assign solver_job_slot_value[23:8] = lane_job_slot_value[23:8];

        // List ports
        assign lane_list_rd_en[0]      = solver_list_rd_en[0] & ~plane3_active;
        assign lane_list_rd_en[2:1]    = solver_list_rd_en[2:1];
        assign lane_list_rd_en[3]      = solver_list_rd_en[0] & plane3_active;
        assign lane_list_rd_addr[26:0] = solver_list_rd_addr;
        assign lane_list_rd_addr[35:27] = solver_list_rd_addr[8:0];

        assign solver_list_rd_data[31:0]  = plane3_active ? lane_list_rd_data[127:96] : lane_list_rd_data[31:0];
        assign solver_list_rd_data[95:32] = lane_list_rd_data[95:32];

        // Results
        assign plane_done[0]   = solver_res_done[0] & ~plane3_active;
        assign plane_done[2:1] = solver_res_done[2:1];
        assign plane_done[3]   = solver_res_done[0] & plane3_active;

        assign plane_verdict    = {solver_res_verdict[3:0], solver_res_verdict};
        assign plane_nodes      = {solver_res_nodes[23:0], solver_res_nodes};
        assign plane_slot_valid = {solver_res_slot_valid[0], solver_res_slot_valid};
        assign plane_slot_value = {solver_res_slot_value[11:0], solver_res_slot_value};

        assign solver_res_release[0]   = plane_release[0] | plane_release[3];
        assign solver_res_release[2:1] = plane_release[2:1];

    end

endmodule
