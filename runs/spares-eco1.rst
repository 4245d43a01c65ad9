==============================================================
Spare cells, the metal-only change eco1 and release 1.2
==============================================================

.. sectnum::

One functional SDC
==================

constraints/flow.sdc, constraints/func.sdc and constraints/fast/func.sdc
were three hand copies. constraints/func.sdc now takes the clk period from
``CLK_PERIOD_NS`` (12.0 and 10.0 ns from the sign-off configurations'
functional modes, 10.0 ns from the flow's settings), and the layout's
reading (``LAYOUT_SCAN_FREE``) leaves ``scan_en`` and ``test_mode`` free as
flow.sdc did (commit ``0252a1e``). The written constraints of the three
readings equal those of the three old files line for line, and without
``CLK_PERIOD_NS`` the file stops with an error. Sign-off's timing group on
the release 1.1 layouts (run ``sdc-0252a1e``, ``--only timing`` with its
own ``--out``) gave the same 40 figures as run ``clean-51ed7e5`` at both
grades for both revisions, for example:

.. code-block:: text

   base  83.3 MHz  setup_slack_func_ss_100C_1v60_ns 2.081812   hold ff 0.128094
   base  100 MHz   setup_slack_func_ss_100C_1v60_ns 0.579701
   drop  83.3 MHz  setup_slack_func_ss_100C_1v60_ns 1.947849   hold ff 0.141788
   drop  100 MHz   setup_slack_func_ss_100C_1v60_ns 0.350627

Spare cells
===========

flow/spare_cells.tcl runs before global placement (after the scan swap of
the floorplan step). flow/spare_sites.py samples the free core on a 10 um
grid and picks cluster centres until every sample lies within 140 um of
one, along the axes; each step takes the open sample that the fewest
centres can reach. A first greedy that took the centre covering the most
open samples needed 96 to 103 clusters; the rule above needed 85. The
centres keep out of the crossings of the channels and the channel mouths,
and each cluster is packed in the rows nearest its centre, two tie groups
with a free site beside each tie.

The first placement with clusters left every spare flop's clock open: the
clock pin is of use CLOCK, which the tie loop had skipped. Sign-off's
structure check caught it (85 undriven pins); the loop now ties CLOCK pins
too. The floorplan check then found four clusters reaching into the
crossings by 0.2 to 6 um, as a cluster spreads up to 14 um from its
centre; the crossings are now taken for the cells and widened by a
cluster's extent for the centres (finding ECO-9). After that every check
of the floorplan passed on both revisions:

.. code-block:: text

   PASS  utilization                  42.39% of 1,355,938 um2 without spares (bounds 0.0% to 43.0%)
         utilization with spares      43.24% of 1,355,938 um2
         spare cells                  1445 in 85 clusters
   PASS  spares clear of crossings    0 of 85 clusters overlap the 2 crossings ...
   PASS  spare distance               largest 137.5 um from 49267 logic cells to the nearest of 85 clusters (limit 150 um)
   PASS  spare flops off scan         0 of 85 spare flops in scan

``make check-floorplan-damaged`` on the base caught all nine planted faults,
each by the check that it names (a cluster removed: a cell then 281.5 um
from a cluster; a cluster moved into a crossing; an input left open or
tied to another cluster; a spare flop on ``scan_en`` or swapped for a scan
flop; a cell against a tie cell; a spare left movable; a cluster short of
a cell).

The figures per revision, from the floorplan check of the placed layouts:

==============================  ==============  ==============
Figure                          Base            Drop and eco1
==============================  ==============  ==============
Clusters, spare cells           85, 1,445       85, 1,445
Spine / column / row channels   31 / 13 / 13    31 / 13 / 13
Margins / edge channels         18 / 10         18 / 10
Largest distance to a cluster   137.5 um        137.8 um
Utilization without spares      42.39%          45.23%
Utilization with spares         43.24%          46.08%
Placed cells, spares included   67,512          70,422
==============================  ==============  ==============

The base sat at 42.75% in release 1.1; it is 0.36 points lower now, and the
drop the same 45.23%, so the clusters moved the logic's own area little.

The mcon fault
--------------

The first record run with spares, ``rec12-db5b1e5`` (``make signoff
SIGNOFF_ARGS=--record`` in a clean checkout of commit ``db5b1e5``), failed
the base's DRC at 83.3 MHz and passed its 28 other checks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 795 s
         fail rule/ct.1_b: 8 of 'ct.1_b : maximum length of mcon : 0.17um' at (1022.01, 1053.91) ...

The four places are the ``SET_B`` pins of four sdfstp_1 flops. The router
dropped an li1-to-met1 via on the pin's li1 0.125 um beside an mcon of the
cell that the LEF leaves out, and the two cuts merged into one 0.295 um
long. The router sees no fault, because both belong to the pin. The run
was stopped there. scripts/mcon_merge.py now finds each via whose cut
overlaps a cell's own mcon (read from the library's GDS) without covering
it and takes the cut out of the final DEF, keeping its met1 as a patch over
the pin's met1. Moving the via onto the cell's mcon instead left a notch of
0.1 um between its met1 and the next via's (four router violations), and
taking the via out with its met1 left the same notch at the wire's end
(sign-off's routing check: four met1 spacing faults); the patch keeps the
met1 that the router checked. The base loses four cuts; the drop has none.

Revision eco1
=============

The functional change
---------------------

eco/eco1 holds the RTL, model, case, testbench and document patches. The
first draft ANDed the map's verdict, compared with STREAM_ERROR, with the
error kind. The error kind is set only by a region's stream error, which
ends every plane STREAM_ERROR, and is cleared at the next region start, so
that term changed no map, and one of the draft's hand-made mutants (the
compare held at 1) survived for that reason. Header bit 26 is now the error
kind alone, which needs one gate.

