d0 documents: revision d0 in the Specification and the Interface document

The Specification gains a section on revision d0: its parts, when maps
leave with four solvers, the throughput figure of the solve_load case and
its bound, the region-by-region compare with c1 and the mutants, and the
build. The Interface document gives ID 0x494A0400 and when a region ends
with four solvers against three.

diff -uN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -2159,12 +2159,13 @@
                  after every plane has dropped spans), an order error at a random
                  beat, and ``rst_n`` alone in the stream of ecc_a7 after every
                  plane has dropped spans, followed by ecc_exact
-``regs``         ID reads 0x494A0301
+``regs``         ID reads 0x494A0301 (0x494A0400 in d0)
 ===============  ====================================================================
 
 The flag probe (tests/c1) runs ``ecc_flag`` on the RTL and checks that the
 four flags read 0 while ``rst_n`` is asserted, after a reset that found a
-flag set. The smoke test of the top level reads ID 0x494A0301, checks bit 27
+flag set. The smoke test of the top level reads ID 0x494A0301 (0x494A0400 in
+d0), checks bit 27
 of every header, and sends the fails of its first region again at an
 allowance of 1, where planes 0, 1 and 3 carry the flag.
 
@@ -2177,6 +2178,91 @@
 own and runs the bench runs, the top smoke test and the flag probe on each
 mutant.
 
+Revision d0
+-----------
+
+Revision d0 is a derivative of c1 for high-throughput testers, with one
+solver for each plane. It is laid out again from synthesis in an outline of
+its own and adds no port, pin, memory or clock. The parts of d0 are listed
+in the table below.
+
+=============  ===================  ======  =============================================
+Part           Unit                 Clock   Function in d0
+=============  ===================  ======  =============================================
+Solvers        ``lane_solver``      clk     Four. Solver *p* serves plane *p*, and the
+               (``LANES`` = 4)              hand-off of plane 3 to solver 0 is not built
+Revision       ``apb_regs``         pclk    ID reads 0x494A0400 (0x494A0301 in c1)
+Other parts    all units            both    c1's function: the ECC use flag in header
+                                            bit 27, c0's register gates, b0's SRAM port
+                                            gates
+=============  ===================  ======  =============================================
+
+Maps leave in plane order, as in every revision. A solver that ends its
+search before the maps of the planes ahead of its own have been accepted
+holds its map until they have. With three solvers, plane 3 is searched by
+solver 0 only after plane 0's search has ended and plane 0's map has been
+accepted, so on a die where planes 0 and 3 both search long the last map
+leaves about two searches after the last beat. With four solvers the four
+searches run side by side and the last map leaves about one search after
+the last beat.
+
+Every map and every register read is the same as c1's, ID aside. The time
+at which map 3, and every later START and beat of a run, reaches the ports
+differs, so d0 is compared with c1 region by region (section on the d0/c1
+compare below), not cycle by cycle.
+
+Throughput figure
+~~~~~~~~~~~~~~~~~
+
+The ``solve_load`` case of the ``nodes`` run (section 13) sends a full
+region of 128 blocks on four planes at one beat a cycle with ``res_ready``
+held high, in which every plane needs a search of 10,000 to 30,000 solver
+cycles. The testbench prints ``FIGURE region_result_cycles``, the clk cycles
+from the region's first accepted beat to the acceptance of the last word of
+its last map. d0's cycles after the last beat must be at most 60% of c1's on
+the same case. The bound on the figure joins d0's limits at d0's RTL freeze,
+from the measured figures of c1 and d0.
+
+d0/c1 compare
+~~~~~~~~~~~~~
+
+``make d0-compare`` makes every bench run on c1's RTL and on d0's RTL,
+synthesized netlist or routed netlist (``D0_SIDE``) with the ports traced,
+and compares the traces region by region. A region runs from one START to
+the next, and it is cut when ``rst_n`` falls before all four maps have been
+accepted. A run passes when:
+
+* both revisions hold the same number of regions, and the bench passes on
+  both;
+* every complete region gives the same result words in the same order and
+  the same register reads at its end, the data of ID reads aside;
+* in a cut region the words that both revisions sent agree in order, and
+  while the bench's inputs (``fail_valid``, ``res_ready`` and the core
+  reset) are the same in every cycle, d0 sends each of c1's words no later
+  than c1 does, so that d0's words up to the reset begin with c1's.
+
+The bench draws its stream gaps and back-pressure in every cycle, so once a
+region of a run ends sooner in d0, the later regions meet other traffic, and
+only the order of their words is compared. ``make d0-mutants`` mutates the
+two RTL lines that d0 changes and runs the bench runs, the top smoke test
+and the four-solver test on each mutant. The mutant that takes ``LANES``
+back to 3 gives the same words in every region and is caught by the
+testbench's bound on solve_load: with four solvers the last map must leave
+at most 18,358 cycles after the last beat, 60% of the 30,597 cycles that
+three solvers take.
+
+d0 build
+~~~~~~~~
+
+d0 is the patch series in eco/d0, applied by ``eco/d0/apply.sh`` after
+c1's series. It changes, in order, the RTL, the reference model with its
+tests, the testbenches, this document with the Interface document, and adds
+d0's sign-off configurations. The script regenerates the cases, and every
+case file must come out byte for byte as c1's. d0 is laid out with
+``make REV=d0`` in a 3:2 outline of its own, with c0's floorplan scripts,
+fences, channel widths, pin edges and clock structure placed against the new
+core.
+
 Verification plan
 =================
 
