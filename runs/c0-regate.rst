==============================================
Power Recovery of Revision c0, Second Round
==============================================

Revision c0's first round (the run record "Power Recovery of Revision c0")
signed off every target but power: 79.1 mW at 83.3 MHz and 94.6 mW at
100 MHz against goals of 76.0 and 91.0 mW. The second round measured where
the front ends' clock power goes, by sub-unit, and acted on the two largest
shares that a change can reach: the must-repair pass, which idles on a
running clock, and the copies of the bank gates, which placement made
necessary by spreading each bank. c0 keeps its name, its ID and b0's cycle
behaviour. Attempts of this round are numbered from 4 (Specification,
section 12.14).

1. Baseline
===========

Run ``c0-base`` lays out c0-record1's RTL with one flow change alone: c0's
tree stage continues from the placement that the repair after placement
saved (``3_6_place_repair_timing``), the one that the floorplan check reads,
where every revision's stock tree stage had read the placement before that
repair. The repair had changed the placement as follows
(``scripts/placement_dump.tcl``, ``scripts/placement_delta.py``).

=====================  ===========================================
Change                 Cells
=====================  ===========================================
Added                  616 (inverters 105, nand2 85, nor2 70, ...)
Removed                637 (buffers 125, inverters 75, ...)
Resized                5,311
Moved                  2,021, by 1.14 um on average, 11.9 um at most
=====================  ===========================================

The repair took setup at placement (10.0 ns, ideal clocks) from -0.146 to
+0.955 ns. The tree built from it is given below beside c0-record1's
(``make check-clock`` at ss, nominal, func mode).

==========================  ==============================  =========
Layout                      Insertion min/mean/max (ns)     Skew (ns)
==========================  ==============================  =========
c0-record1, routed          2.957 / 3.221 / 3.439           0.482
c0-base, tree stage         2.961 / 3.121 / 3.293           0.332
c0-base, routed             2.976 / 3.279 / 3.955           0.978
==========================  ==============================  =========

