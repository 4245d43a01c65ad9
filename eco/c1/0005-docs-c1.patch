c1 documents: revision c1 and header bit 27

The Specification gains a section on revision c1 after c0's: the function
table, the flag's set and clear rules, header bit 27 with the reason for
its STREAM_ERROR rule, the logic that the flag adds, the build with its
new cases, and the added checks. The Interface document gives
bit 27 of the header, its value in STREAM_ERROR maps and the ID of c1.

diff -uN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -2025,6 +2025,158 @@
 of the four front ends fell from 11.5 to 7.8 mW at 83.3 MHz, of which the
 must-repair passes account for 1.27 mW and their flops for 1.82 mW more.
 
+Revision c1
+-----------
+
+Revision c1 is a change of c0 that adds no port, pin, memory or clock. It
+is a mask set of its own, laid out in full from its RTL with c0's layout
+settings, in the base's outline with the base's pins, and it keeps c0's
+power goals. Each front end gains one register, the ECC use flag, which
+tells the tester that a plane's map holds only because spans of 1 to
+ALLOWANCE fails were left to the memory controller's ECC. The parts of c1
+are listed in the table below.
+
+=============  ===================  ======  =============================================
+Part           Unit                 Clock   Function in c1
+=============  ===================  ======  =============================================
+Revision       ``apb_regs``         pclk    ID reads 0x494A0301 (0x494A0300 in c0)
+ECC use flag   ``lane_ecc_filter``  clk     Set at a span's decision when the span held 1
+               in each front end            to ALLOWANCE failing groups, which were
+                                            dropped. Cleared at the region start, as the
+                                            span decision is, and by ``rst_n``
+Header bit     ``result_unit``      clk     Bit 27 of each header carries its plane's
+                                            flag. It is 0 in a STREAM_ERROR map and
+                                            whenever ALLOWANCE is 0
+=============  ===================  ======  =============================================
+
+Every bench run of c0 gives the same result stream and register reads on c1
+cycle for cycle, except the data of ID reads and bit 27 of the headers.
+
+ECC use flag
+~~~~~~~~~~~~
+
+The flag is a register of the front end's delay line, on the front end's
+gated clock. It is updated in the cycle in which the span's decision is
+registered (section 12.3), from the same span sum *F*, and follows the rules
+of the next table, the first that applies taking effect.
+
+===========================================  ===================================
+Event                                        ECC use flag
+===========================================  ===================================
+``rst_n`` asserted (core reset)              0, at once
+Region start reaches the front end           0
+Decision on a span with 1 <= *F* <=          1
+ALLOWANCE
+Decision on a span with *F* = 0 or *F* >     Unchanged
+ALLOWANCE, any other cycle
+===========================================  ===================================
+
+Every span of a region is decided, the region's last span included, before
+the front end hands its job on, so the flag of a region is complete before
+its map can be sent. An allowance of 0 meets no span, and the flag stays 0.
+The flag is held while the front end's clock is shut after its job is
+taken, and it is cleared only at the next region start, which comes after
+the last map of the region has been accepted.
+
+``presetn`` does not act on the flag. After ``rst_n`` no map is sent until
+the next region start, which clears the flag as well, so the reset's clear
+cannot be seen at the ports.
+
+Header bit 27
+~~~~~~~~~~~~~
+
+The result unit selects the flag of the plane whose map it sends and gates
+it with the input stage's ``stream_error``:
+
+   bit 27 = ECC use flag of the plane AND NOT ``stream_error``
+
+After a stream error the beats still in a delay line leave it unchanged, and
+the later beats are discarded. A flag set by a span decided before the error
+would then claim a drop that did not happen, so a STREAM_ERROR map carries
+0. ``stream_error`` holds from a region's first stream error until the next
+region start, and such a region ends STREAM_ERROR on every plane (section
+12.4). The gate therefore clears the bit in exactly the STREAM_ERROR maps and
+needs no compare of the verdict, as eco1 does for bit 26 with the error
+kind.
+
+Bit 27 of a header is registered in ``u_result.skid_data[27]`` and
+``u_result.res_data[27]``, which carry 0 in c0. c1 adds four flops with a
+reset, one in each front end, with the set condition ahead of them: an AND
+of the span decision's enable, a non-zero test of the span sum and the
+existing compare with ALLOWANCE. The result unit gains a 4-to-1 select and
+an AND ahead of bit 27. The changed ID constant goes into the register
+file's read multiplexer.
+
+c1 build
+~~~~~~~~
+
+c1 is the patch series in eco/c1, applied by ``eco/c1/apply.sh`` after c0's
+series. It changes, in order, the RTL, the reference model with its tests,
+the case generator, the testbenches, this document with the Interface
+document, and the sign-off settings, whose [frozen] table holds c1's pins,
+pin order and outline to the base's routed DEF and whose power goals are
+c0's. ``make REV=c1`` lays c1 out with c0's layout settings. The script
+regenerates the cases and checks each against c0's, after setting bit 27
+in the headers of the planes that have a span of 1 to ALLOWANCE fails in
+the case's records. No other byte of a c0 case may differ. Of c0's cases
+only ecc_a7 and ecc_spans change, with bit 27 on every plane.
+
+The generator adds five cases after c0's, so that every earlier case sees
+the same SRAM contents as before. They are listed in the next table.
+
+=============  ======  =========  ============================================  ===========
+Case           Blocks  ALLOWANCE  Fails                                         Bit 27,
+                                                                                planes 0-3
+=============  ======  =========  ============================================  ===========
+ecc_a7_edge    3       7          Spans of 8 (plane 0) and of exactly 7         0 1 0 1
+                                  (plane 1), one fail in the last span (plane
+                                  3)
+ecc_exact      4       2          Spans of exactly 2 and of 1 (planes 0 and     1 0 1 0
+                                  2), of 3 (plane 1)
+ecc_one_block  1       1          One fail (planes 1 and 3), a span of 2        0 1 0 1
+                                  (plane 2)
+ecc_err_rot    4       3          Spans of 1 to 3 in block 0 on every plane,    0 0 0 0
+                                  then a rotation error
+ecc_err_ord    4       3          The same fails, then an order error           0 0 0 0
+=============  ======  =========  ============================================  ===========
+
+The model's tests of c1 check the span at ALLOWANCE and one over it for
+every allowance, allowance 0 and 7, a one-block region, regions back to
+back, stream errors before, inside and after a span that would drop, and
+bit 27 of every generated case against a count of its fail records. The
+testbench adds the checks in the next table to c0's runs, whose stimulus is
+unchanged.
+
+===============  ====================================================================
+Run              Checks added in c1
+===============  ====================================================================
+every run        Header bit 27 equals the testbench's own count of the case's
+                 spans: 1 when the plane has a span of 1 to ALLOWANCE fails, 0 in a
+                 STREAM_ERROR map
+``ecc_flag``     ecc_a7 and ecc_a0 back to back, ecc_a7_edge, ecc_exact and
+                 ecc_one_block back to back and rotated, both error cases with the
+                 error at block 1, word 21 of plane 0 (inside a span of 2 fails
+                 after every plane has dropped spans), an order error at a random
+                 beat, and ``rst_n`` alone in the stream of ecc_a7 after every
+                 plane has dropped spans, followed by ecc_exact
+``regs``         ID reads 0x494A0301
+===============  ====================================================================
+
+The flag probe (tests/c1) runs ``ecc_flag`` on the RTL and checks that the
+four flags read 0 while ``rst_n`` is asserted, after a reset that found a
+flag set. The smoke test of the top level reads ID 0x494A0301, checks bit 27
+of every header, and sends the fails of its first region again at an
+allowance of 1, where planes 0, 1 and 3 carry the flag.
+
+``make c1-compare`` runs every bench run of c0's RTL and of c1's RTL,
+synthesized netlist or routed netlist (``C1_SIDE``) with the ports traced on
+both clocks, and compares the traces cycle for cycle. Only the data of ID
+reads and bit 27 of a header word may differ, and bit 27 must be set in
+exactly the headers that the cases run give. c1's own run ``ecc_flag`` runs
+on c1 alone. ``make c1-mutants`` mutates every changed RTL line of c1 on its
+own and runs the bench runs, the top smoke test and the flag probe on each
+mutant.
+
 Verification plan
 =================
 
