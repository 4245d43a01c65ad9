==========================================
Ijolite-RA Repair Analyzer: Specification
==========================================

.. sectnum::

Overview
========

Function
--------

The repair analyzer (``repair_analyzer``) is one flat block of the
fail-processing ASIC of a NAND flash tester, built in sky130hd for 83.3 MHz,
with a faster speed grade at 100 MHz in the same outline (section 14).
It receives the fail data of the four planes of a die as a block-by-block
stream, with the planes interleaved in strict rotation, and returns one repair
map for each plane before the next die is loaded. A map spares column groups,
up to four in each of nine repair groups, and retires up to 15 blocks. A plane
that cannot be repaired within these budgets, or whose search exceeds a
programmed node limit, is reported as such.

The block contains about 41,000 logic cells with its default of three
solvers, and eight 512x32 SRAMs. Its ports, registers and result words are
specified in the Interface document. This document describes how the block is
built and how it is implemented.

Data flow
---------

The input stage checks the order of the fail stream and passes each beat to
the front end of its plane. A front end contains four units in the order of
the data flow:

* The compressor counts the failing groups of each repair group in the
  current block, and flags a block that must be retired.
* The count unit keeps a 4-bit failing-block count for each column group in
  the count SRAM, marks the groups that must be spared, and keeps the block
  table.
* The list writer writes the remaining sparse fails to the list SRAM.
* The must-repair pass collects the marked groups and the flagged blocks once
  the plane's stream has ended.

A branch-and-bound solver then covers the plane's list with spares and
retired blocks. Three solvers serve the four planes by default (section 3.2).
The result unit streams the four maps in plane order. An APB register file in
the pclk domain holds the region, the budgets, the node limit and the status,
and two handshake crossings connect it to the core.

Sizes and numbering
-------------------

A page has 2,304 column groups, numbered 0 to 2303, and is sent as 72 words of
32 fail flags. Word *w* (0 to 71) carries groups 32\ *w* to 32\ *w* + 31, and
bit *k* of the word is group 32\ *w* + *k*. A repair group (RG) is 256
consecutive column groups, or eight consecutive words. RG *r* (0 to 8) holds
groups 256\ *r* to 256\ *r* + 255 in words 8\ *r* to 8\ *r* + 7. The column of a
group in its RG is the group number modulo 256, an 8-bit value.

A plane has 1,024 blocks, and block numbers wrap modulo 1024. A region is
BLOCK_COUNT consecutive blocks (1 to 128) of each plane, starting at block
BLOCK_FIRST (0 to 1023). Internally, a block is identified by its
relative number *rel* = (block - BLOCK_FIRST) mod 1024, a 7-bit value from 0 to
BLOCK_COUNT - 1. A full region is 128 x 72 x 4 = 36,864 beats.

Note that a 1 KB codeword span of the NAND device covers four aligned words
(128 groups), so a span never straddles a repair group. Spans matter only to
the ECC-tolerance revision (section 12).

Clocks, resets and modes
========================

Clocks
------

The block has two clocks, which are asynchronous to each other. The following
table gives their periods in each mode. ``clk`` has 12.0 ns at the 83.3 MHz
grade and 10.0 ns at the 100 MHz grade; nothing else differs between the
grades.

=========  ==========================  ===================  ==========
Clock      Drives                      Functional mode      Shift mode
=========  ==========================  ===================  ==========
``clk``    all units but the           12.0 ns (83.3 MHz),  40.0 ns
           register file               10.0 ns (100 MHz)
``pclk``   register file, pclk side    20.0 ns (50 MHz)     40.0 ns
           of the crossings
=========  ==========================  ===================  ==========

Every clock has a setup uncertainty of 0.36 ns and a hold uncertainty of
0.05 ns, in both modes and at both corners. The slow corner is
ss_100C_1v60 and the fast corner ff_n40C_1v95. Timing is signed off with 5%
on-chip variation, and with 10% on the SRAMs because their only Liberty view
is typical. Figures that rest on that view are estimates.

Each front end and each solver has one clock gate, an
sky130_fd_sc_hd__sdlclkp cell behind the ``clock_gate`` wrapper. No clock gate
is placed below another.

Modes
-----

The block has two modes, ``func`` and ``shift``, each with its own
constraints. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``,
both are 1 and the block has full scan in eight chains. Chains 0 to 6 hold the
clk domain and chain 7 the pclk domain, so no chain crosses a clock domain.
Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the clock
of its domain at 40.0 ns (25 MHz). ``test_mode`` drives the reset bypass and
the test enable (SCE) of the clock gates, so the gated clocks run while
shifting.

The scan chains are inserted after the floorplan. In the RTL, ``scan_out`` is
tied low and ``scan_in`` and ``scan_en`` are unused.

Resets
------

``rst_n`` resets the clk domain and ``presetn`` the pclk domain. Each is
asserted asynchronously and released through a two-flop reset synchronizer
(``reset_sync``) of its own domain. The synchronizer output rises at the
second rising edge of its clock after the input rises, so the flops of the
domain leave their reset state at the third edge. In ``test_mode`` the
synchronized resets are held inactive, since the internal reset is the
synchronizer output ORed with ``test_mode``.

The release of the clk-domain reset is a watched path. One synchronizer
(``u_clk_reset_sync``) drives the reset of every clk-domain flop that has
one, all over the die, through a chain of 36 repeater stages at placement.
Its recovery slack was +2.9 ns at placement (run ``outline3``), and it is
checked again after the clock tree and after routing.

Each reset must stay low for at least eight periods of the slower of the two
clocks (160 ns at the nominal clocks), with both clocks running. The length
is set by the two crossings (section 7). When one side of a crossing is
reset, its request or acknowledge falls (the acknowledge of the
configuration crossing once the request is 0), and the other side must see
the change through its two-flop synchronizer and close the open transfer before
the reset side leaves reset. This takes up to three periods of the slower
clock to see the change and one more to answer. For example, a request that
the core had already sampled when ``presetn`` fell is taken up to two clk
edges later, and its acknowledge needs two more pclk edges to reach BUSY.
The minimum covers twice these four periods.

Reset of one domain
-------------------

A reset of the clk domain alone abandons the region in progress. The front
ends, the solvers and the result unit return to idle, and ``fail_ready`` and
``res_valid`` fall at once. The register file keeps its values. The
configuration crossing keeps its acknowledge until the register side has
dropped the request, and then drops it, so BUSY falls and a START that the
core had taken is never taken again. The status crossing delivers the reset
state of the core with its next snapshot. A START that is written while the
core is in reset stays pending in the configuration crossing and is taken
when the core leaves reset.

A reset of the pclk domain alone returns the register file to its reset
values and holds PREADY at 0. The core goes on with the configuration that it
captured at START, and its results stream out. Once the pclk domain leaves
reset, the acknowledge of the configuration crossing is seen again, so BUSY
reads 1 until the region ends.

No data register of a crossing has a reset. An asynchronous reset of one side
therefore cannot change data that the other side is capturing, and the other
side captures either the complete old value or nothing. The port-level
behaviour of each reset case is given in the Interface document, section 6.

Start latency
-------------

A START write completes at the pclk edge that ends its access phase. The
configuration crossing raises its request at that edge, so BUSY reads 1 in
every access that follows the write. The request then passes the two flops
of its synchronizer on clk, the next clk edge copies the configuration and
sets ``region_start`` for one cycle, and the edge after that raises
``fail_ready`` and starts the units. The next table gives the rising clk
edge at which ``fail_ready`` rises, where edge 1 is the first rising clk
edge after the event.

===========================================  =============  ===================================
START written                                BUSY           ``fail_ready`` rises at
===========================================  =============  ===================================
With the core out of reset                   1 from the     Edge 4 after the write
                                             write on
While ``rst_n`` is asserted                  1 from the     Edge 6 after ``rst_n`` is released
                                             write on
After ``rst_n`` is released, before the      1 from the     The later of the two edges above
domain leaves reset                          write on
===========================================  =============  ===================================

At 83.3 MHz the first case takes 36 to 48 ns, about two pclk cycles. A START
written while the core is in reset waits in the crossing with BUSY at 1, and
a second START in that time gets PSLVERR. ``fail_ready`` stays 0 until the
reset synchronizer has released the domain at the second edge after
``rst_n`` rises, and the four edges of the first case follow. The
``rst_core`` run of the testbench ends with both cases, checked to the exact
edge, and the ``start_latency`` run of the extra bench holds them alone.

Units
=====

Unit list
---------

Each plane has a front end made of the units below, listed in the order of
its data flow. The table gives the logic cells of one instance, as planned and
as measured at the first synthesis with three solvers (commit ``7f672b1``).
Buffers and ties are not counted.

=========================  ====================  ======  ========  =========================================
Unit                       Module                Plan    Measured  Function
=========================  ====================  ======  ========  =========================================
Compressor                 ``lane_compressor``      600       333  Counts the failing groups of each RG in
                                                                   the current block and flags a block
                                                                   that must be retired
Count unit                 ``lane_count``         1,300     1,934  Keeps the saturating counts and the block
                                                                   table in the count SRAM, and marks
                                                                   must-spare groups
List writer                ``lane_list``            800       184  Writes the listed fails to the list SRAM,
                                                                   two to a word
Must-repair pass           ``lane_must_repair``     600       425  Collects marks and flagged blocks and
                                                                   sets the verdict before solving
Lane control               ``plane_lane``           400       198  Sequences stream, must-repair pass,
                                                                   solve and result hand-off, and holds
                                                                   the slot read port
SRAM wrappers (two)        ``sram_512x32``                    135  Capture registers at the SRAM data pins
Front end                                         3,700     3,209
=========================  ====================  ======  ========  =========================================

The solvers and the shared units complete the block, as the next table shows.
The solver dispatch was not in the plan, and the small parts at the end of the
table were not counted in it.

=========================  ====================  ======  ========  =========================================
Unit                       Module                Plan    Measured  Function
=========================  ====================  ======  ========  =========================================
Solver                     ``lane_solver``        4,500     8,194  Branch and bound over one plane's list,
                                                                   one entry a cycle
Solver dispatch            ``solver_dispatch``                526  Hands plane 3 to solver 0 when there
                                                                   are three solvers
