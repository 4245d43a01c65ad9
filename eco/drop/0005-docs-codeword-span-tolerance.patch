Drop documents: codeword-span tolerance

The Specification describes the span rule, the delay line of each front end,
the drop's build and its cases and runs. The Interface document makes ECC a
read/write register holding ALLOWANCE, copied at START with the rest of the
configuration.

diff -uN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -41,6 +41,9 @@
 * The must-repair pass collects the marked groups and the flagged blocks once
   the plane's stream has ended.
 
+In the drop revision, a delay line of four beats ahead of each compressor
+leaves out the fails that the memory controller's ECC absorbs (section 12.1).
+
 A branch-and-bound solver then covers the plane's list with spares and
 retired blocks. Three solvers serve the four planes by default (section 3.2).
 The result unit streams the four maps in plane order. An APB register file in
@@ -65,7 +68,7 @@
 
 Note that a 1 KB codeword span of the NAND device covers four aligned words
 (128 groups), so a span never straddles a repair group. Spans matter only to
-the ECC-tolerance revision (section 12).
+the ECC-tolerance revision (section 12.1).
 
 Clocks, resets and modes
 ========================
@@ -204,6 +207,8 @@
 =========================  ====================  ======  ========  =========================================
 Unit                       Module                Plan    Measured  Function
 =========================  ====================  ======  ========  =========================================
+Span filter (drop only)    ``lane_ecc_filter``      600            Delays the beats by one codeword span and
+                                                                   clears the spans within the allowance
 Compressor                 ``lane_compressor``      600       333  Counts the failing groups of each RG in
                                                                    the current block and flags a block
                                                                    that must be retired
@@ -269,11 +274,11 @@
 ``sram_512x32``, ``clock_gate`` and ``sync_2ff``, and each reset synchronizer
 is a ``reset_sync``. Instance names are ``g_lane[p].u_lane`` for the front
 ends (holding ``u_compressor``, ``u_count``, ``u_list``, ``u_must_repair``,
-``u_clock_gate``, ``u_count_sram`` and ``u_list_sram``), ``g_solver[s].u_solver``
-for the solvers (holding ``u_slots``, ``u_stack``, ``u_prefetch`` and
-``u_clock_gate``), and ``u_dispatch``, ``u_input``, ``u_result``, ``u_regs``,
-``u_cfg_sync``, ``u_status_sync``, ``u_clk_reset_sync`` and
-``u_pclk_reset_sync``.
+``u_clock_gate``, ``u_count_sram`` and ``u_list_sram``, and ``u_ecc_filter``
+in the drop), ``g_solver[s].u_solver`` for the solvers (holding ``u_slots``,
+``u_stack``, ``u_prefetch`` and ``u_clock_gate``), and ``u_dispatch``,
+``u_input``, ``u_result``, ``u_regs``, ``u_cfg_sync``, ``u_status_sync``,
+``u_clk_reset_sync`` and ``u_pclk_reset_sync``.
 
 Number of solvers
 -----------------
@@ -307,7 +312,8 @@
 captured at the start of a region and stays valid for the whole region. It
 holds ``block_first[9:0]``, ``block_count_m1[6:0]``,
 ``spare_budget[26:0]`` (RG *r* in bits [3\ *r* + 2:3\ *r*]),
-``retire_budget[3:0]`` and ``node_limit[23:0]``.
+``retire_budget[3:0]``, ``node_limit[23:0]`` and, in the drop,
+``ecc_allowance[2:0]``.
 
 The input stage drives the front ends with the signals in the table below.
 
@@ -1266,7 +1272,9 @@
 before it decides, so the drop adds a four-beat delay line to each front end.
 Its placed cell area is 1.07 times the base's, 45.10% utilization against
 42.13% in the frozen outline (runs ``freeze-581`` and ``freeze-581-base``,
-section 8.1). The allowance is programmed in the ECC register, which the base
+section 8.1). In a trial synthesis mapped to the ss library, the four delay
+lines add about 32,000 um² of cells, or 7% of the base's cell area with three
+solvers. The allowance is programmed in the ECC register, which the base
 ignores.
 
 The base RTL is frozen from commit ``8d6371b``, and a later change to it
