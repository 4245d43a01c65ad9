b0 RTL: SRAM clock gates and ID

Each used SRAM port gets a clock gate at the macro's clock pin. The count
SRAM's gates take the exact selects. The list SRAM's port-0 gate takes the
registered list write enable or the owning solver's search state, and its
port 1 clock pin is tied low. sram_512x32 holds the gate assertions. ID
reads 0x494A0200.

diff -uN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -35,7 +35,7 @@
     input  logic [87:0] status_list
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h494A_0101;
+    localparam logic [31:0] ID_VALUE = 32'h494A_0200;
 
     localparam logic [9:0] ID         = 10'h000;
     localparam logic [9:0] CTRL       = 10'h001;
diff -uN a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -1,12 +1,17 @@
 // ============================================================================
-// sram_512x32.sv : 512x32 two-port SRAM with read capture
+// sram_512x32.sv : 512x32 two-port SRAM with clock gates and read capture
 // ============================================================================
 
-module sram_512x32 (
+module sram_512x32 #(
+    parameter bit P0_EXACT = 1'b1,
+    parameter bit P1_USED  = 1'b1
+) (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        test_mode,
 
     // Port 0: read or write
+    input  logic        p0_clk_en,
     input  logic        p0_en,
     input  logic        p0_we,
     input  logic [3:0]  p0_wmask,
@@ -25,20 +30,58 @@
     logic        p0_read_pending;
     logic        p1_read_pending;
 
+    // ------------------------------------------------------------------------
+    // Port clocks
+    // ------------------------------------------------------------------------
+
+    // Port 0's gate takes the exact select (P0_EXACT) or a registered term
+    // that covers it. An unused port 1 gets no clock in any mode.
+    logic clk0;
+    logic clk1;
+    logic p1_select;
+
+    clock_gate u_clk0_gate (
+        .clk         (clk),
+        .enable      (p0_clk_en),
+        .test_enable (test_mode),
+        .gated_clk   (clk0)
+    );
+
+    if (P1_USED) begin : g_port1
+        clock_gate u_clk1_gate (
+            .clk         (clk),
+            .enable      (p1_en),
+            .test_enable (test_mode),
+            .gated_clk   (clk1)
+        );
+        assign p1_select = p1_en;
+    end else begin : g_port1_off
+        assign clk1      = 1'b0;
+        assign p1_select = 1'b0;
+    end
+
+    // ------------------------------------------------------------------------
+    // Macro
+    // ------------------------------------------------------------------------
+
     sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-        .clk0   (clk),
+        .clk0   (clk0),
         .csb0   (~p0_en),
         .web0   (~p0_we),
         .wmask0 (p0_wmask),
         .addr0  (p0_addr),
         .din0   (p0_wdata),
         .dout0  (dout0),
-        .clk1   (clk),
-        .csb1   (~p1_en),
+        .clk1   (clk1),
+        .csb1   (~p1_select),
         .addr1  (p1_addr),
         .dout1  (dout1)
     );
 
+    // ------------------------------------------------------------------------
+    // Read capture
+    // ------------------------------------------------------------------------
+
     // Read data comes after the falling edge, so these registers
     // have half a cycle and are placed at the macro's pins.
     always_ff @(posedge clk or negedge rst_n) begin
@@ -47,7 +90,7 @@
             p1_read_pending <= 1'b0;
         end else begin
             p0_read_pending <= p0_en & ~p0_we;
-            p1_read_pending <= p1_en;
+            p1_read_pending <= p1_select;
         end
     end
 
@@ -60,4 +103,35 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Gate checks
+    // ------------------------------------------------------------------------
+
+    // Outside test mode each selected cycle must find its gate open, and a
+    // gate with the exact select must pass no edge in any other cycle. An
+    // edge to an unknown level, as before the first reset in a four-state
+    // simulation, is no edge.
+    always_ff @(posedge clk) begin
+        if (!test_mode) begin
+            if (p0_en) begin
+                assert (p0_clk_en)
+                    else $error("sram_512x32: port 0 selected with its clock gate closed");
+            end
+        end
+    end
+
+    always_ff @(posedge clk0) begin
+        if (clk0 && !test_mode && P0_EXACT) begin
+            assert (p0_en)
+                else $error("sram_512x32: port 0 clocked in a cycle without a select");
+        end
+    end
+
+    always_ff @(posedge clk1) begin
+        if (clk1 && !test_mode) begin
+            assert (P1_USED && p1_en)
+                else $error("sram_512x32: port 1 clocked in a cycle without a select");
+        end
+    end
+
 endmodule
diff -uN a/rtl/plane_lane.sv b/rtl/plane_lane.sv
--- a/rtl/plane_lane.sv
+++ b/rtl/plane_lane.sv
@@ -33,6 +33,7 @@
 
     // List read port of the solver
     input  logic         list_rd_en,