``make eco1-mutants`` mutates every changed line and term (79 mutants) and
runs each against the 12 bench runs and the top smoke test: 78 caught,
none survived, and one equivalent (FAILED's ``!=`` made ``>``, which agrees
for every verdict that can stand beside DONE, 1 to 6), in 101 s on six
threads. Sign-off's own mutant draw put no mutant on the changed lines.

The method
----------

``make REV=eco1 route`` is the stage. Its trials, on the drop of the
working tree, in order:

================  ==============================================================================
Trial             Result
================  ==============================================================================
e1                Every untouched routed net held as special wires, touched nets destroyed and
                  routed again on met1 to met3: routed, 0 violations, but two nets that
                  only gained a pin (``u_status_sync.status_out[13]``, the error kind's
                  copy) lost their met4 wires
e2                Touched nets' old wires kept as special wires of regular nets: the router
                  took them for foreign metal and found no access to 80 pins
e3                Taps: each pin that an existing net gains is routed as a net of its own to
                  a pin cut into that net's nearest held segment; artefacts of the cut
                  (pieces under minimum area, spacing to the cut's ends) left 5 violations
e4                The tap's pin is the whole segment, short of its ends by 0.5 um, on a track
                  and in the layer's direction: 0 violations, no met4 change; the router's
                  antenna cure had added 4 diodes, so it is now left out
e5 to e7          Slew: weak drivers with long new branches reached 1.87 ns against 1.0 ns;
                  mended by nearer clusters, a read load made again from strong nets, and
                  the spare buf_4 of two clusters in long new nets
================  ==============================================================================

The stage then passed its own check, in the record run's clean checkout
of commit ``07cbcba`` (run ``record-07cbcba``, section on sign-off):

.. code-block:: text

   eco start: /work/rec13e/build/drop/route/repair_analyzer.def matches eco/eco1/start.txt (8 threads)
   eco_splice: 11 nets routed again, 29 added, 25 extended by 25 taps; fill 87322 kept, 24105 removed from met1 met2 met3
   eco check: router rules, 0 violations
   eco check: antennas by OpenROAD's model, 0 pins over a rule
   eco check: mask_diff: changed 34/28 67/44 68/20 68/44 69/20 69/44 70/20
   eco-check: pass

The layers that differ from the drop's GDS are mcon (67/44), met1, via,
met2, via2 and met3 (68/20 to 70/20) and met3's fill (34/28). li1, every
layer below it, via3, met4, via4 and met5 are the same. The check failed
once when met3 was left out of its allowance.

The start
---------

eco/eco1/start.txt records the drop's DEF checksum and the thread count (8)
of its layout stages. In a clean checkout with the record's thread count
set to 4 (run ``eco4-threads``), the drop came out with the recorded
checksum: the router's layout did not move with the thread count here. With the
placement seed changed (``OR_SEED`` 2, run ``eco4-seed``), the stage
stopped as it must:

.. code-block:: text

   ERROR: the start .../build/drop/route/repair_analyzer.def, built with 8 threads, has checksum 606d7a9c...;
   ERROR: eco/eco1/start.txt records a71ae31a..., and the patch names that layout's nets

The change
----------

The patch script (eco/eco1/metal_patch.tcl) uses 29 spare cells of
clusters 61 and 63 (by the status snapshot), 66 (by the register file's
read data and the result state) and 72 (by the result port):

==================  ==========================================  =====================
Part                Spares                                      Flop whose next state
                                                                gains a term
==================  ==========================================  =====================
ID bit 0            66: nor2 (read load), a21oi, inv            ``u_regs.prdata[0]``
STATUS[4] FAILED    61, 63: nor2, nand2, nor2 and or2, a21oi,   ``u_regs.prdata[4]``
                    and2 for each plane's REPAIRED; nand2 for
                    each pair; 61: mux2, o21ai, buf_4;
                    66: nand2, nor2, or2
Header bit 26       63: buf_4; 66: and2, buf_4;                 ``u_result.skid_data[26]``,
                    72: or2, a21oi, inv                         ``u_result.res_data[26]``
==================  ==========================================  =====================

Each used spare lies 23 to 173 um (median 82 um) from the nearest logic
cell that it joins; six join only other spares. The change touches 65 nets:
11 lose a pin and are routed again (the four flops' old next-state nets
and the seven tie nets of the used groups), 29 are new, and 25 existing
nets gain a pin each, routed as taps.

Slack of the changed endpoints, in the stage's check (the flow's
extraction with sign-off's via resistances, the SDC's derates), before and
after:

