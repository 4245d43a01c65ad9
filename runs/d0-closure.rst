=============================================
Revision d0: Closure and Release 1.7
=============================================

Revision d0 passed sign-off at both grades in its first full pass (runs
``d0-record1`` and ``d0-record2``, routed DEF ``595257ec…``; run record
"Revision d0: Trial and First Full Pass"). This record closes what that
pass left open, gives d0's hand-off views, and releases 1.7 with the base,
the drop, eco1, b0, c0, c1 and d0. d0's layout is not changed here: every
figure below is read from the layout of ``d0-record2``, and d0's DEF in the
release run is that one.

1. Limits and testbench
=======================

d0's limits at both grades, signoff/repair_analyzer_d0.limits.toml and
repair_analyzer_d0_fast.limits.toml, are the specification's files, copied
unchanged. They now hold the two goals of d0's RTL freeze, a die area of
3,942,030 to 3,942,060 um² and ``bench_region_result_cycles`` of at most
55,222, so patch 0005 no longer carries them and each bound stands once.

The testbench is locked with its pending list, tb/pending, whose one row
(``*``) lets the project list any open item with its reason. Sign-off takes
a single list of open items: with the locked tb/pending beside it, d0's
signoff/pending of patch 0005 stopped both of d0's sign-offs in the first
attempt of the release run.

.. code-block:: text

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

Patch 0005 now appends d0's two rows to tb/pending in d0's patched sources
and adds no signoff/pending (commit ``f3d5e8a``). tb/ on main equals the
locked files, and ``signoff lock`` passes on the base (8 of 8 files, 0
pending rows off the locked list). The d0 copy's tb/ differs from the
locked one by patch 0003 and by the two rows, and its lock check is not
applicable, as in every patched copy.

2. Solvers 2 and 3 in their quarters
====================================

The six trials of the first pass stand as the attempts (run record
"Revision d0: Trial and First Full Pass", section 3.4), and no further
trial was run. Solvers 2 and 3 stay 81.2% and 87.6% in their spine
quarters against the floorplan check's 90%, limited by the job and
must-repair registers of planes 2 and 3 in the channel between the SRAM
rows, which draw the solvers' slot flops to the middle line. The item
stays on d0's pending list and in the README.

Each solver reads only its own plane's list SRAM: with four lanes the
dispatch connects solver *p* to plane *p*, and the mux that hands plane 3
to solver 0 exists only with three. ``make REV=d0 solver-sram-slack`` (and
``GRADE=fast``) timed each solver's paths at that SRAM at ss, on the routed
layout with sign-off's parasitics of each grade (run ``d0-solver-slack``).
The table below gives the worst setup slack, 83.3 MHz first, then 100 MHz.

======  ===================  ===================  ===================  ===================
Solver  dout0 to capture     Capture to solver    Solver to addr0      csb0 (any start)
        (half cycle)
======  ===================  ===================  ===================  ===================
0       +4.095 / +3.095 ns   +7.637 / +5.637 ns   +2.848 / +0.848 ns   +3.975 / +1.975 ns
1       +4.343 / +3.343 ns   +7.651 / +5.651 ns   +2.827 / +0.827 ns   +3.854 / +1.854 ns
2       +4.082 / +3.082 ns   +7.686 / +5.686 ns   +2.664 / +0.664 ns   +3.949 / +1.949 ns
3       +4.310 / +3.310 ns   +7.838 / +5.838 ns   +2.808 / +0.808 ns   +3.411 / +1.411 ns
======  ===================  ===================  ===================  ===================

The read side costs nothing: solvers 2 and 3 take the captured word with
5.69 and 5.84 ns to spare at 100 MHz, against 5.64 and 5.65 ns for
solvers 0 and 1. On the address side solver 3 is within 0.04 ns of solvers
0 and 1. Solver 2's worst address path is 0.16 to 0.18 ns worse, and starts
at another register (``u_stack.open_level[1]`` against the prefetcher's
registers in solvers 0 and 1). Its extra delay is logic, an or4_1 of
1.42 ns, not clock latency, so the quarter miss cannot be named as its
cause. Hold at ss is at least +0.851 ns on every path. The miss therefore
costs at most 0.18 ns on one group of paths that keeps +0.664 ns at
100 MHz, and sets no grade's worst slack.

3. Worst paths after routing
============================

``make REV=d0 endpoint-classes`` at the routed stage, with sign-off's ss
parasitics of each grade and a bound of 1.0 ns, gave no endpoint under
1.0 ns at 83.3 MHz and 63 at 100 MHz (run ``d0-endpoints-route``). The table
below gives the 100 MHz endpoints by class.

