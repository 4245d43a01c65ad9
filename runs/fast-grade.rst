==========================================
The 100 MHz grade: measurement and closure
==========================================

.. sectnum::

Measurement on the released layouts
===================================

Run ``meas-055d212`` signed off the routed layouts of the release run
(``release-055d212``, commit ``055d212``) with the 100 MHz grade's
configuration, its timing group only (``signoff run
signoff/repair_analyzer_fast.toml --only timing`` with its own ``--out``),
before anything else was changed. Both revisions fail the grade's func
setup at ss and pass everything else in the group, hold included:

.. code-block:: text

   base: fail setup/func/ss_100C_1v60: -0.63145 ns (at least 0),
         g_solver[0].u_solver.u_stack.open_level[2]$_DFFE_PP0P_/Q to
         g_lane[3].u_lane.u_list_sram.u_macro/addr0[2];
         550 of 22316 endpoints miss, by 87.94 ns in all
   drop: fail setup/func/ss_100C_1v60: -0.77244 ns (at least 0),
         u_cfg_sync.spare_budget[18]$_DFFE_PP_/Q to
         g_lane[2].u_lane.u_list_sram.u_macro/addr0[4];
         102 of 24016 endpoints miss, by 13.18 ns in all

``make endpoint-classes`` (scripts/endpoint_slack.tcl and
scripts/path_classes.py) lists every setup endpoint under a bound with the
start of its worst path and sorts them by class. Run on each released
layout with sign-off's slow-corner parasitics of the same run and the
grade's constraints, it found 557 failing endpoints in the base and 102 in
the drop (sign-off counts 550 in the base; the 7 more lie within 2 ps of
zero). The classes at ss, in ns:

