==========================================
Power Recovery of Revision c0
==========================================

Revision c0 is b0's function with the load enables of register banks turned
into clock gates by synthesis (Specification, sections 12.10 to 12.13). The
goal was at most 76.0 mW at 83.3 MHz and 91.0 mW at 100 MHz on the bench
workload, against b0's 87.7 and 104.9 mW. c0 signs off every other target,
and misses both power goals, which stand on its pending list.

1. Before synthesis
===================

1.1 Where the power goes
------------------------

``make REV=b0 power-units`` split sign-off's power of each instance of b0
(release run ``release-ff61b87``, the layout of ``record-d3e853f``) among the
units. The clock column shares each clock buffer, inverter and gate among the
units of the register clock pins below it; its total equals sign-off's clock
figure (15.57 and 18.56 mW), and the table's total equals the sum of
sign-off's instance powers (39.75 and 47.33 mW; the SRAMs' configured 48.0
and 57.6 mW are in no instance).

=====================  =======  ================  ================  ==========
Unit                   Flops    Flops mW          Clock mW          Load duty
                                83.3 / 100 MHz    83.3 / 100 MHz
=====================  =======  ================  ================  ==========
Front end 0            1,278    4.274 / 5.124     3.284 / 3.938     14.3%
Front end 1            1,278    4.281 / 5.133     3.214 / 3.855     14.4%
Front end 2            1,278    4.286 / 5.138     3.203 / 3.841     14.6%
Front end 3            1,278    4.346 / 5.211     3.478 / 4.171     14.5%
Solver 0               1,887    0.153 / 0.183     0.149 / 0.179     0.1%
Solver 1               1,887    0.052 / 0.063     0.093 / 0.111     0.04%
Solver 2               1,887    0.052 / 0.062     0.118 / 0.141     0.1%
Input stage            133      0.505 / 0.607     0.320 / 0.384     9.6%
Result unit            228      0.838 / 1.005     0.500 / 0.600     26.2%
Register file          115      0.259 / 0.259     0.158 / 0.158     0.04%
cfg_sync               161      0.435 / 0.491     0.275 / 0.312     0.7%
status_sync            413      1.178 / 1.316     0.752 / 0.844     10.2%
Total                  11,828   20.675 / 24.611   15.570 / 18.563   6.8%
=====================  =======  ================  ================  ==========

The load duty is the share of the workload in which a bank's enable is in
its load state, weighted by bits (``scripts/load_duty.py``, from sign-off's
activity of the final netlist). The script reads each flop's hold logic back
to the net that selects the hold. It was checked by hand on six banks, and
152 of the 10,839 bits with an enable were not read (listed by the script,
counted in no duty). It stops on an activity line it cannot parse (seen on a
copy with a comma for a blank) and on a select without activity; the power
split stops when a column does not add up to sign-off's figure (seen on a
report with 1 mW added to the clock).

1.2 Expected figure
-------------------

A trial synthesis of c0 with gates on every bank of 8 to 32 bits gave 261
gates over 3,853 bits. ``scripts/gating_saving.py`` counts, for each gated
flop, its clock-pin power and its share of the clock leaf in the clock edges
on which its bank holds, less the gates' own power:

=====================  =====  ===========  =================  ================
Unit                   Gates  Gated bits   Saved mW           Gates mW
                                           83.3 / 100 MHz     83.3 / 100 MHz
=====================  =====  ===========  =================  ================
Front ends (each)      62     892          3.20 to 3.29 /     0.17 /
                                           3.83 to 3.94       0.20
Result unit            9      193          0.73 / 0.87        0.03 / 0.03
Register file          3      75           0.22 / 0.22        0.00 / 0.00
Input stage            1      17           0.08 / 0.10        0.00 / 0.00
Total                  261    3,853        13.93 / 16.66      0.71 / 0.85
=====================  =====  ===========  =================  ================

Expected: 87.7 - 13.9 + 0.7 = 74.5 mW at 83.3 MHz and 104.9 - 16.7 + 0.8 =
89.1 mW at 100 MHz, both estimates, under the goals by 1.5 and 1.9 mW.