===============================  =========  ==========
Class                            Endpoints  Worst (ns)
===============================  =========  ==========
Configuration into the lanes     3          +0.807
Solver loop                      11         +0.663
Count unit's marks               20         +0.801
Compressor's decision            5          +0.510
ECC filter                       1          +0.941
Result unit's capture            6          +0.548
Other (bank gate enables, lane)  17         +0.533
===============================  =========  ==========

The compressor's decision in plane 2's front end limits the 100 MHz grade
(+0.510 ns; sign-off reads +0.512 ns). Its three worst paths start at
``g_lane[2].u_lane.error_q`` and end at ``u_compressor.decide_fails[0]``,
``[1]`` and ``[2]`` (+0.510, +0.562 and +0.774 ns). Each has 13 stages and
no SRAM. The register's clock-to-output takes 0.89 ns, the ECC filter's
mask (or2b_4 and and2) fans out to all 32 flags, and about 825 um of wire,
west from (845, 868) to (503, 865) and north to (500, 1,335) um, costs
about 2.2 ns with its three repeaters. A five-level adder tree then counts
the flags in 4.4 to 4.8 ns. The same path in plane 0 has +0.852 ns with
about half the wire.

If the class had to gain slack, the first step would be in the RTL: count
the registered line flags and clear the 3-bit count under the span clear,
so that ``error_q`` drives one select in place of 32 masks ahead of five
adder levels. It would need the equivalence check and the bench. The
layout's step would be to keep plane 2's adder tree and decision registers
beside its ECC filter's line registers, by a region or net weights, since
plane 0 gains 0.34 ns from the shorter wire. Neither was run, since both
grades pass.

4. Clock power against c0's
===========================

