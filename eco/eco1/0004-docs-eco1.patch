Eco1 documents: failed planes and the error kind in the map

The Specification describes revision eco1, its cost in gates, what the
resets do to FAILED, its build and the checks of its model and testbenches.
The Interface document gives the new ID, STATUS[4] FAILED and header bit
26.

diff -uN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1388,6 +1388,101 @@
 writes the drop's case files. Every base case has an allowance of 0 and must
 come out of the drop's generator unchanged.
 
+Revision eco1
+-------------
+
+Revision eco1 is a change of the drop that adds no port, pin, memory,
+clock or register. It is laid out in full from its RTL with the drop's
+layout settings, in the base's outline with the base's pins (section 12.5).
+Its three parts are listed in the table below.
+
+=============  ================  ======  ==================================================
+Part           Unit              Clock   Function in eco1
+=============  ================  ======  ==================================================
+Revision       ``apb_regs``      pclk    ID reads 0x494A0101 (0x494A0100 in the base and
+                                         the drop)
+Failed planes  ``apb_regs``      pclk    STATUS[4] FAILED reads 1 when DONE reads 1 and the
+                                         verdict of at least one plane is not REPAIRED
+Error kind     ``result_unit``   clk     Header bit 26 of a STREAM_ERROR map carries
+                                         ERR_KIND (0 rotation, 1 order), and is 0 in every
+                                         other map
+=============  ================  ======  ==================================================
+
+FAILED is decoded from the status snapshot that the register file already
+holds. It is 1 when DONE, which is the snapshot's DONE with BUSY low, is 1
+and VERDICT is other than 0x1111. FAILED therefore reads 0 while BUSY is 1
+and before the first region has ended, and it comes from the same snapshot
+as the other fields of STATUS. A read of VERDICT can still come from another
+snapshot, as for the other status registers.
+
+Header bit 26 is the input stage's error-kind flag, which holds from the
+region's first stream error until the next region start. A region with a
+stream error ends STREAM_ERROR on every plane, so all four of its maps carry
+the kind, and the flag is 0 through every other region, so no other map
+can. The header needs no compare of the verdict for this, and the change
+costs one gate in the result unit.
+
+The flops that take the new bits are the drop's (``u_regs.prdata[4]``,
+``u_result.skid_data[26]`` and ``u_result.res_data[26]``). Eco1 adds only
+gates ahead of them, which are a 16-bit compare and an AND in the register
+file, the changed ID constant in its read multiplexer, and an AND in the
+result unit.
+
+The resets act on FAILED only through DONE and the verdicts, as the next
+table shows.
+
+=======================  ===============================================  ===========================
+Reset                    DONE and verdicts as read                        FAILED
+=======================  ===============================================  ===========================
+``rst_n`` alone          0 from the next snapshot, at most 3 pclk plus 4  0 from the next snapshot
+                         clk periods after ``rst_n`` rises, and the
+                         previous values until then
+``presetn`` alone        0 at once; the next snapshot brings back those   0 at once, then that of the
+                         of the last region, which the core keeps, or     last region; 0 while a
+                         shows the running region                         region runs
+Both                     0                                                0
+``test_mode`` at 1       Unchanged, the resets are held inactive          Unchanged
+=======================  ===============================================  ===========================
+
+Eco1 build
+----------
+
+Eco1 is the patch series in eco/eco1, applied by ``eco/eco1/apply.sh``
+after the drop's series. It changes, in order, the RTL, the reference model
+with its tests, the testbenches, this document with the Interface document,
+and the sign-off settings, whose [frozen] table holds eco1's pins, pin order
+and outline to the base's routed DEF. ``make REV=eco1`` lays eco1 out with
+the drop's layout settings. The case generator is the drop's, because the
+model gives STATUS and the maps. In eco1, word 17 of a case file holds
+FAILED, and the headers of an order-error case hold bit 26. The script
+regenerates the cases and checks each one against the drop's. A case with
+every plane REPAIRED must come out byte for byte, and any other may differ
+only in FAILED and in bit 26 of its STREAM_ERROR headers.
+
+The model's tests of eco1 check the ID, FAILED for each verdict on each
+plane and for each generated case, and bit 26 in rotation and order
+errors and in no other map. The testbench adds the checks in the table
+below to the drop's runs.
+
+===============  ====================================================================
+Run              Checks added in eco1
+===============  ====================================================================
+every run        A STATUS read with FAILED at 1 shows DONE 1 and BUSY 0. Header bit
+                 26 equals ERR_KIND of the case in a STREAM_ERROR header and is 0 in
+                 any other. A case file's FAILED agrees with its VERDICT
+``rst_core``     ``rst_n`` alone while idle after small_b, which has failed planes:
+                 STATUS reads 0 from the next snapshot on, configuration kept
+``rst_apb``      ``presetn`` alone while idle after small_a: STATUS reads 0 or its
+                 final value, then the final STATUS with FAILED and the final
+                 VERDICT, NODES_Pp and LIST_Pp, configuration at reset values
+``stream_err``   Both error kinds, with bit 26 in each header
+``regs``         ID reads 0x494A0101
+===============  ====================================================================
+
+The smoke test of the top level (tests/top) reads ID 0x494A0101, STATUS
+0x00000002 after its all-REPAIRED region and 0x0000001E after its
+order-error region, whose headers carry bit 26.
+
 Verification plan
 =================
 