1.3 Banks kept by slack
-----------------------

``make REV=c0 kept-banks`` read b0's 100 MHz sign-off at ss against a trial
synthesis: every bank (all registers behind gates on one enable) with a setup
endpoint under 1.0 ns keeps its multiplexer. 37 banks of 367 bits were kept
(``flow/gating/kept_banks.txt``): 30 banks of 8 bits of front end 0's
must-spare marks (+0.290 to +0.986 ns), front end 0's count read capture (32
bits, +0.794 ns), three ECC fail counts and one compressor bank of front ends
1 and 3 (+0.785 to +0.930 ns), and 14 bits of the result unit's capture
(+0.937 ns). The generator was seen to stop when a gated register had no
endpoint in the table (a trial with banks of 4 bits, whose registers' cell
suffixes differ from b0's; it now matches by register name).

2. Synthesis
============

Synthesis gave no gate at first: it counted every enable as late or
untimed, because the registers' clear comes from the reset synchronizers,
which it did not take for a reset (its message is in tools/README.rst).
Naming ``rst_n`` and ``presetn`` as the resets (tools/README.rst) gave the
gates. With an sdlclkp_2 behind up to 32 bits, a gate took up to 1.5 ns at
ss at the tree stage; with an sdlclkp_4 behind up to 16 bits the routed
gates take 0.25 to 0.52 ns, so c0 is built with sdlclkp_4 and 8 to 16 bits.

c0's synthesized netlist (run ``c0-synth``) holds 301 inferred gates over
3,486 bits (front ends 46, 75, 80 and 79 gates over 604, 835, 892 and 884
bits, input stage 2 over 17, result unit 14 over 179, register file 5 over
75; banks of 8 to 16 bits behind one gate); 75 of the gates stand beside a
multiplexer that the reset holds open. On the layout the copies make 933
gates (front ends 163, 237, 237 and 236, input stage 4, result unit 39,
register file 17). Its logic cells are 40,014 against b0's 43,277.
``scripts/gate_scan_enable.py`` joins the 301 test enables to ``scan_en``;
``make REV=c0 check-gate-enables`` passes on the synthesized and routed
netlists and ``make REV=c0 check-gates-damaged`` catches an inferred gate's
test enable on ``test_mode``, a wrapper gate's on ``scan_en`` and a gate
behind another.

Sign-off's equivalence check ran on the first synthesized netlist before any
layout (run ``c0-equiv-first``, ``--only equiv``): 6 of 6 items passed in
13 s, with ``scan_en`` and ``test_mode`` at 0. Since sign-off reads the final
netlist from a DEF, the run was given the floorplan's DEF, which holds the
synthesized netlist with the taps and the scan flops swapped in.

``make c0-compare`` ran every bench run of b0's RTL against c0: on c0's RTL
(47 s), its synthesized netlist (97 s) and its routed netlist, 12 of 12 runs
matched cycle for cycle (939,375 clk and 563,625 pclk cycles, 2,848 result
words, 5,333 register reads), the 28 ID reads aside.

3. Clock tree
=============

The tree was judged at the tree stage (ss, placement parasitics) and the
chosen ones routed. ``make check-clock`` first passed every c0 tree: the
loop over the gates reused the variable of the insertion delay, so the cap
compared the last gate's leaves. It now compares the insertion delay, and
failed on the first c0 tree at 4.347 ns. The released revisions' figures
were printed right and lay under the cap.

========================================  ============================  ==========
Tree                                      Insertion min/mean/max (ns)   Skew (ns)
========================================  ============================  ==========
sdlclkp_2, 32 bits, gates as sinks        4.00 / 4.16 / 4.35 (CTS)      0.35
sdlclkp_4, 16 bits                        3.45 / 3.56 / 3.70 (CTS)      0.25
+ trees below spread banks (-clk_nets)    2.88 / 3.52 / 4.46 (CTS)      1.58
+ gate copies within 100 um               3.59 / 3.68 / 3.86 (CTS)      0.28
+ bank gates on leaves of their own,      3.08 / 3.28 / 3.59 (CTS)      0.51
  builder without the gates' delay
+ lane-gate copy for the bank gates,      3.17 / 3.36 / 3.52 (CTS),     0.35,
  copies within 60 um                     3.29 / 3.47 / 3.70 (route)    0.41
+ clusters of 30                          2.92 / 3.12 / 3.33 (CTS),     0.41,
                                          2.98 / 3.23 / 3.54 (route)    0.56
+ copies within 40 um (attempt 1)         2.94 / 3.11 / 3.20 (CTS),     0.26,
                                          2.97 / 3.22 / 3.42 (route)    0.45
+ slow edges halved, gates on a           2.96 / 3.22 / 3.44 (route)    0.48
  register (c0)
========================================  ============================  ==========

With one gate for each bank, placement leaves a bank's registers spread by
their logic (median 316 um of half-perimeter, 8 bits of one word over
1,000 um), and the gate then takes up to 1.3 ns. Trees below the gates,
listed to the tree builder, were not balanced against the rest, and the
builder's own copying of clock gates copied none of these. The hook now
copies each gate to groups of at most 16 registers within 40 um, hangs the
bank gates on a copy of their lane gate, and has the builder leave the
gates' own delay out; counted through the gates, the bank leaves were seven
to eleven levels deep. In three runs with copies within 60 um on one lane
net, the builder stopped on the last net it was given, the tree "not
reaching its root" (tools/README.rst); the cause was not found, and no
later run stopped so.

The latest register of c0's layout (``g_lane[1].u_lane.u_count.mark_column[78]``,
behind a bank gate) is reached 3.439 ns after the clock pin at ss (run
``c0-record1``, ``make check-clock``). At ss, the lane-gate copies'
clock pin is reached at 1.66 to 1.94 ns, the copies take 0.31 to 0.41 ns,
the bank gates' clock pins are reached at 3.02 ns in the median (3.13 ns at
most) and the bank gates take 0.25 to 0.52 ns (median 0.375 ns). The aim of
3.3 ns is missed by 0.14 ns; the cap of 3.5 ns holds by 0.061 ns.

