==========================================
Ijolite-RA Repair Analyzer: Design Review
==========================================

The plan of the repair analyzer was reviewed before design work, with only
the requirements and the plan as input.

Each fault found is listed below with its failing case, its severity, its fix
and what covers it in the present state of the design. Rows R2-1 to R2-3 come
from a second reading of the plan. The fixes are part of the Specification,
and the runs and cases named are those of its section 13. What nothing covers
yet is marked "not covered yet".

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Counts were not reliably cleared. A count word without fails was
       neither read nor written, and a flagged block was not counted, so
       counts of an earlier region survived. Region A leaves group 700 at 15.
       Region B starts plane 0 with a clean block, which writes no count
       word, and a single fail in group 700 then marks a good column. Five
       stale groups in one repair group make a clean plane unrepairable. The
       same happens after power-up and when the first block is flagged at
       beat 0.
     - Serious
     - The first block of a region writes all four count words of each
       beat, flagged or not. Its block-table entry is written in a free slot
       of the second block. Marks are cleared at region start (Specification,
       sections 4.3 and 4.4).
     - Run ``review`` (dr1_a then dr1_b, dr1_c, and dr1_c on plane 3).
       Front-end unit testbench from stale SRAM contents. Model tests, with
       random SRAM contents among them. The gate-level runs of the sign-off
       command from random start states passed on the frozen RTL (run
       ``clean-4cedb55``).
   * - DR-2
     - A saturating 4-bit count cannot carry a threshold of the form "15
       means spare". Case A: groups 0 to 3 fail in blocks 20 to 39 and group
       40 in blocks 0 to 14. Sparing groups 0 to 3 and retiring blocks 0 to
       14 repairs the plane, but the threshold asks for five spares in repair
       group 0 and reports the plane unrepairable. Case B: a group of word 16
       fails in blocks 0 to 14, and each of these blocks is flagged at word
       17. The counts keep those blocks, so a count threshold spares a column
       that the retired blocks already cover.
     - Serious
     - A fail that reads its group's count as 15 belongs to at least the
       sixteenth failing block, so the group is marked must-spare during the
       stream. This is sound whatever is flagged later. One mark more than
       the spares of the repair group gives MUST_FAIL, and the must-repair
       pass applies no other threshold (Specification, section 4.4).
     - Run ``review`` (dr2_a, and dr2_b on every plane). Run ``budgets``
       (mark_overflow). Model tests of both cases and of a mark over the
       budget, and 400 random small cases against the exhaustive solver.
   * - DR-3
     - The list overflowed on common repairable planes. Five column groups
       failing in all 128 blocks list 640 fails. The 513th arrives in block
       102, and the plane was reported as overflow although five spares
       repair it.
     - Serious
     - Fails of a marked group are not listed, so a fully failing column
       costs at most 15 list entries. Overflow needs a 513th list word, and
       the patterns that still overflow are listed (Specification, section
       4.6). The earlier statement that 36 full columns overflow is
       superseded by R2-1, and 36 full columns are now repaired.
     - Run ``list`` (cols5, cols32, cols36, list512, list513). Model tests of
       5, 32 and 36 full columns and of 512 and 513 single-fail words. The
       540-single-word pattern is not covered yet.
   * - DR-4
     - A backtrack over several levels took more than four cycles. With d1
       on its first branch under d2 on its second, popping d2, then d1, then
       reading and decoding the list took five cycles. Each further exhausted
       level added one, about 54 cycles for 51 levels.
     - Serious
     - Each slot carries the level that filled it, and each level an open
       bit. A priority pick finds the deepest open level and frees all slots
       of that level or deeper in one cycle. The stack keeps the block of
       each decision and the index of the entry after it, and the restart
       address reaches the SRAM in the pop cycle (Specification, sections
       5.3 and 5.4).
     - An assertion in the solver and the solver unit testbench check the
       bound after each backtrack. Run ``review`` (unwind, 16 levels in one
       pop and 19 nodes, on every plane). Model test of the unwind case.
   * - DR-5
     - Three lanes halved the throughput and dropped two SRAMs. With three
       full lanes, plane 3 needed a second stream, 73,728 cycles for a
       region, and the block had six SRAMs instead of eight. A cycle figure
       counted for each pass hid this.
     - Serious
     - LANES counts solvers only. The four front ends and eight SRAMs are
       always built, and with three solvers plane 3 waits for solver 0. The
       cycle figure counts a full four-plane region. LANES = 3 is now the
       default (Specification, section 3.2).
     - The testbench (three solvers), whose run ``workload`` gives
       ``FIGURE region_cycles 36864`` (commit ``1b1f1b4``). tests/lanes4
       (four solvers) and tests/lanes3.
   * - DR-6
     - The spine could not hold the logic. With the first outline (2,250 x
       1,500 um), the spine had 0.61 of the 1.10 mm² of free area, and the
       rest lay in strips 30 to 70 um wide. With everything but the count
       units in the spine, its density was 72% after global placement and
       about 80% after taps, clock tree and repair, above the 74% at which
       routing on met1 to met4 fails.
     - Serious
     - Each plane's whole front end is fenced into the channels of its SRAM
       pair, except the list SRAM's capture registers at the spine side.
       After global placement each cell joins the fence that it stands in.
       The outline is derived from the placed area, and the spine is limited
       to 60% at placement. Soft blockages keep the channel mouths open
       (Specification, sections 8.1 and 8.3).
     - The floorplan check at every placement, in CI, and the routing runs.
       Spine 53.7% at placement in the frozen outline (commit ``8d6371b``).
       The committed fences route with the narrow slot read port (runs
       ``route5`` and ``clean-4cedb55``, router DRC 0).
   * - DR-7
     - Turned SRAMs could not reach the grid. Their supply pins are met4
       strips, which run east-west when turned, parallel to met5, and their
       met4 obstruction covers the rest of the macro. With the stock met5
       pitch of 27.2 um, strips of opposite nets 3.4 um apart never both lie
       under straps, so each SRAM had an unconnected supply.
     - Serious
     - Each pair of SRAM supply strips gets a pair of met5 straps laid on
       it. They belong to the core grid, because the grid generator deletes
       macro-grid straps that touch only the SRAM's own pins, and they run
       the full width of the block to the edge pins. The regular met5 straps
       are cut clear of them (Specification, section 8.5).
     - Floorplan check script, which counts the vias at both ends of every
       strip and found 4 of 4 strips reached on every SRAM (run
       ``outline3``). The grid checks of the sign-off command passed and the
       IR drop read 0.55% in the frozen outline (run ``clean-4cedb55``).
   * - DR-8
     - The clock budget left out the clock gates. An sdlclkp_4 takes 0.65 to
       0.96 ns at ss. With the solver's gate below a lane gate, the solver's
       flops were reached after about 3.7 ns, or 3.9 ns with OCV, against the
       3.5 ns cap.
     - Serious
     - No clock gate is placed below another. The budget is 1.1 ns for the
       trunk, 0.4 ns for a branch, 0.8 ns for a gate and 0.8 ns for the
       leaves (Specification, section 9).
     - The insertion-delay check (``make check-clock``) on each routed
       layout, in ``make signoff``. The designed trunk is built (run
       ``clean-4cedb55``: 3.377 ns at most at ss, skew 0.356 ns); no clock
       gate is below another.
   * - DR-9
     - The compare fan-out of the solver was given as about 540 bits. With
       22-bit entries it is about 580 bits when all spare slots are compared
       and about 200 when only the slots of the entry's repair group are.
     - Minor
     - Restated. With the list word of the Specification, section 4.5
       (7-bit relative block, 8-bit column), the solver compares 137 bits,
       32 against the spare slots of the entry's repair group and 105 against
       the retire slots (Specification, section 5.3).
     - Setup slack of the sign-off command at ss, +1.321 ns on run
       ``clean-4cedb55``.
   * - DR-10
     - Two figures were called utilization. The sign-off command's figure
       counts the SRAMs (82.6% at the first outline).
     - Minor
     - The target is the project's own figure, standard cells over the core
       area less the SRAMs (Specification, section 8.1). CI and the run
       records use that figure.
     - Floorplan check script, which prints the figure (42.13% in run
       ``freeze-581-base``).
   * - DR-11
     - The stacked SRAM rows left 3.8 um of core height for snapping the
       SRAMs to the grid.
     - Minor
     - The channel widths are minimums after snapping, and the outline is
       derived from the placed area and again at freeze. Its core is
       1,550.40 um high against the 1,486.2 um that the rows need, and the
       rows slide to meet the SRAM top-edge rule (Specification, sections
       8.1 and 8.2).
     - Floorplan check script (SRAM positions, orientations and top edges),
       passing in the frozen outline (commit ``8d6371b``). The SRAM
       placement prints the channel widths that it obtains.
   * - DR-12
     - A list of exactly 512 entries was reported as overflow.
     - Minor
     - Overflow needs a 513th list word (Specification, section 4.6).
     - Run ``list`` (list512, list513). Front-end unit testbench. Model
       tests.
   * - R2-1
     - Four column groups in each of the nine repair groups failing in all
       128 blocks (36 columns, exactly the 36 spares) need 36 list entries in
       each of the first 15 blocks, 540 in all. The plane overflowed the
       512-entry list although it can be repaired.
     - Serious
     - Two fails of one block and repair group share a list word
       (Specification, section 4.5), so the pattern needs 270 words. The list
       holds 512 words, up to 1,024 fails, and the patterns that still
       overflow are listed (Specification, section 4.6).
     - Run ``list`` (cols36, 270 list words). Model tests.
   * - R2-2
     - An asynchronous reset of one domain alone could change the held data
       of a crossing while the other domain captured it. For example,
       ``presetn`` asserted just before clk captures the configuration made a
       region of 100 blocks start as 36 blocks.
     - Serious
     - No data register of a crossing has a reset. Holding registers are
       loaded only when no transfer is open. The minimum reset length covers
       an open transfer (Specification, sections 2.3 and 7).
     - Run ``rst_both``, with the reset swept over every cycle of a
       configuration transfer. Runs ``rst_apb`` and ``rst_core``.
   * - R2-3
     - Branch order and node counting were undefined, so one plane could be
       repaired or aborted. One group failing in ten blocks with a node limit
       of 5 is repaired with one spare in one node when the first branch
       spares, and aborted when it retires.
     - Serious
     - The first branch spares the column and the second retires the block.
       Every branch taken counts one node, forced ones included. The solver
       aborts when another node would exceed the limit (Specification,
       section 5.2).
     - Run ``nodes`` (case3, nodes_k, nodes_k1). Model tests of the search
       order, the node count and the limits *K*, *K* - 1 and 0.

