=============================================
Revision d0: Trial and First Full Pass
=============================================

Revision d0 is a derivative of c1 for high-throughput testers, with one
solver for each plane (``LANES`` = 4, ID 0x494A0400), laid out again from
synthesis in a 3:2 outline of its own (d0's Specification, section 12.16).
This record covers the trial that fixes the outline, the first full pass
through sign-off at both grades, and d0's RTL freeze. The base, the drop,
eco1, b0, c0 and c1 are not touched: every change of the flow for d0 is
taken under ``REV=d0`` or lives in files that only d0 reads
(flow/config_d0.mk, flow/d0/), and their routed DEFs, rebuilt from commit
``0c992b1``, equal release 1.6's byte for byte (run
``released-defs-0c992b1``).

1. Patch series and limits
==========================

d0 is the patch series in eco/d0, applied by ``eco/d0/apply.sh`` after
c1's. The table below lists the patches.

=====  ======================  ==========================================================
No.    Patch                   Changes
=====  ======================  ==========================================================
0001   rtl-four-solvers        The top's ``LANES`` default 4, ID 0x494A0400
0002   model-revision-d0       The model's ID and its tests
0003   testbench-d0-id         The testbenches' ID, and the bound on solve_load's tail
0004   docs-d0                 Specification section 12.16 and the Interface document
0005   signoff-d0              The configurations of both grades and their shared file
=====  ======================  ==========================================================

The limits of d0, signoff/repair_analyzer_d0.limits.toml and
signoff/repair_analyzer_d0_fast.limits.toml, are the specification's locked
files, copied unchanged. They hold no outline and no bound on
``bench_region_result_cycles``; section 5 gives the figures from which both
are to be set. The two configurations share common/repair_analyzer_d0.toml,
which carries the block's shared settings but for the supply points, which
scripts/supply_sources.py writes from d0's routed DEF (242 points, 121 at
each edge, on the met5 strap ends at x = 0.80 and 2,430.88 um, Design
Review D0-4), and the frozen start, which d0 does not have. Each grade
keeps c0's power goal.

2. Function and tests
=====================

The testbench gains the ``solve_load`` case at the end of the ``nodes``
run, unrotated (Design Review D0-1): 128 blocks on four planes at one beat a
cycle, with ``res_ready`` held high, in which every plane needs a long
search. The case is written by the case generator and has the same bytes on
every revision. The ``rst_core`` run ends with the START latency checks of
the ``start_latency`` run, which stays an extra bench. Every other run's
port trace is unchanged on every revision, and the traces of ``nodes`` and
``rst_core`` are unchanged up to their old ends (run ``bench-solve-load``).
The figures of the case on the RTL are given below (``FIGURE
region_result_cycles`` and ``region_result_tail``).

=========  ==================  ================  ====================================
Revision   Region to last      Cycles after the  Searches
           result word         last beat
=========  ==================  ================  ====================================
c1         67,461              30,597            planes 0 and 3 in a row on solver 0
d0         53,021              16,157            side by side
base       67,444              30,580            as c1
=========  ==================  ================  ====================================

The four searches take 9,963, 10,352, 9,039 and 9,872 nodes in 15,322,
15,617, 13,763 and 14,787 clk cycles. d0's cycles after the last beat are
52.8% of c1's, under the 60% of d0's Specification. The drop, eco1, b0 and c0 give c1's
figures. Sign-off's bench check on the base read
``bench_region_result_cycles`` as 67,444. Its record check then failed on the
two new figures, which runs/signoff.csv did not hold for the released
revisions; their rows were added from sign-off's bench check on each
revision's patched copy at both grades, and the whole sign-off of the base
and of c1 at 83.3 MHz passed with them, 30 checks each, own checks included
(run ``bench17-0c992b1``).

With seed-2 mutant 17 the ``rst_core`` run now fails, so the seed-2 draw
catches 29 of 30 and 19 of 20 by design.json's runs alone, the figures that
bind at a release (run ``seed2-rst-core``). Survivor 109 is caught only by
``nodes_long``, which stays an extra bench because of its run time on the
netlists.