Input stage                ``fail_input``           400       300  Skid buffer, rotation and order checks,
                                                                   dispatch to the front ends
Result unit                ``result_unit``          800       811  Streams the repair maps in plane order
Register file              ``apb_regs``           1,500       503  Configuration, control and status in the
                                                                   pclk domain
Crossings                  ``cfg_sync``,            700     1,152  Configuration to the clk domain,
                           ``status_sync``                         status to the pclk domain
Synchronizers, clock       ``sync_2ff``,                      104  Wrappers and the top-level glue
gates, top level           ``reset_sync``,
                           ``clock_gate``,
                           ``repair_analyzer``
=========================  ====================  ======  ========  =========================================

With three solvers the four front ends take 12,834 logic cells, the solvers
24,583 and the shared units 3,396, or 40,813 in all. The slot read port of
section 3.3 (commit ``de6315e``) moved the multiplexer of the must-repair
slots from the solver dispatch into each lane control. The dispatch fell from
526 to 66 logic cells, each lane control gained about 380, and the block
counted 42,032 logic cells in all.

A solver is made of four modules, whose flops and logic cells are given
below for one instance (commit ``7f672b1``).

=========================  ========================  ======  ===========
Part                       Module                    Flops   Logic cells
=========================  ========================  ======  ===========
Slots                      ``lane_solver_slots``        754        4,191
Decision stack             ``lane_solver_stack``        930        3,063
List prefetch              ``lane_solver_prefetch``     157          640
Control                    ``lane_solver``               40          300
Solver                                                1,881        8,194
=========================  ========================  ======  ===========

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_512x32``, ``clock_gate`` and ``sync_2ff``, and each reset synchronizer
is a ``reset_sync``. Instance names are ``g_lane[p].u_lane`` for the front
ends (holding ``u_compressor``, ``u_count``, ``u_list``, ``u_must_repair``,
``u_clock_gate``, ``u_count_sram`` and ``u_list_sram``), ``g_solver[s].u_solver``
for the solvers (holding ``u_slots``, ``u_stack``, ``u_prefetch`` and
``u_clock_gate``), and ``u_dispatch``, ``u_input``, ``u_result``, ``u_regs``,
``u_cfg_sync``, ``u_status_sync``, ``u_clk_reset_sync`` and
``u_pclk_reset_sync``.

Number of solvers
-----------------

The parameter LANES sets the number of solvers to 3 (the default) or 4. The
four front ends and their eight SRAMs are always built, so the stream rate
does not depend on LANES. With four solvers, solver *p* serves plane *p*.
With three, solver *s* (0 to 2) serves plane *s*, and plane 3 waits with its
list, marks and block table held. Maps are sent in plane order, so solver 0
is always the first whose own map has been sent. Once the last word of the
map of plane 0 has been accepted, the solver dispatch hands plane 3 to
solver 0, together with the slot read port of front end 3 and the read port
of the plane 3 list SRAM.

The first synthesis counted 48,505 logic cells with four solvers (RTL of
commit ``3fdd7d3``) and 40,813 with three (commit ``7f672b1``), buffers and
ties aside, against the 37,000 of the plan. A solver maps to about 8,200
cells where the plan had 4,500. Most of its 1,881 flops are in the 51 stack
levels and in the 51 slots, each slot with the 6-bit level that filled it.
Synthesis maps every register to a flop that has a scan twin (``dfrtp``,
``dfstp`` or ``dfxtp``), and none of these has an enable, so every register
that loads on a condition gets a load multiplexer. Three solvers come nearest
the plan, and LANES = 3 is therefore the default. The planned size is
corrected to about 41,000 logic cells with three solvers. LANES = 4 remains
supported and has its own test (section 13.4).

Internal interfaces
-------------------

All internal interfaces are in the clk domain. The configuration bundle is
captured at the start of a region and stays valid for the whole region. It
holds ``block_first[9:0]``, ``block_count_m1[6:0]``,
``spare_budget[26:0]`` (RG *r* in bits [3\ *r* + 2:3\ *r*]),
``retire_budget[3:0]`` and ``node_limit[23:0]``.

The input stage drives the front ends with the signals in the table below.

=======================  ==============================================================
Signal                   Meaning
=======================  ==============================================================
``beat_valid``           One-cycle pulse to the front end of the beat's plane
``beat_flags[31:0]``     Fail flags of the beat
``beat_word[6:0]``       Word number
``beat_rel[6:0]``        Relative block
``region_start``         Pulse to all front ends, with the configuration valid
``stream_end``           Pulse after the region's last beat has been accepted and
                         delivered
``stream_error``         Level from the first stream error to the next region start
=======================  ==============================================================

A front end hands its plane to a solver as a job, with the signals in the
table below. The list word and entry counts also go to the status.

=========================  ==========  =====================================================
Signal                     Driven by   Meaning
=========================  ==========  =====================================================
``job_valid``              Front end   Job offered, held until it is taken
``job_ready``              Solver      Solver idle, and the job is taken when both are 1
``job_verdict[3:0]``       Front end   NONE to request a search, or else the final verdict
``job_words[9:0]``         Front end   The list's word count W, 0 to 512, which ends the
                                       solver's walk
``job_slot_index[5:0]``    Solver      Must-repair slot to read, 0 to 35 for spare slot
                                       4\ *r* + *k*, 36 to 50 for retire slot *j*
``job_slot_valid``         Front end   Valid bit of the slot
``job_slot_value[7:0]``    Front end   Column of a spare slot, or the relative block in
                                       bits [6:0] of a retire slot
=========================  ==========  =====================================================

The slot read port registers the index in the front end (6 bits), reads its
mark and retire registers through a multiplexer, and registers the result
(9 bits). Both registers run on the free clock. The slot of an index therefore
reaches the solver two cycles after the index. The mark and retire registers
hold the slots from the job offer until the next region start, and indices 51
to 63 read an empty slot. A solver that takes a job with the verdict NONE
drives the indices 0 to 52 in order, one a cycle, in the 53 cycles after the
hand-off, and loads each slot with its valid bit at level 0 two cycles after
its index. Its search starts in the next cycle. A job with
any other verdict leaves every slot empty, and its result is ready in the
cycle after the hand-off. The port keeps the wires between a front end and
the solvers to 15, where the must-repair slots in parallel would need 444.

The solver reads the list SRAM of its plane through the front end, with
``list_rd_en`` and ``list_rd_addr[8:0]``. The data return as
``list_rd_data[31:0]`` from the capture register at the SRAM pins. An address
sent in cycle *n* is clocked by the SRAM at the next edge, its data arrive
after the falling edge and are captured at the edge after that, so they can
be used in cycle *n* + 2.

The solver presents its result with ``res_done`` (verdict final and slots
held), ``res_verdict[3:0]`` and ``res_nodes[23:0]``. The result unit reads the
slots through ``res_slot_index[5:0]`` (0 to 35 for spare slot 4\ *r* + *k*, 36
to 50 for retire slot *j*), which returns ``res_slot_valid`` and
``res_slot_value[11:0]`` (the group 256\ *r* + column for a spare, the relative
block in bits [6:0] for a retire). The result unit pulses ``res_release`` once
the map has been sent, and the solver returns to idle.

Memories and counting rules
===========================

SRAMs
-----

Each plane has two sky130_sram_2kbyte_1rw1r_32x512_8 macros, a count SRAM and
a list SRAM. Port 0 reads and writes and port 1 only reads. Both ports give
read data after the falling edge of the clock, so the path from the data
outputs to the capture register has half a cycle, and that register is placed
at the macro's pins. The use of the ports is given below.

=====  ================================================  ====================  ==========================
SRAM   Port 0                                            Port 1                Content
=====  ================================================  ====================  ==========================
Count  Count write-back, block-table writes,             Count reads           288 count words,
       must-repair reads                                                       128 block-table words
List   List writes during the stream, solver reads       Unused, inputs        512 list words
       after it                                          inactive
=====  ================================================  ====================  ==========================

The count SRAM is laid out as follows.

===========  =============================================================
Words        Content
===========  =============================================================
0 to 287     Count word *c* holds the 4-bit counts of groups 8\ *c* to 8\ *c* + 7,
             group 8\ *c* + *j* in bits [4\ *j* + 3:4\ *j*]
288 to 415   Block table: word 288 + *rel* holds the entry of block *rel*, bit 0
             set when the block is flagged and the other bits 0
416 to 511   Unused
===========  =============================================================

Beat word *w* touches count words 4\ *w* to 4\ *w* + 3. Count word
4\ *w* + *q* holds the groups of flag bits [8\ *q* + 7:8\ *q*].

Compressor
----------

A front end receives at most one beat every four cycles. For each beat of
word *w* in block *rel*, the compressor works on RG *r* = *w* / 8. It keeps
the number of failing groups already counted in this RG of this block,
cleared when *w* mod 8 is 0, and the flag of the block, cleared when *w* is 0.
A beat is handled by these rules:

* If the block is already flagged, the beat is neither counted nor listed.
* If the counted fails of the RG plus the fails of this beat exceed
  SPARE_BUDGET[*r*], the block is flagged from this beat on, and the beat is
  neither counted nor listed.
* Otherwise the beat is counted, and its fails are added to those of the RG.

A flagged block has more fails in one RG than that RG has spares, so it must
be retired. Because the budgets are at most 4, a counted beat has at most
four failing groups.

Count unit and write slots
--------------------------

Each beat owns four read slots and four write slots of the count SRAM. The
first block of the region (*rel* = 0) writes all four count words of every
beat, with a count of 1 for each failing group of a counted beat and 0
elsewhere, so a flagged beat writes zeros. No count is read in that block, so
no group can be marked there. The counts of a region therefore do not depend
on the SRAM contents that an earlier region or the power-up left.

In every later block, each count word of a counted beat that holds at least
one failing group is read on port 1. Each failing group's count *c* is
replaced by min(*c* + 1, 15), and the word is written back on port 0. Words
without a failing group, and the words of a flagged beat, are neither read
nor written.

The block-table entry of a block is written in a free port-0 write slot after
the block's last beat. The first block fills all write slots, so its entry
is written during the second block. The entry of the last block is written
after the stream, and the must-repair pass does not start before it has been
written.