Edge channels of the count SRAMs
================================

The floorplan change that keeps logic out of the edge channels, with the
lane gates moved to the crossings of the channels (section 8 of the
Specification), was reviewed once more, case by case, on the trial layouts
of the drop's routing record, by measurement on those layouts. The findings
are listed below with what settles each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - With the edge channels empty of rows, nothing could stand beside the
       count SRAMs' port-1 data pins, which face the die edge. The read data
       drove wires of 270 to 500 um round the SRAM, up to 70.52 fF against
       the pins' 27.56 fF limit (122 pins over in the drop, 117 in the base),
       and the base had 38 pins over the slew limit.
     - Serious
     - A soft blockage in place of the hard one, with the rows kept: logic
       stays out, and repair buffers the read data at the pins.
     - Runs ``soft1``, ``pad1`` and ``pad2`` (sign-off's electrical check
       passed).
   * - FP-2
     - The port-1 read, which has half a cycle, became the worst setup path
       of the design (+0.178 ns in the drop, +0.260 ns in the base at ss).
     - Serious
     - As FP-1. The buffered read data arrives early again.
     - Run ``soft1``: worst setup +1.191 ns on a solver path, no SRAM read
       among the five worst paths of clk. Runs ``pad1`` and ``pad2``: worst
       setup +1.562 and +1.767 ns.
   * - FP-3
     - The port-1 address and chip select now run round the SRAM (up to
       903 um). One antenna violation on an address net was left by the
       repair at global routing.
     - Minor
     - None needed. Setup slack on these nets stays above 7.9 ns and slew
       under the SDC's 1.0 ns. Antenna repair after detailed routing
       cleared the violation in every trial.
     - Sign-off antenna check.
   * - FP-4
     - Longer detours gave the base slew misses off the SRAM pins too: the
       ``scan_en`` tree (a 2,309 um net) and a net to a count SRAM address
       pin (run ``gate2``).
     - Moderate
     - As FP-1: with rows in the edge channels, the repair has room for
       buffers there again.
     - Sign-off electrical check of the base (run ``pad2``).
   * - FP-5
     - The utilization kept the blocked area in its denominator, so the
       drop read 44.57% against its 46% target while its logic filled 48.0%
       of the area left open to it.
     - Minor
     - The floorplan check gives the density over the area open to logic
       beside the utilization. The target keeps the Specification's
       measure.
     - Floorplan check (figure "open to logic").
   * - FP-6
     - All lane logic now stands in the column channels (47 to 52% dense,
       against 38 to 40% before), and the tightest gcell of global routing
       stays at the east column channel's mouth (142 to 149%).
     - Moderate
     - The column channels took 20 um of each edge channel (100 um wide),
       after the base's global routing stopped once in a clean run (run
       record of the drop's routing). Every routed trial had no
       detailed-route violation.
     - Router's check and the sign-off routing check.
   * - FP-7
     - Lane gates at the crossings lengthen the lane trees (7.5% more wire
       in the drop) and crowd the column channels somewhat more (overflow
       at the mouths 1,188 to 1,293 west and 1,256 to 1,451 east). Without
       the move, the drop's latest register came 1 ps under the 3.5 ns cap.
     - Moderate
     - The lane gates moved on into the column channels, at the height of
       their registers' centroid, so only the branch wire passes the mouth.
       The leaves under each gate are measured by the clock check.
     - ``make check-clock`` at every corner (runs ``pad1`` and ``pad2``:
       3.242 and 3.089 ns at ss).
   * - FP-8
     - Rows, taps, grid, pins and outline were checked for the change.
       Removing the rows had taken 986 of 16,800 taps and the met1 rails there;
       the pins, pin order and outline were unchanged.
     - None
     - Rows kept (FP-1), so the taps and rails return.
     - Floorplan check. Sign-off frozen check of the drop.
   * - FP-9
     - Scan chains were checked for the change: the chains keep their
       lengths, and their stitched length rose by 3%.
     - None
     - None needed.
     - Scan shift of the routed netlist.