@@ -1435,8 +1530,9 @@
 8                 Expected VERDICT
 9 to 12           Expected NODES_P0 to NODES_P3
 13 to 16          Expected LIST_P0 to LIST_P3 (0xFFFFFFFF when not checked)
-17                Expected STATUS, with BUSY 0, DONE 1, and STREAM_ERR and
-                  ERR_KIND 0 unless the case has a stream error
+17                Expected STATUS, with BUSY 0, DONE 1, STREAM_ERR and
+                  ERR_KIND 0 unless the case has a stream error, and in eco1
+                  FAILED 1 when a plane is not REPAIRED
 18 to 23          0
 24 to 24 + F - 1  Fail records: [31:30] plane, [22:16] relative block, [11:0]
                   group, sorted in stream order (relative block, word =
diff -uN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -96,6 +96,7 @@
 them, until the full beat count of the region has been accepted. The region
 then ends with the verdict STREAM_ERROR on all planes. No search runs, and
 each plane's map is sent as a header and a node word with a node count of 0.
+Bit 26 of each header carries ERR_KIND.
 The list fields of LIST_Pp then describe only the beats before the error,
 and their values are not specified further.
 
@@ -126,8 +127,9 @@
 ========  ========  ================================================================
 Word      [31:28]   Fields
 ========  ========  ================================================================
-Header    0x1       [25:24] plane, [19:16] verdict, [13:8] spare count (0 to 36),
-                    [3:0] retire count (0 to 15)
+Header    0x1       [26] ERR_KIND for STREAM_ERROR, else 0, [25:24] plane,
+                    [19:16] verdict, [13:8] spare count (0 to 36), [3:0] retire
+                    count (0 to 15)
 Nodes     0x2       [23:0] node count
 Spare     0x3       [19:16] repair group *r*, [11:0] column group 256\ *r* + column
 Retire    0x4       [9:0] block number (BLOCK_FIRST + relative block) mod 1024
@@ -235,7 +237,7 @@
 =============  ============  ========  ===========  =====================================================
 Offset         Name          Access    Reset        Fields
 =============  ============  ========  ===========  =====================================================
-0x000          ID            RO        0x494A0100   [31:0] identification
+0x000          ID            RO        0x494A0101   [31:0] identification
 0x004          CTRL          WO        0x00000000   [0] START, write 1 to start a region (reads 0)
 0x008          REGION        RW        0x007F0000   [9:0] BLOCK_FIRST (0), [22:16] BLOCK_COUNT_M1 (127)
 0x00C          SPARES        RW        0x04924924   [3\ *r* + 2:3\ *r*] SPARE_BUDGET of repair group *r*,
@@ -243,7 +245,8 @@
 0x010          RETIRES       RW        0x0000000F   [3:0] RETIRE_BUDGET (15)
 0x014          NODE_LIMIT    RW        0x00FFFFFF   [23:0] NODE_LIMIT
 0x018          ECC           RW        0x00000000   [2:0] ALLOWANCE (0)
-0x020          STATUS        RO        0x00000000   [0] BUSY, [1] DONE, [2] STREAM_ERR, [3] ERR_KIND
+0x020          STATUS        RO        0x00000000   [0] BUSY, [1] DONE, [2] STREAM_ERR, [3] ERR_KIND,
+                                                    [4] FAILED
 0x024          VERDICT       RO        0x00000000   [4\ *p* + 3:4\ *p*] verdict of plane *p*
 0x030 + 4p     NODES_Pp      RO        0x00000000   [23:0] node count of plane *p*
 0x040 + 4p     LIST_Pp       RO        0x00000000   [9:0] list words (0 to 512), [26:16] listed
@@ -253,6 +256,9 @@
 Configuration
 -------------
 
+ID identifies the revision. It reads 0x494A0100 in the base and the drop
+and 0x494A0101 in revision eco1.
+
 REGION gives the first block of the region (BLOCK_FIRST) and the number of
 blocks less one (BLOCK_COUNT_M1), so BLOCK_COUNT is 1 to 128. SPARES holds
 the number of spare column groups that each repair group may use, from 0 to
@@ -282,11 +288,13 @@
 
 DONE is set when a region ends and is cleared when the next region starts.
 STREAM_ERR and ERR_KIND describe the last region. ERR_KIND reads 0 when
-STREAM_ERR is 0. VERDICT, NODES_Pp and LIST_Pp give each plane's verdict,
-node count and list counts. The node count is the one sent in the map. The
-list counts are the number of words written to the plane's list and the
-number of fails in them, and LIST_OVERFLOW is set when a 513th word was
-needed.
+STREAM_ERR is 0. FAILED reads 1 when DONE reads 1 and the verdict of at
+least one plane of the last region is not REPAIRED, and 0 otherwise, so it
+reads 0 while BUSY is 1. VERDICT, NODES_Pp and LIST_Pp give each plane's
+verdict, node count and list counts. The node count is the one sent in the
+map. The list counts are the number of words written to the plane's list
+and the number of fails in them, and LIST_OVERFLOW is set when a 513th word
+was needed.
 
 The status fields other than BUSY come from a snapshot of the core that is
 taken as a whole, so all fields of one snapshot are consistent. Snapshots are
@@ -324,12 +332,12 @@
 
 The registers of the pclk domain keep their values and APB transfers go on
 as usual. BUSY falls, and the status fields read their reset values (DONE 0,
-verdicts 0, counts 0) after the next snapshot. A START written while the core
-is in reset is accepted, and the region starts when the core leaves reset.
-A START that meets a core reset before its ``fail_ready`` has risen either
-starts its region when the core leaves reset or is abandoned. Once
-``fail_ready`` has risen, ``rst_n`` abandons the region and BUSY falls. A
-START never starts more than one region.
+verdicts 0, counts 0, FAILED 0) after the next snapshot. A START written
+while the core is in reset is accepted, and the region starts when the core
+leaves reset. A START that meets a core reset before its ``fail_ready`` has
+risen either starts its region when the core leaves reset or is abandoned.
+Once ``fail_ready`` has risen, ``rst_n`` abandons the region and BUSY falls.
+A START never starts more than one region.
 
 APB reset alone
 ---------------
@@ -338,7 +346,9 @@
 values, and PREADY stays 0 until after the third ``pclk`` edge after release
 (section 4.1). A region in progress continues with the configuration that it
 was started with, and its maps are sent. Once PREADY is 1 again, BUSY reads 1 until the region
-ends, and the status is updated by the following snapshots.
+ends, and the status is updated by the following snapshots. The core keeps
+DONE and the verdicts of a region that has ended, so after a reset while
+idle the next snapshot brings back DONE, VERDICT and FAILED of that region.
 
 A START whose configuration transfer is still open when ``presetn`` is
 asserted either starts the region with the configuration written before the