@@ -2517,7 +2603,9 @@
 and 20 of 20 in control logic. At a release it counts the twelve runs of
 design.json alone, which catch 29 of 30 and 19 of 20 (run ``seed2-rst-core``),
 so survivor 109 still counts there, although the extra bench catches it. It
-stays in the table for that reason.
+stays in the table for that reason. Sign-off's draw on d0's RTL catches 30 of
+30 and 18 of 20 (run ``d0-record1``). Its two survivors, 105 and 110, are
+the changes of default 100 and 106.
 
 =======  ====  ==============================  ==========================================
 Draw     No.   Place and change                Reason
@@ -2539,6 +2627,9 @@
 Drop     103   As default 100                  Survives at a release only, as default
                                                100
 Drop     109   As default 106                  As default 106
+d0       105   As default 100                  Survives at a release only, as default
+                                               100
+d0       110   As default 106                  As default 106
 b0       103   As default 100                  Survives at a release only, as default
                                                100
 b0       109   As default 106                  As default 106
diff -uN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -193,6 +193,14 @@
 The region ends when the maps of all four planes have been accepted. Only
 then can the next region start.
 
+Revision d0 has a solver for each plane, and the four searches of a region
+run side by side. The revisions before it have three: plane 3 is searched
+only after plane 0's search has ended and plane 0's map has been accepted.
+A region whose planes 0 and 3 both need a long search therefore ends about
+one search after the last beat in d0, and about two searches after it in
+the earlier revisions. The maps and their order are the same in every
+revision.
+
 APB
 ===
 
@@ -242,7 +250,7 @@
 =============  ============  ========  ===========  =====================================================
 Offset         Name          Access    Reset        Fields
 =============  ============  ========  ===========  =====================================================
-0x000          ID            RO        0x494A0301   [31:0] identification
+0x000          ID            RO        0x494A0400   [31:0] identification
 0x004          CTRL          WO        0x00000000   [0] START, write 1 to start a region (reads 0)
 0x008          REGION        RW        0x007F0000   [9:0] BLOCK_FIRST (0), [22:16] BLOCK_COUNT_M1 (127)
 0x00C          SPARES        RW        0x04924924   [3\ *r* + 2:3\ *r*] SPARE_BUDGET of repair group *r*,
@@ -263,7 +271,7 @@
 
 ID identifies the revision. It reads 0x494A0100 in the base and the drop,
 0x494A0101 in revision eco1, 0x494A0200 in revision b0, 0x494A0300 in
-revision c0 and 0x494A0301 in revision c1.
+revision c0, 0x494A0301 in revision c1 and 0x494A0400 in revision d0.
 
 REGION gives the first block of the region (BLOCK_FIRST) and the number of
 blocks less one (BLOCK_COUNT_M1), so BLOCK_COUNT is 1 to 128. SPARES holds