Spare cells and the metal-only change
=====================================

The spare cells and the metal-only change of revision eco1 (Specification,
sections 8.5 and 12.4) were reviewed once, with the plan, the flow and the
built design as input, in ordinary operation, at limits and mode changes,
and against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Clusters inserted at floorplan time pass through the scan swap, which
       turns each spare dfrtp into an unfixed sdfrtp on ``scan_en``, and the
       stitch then chains it. A chain through a flop whose clock is tied low
       stops shifting.
     - Serious
     - Clusters are inserted after the swap and before global placement,
       and the swap and stitch skip ``spare_*``.
     - Scan shift of the routed netlist of every revision. Floorplan check
       (spare flops in chains: 0), seen failing on a spare flop joined to a
       scan net and on one swapped for a scan flop
       (``make check-floorplan-damaged``).
   * - ECO-2
     - The route stage mends antennas with diodes, and slew with buffers
       and repeaters. In a metal-only change each new cell would fail
       ``base_layers`` and cells_added, and without them a miss would have
       no remedy. The router's antenna cure inserted 4 diodes in the first
       eco1 trial.
     - Serious
     - The eco1 stage runs no step that adds cells (the router with
       ``-skip_antennas``), each cluster holds a buf_4 and a diode_2, and
       the stage checks antennas by OpenROAD's model and slew and load on
       the result. Its misses (slew up to 1.87 ns on weak nets that fed
       long new branches) were mended by nearer spares, a spare buf_4 in two
       nets and a read load made again from strong nets.
     - eco1's sign-off: frozen, antenna and electrical checks. The stage's
       own check (``make REV=eco1 route``).
   * - ECO-3
     - Fill lies on met1 to met5, and an incremental route may take met4
       near the north end; new met4 wires then meet old met4 fill, and
       freezing met5 alone leaves met4 and via3 unchecked. Rerouting a
       touched net that had met4 wires also drops them (two nets lost their
       met4 in the second trial).
     - Serious
     - Fill is removed on met1 to met3 and made again there alone, the
       touched nets route on met1 to met3 only, and a net that only gains
       pins keeps its wires and is joined by a tap routed to its nearest
       segment. ``[frozen] layers`` holds met4 and met5.
     - eco1's frozen check (met4 and met5 unchanged).
   * - ECO-4
     - Layouts differ with the thread count, so a start rebuilt with other
       threads would not be the database that the patch was written for.
     - Serious
     - eco/eco1/start.txt records the start's DEF checksum and the thread
       count; the stage builds the start with that count and stops on any
       other checksum.
     - The stage's stop, seen once on a start built with another
       placement seed (run ``eco4-seed``). A start built with four threads
       came out with the recorded checksum (run ``eco4-threads``), so the
       thread count did not move this layout, but it stays recorded.
   * - ECO-5
     - The south margin holds logic, and a margin cell near x = 100 um lay
       about 430 um from the nearest listed region. The edge channels hold
       the count SRAMs' port buffers.
     - Serious
     - Clusters in every region with logic, margins, both halves of the
       channel between the rows and the edge channels included, their
       number following from the 150 um rule.
     - Floorplan check (largest distance to a cluster), seen failing on a
       layout with one cluster removed.
   * - ECO-6
     - nets_rerouted cannot read 0: eco1 reroutes nets of logic cells.
     - Minor
     - Recorded, not bounded.
     - eco1's sign-off figures.
   * - ECO-7
     - Fixed clusters are never legalized, so a tie cell could abut a cell
       that breaks npc.2 beside it.
     - Minor
     - Each cluster keeps a free site on both sides of each tie cell.
     - Floorplan check (tie cell free sites), seen failing on an abutted
       tie. Sign-off DRC.
   * - ECO-8
     - The base sat at 42.75% against the floorplan check's 43.0% bound,
       and the clusters add about 0.85 points.
     - Minor
     - The bounds are judged without spares, and both figures are given.
     - Floorplan check (utilization with and without spares).
   * - ECO-9
     - A cluster's cells spread up to 14 um from its centre, and four
       clusters reached into the crossings of the channels.
     - Minor
     - The crossings are taken for the cells and widened by a cluster's
       extent for the centres.
     - Floorplan check (spares clear of crossings), seen failing on a
       cluster moved into a crossing.