Must-spare marks
----------------

A count saturates at 15. A failing group of a counted beat whose count is
read as 15 is marked must-spare. Such a fail belongs to at least the sixteenth
block in which the group fails, and at most 15 blocks can be retired, so at
least one of these fails can only be covered by sparing the group. The rule
is sound whatever is flagged later, because each counted fail is a real
fail of a distinct block, and because the first-block rule keeps stale counts
out. The must-repair pass applies no other count threshold.

Marks are held in registers, up to four for each RG, each an 8-bit column
with a valid bit. A new mark takes the lowest free slot of its RG. Marks are
made in stream order, and in increasing group order within a beat. A group
that is already marked is not marked again. If the RG already holds
SPARE_BUDGET[*r*] marks, a further mark is not stored and sets the plane's
MUST_FAIL flag, which stays set for the rest of the region. Marks and
MUST_FAIL are cleared at the start of each region.

List
----

The list writer lists the failing groups of counted beats that are not
marked after the marking of the beat. A fail that marks its group is not
listed, and neither is any later fail of a marked group. A fully failing
column therefore costs at most 15 listed fails.

Listed fails are packed two to a list word in stream order (beat order, then
increasing group within a beat). A fail is paired with the fail held before
it when both have the same relative block and RG, and the word
{A = held fail, B = this fail} is written. Otherwise the fail is held as A. A
held single fail is written with B not valid once the beat that ends its RG
(*w* mod 8 = 7) has been processed, whether or not that beat was counted. A
word therefore does not mix two RGs or two blocks. The list word has the
following format, with entry A valid in each written word.

=========  ==================================
Bits       Field
=========  ==================================
[6:0]      Relative block
[10:7]     RG
[18:11]    Column A
[26:19]    Column B
[27]       B valid
[31:28]    0
=========  ==================================

List word *m* holds entry 2\ *m* (A) and, when B is valid, entry 2\ *m* + 1
(B). A word with B not valid leaves position 2\ *m* + 1 empty.

List capacity
-------------

The list SRAM holds 512 words, or up to 1,024 fails. When a 513th word would
be written, the plane's LIST_OVERFLOW flag is set for the rest of the region
and nothing more is written. A list of exactly 512 words is not an overflow.
The status of each plane gives the words written (0 to 512) and the entries
listed (0 to 1,024).

Pairing halves the cost of fails that share a block and RG. For example, four
column groups failing in all 128 blocks in each of the nine RGs (36 columns,
the full 36 spares) list 36 fails in each of the first 15 blocks. These 540
fails pack into 270 words, and the plane is repaired.

A repairable plane lists at most 15 fails of each spared column and at most
four fails in each RG of each retired block, so it can need up to
540 + 270 = 810 words. Such planes overflow when their fails are spread so
that few of them share a block and RG. The known patterns are:

* 36 columns, each failing in 15 different blocks, with no two fails in one
  block and RG. This gives 540 single words.
* Fewer such columns together with retired blocks, whenever the single
  fails and the pairs of each block and RG add up to more than 512 words.

A plane that is not repairable can overflow with any number of scattered
fails, and then reports LIST_OVERFLOW instead of NO_REPAIR.

Must-repair pass and verdict
----------------------------

The must-repair pass runs after the plane's last beat and its last list
word. It reads the block table for *rel* = 0 to BLOCK_COUNT - 1 through port 0
of the count SRAM. Each flagged block must be retired, and the flagged blocks
fill retire slots 0, 1, 2 and on in increasing *rel* order. If there are more
of them than RETIRE_BUDGET, MUST_FAIL is set. The marks fill the spare slots
of their RG (slot *k* of RG *r* is mark slot *k* of RG *r*). Both kinds of
must-repair slots are given level 0.

The verdict before solving is the first of the following that applies:
STREAM_ERROR when the region had a stream error, MUST_FAIL when an RG had
more marks than spares or more blocks were flagged than can be retired,
LIST_OVERFLOW, and otherwise a search by the solver.

The solver
==========

State
-----

The solver holds the slots and the decision stack in registers, as listed in
the next table.

=====================  =======  ==========================================================
State                  Size     Fields
=====================  =======  ==========================================================
Spare slots            9 x 4    Valid, column [7:0], level [5:0]
Retire slots           15       Valid, relative block [6:0], level [5:0]
Decision stack         51       Relative block [6:0], next entry index [9:0], open bit
Depth *d*              1        0 to 51
Node count             1        24 bits
Entry position *i*     1        0 to 2W
=====================  =======  ==========================================================

Search
------

The search starts with the must-repair slots loaded at level 0, with *d*, the
node count and *i* all 0. W is the list's word count, which the job carries,
and the walk covers the entry positions 0 to 2W - 1. The solver examines one
entry a cycle, as follows.

::

    if i = 2W: verdict REPAIRED, stop
    if position i is empty: i = i + 1, next
    (rel, r, col) = entry i
    if col is in a valid spare slot of RG r, or rel in a valid retire slot:
        i = i + 1, next                                   (covered)
    spare_free  = valid spare slots of RG r < SPARE_BUDGET[r]
    retire_free = valid retire slots < RETIRE_BUDGET
    if spare_free or retire_free:                         (branch)
        if nodes = NODE_LIMIT: verdict ABORTED, stop
        nodes = nodes + 1, d = d + 1
        if spare_free:
            (col, level d) into the lowest free spare slot of RG r
            stack[d] = (rel, next = i + 1, open = retire_free)
        else:
            (rel, level d) into the lowest free retire slot
            stack[d] = (rel, next = i + 1, open = 0)
        i = i + 1
    else:                                                 (dead end)
        L = the deepest level from 1 to d whose open bit is set
        if there is none: verdict NO_REPAIR, stop
        if nodes = NODE_LIMIT: verdict ABORTED, stop
        free every spare and retire slot of level L or deeper
        nodes = nodes + 1, d = L, stack[L].open = 0
        (stack[L].rel, level L) into the lowest free retire slot
        i = stack[L].next

The first branch of a decision spares the column and the second retires the
block. Every branch taken counts one node, a forced one included (a spare
when no retire slot is free, a retire when no spare is free, and the second
branch taken at a backtrack). The solver aborts when one more node would
exceed NODE_LIMIT, so a limit of *K* allows exactly *K* branches and a limit
of 0 aborts at the first branch. Level 0 is never freed. An empty position
(B not valid) is not an entry. The walk steps over it from the A of its word
to the A of the next word, without spending a cycle on it.

Timing and backtrack
--------------------

The solver examines one registered entry in each cycle while entries stream
from the list SRAM, which is read ahead of the search. The entry is compared
with the four spare slots of its RG (32 compare bits) and with the 15 retire
slots (105 compare bits), and the decision and the slot update land in the
same cycle. This loop cannot be pipelined. The RG of the next entry is
decoded one cycle early, and the entry register is duplicated so that each
copy drives a share of the comparators. At placement the worst func path lies
in the compressor's adders instead, with +1.973 ns of setup slack (run
``outline3``).

Each slot carries the level that filled it, and each level an open bit. At
a dead end, a priority pick finds the deepest open level. In that one cycle
(the pop cycle) the solver frees all slots of that level or deeper, takes the
retire branch and sends the restart address to the list SRAM. Counting the
pop cycle as cycle 1, the next entry is examined in cycle 4 at the latest,
however many levels unwind. An assertion in the solver checks this bound after
every backtrack.

Stack size
----------

Each level fills exactly one slot, a spare or a retire, and no more than the
36 spare slots and 15 retire slots can be filled. The stack therefore needs
36 + 15 = 51 levels. A level stores {relative block, index of the entry after
the decision, open bit}. The second branch needs only the block, and the
stored index is the restart position itself, so that no adder lies behind
the restart address. The index of the entry after the last position of a
full list wraps to 0, which is harmless because a decision on the last entry
ends the search and is never backtracked to.

Result map
==========

The result unit sends the maps of planes 0, 1, 2 and 3 in this order, each
as soon as its plane has a final verdict and the map of the plane before it
has been sent. A map is a header, a node word, one spare word for each valid
spare slot and one retire word for each valid retire slot. Spare and retire
words are sent only for REPAIRED. Spare words follow slot order (RG 0 slots 0
to 3, then RG 1 and so on), and retire words follow slot order 0 to 14, both
for valid slots only. The counts in the header include the must-repair slots
and the searched ones.

The node word carries the solver's count for REPAIRED, NO_REPAIR and
ABORTED, and 0 for MUST_FAIL, LIST_OVERFLOW and STREAM_ERROR. A retire word
carries the block number (BLOCK_FIRST + *rel*) mod 1024, and a spare word the
group number 256\ *r* + column. The word formats and the verdict codes are
given in the Interface document, section 3.

The result unit reads the slots through the solver's slot read port while
the solver holds them. For a REPAIRED plane it reads all 51 slots twice, once
to count them for the header and once to send them, so such a map takes at
most 110 cycles with ``res_ready`` held at 1, from the acceptance of the map
before it once the plane has its verdict. A map of any other verdict is two
words. After the last word of a map has been accepted, the result unit
releases the solver, which returns to idle, and turns to the next plane. The
region ends when the map of plane 3 has been accepted, and only then can the
next region start.

Clock-domain crossings
======================

Each synchronizer is a ``sync_2ff`` instance. The table below lists the
crossings and the asynchronous inputs.

==========================  =============  ===================================================
Crossing                    Direction      Scheme
==========================  =============  ===================================================
``cfg_sync``                pclk to clk    Four-phase request and acknowledge, data held in
                                           a pclk-side register without reset
``status_sync``             clk to pclk    Four-phase request and acknowledge, running
                                           continuously, data held in a clk-side register
                                           without reset
BUSY                        clk to pclk    Acknowledge of ``cfg_sync`` through ``sync_2ff``
``rst_n``, ``presetn``      asynchronous   ``reset_sync`` of the domain
==========================  =============  ===================================================

