==============================================================
Power recovery of revision b0 and release 1.3
==============================================================

.. sectnum::

The power budget
================

Sign-off's power check of eco1 (run ``record-07cbcba``) gives the power
by kind below, read by ``scripts/power_table.py`` from its reports. The
last row is sign-off's 6 mW (7.2 mW at 100 MHz) for each SRAM, which
counts among the macros and in none of internal, switching or leakage.

=====================================  ===========  ===========
eco1, tt, bench workload (mW)          83.3 MHz     100 MHz
=====================================  ===========  ===========
Total (power_mw)                       123.992      148.418
Clock                                  15.574       18.567
Sequential                             20.674       24.610
Combinational                          2.778        3.312
Macro                                  84.965       101.929
Internal                               60.221       72.044
Switching                              15.628       18.632
Leakage                                0.142        0.142
Total less internal, switching, leak   48.000       57.600
=====================================  ===========  ===========

``scripts/sram_duty.py`` reads each SRAM pin's activity from the sign-off
power check (static probability and toggle rate of csb0, csb1, clk0 and
clk1) and the clock pins' energy from the SRAM's Liberty view. Each pin takes
13.8084 pJ a transition, selected or not, which gives 2.3014 mW a pin at
83.3 MHz; the sign-off check's internal power of each SRAM (4.6028 mW) is
exactly two pins. In eco1 every clock pin pulses in every cycle, 36.82 mW
in all (44.19 mW at 100 MHz), and the ports are selected in these shares of
the workload's 38,329 clk cycles:

=====  ==============  ==============  ==============  ==============
Plane  Count port 0    Count port 1    List port 0     List port 1
=====  ==============  ==============  ==============  ==============
0      2.747%          1.328%          1.816%          0
1      2.967%          1.547%          1.174%          0
2      2.922%          1.503%          1.096%          0
3      2.719%          1.299%          1.143%          0
=====  ==============  ==============  ==============  ==============

The solvers' SEARCH cycles were found from their state bits' activity:
795, 257 and 252 for solvers 0 to 2, and the list writes are 457 (planes 0
and 3), 225 and 210, the list words of the workload. With the count gates
on the exact selects and the list gate on writes and search, the clock pins
were expected to take 0.52 mW, which saves 36.30 mW (43.56 mW at 100 MHz).
Twelve gates add about 0.03 mW and the lighter tree load saves 0.02 mW, so
b0 was expected at 87.7 mW at 83.3 MHz and 104.9 mW at 100 MHz, against
goals of 100.0 and 120.0 mW. The duty script stopped with an error on an
activity file without the csb pins, on a line it could not parse, on a
missing folder and on a netlist without an SRAM; the power table stopped
on a report without clock power.

The RTL of b0
=============

The series eco/b0 (patches 0001 to 0005) applies after eco1's and replaces
eco1's metal-only sign-off patch. Every case file comes out as eco1's. The
count SRAM's gates take the exact selects, which are register outputs (port
0 a multiplexer of two by the lane's state). The list SRAM's port 0 gate
takes ``list_write_en | list_rd_active``, where ``list_rd_active`` is the
owning solver's SEARCH state brought through ``solver_dispatch`` like the
read enable (finding PWR-1), and its port 1 clock pin is tied low (PWR-4).
The synthesized netlist holds 19 clock gates, seven of eco1's and twelve new.

Checks of the change:

* Every bench run passes on the b0 RTL and, in sign-off's gate-level
  check, on its synthesized and final netlists.
* ``make b0-compare`` traces the ports of every run of eco1 and of b0 on
  both clocks and compares them cycle for cycle: 12 of 12 runs match, with
  939,375 clk and 563,625 pclk cycles, 2,848 result words and 5,333 register
  reads compared, and 28 ID reads (with 56 following cycles that still show
  the read data) the only difference. It failed, as it must, on a copy with
  one result-word constant changed and on truncated or missing traces.