@@ -1282,6 +1290,66 @@
 logic both revisions route and sign off in the one floorplan (runs
 ``clean-e640ed0`` and, at both speed grades, ``clean-51ed7e5``).
 
+Codeword-span rule
+------------------
+
+A 1 KB codeword span is four aligned words of a page, words 4\ *s* to
+4\ *s* + 3 (*s* = 0 to 17), or 128 column groups. ALLOWANCE (0 to 7) is the
+number of failing groups in one span that the memory controller's ECC
+corrects. It is programmed in the ECC register and copied into the
+configuration bundle at START with the other registers.
+
+For each plane, block and span, *F* is the number of failing groups in the
+span's four beats, taken from the flags as received, before any rule of
+section 4. When *F* is at most ALLOWANCE, all four beats enter the
+compressor with their flags cleared, so their fails are neither counted by
+the compressor or the count unit nor listed. Otherwise all four beats enter
+unchanged. An allowance of 0 therefore changes nothing.
+
+A cleared beat still passes through the front end. It still ends its repair
+group for the list writer, and in the first block of a region it still
+writes its four count words, with zeros. Since a span lies within one RG, a
+kept span has more than ALLOWANCE failing groups in one RG, and with an
+allowance at or above that RG's SPARE_BUDGET it always flags its block.
+
+After a stream error, the beats still in a front end's delay line (its last
+four beats, or fewer) go on unchanged, without the rule. An allowance of 0
+thus gives the base's list status in every case. The list status after a
+stream error is not specified further.
+
+Delay line
+----------
+
+The decision on a span needs its last beat, so each front end has a delay
+line of four beats (``lane_ecc_filter``) between its input registers and the
+compressor. Each stage holds the 32 flags, the word and the relative block of
+one beat. A beat leaves the line when the beat of the same position in the
+next span arrives, so its whole span has been seen by then, the stream is
+never stalled, and the beats of a plane stay at least four cycles apart.
+
+The fail count of an arriving beat is registered and added to the span's sum
+in the next cycle. In that cycle, for the span's last beat, the sum is also
+compared with ALLOWANCE and the decision is registered. It is in place two
+cycles before the span's first beat can leave. A leaving beat's flags are
+cleared by an AND with this registered decision, ahead of the compressor's
+own fail count.
+
+After the plane's last beat, the line empties itself at one beat every four
+cycles, and the end of the stream reaches the lane control only once the last
+span has left. The verdicts and the first result word of a region therefore
+come 16 to 17 cycles later than in the base. The region's beat count and
+cycle count at the fail stream do not change.
+
+Drop build
+----------
+
+The drop is the patch series in eco/drop. It changes, in order, the RTL, the
+reference model, the case generator, the testbenches, and this document with
+the Interface document. The build copies the base sources into a folder of
+its own, applies the series there, and runs the patched generator, which
+writes the drop's case files. Every base case has an allowance of 0 and must
+come out of the drop's generator unchanged.
+
 Verification plan
 =================
 
@@ -1301,6 +1369,12 @@
 the result words and the status, and that the case generator repeats its
 files byte for byte and that they match the model.
 
+In the drop, the model applies the span rule of section 12.1 ahead of the
+front ends. Its tests check the rule at and above each allowance, the span,
+RG, plane and block boundaries, the base results at an allowance of 0 on
+every base case, the held beats at a stream error, and random regions
+against the rule applied to the fail records.
+
 Case files
 ----------
 
@@ -1423,6 +1497,13 @@
                     every RG, the search spares way 3 of RG 0 to 8 at levels 1 to 9,
                     and 9 retires leave one fail short. Every pop must keep the
                     marks and the spares of lower levels: NO_REPAIR, 17,197 nodes
+ecc_a0, ecc_a7      The same fails with allowances 0 and 7 (32 blocks): bad columns,
+                    spans of 2 to 12 fails and single fails. At 0, plane 1
+                    has 18 flagged blocks and is MUST_FAIL. At 7 all planes are
+                    REPAIRED, and only spans of 8 or more fails remain
+ecc_spans           Allowance 3 (18 blocks): each span of a page has 3, 4 or 10
+                    fails on planes 0 to 2, and plane 3 has three fails on each
+                    side of every span and RG boundary
 ==================  ====================================================================
 
 No case pops at levels 47 to 50. A spare there is open only with 14 retires