In ``cfg_sync``, the holding register is loaded by an accepted START, and only
when no transfer is open. The request is set in the same cycle. The clk side
sees the request through its synchronizer. When its acknowledge is 0, it
copies the holding register into the configuration bundle, starts the region
and raises the acknowledge. It keeps the acknowledge at 1 until the region has
ended, the final status snapshot has been delivered (a status transfer loaded
after the end has completed) and the request is 0. The pclk side drops the
request when it sees the acknowledge. BUSY is the request ORed with the
synchronized acknowledge. The clk side's request synchronizer and
acknowledge are not cleared by ``rst_n``, so that a request taken before a
core reset stays acknowledged until the pclk side drops it and is never
taken twice. A request that waits through the reset is taken at the third
clk edge after the domain's release.

In ``status_sync``, the clk-side holding register is loaded only when no
transfer is open, that is with the request at 0 and the synchronized
acknowledge at 0. It holds one snapshot of the core state (DONE, STREAM_ERR,
ERR_KIND, four verdicts, four node counts and four list status words, 203
bits). The pclk side captures it into the status registers when it sees the
request with its acknowledge at 0. The status registers reset with
``presetn``.

Each phase of a four-phase handshake takes up to three periods of the
receiving clock, two to pass its ``sync_2ff`` and one for the register that
answers. A status snapshot is therefore captured at most 3 pclk periods
after it is loaded, and the next capture follows at most 6 pclk plus 6 clk
periods later. A read takes its data at the end of its setup phase
(Interface document, section 4.1) from the last capture before it, so the
snapshot read is at most 9 pclk plus 6 clk periods old. That is 252 ns at
83.3 MHz (12.6 pclk cycles) and 240 ns at 100 MHz. After ``rst_n`` the first
snapshot is loaded at the fourth clk edge after the pin rises and captured
at most 3 pclk periods later.

From the acceptance of the last word of the map of plane 3, BUSY reads 0
after at most the sum of the following:

* 1 clk period for the result unit's ``region_end`` to set DONE in the core,
* 6 pclk plus 6 clk periods for a status transfer loaded at that edge,
  without DONE, to complete, and 3 pclk periods for the next, which carries
  DONE, to be captured,
* 3 clk periods for the core to see that capture and 1 more for
  ``cfg_sync`` to drop its acknowledge,
* 3 pclk periods for the acknowledge to pass the BUSY synchronizer and
  reach the read data.

The sum is 12 pclk plus 11 clk periods, 372 ns at 83.3 MHz (18.6 pclk
cycles) and 350 ns at 100 MHz.

The paths of both crossings are bounded in the constraints to one clk
period without clock latency (12.0 ns, and 10.0 ns at the 100 MHz grade),
and their hold checks are not applied.
The data are stable for at least two cycles of the capturing clock before
they are captured, so the bound leaves margin. The reset inputs are bounded
to one period of their own clock, 12.0 ns (10.0 ns at the 100 MHz grade)
from ``rst_n`` and 20.0 ns from ``presetn``, also without hold checks.

Floorplan
=========

Outline and utilization
-----------------------

The outline is a 3:2 rectangle, wider than tall, in which the drop starts at
or under 46% utilization. Utilization is the project's own figure, the
standard-cell area (taps included, fill excluded) of the placed scan-inserted
design, divided by the core area less the SRAM footprints. The sign-off
command's utilization counts the SRAMs too and is not this target.

The outline was fixed with the base RTL freeze (commit ``8d6371b``), from
the placed area of the drop with the slot read port of section 3.3. It
follows from these sizes:

* The eight turned SRAMs cover 8 x 416.54 x 683.1 um = 2,276,308 um².
* The core keeps margins of 30 sites (13.80 um) east and west and five rows
  (13.60 um) north, and six rows (16.32 um) south, so that the south SRAM
  row meets the top-edge rule of section 8.2.
* The die is 1.5 times as wide as it is tall, rounded to whole rows and
  sites, and the core height is at least what the two SRAM rows need
  (section 8.2).

The row count is derived from the drop's placed cell area at 46%, with no
growth allowance. Placement repair changes the cell area by 1 to 2% from one
outline to the next, about what one row holds at 46%, so the derivation moves
by a row or two a pass and does not settle. The outline is therefore the
smallest at which the placed drop reads at most 46%. The passes are given in
the table below.

==============  =====  ======================  ===========  ==========  ======
Run             Rows   Die                     Drop cells   Drop util.  Spine
==============  =====  ======================  ===========  ==========  ======
``freeze-586``  586    2,390.88 x 1,593.92 um  625,470 um²  44.06%      54.1%
``freeze-582``  582    2,374.56 x 1,583.04 um  613,402 um²  44.82%      54.7%
``freeze-580``  580    2,366.40 x 1,577.60 um  619,907 um²  46.15%      56.4%
``freeze-581``  581    2,370.48 x 1,580.32 um  611,506 um²  45.10%      55.0%
==============  =====  ======================  ===========  ==========  ======

At 580 rows the drop reads 46.15%, so the die is 581 rows, 2,370.48 x
1,580.32 um (3,746,117 um²). The core is 13.80 16.32 2356.58 1566.72, or
5,093 sites by 570 rows (2,342.78 x 1,550.40 um). The table below gives the
resulting figures.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Core area                       3,632,246 um²
Free area (core less SRAMs)     1,355,938 um²
Drop utilization                45.10% (611,506 um², run ``freeze-581``)
Base utilization                42.13% (571,319 um², run
                                ``freeze-581-base``), 41.96% with the
                                frozen RTL (commit ``8d6371b``)
Drop bound in CI                46%
Base bound in CI                43.0% (46% over the measured growth of 1.07)
==============================  ==========================================

The earlier outlines are no longer used. The first (2,280.72 x 1,520.48 um)
was sized from cell estimates, and the second (2,390.88 x 1,593.92 um,
586 rows, run ``outline3``) from the base's placed area with 8% assumed for
the drop. Runs ``route2`` and ``route3`` were routed in the second.

SRAM groups and channels
------------------------

The SRAMs stand in two groups of four, at the west and east edges. Each group
is two columns by two rows, and each SRAM is turned by 90 degrees, so it is
416.54 um wide and 683.1 um tall. The two SRAMs of a plane are the pair at
its height in the group on its side: plane 0 southwest, plane 1 southeast,
plane 2 northwest and plane 3 northeast.

The list SRAM is the inner one of a pair, with its port-0 data pins facing
the spine, because the solver reads it in each cycle with half a cycle of read
time. The count SRAM is the outer one. Its port-0 data pins face the channel
between the columns, and its port-1 data pins face the channel along the core
edge. Each SRAM is oriented so that its port-0 control pins face the channel
between the rows, and each has a keep-out halo of 5 um.

The channel widths are minimums, and the SRAM positions are snapped to the
site and row grid from the core edges inwards. The rows are then slid so that
the top edge of every SRAM lies 0.8 um above a line of a 6.9 um grid, within
0.7 um, which is the offset at which the SRAM pins route. In run
``outline3`` the tops lay 0.66 um (south row) and 1.20 um (north row) above
the grid, and the floorplan check found the rule met in the frozen outline
(commit ``8d6371b``). The table below gives the minimum of each channel and
its width in the outline of section 8.1.

================================  ========  =====================  ==========================================
Channel                           Minimum   Width                  Holds
================================  ========  =====================  ==========================================
Edge channel                      20 um     20.24 um west,         Count SRAM port-1 data, buffers only
                                            20.00 um east
Between the columns               100 um    100.04 um              Count SRAM port-0 data, front-end logic
Between the rows                  60 um     111.14 um              Port-0 control pins, front-end logic,
                                                                   scan pins
South margin                      30 um     32.64 um               Port-1 control pins
North margin                      30 um     40.42 um               Clock trunk, port-1 control pins
Spine                                       436.30 um              Solvers and shared units
================================  ========  =====================  ==========================================

The west group spans 20.24 + 416.54 + 100.04 + 416.54 = 953.36 um and the
east group 953.12 um, so the spine takes the remaining 436.30 um of the
2,342.78 um core. The edge channels had 40 um and the column channels 80 um
until the edge channels were emptied of logic. The column channels then
took 20 um of each edge channel, because they hold the whole front end and
their mouths are the most crowded places of global routing (run record of
the drop's routing). In height, 32.64 + 683.1 + 111.14 + 683.1 + 40.42 =
1,550.40 um. The two rows need only 1,486.2 um at the minimum widths, and the
rest goes to the channel between the rows, which holds the front ends.

Placement regions and density
-----------------------------

Each plane's whole front end (compressor, count unit, list writer,
must-repair pass and lane control) is kept in the channels of its SRAM pair
by an exclusive fence, except the list SRAM's capture registers, which stand
at its data pins on the spine side. The fence of a plane is the rectangle
from the core edge to the spine side of its list SRAM, and from the core edge
to the row boundary nearest the middle of the channel between the rows.
Nothing else may enter a fence, so the solvers, the solver dispatch, the
input stage, the result unit, the register file and the crossings are placed
in the spine. Soft blockages 20 um deep keep the mouths of the channels open
for the router.