================================  ============  ============  ============  ============
Endpoint (D pin), setup at ss     Drop 83.3     eco1 83.3     Drop 100      eco1 100
================================  ============  ============  ============  ============
``u_regs.prdata[0]``              +3.832 ns     +3.068 ns     +3.832 ns     +3.068 ns
``u_regs.prdata[4]``              +3.803 ns     +2.596 ns     +3.803 ns     +2.596 ns
``u_result.res_data[26]``         +2.878 ns     +2.223 ns     +0.878 ns     +0.223 ns
``u_result.skid_data[26]``        +5.371 ns     +4.015 ns     +3.371 ns     +2.015 ns
Worst of the layout               +2.382 ns     +2.223 ns     +0.422 ns     +0.223 ns
================================  ============  ============  ============  ============

The APB registers run on pclk at 20.0 ns at both grades. Hold at ff on the
changed endpoints is +0.383 ns at least in eco1 (+0.239 ns in the drop),
and no slew, load or fanout limit is broken at either corner and grade.
The result port's bit 26 becomes eco1's worst path at 100 MHz in this
check (+0.223 ns), through the error kind's term, which the spare buf_4 of
cluster 66 drives 0.33 mm to cluster 72; sign-off's own figure is below.

Sign-off
========

Run ``record-07cbcba`` is ``make signoff SIGNOFF_ARGS=--record`` from clean
checkouts of commit ``07cbcba`` on eight threads: the base first in one
(stopped once its own checks had passed), and ``make REV=drop signoff`` and
``make REV=eco1 signoff`` each in a checkout of its own, side by side, since
the run is bound by single-threaded checks more than by the cores (41 and
44 minutes). Each rebuilt its revision from synthesis (eco1 by rebuilding
the drop with the recorded thread count, matching its checksum, and then
its metal-only stage):