Attempt 1's layout failed sign-off's clock slew at tt on 14 registers of one
gate (197 ps against 150 ps): the gate had been left 190 um from its
registers by placement. Gates now stand on the register nearest their
registers' centre, and a gate whose output slew at ss passes 0.22 ns after
the balance is halved. That layout then missed sign-off's 100 MHz setup by
0.069 ns on an SRAM read into a kept bank and a slew limit by 8 ps, both met
by the flow's extraction; c0's repair after detailed routing aims at 0.15 ns
of setup and a 30% slew margin.

4. Power
========

Sign-off's power by kind (``scripts/power_table.py``) of c0's layout (run
``c0-record1``), beside b0's (run ``record-d3e853f``):

======================  ==========  ==========  ==========  ==========
mW, tt, bench workload  b0 83.3     c0 83.3     b0 100      c0 100
======================  ==========  ==========  ==========  ==========
Total (power_mw)        87.75       79.09       104.93      94.57
Goal                    100.0       76.0        120.0       91.0
Macros (eight SRAMs)    48.67       48.67       58.37       58.37
Clock network           15.57       17.29       18.56       20.61
Sequential              20.68       11.50       24.61       13.64
Combinational           2.84        1.64        3.38        1.95
Internal / switching    24.04 /     17.32 /     28.62 /     20.59 /
                        15.57       13.63       18.56       16.24
Leakage                 0.142       0.142       0.142       0.142
======================  ==========  ==========  ==========  ==========