The edge channels take no logic. A soft blockage covers each of them over
its SRAM's rows, so the count unit stands whole in the column channel and
only the count SRAM's port-1 wires reach round the SRAM, through the margin
or the channel between the rows. The rows stay, so that repair can buffer
the port-1 read data at the pins. With the count unit's logic on both sides
of its SRAM, 175 of the 468 nets across the west count SRAMs ran between its
two halves, and the drop's global routing stopped in the channel between the
rows (run record of the drop's routing).

Ahead of global placement a cell joins a fence by its instance name, or by
the plane of the logic cone that it feeds. After global placement every
placed cell joins the fence that it stands in, or none, and the fences are
rebuilt in that way before every legalization. Repair puts a buffer where
the wire needs it, often in another plane's channel or in the spine, and
buffers that joined the fence of their cone were carried across an SRAM by
the detailed placer (run ``outline2``). A cell left over an SRAM keep-out is
first moved to the nearest side of it.

The spine density is limited to 60% at placement. The clock tree and the
repair after it are expected to add several points, and the spine must stay
under the 74% at which routing on met1 to met4 fails. The placements in the
frozen outline read as in the table below. The per-plane channel densities
of these runs were not recorded.

=======================  ==============================  ============  ======
Run                      Revision                        Utilization   Spine
=======================  ==============================  ============  ======
``freeze-581-base``      Base                            42.13%        54.4%
Commit ``8d6371b``       Base, frozen RTL                41.96%        53.7%
``freeze-581``           Drop                            45.10%        55.0%
=======================  ==============================  ============  ======

The drop adds its logic to the front ends in the fences, so its spine reads
only 0.6 points above the base's.

The first placements with the committed fences were stopped by global
routing with congestion, in the 586-row outline, as the table below shows.
The narrow slot read port with its registered index then routed in the
frozen outline (runs ``route5`` and later).

==============  ==============================  ==============  =============
Run             Job hand-off                    Nets across     Die over
                                                spine's edges   capacity
==============  ==============================  ==============  =============
``route0``      444-bit job bus                 2,475           32%
``fences0``     Slot read port                  2,868           35%
``fences1``     Slot read registered in lane    1,437           8%
``route3``      Slot index registered too       1,084           3.2%
==============  ==============================  ==============  =============

In run ``route3`` the spine read 51.0%, and global routing stopped near the
southeast count SRAM's corner. There the read multiplexers of planes 0 and 1
stay split between the channel between the rows and the column channels. Run
``route2`` (RTL of commit ``7f672b1`` with the wide job bus) placed the
lanes' job registers in the spine, which then read 64.0% against the 60%
limit. The narrow slot read port of the frozen RTL routes with the committed
fences and a spine of 53.7% (runs ``route5`` and later).

Data flows from south to north. The input stage sits at the south end of the
spine, next to the fail-stream pins, and the result unit and the register
file at the north end, next to their pins.

Pins
----

The pins are placed by interface as in the table below. The bits of a bus
are in order, lowest bit first, from west to east or from south to north.

=====================================  ===========================================  ================
Interface                              Edge                                         Layer, pitch
=====================================  ===========================================  ================
Fail stream                            South, centred on the spine                  met2, 1.84 um
Result stream                          North, centred on the spine                  met2, 1.84 um
APB with ``pclk`` and ``presetn``      North, 9.2 um west of the result stream      met2, 1.84 um
``clk``, ``rst_n``                     North, at the east end, 20 um inside the     met2, 1.84 um
                                       core's east edge
Scan and test                          West, centred on the channel between the     met3, 2.72 um
                                       SRAM rows
VDD, VSS                               East and west, the met5 strap ends           met5
=====================================  ===========================================  ================

Power grid
----------

The grid has met4 straps running north-south (1.60 um wide at a pitch of
27.14 um) and met5 straps running east-west (1.60 um wide at a pitch of
27.20 um), with followpins on met1. Signals use met1 to met4. The supply nets
are VDD and VSS, and the SRAM supply pins ``vccd1`` and ``vssd1`` are
connected to them. The met5 straps run to the east and west edges, where
their ends are the supply pins of the block, and sign-off feeds the grid
there.

A turned SRAM has its supply pins on four met4 strips that run east-west,
parallel to met5, a pair near each end with one strip of each net 3.4 um
apart. Its met4 obstruction covers the rest of the macro, and a regular met5
pitch misses the strips. Each pair of strips therefore gets a pair of met5
straps of 1.60 um laid on it, centred on the strips. These straps belong to
the core grid, because the grid generator deletes macro-grid straps that
touch nothing but the SRAM's own pins. They run the full width of the block
and end in the east and west edge pins, and the SRAMs of one row share their
heights. The regular met5 straps are cut clear of them and pass over the
SRAMs, which have no met5 obstruction, while met4 keeps out of each SRAM and
its halo. The floorplan check counts the vias at both ends of every strip,
and found 4 of 4 strips reached on every SRAM (run ``outline3``).

The static IR drop must be at most 3% on each rail, with each SRAM taken at
6 mW. Sign-off read 0.55% (9.9 mV) on run ``clean-4cedb55``, with the grid
fed at the strap ends of the frozen outline.

Spare cells
-----------

Every revision is laid out in full from its RTL and holds spare cells,
so that a change found after its layout is frozen can be made in the metal
and via layers alone. No revision uses them. Spare cells are placed
in clusters, each of the cells in the table below, all from sky130hd at
drive 2 except the ties. Every input is tied to the low output of a tie
cell of its own cluster (the flop's clock and reset too), and every output
is open.

The following table gives one cluster.

=========================================  =======  ====================================
Cells                                      Count    Use in a change
=========================================  =======  ====================================
nand2_2, nor2_2, inv_2                     2 each   An inverted or missing term
and2_2, or2_2, a21oi_2, o21ai_2            1 each   AND-OR terms (AOI21, OAI21)
xor2_2, mux2_2                             1 each   A parity or compare bit, a select
buf_4                                      1        A repeater for a long new net
diode_2                                    1        An antenna diode
dfrtp_2                                    1        A register
conb_1                                     2        The ties, one for each group of cells
=========================================  =======  ====================================

A cluster is two rows of about 27 um, with a free site on each side of each
tie cell (kit rule npc.2), since clusters are fixed and never legalized.
Its cells are named ``spare_NN_KIND_K`` and its tie nets
``spare_NN_tie_a`` and ``spare_NN_tie_b``. The clusters are inserted after
the scan swap and before global placement, fixed and kept through repair
and routing, and the scan swap and stitching skip them, so the spare flops
stay plain flops outside the chains.

No logic cell may lie more than 150 um from a cluster, counted along the
axes. The flow samples the free core (the core less the SRAMs and their
halos) on a 10 um grid and chooses cluster centres greedily until every
sample lies within 140 um of one, the difference covering the sample pitch.
Centres keep out of the crossings of the column channels with the channel
between the rows and out of the channel mouths, widened by a cluster's
extent. The edge channels get clusters too, because they hold the count
SRAMs' port buffers. This gives 85 clusters of 17 cells (1,445 cells,
11,486 um2) in each revision: 31 in the spine, 13 in the column channels,
13 in the channel between the rows, 18 in the margins and 10 in the edge
channels. The floorplan check measures the largest distance from a logic
cell to a cluster's outline on the placed layout (137.0 um in the base and
138.2 um in the drop, run ``record-b0e98c0``).

Spare cells count as placed cells. The utilization target of section 8.1
and the floorplan check's bounds are judged without them, so that the
spares are not read as logic; with them the base is at 43.41% and the drop
at 45.90% (without, 42.57% and 45.05%).

Clock tree
==========

``clk`` enters at the northeast corner, because the ASIC's clock spine passes
there. The farthest sinks are in the southwest group, about 3.9 mm away by
Manhattan distance. The tree is built in three parts.

Trunk
    From a clkinv_16 at the pin, one wire runs west along the north margin to
    the top of the spine (about 1.2 mm) and down its middle to a hub in the
    channel between the SRAM rows (about 0.75 mm). At the hub four clkinv_16
    drive the branches, one each. Trunk and branch wires are on met3 and met4
    with double width and spacing.

Branches
    One clkinv_16 halfway along each branch drives a local clkinv_8 beside
    each clock gate and beside each tap of ungated sinks. The west and east
    branches run along the channel between the rows and reach the four lane
    gates, which stand in the column channels at the height of the centroid
    of their registers, the registers of their side, and
    three SRAM taps on each side (the port 0 clock pins, which face the
    channel between the rows, and the port 1 pins of each row, at the SRAMs'
    outer corners). The north and south branches reach the solver gates,
    which stand among their registers, and the ungated registers of each half
    of the spine.

Leaves
    The tree builder builds only the 17 nets below the gates and taps, with
    inverters alone, in clusters of at most 20 sinks, and without regard to
    the data paths, which could otherwise make one tree later than the rest
    by design. Each early leaf is then padded at its local driver with
    clock delay buffers or pairs of inverters until its mean arrival at ss is
    near the latest leaf's.

Every way from the pin passes an even number of inverters, and no clock gate
is below another. The flow's clock hook builds and balances the tree
(``flow/clock_trunk.tcl``); the trials behind it are in the run record of
the clock trunk.

The insertion delay at ss is budgeted as follows, against the specification's
cap of 3.5 ns.

==============  ==========  ===============================  ================================
Part            Budget      Run ``trunk4`` (lane register)   Run ``clean-e640ed0``, base
==============  ==========  ===============================  ================================
Trunk           1.1 ns      0.9 ns, port included            1.12 ns, port included
Branch          0.4 ns      0.3 ns, pads aside               0.48 ns
Clock gate      0.8 ns      0.4 ns                           0.37 ns
Leaves          0.8 ns      1.15 ns                          1.27 ns mean, 1.33 ns latest
Total           3.1 ns      3.18 ns mean                     3.02 ns mean, 3.21 ns latest
==============  ==========  ===============================  ================================

The delays of run ``trunk4`` are read from its derated placement estimate on
one lane register's path, and the total from the insertion-delay check. The
delays of run ``clean-e640ed0`` are read on the routed base's extracted
parasitics at ss along the path to its latest register, under the lane gate
of plane 3, which has no pad. The leaves under the seven gates of the base
take 0.89 to 1.27 ns on average at ss, those of the drop 0.85 to 1.19 ns,
over their 0.8 ns share; the gates take 0.30 to 0.45 ns against 0.8 ns, and
the total stays 0.30 ns under the cap in the base and 0.27 ns in the drop.
On the layouts built against 10.0 ns (run ``clean-51ed7e5``, the same tree
at both speed grades) the leaves take 0.86 to 1.32 ns on average at ss in
the base and 0.83 to 1.17 ns in the drop, and the total stays 0.24 ns under
the cap in the base and 0.49 ns in the drop; the parts along the latest
path were not read again on this run. The tree builder needs six levels under a lane gate, whose 989
registers (1,199 in the drop) stand in the column channel and the channel
between the rows. An
sdlclkp_4 takes 0.65 to 0.96 ns at ss, depending on its load; each gate here
drives one inverter and stays near 0.4 ns. A gate below another gate would
add a second gate delay, which is why no clock gate is placed below another.

The insertion-delay check (``make check-clock``) measures the insertion
delay and skew of ``clk`` on a routed layout at each corner, with the flow's
extracted parasitics and no derates. Its figures at ss are given below.