Power recovery in revision b0
=============================

The plan of revision b0, which gates the SRAM clocks (b0's Specification,
sections 12.6 to 12.9), was reviewed once, with the plan, the released
layouts and their sign-off reports as input, in ordinary operation, at
limits and mode changes, and against the budgets, and its power targets
were computed again from the sign-off power of eco1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PWR-1
     - The list SRAM's port 0 gate took the select as its enable. Under a
       solver the select is the read enable of a backtrack, the end of the
       solver loop, whose cone holds eco1's worst paths at 10.0 ns
       (+0.365 ns). The gate's latch at the gate's clock pin costs the
       gate's delay (about 0.33 ns) and more setup than csb0, so three
       solvers with solver 0 on plane 3 at ss would miss setup by about
       0.06 to 0.22 ns.
     - Serious
     - The gate takes a registered superset, the list write enable or the
       SEARCH state of the owning solver, and csb0 stays the exact select.
       The enable's budget is the gate's delay plus its setup.
     - b0's sign-off setup at 10.0 ns, and the slack at each gate's enable
       in the run record (``make sram-enable-slack``).
   * - PWR-2
     - The gating check was planned as a testbench assertion, but the
       bench reaches no internal net, and an enable stuck at 1 changes no
       port.
     - Serious
     - Assertions in ``sram_512x32``, outside test mode: the gate's enable
       is high in every selected cycle, and a gate with the exact select
       passes no edge without it.
     - ``make b0-mutants``: the assertion fails with a count port's enable
       stuck at 1 and with an enable stuck at 0, and every mutant of the
       changed lines is caught or shown equivalent.
   * - PWR-3
     - "Beside the macro's clock pin" and "at the SRAM taps" disagreed.
       The taps stand at the channel crossings, up to about 0.9 mm from a
       count SRAM's port 1 pin, and the clock hook moves a gate with loads
       outside the spine as a lane gate.
     - Minor
     - A gate that alone drives an SRAM clock pin stands beside that pin,
       is a sink of the SRAM tap, and is held there once legalized. The
       lane gates' rule does not move it.
     - The clock hook's report of the gates' places, and the clock check
       of b0 (insertion delay and skew at every corner).
   * - PWR-4
     - Port 1 of a list SRAM has no gate, so "no clock edge" there means a
       clock pin tied low, which also stays still in test mode.
     - Minor
     - The pin is tied low in every mode and its select tied off. The
       clock check leaves out clock pins tied low by a tie cell.
     - The clock check (4 pins tied low), sign-off's structure and clocks
       checks.
   * - PWR-5
     - eco1's bench checks the ID value, so the series must change the
       expected ID. It is the only expected value that changes.
     - Minor
     - The series changes the expected ID in the top-level testbench and
       the smoke test, and nothing else of a testbench's expectations.
     - ``make b0-compare``: every run of eco1 and b0 matches cycle for
       cycle, the ID reads aside.