.. code-block:: text

   SIGNOFF PASS repair_analyzer-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS repair_analyzer_fast-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff of base at repair_analyzer repair_analyzer_fast and own checks: pass
   SIGNOFF PASS repair_analyzer-drop: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS repair_analyzer_fast-drop: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff of drop at repair_analyzer repair_analyzer_fast and own checks: pass
   SIGNOFF PASS repair_analyzer-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS repair_analyzer_fast-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff of eco1 at repair_analyzer repair_analyzer_fast and own checks: pass

Sign-off's structure and equivalence checks raised nothing on the spares
(after the clock tie above), so the configurations allow no kind of them.
eco1's frozen check, against the drop's routed DEF of the same build folder:

.. code-block:: text

   PASS  frozen: base_layers 0 changes, pins 0 changes, pin_order 0 changes,
         outline 0 changes, layer/met4 0 changes, layer/met5 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 66

Its equivalence check proved the layout's netlist equal to the synthesized
eco1 RTL, and its rtl check to the eco1 RTL. The table compares the
figures with release 1.1 (run ``clean-51ed7e5``, whose layouts had no
spares). "Same" marks a figure that both grades share.

====================================  ==================  ==================  ==================
Figure                                Base, 1.1 / 1.2     Drop, 1.1 / 1.2     eco1
====================================  ==================  ==================  ==================
Setup, func at ss, 83.3 MHz           +2.082 / +1.410     +1.948 / +2.366     +2.365 ns
Setup, func at ss, 100 MHz            +0.580 / +0.410     +0.351 / +0.412     +0.365 ns
Setup, func at ff, 83.3 / 100 MHz     +4.368 / +3.977,    +4.139 / +4.260,    +4.260, +2.607 ns
                                      +2.692 / +2.717     +2.755 / +2.755
Hold, func at ss / ff (both grades)   +0.479 / +0.460,    +0.468 / +0.505,    +0.505, +0.128 ns
                                      +0.128 / +0.121     +0.142 / +0.128
Setup, shift at ss                    +16.633 / +15.410   +15.948 / +16.366   +16.366 ns
Insertion max at ss (check)           3.261 / 3.150 ns    3.012 / 3.299 ns    3.299 ns
Skew at ss (check)                    0.291 / 0.363 ns    0.287 / 0.396 ns    0.396 ns
Skew (sign-off)                       0.325 / 0.375 ns    0.335 / 0.467 ns    0.467 ns
Mean arrival at ports, ss (sign-off)  3.297 / 3.112 ns    3.062 / 3.228 ns    3.228 ns
Leaves under the gates, mean at ss    0.863-1.315 /       0.834-1.165 /       the drop's
(check)                               0.912-1.092 ns      0.884-1.154 ns
Static IR drop, worse rail, 83.3 /    0.53 / 0.53%,       0.54 / 0.54%,       0.54%, 0.65%
100 MHz                               0.64 / 0.64%        0.65 / 0.65%
Power at tt, 83.3 / 100 MHz           120.1 / 119.7,      124.0 / 124.0,      124.0, 148.4 mW
(estimate)                            143.8 / 143.3 mW    148.4 / 148.4 mW
Logic cells (sign-off)                40,957 / 40,957     43,254 / 43,254     43,307
Coverage, lines / branches            99.3 / 98.0%        99.3 / 98.1%        99.3 / 98.1%
Mutants, all / control                100 / 90%           100 / 90%           100 / 90%
KLayout DRC, LVS, antennas            clean               clean               clean
====================================  ==================  ==================  ==================

