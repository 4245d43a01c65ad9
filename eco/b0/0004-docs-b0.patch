b0 documents: Specification and Interface

The Specification gains revision b0's SRAM clock gates, their checks and
the power budget; the Interface document gives the new ID.

diff -uN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1136,6 +1136,28 @@
 ``clean-e640ed0``, and of 3.297 ns (base) and 3.062 ns (drop) on run
 ``clean-51ed7e5``, with its derates.
 
+In revision b0 the twelve SRAM gates (section 12.7) stand below the SRAM
+taps, each beside its macro's clock pin, and the gate's share of the
+budget below is 0.4 ns.
+
+==============  ==========  ===============================================
+Part            Budget      Run ``release-3c23505``, b0, at ss
+==============  ==========  ===============================================
+SRAM gate       0.4 ns      0.37 to 0.40 ns
+Leaves          0.8 ns      0.91 to 1.30 ns on average under the seven lane
+                            and solver gates
+Total           3.1 ns      3.044 ns mean, 3.171 ns latest
+==============  ==========  ===============================================
+
+The figures come from the insertion-delay check on b0's layout, with the
+flow's extracted parasitics and no derates. The balance pads the SRAM taps
+ahead of their local drivers as before, so the gate's delay is taken from
+the pads, and the twelve SRAM pins arrive 2.927 to 3.107 ns against
+3.044 ns for the mean of all sinks. The leaves under the lane and solver
+gates run over their 0.8 ns share, as in every released layout, and the
+total stays 0.33 ns under the cap, with a skew of 0.244 ns. Four clock
+pins, port 1 of each list SRAM, are tied low and are no sinks.
+
 ``pclk`` drives only the register file and the pclk side of the crossings at
 the north end, and has a small separate tree.
 
@@ -1486,6 +1508,174 @@
 0x00000002 after its all-REPAIRED region and 0x0000001E after its
 order-error region, whose headers carry bit 26.
 