d0's clock network takes 12.806 mW at 83.3 MHz against c0's 13.083 mW
(sign-off's figures of run ``d0-record2`` and of a sign-off of c0's
released layout in the project's build folder, whose power equals that of
run ``c0-record2``). ``make
clock-power-classes`` splits it by class from the power check's own inputs
(the database, the tt parasitics and the workload's activity), and the
classes add up to sign-off's figure on both layouts. The table below
compares them (run ``d0-clock-power``).

==========================  ===============  ========  ============  ===============  ==============
Class                       mW, d0 / c0      Change    Cells         Cap (pF)         Open share
==========================  ===============  ========  ============  ===============  ==============
Trunk                       1.883 / 2.067    -0.184    127 / 138     5.59 / 6.12      1
Ungated leaves              2.553 / 2.303    +0.250    117 / 91      7.73 / 7.09      1
Gates, first level          0.326 / 0.333    -0.008    78 / 78       1.81 / 1.96      0.198 / 0.197
Bank gates below a gate     1.683 / 1.641    +0.042    359 / 352     8.15 / 8.20      0.201 / 0.197
Gated leaves                5.848 / 6.262    -0.414    767 / 599     65.35 / 55.66    0.282 / 0.357
pclk, all classes           0.514 / 0.477    +0.037    41 / 34       2.93 / 2.81
Clock network               12.806 / 13.083  -0.277
==========================  ===============  ========  ============  ===============  ==============

The cause is the layout of front end 3's gated tree, with no fault. Front
end 3's lane gate and its leaves take 1.785 mW in d0 against 2.140 mW in
c0 (-0.355 mW). Their capacitance is 4.19 pF against 5.24 pF, because c0's
plane 3 registers spread over 944 um and d0's over 769 um, which accounts
for about -0.32 mW. About -0.03 mW is activity: in c0, plane 3 waits for
solver 0, so its lane gate is open 37,721 cycles of the workload against
37,031 for the other lanes and for d0. The trunk is 0.184 mW smaller (11
cells and 0.53 pF fewer). Against that, d0 pays 0.250 mW for the longer
ungated leaves of the wider die, 0.042 mW for seven more bank gates and
0.037 mW on pclk. The fourth solver costs 0.030 mW: its 10.2 pF tree is
open 322 cycles, while solver 0's is open 583 cycles in place of 905, and
the solvers' open cycles add up to 1,524 in both. The gated leaves
therefore carry more capacitance (solver 3's mostly idle tree) and less
power.

The faults that a gate held shut, a net without activity or a sink
missing from the tree would show were looked for and not found:

* Both runs used the same workload (``+test=workload``, the same case
  file and testbench task; the solve_load case added to ``nodes`` does not
  enter it) over 458.55 and 459.94 us.
* d0's tree reaches 13,718 register clock pins, equal to its 13,718
  registers, and 12 SRAM clock pins. The 96 pins it does not reach are
  spare cells'.
* 88 gates in d0 (90 in c0) never open in the workload, and they clock
  the same 704 ``mark_column`` registers of the count units, which the
  workload never loads. No d0 gate is held shut where its c0 twin opens
  (``scripts/clock_power_compare.py``), and no test enable is active.

The script fails when an input is missing, when the classes do not add up
to sign-off's figure (seen with a report raised by 1 mW), and the compare
fails on a gate table in which front end 3's lane gate never toggles.

5. Hand-off views
=================

``make REV=d0 views`` and ``make REV=d0 views GRADE=fast`` wrote d0's views
in the project's build folder, from a layout whose routed DEF equals that
of ``d0-record2`` (run ``views-d0``). ``make REV=d0 check-views`` read each
grade's views back in a parent design and passed, and ``make REV=d0
check-views-damaged`` caught 11 of 11 damaged copies at each grade. The
summary lines of the timing reports are given in the Integration Notes
(section 11). The insertion delay, pin positions, supply points and power
that a chip needs for d0 are in the Integration Notes, section 8.5.

6. Release 1.7
==============

Run ``release-f3d5e8a`` is ``make REV=<rev> signoff
SIGNOFF_ARGS=--release`` for each of the seven revisions, each in a clean
clone of the release commit ``f3d5e8a`` with a build folder of its own, on
eight threads each. c1, d0 and c0 ran side by side first. A second wave of
four revisions at once ran the machine out of memory (the kernel stopped
two of the sign-off command's processes at 8.6 GB each), and the runs of b0, eco1,
the drop and the base were stopped with it. They ran again from fresh
clones, three at a time and then the base (3,480 s for b0, 3,678 s for
eco1, 3,451 s for the drop and 2,388 s for the base; c1, d0 and c0 took
3,626, 3,333 and 3,697 s). The verdicts are given below.

==========  ======================  ======================  ==============  ==================
Revision    83.3 MHz                100 MHz                 Own checks      Routed DEF
==========  ======================  ======================  ==============  ==================
Base        PASS, 30 passed         PASS, 30 passed         pass            as release 1.6
Drop        PASS, 30 passed         PASS, 30 passed         pass            as release 1.6
eco1        PASS, 30 passed         PASS, 30 passed         pass            as release 1.6
b0          PASS, 30 passed         PASS, 30 passed         pass            as release 1.6
c0          PASS, 30 passed         PASS, 30 passed         pass            as release 1.6
c1          PASS, 30 passed         PASS, 30 passed         pass            as release 1.6
d0          PASS, 29 passed         PASS, 29 passed         pass but two    as ``d0-record2``
                                                            solver items
==========  ======================  ======================  ==============  ==================

Not applicable are the lock check in every patched copy, which has no
locked files beside it (the base's ran in its clone and passed), the frozen
check of the base and of d0, which freeze nothing, and rebuilt, levels and
faults everywhere, which list nothing. d0 therefore passes 29 checks where the others pass 30, goals (5 of 5, the die area and
``bench_region_result_cycles`` among them) and record (18 of 18) included.
The routed DEFs of the base, the drop, eco1, b0, c0 and c1 are byte for
byte those of release 1.6 (``93e81060…``, ``a71ae31a…``, ``77209f7c…``,
``4806b4bb…``, ``b1b63d48…``, ``103d90ec…``), and d0's is ``595257ec…``, that
of ``d0-record2``. d0's own checks pass but for the
floorplan check's two solver items, which stand on its pending list: the
clock check at every corner and mode, the scan shift of 8 chains in 2,415
cycles, the four-state checks of the RTL and the routed netlist and the
gate enables. An excerpt of d0's 100 MHz sign-off:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 193 s
   PASS  clocks       16 of 16 items passed, 363 s
   PASS  power        4 of 4 items passed, 588 s
   PASS  routing      6 of 6 items passed, 626 s
   PASS  ir           2 of 2 items passed, 705 s
   PASS  lvs          10 of 10 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1455 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS repair_analyzer_d0_fast-d0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

d0's figures in the release run equal those of ``d0-record2``: setup
+2.440 and +0.512 ns at ss, hold +0.536 ns at ss and +0.139 ns at ff,
power 72.600 and 86.821 mW, IR drop 0.316% and 0.378%, and
``bench_region_result_cycles`` 53,021. ``make ci`` passed from a fresh
clone of the release commit with an empty HOME, beside the release's
sign-offs: 17 of 17 steps in 1,321 s, d0's step 389 s (run
``ci-f3d5e8a``).

7. Still open
=============

* d0's solvers 2 and 3 stand 81.2% and 87.6% in their spine quarters
  against 90% (d0's pending list). The miss costs at most 0.18 ns on one
  group of paths (section 2).
* The 100 MHz grade of d0 keeps +0.512 ns, limited by plane 2's compressor
  decision (section 3). Nothing was tried on it.
* The open items of release 1.6 stand: the 3.3 ns insertion aim missed on
  c0 and c1 (3.330 and 3.338 ns), hold at ff of +0.043 ns on c0 and c1,
  survivor 109 caught only by the extra bench, the leaves over their 0.8 ns
  share, utilization under 46%, the released revisions' tree stage reading
  the placement from before repair, and c0's proof in functional mode
  only.