@@ -1481,8 +1562,10 @@
 ``stream_err``   err_rotation, err_order               Break at a random beat, full beat count
                                                        accepted, verdicts and STATUS
 ``budgets``      budget0, budgetmax, mark_overflow,    Budget limits, SPARES clamping, a mark
-                 retire9, retire_levels, rotated       over the spare budget, retire slots freed
-                                                       by a pop on every solver
+                 retire9, retire_levels, rotated,      over the spare budget, retire slots freed
+                 ecc_a0, ecc_a7, ecc_spans             by a pop on every solver, the ECC allowance
+                                                       at full rate and with stalls, ECC written
+                                                       during a region
 ``nodes``        nodes_k, nodes_k1, case3, nodes64,    Node limit met exactly and exceeded, node
                  each also rotated, then solve_load    counts of 64 to 100. solve_load runs at
                                                        one beat a cycle and prints
@@ -1500,7 +1583,7 @@
                  runs, mark_levels                     kept through pops
 ``random``       rand_0 to rand_7, rotated             Back to back, with random traffic and a seed
 ``regs``         small cases                           Reset values, every register, SPARES clamping,
-                                                       PSLVERR cases, ECC in the base, configuration
+                                                       PSLVERR cases, the ECC field, configuration
                                                        writes during a region, status reads while
                                                        the status changes
 ===============  ====================================  ==============================================
diff -uN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -220,8 +220,8 @@
 * a write to a read-only register (ID, STATUS, VERDICT, NODES_Pp, LIST_Pp),
 * a write of 1 to CTRL.START while STATUS.BUSY is 1.
 
-Reads of CTRL, reads and writes of ECC in the base revision, and writes of 0
-to CTRL.START complete without error.
+Reads of CTRL, reads and writes of ECC, and writes of 0 to CTRL.START complete
+without error.
 
 Registers
 =========
@@ -242,7 +242,7 @@
                                                     *r* = 0 to 8 (4 each)
 0x010          RETIRES       RW        0x0000000F   [3:0] RETIRE_BUDGET (15)
 0x014          NODE_LIMIT    RW        0x00FFFFFF   [23:0] NODE_LIMIT
-0x018          ECC           see text  0x00000000   Reads 0 in the base revision
+0x018          ECC           RW        0x00000000   [2:0] ALLOWANCE (0)
 0x020          STATUS        RO        0x00000000   [0] BUSY, [1] DONE, [2] STREAM_ERR, [3] ERR_KIND
 0x024          VERDICT       RO        0x00000000   [4\ *p* + 3:4\ *p*] verdict of plane *p*
 0x030 + 4p     NODES_Pp      RO        0x00000000   [23:0] node count of plane *p*
@@ -262,15 +262,16 @@
 may take, 0 to 2\ :sup:`24` - 1. A limit of *K* allows exactly *K* branches,
 and a limit of 0 makes any plane that needs a branch ABORTED.
 
-The ECC register belongs to the ECC-tolerance revision, in which it holds the
-allowance of 0 to 7 failing groups for each codeword span. In the base
-revision it reads 0 and ignores writes.
+ECC holds ALLOWANCE, the number of failing groups (0 to 7) in one codeword
+span that the memory controller's ECC corrects. The fails of a span with at
+most that many failing groups are left out of the repair, by the rule of the
+Specification, section 12.1, and an allowance of 0 leaves every fail in.
 
 Control and status
 ------------------
 
 A write of 1 to CTRL.START while BUSY is 0 starts a region. REGION, SPARES,
-RETIRES and NODE_LIMIT are copied for the region in the cycle of the write,
+RETIRES, NODE_LIMIT and ECC are copied for the region in the cycle of the write,
 so a later write to them applies to the next region only.
 
 BUSY reads 1 from the cycle after the START write until the region has ended