diff -uN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -96,7 +96,7 @@
 them, until the full beat count of the region has been accepted. The region
 then ends with the verdict STREAM_ERROR on all planes. No search runs, and
 each plane's map is sent as a header and a node word with a node count of 0.
-Bit 26 of each header carries ERR_KIND.
+Bit 26 of each header carries ERR_KIND, and bit 27 is 0.
 The list fields of LIST_Pp then describe only the beats before the error,
 and their values are not specified further.
 
@@ -127,9 +127,9 @@
 ========  ========  ================================================================
 Word      [31:28]   Fields
 ========  ========  ================================================================
-Header    0x1       [26] ERR_KIND for STREAM_ERROR, else 0, [25:24] plane,
-                    [19:16] verdict, [13:8] spare count (0 to 36), [3:0] retire
-                    count (0 to 15)
+Header    0x1       [27] ECC use flag (c1), [26] ERR_KIND for STREAM_ERROR,
+                    else 0, [25:24] plane, [19:16] verdict, [13:8] spare count
+                    (0 to 36), [3:0] retire count (0 to 15)
 Nodes     0x2       [23:0] node count
 Spare     0x3       [19:16] repair group *r*, [11:0] column group 256\ *r* + column
 Retire    0x4       [9:0] block number (BLOCK_FIRST + relative block) mod 1024
@@ -149,6 +149,11 @@
 chosen by it. How the slots are filled is given in the Specification,
 sections 4 and 5.
 
+In revision c1, bit 27 of the header reads 1 when at least one codeword
+span of the plane held 1 to ALLOWANCE failing groups in the region, so that
+its fails were left out of the repair. It is 0 in a STREAM_ERROR map, at an
+allowance of 0 and in every revision before c1.
+
 Verdict codes
 -------------
 
@@ -237,7 +242,7 @@
 =============  ============  ========  ===========  =====================================================
 Offset         Name          Access    Reset        Fields
 =============  ============  ========  ===========  =====================================================
-0x000          ID            RO        0x494A0300   [31:0] identification
+0x000          ID            RO        0x494A0301   [31:0] identification
 0x004          CTRL          WO        0x00000000   [0] START, write 1 to start a region (reads 0)
 0x008          REGION        RW        0x007F0000   [9:0] BLOCK_FIRST (0), [22:16] BLOCK_COUNT_M1 (127)
 0x00C          SPARES        RW        0x04924924   [3\ *r* + 2:3\ *r*] SPARE_BUDGET of repair group *r*,
@@ -257,8 +262,8 @@
 -------------
 
 ID identifies the revision. It reads 0x494A0100 in the base and the drop,
-0x494A0101 in revision eco1, 0x494A0200 in revision b0 and 0x494A0300 in
-revision c0.
+0x494A0101 in revision eco1, 0x494A0200 in revision b0, 0x494A0300 in
+revision c0 and 0x494A0301 in revision c1.
 
 REGION gives the first block of the region (BLOCK_FIRST) and the number of
 blocks less one (BLOCK_COUNT_M1), so BLOCK_COUNT is 1 to 128. SPARES holds