* ``make b0-mutants``: 82 mutants of the changed lines against the bench
  runs, the top smoke test and the four-solver test. 66 were caught (3 by
  the gate assertion alone, 26 by it and a testbench, 37 by a testbench
  alone), 16 are equivalent with a reason each and none survived. The
  assertion failed with the count port 0 enable stuck at 1 and at 0, with
  the count port 1 enable stuck at 1 and with the list port 0 enable stuck
  at 0. Twelve of the equivalent mutants only open the list gate more often
  (its enable stuck at 1, or a term or mapping of it so), which costs power
  and breaks no stated property; the other four are an OR made XOR of two
  terms that are never high together, and three changes of the unused
  port 1 (select, csb1, its read flag). The count port 1 enable stuck at 0
  is caught by the bench alone (9 of 14 runs): no assertion sees a port 1
  gate that stays shut. The runner failed on a nonexistent mutant, on a copy
  without the b0 lines, on a broken build, and on copies with either
  assertion disabled.
* Coverage of b0's RTL by sign-off's coverage check: 99.35% of lines and
  98.13% of branches, against 99.34% and 98.11% in eco1.

The first sign-off's own four-state check (tests/xcheck) failed on b0: at
the first clk edge, before reset had acted, each gate's latch held an
unknown enable, the SRAM clock went from 0 to X and the assertion took it
for an edge without a select. The assertions now act only on edges to 1
(commit ``d3e853f``); the synthesized netlist did not change.

The layout of b0
================

b0 is built from synthesis in the base's outline, with the base's pins and
85 spare clusters. The clock hook places each gate that alone drives an
SRAM clock pin beside that pin and makes it a sink of the SRAM tap, and the
tree's repair step holds it there once legalized (PWR-3). The clock check
of the release run finds the farthest of the twelve gates 16.1 um from its
pin, against its limit of 20 um (the commit that added the limit named 8 to
13 um from a partial reading). Run
``b0-route1`` is the first b0 layout; the record run rebuilt it from a clean
checkout.

The merged mcon of the released layouts is removed at its cause: b0's
run-time cell LEF (``scripts/cell_lef_access.py``) moves the li1 and mcon
of each pin whose li1 covers an mcon that the kit's LEF leaves out into the
cell's obstructions, so the router reaches those 18 pins (RESET_B of the
reset flops, SET_B of the set flops, CLK of dlclkp_2) on met1 alone. Its
route stage runs the merged-mcon script as a check:

.. code-block:: text

   mcon_merge: 0 routed mcon merge with a cell's own, 181078 cells with an mcon checked

The released revisions keep their stage, and the base, the drop and eco1
rebuilt to their release 1.2 DEFs byte for byte in this project's build
folder after the flow changes (base and drop from their tree stage, eco1
by its metal-only stage).

Before routing, the tree and the enable paths were read on the tree
stage's database of the record run, with parasitics estimated from
placement, at 10.0 ns: insertion 2.647 / 2.768 / 2.850 ns (min / mean /
max) at ss with the SRAM pins at 2.738 to 2.805 ns and a skew of 0.203 ns,
and at ff 1.099 / 1.161 / 1.207 ns with a skew of 0.108 ns. The worst setup
at ss at the gates' enables was 5.156 ns (count port 0), 6.543 ns (count
port 1) and 5.927 ns (list port 0), where the list port's csb0 had
2.390 ns; hold at ff was at least 0.475 ns. The layout was routed on that
reading. The first layout, ``b0-route1``, had run from synthesis to the GDS
in one go, as the whole layout flow takes a few minutes on this design, and
was read the same way afterwards.

The enable paths were judged on the routed layouts with sign-off's
parasitics (``make sram-enable-slack``, setup at ss and hold at ff, one
corner a session, the worst of the four planes). The gates' enables keep
more than 4 ns of setup at 100 MHz, and the list port's registered superset
has 6.051 ns where its select, csb0, has 1.711 ns in b0 and 0.799 ns in
eco1. Slack in ns:

===============  ==============  ==============  ==============  ==============
Port             eco1 csb,       b0 csb,         b0 gate enable  b0 gate enable
                 100 MHz setup   100 MHz setup   83.3 MHz,       100 MHz setup
                 / hold          / hold          setup / hold
===============  ==============  ==============  ==============  ==============
Count port 0     4.833 / 0.380   4.478 / 0.387   6.123 / 0.452   4.123
Count port 1     6.845 / 0.430   7.050 / 0.364   8.584 / 0.549   6.584
List port 0      0.799 / 0.430   1.711 / 0.443   8.051 / 0.453   6.051
List port 1      tied            tied            tied low        tied low
===============  ==============  ==============  ==============  ==============