Register clock gating in revision c0
====================================

The plan of revision c0, which gates the clock of register banks by
synthesis (c0's Specification, sections 12.10 to 12.13), was reviewed once,
with the plan, b0's layout and sign-off reports as input, in ordinary
operation, at limits and mode changes, and against the budgets; the clock
budget and the power goals were computed again.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GATE-1
     - Only two named classes kept their load multiplexers. A path keeps its
       slack at 12.0 ns less 2.0 ns at 10.0 ns, so an endpoint with 2.0 to
       2.9 ns at 12.0 ns has 0.0 to 0.9 ns at 10.0 ns, and a gate takes 0.6
       to 0.9 ns from its enable: such a bank misses setup at ss, seen only
       after a full layout.
     - Serious
     - Banks are chosen by slack: every bank with an endpoint under 1.0 ns
       at ss in b0's 100 MHz sign-off keeps its multiplexer (37 banks, 367
       bits, ``flow/gating/kept_banks.txt``).
     - Sign-off's setup and gating checks of c0 at 10.0 ns at both corners,
       and the kept banks and the enable paths in the run record.
   * - GATE-2
     - c0's flow lacked b0's layout fixes: without the met1-only pin access
       the router merges mcon on sdfstp_1's SET_B again (ct.1_b), and the
       SRAM gates lose their places at the pins.
     - Serious
     - c0's flow is b0's flow with the register gates: the run-time cell
       LEF, the merged-mcon check and the SRAM gates at their pins.
     - The route stage's merged-mcon check (0 found), KLayout's DRC in
       sign-off, and the clock check's distance of each SRAM gate to its
       pin on c0.
   * - GATE-3
     - A bank gate added as a further level cost about 0.35 ns, taking the
       farthest front-end registers to about 3.33 ns, under 0.2 ns from the
       cap.
     - Serious
     - A bank gate takes the place of the last leaf level, among its
       registers; the tree aims at 3.3 ns. On the layout, the bank gates
       are copied to their registers' groups and hang on leaves of their
       own (section 9 of c0's Specification).
     - The clock check at every corner and mode on c0, and each level's
       delay in the run record. The aim of 3.3 ns is missed (3.44 ns at
       ss); the cap holds.
   * - GATE-4
     - The inferred gates have no counterpart in the RTL, so the
       equivalence check must model the latch with ``scan_en`` at 0.
     - Minor
     - Sign-off's equivalence check runs on the first synthesized netlist
       before any layout.
     - Run ``c0-equiv-first`` (6 of 6 items passed).
   * - GATE-5
     - The capture registers of ``cfg_sync`` and ``status_sync`` qualify
       their crossings by their multiplexers; the solvers are stopped by
       their own gates.
     - Minor
     - Neither gets an inferred gate (``flow/gating/ungated_units.txt``).
     - The gate check of the netlists (units behind the inferred gates).
   * - GATE-6
     - The clock hook's lane-gate rule took every clock gate on ``clk``
       for a lane gate.
     - Minor
     - The rule finds the lane gates by the wrapper's cell name.
     - The clock hook's report and the clock check of c0.
   * - GATE-7
     - Spare flops are inserted after synthesis; a later metal-only change
       that adds a register to a gated bank needs that bank's clock.
     - Minor
     - No exclusion is needed; such a change takes the bank's gated clock.
     - None needed.
   * - GATE-8
     - The plan dropped the utilization without a word.
     - Minor
     - Utilization is reported beside b0's, and the floorplan check keeps
       b0's bounds.
     - The floorplan check of c0 and the run record.
   * - GATE-9
     - "None of the kit's scan flops has an enable" was wrong (sedfxtp has
       one, without reset).
     - Minor
     - The plan speaks of the flops that the design uses.
     - None needed.

Register clock gating in revision c0, second round
==================================================

The plan for c0's second round of power recovery (c0's Specification,
sections 12.10 to 12.14) was reviewed once against the first round's layout
(run ``c0-record1``), its sign-off power and its clock tree: gates above the
leaves in the RTL, register banks kept together at placement, the proof of
the new gates, and the tree stage's start.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - REGATE-1
     - The clock hook gives every instance of the clock gate cell a local
       driver of its own on the branch and copies a gate that feeds bank
       gates once more, so sub-unit gates would take a branch from 4 gate
       drivers to 16. c0's latest register arrived at 3.439 ns at ss, 0.061
       ns under the cap, and the balance pads every leaf to the latest.
     - Serious
     - A sub-unit gate hangs on its lane gate's local driver and stands
       beside the lane gate; its own leaf is padded ahead of the gate, and
       the shared driver by the later of its leaves.
     - The clock check at the tree stage and after routing at every corner
       and mode, with each level's delay (run record, section 4).
   * - REGATE-2
     - A gate above the leaves saves at best about the gap, and the first
       round's estimate left out what the layout adds (0.71 mW estimated
       for the bank gates, 3.55 mW measured).
     - Serious
     - Each sub-unit's load cycles are counted from a cycle trace of the
       workload, its clock below the lane gates is split from sign-off's
       power, and the estimate counts every added gate, copy and pad. The
       gate of the must-repair pass is combined with banks kept together.
     - ``make subunit-activity`` and ``make subunit-power``; the estimate
       beside sign-off's figure in the run record.
   * - REGATE-3
     - Every front-end cell belongs to its plane's exclusive fence group, so
       a bank cannot have a group or region of its own.
     - Serious
     - A weight on each bank's gated clock net at global placement keeps
       the bank together inside its fence, shown first on two banks, in
       c0's settings alone.
     - The banks' half-perimeters and the gates after copying at
       placement; the released DEFs compared byte for byte.
   * - REGATE-4
     - A formal check with the kit's latch model and free inputs could not
       run, and bounded runs would not reach the cases where enables
       differ. An enable stuck at 1 passes every function check.
     - Serious
     - A register-correspondence induction of b0's and c0's front end,
       with the SRAM read data shared, the input stage's spacing assumed
       and each gate as a load enable; a property per new gate; a count of
       each new gate's shut cycles on the workload.
     - ``make c0-proof``, the gate's assertion seen failing on an enable
       narrowed by one cycle, and the shut-cycle count beside the measured
       share.
   * - REGATE-5
     - The codeword-span delay line was missing from the measured
       sub-units.
     - Minor
     - It is measured. It changes state in 96% of the workload's cycles,
       so it stays on the lane gate.
     - ``make subunit-activity``.
   * - REGATE-6
     - A sub-unit gate's enable is checked at the gate, 1.0 to 1.8 ns
       earlier than a register path's capture.
     - Minor
     - The enable is an OR of register outputs, and its setup and hold are
       reported as a class of their own at both grades.
     - ``make REV=c0 gate-enable-slack``.
   * - REGATE-7
     - The tree stage's new start and an RTL attempt would have landed in
       one run.
     - Minor
     - c0-record1's RTL is laid out first with the new start alone.
     - Run ``c0-base`` in the run record.
   * - REGATE-8
     - The spare-cell rule named bank gates only.
     - Minor
     - A register added later to a sub-unit takes the lane gate's clock
       unless the sub-unit gate's enable covers its loads.
     - The Integration Notes, metal-only changes.

