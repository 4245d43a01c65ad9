c0 documents: Specification and Interface

The Specification gains revision c0's register clock gates, their checks
and the power budget; the Interface document gives the new ID.

diff -uN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -1158,6 +1158,12 @@
 total stays 0.33 ns under the cap, with a skew of 0.244 ns. Four clock
 pins, port 1 of each list SRAM, are tied low and are no sinks.
 
+In revision c0 the gates that synthesis makes on the register banks take
+the place of the last leaf level, with a share of 0.4 ns, and the tree aims
+at 3.3 ns at most (section 12.11 gives the budget and section 12.14 each
+level's delay). Each must-repair pass's gate hangs on its lane gate's local
+driver beside the lane gate.
+
 ``pclk`` drives only the register file and the pclk side of the crossings at
 the north end, and has a small separate tree.
 
@@ -1672,6 +1678,362 @@
 route stage edits nothing and stops if it finds one. The second is the
 placement of the SRAM gates at their pins (section 9).
 
+Revision c0
+-----------
+
+Revision c0 is the next full mask set after b0. It holds b0's function in
+the RTL, with a clock gate of its own for each front end's must-repair pass
+(section 12.14), and synthesis turns the load enables of its register banks
+into clock gates. It is laid out again from synthesis in the base's outline with
+the base's pins and spare clusters (section 8.5). No port, pin, memory or
+clock is added. Every bench run gives b0's result stream and register reads
+cycle for cycle, and only ID differs, which reads 0x494A0300.
+
+The flops (dfrtp, dfstp, dfxtp and their scan twins) have no enable, so
+every register that loads on a condition has a load multiplexer and takes
+the clock in every cycle in which its unit's clock runs. On b0, the front
+ends' registers take 17.2 mW of the 20.7 mW of the flops at 83.3 MHz,
+because a front end's gate is open through the whole region, while its
+register banks load in 14% of the time (section 12.12).
+
+Register clock gates
+--------------------
+
+A bank is a set of register bits with one load enable. Synthesis gives
+each bank of 8 bits or more a clock gate, an sdlclkp_4 whose enable is the
+bank's load enable, behind which at most 16 bits stand. Gates go into the
+front ends, the input stage, the result unit and the register file. The
+solvers, the dispatch, the synchronizers, the reset synchronizers and the
+crossings (``cfg_sync``, ``status_sync``), whose capture registers qualify
+each transfer by their multiplexer, get none, and neither do the banks that
+section 12.12 keeps by slack. The units and banks left ungated are listed
+in ``flow/gating``. The table below gives the gates of c0's synthesized
+netlist (``make REV=c0 check-gate-enables``).
+
+================  ==============  ===========  =====================
+Unit              Inferred gates  Gated flops  Bits behind one gate
+================  ==============  ===========  =====================
+Front end 0       46              604          8 to 16
+Front end 1       75              835          8 to 16
+Front end 2       80              892          8 to 16
+Front end 3       79              884          8 to 16
+Input stage       2               17           8 to 9
+Result unit       14              179          11 to 14
+Register file     5               75           15
+Total             301             3,486        8 to 16
+================  ==============  ===========  =====================
+
+The bank sizes follow from the gate's drive. An sdlclkp_2 behind banks of
+up to 32 bits took up to 1.5 ns at ss from its clock pin to its output at
+the tree stage, and an sdlclkp_4 behind 16 bits at most takes 0.25 to 0.52
+ns on the routed layout. Banks of 4 to 7 bits (376 more bits) lowered the
+power by 2.0 mW at 83.3 MHz but their gates pushed the latest register to
+3.74 ns, over the cap (section 12.12), so 8 bits is the smallest bank.
+
+The test enable of each inferred gate is ``scan_en``. Synthesis ties it
+low, and ``scripts/gate_scan_enable.py`` joins it to ``scan_en`` in the
+netlist. In shift every gate is then open and the scan flops take their
+scan input; in any other cycle, the test-mode region of the bench
+included, a gate opens only on its bank's enable, and the bank holds its
+value by the gate alone. The gates of the RTL's wrapper (front ends,
+solvers, SRAM ports) keep ``test_mode``. An inferred gate may stand below a
+front-end gate, no gate stands below an SRAM gate or below another inferred
+gate, so a register sees at most two gates. ``scripts/check_gate_enables.py``
+checks these rules, and the units behind the inferred gates, on the
+synthesized and routed netlists, and was seen to fail on a netlist with one
+test enable moved to the other port and on one with a gate behind another
+(``make REV=c0 check-gates-damaged``).
+
+The layout places the bank gates, not the tree builder. Placement spreads
+a bank's registers by their logic (a bank of 8 bits over 1,000 um in the
+first layout), so the clock hook gives each group of at most 16 registers
+within 40 um of the group's first a copy of its gate on the register
+nearest the group's centre, and the bank's enable drives every copy. Each
+lane gate gets one copy that clocks its bank gates, so that the bank gates
+hang on leaves of their own, one level higher than the registers beside
+them, and each such leaf is padded on its own. After the balance, a gate
+whose output slew at ss passes 0.22 ns is halved. The lane-gate placement
+rule finds the lane gates by the wrapper's name and leaves the bank gates
+alone. A later metal-only change that adds a register to a gated bank
+takes that bank's gated clock, since the spare clusters hold no gate.
+
+The insertion budget of section 9 takes the bank gate in place of the last
+leaf level. The table gives each level's share and its measured delay at
+ss on the routed layout of c0's first round (run ``c0-record1``).
+
+======================  ==========  ==========================================================
+Part                    Budget      Run ``c0-record1``, at ss
+======================  ==========  ==========================================================
+Trunk and branch        1.5 ns      1.66 to 1.94 ns to the lane gates' copies, pads included
+Lane gate or its copy   0.4 ns      0.31 to 0.41 ns (copies), 0.31 to 0.44 ns (lane gates)
+Leaves to the bank      0.8 ns      0.75 to 0.95 ns
+gates
+Bank gate               0.4 ns      0.25 to 0.52 ns, 0.375 ns median
+Total                   3.1 ns      3.221 ns mean, 3.439 ns latest
+======================  ==========  ==========================================================
+
+The total misses the 3.3 ns aim by 0.14 ns and stays 0.061 ns under the
+cap of 3.5 ns, with a skew of 0.482 ns (0.538 ns by sign-off) against 0.6 ns.
+
+Power of revision c0
+--------------------
+
+b0's power on the bench workload at tt, on b0's earlier layout (run
+``record-d3e853f``), is split by unit in the next table, from sign-off's
+power of each instance (``make power-units``, ``scripts/unit_power.py``).
+The clock network of a unit is each clock buffer, inverter and gate, shared
+among the units of the register clock pins below it. The SRAM figures rest on the SRAM's
+typical-only view and are estimates, as are the totals.
+
+=====================  ======  ==================  ==================  =============
+Unit                   Flops   Flops (mW),         Clock (mW),         Bank load
+                               83.3 / 100 MHz      83.3 / 100 MHz      duty
+=====================  ======  ==================  ==================  =============
+Front ends 0 to 3      1,278   4.27 to 4.35 /      3.20 to 3.48 /      14.3 to 14.6%
+                       each    5.12 to 5.21        3.84 to 4.17
+Solvers 0 to 2         1,887   0.05 to 0.15 /      0.09 to 0.15 /      0.1% or less
+                       each    0.06 to 0.18        0.11 to 0.18
+Input stage            133     0.51 / 0.61         0.32 / 0.38         9.6%
+Result unit            228     0.84 / 1.01         0.50 / 0.60         26.2%
+Register file (pclk)   115     0.26 / 0.26         0.16 / 0.16         0.04%
+Crossings              574     1.61 / 1.81         1.03 / 1.16         0.7, 10.2%
+Total                  11,828  20.68 / 24.61       15.57 / 18.56       6.8%
+=====================  ======  ==================  ==================  =============
+
+The load duty of a bank is the share of the workload in which its load
+enable holds its load value, read from sign-off's activity of b0 at the net
+that selects the hold in the bank's hold logic (``scripts/load_duty.py``);
+the unit's figure is weighted by bits. Of the 10,839 bits with a load
+enable, 10,053 have a single select, 385 two, 269 a select that covers only
+part of the hold (an upper bound), and 152 a hold logic that the script
+could not read, which count in no duty. The script was seen to fail on an
+activity file with a garbled line and on one without a select's driver.
+
+The gates of a trial synthesis of c0 (261 gates over 3,853 bits) save each
+gated flop's clock-pin power and its share of the clock leaf in the cycles
+in which its bank holds, less the gates' own power
+(``scripts/gating_saving.py``). This gives the expected figure, before
+layout:
+
+* at 83.3 MHz, 87.7 - 13.9 (saved) + 0.7 (gates) = 74.5 mW, against a goal
+  of at most 76.0 mW;
+* at 100 MHz, 104.9 - 16.7 + 0.8 = 89.1 mW, against a goal of at most
+  91.0 mW.
+
+The estimate counts one gate for each bank and no change of the tree above
+the leaves. Both figures are estimates.
+
+Sign-off measured the layout of c0's first round (run ``c0-record1``) as the
+next table gives, beside b0's earlier layout.
+
+==================================  ==================  ==================  ==================  ==================
+Figure (sign-off, tt for power)     b0 83.3 MHz         c0 83.3 MHz         b0 100 MHz          c0 100 MHz
+==================================  ==================  ==================  ==================  ==================
+power_mw (c0's goal)                87.7                79.1 (76.0)         104.9               94.6 (91.0)
+Macros, clock, sequential (mW)      48.7, 15.6, 20.7    48.7, 17.3, 11.5    58.4, 18.6, 24.6    58.4, 20.6, 13.6
+Combinational (mW)                  2.8                 1.6                 3.4                 1.9
+Setup at ss, ff (ns)                +1.794, +4.147      +2.024, +4.223      +0.290, +2.723      +0.024, +2.713
+Hold at ss, ff (ns)                 +0.469, +0.137      +0.454, +0.136      +0.469, +0.137      +0.454, +0.136
+Worse rail's IR drop                0.35%               0.33%               0.42%               0.39%
+==================================  ==================  ==================  ==================  ==================
+
+The first round missed both goals with the figures above, and the second
+round meets them (section 12.14). The saving falls short of the estimate by
+the cost of the layout's bank gates: the 301 gates of synthesis became
+933 on the layout, one for each group of registers within 40 um, because
+placement spreads a bank by its logic and one gate for a spread bank took up
+to 1.3 ns (section 9). The gates take 3.55 mW at 83.3 MHz, and the tree
+that reaches their clock pins no less than the registers it no longer
+reaches. Two further attempts gated more: banks of 4 bits and up gave
+77.2 mW at 83.3 MHz, and the 33 banks that c0's first layout showed with
+their endpoints 1.0 ns or more inside the 100 MHz clock gave 77.4 mW, but
+both took the latest register to 3.58 to 3.74 ns, over the cap. The
+record of the power recovery of c0 gives the attempts.
+
+c0 build
+--------
+
+c0 is the patch series in eco/c0, applied by ``eco/c0/apply.sh`` after
+b0's series. It changes, in order, the RTL's ID, the reference model's ID,
+the testbenches' expected ID, this document with the Interface document,
+the sign-off settings (the power goal of each grade), and the must-repair
+pass's gate with its assertions. Every case file comes out byte for byte as
+b0's.
+``make c0-compare`` runs every bench run of b0's RTL and of c0's RTL,
+synthesized netlist or routed netlist (``C0_SIDE``) with the ports traced
+on both clocks and compares the traces cycle for cycle, where only the data
+of ID reads may differ.
+
+c0's layout takes b0's settings (the run-time cell LEF with met1-only
+access and the SRAM gates at their pins) and the settings of its own for
+the register gates: the gate cell and bank sizes and the ungated registers
+for synthesis, the weight of each bank's gated clock net at global
+placement, the tree stage's start from the repaired placement, the tree
+builder's clusters of 30 without the gates' own delay, a setup margin of
+0.15 ns and a slew margin of 30% on the repair after detailed routing, and
+a buffer for each pin left over its slew limit after that repair.
+
+Second round of power recovery
+------------------------------
+
+The first round left the front ends' clock network as the largest share of
+c0's power: 14.7 mW at 83.3 MHz, of which the 933 bank gates of the layout
+took 3.55 mW. The second round acts on it twice, with a gate of its own for
+the must-repair pass and with register banks kept together at placement.
+c0 keeps its name, its ID and b0's cycle behaviour.
+
+The share of each front-end sub-unit was counted before the change. The
+load cycles come from a cycle trace of the workload run on c0's RTL
+(``make subunit-activity``) and the clock below the lane gates from
+sign-off's power of each instance (``make subunit-power``), both on the
+layout of c0's first round with the tree stage's new start alone (run
+``c0-base``). The workload runs 38,328 cycles at 83.3 MHz. The table gives
+the range over the four front ends, at 83.3 MHz.
+
+=========================  =====  ===========  ==================  ==================
+Sub-unit                   Flops  Load cycles  Clock below the     Flops (mW),
+                                               lane gate (mW)      83.3 MHz
+=========================  =====  ===========  ==================  ==================
+Input registers, control   61     48.1%        0.13 to 0.17        0.10
+Compressor                 110    72.1%        0.24 to 0.28        0.11 to 0.24
+Count unit                 583    96.2%        1.25 to 1.55        0.78 to 1.60
+Block table                9      0.7%         0.01 to 0.02        0.004
+Codeword-span delay line   210    96.2%        0.45 to 0.55        0.21 to 0.23
+List writer                73     4.6 to 4.8%  0.23 to 0.26        0.14 to 0.15
+Must-repair pass           153    0.35%        0.31 to 0.38        0.48 to 0.49
+=========================  =====  ===========  ==================  ==================
+
+The count unit and the delay line change state in nearly every streaming
+cycle and keep the lane gate. The list writer's write registers load in
+every lane cycle with the count unit's slot, so they change with it and
+keep the lane gate too. The must-repair pass loads in 134 cycles of the
+38,328 and has no bank gate, since its retire slots are 7 bits wide.
+
+Gate of the must-repair pass
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Each front end's must-repair pass (``lane_must_repair``) takes its clock
+from a gate of its own, ``u_repair_gate``, an instance of the clock-gate
+wrapper on the free clock with ``test_mode`` as its test enable, in place of
+the lane clock. The other registers of the front end keep the lane gate.
+The gate's enable is an OR of register outputs, as the next table gives,
+because it is checked at the gate's clock pin and launched at the leaves.
+
+=================  ==========  ===================================================
+Term               Unit        Set in the cycles in which
+=================  ==========  ===================================================
+``start_q``        Lane        the region is cleared (the cycle after its start)
+``repair_start``   Lane        the pass starts
+``issuing``        Pass        table reads are issued
+``read_en``        Pass        a table read is in the SRAM
+``read_wait``      Pass        read data is on its way (two stages)
+``done``           Pass        the pass has ended, until the next lane cycle
+=================  ==========  ===================================================
+
+Every register of the pass changes only in a cycle in which one of these
+is set, so the pass's registers equal their b0 twins in every cycle. The
+table address register loads in every lane cycle in b0 and stays on the
+lane clock. The gate covers 144 flops of each front end. A register added
+to the pass by a later metal-only change takes the lane gate's clock,
+unless the gate's enable covers its loads.
+
+Four checks cover the gate. An assertion in the pass fires at a lane-clock
+edge at which a register of the pass would take a new value by its own
+load condition while the pass has not asked for its clock. A second
+assertion in the front end fires when the gate passes no edge in a cycle in
+which its enable terms were set. A formal run (``make c0-proof``) proves by
+register correspondence that every register of c0's front end equals its
+b0 twin, with the SRAM read data shared, the input stage's beat spacing
+assumed and each gate modelled as a load enable. The count SRAM's port 1
+gate gains an assertion for a selected cycle that finds the gate shut.
+
+The fourth check bounds the cycles in which the gate is open, which the
+other three cannot see, because an extra edge reloads the value that each
+register of the pass holds. On the workload run, the pass's clock pin may
+have an edge in at most as many clk cycles as the registers behind the gate
+take a new value in, plus one cycle for each region clear. Only the region
+clear (``start_q``) can open the gate without a new value, since it clears
+registers that the first region after a reset already holds at 0. In each
+cycle of the other terms a counter or a pipeline bit of the pass changes.
+The workload meets the bound exactly: each gate is open in 134 cycles, with
+loads in 133 and one region clear. The check (``tests/c0/pass_gate_bound.sv``)
+counts edges at the pass's clock pin, so that a gate bypassed or fed the
+lane clock fails as an enable left open does. It runs in the gate mutant
+campaign (``make c0-gate-mutants``), and the workload's trace gives the same
+counts beside each sub-unit's loads (``make subunit-activity``).
+
+Register banks kept together
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Every front-end cell belongs to its plane's exclusive fence, so a bank
+cannot have a group or region of its own. Global placement instead gives
+each bank's gated clock net a weight of 20 (``flow/bank_weights.tcl``, set
+for c0 alone), which keeps the bank's registers together inside its fence.
+The weight was tried first on two banks: a bank of 15 bits went from
+929.9 um of half-perimeter to 39.6 um, and one of 8 bits from 992.3 to
+185.2 um. On all banks, weights of 5 and 20 took the median half-perimeter
+from 279 um to 52 and 39 um at global placement, with setup at placement
+met in both. On c0's layout (run ``release-3c23505``) the clock hook
+copies 83 of the 304 bank gates, with 84 copies, against 627 on the first
+round's RTL laid out with the same flow (run ``c0-base``).
+
+Layout and clock tree
+~~~~~~~~~~~~~~~~~~~~~
+
+c0's tree stage continues from the placement that the repair after
+placement saved, the one that the floorplan check reads. A sub-unit gate
+hangs on its lane gate's local driver and stands beside the lane gate, so
+that each branch keeps one driver for each lane gate. Its own leaf is
+padded ahead of the gate, and the shared driver by the later of its leaves.
+The next table gives each level's delay at ss on the routed layout of run
+``release-3c23505`` (``make REV=c0 clock-levels``), against section
+12.11's budget.
+
+======================  ==========  ================================================================
+Part                    Budget      Run ``release-3c23505``, at ss
+======================  ==========  ================================================================
+Trunk and branch        1.5 ns      1.65 to 2.18 ns to the lane gates and their copies, pads included
+Lane gate or its copy   0.4 ns      0.32 to 0.55 ns
+Leaves to the bank      0.8 ns      bank gates' clock pins at 2.90 ns in the median, 2.97 ns at most
+gates
+Bank gate               0.4 ns      0.29 to 0.52 ns, 0.41 ns median
+Must-repair gate        none        clock pin at 2.09 to 2.48 ns behind its own pads, 0.31 to 0.53 ns
+Total                   3.1 ns      3.244 ns mean, 3.465 ns latest
+======================  ==========  ================================================================
+
+The latest register misses the 3.3 ns aim by 0.165 ns on the routed layout
+and stays 0.035 ns under the cap, with a skew of 0.392 ns (0.514 ns by
+sign-off). The layout holds 412 bank gates, 304 of synthesis and 108
+copies or halves, against c0-record1's 933.
+
+Power, second round
+~~~~~~~~~~~~~~~~~~~
+
+The expected figure before synthesis took the baseline's power and
+subtracted the must-repair pass's flops and its clock below the lane gate
+in the cycles in which its gate is shut, and 3.8 uW for each bank-gate copy
+that the weights were expected to remove (552 of them), and added 15 uW
+for each new gate. All figures in the next table are sign-off's at tt on
+the bench workload, the expected ones being estimates, and c0's are those
+of the second round's layout (run ``c0-record2``). c0's present layout
+takes 73.8 and 88.2 mW (run ``release-3c23505``), 2.2 and 2.8 mW under
+the goals.
+
+==================================  ==================  ===================  ==================  ==================
+Figure (sign-off, tt for power)     c0-base 83.3 MHz    c0-record2 83.3 MHz  c0-base 100 MHz     c0-record2 100 MHz
+==================================  ==================  ===================  ==================  ==================
+Expected (estimate)                                     73.9                                     88.4
+power_mw (c0's goal)                79.1                72.9 (76.0)          94.6                87.2 (91.0)
+Macros, clock, sequential (mW)      48.7, 17.3, 11.5    48.7, 13.1, 9.6      58.4, 20.6, 13.7    58.4, 15.6, 11.4
+Combinational (mW)                  1.7                 1.5                  2.0                 1.8
+==================================  ==================  ===================  ==================  ==================
+
+Both goals are met, at 83.3 MHz by 3.1 mW and at 100 MHz by 3.8 mW. The
+measured figure lies 1.1 and 1.2 mW under the estimate, because the leaves
+below the lane gates shrank with the banks: the clock below the lane gates
+of the four front ends fell from 11.5 to 7.8 mW at 83.3 MHz, of which the
+must-repair passes account for 1.27 mW and their flops for 1.82 mW more.
+
 Verification plan
 =================
 
diff -uN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -237,7 +237,7 @@
 =============  ============  ========  ===========  =====================================================
 Offset         Name          Access    Reset        Fields
 =============  ============  ========  ===========  =====================================================
-0x000          ID            RO        0x494A0200   [31:0] identification
+0x000          ID            RO        0x494A0300   [31:0] identification
 0x004          CTRL          WO        0x00000000   [0] START, write 1 to start a region (reads 0)
 0x008          REGION        RW        0x007F0000   [9:0] BLOCK_FIRST (0), [22:16] BLOCK_COUNT_M1 (127)
 0x00C          SPARES        RW        0x04924924   [3\ *r* + 2:3\ *r*] SPARE_BUDGET of repair group *r*,
@@ -257,7 +257,8 @@
 -------------
 
 ID identifies the revision. It reads 0x494A0100 in the base and the drop,
-0x494A0101 in revision eco1 and 0x494A0200 in revision b0.
+0x494A0101 in revision eco1, 0x494A0200 in revision b0 and 0x494A0300 in
+revision c0.
 
 REGION gives the first block of the region (BLOCK_FIRST) and the number of
 blocks less one (BLOCK_COUNT_M1), so BLOCK_COUNT is 1 to 128. SPARES holds