=================  ==============================  ============  ========
Run                Insertion, min / mean / max     Over 3.5 ns   Skew
=================  ==============================  ============  ========
``route5``         3.097 / 3.185 / 3.463 ns        none          0.366 ns
``trunk4``         3.021 / 3.177 / 3.376 ns        none          0.356 ns
``clean-4cedb55``  3.021 / 3.177 / 3.377 ns        none          0.356 ns
``clean-e640ed0``  2.887 / 3.019 / 3.205 ns        none          0.318 ns
(drop)             2.900 / 3.001 / 3.228 ns        none          0.328 ns
``clean-51ed7e5``  2.970 / 3.130 / 3.261 ns        none          0.291 ns
(drop)             2.724 / 2.865 / 3.012 ns        none          0.287 ns
=================  ==============================  ============  ========

Run ``route5`` has the tree builder's own tree, with copies of the clock
gates near their registers; runs ``trunk4`` and ``clean-4cedb55`` have the
designed trunk, the latter with the repair on the detailed routes, run
``clean-e640ed0`` the present tree, in the floorplan with empty edge
channels, for the base and (second line) the drop, and run
``clean-51ed7e5`` the same tree on the layouts built against 10.0 ns.
Sign-off gave a mean arrival at the port registers of 3.366 ns at ss on run
``clean-4cedb55``, of 3.197 ns (base) and 3.148 ns (drop) on run
``clean-e640ed0``, and of 3.297 ns (base) and 3.062 ns (drop) on run
``clean-51ed7e5``, with its derates.

``pclk`` drives only the register file and the pclk side of the crossings at
the north end, and has a small separate tree.

Port budgets
============

The outside share of each port path is set by interface, and every input and
output is registered at the port. Minimum delays are 0. Each port is driven
by an sky130_fd_sc_hd__buf_4 and loaded with 15 fF. The budgets count from
the mean clock arrival at the registers. The inside share given below is the
period less the outside share and the 0.36 ns setup uncertainty. The
outside shares are the same in nanoseconds at both speed grades, so the
inside shares of the clk ports shrink by 2.0 ns at 100 MHz.

=============  =========================================  ========  ========  =========
Interface      Ports                                      Period    Outside   Inside
=============  =========================================  ========  ========  =========
Fail stream    ``fail_*``, in and out                     12.0 ns   4.8 ns    6.84 ns
Fail stream    ``fail_*``, at 100 MHz                     10.0 ns   4.8 ns    4.84 ns
Result stream  ``res_*``, in and out                      12.0 ns   6.0 ns    5.64 ns
Result stream  ``res_*``, at 100 MHz                      10.0 ns   6.0 ns    3.64 ns
APB            ``psel``, ``penable``, ``pwrite``,         20.0 ns   9.0 ns    10.64 ns
               ``paddr``, ``pwdata``, ``prdata``,
               ``pready``, ``pslverr``
Shift mode     every port                                 40.0 ns   10.0 ns   29.64 ns
=============  =========================================  ========  ========  =========

The fail-capture neighbour abuts the south edge, so the fail stream has the
smallest outside share. No logic is placed between a fail or result port and
its register. The APB inside share leaves room for a small amount of decode
logic.

Targets
=======

The targets of the requirements are listed below with the check that
measures each and the result in each revision, on the layouts that the
flow of commit ``3c23505`` builds. The results of eco1 and the sign-off
results of the base and the drop come from release run
``release-3c23505``, with the release bars, and each gave SIGNOFF PASS at
both speed grades (section 14). The floorplan and clock checks of the base
and the drop come from run ``record-b0e98c0`` (``make REV=<rev>
signoff-revision SIGNOFF_ARGS=--record``), on the same layouts. One layout
of each revision serves both grades. The IR drop takes the worse rail.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 16 16

   * - Target
     - Value
     - Measured by
     - Base
     - Drop
     - eco1
   * - Core clock
     - 83.3 MHz (12.0 ns) at ss, 1.60 V, 100 C; 100 MHz (10.0 ns) at the fast grade
     - Sign-off slack
     - +1.409 ns setup slack at 12.0 ns, +0.229 ns at 10.0 ns
     - +2.261 ns at 12.0 ns, +0.278 ns at 10.0 ns
     - +1.404 ns at 12.0 ns, +0.203 ns at 10.0 ns
   * - Uncertainty
     - Setup 0.36 ns, hold 0.05 ns, at ss and ff
     - Sign-off constraints check
     - +0.133 ns hold slack at ff
     - +0.142 ns hold slack at ff
     - +0.137 ns hold slack at ff
   * - APB clock
     - 50 MHz, asynchronous to the core
     - Sign-off slack and crossings
     - Met
     - Met
     - Met
   * - Scan shift clock
     - 25 MHz
     - Sign-off slack in ``shift``
     - +15.409 ns setup slack
     - +16.716 ns setup slack
     - +15.404 ns setup slack
   * - Modes
     - Functional and scan shift, full scan, clock gating
     - Scan shift simulation, floorplan check script
     - 8 of 8 chains flush on the routed netlist
     - 8 of 8 chains flush on the routed netlist
     - 8 of 8 chains flush on the routed netlist
   * - Fail stream input delay
     - 4.8 ns
     - Sign-off clocks and slack
     - Met at both grades
     - Met at both grades
     - Met at both grades
   * - Result stream output delay
     - 6.0 ns
     - Sign-off clocks and slack
     - Met at both grades
     - Met at both grades
     - Met at both grades
   * - APB input and output delay
     - 9.0 ns
     - Sign-off clocks and slack
     - Met at both grades
     - Met at both grades
     - Met at both grades
   * - Outline
     - 3:2, fixed at base RTL freeze so that the drop starts at 46% utilization
     - Floorplan check script, sign-off goal on the die area
     - 2,370.48 x 1,580.32 um, 42.57% at placement without spares
     - Same outline, 45.05% without spares
     - Same outline, 44.88% without spares
   * - Pins
     - Fail stream south, result stream and APB north, scan west, clock northeast corner
     - Floorplan check script, sign-off frozen check
     - All on their sides
     - Same pins and order as the base
     - Same pins and order as the base
   * - Layers
     - Signals met1 to met4, grid met4 and met5
     - Floorplan check script, sign-off routing
     - As required
     - As required
     - As required
   * - Static IR drop
     - 3% per rail, each SRAM at 6 mW (7.2 mW at 100 MHz)
     - Sign-off IR check
     - 0.54% (9.6 mV) at 83.3 MHz, 0.64% (11.5 mV) at 100 MHz, estimates
     - 0.55% (9.8 mV) at 83.3 MHz, 0.65% (11.8 mV) at 100 MHz, estimates
     - 0.54% (9.7 mV) at 83.3 MHz, 0.65% (11.7 mV) at 100 MHz, estimates
   * - Core clock insertion delay
     - 3.5 ns maximum
     - Insertion-delay check
     - 3.238 ns at most at ss
     - 3.312 ns at most at ss
     - 3.046 ns at most at ss
   * - Core clock skew
     - 0.6 ns
     - Insertion-delay check
     - 0.406 ns at ss
     - 0.459 ns at ss
     - 0.307 ns at ss
   * - Throughput
     - A four-plane region of 128 blocks in at most 37,000 cycles, one beat a cycle
     - Testbench run ``workload``
     - 36,864 cycles
     - 36,864 cycles
     - 36,864 cycles
   * - Size
     - About 37,000 cells, eight 512x32 SRAMs
     - Sign-off size check
     - 40,886 logic cells with three solvers
     - 43,132 logic cells
     - 43,127 logic cells
   * - Spare cells
     - No logic cell more than 150 um from a cluster (section 8.5)
     - Floorplan check script
     - 85 clusters, 137.0 um at most
     - 85 clusters, 138.2 um at most
     - 85 clusters, 136.8 um at most
   * - Revisions
     - Base, drop and eco1 in one outline, same pins
     - Sign-off frozen checks
     - Reference for the drop and eco1
     - Pins, pin order and outline unchanged
     - Pins, pin order and outline unchanged

Revisions
=========

Two revisions are delivered in the same outline and with the same pin
placement. The base revision ships for current device families.

The drop adds ECC-aware tolerance. Within each 1 KB codeword span of a
block, failing groups are dropped from counting and listing as long as their
number stays at or under a programmed allowance of 0 to 7, which the memory
controller's ECC absorbs. The compressor needs all four words of a span
before it decides, so the drop adds a four-beat delay line to each front end.
Its placed cell area is 1.07 times the base's, 45.10% utilization against
42.13% in the frozen outline (runs ``freeze-581`` and ``freeze-581-base``,
section 8.1). The allowance is programmed in the ECC register, which the base
ignores.

The base RTL is frozen from commit ``8d6371b``, and a later change to it
needs a reason from a report, a review or a failing test. The drop is a patch
series that the build applies to a copy of the sources. It is implemented
with the base floorplan, pins and outline, and signed off as the variant
``rev=drop`` of each grade's configuration, with a frozen table for pins, pin
order and outline. Its patch was placed before base freeze, because its
placed area sets the outline. The patch series is applied with
``eco/drop/apply.sh``. Its first routing attempt stopped at global routing
with congestion where the south planes' column channels meet the channel
between the rows (run ``drop-route1``); with the edge channels emptied of
logic both revisions route and sign off in the one floorplan (runs
``clean-e640ed0`` and, at both speed grades, ``clean-51ed7e5``).

Verification plan
=================

Reference model
---------------

A bit-exact reference model in Python implements sections 4 to 6 of this
document and the register contents of the Interface document. From the
register values and the fail records of a case it gives the marks, the
flagged blocks, the list words, the verdicts, the node counts, the slots and
the result words. Cycle timing is not modelled. An exhaustive solver decides
by enumeration whether a small geometry can be repaired within its budgets.
The model has 30 tests, run with pytest. They check that the search agrees
with the exhaustive solver on 400 random small cases, that each REPAIRED map
covers all fails within the budgets, the directed cases of the design review,
the search order and node count, the node-limit rule, the list word format,
the result words and the status, and that the case generator repeats its
files byte for byte and that they match the model.

Case files
----------

The case generator of the model writes one file for each case in
tests/cases, named after the case, in ``$readmemh`` format with one 32-bit
hexadecimal word a line and no addresses. Lines starting with ``//`` are
comments. The words are laid out as below.