The baseline's tree met the 3.3 ns aim at the tree stage, but its routed
layout failed the clock check at ss: the latest register,
``g_lane[1].u_lane.u_count.mark_column[0]``, stands 76 um from the bank gate
copy that it joined as a lone register, and that gate's routed output took
0.54 ns with a slew of 0.29 ns. The baseline was laid out to measure power
only, and its figures (sign-off's power check alone, ``--only power``) are
79.087 mW at 83.3 MHz and 94.553 mW at 100 MHz, against c0-record1's 79.093
and 94.575 mW.

2. Where the power goes
=======================

``make subunit-activity`` runs the workload on c0's RTL with a cycle trace
of every register and counts, for each sub-unit, the cycles in which any of
its registers takes a new value. The run has 38,328 cycles of clk at
83.3 MHz (38,362 at 100 MHz, with the same load counts). ``make
subunit-power`` splits sign-off's power of the baseline among the
sub-units: each clock cell strictly below a lane gate or its copy is shared
among the register clock pins below it. Both scripts were seen to fail on a
missing, cut or garbled trace, a sub-unit without registers, a failed bench
run, a missing column and a clock column that does not add up to sign-off's
figure (``make subunit-damaged``).

The table gives the four front ends together, at 83.3 MHz (run ``c0-base``).

==========================  =====  ==============  ==================  ==============
Sub-unit (4 front ends)     Flops  Load cycles     Clock below the     Flops (mW)
                            each   (share)         lane gates (mW)
==========================  =====  ==============  ==================  ==============
Input registers, control    61     48.1%           0.61                0.40
Compressor                  110    72.1%           1.06                0.59
Count unit                  583    96.2%           5.50                3.97
Block table                 9      0.7%            0.06                0.02
Codeword-span delay line    210    96.2%           1.97                0.89
List writer                 73     4.6 to 4.8%     0.97                0.58
Must-repair pass            153    0.35%           1.39                1.94
==========================  =====  ==============  ==================  ==============

The input stage loads in every cycle (133 flops) and the result unit in
1.1% (228 flops, 0.29 mW of flops), and neither has a lane gate. The count
unit and the delay line change state in nearly every streaming cycle. The
list writer's 41 write registers load in every lane cycle with the count
unit's slot and change with it. The must-repair pass loads in 134 cycles
and has only one or two bank gates, because its retire slots are 7 bits
wide: 3.33 mW at 83.3 MHz (3.99 mW at 100 MHz) that a gate of its own can
stop. Of the front ends' clock below the lane gates (11.5 mW), the bank
gates and their 627 copies are the part that a bank kept together saves.

3. Estimates before synthesis
=============================

Each candidate's expected figure starts from the baseline. A gate of the
must-repair pass removes its 144 gated flops' power and their share of the
clock below the lane gates in the 99.65% of cycles in which it is shut, and
adds four gates and their pads at about 15 uW each. Banks kept together
remove a bank-gate copy for each group that the weight gathers, at 3.8 uW
each (the 933 gates of c0-record1 took 3.55 mW); the weight's trial at
global placement (section 4.2) gave 80 copies against 627, so 547 fewer.
All the figures are estimates.

================================  ================  ================  =======================
Candidate                         83.3 MHz (mW)     100 MHz (mW)      Margin to the goals
================================  ================  ================  =======================
Baseline (measured)               79.09             94.55
Must-repair gate alone            76.02             90.88             none (-0.02, +0.12)
Banks kept together alone         77.01             92.06             misses both
Both (attempt 4)                  73.94             88.39             2.06 and 2.61 mW
================================  ================  ================  =======================

Neither change alone meets the goals with margin, so attempt 4 combines
them, as the plan expected.

4. Attempt 4
============

4.1 The must-repair gate
------------------------

Patch 0006 of eco/c0 gives each front end's must-repair pass a clock gate of
its own (``u_repair_gate``) on the free clock, with the enable
``start_q | repair_start | issuing | read_en | read_wait[0] | read_wait[1]
| done``, all register outputs, and ``test_mode`` as its test enable. The
pass's table address register stays on the lane clock, since it loads in
every lane cycle in b0. The gate covers 144 flops of each front end. On the
workload each gate is shut in 38,194 of 38,328 cycles and open in 134, and
the registers behind it load in 133 of those, none while it is shut
(``make subunit-activity``). Synthesis made 304 bank gates. Each pass's issue counter, a bank of 8
bits that c0-record1 had below the lane gate, now stands below the pass's
gate. The register file (pclk) has three more gates than c0-record1's,
over its read data, its slave error and its write strobes (39 more bits),
although its RTL did not change; the check of the gates and sign-off's
equivalence check pass on it. The netlist with the patch's assertions is
byte for byte the one without them.

4.2 Banks kept together
-----------------------

A weight on the gated clock net of a bank at global placement
(``flow/bank_weights.tcl``, ``BANK_WEIGHT``) was tried first on two banks
of the baseline, with the placement step alone: ``clockgate$_148`` (15
bits) went from 929.9 um of half-perimeter to 39.6 um, in one group, and
``clockgate$_160`` (8 bits) from 992.3 um to 185.2 um. On every bank, at
global placement (``scripts/bank_spread.tcl``):

==========  ============  ============  ============  ===================  =======================
Weight      Median (um)   90th (um)     Largest (um)  Gates after copying  Setup after repair at
                                                      (copies)             placement (10.0 ns)
==========  ============  ============  ============  ===================  =======================
1 (none)    279.3         588.7         992.3         1,033 (732)          +0.955 ns
5           51.7          111.0         589.4         487 (186)            +1.090 ns
20          39.0          60.2          166.2         381 (80)             +0.988 ns
==========  ============  ============  ============  ===================  =======================

The counts use the clock hook's grouping (groups of at most 16 registers
within 40 um, a lone register joining the nearest group within 120 um). A
weight of 20 was taken. In attempt 4, with the must-repair gate, the
placement after its repair had a median of 44.1 um (largest 120.2 um), and
the clock hook split 88 of the 304 bank gates into 89 copies, where the
baseline had 627.