Metal-only change on c0: revision c1
====================================

The plan of revision c1 (c1's Specification, section 12.15, and the
Integration Notes on metal-only changes) was reviewed once against c0's
routed layout of release 1.5 (run ``c0-record2``), its clock hooks, its scan
flow, its spare clusters and its result unit: the flag registers on spare
flops, their clock, reset and scan, the header bit and the long nets to the
spine.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1-1
     - A flag hung on a lane-gate copy's output is clocked about 1 ns
       before every other register: the copies take their clock at 1.55 to
       1.83 ns at ss and switch 0.32 to 0.51 ns later, while the registers
       are reached at 2.915 to 3.330 ns. The skew would pass 0.9 ns against
       the 0.6 ns cap, and no metal-only repair moves the arrival back. A
       bank gate's input net (2.68 ns median) is no better.
     - Serious
     - Each flag takes a register-level leaf of its lane gate, whose
       arrival lies inside the registers' spread: the leaf of the span
       filter's decision register, or for plane 1 the leaf that holds the
       flag's cluster.
     - The clock check with the new sinks at every corner and mode, and
       hold at ff into and out of the flags (run record "Revision c1:
       Metal-Only Change on c0", sections 4 and 5).
   * - C1-2
     - The scan swap's full-scan check and the chain trace skip the spare
       cells, and the spare flops are plain flops. Four live registers off
       the chains could be neither loaded nor unloaded, and in capture they
       would feed header bit 27 with a value that no pattern sets.
     - Serious
     - Each new flop is made a scan cell in metal (its cluster's mux2 ahead
       of D on ``scan_en``) and spliced into a clk chain behind the filter
       register. The chain trace, the scan shift, the floorplan check's
       spare rule and the full-scan rule count a used spare as a scan cell
       and keep every other spare off the chains.
     - The scan shift of the routed netlist through all eight chains, the
       traced chains against c0's, and shift timing at ff (run record,
       sections 5 and 6).
   * - C1-3
     - The flag is set at a span's decision, but once a stream error is
       set the filter lets the held beats leave unchanged, so a STREAM_ERROR
       map could claim a drop that did not happen.
     - Serious
     - Bit 27 is 0 in a STREAM_ERROR map: the header gates the flag with
       the input stage's stream error, which holds until the next region
       start, as bit 26 does with the error kind.
     - The stream-error cases of the model and the bench with the error
       inside a span that had dropped fails (c1's Specification, section
       12.15).
   * - C1-4
     - c0's routed tree already misses the 3.3 ns insertion aim (3.330 ns),
       and a metal-only change cannot lower it.
     - Minor
     - c1 reports its insertion delay against c0's and the aim; the 3.5 ns
       cap binds.
     - The clock check (run record, section 4).
   * - C1-5
     - A spare flop's reset pin is tied in its cluster, so a new register
       would stay unknown until its first load.
     - Minor
     - The patch joins each flag's reset pin to the net that resets its
       filter's registers. No header register is rebuilt: the result unit
       holds its bit 27 registers already.
     - The four-state checks of the RTL and the routed netlist (run record,
       section 6).