================  ================================================================
Word              Content
================  ================================================================
0                 Magic number 0x1CA5E001
1                 REGION value
2                 SPARES value as written (fields may exceed 4)
3                 RETIRES value
4                 NODE_LIMIT value
5                 F, the number of fail records
6                 R, the number of expected result words
7                 ECC allowance (0 in the base)
8                 Expected VERDICT
9 to 12           Expected NODES_P0 to NODES_P3
13 to 16          Expected LIST_P0 to LIST_P3 (0xFFFFFFFF when not checked)
17                Expected STATUS, with BUSY 0, DONE 1, and STREAM_ERR and
                  ERR_KIND 0 unless the case has a stream error
18 to 23          0
24 to 24 + F - 1  Fail records: [31:30] plane, [22:16] relative block, [11:0]
                  group, sorted in stream order (relative block, word =
                  group / 32, plane, group)
Then 2R words     Expected result words as pairs: [0] of the first is
                  ``res_last``, the second is ``res_data``
================  ================================================================

The testbench builds the stream from the records. Beat *n* (0 to
BLOCK_COUNT x 288 - 1) carries plane *n* mod 4, block
(BLOCK_FIRST + *n* / 288) mod 1024 and word (*n* / 4) mod 72, with the flags of
the matching records. The generator writes the cases in the next table,
which the testbench uses.

==================  ====================================================================
Case                Content and expected result
==================  ====================================================================
workload            128 blocks, realistic fails on all planes (full and partial bad
                    columns, a few bad blocks, sparse single fails), default
                    budgets, all planes REPAIRED, plane 0 after backtracking
small_a, small_b,   8, 12 and 16 blocks, mixed verdicts
small_c
dr1_a, dr1_b        Run back to back with 20 blocks. A: group 700 of plane 0 fails in
                    all 20 blocks. B: clean but for one fail of group 700 at *rel* 5,
                    which must be listed and spared by search (1 node), with no
                    mark from stale counts
dr1_c               Block 0 flagged at beat 0 (five fails in word 0), column fails
                    in later blocks, whose counts must not depend on earlier SRAM
                    contents
dr2_a               Groups 0 to 3 fail in blocks 20 to 39 and group 40 in blocks
                    0 to 14 (40 blocks): REPAIRED, spares 0 to 3 from marks,
                    blocks 0 to 14 retired
dr2_b               A group of word 16 fails in blocks 0 to 14, each flagged at
                    word 17 (five fails): REPAIRED with 15 retires and no spare
cols5, cols32,      5, 32 and 36 full bad columns (all 128 blocks), at most four in
cols36              an RG: REPAIRED, cols36 with four in each RG (270 list words)
list512, list513    512 and 513 single-fail list words (no pairs): list512 is
                    REPAIRED, list513 gives LIST_OVERFLOW
nodes_k, nodes_k1   The same fails with NODE_LIMIT = *K* (the nodes needed, here
                    20, with backtracking): REPAIRED, and *K* - 1: ABORTED
unwind              SPARE_BUDGET of RG 0 = 1, RETIRE_BUDGET 15, all fails in RG 0
                    (20 blocks): column c1 in block 0, column c2 in blocks 1 to 15
                    (too few to mark it) and column c3 in block 17. The search
                    spares c1, retires blocks 1 to 15 as forced branches, meets a
                    dead end at block 17 and unwinds all 16 levels in one pop:
                    REPAIRED, 19 nodes
budget0             All budgets 0 and one fail: MUST_FAIL
budgetmax           SPARES written 0x3FFFFFFF (stored as 4 each), RETIRES 15,
                    NODE_LIMIT 0xFFFFFF, 48 blocks. Plane 0 needs all 36 spares and
                    15 retires from the search (51 nodes), and plane 1 all of them
                    from marks and flagged blocks
case3               One group fails in ten blocks, NODE_LIMIT 5: REPAIRED with one
                    spare and 1 node
mark_overflow       SPARE_BUDGET of RG 3 = 2 (24 blocks). On plane 0 three columns
                    of RG 3 reach 16 failing blocks, and the third mark gives
                    MUST_FAIL. Plane 1 has two such columns and is REPAIRED
rand_0 to rand_7    Random small cases (2 to 24 blocks), random budgets and verdicts
retire9             RETIRE_BUDGET 10 against 9, 10, 11 and 10 flagged blocks (20
                    blocks). Planes 0 and 3 need one retire more than is left and
                    give NO_REPAIR, plane 1 is REPAIRED with all ten retires and
                    plane 2 gives MUST_FAIL
deep_unwind         SPARE_BUDGET of RG 0 and RG 1 = 1 (20 blocks). On planes 1 and
                    2 a column spared at level 16 must be freed by a pop to level
                    16 and again by a pop to level 1: REPAIRED, 24 nodes
plane3_table        Flagged and clean blocks interleaved on planes 0 and 3 (24
                    blocks, wrapping past block 1023), with more retires from the
                    search behind the flagged blocks: REPAIRED
nodes64             NODE_LIMIT 100 (16 blocks): plane 0 ABORTED at 100 nodes,
                    planes 1 and 3 REPAIRED after 75 and 70 nodes, plane 2
                    NO_REPAIR after 64
nodes40001          NODE_LIMIT 0x40001 (22 blocks): 22 fails on plane 0, each in
                    a block and column of its own, alternate between RG 0 and
                    RG 1, which four spares each and 13 retires cannot cover.
                    Plane 0 is ABORTED at 262,145 nodes, the first count with
                    bit 18 set, after about 0.4 million solver cycles
solve_load          128 blocks, RETIRES 13. Each plane has 13 single fails and
                    four columns of two or three fails in one RG, each in a
                    block of its own, and a full bad column in another RG. The
                    only repair spares the four columns and retires the 13
                    blocks, and the search finds it late: REPAIRED on all planes
                    after 9,963, 10,352, 9,039 and 9,872 nodes, in searches of
                    13,763 to 15,617 clk cycles
pop_levels          52 blocks. Planes 0 and 1 have 14 flagged blocks and 36 open
                    spares, one a block. Plane 2 has RG 8 filled by four marks, 14
                    forced retires and 32 open spares. Every pop leaves the retire
                    budget full, so the search unwinds one level at a time, from
                    level 36 down to 1 on planes 0 and 1 (707 nodes) and from 46
                    down to 15 on plane 2 (575 nodes): NO_REPAIR. The restart
                    index of level 33 on plane 1 is 65. Plane 3 is a retire_levels
                    plane with 12 flagged blocks
retire_levels       *F* = 0, 3, 6 and 9 flagged blocks on planes 0 to 3 (20
                    blocks). Four spares fill RG 0, so the later fails of RG 0 are
                    retired from slot *F* on, at levels 5 and up. A single pop to
                    level 4 must free all of them: REPAIRED
mark_levels         36 blocks, the same on all planes. Marks fill ways 0 to 2 of
                    every RG, the search spares way 3 of RG 0 to 8 at levels 1 to 9,
                    and 9 retires leave one fail short. Every pop must keep the
                    marks and the spares of lower levels: NO_REPAIR, 17,197 nodes
==================  ====================================================================

No case pops at levels 47 to 50. A spare there is open only with 14 retires
of the search below it. Forced retires need an RG filled by marks, which
leaves at most 32 spares to the search, so those retires would have to come
from pops over many open levels, at a node count that doubles with each of
them. Level 51 is never open, because a spare at that depth finds the retire
budget used up.

Testbench
---------

The self-checking top-level testbench is written from this document and the
Interface document, independently of the RTL. It instantiates the block once,
with the default of three solvers, and observes only its ports. The period
of ``clk`` is given at run time (12.0 ns), and ``pclk`` runs at 20 ns with an
odd phase offset. Each result word is checked against the case (data and
``res_last``), and so are all status registers. Assertions check the port
rules of the Interface document: ``res_data`` and ``res_last`` stable while a
word waits, no ``res_valid`` and no ``fail_ready`` in reset, no
``fail_ready`` while idle, and the PREADY and PSLVERR rules. Some cases are
also run rotated, with plane *p* of the file sent as plane (*p* + *k*) mod 4,
so that their hard planes also fall on plane 3, which shares solver 0. Each run ends with ``BENCH PASS`` only if all
checks passed, and a watchdog fails a run that hangs. The twelve runs are
listed below, and all of them pass on every revision (run
``bench-solve-load``).

===============  ====================================  ==============================================
Run              Cases                                 Checks
===============  ====================================  ==============================================
``workload``     workload                              One region at full rate, prints
                                                       ``FIGURE region_cycles N`` (cycles from the
                                                       first to the last accepted beat), N at most
                                                       37,000 (36,864 at commit ``1b1f1b4``),
                                                       activity for power
``stalls``       small cases, one medium case          Random gaps in ``fail_valid`` and random
                                                       back-pressure on ``res_ready`` leave the
                                                       results unchanged
``rst_core``     small cases, nodes64                  ``rst_n`` alone at 160 ns during the stream
                                                       and during the results, an access in the
                                                       first cycle after it, then a full region.
                                                       ``rst_n`` in each of the four cycles after
                                                       a failing beat of plane 1, then a full
                                                       region. A reset pulse in test mode leaves
                                                       the region running, and nodes64 runs whole
                                                       in test mode with plane 3 waiting on solver 0
                                                       while every clock gate is open. The run
                                                       ends with the checks of ``start_latency``,
                                                       so that they also count at a release
``rst_apb``      small cases                           ``presetn`` alone during the stream and the
                                                       search, the region completing with its
                                                       configuration, an APB access in the first
                                                       cycle after it
``rst_both``     small cases                           Both resets at 160 ns from a random state,
                                                       and swept over every clk cycle of a
                                                       configuration transfer, then a region
``stream_err``   err_rotation, err_order               Break at a random beat, full beat count
                                                       accepted, verdicts and STATUS
``budgets``      budget0, budgetmax, mark_overflow,    Budget limits, SPARES clamping, a mark
                 retire9, retire_levels, rotated       over the spare budget, retire slots freed
                                                       by a pop on every solver