4.3 Clock tree
--------------

A sub-unit gate hangs on its lane gate's local driver and stands beside the
lane gate (REGATE-1). With the local driver padded for the lane gate's
leaf alone, the must-repair registers came first at 2.362 ns and the skew
was 0.872 ns at the tree stage; the balance now pads the sub-unit gate's
own leaf ahead of the gate and the shared driver by the later of its
leaves. The tree stage then passed the clock check at every corner and
mode (run ``c0-attempt4``; the routed rows are run ``c0-record2``'s,
whose tree is attempt 4's):

================  ==============================  =========
Layout            Insertion min/mean/max (ns)     Skew (ns)
================  ==============================  =========
Tree stage, ss    2.862 / 3.047 / 3.197           0.335
Tree stage, ff    1.173 / 1.261 / 1.322           0.149
Tree stage, tt    1.674 / 1.773 / 1.846           0.172
Routed, ss        2.915 / 3.139 / 3.330           0.415
Routed, ff        1.178 / 1.279 / 1.379           0.201
Routed, tt        1.702 / 1.818 / 1.948           0.246
================  ==============================  =========

Each level's delay at ss on the routed layout (``make clock-levels``),
against the budget of the Specification, section 12.11:

======================  ==========  ================================================================
Part                    Budget      Run ``c0-record2``, at ss
======================  ==========  ================================================================
Trunk and branch        1.5 ns      1.55 to 1.83 ns to the lane gates and their copies, pads included
Lane gate or its copy   0.4 ns      0.32 to 0.51 ns
Leaves to the bank      0.8 ns      bank gates' clock pins at 2.68 ns in the median, 2.85 ns at most
gates
Bank gate               0.4 ns      0.29 to 0.51 ns, 0.43 ns median (413 gates)
Must-repair gate        none        clock pin at 2.08 to 2.46 ns behind its own pads, 0.31 to 0.46 ns
Total                   3.1 ns      3.139 ns mean, 3.330 ns latest
======================  ==========  ================================================================

The latest register misses the 3.3 ns aim by 0.03 ns routed (3.197 ns at
the tree stage) and keeps 0.17 ns of the cap. The gates before copying are
the 304 of synthesis, 4 lane gates and 4 must-repair gates; after copying,
413 bank gates (89 copies and 20 halves of slow gates), 8 lane gates and
their copies, and 8 must-repair gates and their copies. The tree builder
reached its root in every run of this round.

4.4 Routing
-----------

Attempt 4's first routing (run ``c0-attempt4``) failed sign-off's slew
limit on one pin at ss, a list SRAM's write data pin
(``g_lane[2].u_lane.u_list_sram.u_macro/din0[21]``, 1.313 ns against 1.0
ns). The weights had drawn the list writer's write register to the west of
the SRAM, and the repair at the tree stage had moved its buffer to the
macro's southwest corner, 690 um of wire from the pin on its east edge.
The route-stage repair found the pin (1.16 ns against 0.90 ns by its
extraction), but each of its rounds lost setup elsewhere and was undone.
c0's route stage now puts a buffer halfway along the wire of each pin still
over its limit after the repair (tools/README.rst); on attempt 4's layout
one buffer went in, and the check after it found none (run
``c0-record2``). The path had 7.4 ns of setup slack at ss.

5. Power
========

Sign-off's power by kind (``scripts/power_table.py``) of the baseline and of
attempt 4, with the estimate of section 3. Both of attempt 4's figures are
from sign-off's power check on run ``c0-attempt4``, and run ``c0-record2``
(the same placement and tree, one buffer more) repeats them.

======================  ==========  ==========  ==========  ==========
mW, tt, bench workload  Base 83.3   Att. 4      Base 100    Att. 4
                                    83.3                    100
======================  ==========  ==========  ==========  ==========
Expected (estimate)                 73.94                   88.39
Total (power_mw)        79.09       72.87       94.55       87.16
Goal                    76.0        76.0        91.0        91.0
Macros (eight SRAMs)    48.67       48.67       58.37       58.37
Clock network           17.25       13.08       20.55       15.60
Sequential              11.51       9.61        13.65       11.39
Combinational           1.66        1.52        1.98        1.80
Internal / switching    17.27 /     13.43 /     20.52 /     15.96 /
                        13.68       11.30       16.29       13.46
======================  ==========  ==========  ==========  ==========

Both goals are met, by 3.13 and 3.84 mW. By unit (``make power-units``),
at 83.3 MHz and, after the slash, at 100 MHz:

=================  ===========================  ===========================
Unit               Flops (mW), base to att. 4   Clock (mW), base to att. 4
=================  ===========================  ===========================
Front end 0        2.85 to 2.40 / 3.41 to 2.88  3.98 to 2.80 / 4.77 to 3.36
Front end 1        2.06 to 1.61 / 2.47 to 1.93  3.58 to 2.56 / 4.30 to 3.07
Front end 2        1.93 to 1.47 / 2.31 to 1.77  3.68 to 2.59 / 4.41 to 3.11
Front end 3        1.97 to 1.51 / 2.37 to 1.81  3.46 to 2.68 / 4.15 to 3.22
Solvers            0.26 to 0.26 / 0.31 to 0.31  0.40 to 0.44 / 0.47 to 0.52
Input stage        0.43 to 0.43 / 0.52 to 0.52  0.36 to 0.40 / 0.43 to 0.48
Result unit        0.29 to 0.29 / 0.35 to 0.35  0.45 to 0.37 / 0.54 to 0.44
Register file      0.09 to 0.00 / 0.09 to 0.00  0.21 to 0.08 / 0.21 to 0.08
Crossings          1.61 to 1.61 / 1.81 to 1.81  1.13 to 1.16 / 1.26 to 1.31
All instances      11.51 to 9.61 / 13.65 to     17.25 to 13.08 / 20.55 to
                   11.39                        15.60
=================  ===========================  ===========================

By sub-unit (``make subunit-power``), the four must-repair passes went from
1.94 to 0.12 mW of flops and from 1.39 to 0.12 mW of clock below the lane
gates at 83.3 MHz, and the front ends' clock below the lane gates from 11.5
to 7.8 mW in all. The estimate was 1.1 and 1.2 mW short of the saving,
because it counted only the copies that the weights remove: with the banks
together, the leaves below the lane gates shrank too (the count unit's from
5.50 to 4.48 mW, the delay line's from 1.97 to 1.14 mW). The largest share
left is the count units' clock below the lane gates (4.48 mW) and their
flops (3.98 mW), FE0's among them with the 30 banks kept by slack.

6. Function and proof
=====================

The cycle behaviour of c0 stays b0's, and each check below ran on the
sources of eco/c0 with patch 0006.

* Sign-off's equivalence check alone (``--only equiv``) on the synthesized
  netlist, given as the floorplan's DEF (the netlist with the taps and the
  scan flops swapped in): 6 of 6 items passed, with ``scan_en`` and
  ``test_mode`` at 0 (run ``c0-equiv-synth``). It ran after attempt 4's
  layout had been made, on the netlist that the layout started from; the
  full sign-off of attempt 4 had passed the check on the routed netlist.

* ``make c0-proof`` (``tests/c0/formal``): each front end of b0 beside the
  same front end of c0, 99 registers (1,214 bits) a copy asserted equal to
  their twins with every output and SRAM pin, the SRAM read data shared,
  each gate a load enable on the free clock, ``test_mode`` held at 0, the
  regions, configuration and beat spacing of the input stage assumed. The
  induction closes at k = 1 (smtbmc with Yices, 29 s) with invariants on
  the lane control and one per new gate (its enable is 0 while the lane
  gate's is) proved in the same run; the covers reach a pass over three
  blocks with the new gate shut while the lane clock runs. b0 against
  itself closes at k = 1 too. A copy with ``done`` dropped from the pass's
  request fails at step 13 on ``u_must_repair.done`` (bounded check, 128 s).
  Without the invariants the proof is undecided (bounded to depth 20), and
  the target fails so. Scan is out of its scope.
* The assertions of patch 0006 fire on an enable narrowed by one cycle:
  with ``done`` dropped, "slots or done load without their clock" in all 12
  bench runs; with ``read_wait[1]`` dropped, "read wait changes without its
  clock". The new port 1 check of the count SRAM fires in all 12 runs on a
  gate whose enable is tied to 0 ("port 1 selected with its clock gate
  closed"), which no assertion saw before. Sign-off's readers skip the
  assertions whole, so the checks keep the sampled values inside them; the
  first version, with a sampled value in a condition, stopped sign-off's
  RTL and mutant checks on the record run (section 7).
* ``make c0-gate-mutants``: 31 mutants of the changed lines against the 12
  bench runs, the top smoke test, the four-solver test and the front-end
  test; 15 caught, 16 equivalent (an enable term stuck at 1, the gate tied
  open or the pass on an ungated clock, which only the shut-cycle count
  shows, and the table address on the pass's clock, which nothing reads in
  the cycle it differs), none survived. Dropping ``read_en`` or
  ``read_wait[0]`` from the request survived the bench runs, since only a
  one-block region shows it; the front-end test, which has such regions,
  was added to the campaign, and its assertion catches both. A run whose
  checks fire in every cycle is stopped after 100,000 lines of them, after
  mutant 19's four-solver run outlasted the 40 s limit on a loaded machine.
* ``make c0-compare`` matched b0 on all 12 bench runs on c0's RTL (60 s),
  synthesized netlist (79 s) and routed netlist (187 s), the ID reads aside.
* The shut-cycle count: each pass gate is shut in 38,194 of the workload's
  38,328 cycles at 83.3 MHz and open in 134, in 133 of which its registers
  load, against the pass's measured 134 load cycles.

7. Sign-off
===========

Run ``c0-record2`` is ``make REV=c0 signoff-revision SIGNOFF_ARGS=--record``
in a build folder of its own (37 min), on attempt 4's placement and tree
with the route stage's slew buffer. Its RTL held the first version of the
port 1 check, whose sampled value in a condition stopped sign-off's RTL
and mutant checks at both grades (27 passed each, those two in error); the
fix (commit ``409785c``) leaves the synthesized netlist byte for byte as
it was, and sign-off's bench, coverage, RTL and mutant checks passed on the
fixed sources against the same build (run ``c0-srccheck``). Every other
check passed, and every own check passed: the clock check at every corner
and mode, the floorplan check, the scan shift of the routed netlist (8 of 8
chains), the four-state checks of the RTL and of the routed netlist, and
the gate check on both netlists. The record run's figures were written to
the sign-off table, and the table in the repository was written from its
report (a later own check applied the sources again over the written
table).

==============================  ======================  ======================
Figure                          83.3 MHz                100 MHz
==============================  ======================  ======================
Setup at ss, ff                 +1.996, +4.392 ns       +0.711, +2.813 ns
Hold at ss, ff                  +0.390, +0.043 ns       same
Shift setup at ss               +16.646 ns              same
Bank gates' enables, setup at   +2.711, +4.897 ns       +0.711, +2.897 ns
ss and ff (413 gates)
Bank gates' enables, hold at    +0.561, +0.158 ns       same
ss and ff
Must-repair gates' enables,     +4.092, +9.371 ns       +2.092, +7.371 ns
setup at ss and ff (8 gates)
Must-repair gates' enables,     +1.771, +0.566 ns       same
hold at ss and ff
IR drop, worse rail             0.31% (5.6 mV)          0.38% (6.8 mV)
Clock skew, latency (sign-off)  0.520, 3.329 ns         same layout
power_mw                        72.872                  87.155
==============================  ======================  ======================

The worst hold at ff is an input path (``fail_flags[25]`` to
``u_input.port_flags[25]``), 0.043 ns against c0-record1's 0.136 ns. The
enable slack is ``make REV=c0 gate-enable-slack``, which reports the
must-repair gates as their own class and was seen to fail on c0-record1's
run, which has none. The floorplan check passed with 66,283 placed cells,
utilization 43.28% without spares and 44.12% with them, spine 53.9%, and
spare distance 138.2 um; logic cells 39,790. The route stage found 0 merged
mcon, the SRAM gates stand 16.7 um at most from their pins, and sign-off's
KLayout DRC and LVS passed. On the same layout, ``make views`` and ``make
check-views`` passed at both grades, ``make check-views-damaged`` caught
11 of 11 damages at each grade (the GDS with met3's fill deleted among
them), and ``make check-floorplan-damaged`` caught 9 of 9.

8. Open items of release 1.4
============================

The GDS check of ``make check-views`` now demands fill on every layer of
the fill step's rules, which the stock flow resolves from its own settings
(the platform's fill rules, met1 to met5), reports the count on each, and
fails if a layer has none. met1 is listed as left empty (``FILL_EMPTY``),
and the check fails if fill appears there. The fill step fills met1 and
places nothing on it in any revision: its log reads "Filling layer met1"
and "Total fills: 0" in the base, b0 and c0, and no layout holds a shape on
met1's fill datatype (36/28). The rules keep met1 fill 3 um from any other
met1, and no point of the core lies that far from met1: the follow-pin
rails are 0.48 um wide at the 2.72 um row pitch, so every point between
them lies within 1.12 um of one, and the SRAMs' met1 blockage covers the
macros. Met1, grown by 3 um and taken from the core, leaves no area on the
b0 and c0 layouts. The check passes on b0 and c0 and fails on b0's views
with met3's fill deleted (``gds-fill-deleted`` in ``make
check-views-damaged``), which the old check passed.

The tree builder did not stop short of its root in any run of this round
(the baseline, attempt 4's two tree stages and the record run), so the
cause of the earlier stops was not traced further.

9. Release 1.5
==============

Run ``release-93e0e2f`` is ``make REV=<rev> signoff SIGNOFF_ARGS=--release``
in a clean clone of the release commit ``93e0e2f`` for each revision, its
build folder its own, three revisions at a time (c0 3,162 s, base 2,496 s,
drop 2,923 s, then eco1 2,790 s and b0 2,610 s).

==========  ======================  ======================  ==============  ==================
Revision    83.3 MHz                100 MHz                 Own checks      Routed DEF
==========  ======================  ======================  ==============  ==================
Base        PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
Drop        PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
eco1        PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
b0          PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
c0          PASS, 30 passed         PASS, 30 passed         pass            as ``c0-record2``
==========  ======================  ======================  ==============  ==================

c0's goals and record passed at both grades (power 72.872 and 87.155 mW),
and its own checks (clock, floorplan, scan shift, four-state of the RTL and
of the routed netlist, the gate check and the proof) passed. The base's
lock passed. Sign-off's RTL check of c0 notes, as in release 1.4, that 27
of 36,037 compare points rest on 20,000 random cycles. ``make ci`` from a
fresh clone of the release commit with an empty HOME passed 15 of 15 steps
in 485 s (run ``ci-93e0e2f``), and again from the release record ``6eb122a``
in 499 s (run ``ci-6eb122a``).