``make d0-compare`` compares every bench run of c1 and d0 region by region
(Design Review D0-3): the same words in every complete region and the same
register reads at its end, ID aside, the same words in order in a cut
region, and no d0 word later than c1's while the bench's inputs are the
same. On d0's RTL 15 of 15 runs matched (157 regions, 29 of them cut by a
reset, 3,182 words; 89 s, run ``d0-compare-rtl``), on the synthesized
netlist 15 of 15 (149 s, run ``d0-compare-synth``), and on the routed
netlist too (section 4.3). The compare failed all
15 runs on a d0 copy with one bit of plane 3's node count word flipped and
on a copy that sends the maps in the order 0, 1, 3, 2.

``make d0-mutants`` mutates d0's two changed RTL lines. All 36 mutants were
caught (run ``d0-mutants``): the 33 of the ID by the ``regs``, ``rst_apb``,
``rst_both`` runs and the top smoke test, ``LANES`` 4 to 2 and 4 to 5 by 15
runs. ``LANES`` 4 to 3 gives the same words in every region and first
survived; it is now caught by d0's bound on solve_load's tail (18,358 cycles,
60% of c1's 30,597), which its 30,597 cycles fail. tests/lanes3 and
tests/lanes4 pass.

CI gains the step ``ci-d0``: d0's series, sign-off's lock, design and bench
checks with d0's configuration in its patched copy, the region compare on
the RTL, and d0's flow through placement with its checks and sign-off's
early run. CI passed 17 of 17 steps from fresh clones of ``b57cac5`` (850 s,
beside a sign-off run, run ``ci-b57cac5``) and of ``08555ba`` (879 s, run
``ci-08555ba``), with ``ci-d0`` at 272 and 276 s.

3. Trial
========

3.1 Synthesis
-------------

Synthesis of d0 with c0's settings (the bank gates, the kept banks and the
ungated units) gives 48,009 logic cells and the eight SRAMs, against the
plan's estimate of about 48,000, c0's 39,790 and the locked ceiling of
74,000 (sign-off's size check). The cells by
unit, from a synthesis that keeps the hierarchy (``make REV=d0 counts``),
are given below: four solvers of 7,868 logic cells each against c0's three.

=======================  =========  =======  =========
Unit                     Instances  Logic    Registers
=======================  =========  =======  =========
lane_solver_slots        4          15,528   3,016
lane_solver_stack        4          12,348   3,720
lane_count               4          7,634    2,368
lane_solver_prefetch     4          2,456    628
plane_lane               4          2,354    304
lane_ecc_filter          4          2,183    844
lane_must_repair         4          1,677    612
lane_compressor          4          1,320    440
lane_solver              4          1,140    184
Others                   44         4,424    1,602
Total                    80         51,064   13,718
=======================  =========  =======  =========

3.2 First outline
-----------------

The first outline, 2,419.44 x 1,612.96 um (593 rows), came from
scripts/outline.py for the plan's 690,000 um2 of cells at 46%. c0's scripts
placed the SRAM groups, fences, channels, pins, grid and spare clusters
against the new core with no change: the extra width went to the spine
(485.06 um against c0's 436) and the extra height to the channel between
the rows. Placement against 10.0 ns, with scan flops, clock gates, OCV and
uncertainty in, gave the figures below (run ``d0-trial-place1``; the
floorplan check and ``make REV=d0 endpoint-classes ENDPOINT_STAGE=place``).

==============================  ====================
Figure                          First outline
==============================  ====================
Cells without spares            685,616 um2
Utilization without spares      45.42%
Spine                           59.9%
Spine, south half               60.6% (fails 60%)
Spine, north half               59.3%
Solvers in their quarter        97.5, 97.4, 82.0 and 87.0%
Setup at ss, placed             +0.943 ns (ECC filter)
==============================  ====================

Placed timing is well inside the trial's bound of -0.5 ns, and no path
needed an RTL change. The worst classes were the ECC filter's count and the
result unit's capture from ``res_ready``, both near +0.95 ns.

3.3 Outline from the placed area
--------------------------------

At 46%, scripts/outline.py gives 2,415.36 x 1,610.24 um (592 rows) from the
placed 685,616 um2, smaller than the first outline, in which the spine's
south half already failed its budget. The spine therefore sets the outline
(Design Review D0-2), and the fences stay as they are. scripts/outline.py
gained the rule: with ``--spine-used``, the cell area that placement put in
each half of the spine, it grows the outline row by row until both halves
meet ``--spine-max``. Its model of the spine reproduces the placed layout's
open areas (377,096 and 376,912 um2 in the first outline). The candidates
are given below.

====================  ====================  ====  ========  ============  ============
Rule                  Die (um)              Rows  Util.     South half    North half
====================  ====================  ====  ========  ============  ============
46%                   2,415.36 x 1,610.24   592   45.81%    over 60.6%    over 59.3%
Spine under 60%       2,423.52 x 1,615.68   594   45.03%    59.9%         58.7%
Spine under 59%       2,431.68 x 1,621.12   596   44.27%    58.7%         57.5%
====================  ====================  ====  ========  ============  ============

The outline at 60% leaves 0.1 points to the south half, less than the
spread between two placements, so d0 takes the smallest outline in which
both halves stay under 59%: 2,431.68 x 1,621.12 um, 3,942,045 um2, with the
core at (13.80, 16.32) to (2,417.76, 1,607.52) um (585 rows of the core,
596 of the die). Placed again there (run ``d0-trial-place2``), the cell
area moved by +0.34% and the figures came out as below.

==============================  ====================  ====================
Figure                          Predicted             Placed
==============================  ====================  ====================
Cells without spares            685,616 um2           687,946 um2
Utilization without spares      44.27%                44.42%
Spine                           58.1%                 58.3%
Spine, south half               58.7%                 59.3%
Spine, north half               57.5%                 57.4%
Solvers in their quarter                              98.0, 96.8, 81.2 and
                                                      87.6%
Setup at ss, placed                                   +0.986 ns (result
                                                      unit's capture)
==============================  ====================  ====================

The spine's halves meet the budget by 0.7 and 2.6 points, and the
utilization is 44.42%, under the 46% that the outline would have had
without the spine's rule. The setup endpoints under 1.5 ns of slack at ss
are given by class below (``make REV=d0 endpoint-classes
ENDPOINT_STAGE=place ENDPOINT_BOUND=1.5``, 10.0 ns, parasitics estimated
from placement, ideal clocks). The solvers' own loop, the class that the
plan watched, has 1.284 ns in hand.

========================  =========  ========
Class                     Endpoints  WNS (ns)
========================  =========  ========
Result unit's capture     13         +0.986
ECC filter                10         +1.113
Count unit's marks        78         +1.122
Compressor's decision     9          +1.179
Solver loop               15         +1.284
Other                     3          +1.459
========================  =========  ========

3.4 Solvers in their quarters
-----------------------------

Solvers 0 and 1 stand in their quarters of the spine, but 18.8% of solver
2's cell area and 12.4% of solver 3's lie below the middle of the channel
between the SRAM rows, in the south quarters beside them, within 115 um of
the line. They are flops of the slot registers (``u_slots``), whose nets
run to the rest of their own solver (a few are prefetch flops). The north
quarters also hold the
result unit, the register file and the crossings near the north pins, and
the solvers give way downward. Six trials, on scratch copies, are listed
below. None is kept, and the floorplan check's solver items fail on solvers
2 and 3 (threshold 90% of each solver's area in its quarter).

=============================================  ============================================
Trial                                          Result
=============================================  ============================================
A region over each whole quarter               GPL-0303: the spine's other logic had no
(``d0-trial-incl``)                            rows left
Exclusive boxes at 60%, level with the list    Solvers 100% in place, but 712,922 um2 of
SRAM's data pins (``d0-trial-excl``)           cells, spine 62.6%, placed setup -1.034 ns
                                               (SRAM port-1 read), solver loop -0.458 ns
Exclusive boxes at 60% against the middle      Solvers 100% in place, but repair grew the
line (``d0-trial-mid``)                        cells to 800,458 um2 (spine 73.3%)
scan_en left unbuffered and at 0 during        No change: 97.1, 94.4, 83.0 and 83.4%
global placement (``d0-trial-scan``)
Weight 3 at global placement on every net      No change: 96.6, 95.3, 83.2 and 86.4%, and
among one solver's cells and unnamed cells     the spine's south half at 60.2%
(``d0-trial-weight``)
Fences of planes 2 and 3 ending at the north   No change: 98.1, 96.8, 81.2 and 87.7%; the
SRAMs' halo, the north margin strips left to   spine's north half at 57.2%, placed setup
the spine's logic (``d0-trial-strip``)         +0.198 ns
=============================================  ============================================

The boxes are kept as an option of flow/d0/regions.tcl (``make REV=d0
SOLVER_REGIONS=EXCLUSIVE``), level with the data pins; the default is none.
The last trial, the other relief that Design Review D0-2 names, in its
simplest form, shows that the north quarters are not short of room. The pull comes
from the channel between the rows: the job registers and the must-repair
units of planes 2 and 3, from which the slot registers load, stand in it
at y = 811 to 941 um, at the bottom of their fences, and the slot flops of
solvers 2 and 3 gather along the middle line beside them.
The paths that the plan feared, from a solver to another plane's list SRAM,
are gone in every case, since solver *p* reads plane *p* alone.

3.5 Power of the fourth solver
------------------------------

Before the first layout the fourth solver's share was estimated from c0's
sign-off of its released layout (DEF ``b1b63d48...``, 72.872 mW) by unit
(``make REV=c0 power-units``). On the workload, whose searches are short,
c0's solvers take 0.342, 0.187 and 0.195 mW at 83.3 MHz (0.410, 0.224 and
0.234 at 100 MHz), most of it the clock to their gates and the flops below
open gates. Solver 0 serves two planes there. With four solvers the work of
plane 3 moves to solver 3, so the estimate for the solvers is four idle
shares of about 0.19 mW plus the same work: about 0.76 mW against c0's
0.72, or +0.04 mW at 83.3 MHz (+0.05 at 100 MHz). The leakage of the
fourth solver's 8,200 cells and the longer trunk come on top.

4. First full pass
==================

The first full pass ran in a fresh clone of commit ``34bb8f5`` (run
``d0-record1``, ``make REV=d0 signoff-revision SIGNOFF_ARGS=--record``, 43
minutes): scan chains, clock tree, routing, fill, GDS, sign-off at both
grades and the own checks. Its DEF (``595257ec...``) equals that of the
working build, so the layout repeats from committed files. The 100 MHz
grade and the 83.3 MHz grade sign off the same layout, built against 10.0
ns.

4.1 Layout
----------

The eight chains hold 1,902 or 1,903 clk flops each on chains 0 to 6 and
401 pclk flops on chain 7 (13,718 in all). The trunk is c0's, built again
for the new die: 35 inverters on 22 trunk and branch nets from the
northeast pin, with the tree builder making the 34 leaf nets' trees below
the gates and taps. Global routing left 4,249 tracks of overflow against
c0's 11,934 on its released layout, its tightest area at 131% (at
(1,987, 1,546) um, in the north margin over plane 3's column channel), and
detailed routing ended with no violation. The routed layout and the
placement beside the global route's congestion map are shown below
(``make REV=d0 doc-images`` on a build with the same DEF).

.. image:: ../doc/images/routed_d0.png
   :width: 500
   :alt: Routed d0: two groups of four SRAMs at the west and east edges,
         the front ends in the channels between them, the four solvers and
         the central units in the 497 um spine

.. image:: ../doc/images/congestion_d0.png
   :width: 500
   :alt: Placed d0 beside its global-route congestion map, the crowded
         gcells in plane 2's column channel and at the column channels'
         north mouths

The clock check (``make REV=d0 check-clock``) passed at every corner and
mode. Its figures for clk are given below, with c1's of run ``c1-record1``;
shift mode gives the same.

======  ==============================  ==============================
Corner  c1 min / mean / max, skew       d0 min / mean / max, skew
======  ==============================  ==============================
ss      2.916 / 3.141 / 3.338, 0.422    2.989 / 3.159 / 3.352, 0.362
ff      1.178 / 1.280 / 1.382, 0.204    1.195 / 1.291 / 1.371, 0.177
tt      1.703 / 1.820 / 1.954, 0.251    1.714 / 1.830 / 1.944, 0.231
======  ==============================  ==============================

The latest register at ss arrives at 3.352 ns, under the plan's aim of 3.4
ns and the 3.5 ns cap, and the skew of 0.362 ns is under the 0.6 ns cap.
Sign-off's clocks check reads 3.351 ns of latency and 0.504 ns of skew.

4.2 Sign-off
------------

Both grades gave SIGNOFF PASS, 28 checks passed at each. Lock, frozen,
rebuilt, levels and faults have nothing to judge in the patched copy, and
record wrote the figures that runs/signoff.csv now holds. The figures are
given below with c1's of run ``c1-record1``.

==============================  ====================  ====================  ====================
Figure                          c1                    d0, 83.3 MHz          d0, 100 MHz
==============================  ====================  ====================  ====================
Setup at ss                     +1.996 / +0.698 ns    +2.440 ns             +0.512 ns
Setup at ff                     +4.392 / +2.812 ns    +4.410 ns             +2.692 ns
Hold at ss / ff                 +0.391 / +0.043 ns    +0.536 / +0.139 ns    same
Shift setup at ss               +16.646 ns            +16.951 ns            same
Power at tt (goal)              72.914 / 87.205 mW    72.600 mW (76.0)      86.821 mW (91.0)
SRAMs, clock, sequential,       c0: 48.7, 13.1, 9.6,  48.7, 12.8, 9.6, 1.5  58.4, 15.3, 11.4, 1.8
combinational (mW)              1.5
Static IR drop, worse rail      0.314% / 0.376%       0.316% (5.7 mV)       0.378% (6.8 mV)
Region to last result word      67,461                53,021                53,021
Cells placed, cell area         c0: 55,596, 625,501   64,404, 722,906 um2   same layout
DRC, LVS, antennas              clean                 clean                 clean
Sign-off's mutant draw          not read here         30 of 30, 18 of 20    same
==============================  ====================  ====================  ====================

Short excerpts of the two reports follow (``make REV=d0 signoff-revision``
in run ``d0-record1``; each check's log is in the grade's sign-off folder).

::

    signoff 1.6d: repair_analyzer_d0-d0 (block, sky130hd)
    PASS  bench        16 of 16 items passed, 52 s
    PASS  slack        45 of 45 items passed, 243 s
    PASS  clocks       16 of 16 items passed, 394 s
    PASS  power        4 of 4 items passed, 487 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  ir           2 of 2 items passed, 540 s
    PASS  lvs          10 of 10 items passed, 824 s
    PASS  drc          3 of 3 items passed, 1124 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS repair_analyzer_d0-d0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    signoff 1.6d: repair_analyzer_d0_fast-d0 (block, sky130hd)
    PASS  slack        45 of 45 items passed, 135 s
    PASS  power        4 of 4 items passed, 362 s
    PASS  drc          3 of 3 items passed, 1069 s
    SIGNOFF PASS repair_analyzer_d0_fast-d0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The fourth solver costs no power at tt on the workload: d0 takes 0.314 mW
less than c1 at 83.3 MHz and 0.384 mW less at 100 MHz, against the estimate
of section 3.5 of a few hundredths more. The difference lies in the clock
power, 12.8 mW against c0's 13.1 mW at 83.3 MHz, whose cause was not
analysed in this pass. The mutant draw on
d0's RTL leaves survivors 105 and 110, the changes of the default draw's
100 and 106 (d0's Specification, section 13).

4.3 Own checks
--------------

The own checks of ``make REV=d0 signoff-revision`` gave the results below.

=======================================  ===============================================
Check                                    Result
=======================================  ===============================================
Clock check, 3 corners, 2 modes          Pass
Floorplan check                          Fails on solvers 2 and 3 (81.2 and 87.6% in
                                         their quarters, section 3.4); outline, spine
                                         and halves, fences, keep-outs, SRAMs,
                                         channels, pin edges, supply, layers, chains
                                         and spares within 150 um pass
Scan shift, routed netlist               8 of 8 chains, 2,415 shift cycles
Four-state check, RTL and routed         Pass, 9 result words, no unknown control
netlist                                  output
Gate test enables, synthesized and       Pass: 328 and 453 gates
routed netlists
=======================================  ===============================================

The two misses stand in d0's signoff/pending with their figures. The
floorplan check's new items were each seen failing: the spine's south half
on the first outline, the solvers' quarters on d0's layout, and ``make
REV=d0 check-floorplan-damaged`` catches a copy with 211 of solver 0's cells
moved north out of its quarter and a copy with the die 100 um wider than
its core and pins, beside the ten spare damages (run ``d0-fp-damaged``).
On the routed netlist of this layout, ``make d0-compare D0_SIDE=route``
matched 15 of 15 runs region by region (265 s, run ``d0-compare-route``).

5. RTL freeze
=============

d0's RTL is frozen with this record: the patch series eco/d0 as of the
record's commit, with c1's series below it. A later change to d0's RTL
needs a reason from a report, a review or a failing test. The testbench is
frozen with it, solve_load and its bound included. The figures of the
freeze are given below.

==============================  ==========================================================
Item                            d0 at its freeze
==============================  ==========================================================
Die                             2,431.68 x 1,621.12 um, 3,942,045 um2, 3:2, 596 rows
Core                            (13.80, 16.32) to (2,417.76, 1,607.52) um, 2,403.96 x
                                1,591.20 um, 585 rows
Utilization without spares      44.42% placed (687,946 um2 of 1,548,873 um2), run
                                ``d0-trial-place2``
Spine                           58.3%; south half 59.3%, north half 57.4% (budget 60%)
Synthesis                       48,009 logic cells and 8 SRAMs; 13,718 registers
solve_load, region to last      c1 67,461 (30,597 after the last beat); d0 53,021
result word                     (16,157, 52.8% of c1's)
Power at tt, workload           72.600 mW at 83.3 MHz, 86.821 mW at 100 MHz (run
                                ``d0-record1``)
==============================  ==========================================================

The outline and the throughput bound are to join d0's locked limits. Until
they do, d0's shared sign-off settings hold them as goals: ``die_area_um2``
between 3,942,030 and 3,942,060 um2, and ``bench_region_result_cycles`` at
most 55,222, the stream's 36,864 cycles and 60% of c1's 30,597 after the
last beat. Run ``d0-record2`` signed off the commit that adds them
(``74bfdfa``, fresh clone, ``make REV=d0 signoff-revision``): SIGNOFF PASS
at both grades with 29 checks passed at each, the goals 5 of 5 (the
grade's power goal, the stream's region, the die area's two bounds and the
throughput bound)
and the record 18 of 18 against d0-record1's figures. Its DEF is
``595257ec...`` again, and its own checks gave the results of section 4.3.

6. Not run or open
==================

- Solvers 2 and 3 stand 81.2% and 87.6% in their quarters, against the
  floorplan check's 90% (section 3.4). No region kept them there without a
  larger cost, and the cause was found only in part: their slot flops lie
  along the middle line, beside the job registers and must-repair units of
  planes 2 and 3 in the channel between the rows, from which they load.
  Freeing the north margin strips changed nothing (``d0-trial-strip``).
- The clock power of d0 is under c0's for a cause not analysed.
- The hand-off views of d0 and its release are left to the closure that
  follows. The six trials of section 3.4 ran on scratch copies of the
  flow's files and do not rebuild from a commit, but for the exclusive
  boxes level with the data pins (``SOLVER_REGIONS=EXCLUSIVE``).
- The lock check has nothing to compare in the patched copy, where sign-off
  finds no lock; the copies of d0's limits in signoff/ equal the locked
  files.