====================================  =========  =======  =======  =========  =======  =======
Class                                 Base ends  WNS      TNS      Drop ends  WNS      TNS
====================================  =========  =======  =======  =========  =======  =======
Configuration into the lanes          44         -0.309   -5.75    64         -0.773   -6.41
Solver loop                           111        -0.632   -19.33   8          -0.387   -1.43
Count unit's marks                    389        -0.418   -60.66   17         -0.143   -1.21
Compressor's decision                 6          -0.441   -1.62    7          -0.691   -2.91
ECC filter (drop only)                                             4          -0.333   -0.75
Result unit's capture                 7          -0.324   -1.76    1          -0.392   -0.39
Other (the lane's slot load)                                       1          -0.162   -0.16
====================================  =========  =======  =======  =========  =======  =======

The worst path of each class in the base:

- configuration: ``u_cfg_sync.spare_budget[18]`` to the list SRAM's ``csb0``
  in plane 3;
- solver loop: ``u_stack.open_level[2]`` of solver 0 to the list SRAM's
  ``addr0[2]`` in plane 3, and ``u_prefetch.group_select[6]`` of solver 1
  to ``res_nodes`` (-0.520 ns);
- count unit: ``check_repair_group[2]`` to ``mark_column[78]`` in plane 1;
- compressor: ``in_flags[9]`` to ``decide_fails[0]`` in plane 3;
- result unit: ``slot_index[4]`` to ``capture_value[3]``.

The count SRAM's port-1 read, which has half a cycle, kept +0.347 ns at
ss (``dout1[17]`` to ``p1_rdata[17]`` in plane 2), as the plan foresaw
(about +0.35 ns).

Cause
=====

Every class had been synthesized, placed and repaired against the layout
constraints at 12.0 ns, so neither synthesis nor repair had any reason to
make these paths faster: each stopped once the path met 12.0 ns. The
classes differ in structure, but they share that cause, and it is the one
to fix first: if the layout is built against 10.0 ns, each class gets the
synthesis and repair effort that the grade needs, and only what then still
misses calls for a change of the RTL or the floorplan.

Trial ``t1`` built the unchanged RTL with the layout constraints
(constraints/flow.sdc) at 10.0 ns, with the bounds that follow the clk
period (crossings and ``rst_n``), and nothing else changed. Its routed
layouts, judged by the flow's extraction at ss against the grade's
constraints, left no endpoint under +0.6 ns in the base (worst +0.615 ns,
``res_ready`` into the result unit's state) and one in the drop (+0.429
ns, solver 0's ``group_select[7]`` to the list SRAM's ``addr0[8]``).
Sign-off's timing group on t1's base, at 10.0 ns: setup +0.580 ns at ss,
hold +0.128 ns at ff, and clocks, electrical, constraints and exceptions
passed. The classes under +1.5 ns in t1's base, in the flow's extraction:

====================================  =========  ============
Class                                 Endpoints  Worst slack
====================================  =========  ============
Configuration into the lanes          356        +0.938 ns
Solver loop                           475        +0.625 ns
Count unit's marks                    272        +1.108 ns
Compressor's decision                 14         +0.932 ns
Result unit's capture                 48         +0.615 ns
Other (the lane's slot load)          4          +1.285 ns
====================================  =========  ============

So no RTL change, multicycle path, register stage or floorplan change was
needed: the layout is built at 10.0 ns (commit ``7d9ab91``), and the same
layout of each revision is signed off at both grades. None of the solver's
fixed behaviour (one entry a cycle, a backtrack within four cycles, SRAM
reads in half a cycle) changed, and the bench is the locked one.

Base utilization at placement rose from 42.12% to 42.75% (bound 43.0%).

Antennas
========

Run ``clean-7d9ab91`` (``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit ``7d9ab91``) failed the base's antenna check at both
grades on one net, and the 100 MHz grade's power check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net2938 on met3 at
         g_lane[3].u_lane.u_count_sram.u_macro/addr1[3] (ratio 944.27, at most 400.00)
   FAIL  power        3 of 4 items passed
         fail period/clk: the workload test=workload runs clk at 12 ns, and
         the mode func signs it off at 10 ns; pass the bench that period in
         power.workload

Every other check of the base passed at 83.3 MHz (27 passed). The run was
stopped in the base's 100 MHz sign-off, once both faults were known.

The router's own antenna check read the same pin at a side-area ratio of
226 on met3, against sign-off's 944. Its repair had hung a load gate on the
net, and its check credits that gate's area to every wire of the net,
where sign-off's check (OpenROAD's model) credits it only to the wires that
reach it through lower layers. Two trials tested fixes before the routing:

- trial ``t2``, the repair after global routing with diodes only: 853
  diodes, and the same pin at 1,861 on met3 in sign-off's model, beside a
  diode that the router credited and sign-off did not;
- trial ``t3``, a diode placed beside each of the 456 SRAM input pins
  before legalization: the same pin at 490 on met3, the diode again
  uncredited by sign-off's model.

Neither is kept. The route stage now checks its own result by sign-off's
model (scripts/antenna_check.tcl, called from the router's hook after the
repair on the detailed routes), puts a buffer beside each pin over a rule,
so that the pin gets a short net of its own, routes the edit and checks
again, three rounds at most (commits ``bbfcd0d`` and ``90673d7``). Trial
``t4``: one buffer in the base (on that pin), none in the drop, no pin
over a rule after it, and setup +0.549 ns at 10.0 ns in the router's
extraction after the edit.

The power check's workload now runs clk at 10.0 ns at the fast grade
(``+period_ns=10.0``, commit ``51ed7e5``); on the base layout of
``clean-7d9ab91`` the power check alone then passed, at 143.78 mW (run
``power-7d9ab91``).

Sign-off at both grades
=======================

Run ``clean-51ed7e5`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``51ed7e5``, on eight threads. It rebuilt the base from
synthesis to the GDS, ran the sign-off command at 83.3 MHz and at 100 MHz
and the project's own checks on it, then did the same for the drop from its
patched sources, with the drop's [frozen] table held to the base's routed
DEF of the same build folder. It took 59 minutes 28 seconds:

.. code-block:: text

   SIGNOFF PASS repair_analyzer-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS repair_analyzer_fast-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff of base at repair_analyzer repair_analyzer_fast and own checks: pass
   SIGNOFF PASS repair_analyzer-drop: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS repair_analyzer_fast-drop: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff of drop at repair_analyzer repair_analyzer_fast and own checks: pass
   sign-off of base drop at repair_analyzer repair_analyzer_fast: pass

The route hook's antenna check by sign-off's model found one pin over a
rule in the base (the same SRAM pin) and buffered it; none in the drop. The
record check was not applicable, because the run wrote the record
(``--record``). The base's rows of both grades reached runs/signoff.csv,
but the drop's did not: the drop signs off from a copy of its sources in
the build folder and writes its rows into that copy, and ``make
doc-images``, run in the same checkout before the rows were taken out,
changed doc/images, which the copy's stamp held, so the copy was made
again and its rows replaced (section on the release run). Lock is not
applicable in a clean checkout that has no locked files beside it;
``signoff lock`` passes in the working checkout.

The table gives the figures of each revision and grade: the sign-off
command's (its extraction and derates) and the project's own checks, which
run once per layout. "Same" marks a figure of the layout, which both grades
share.

====================================  ==============  ==============  ==============  ==============
Figure                                Base, 83.3 MHz  Base, 100 MHz   Drop, 83.3 MHz  Drop, 100 MHz
====================================  ==============  ==============  ==============  ==============
Setup, func at ss                     +2.082 ns       +0.580 ns       +1.948 ns       +0.351 ns
Setup, func at ff                     +4.368 ns       +2.692 ns       +4.139 ns       +2.755 ns
Hold, func at ss                      +0.479 ns       +0.479 ns       +0.468 ns       +0.468 ns
Hold, func at ff                      +0.128 ns       +0.128 ns       +0.142 ns       +0.142 ns
Setup, shift at ss                    +16.633 ns      +16.633 ns      +15.948 ns      +15.948 ns
Setup, shift at ff                    +18.368 ns      +18.368 ns      +18.139 ns      +18.139 ns
Hold, shift at ss / ff                +0.479 /        same            +0.468 /        same
                                      +0.128 ns                       +0.142 ns
Mean arrival at port registers, ss    3.297 ns        same            3.062 ns        same
Skew (sign-off)                       0.325 ns        same            0.335 ns        same
Insertion min / mean / max, ss        2.970 / 3.130   same            2.724 / 2.865   same
(check)                               / 3.261 ns                      / 3.012 ns
Insertion latest, tt / ff (check)     1.894 / 1.353   same            1.769 / 1.259   same
Skew at ss (check)                    0.291 ns        same            0.287 ns        same
Leaves under the gates, mean at ss    0.863 to        same            0.834 to        same
(check)                               1.315 ns                        1.165 ns
Static IR drop, VDD / VSS             0.53% / 0.53%   0.63% / 0.64%   0.54% / 0.54%   0.64% / 0.65%
Power at tt (SRAMs), estimate         120.1 mW        143.8 mW        124.0 mW        148.4 mW
                                      (85.0)          (101.9)         (85.0)          (101.9)
Router DRC, KLayout DRC, LVS          0, clean with   same            0, clean with   same
                                      density, clean                  density, clean
Antenna check                         no net over     same            no net over     same
Logic cells                           40,957          same            43,254          same
Placed cells, taps included           66,433          same            68,980          same
Utilization at placement              42.75%          same            45.23%          same
Floorplan check                       all passed      same            all passed      same
Scan shift, routed netlist            8 of 8 flush    same            8 of 8 flush    same
Four-state check                      passed          same            passed          same
Coverage, lines / branches            99.3% / 98.0%   same            99.3% / 98.1%   same
Mutants, all / control                100% / 90%      same            100% / 90%      same
====================================  ==============  ==============  ==============  ==============

The mutants' survivors are the four listed in the Specification (default
draw 100 and 106, drop 103 and 109). The slowest class of paths at 10.0 ns,
by ``make endpoint-classes`` on the base with sign-off's slow-corner
parasitics of the 100 MHz run, is the result unit's capture from
``res_ready`` (+0.580 ns), then the solver's loop (+0.809 ns), the
configuration (+0.877 ns), the compressor (+0.983 ns) and the count unit's
marks (+1.159 ns); the count SRAM's half-cycle port-1 read keeps +1.635 ns.

Views
=====

In the same build folder, ``make views`` and ``make views GRADE=fast``
wrote each revision's views at each grade, and ``make check-views`` with
the same settings read each back in a parent design: all eight passed.
``make check-views-damaged`` caught all ten damaged copies of the drop's
83.3 MHz views and of each revision's 100 MHz views.

Release run
===========

The first release run, ``release-9b8147b``, is ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout of commit ``9b8147b`` beside
the locked files, on eight threads (59 minutes 12 seconds). Both routed
DEFs are byte for byte those of run ``clean-51ed7e5``. The base passed at
both grades, the lock and record checks among its 30; the drop failed only
its record check at both grades, and every own check passed on both
layouts:

.. code-block:: text

   SIGNOFF PASS repair_analyzer-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  record       14 of 16 items passed
         fail setup_slack_ns: 1.9478, recorded as 1.2276 (within 0.24)
         fail wire_length_um: 3.3825e+06, recorded as 3.2374e+06 (within 6.47e+04)
   SIGNOFF FAIL repair_analyzer-drop (not signed off): 29 passed; failed: record
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for repair_analyzer_fast-drop
   SIGNOFF FAIL repair_analyzer_fast-drop (not signed off): 29 passed; failed: record

The committed record held the drop's rows of release 1.0 and none of the
drop at 100 MHz, because the rows of run ``clean-51ed7e5`` were lost as
described above. Run ``record-drop-9b8147b`` wrote them again: the
sign-off command with ``--record``, limited to the checks whose figures are
recorded (bench, size, placement, routing, power and the timing group), on
the release run's drop layout, at each grade, from copies of its sources.
The drop's copy of the sources no longer takes doc/images into its stamp,
so that redrawing the pictures cannot replace it again.

Continuous integration
======================

``.ci/run`` (``make ci``) from a fresh clone of commit ``9b8147b``, with an
empty HOME and an empty build folder (run ``ci-9b8147b``): 12 of 12 steps
passed in 290 s. The function step now also runs the lock and design
checks under the 100 MHz grade's configuration. On commit ``1a2de7f`` a
first run (``ci-1a2de7f-full``) failed the flow step and the three steps
that read its results, with "No space left on device": the build folders
of earlier runs had filled the disk, and the release run that had started
beside it was stopped for the same reason. With those folders removed,
the run again from a fresh clone (``ci-1a2de7f``) passed 12 of 12 steps in
286 s.

Release 1.0 rebuilt
===================

``make route`` in a clean checkout of commit ``055d212`` (run ``r10-base``,
eight threads, 85 seconds) rebuilt release 1.0's base from synthesis to the
GDS; its routed DEF is byte for byte that of run ``release-055d212``.

Release run of release 1.1
==========================

Run ``release-1a2de7f`` is ``make signoff SIGNOFF_ARGS=--release`` in a
clean checkout of commit ``1a2de7f``, the release commit, beside the locked
files, on eight threads. It rebuilt both revisions from synthesis and ran
the sign-off command with its release bars at both grades, then the
project's own checks, on each:

.. code-block:: text

   SIGNOFF PASS repair_analyzer-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff of base at repair_analyzer repair_analyzer_fast and own checks: pass
   SIGNOFF PASS repair_analyzer-drop: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-drop: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff of drop at repair_analyzer repair_analyzer_fast and own checks: pass
   sign-off of base drop at repair_analyzer repair_analyzer_fast: pass

The run took 61 minutes 20 seconds. Both routed DEFs are byte for byte
those of runs ``clean-51ed7e5`` and ``release-9b8147b``, so the figures of
the table above are this release's. The record check found every recorded
figure within its bound (16 of 16 items) at each grade and revision. The
base's lock check ran and passed; the drop signs off from the copy of its
sources in the build folder, which has no locked files beside it, so its
lock check is not applicable.

Still open
==========

- The leaves under the clock gates take 0.86 to 1.32 ns (base) and 0.83 to
  1.17 ns (drop) on average at ss, over their 0.8 ns share of the plan; the
  insertion delay meets its 3.5 ns cap by 0.239 ns (base) and 0.488 ns
  (drop), at both grades, which share the tree.
- The drop's utilization is 45.23%, under the Specification's 46% by 0.77
  points, because the blocked edge channels stay in the measure's area
  (Specification, section 8.1; Design Review, FP-5).