Hold does not depend on the period, so the hold figures hold at both
grades. The script stopped with an error on a build folder without a
routed layout.

Sign-off
========

Run ``record-d3e853f`` (``make REV=b0 signoff SIGNOFF_ARGS=--record``
from a clean checkout of ``d3e853f``) rebuilt the base's layout for the
frozen check and b0 from synthesis, and gave SIGNOFF PASS at both grades
(29 checks passed on each; the record check is not applicable on a
recording run) and every own check passed: the clock check at every corner
and mode, the floorplan check, the scan shift of the routed netlist (8 of 8
chains) and the four-state check. Its routed DEF equals that of the first
b0 layout, and its figures equal those of the first sign-off in the
project's build folder, whose record check had no row yet and whose
four-state check failed as told above. eco1's figures are those of run
``record-07cbcba``; the clock check figures are nominal, with the flow's
extraction.

.. code-block:: text

   SIGNOFF PASS repair_analyzer-b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed
         power_mw 87.747 (at most 100)
   SIGNOFF PASS repair_analyzer_fast-b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record
         power_mw 104.93 (at most 120)

The figures before (eco1) and after (b0):

=====================================  ================  ================  ================  ================
Figure                                 eco1, 83.3        b0, 83.3          eco1, 100         b0, 100
=====================================  ================  ================  ================  ================
Power, total (mW)                      123.99            87.75             148.42            104.93
Macros (mW)                            84.96             48.67             101.93            58.37
Clock (mW)                             15.57             15.57             18.57             18.56
Sequential (mW)                        20.67             20.68             24.61             24.61
Combinational (mW)                     2.78              2.84              3.31              3.38
Internal / switching (mW)              60.22 / 15.63     24.04 / 15.57     72.04 / 18.63     28.62 / 18.56
Leakage (mW)                           0.142             0.142             0.142             0.142
SRAM clock pins pulsing (% of cycles)  100               0 to 3.0          100               0 to 3.0
Setup at ss / ff (ns)                  +2.365 / +4.260   +1.794 / +4.147   +0.365 / +2.607   +0.290 / +2.723
Hold at ss / ff (ns)                   +0.505 / +0.128   +0.469 / +0.137   same              same
Shift setup at ss (ns)                 +16.366           +15.794           same              same
Insertion max at ss (ns, check)        3.299             2.984             same layout       same layout
Skew (ns, check / sign-off)            0.396 / 0.467     0.305 / 0.371     same layout       same layout
IR drop, worse rail                    0.54%             0.35%             0.65%             0.42%
Utilization without / with spares      45.23 / 46.08%    44.87 / 45.72%    same layout       same layout
Logic cells (size check)               43,307            43,277            same              same
=====================================  ================  ================  ================  ================

The SRAM's pins now pulse in the shares of the selects: 2.72 to 2.97% on
the count SRAMs' port 0, 1.30 to 1.55% on their port 1, 1.21 to 2.00% on
the list SRAMs' port 0 (the selects' 1.10 to 1.82% and the search cycles),
and never on port 1 of a list SRAM. The power fell by 36.2 mW at 83.3 MHz
and 43.5 mW at 100 MHz, within 0.05 mW of the expected figures, and every
other kind moved by less than 0.1 mW. The worst setup at 100 MHz is in
plane 0's count unit (``u_count.check_repair_group[3]`` to
``mark_column[187]``), not on an enable path. The drop's layout and b0's
differ as two placements of the same logic: b0's setup at 83.3 MHz is
0.57 ns under eco1's and at 100 MHz 0.08 ns.

The insertion-delay check gives, for each corner and mode, the SRAM pins
with the registers (12 SRAM sinks and 4 pins tied low):

.. code-block:: text

   == func ss_100C_1v60 clk
     sinks                      11439 (12 SRAM)
     clock pins tied low        4
     insertion min/mean/max     2.679 / 2.864 / 2.984 ns
     SRAM min/mean/max          2.820 / 2.864 / 2.911 ns
     skew over all sinks        0.305 ns