+Revision b0
+-----------
+
+Revision b0 is the next full mask set after eco1. It holds eco1's function
+in the RTL, gates the clock of every SRAM port that is used, and is laid out
+again from synthesis in the base's outline with the base's pins and spare
+clusters (section 8.5). No port, pin, memory, clock or register of the
+interface is added. Every bench run gives eco1's result stream and register
+reads cycle for cycle, and only ID differs, which reads 0x494A0200.
+
+The SRAM clock pins are the largest share of the power that can be
+recovered. The SRAM's view charges each clock pin 13.81 pJ a transition
+whether or not the port is selected, so each of the sixteen pins takes
+2.30 mW at 83.3 MHz (2.76 mW at 100 MHz), while the ports are selected in
+3% of the cycles at most (section 12.8).
+
+SRAM clock gates
+----------------
+
+Each used SRAM port has a clock gate of its own, an sdlclkp_4 behind the
+``clock_gate`` wrapper inside ``sram_512x32``, which drives the macro's clock
+pin. ``test_mode`` drives every gate's test enable, so in test mode the SRAM
+clocks run in every cycle as in eco1. The chip selects stay the exact
+selects, and the capture registers at the macro's data pins stay on the free
+clock and still load only after a read. The table below gives the gates.
+
+=================  ======  ===============================================  ==========
+SRAM               Port    Gate enable                                      Kind
+=================  ======  ===============================================  ==========
+Count              0       Port 0 select (write while streaming, must-      Exact
+                           repair read in REPAIR), a register output
+Count              1       Port 1 select (count read), a register output    Exact
+List               0       Registered list write enable, or SEARCH state    Superset
+                           of the solver that owns the plane
+List               1       None, clock pin tied low in every mode           Unused
+=================  ======  ===============================================  ==========
+
+The list SRAM's port 0 select under a solver is the read enable of the
+prefetch, which a backtrack drives in the same cycle. That path ends the
+solver loop, which holds the worst paths of the block at 10.0 ns, so its
+gate takes a registered superset in place of the select. ``lane_solver``
+brings out its SEARCH state as ``list_rd_active``, which
+``solver_dispatch`` routes to the plane like the read enable, with plane 3
+on solver 0 in the three-solver build. Every list read falls in SEARCH, so
+the gate's enable ``list_write_en | list_rd_active`` covers the select.
+
+The enable is timed to the gate's clock pin, which leads the macro's pin by
+the gate's delay, and the gate's latch needs more setup than the chip
+select. The enable's budget is therefore about the gate's delay plus its
+setup, 0.5 to 0.65 ns at ss, against the select. The exact enables are
+register outputs or a multiplexer of two (count port 0), and the superset
+is an OR of register outputs.
+
+Each gate stands beside its macro's clock pin and is a sink of the tree's
+SRAM tap in place of the pin (section 9). The gated SRAM leaves are balanced
+with the rest, and no gate stands below another.
+
+``sram_512x32`` checks the gates with two assertions, outside test mode:
+
+* in every cycle in which a port is selected, its gate's enable is high, so
+  the gated clock rises at the edge that takes the select;
+* a gate with the exact select passes no rising edge in a cycle without the
+  select, and an unused port's clock never rises.
+
+The bench reaches no internal net, and a gate that is held open changes no
+port, so the assertions are the check of the gating. A stuck-at-1 on the
+list port's superset enable breaks neither assertion and changes only the
+power.
+
+Power of revision b0
+--------------------
+
+The power of eco1 on the bench workload at tt, from the sign-off power check
+of run ``record-07cbcba``, is given by kind below. The SRAM figures rest on
+its typical-only view and are estimates, as are the totals.
+
+==================================  ==============  ==============
+Kind (mW)                           83.3 MHz        100 MHz
+==================================  ==============  ==============
+Total (power_mw)                    124.0           148.4
+Macros (eight SRAMs)                85.0            101.9
+  of which added by sign-off        48.0            57.6
+  of which clock pins               36.8            44.2
+Clock network                       15.6            18.6
+Sequential                          20.7            24.6
+Combinational                       2.8             3.3
+Internal / switching / leakage      60.2 / 15.6 /   72.0 / 18.6 /
+                                    0.14            0.14
+==================================  ==============  ==============
+
+Sign-off adds 6 mW to each SRAM at 83.3 MHz and 7.2 mW at 100 MHz, which
+counts among the macros but in none of internal, switching or leakage. The
+clock pins' share follows from the view: two pins, 27.62 pJ a cycle each,
+at the grade's clk frequency. The share of the workload's clk cycles in
+which each port is selected is taken from the workload's own activity, the
+static probability of each chip-select pin in the sign-off power check, and
+is given in the next table for eco1 (``scripts/sram_duty.py``).
+
+=====  ======================  ======================  ======================
+Plane  Count port 0 selected   Count port 1 selected   List port 0 selected
+=====  ======================  ======================  ======================
+0      2.75%                   1.33%                   1.82%
+1      2.97%                   1.55%                   1.17%
+2      2.92%                   1.50%                   1.10%
+3      2.72%                   1.30%                   1.14%
+=====  ======================  ======================  ======================
+
+Port 1 of a list SRAM is never selected. The list port's gate also opens in
+every search cycle of its solver, 795, 257 and 252 of the workload's 38,329
+clk cycles for solvers 0 to 2 (solver 0 serves planes 0 and 3), beside its
+1,117 list writes. Summed over the four SRAMs of each kind, the gated clock
+pins pulse in 0.114 (count port 0), 0.057 (count port 1) and 0.057 (list
+port 0) of the cycles, against 4.0 each in eco1. b0's expected power is
+then:
+
+* at 83.3 MHz, 124.0 - 36.8 + 0.5 (gated pins) + 0.03 (twelve gates)
+  - 0.02 (the tree's lighter load) = 87.7 mW, against a goal of at most
+  100.0 mW;
+* at 100 MHz, 148.4 - 44.2 + 0.6 + 0.04 - 0.02 = 104.9 mW, against a goal
+  of at most 120.0 mW.
+
+Both figures are estimates. They rest on the SRAM's single energy a clock
+transition at tt, which charges an idle pulse as much as an access, and they
+assume that b0's layout gives eco1's tree and wire loads. Every other target
+holds for b0 as for the drop (section 11). The goals stand as goals on
+power_mw in b0's sign-off configuration of each grade.
+
+Sign-off measured b0 on its own layout (run ``release-3c23505``) as the
+next table gives, beside the targets that gating could move.
+
+==================================  ================  ================
+b0, sign-off                        83.3 MHz          100 MHz
+==================================  ================  ================
+power_mw (goal)                     88.2 (100.0)      105.4 (120.0)
+Macros, clock, sequential (mW)      48.7, 16.1, 20.7  58.4, 19.1, 24.6
+Setup at ss, ff (ns)                +1.787, +4.357    +0.751, +2.800
+Hold at ss, ff (ns)                 +0.391, +0.140    +0.391, +0.140
+Worse rail's IR drop                0.35%             0.42%
+==================================  ================  ================
+
+b0 build
+--------
+
+b0 is the patch series in eco/b0, applied by ``eco/b0/apply.sh`` after
+eco1's series, whose sign-off patch it replaces with its own. It changes, in
+order, the RTL, the reference model's ID, the testbenches' expected ID and
+the new port of the unit testbenches, this document with the Interface
+document, and the sign-off settings ([frozen] against the base's routed DEF
+for pins, pin order and outline, and the power goal of each grade). Every
+case file comes out byte for byte as eco1's. ``make b0-compare`` runs every
+bench run of eco1 and of b0 with the ports traced on both clocks and
+compares the traces cycle for cycle, where only the data of ID reads may
+differ, and ``make b0-mutants`` mutates every changed line of b0's RTL.
+
+The layout of b0 differs from those of the base, the drop and eco1 in four
+settings. Global placement spreads to a density of 0.50 in place of the
+block's 0.55, and each pin still over the slew limit after the repair on
+the detailed routes gets a buffer. At 0.55, two of b0's nets went round the
+SRAMs for 2.3 mm, and three pins stayed over the 1.0 ns slew limit at
+sign-off, up to 1.099 ns. The other two settings are b0's own. Its cell
+LEF, a run-time copy, gives each pin whose li1 holds an mcon that the
+kit's LEF leaves out only its met1, so that the router reaches such a pin
+on met1 alone. On sdfstp_1's SET_B, the router's mcon beside the hidden one
+merged into a cut longer than the rule allows in the released layouts
+(ct.1_b), and their route stage takes such cuts out of the routed DEF. b0's
+route stage edits nothing and stops if it finds one. The second is the
+placement of the SRAM gates at their pins (section 9).
+
 Verification plan
 =================
 
@@ -1848,6 +2038,9 @@
 Drop     103   As default 100                  Survives at a release only, as default
                                                100
 Drop     109   As default 106                  As default 106
+b0       103   As default 100                  Survives at a release only, as default
+                                               100
+b0       109   As default 106                  As default 106
 =======  ====  ==============================  ==========================================
 
 Scripts of the project cover the rest. A scan shift simulation (planned)
diff -uN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -237,7 +237,7 @@
 =============  ============  ========  ===========  =====================================================
 Offset         Name          Access    Reset        Fields
 =============  ============  ========  ===========  =====================================================
-0x000          ID            RO        0x494A0101   [31:0] identification
+0x000          ID            RO        0x494A0200   [31:0] identification
 0x004          CTRL          WO        0x00000000   [0] START, write 1 to start a region (reads 0)
 0x008          REGION        RW        0x007F0000   [9:0] BLOCK_FIRST (0), [22:16] BLOCK_COUNT_M1 (127)
 0x00C          SPARES        RW        0x04924924   [3\ *r* + 2:3\ *r*] SPARE_BUDGET of repair group *r*,
@@ -256,8 +256,8 @@
 Configuration
 -------------
 
-ID identifies the revision. It reads 0x494A0100 in the base and the drop
-and 0x494A0101 in revision eco1.
+ID identifies the revision. It reads 0x494A0100 in the base and the drop,
+0x494A0101 in revision eco1 and 0x494A0200 in revision b0.
 
 REGION gives the first block of the region (BLOCK_FIRST) and the number of
 blocks less one (BLOCK_COUNT_M1), so BLOCK_COUNT is 1 to 128. SPARES holds
