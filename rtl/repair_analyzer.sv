// ============================================================================
// repair_analyzer.sv : bad-column and bad-block repair analyzer top
// ============================================================================

module repair_analyzer #(
    parameter int LANES = 3
) (
    // Clocks and resets
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    // Fail stream
    input  logic        fail_valid,
    output logic        fail_ready,
    input  logic [31:0] fail_flags,
    input  logic [1:0]  fail_plane,
    input  logic [9:0]  fail_block,
    input  logic [6:0]  fail_word,

    // Result stream
    output logic        res_valid,
    input  logic        res_ready,
    output logic [31:0] res_data,
    output logic        res_last,

    // APB
    input  logic        psel,
    input  logic        penable,
    input  logic        pwrite,
    input  logic [11:0] paddr,
    input  logic [31:0] pwdata,
    output logic [31:0] prdata,
    output logic        pready,
    output logic        pslverr,

    // Test
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int STATUS_WIDTH = 203;

    // Resets
    logic clk_rst_n;
    logic pclk_rst_n;

    // Register file configuration
    logic [9:0]  reg_block_first;
    logic [6:0]  reg_block_count_m1;
    logic [26:0] reg_spare_budget;
    logic [3:0]  reg_retire_budget;
    logic [23:0] reg_node_limit;
    logic        start;
    logic        busy;

    // Region configuration
    logic [9:0]  block_first;
    logic [6:0]  block_count_m1;
    logic [26:0] spare_budget;
    logic [3:0]  retire_budget;
    logic [23:0] node_limit;
    logic        region_start;
    logic        region_end;
    logic        region_done;

    // Beats
    logic [3:0]  beat_valid;
    logic [31:0] beat_flags;
    logic [6:0]  beat_word;
    logic [6:0]  beat_rel;
    logic        stream_end;
    logic        stream_error;
    logic        error_kind;

    // Lane jobs and list ports
    logic [3:0]   lane_job_valid;
    logic [3:0]   lane_job_ready;
    logic [15:0]  lane_job_verdict;
    logic [23:0]  lane_job_slot_index;
    logic [3:0]   lane_job_slot_valid;
    logic [31:0]  lane_job_slot_value;
    logic [3:0]   lane_list_rd_en;
    logic [35:0]  lane_list_rd_addr;
    logic [127:0] lane_list_rd_data;
    logic [39:0]  lane_list_words;
    logic [43:0]  lane_list_entries;
    logic [3:0]   lane_list_overflow;

    // Solver jobs, list ports and results
    logic [LANES-1:0]     solver_job_valid;
    logic [LANES-1:0]     solver_job_ready;
    logic [LANES*4-1:0]   solver_job_verdict;
    logic [LANES*10-1:0]  solver_job_words;
    logic [LANES*6-1:0]   solver_job_slot_index;
    logic [LANES-1:0]     solver_job_slot_valid;
    logic [LANES*8-1:0]   solver_job_slot_value;
    logic [LANES-1:0]     solver_list_rd_en;
    logic [LANES*9-1:0]   solver_list_rd_addr;
    logic [LANES*32-1:0]  solver_list_rd_data;
    logic [LANES-1:0]     solver_res_done;
    logic [LANES*4-1:0]   solver_res_verdict;
    logic [LANES*24-1:0]  solver_res_nodes;
    logic [LANES-1:0]     solver_res_slot_valid;
    logic [LANES*12-1:0]  solver_res_slot_value;
    logic [LANES-1:0]     solver_res_release;

    // Plane results
    logic [3:0]  plane_done;
    logic [15:0] plane_verdict;
    logic [95:0] plane_nodes;
    logic [5:0]  slot_index;
    logic [3:0]  plane_slot_valid;
    logic [47:0] plane_slot_value;
    logic [3:0]  plane_release;

    // Status
    logic [15:0]             verdicts;
    logic [95:0]             nodes;
    logic [87:0]             list_status;
    logic [STATUS_WIDTH-1:0] status_core;
    logic [STATUS_WIDTH-1:0] status_register;
    logic                    status_loaded;
    logic                    status_delivered;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    reset_sync u_clk_reset_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (clk_rst_n)
    );

    reset_sync u_pclk_reset_sync (
        .clk       (pclk),
        .arst_n    (presetn),
        .test_mode (test_mode),
        .rst_n     (pclk_rst_n)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Register file and crossings
    // ------------------------------------------------------------------------

    apb_regs u_regs (
        .pclk                (pclk),
        .rst_n               (pclk_rst_n),
        .psel                (psel),
        .penable             (penable),
        .pwrite              (pwrite),
        .paddr               (paddr),
        .pwdata              (pwdata),
        .prdata              (prdata),
        .pready              (pready),
        .pslverr             (pslverr),
        .block_first         (reg_block_first),
        .block_count_m1      (reg_block_count_m1),
        .spare_budget        (reg_spare_budget),
        .retire_budget       (reg_retire_budget),
        .node_limit          (reg_node_limit),
        .start               (start),
        .busy                (busy),
        .status_done         (status_register[0]),
        .status_stream_error (status_register[1]),
        .status_error_kind   (status_register[2]),
        .status_verdict      (status_register[18:3]),
        .status_nodes        (status_register[114:19]),
        .status_list         (status_register[202:115])
    );

    cfg_sync u_cfg_sync (
        .pclk               (pclk),
        .prst_n             (pclk_rst_n),
        .start              (start),
        .reg_block_first    (reg_block_first),
        .reg_block_count_m1 (reg_block_count_m1),
        .reg_spare_budget   (reg_spare_budget),
        .reg_retire_budget  (reg_retire_budget),
        .reg_node_limit     (reg_node_limit),
        .busy               (busy),
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .region_end         (region_end),
        .status_loaded      (status_loaded),
        .status_delivered   (status_delivered),
        .region_start       (region_start),
        .region_done        (region_done),
        .block_first        (block_first),
        .block_count_m1     (block_count_m1),
        .spare_budget       (spare_budget),
        .retire_budget      (retire_budget),
        .node_limit         (node_limit)
    );

    // Status snapshot
    for (genvar p = 0; p < 4; p++) begin : g_list_status
        assign list_status[22*p +: 22] = {lane_list_overflow[p], lane_list_entries[11*p +: 11], lane_list_words[10*p +: 10]};
    end

    assign status_core = {list_status, nodes, verdicts, error_kind, stream_error, region_done};

    status_sync #(
        .WIDTH (STATUS_WIDTH)
    ) u_status_sync (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .status_in  (status_core),
        .loaded     (status_loaded),
        .delivered  (status_delivered),
        .pclk       (pclk),
        .prst_n     (pclk_rst_n),
        .status_out (status_register)
    );

    // ------------------------------------------------------------------------
    // Fail stream input
    // ------------------------------------------------------------------------

    fail_input u_input (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .region_start   (region_start),
        .block_first    (block_first),
        .block_count_m1 (block_count_m1),
        .fail_valid     (fail_valid),
        .fail_ready     (fail_ready),
        .fail_flags     (fail_flags),
        .fail_plane     (fail_plane),
        .fail_block     (fail_block),
        .fail_word      (fail_word),
        .beat_valid     (beat_valid),
        .beat_flags     (beat_flags),
        .beat_word      (beat_word),
        .beat_rel       (beat_rel),
        .stream_end     (stream_end),
        .stream_error   (stream_error),
        .error_kind     (error_kind)
    );

    // ------------------------------------------------------------------------
    // Plane lanes
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < 4; p++) begin : g_lane
        plane_lane u_lane (
            .clk             (clk),
            .rst_n           (clk_rst_n),
            .test_mode       (test_mode),
            .block_count_m1  (block_count_m1),
            .spare_budget    (spare_budget),
            .retire_budget   (retire_budget),
            .region_start    (region_start),
            .beat_valid      (beat_valid[p]),
            .beat_flags      (beat_flags),
            .beat_word       (beat_word),
            .beat_rel        (beat_rel),
            .stream_end      (stream_end),
            .stream_error    (stream_error),
            .job_valid       (lane_job_valid[p]),
            .job_ready       (lane_job_ready[p]),
            .job_verdict     (lane_job_verdict[4*p +: 4]),
            .job_entries     (),
            .job_slot_index  (lane_job_slot_index[6*p +: 6]),
            .job_slot_valid  (lane_job_slot_valid[p]),
            .job_slot_value  (lane_job_slot_value[8*p +: 8]),
            .list_rd_en      (lane_list_rd_en[p]),
            .list_rd_addr    (lane_list_rd_addr[9*p +: 9]),
            .list_rd_data    (lane_list_rd_data[32*p +: 32]),
            .list_words      (lane_list_words[10*p +: 10]),
            .list_entries    (lane_list_entries[11*p +: 11]),
            .list_overflow   (lane_list_overflow[p])
        );
    end

    // ------------------------------------------------------------------------
    // Solvers
    // ------------------------------------------------------------------------

    solver_dispatch #(
        .LANES (LANES)
    ) u_dispatch (
        .clk                    (clk),
        .rst_n                  (clk_rst_n),
        .region_start           (region_start),
        .lane_job_valid         (lane_job_valid),
        .lane_job_ready         (lane_job_ready),
        .lane_job_verdict       (lane_job_verdict),
        .lane_job_words         (lane_list_words),
        .lane_job_slot_index    (lane_job_slot_index),
        .lane_job_slot_valid    (lane_job_slot_valid),
        .lane_job_slot_value    (lane_job_slot_value),
        .lane_list_rd_en        (lane_list_rd_en),
        .lane_list_rd_addr      (lane_list_rd_addr),
        .lane_list_rd_data      (lane_list_rd_data),
        .solver_job_valid       (solver_job_valid),
        .solver_job_ready       (solver_job_ready),
        .solver_job_verdict     (solver_job_verdict),
        .solver_job_words       (solver_job_words),
        .solver_job_slot_index  (solver_job_slot_index),
        .solver_job_slot_valid  (solver_job_slot_valid),
        .solver_job_slot_value  (solver_job_slot_value),
        .solver_list_rd_en      (solver_list_rd_en),
        .solver_list_rd_addr    (solver_list_rd_addr),
        .solver_list_rd_data    (solver_list_rd_data),
        .solver_res_done        (solver_res_done),
        .solver_res_verdict     (solver_res_verdict),
        .solver_res_nodes       (solver_res_nodes),
        .solver_res_slot_valid  (solver_res_slot_valid),
        .solver_res_slot_value  (solver_res_slot_value),
        .solver_res_release     (solver_res_release),
        .plane_done             (plane_done),
        .plane_verdict          (plane_verdict),
        .plane_nodes            (plane_nodes),
        .plane_slot_valid       (plane_slot_valid),
        .plane_slot_value       (plane_slot_value),
        .plane_release          (plane_release)
    );

    for (genvar s = 0; s < LANES; s++) begin : g_solver
        lane_solver u_solver (
            .clk             (clk),
            .rst_n           (clk_rst_n),
            .test_mode       (test_mode),
            .spare_budget    (spare_budget),
            .retire_budget   (retire_budget),
            .node_limit      (node_limit),
            .job_valid       (solver_job_valid[s]),
            .job_ready       (solver_job_ready[s]),
            .job_verdict     (solver_job_verdict[4*s +: 4]),
            .job_words       (solver_job_words[10*s +: 10]),
            .job_slot_index  (solver_job_slot_index[6*s +: 6]),
            .job_slot_valid  (solver_job_slot_valid[s]),
            .job_slot_value  (solver_job_slot_value[8*s +: 8]),
            .list_rd_en      (solver_list_rd_en[s]),
            .list_rd_addr    (solver_list_rd_addr[9*s +: 9]),
            .list_rd_data    (solver_list_rd_data[32*s +: 32]),
            .res_done        (solver_res_done[s]),
            .res_verdict     (solver_res_verdict[4*s +: 4]),
            .res_nodes       (solver_res_nodes[24*s +: 24]),
            .res_slot_index  (slot_index),
            .res_slot_valid  (solver_res_slot_valid[s]),
            .res_slot_value  (solver_res_slot_value[12*s +: 12]),
            .res_release     (solver_res_release[s])
        );
    end

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------

    result_unit u_result (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .region_start     (region_start),
        .block_first      (block_first),
        .region_end       (region_end),
        .plane_done       (plane_done),
        .plane_verdict    (plane_verdict),
        .plane_nodes      (plane_nodes),
        .slot_index       (slot_index),
        .plane_slot_valid (plane_slot_valid),
        .plane_slot_value (plane_slot_value),
        .plane_release    (plane_release),
        .verdicts         (verdicts),
        .nodes            (nodes),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .res_last         (res_last)
    );

endmodule