``nodes``        nodes_k, nodes_k1, case3, nodes64,    Node limit met exactly and exceeded, node
                 each also rotated, then solve_load    counts of 64 to 100. solve_load runs at
                                                       one beat a cycle and prints
                                                       ``FIGURE region_result_cycles N`` (cycles
                                                       from the first accepted beat to the last
                                                       result word accepted, both counted) and
                                                       ``FIGURE region_result_tail N`` (cycles
                                                       after the last beat), which the searches
                                                       set
``list``         list512, list513, cols5, cols32,      List capacity, marking and pairing
                 cols36
``review``       dr1_a then dr1_b, dr1_c, dr2_a,       Cases of the design review, unwind,
                 dr2_b, unwind, deep_unwind,           deep_unwind, dr2_b and pop_levels on every
                 plane3_table, pop_levels, rotated     plane, plane 3's block table, slot levels
                 runs, mark_levels                     kept through pops
``random``       rand_0 to rand_7, rotated             Back to back, with random traffic and a seed
``regs``         small cases                           Reset values, every register, SPARES clamping,
                                                       PSLVERR cases, ECC in the base, configuration
                                                       writes during a region, status reads while
                                                       the status changes
===============  ====================================  ==============================================

Sign-off allows twelve runs in design.json, so two more runs of the
testbench and the APB probe (tests/mutant_probes) are given to it as an
extra bench in its shared settings. Its coverage and mutants checks count
the extra bench while working but not at a release, and it runs on the RTL
alone. The three runs are listed below.

=================  ==================  ==============================================
Run                Cases               Checks
=================  ==================  ==============================================
``nodes_long``     nodes40001          Plane 0 is ABORTED at 262,145 nodes, the first
                                       count with bit 18 set, after about 0.4 million
                                       cycles of solver 0
``start_latency``  small_a, small_b    START with the core out of reset and while
                                       ``rst_n`` is asserted. BUSY must read 1 from
                                       the write on, and ``fail_ready`` must rise at
                                       the clk edge of section 2.5
APB probe          none                307 transfers, back to back and with idle
                                       cycles between them. PREADY must equal
                                       ``psel & penable`` at every pclk edge
                                       (Interface document, section 4.1), and the
                                       read data and PSLVERR of every register
                                       must be as given there
=================  ==================  ==============================================

The ``nodes_long`` run takes 2 to 3 s on the RTL. On c0's synthesized
netlist it took 19 s, and on a final netlist, which the simulator runs about
2.5 times slower, it would take about 50 s in each of the four runs.

Unit and build tests
--------------------

The solver has a unit testbench, with a list memory that imitates the SRAM
and its capture latency. It checks the verdict, the node count, the
backtracks and the slots against a model of the search of section 5 on
directed jobs and 3,000 random ones. It checks after each backtrack that the
next entry is examined within four cycles of the pop cycle, and so does an
assertion in the solver itself. The top-level testbench cannot see this bound
at the ports. The testbench stands in for the front end's registered slot
read port. It holds the job's slots only for the indices taken in the 51
cycles after the hand-off, with random values in the slots that are not
valid, and returns random data for an index taken at any other time. It also
checks that the solver drives index *k* in load cycle *k*. The front end
has a unit testbench, which checks the list words, the counts, the overflow,
the marks, the must-retire slots and the verdict priority against the rules
of section 4 on directed and random regions, starting from stale SRAM
contents. It reads the slots through the slot read port when the job is
offered, and again after the hand-off with the lane clock stopped, and checks
that each slot appears at the second clock edge after its index and that a
new index leaves the port unchanged until the edge.

Both solver counts are built and run. The testbench of section 13.3 covers
three solvers. tests/lanes3 and tests/lanes4 build the block with three and
with four solvers and run small_a, dr2_a, workload and small_b, checking the
results and the plane order. A smoke test of the top level runs with each
solver count and checks that plane 3 waits for solver 0 when there are three,
and that no solved plane is done within 53 cycles of its hand-off.
tests/xcheck starts the block from unknown values in the simulator's
four-state mode and checks that no control output (``fail_ready``,
``res_valid``, ``res_last``, ``pready``, ``pslverr``) is unknown after reset.

Netlists and sign-off
---------------------

The sign-off command runs the testbench on the RTL and on the synthesized
and final netlists, from three random start states and from all ones. It
measures line, branch and toggle coverage, and the share of planted mutants
that the testbench catches. It proves the final netlist equal to the
synthesized one and to the RTL, checks the crossings, the timing in both
modes at both corners, the layout, the power grid, the IR drop, DRC and LVS.
The whole command passed on the routed layout of run ``clean-4cedb55``
(frozen RTL, designed clock trunk), with SIGNOFF PASS on every check, metal
fill and the kit's density rules included. The mutants check
passes on the default draw (30 of 30 mutants over all modules and 18 of 20 in
control logic caught, 181 s) and on a second draw made for review with seed 2
(28 of 30 and 19 of 20, 222 s).

Surviving mutants
-----------------

A surviving mutant is answered with a better test, and the RTL is never
changed to remove one. The mutants that still survive are listed in the next
table, with the reason that no test catches them. Survivor 7 of the drop's
draw (the input stage's end-of-stream term with ``port_valid`` stuck at 1)
is answered by cases of the ``stalls`` run that send a region's last beat
after a gap of 31 cycles: ``last_beat`` in the base and ``ecc_last_span``
in the drop, where the end level holds the span filter busy and only a span
judged before its last word shows the early end.

Survivor 17 of the seed-2 draw (the core reset synchronizer's first stage
stuck at 1) is caught by the ``rst_core`` run, which ends with the checks of
``start_latency``: ``fail_ready`` rises at edge 5 in place of edge 6 after a
core reset with a START waiting. Survivor 109 (bit 18 of solver 0's node
count stuck at 0) is caught only by the ``nodes_long`` run of the extra
bench, in which plane 0 then ends as NO_REPAIR after 151,547 nodes in place
of ABORTED at 262,145. That run stays an extra bench because of its run
time on the netlists. While working, sign-off's mutants check counts the
extra bench, and the seed-2 draw catches 29 of 30 mutants over all modules
and 20 of 20 in control logic. At a release it counts the twelve runs of
design.json alone, which catch 29 of 30 and 19 of 20 (run ``seed2-rst-core``),
so survivor 109 still counts there, although the extra bench catches it. It
stays in the table for that reason.

=======  ====  ==============================  ==========================================
Draw     No.   Place and change                Reason
=======  ====  ==============================  ==========================================
Default  100   ``apb_regs``, ``~penable`` in   Survives at a release only. PREADY stays
               the capture term stuck at 1     1 in the cycle after each access phase,
                                               which the APB probe of the extra bench
                                               catches
Default  106   Must-repair pass of plane 3,    The extra write reaches only the retire
               ``read_flag`` stuck at 1 in     slot at ``retire_count``, which is not
               the slot write                  valid and is written again before it
                                               becomes valid
Seed 2   16    Clock gate of front end 1,      No effect at the ports. The gate's clock
               test enable inverted            runs all the time in ``func``, and in test
                                               mode it follows its enable as usual
Seed 2   109   Solver 0, bit 18 of the node    Survives at a release only. The
               count stuck at 0                ``nodes_long`` run of the extra bench
                                               catches it
Drop     103   As default 100                  Survives at a release only, as default
                                               100
Drop     109   As default 106                  As default 106
=======  ====  ==============================  ==========================================

Scripts of the project cover the rest. A scan shift simulation (planned)
shifts a pattern through each of the eight chains. The floorplan check
script measures utilization, the density of the spine and of each channel,
the SRAM keep-outs, the pin sides and bus order, the supply pins, the SRAM
positions and orientations, the channel widths, the vias at both ends of
each SRAM supply strip, the routing and grid layers, and the scan chains.
All its items passed in the frozen outline (commit ``8d6371b``). The
insertion-delay check (``make check-clock``) measures the insertion delay
and skew of ``clk`` on a routed layout at each corner (section 9).

Continuous integration runs the sign-off command's lock, design, bench and
mutants checks, the model tests, the unit testbenches of the solver and the
front end, the smoke test, tests/lanes3, tests/lanes4 and tests/xcheck. It
then runs the flow through placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
proves the placed netlist equal to the RTL, makes an early sign-off run on
the placed design, and runs the floorplan check script. Coverage joins it
from RTL freeze on.

Speed grades
============

The block has two speed grades in the same outline, with the same pins and
the same layout: 83.3 MHz and 100 MHz. At 100 MHz ``clk`` has 10.0 ns at
ss, 1.60 V, 100 C, with the same uncertainties (0.36 ns setup, 0.05 ns
hold). Everything else is the same at both grades: ``pclk`` at 20.0 ns,
scan shift at 40.0 ns, the port budgets in nanoseconds (so the inside
shares of the clk ports shrink by 2.0 ns, section 10), the insertion cap of
3.5 ns and the skew of 0.6 ns, the outline, pins and layers, and the IR
drop limit of 3% per rail, with each SRAM taken at 7.2 mW at 100 MHz (its
6 mW at 83.3 MHz, scaled with the clock). The cycle behaviour does not
change: the solver examines one entry per cycle and lands its decision and
slot update in that cycle, a backtrack reaches its next decision in at
most four cycles, SRAM reads have half a cycle, and a region of 128 blocks
in four planes still streams in 36,864 cycles, 369 us at 100 MHz.

Each grade has its own sign-off configuration: signoff/repair_analyzer.toml
at 83.3 MHz and signoff/repair_analyzer_fast.toml at 100 MHz, each with
its own limits, and one file of shared settings. Both grades read one
functional constraints file, constraints/func.sdc, which takes the clk
period from the variable CLK_PERIOD_NS (12.0 or 10.0, set by each
configuration's functional mode). The crossing and rst_n bounds follow the
period. The layout of each revision is built once, from the same file at
10.0 ns with scan_en and test_mode left free (LAYOUT_SCAN_FREE, set by the
flow's settings), and signed off at both grades. The layout built against 12.0 ns (release 1.0)
missed 10.0 ns by 0.631 ns in the base and 0.772 ns in the drop, in the
solver's loop, the count unit's marks, the compressor's decision, the
result unit's capture and the paths from the synchronized configuration;
built against 10.0 ns, with the RTL unchanged, every one of them meets it
(run record of the 100 MHz grade).