Setup moved by the placement, which the clusters change: the base lost
0.67 ns at 83.3 MHz and 0.17 ns at 100 MHz, the drop gained at both, and
every figure keeps its margin. The clock trees changed with the placement:
the drop's latest register now arrives 3.299 ns at ss, 0.201 ns under the
3.5 ns cap (0.488 ns under it in release 1.1), and its skew rose to 0.396 ns
(check) against the 0.6 ns target. eco1 has the drop's tree. Sign-off's size check counts 53 logic cells
more in eco1 than in the drop, where 29 spare cells came into use; how it
counts spares that reach no output was not read. Its cell area is the
drop's, since the spares are placed cells of both.

The own checks passed on every layout: the clock check at every corner and
mode, the floorplan check (eco1's is the drop's, whose placement it keeps),
the scan shift of the routed netlist (8 of 8 chains; eco1's netlist on the
drop's chains) and the four-state check.

Views
=====

In the record run's build folders, ``make views`` and ``make views
GRADE=fast`` wrote the views of each revision at each grade, and ``make
check-views`` with the same settings read each back in a parent design: all
six passed. ``make REV=eco1 check-views-damaged`` caught all ten damaged
copies of eco1's 83.3 MHz views. The damaged copies of the other views were
not run in this release.

Continuous integration
======================

``.ci/run`` (``make ci``) from a fresh clone of the first release candidate,
commit ``500c65a``, with an empty HOME and an empty build folder (run
``ci-500c65a``): 12 of 13 steps passed in 402 s. The layout check of the
flow step failed on the placed base:

.. code-block:: text

   check constrained func.sdc: FAIL
       Warning: There are 85 unclocked register/latch pins.
           spare_00_dfrtp_0/CLK

The spare flops' clocks are tied low by their clusters' ties, which
sign-off's constrained check accepts and the project's did not. The check
now counts pins that only a tie cell's low output drives in a note, and
still fails any other unclocked register (seen on a placed base with one
spare flop's clock moved onto a spare inverter's output). The release
candidate's runs were stopped and started again on the fixed commit
``1718e67``, on which CI passed 13 of 13 steps in 395 s (run
``ci-1718e67``).

Release run
===========

Run ``release-1718e67`` is ``make REV=base signoff``, ``make REV=drop
signoff`` and ``make REV=eco1 signoff``, each with ``SIGNOFF_ARGS=--release``
on eight threads, in three clean checkouts of the release commit ``1718e67``
beside the locked files, run side by side (37, 44 and 46 minutes). Each
rebuilt its revision from synthesis (eco1 through the drop with the
recorded thread count and its metal-only stage) and ran the sign-off
command with its release bars at both grades, then the own checks:

.. code-block:: text

   SIGNOFF PASS repair_analyzer-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff of base at repair_analyzer repair_analyzer_fast and own checks: pass
   SIGNOFF PASS repair_analyzer-drop: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-drop: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff of drop at repair_analyzer repair_analyzer_fast and own checks: pass
   SIGNOFF PASS repair_analyzer-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff of eco1 at repair_analyzer repair_analyzer_fast and own checks: pass

The record check found every recorded figure within its bound at each
grade and revision, and the base's lock check passed; the drop and eco1
sign off from copies of their sources in the build folder, which have no
locked files beside them, so their lock check is not applicable. The three
routed DEFs are byte for byte those of run ``record-07cbcba``, so the
figures above are this release's. A first start on commit ``500c65a`` was
stopped when CI found the layout check's fault (section on continuous
integration).

Still open
==========

- The leaves under the clock gates take 0.912 to 1.092 ns (base) and 0.884
  to 1.154 ns (drop and eco1) on average at ss, over their 0.8 ns share of
  the plan; the insertion delay meets its 3.5 ns cap by 0.350 ns (base) and
  0.201 ns (drop and eco1).
- The drop's utilization without spares is 45.23%, under the
  Specification's 46% by 0.77 points (Specification, section 8.1; Design
  Review, FP-5).
- Sign-off's size check counts 53 logic cells more in eco1 than in the
  drop, where 29 spares came into use; how it counts spares was not read.
- ``make check-views-damaged`` ran on eco1's 83.3 MHz views only in this
  release.