Derivative with four solvers: revision d0
=========================================

The plan of revision d0 (d0's Specification, section 12.16, and the
Integration Notes on revision d0) was reviewed once, in ordinary operation,
at limits and mode changes and against the budgets, across its joins with
the released testbench, the sign-off settings, the floorplan scripts and the
clock hooks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D0-1
     - design.json already lists the twelve bench runs that sign-off
       allows, so a thirteenth run for the throughput case fails the design
       check. As an extra bench it would count neither at a release nor on
       the netlists, so ``bench_region_result_cycles`` would never be read
       and a bound on it could not be judged.
     - Serious
     - The ``solve_load`` case runs at the end of the ``nodes`` run, after
       its existing cases and unrotated, and prints
       ``FIGURE region_result_cycles``. Sign-off reads the figure from the
       first run that prints it. The ``workload`` run, which gives the power
       activity, is not touched.
     - Sign-off's bench check on every revision with the figure recorded,
       and the bound in d0's limits at its freeze (run record "Revision d0:
       Trial and First Full Pass", section 2).
   * - D0-2
     - At 46% the spine reads about 61% against its 60% budget, and its
       north half about 64%. The margins over the SRAM groups cannot take
       spine logic, because each plane's exclusive fence runs from the core
       edge to the spine and already holds front-end logic at 40 to 47%.
     - Serious
     - The spine's budget, read for the whole spine and each half, is a
       second rule of d0's outline: the smallest 3:2 outline in which it
       holds. The fences stay as they are.
     - The trial's placement with the spine's density by half, and the
       outline derivation (run record, section 3).
   * - D0-3
     - A cycle-by-cycle compare of d0 with c1 fails on runs of several
       regions and on resets. In ``stalls`` an earlier map 3 ends a region
       sooner and moves every later START and beat, and in ``rst_both`` a
       reset between c1's map 2 and map 3 cuts the two result streams at
       different word counts.
     - Serious
     - The compare is made per completed region: the result words in order
       and the register reads at its end, ID aside. In a region cut by a
       reset, d0's words up to the reset begin with c1's.
     - ``make d0-compare`` on the RTL, the synthesized netlist and the
       routed netlist (run record, section 2).
   * - D0-4
     - The block's shared sign-off settings feed the grid at c0's met5
       strap ends (x = 0.80 and 2,369.68 um). Included files cannot
       override each other, so a d0 configuration that included them would
       feed the grid inside its east edge, where no strap lies.
     - Minor
     - d0's two configurations share a settings file of their own, whose
       supply points scripts/supply_sources.py writes from d0's routed DEF.
     - Sign-off's grid and IR checks of d0.
   * - D0-5
     - A first draft of d0's limits doubled a new estimate (96,000 cells),
       although sign-off's size check already allows 1.5 times the planned
       count and the requirements' 37,000 cells were planned with four
       solvers.
     - Minor
     - d0 keeps the base's ceiling of 74,000 cells.
     - Sign-off's size check.