The SRAM gates take 0.34 to 0.39 ns at ss. The leaves under the seven lane
and solver gates take 0.94 to 1.15 ns on average at ss, over their 0.8 ns
share as in every released layout; the 3.5 ns cap is met by 0.52 ns.

The floorplan check passes on b0: 85 clusters, no logic cell more than
137.4 um from one, utilization 44.87% without spares and 45.72% with them,
spine 54.3%. b0's utilization is under the Specification's 46% as the
drop's is (Revisions document, section on spare cells and utilization).

Cell counts of the drop and eco1
================================

Sign-off's size check reads the synthesized netlist of the configuration
(``files.synth``), not the layout's. synth_cells is every instance but the
SRAMs, and logic_cells leaves out the buffers (buf and clkbuf) and the tie
cells and keeps the inverters. eco1's synthesized netlist is a new
synthesis of eco1's RTL, so it is mapped afresh; the 29 spare cells that
eco1's metal-only change uses are in the layout alone and play no part
(``scripts/netlist_kinds.py``):

=================  ===========  ===========  ========
Kind               Drop synth   eco1 synth   Change
=================  ===========  ===========  ========
Sequential         11,828       11,828       0
Clock gates        7            7            0
Buffers            213          204          -9
Inverters          2,788        2,897        +109
Ties               10           10           0
Combinational      28,631       28,575       -56
synth_cells        43,477       43,521       +44
logic_cells        43,254       43,307       +53
=================  ===========  ===========  ========

The types move by 852 cells up and 808 down, so the +53 is the net result
of the new mapping and not 53 added gates. The layout netlists of the drop
and eco1 hold the same cells type for type; eco1 only connects 29 of the
1,360 spare cells that the layout netlist holds (the DEF also holds the 85
spare diodes and fill).

Release run
===========

Release 1.3 is commit ``ff61b87``. ``make REV=<revision> signoff
SIGNOFF_ARGS=--release`` ran from clean checkouts of it, one for each
revision, side by side (run ``release-ff61b87``). Each rebuilt its revision
from synthesis (eco1 by its metal-only stage on a drop rebuilt with the
recorded thread count, b0 after the base's layout for its frozen check).
With four sign-off runs at once the machine ran out of memory, and the
kernel ended the sign-off process of the 83.3 MHz runs of the drop, eco1
and b0 and of b0's 100 MHz run part way through (``Killed`` in their logs,
no verdict). Those runs were made again in the same checkouts, with
``SIGNOFF_CONFIGS=repair_analyzer`` for the drop and eco1, when fewer ran
at once. The results:

=========  ==============================  ==============================  ===========
Revision   83.3 MHz                        100 MHz                         Own checks
=========  ==============================  ==============================  ===========
Base       SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
Drop       SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
eco1       SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
b0         SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
=========  ==============================  ==============================  ===========

The lock check passed on the base and is not applicable on the patched
revisions; the record check passed on all eight. The routed DEFs of the
base, the drop and eco1 are byte for byte those of run ``release-1718e67``,
and b0's that of run ``record-d3e853f``. The clock check of the release run
gives the farthest SRAM gate of b0 16.1 um from its pin.

.. code-block:: text

   SIGNOFF PASS repair_analyzer-b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SRAM gates  12, farthest 16.1 um from its macro clock pin (limit 20.0 um)
   signoff of b0 at repair_analyzer repair_analyzer_fast and own checks: pass

``.ci/run`` from a fresh clone of ``ff61b87`` with an empty HOME passed its
14 steps in 443 s (run ``ci-ff61b87``), ``ci-b0`` among them (41 s).

Still open
==========

* The leaves under the lane and solver gates run over their 0.8 ns share
  in b0 as in every released layout (0.94 to 1.15 ns on average at ss);
  the 3.5 ns cap is met by 0.52 ns.
* b0's utilization without spares, 44.87%, is 1.13 points under the
  Specification's 46%, as the drop's is by 0.77 points.
* No assertion sees a count SRAM's port 1 gate that stays shut. The mutant
  with that enable stuck at 0 is caught by the bench alone.
* Not run: ``make check-floorplan-damaged`` on b0, and the damaged views
  of the base, the drop and eco1 in this release.