+    input  logic         list_rd_active,
     input  logic [8:0]   list_rd_addr,
     output logic [31:0]  list_rd_data,
 
@@ -416,45 +417,58 @@
     assign count_p0_en   = repair_phase ? repair_read_en : count_write_en;
     assign count_p0_addr = repair_phase ? repair_read_addr : count_write_addr;
 
-    sram_512x32 u_count_sram (
-        .clk      (clk),
-        .rst_n    (rst_n),
-        .p0_en    (count_p0_en),
-        .p0_we    (~repair_phase),
-        .p0_wmask (4'hF),
-        .p0_addr  (count_p0_addr),
-        .p0_wdata (count_write_data),
-        .p0_rdata (count_p0_rdata),
-        .p1_en    (count_read_en),
-        .p1_addr  (count_read_addr),
-        .p1_rdata (count_read_data)
+    sram_512x32 #(
+        .P0_EXACT (1'b1),
+        .P1_USED  (1'b1)
+    ) u_count_sram (
+        .clk       (clk),
+        .rst_n     (rst_n),
+        .test_mode (test_mode),
+        .p0_clk_en (count_p0_en),
+        .p0_en     (count_p0_en),
+        .p0_we     (~repair_phase),
+        .p0_wmask  (4'hF),
+        .p0_addr   (count_p0_addr),
+        .p0_wdata  (count_write_data),
+        .p0_rdata  (count_p0_rdata),
+        .p1_en     (count_read_en),
+        .p1_addr   (count_read_addr),
+        .p1_rdata  (count_read_data)
     );
 
     // ------------------------------------------------------------------------
     // List SRAM
     // ------------------------------------------------------------------------
 
-    // Port 0 belongs to the solver from the job offer on
+    // Port 0 belongs to the solver from the job offer on. Its clock runs in
+    // every write and in every search cycle of the solver that owns it.
     logic       solver_owns_list;
     logic       list_p0_en;
+    logic       list_p0_clk_en;
     logic [8:0] list_p0_addr;
 
     assign solver_owns_list = (state == STATE_OFFER) | (state == STATE_DONE);
     assign list_p0_en       = solver_owns_list ? list_rd_en : list_write_en;
+    assign list_p0_clk_en   = list_write_en | list_rd_active;
     assign list_p0_addr     = solver_owns_list ? list_rd_addr : list_write_addr;
 
-    sram_512x32 u_list_sram (
-        .clk      (clk),
-        .rst_n    (rst_n),
-        .p0_en    (list_p0_en),
-        .p0_we    (~solver_owns_list),
-        .p0_wmask (4'hF),
-        .p0_addr  (list_p0_addr),
-        .p0_wdata (list_write_data),
-        .p0_rdata (list_rd_data),
-        .p1_en    (1'b0),
-        .p1_addr  (9'd0),
-        .p1_rdata ()
+    sram_512x32 #(
+        .P0_EXACT (1'b0),
+        .P1_USED  (1'b0)
+    ) u_list_sram (
+        .clk       (clk),
+        .rst_n     (rst_n),
+        .test_mode (test_mode),
+        .p0_clk_en (list_p0_clk_en),
+        .p0_en     (list_p0_en),
+        .p0_we     (~solver_owns_list),
+        .p0_wmask  (4'hF),
+        .p0_addr   (list_p0_addr),
+        .p0_wdata  (list_write_data),
+        .p0_rdata  (list_rd_data),
+        .p1_en     (1'b0),
+        .p1_addr   (9'd0),
+        .p1_rdata  ()
     );
 
 endmodule
diff -uN a/rtl/lane_solver.sv b/rtl/lane_solver.sv
--- a/rtl/lane_solver.sv
+++ b/rtl/lane_solver.sv
@@ -23,6 +23,7 @@
 
     // List SRAM read port
     output logic         list_rd_en,
+    output logic         list_rd_active,
     output logic [8:0]   list_rd_addr,
     input  logic [31:0]  list_rd_data,
 
@@ -68,6 +69,10 @@
     assign release_done = res_release & (state == DONE);
     assign clock_enable = loading | searching | accept | release_done;
 
+    // Every list read falls in SEARCH, so the list port's clock gate takes
+    // the state decode in place of the read enable, which ends the loop.
+    assign list_rd_active = searching;
+
     clock_gate u_clock_gate (
         .clk         (clk),
         .enable      (clock_enable),
diff -uN a/rtl/solver_dispatch.sv b/rtl/solver_dispatch.sv
--- a/rtl/solver_dispatch.sv
+++ b/rtl/solver_dispatch.sv
@@ -20,6 +20,7 @@
 
     // Lane list ports
     output logic [3:0]         lane_list_rd_en,
+    output logic [3:0]         lane_list_rd_active,
     output logic [35:0]        lane_list_rd_addr,
     input  logic [127:0]       lane_list_rd_data,
 
@@ -34,6 +35,7 @@
 
     // Solver list ports
     input  logic [LANES-1:0]     solver_list_rd_en,
+    input  logic [LANES-1:0]     solver_list_rd_active,
     input  logic [LANES*9-1:0]   solver_list_rd_addr,
     output logic [LANES*32-1:0]  solver_list_rd_data,
 
@@ -69,6 +71,7 @@
         assign solver_job_slot_value = lane_job_slot_value;
 
         assign lane_list_rd_en     = solver_list_rd_en;
+        assign lane_list_rd_active = solver_list_rd_active;
         assign lane_list_rd_addr   = solver_list_rd_addr;
         assign solver_list_rd_data = lane_list_rd_data;
 
@@ -126,6 +129,9 @@
         assign lane_list_rd_en[0]      = solver_list_rd_en[0] & ~plane3_active;
         assign lane_list_rd_en[2:1]    = solver_list_rd_en[2:1];
         assign lane_list_rd_en[3]      = solver_list_rd_en[0] & plane3_active;
+        assign lane_list_rd_active[0]   = solver_list_rd_active[0] & ~plane3_active;
+        assign lane_list_rd_active[2:1] = solver_list_rd_active[2:1];
+        assign lane_list_rd_active[3]   = solver_list_rd_active[0] & plane3_active;
         assign lane_list_rd_addr[26:0] = solver_list_rd_addr;
         assign lane_list_rd_addr[35:27] = solver_list_rd_addr[8:0];
 
diff -uN a/rtl/repair_analyzer.sv b/rtl/repair_analyzer.sv
--- a/rtl/repair_analyzer.sv
+++ b/rtl/repair_analyzer.sv
@@ -86,6 +86,7 @@
     logic [3:0]   lane_job_slot_valid;
     logic [31:0]  lane_job_slot_value;
     logic [3:0]   lane_list_rd_en;
+    logic [3:0]   lane_list_rd_active;
     logic [35:0]  lane_list_rd_addr;
     logic [127:0] lane_list_rd_data;
     logic [39:0]  lane_list_words;
@@ -101,6 +102,7 @@
     logic [LANES-1:0]     solver_job_slot_valid;
     logic [LANES*8-1:0]   solver_job_slot_value;
     logic [LANES-1:0]     solver_list_rd_en;
+    logic [LANES-1:0]     solver_list_rd_active;
     logic [LANES*9-1:0]   solver_list_rd_addr;
     logic [LANES*32-1:0]  solver_list_rd_data;
     logic [LANES-1:0]     solver_res_done;
@@ -279,6 +281,7 @@
             .job_slot_valid  (lane_job_slot_valid[p]),
             .job_slot_value  (lane_job_slot_value[8*p +: 8]),
             .list_rd_en      (lane_list_rd_en[p]),
+            .list_rd_active  (lane_list_rd_active[p]),
             .list_rd_addr    (lane_list_rd_addr[9*p +: 9]),
             .list_rd_data    (lane_list_rd_data[32*p +: 32]),
             .list_words      (lane_list_words[10*p +: 10]),
@@ -305,6 +308,7 @@
         .lane_job_slot_valid    (lane_job_slot_valid),
         .lane_job_slot_value    (lane_job_slot_value),
         .lane_list_rd_en        (lane_list_rd_en),
+        .lane_list_rd_active    (lane_list_rd_active),
         .lane_list_rd_addr      (lane_list_rd_addr),
         .lane_list_rd_data      (lane_list_rd_data),
         .solver_job_valid       (solver_job_valid),
@@ -315,6 +319,7 @@
         .solver_job_slot_valid  (solver_job_slot_valid),
         .solver_job_slot_value  (solver_job_slot_value),
         .solver_list_rd_en      (solver_list_rd_en),
+        .solver_list_rd_active  (solver_list_rd_active),
         .solver_list_rd_addr    (solver_list_rd_addr),
         .solver_list_rd_data    (solver_list_rd_data),
         .solver_res_done        (solver_res_done),
@@ -347,6 +352,7 @@
             .job_slot_valid  (solver_job_slot_valid[s]),
             .job_slot_value  (solver_job_slot_value[8*s +: 8]),
             .list_rd_en      (solver_list_rd_en[s]),
+            .list_rd_active  (solver_list_rd_active[s]),
             .list_rd_addr    (solver_list_rd_addr[9*s +: 9]),
             .list_rd_data    (solver_list_rd_data[32*s +: 32]),
             .res_done        (solver_res_done[s]),