By unit (``make REV=c0 power-units`` on the same run), the front ends take
6.0 to 7.3 mW each at 83.3 MHz against b0's 8.3 to 8.6 mW: their flops fell
from 4.27 to 4.35 mW to 1.93 to 2.85 mW (front end 0 keeps the 30 banks of
its must-spare marks), and their clock rose from 3.20 to 3.48 mW to 3.52 to
3.96 mW. The 933 bank gates take 3.55 mW (4.25 mW at 100 MHz), against the
0.71 mW that the estimate gave 261 gates; the rest of the clock network,
trunk, trees and pads, fell from 15.57 to 13.68 mW. The result unit's flops
fell from 0.84 to 0.29 mW, the register file's from 0.26 to 0.09 mW, and
the units without gates are as in b0 (crossings 2.85 mW, solvers 0.72 mW).
The gates' copies are what the estimate left out: with one gate for each
bank, the tree missed the 3.5 ns cap (section 3).

Three attempts missed the goals:

===  ==================================  =============  ==============  =====================
No.  Change                              power_mw 83.3  Latest (ss)     Run
===  ==================================  =============  ==============  =====================
1    Banks of 8 to 16 bits, b0's kept    79.12, 94.62   3.418 ns        ``c0-signoff1``
     banks                               at 100 MHz
2    Banks of 4 to 16 bits (376 more     77.16          3.737 ns, over  ``c0-power2``
     bits, 370 gates)                                   the cap
3    33 kept banks gated, whose          77.41          3.577 ns, over  ``c0-power3``
     endpoints had 1.0 ns or more on                    the cap
     attempt 1's layout at 100 MHz
===  ==================================  =============  ==============  =====================

Runs ``c0-power2`` and ``c0-power3`` ran sign-off's power check alone
(``--only power``) at 83.3 MHz. Both together, on c0's final tree rules,
took the latest register to 3.670 ns. Attempt 1's layout is c0's, with the
gates' places and the slew halving of section 3 added (run ``c0-record1``,
79.09 and 94.57 mW). The largest share left is the front ends' clock
network, 14.7 mW at 83.3 MHz, of which the bank gates take 3.55 mW. A next
attempt would have to place each bank's registers together, so that one
gate serves it without a tree of copies, or narrow the front-end gate's
enable in the RTL to the cycles in which a front end takes a beat or
changes state (section 15.3 of the plan allows it); neither was tried.

5. Sign-off
===========

Run ``c0-record1`` is ``make REV=c0 signoff-revision SIGNOFF_ARGS=--record``
in the project's build folder at commit ``3a52461`` with the sign-off patch
of ``6e37580`` (37 min): SIGNOFF OPEN at both grades, 28 checks passed on
each, the goals open with the power rows of the pending list, and every own
check passed.

==============================  ======================  ======================
Figure                          83.3 MHz                100 MHz
==============================  ======================  ======================
Verdict                         OPEN (goals)            OPEN (goals)
Setup at ss, ff                 +2.024, +4.223 ns       +0.024, +2.713 ns
Hold at ss, ff                  +0.454, +0.136 ns       same
Shift setup at ss               +16.086 ns              same
Bank gates' enables, setup at   +2.246, +4.889 ns       +0.246, +2.889 ns
ss and ff (933 gates)
Bank gates' enables, hold at    +0.750, +0.202 ns       same
ss and ff
IR drop, worse rail             0.33% (5.9 mV)          0.39% (7.1 mV)
Clock skew, latency (sign-off)  0.538, 3.404 ns         same layout
==============================  ======================  ======================

The enable slack comes from ``make REV=c0 gate-enable-slack``
(``scripts/gate_enable_slack.py``, which stops on a run without bank gates,
seen on b0's). The clock check passed at every corner and mode: at ss
2.957 / 3.221 / 3.439 ns with a skew of 0.482 ns, at ff 1.192 / 1.313 /
1.404 ns (0.213 ns), at tt 1.726 / 1.864 / 1.995 ns (0.270 ns); pclk's skew
is 0.457 ns at ss; the SRAM gates stand 15.8 um at most from their pins.
The route stage found 0 merged mcon, and sign-off's KLayout DRC and LVS
passed. The floorplan check passed: 65,840 placed cells, utilization
43.16% without spares and 44.01% with them (b0: 44.87% and 45.72%, bounds
0% to 46.0%), spine 53.7%, spare distance 137.5 um. The scan shift of the
routed netlist flushed 8 of 8 chains, the four-state check passed, and the
gate check passed on both netlists (301 and 933 gates, 3,486 gated flops).
Logic cells 40,004 against b0's 43,277.

6. Released revisions
=====================

The flow changes for c0 (the gates' copies and places, the lane-gate copy,
the slew halving, the tree builder's settings and the repair margins of c0
alone) leave the other revisions as released. A fresh clone of commit
``f481f0f`` built the base, the drop, b0 and eco1 (run ``released-c0``):
every routed DEF is byte for byte that of run ``release-ff61b87`` (sha256
``93e81060``, ``a71ae31a``, ``4806b4bb`` and ``77209f7c``...), and eco1's
start matched its record.

7. Release 1.4
==============

Run ``release-f727546`` is ``make REV=<rev> signoff SIGNOFF_ARGS=--release``
in a clean clone of the release commit ``f727546`` for each revision, its
build folder its own, three revisions at a time (base 2,251 s, drop
2,627 s, c0 2,671 s, then eco1 2,536 s and b0 2,422 s).

==========  ======================  ======================  ==============  ================
Revision    83.3 MHz                100 MHz                 Own checks      Routed DEF
==========  ======================  ======================  ==============  ================
Base        PASS, 30 passed         PASS, 30 passed         pass            as release 1.3
Drop        PASS, 30 passed         PASS, 30 passed         pass            as release 1.3
eco1        PASS, 30 passed         PASS, 30 passed         pass            as release 1.3
b0          PASS, 30 passed         PASS, 30 passed         pass            as release 1.3
c0          FAIL, 29 passed,        FAIL, 29 passed,        pass            as ``c0-record1``
            goals failed            goals failed
==========  ======================  ======================  ==============  ================

c0's goals fail with the release bars, which take no open item; every other
check of c0 passed, and its power (79.093 and 94.575 mW) equals the record.
The lock is compared in the base's checkout only, since the other
revisions sign off from their patched copies. ``make ci`` from a fresh clone
of the release commit with an empty HOME passed 15 of 15 steps in 501 s
(run ``ci-f727546``), and again from the release record ``77f2662`` in
408 s (run ``ci-77f2662``).

8. Damaged inputs
=================

Run ``damaged-ff61b87`` recreated clean checkouts of release 1.3 on its
build folders (every stamp matched, and no layout stage ran again) and ran
``make views check-views check-views-damaged`` for the base, the drop, eco1
and b0 at both grades: every check-views passed and each of the ten damages
was caught in all eight runs, among them::

    damaged lef-pin-deleted: caught: FAULT: 1 pins of the timing view are not in the abstract: res_valid
    damaged spef-deleted: caught: FAULT: repair_analyzer_ff_n40C_1v95.spef is missing or empty
    damaged summary-garbled: caught: FAULT: summary line does not parse: ss_100C_1v60  func   setup  clk         n/a

``make REV=b0 check-floorplan-damaged`` caught each of its nine damages with
exactly the checks that it names (105 s). The routed DEFs kept their sha256.
On c0, in the project's build folder on the layout of run
``c0-record1`` (run ``views-c0``): ``make views check-views`` passed at both
grades, ``make check-views-damaged`` caught ten of ten damages, and ``make
check-floorplan-damaged`` caught nine of nine.

9. Open
=======

* The power goals of c0: 79.1 mW against 76.0 mW at 83.3 MHz and 94.6 mW
  against 91.0 mW at 100 MHz, on the pending list of c0's sign-off.
* The tree's aim of 3.3 ns at ss: 3.439 ns, under the cap by 0.061 ns.
* c0's 100 MHz setup slack is +0.024 ns at ss.
* The cause of the tree builder's stop in three runs was not found.
* The stock flow's tree stage reads the placement before the repair after
  placement (``3_place.odb``), while ``make place`` saves the repaired one,
  which the floorplan check and ``make def`` read; this holds for every
  revision and was left as it is.
* ``check_gds.py`` of ``make check-views`` passes a GDS that has fill on
  some metals but not on all (met1 has none in every revision); the check
  only fails when no listed layer has fill.
