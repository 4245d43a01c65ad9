===============
Release History
===============

.. sectnum::

Every release is a commit from which ``make signoff
SIGNOFF_ARGS=--release`` rebuilt each revision in a clean checkout and
signed it off with the release bars, which take no open item, and from
which ``make ci`` passed in a fresh clone with an empty HOME. The releases
are listed in the table below with their runs and the run record that
gives them.

=======  ===========  =====================  ======================  ===============  ==================================================
Release  Commit       Revisions              Release run             CI run           Run record
=======  ===========  =====================  ======================  ===============  ==================================================
1.0      ``055d212``  base, drop             ``release-055d212``     none recorded    "Both revisions signed off: release 1.0"
1.1      ``1a2de7f``  base, drop             ``release-1a2de7f``     ``ci-1a2de7f``   "The 100 MHz grade: measurement and closure"
1.2      ``1718e67``  base, drop, eco1       ``release-1718e67``     ``ci-1718e67``   "Spare cells, the metal-only change eco1 and
                                                                                      release 1.2"
1.3      ``ff61b87``  as 1.2, and b0         ``release-ff61b87``     ``ci-ff61b87``   "Power recovery of revision b0 and release 1.3"
1.4      ``f727546``  as 1.3, and c0         ``release-f727546``     ``ci-f727546``   "Power Recovery of Revision c0"
1.5      ``93e0e2f``  as 1.4                 ``release-93e0e2f``     ``ci-93e0e2f``   "Power Recovery of Revision c0, Second Round"
1.6      ``9153f48``  as 1.5, and c1         ``release-9153f48``     ``ci-9153f48``   "Revision c1: Metal-Only Change on c0"
1.7      ``f3d5e8a``  as 1.6, and d0         ``release-f3d5e8a``     ``ci-f3d5e8a``   "Revision d0: Closure and Release 1.7"
1.8      ``dfefdff``  as 1.7, all laid out   ``release-3c23505``     ``ci-dfefdff``   "Configuration Crossing Repair and Release 1.8"
                      again
=======  ===========  =====================  ======================  ===============  ==================================================

The figures of each revision at both grades are given in the Revisions
document (section 3), and runs/runs.csv lists every run.

Release 1.8
===========

Release 1.8 repairs the configuration crossing, whose core reset could
make one START run its region twice, and lays out every revision again
from the repaired RTL, eco1 and c1 in full (run record "Configuration
Crossing Repair and Release 1.8"). Release 1.8 is commit ``dfefdff``. Its
release runs (run ``release-3c23505``) signed off each revision with the
release bars in a clean clone: d0 at commit ``3c23505``, eco1, c0 and c1
at ``e501bf3``, the base and the drop from ``e501bf3`` on, and b0 at
``dfefdff``. These commits differ from ``dfefdff`` in the rows of
runs/signoff.csv of eco1, b0 and c0, in b0's layout settings (a density
of 0.50 and the slew buffers), and in documents, and the layouts of the
six other revisions rebuilt at ``dfefdff`` to the same DEFs (run
``verify-dfefdff``). The verdicts are given below.

==========  ======================  ======================  ==============  ==================
Revision    83.3 MHz                100 MHz                 Own checks      Routed DEF
==========  ======================  ======================  ==============  ==================
Base        PASS, 30 passed         PASS, 30 passed         pass            ``7c8f603c…``
Drop        PASS, 30 passed         PASS, 30 passed         pass            ``790dff96…``
eco1        PASS, 30 passed         PASS, 30 passed         pass            ``06ed0c83…``
b0          PASS, 30 passed         PASS, 30 passed         pass            ``0a48a6ab…``
c0          PASS, 30 passed         PASS, 30 passed         pass            ``f9cca6cf…``
c1          PASS, 30 passed         PASS, 30 passed         pass            ``3775d53e…``
d0          PASS, 29 passed         PASS, 29 passed         pass but        ``dec0aea0…``
                                                            solver 2
==========  ======================  ======================  ==============  ==================

The base's lock check passed in its release run. The own checks of the
base and the drop ran in run ``record-b0e98c0``, of c0 in ``c0-record3``
and of c1 in ``c1-record2``, on the same DEFs, and those of eco1, b0 and
d0 in the release runs. The views of c0, c1 and d0 were made again and
read back at both grades, and every damaged copy was caught. ``make ci``
passed from a fresh clone of ``dfefdff`` with an empty HOME (18 of 18
steps, 978 s, run ``ci-dfefdff``).
Closed with the release: the crossing's repair with tests/start_reset,
the documents' reset minimum and status timing, and the APB probe for
survivor 100. Open: d0's solver 2 outside its spine quarter (79.5%), d0's
100 MHz slack of +0.087 ns, the 3.3 ns tree aim of c0 and c1, and c1's
views' hold at ff of -0.012 ns.

Release 1.7
===========

Release 1.7 adds revision d0, c1's function with one solver for each plane
in a 3:2 outline of its own, whose last map leaves about one search after
a region's last beat where c1's leaves after about two (run records
"Revision d0: Trial and First Full Pass" and "Revision d0: Closure and
Release 1.7"). d0's limits hold its outline and its throughput bound, and
the testbench is locked with its pending list, on which d0's solver
quarters stand. Release 1.7 is commit ``f3d5e8a``. ``make REV=<rev> signoff
SIGNOFF_ARGS=--release`` for each revision in a clean clone of that commit
(run ``release-f3d5e8a``) rebuilt every revision and gave SIGNOFF PASS
with the release bars at both grades of every revision, fourteen pairs:
30 checks passed on each grade of the six released revisions (the record,
the goals and, for the base, the lock among them) and 29 on each of d0's,
whose frozen check has nothing to judge. Every own check passed but d0's
floorplan items for solvers 2 and 3. The routed DEFs of the base, the
drop, eco1, b0, c0 and c1 are byte for byte those of release 1.6, and
d0's that of run ``d0-record2``. ``make ci`` passed from a fresh clone of
the release commit with an empty HOME (17 of 17 steps, 1,321 s beside the
release's sign-offs, run ``ci-f3d5e8a``), and again from the release
record ``28d59bc`` (17 of 17 steps, 1,109 s, run ``ci-28d59bc``).

The verdicts of run ``release-f3d5e8a`` are given below.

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

The times were 3,626 s for c1 (c0's layout rebuilt as its start), 3,333 s
for d0 and 3,697 s for c0, side by side with CI, then 3,480 s for b0,
3,678 s for eco1 and 3,451 s for the drop, side by side, and 2,388 s
for the base. A first attempt from commit ``3243d0e`` stopped at d0's
sign-off, which found two lists of open items (run ``release-3243d0e``),
and a wave of four revisions at once ran the machine out of memory, so
b0, eco1, the drop and the base ran again. Closed with the release: d0's
closure (its solvers' slack at their list SRAMs, its worst paths after
routing by class, the cause of its clock power under c0's, and its views
at both grades). Open: d0's solvers 2 and 3 outside their spine quarters
(81.2% and 87.6% against 90%), d0's 100 MHz grade at +0.512 ns with
nothing tried on plane 2's compressor path, and the items of release 1.6:
the 3.3 ns insertion aim missed on c0 and c1, hold at ff of +0.043 ns on
c0 and c1, the extra benches that a release does not count, the leaves'
share, the utilization, the released revisions' tree stage and the
proof's scope.

Release 1.6
===========

Release 1.6 adds revision c1, c0 changed in the metal and via layers
alone on c0's spare cells: an ECC use flag in each front end, carried in
bit 27 of each map header, and ID 0x494A0301 (run ``c1-record1``). It also
closes the test gaps that release 1.5 left (run record "Open Items of
Release 1.5: Test Gaps") and cuts the README to the design, one picture,
the targets table and what is closed and open. Release 1.6 is commit
``9153f48``. ``make signoff SIGNOFF_ARGS=--release`` for each revision in a
clean checkout of that commit (run ``release-9153f48``, three revisions at a
time) rebuilt every revision and gave SIGNOFF PASS with the release bars at
both grades of every revision, twelve pairs, with 30 checks passed on each
(the record, the goals and, for the base, the lock among them), and every
own check passed. The routed DEFs of the base, the drop, eco1, b0 and c0
are byte for byte those of release 1.5, and c1's that of run
``c1-record1``. ``make ci`` passed from a fresh clone of the release commit
with an empty HOME (16 of 16 steps, 765 s with the release's sign-offs
beside it on the machine, run ``ci-9153f48``), and again from the release
record ``1caeb30`` (16 of 16 steps, 517 s, run ``ci-1caeb30``).

The verdicts of run ``release-9153f48`` are given below.

==========  ======================  ======================  ==============  ==================
Revision    83.3 MHz                100 MHz                 Own checks      Routed DEF
==========  ======================  ======================  ==============  ==================
Base        PASS, 30 passed         PASS, 30 passed         pass            as release 1.5
Drop        PASS, 30 passed         PASS, 30 passed         pass            as release 1.5
eco1        PASS, 30 passed         PASS, 30 passed         pass            as release 1.5
b0          PASS, 30 passed         PASS, 30 passed         pass            as release 1.5
c0          PASS, 30 passed         PASS, 30 passed         pass            as release 1.5
c1          PASS, 30 passed         PASS, 30 passed         pass            as ``c1-record1``
==========  ======================  ======================  ==============  ==================

The times were 2,459 s for the base, 2,768 s for the drop, 2,906 s for eco1, 2,792 s for b0, 3,045 s for c0 and 3,033 s for c1 (c0's layout rebuilt as its start). Closed after the release: c1 in metal alone with
cells_added, removed, resized and moved 0, its power under c0's goals
(72.9 and 87.2 mW), its clock sinks inside the registers' spread at every
corner, its function equal to c0's on every bench run but for ID and bit
27, and its views at both grades. Open: the 3.3 ns insertion aim (c1
3.338 ns, c0 3.330 ns), hold at ff of +0.043 ns, the extra benches that a
release does not count, and the items that release 1.5 left open on the
leaves' share, the utilization, the tree stage's start and the proof's
scope.

Release 1.5
===========

Release 1.5 brings c0 to its power goals. The must-repair pass of each
front end takes its clock from a gate of its own, and global placement
keeps each register bank together, so c0 takes 72.9 mW at 83.3 MHz and
87.2 mW at 100 MHz against goals of 76.0 and 91.0 mW (run ``c0-record2``).
c0 keeps its name, its ID and b0's cycle behaviour, and the base, the
drop, eco1 and b0 are as released. Release 1.5 is commit ``93e0e2f``.
``make signoff SIGNOFF_ARGS=--release`` for each revision in a clean
checkout of that commit (run ``release-93e0e2f``, three revisions at a
time) rebuilt every revision and gave SIGNOFF PASS with the release bars
at both grades of every revision, ten pairs, with 30 checks passed on each
(the record, the goals and, for the base, the lock among them), and every
own check passed, c0's proof among them. The routed DEFs of the base, the
drop, eco1 and b0 are byte for byte those of release 1.4, and c0's that of
run ``c0-record2``, whose figures the README and the Revisions document
give. ``make ci`` passed from a fresh clone of the release commit with an
empty HOME (15 of 15 steps, 485 s, run ``ci-93e0e2f``). The commits after
the release add the views and checks of c0's second-round layout and the
records. The release is recorded in commit ``6eb122a``, from which ``make
ci`` passed again (15 of 15 steps, 499 s, run ``ci-6eb122a``).

The verdicts of run ``release-93e0e2f`` are given below.

==========  ======================  ======================  ==============  ==================
Revision    83.3 MHz                100 MHz                 Own checks      Routed DEF
==========  ======================  ======================  ==============  ==================
Base        PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
Drop        PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
eco1        PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
b0          PASS, 30 passed         PASS, 30 passed         pass            as release 1.4
c0          PASS, 30 passed         PASS, 30 passed         pass            as ``c0-record2``
==========  ======================  ======================  ==============  ==================

Runs behind c0's figures
------------------------

The following runs made c0's figures of release 1.5: the baseline (run
``c0-base``, the first round's RTL with the tree stage's new start,
sign-off's power check at both grades), the weight's trials at placement,
attempt 4 (run ``c0-attempt4``), and run ``c0-record2`` (synthesis, the
layout, the whole sign-off command at both grades and the project's own
checks) in a build folder of their own. On the same layout ``make views``,
``make check-views`` and ``make check-views-damaged`` ran at both grades,
with ``make check-floorplan-damaged``, sign-off's equivalence check alone
on the synthesized netlist (run ``c0-equiv-synth``), ``make c0-compare`` on
c0's RTL, synthesized and routed netlists, ``make c0-proof``, ``make
c0-gate-mutants``, ``make subunit-activity``, ``make subunit-power``,
``make power-units``, ``make gate-enable-slack`` and ``make
clock-levels``. Sign-off's bench, coverage, RTL and mutant checks ran on
the fixed assertions (run ``c0-srccheck``), and then the release run and
``make ci`` from a fresh clone with an empty HOME.

Gate-level simulation beyond what the sign-off command and ``make
c0-compare`` run was not done, and the proof was not run in test mode.

Closed and open at release 1.5
------------------------------

Closed, as of the record of release 1.5 (release commit ``93e0e2f``;
figures of runs ``c0-record2``, ``record-d3e853f`` and ``record-07cbcba``,
verdicts of run ``release-93e0e2f``):

* Release 1.5: SIGNOFF PASS with the release bars at both grades of the
  base, the drop, eco1, b0 and c0, ten pairs, every own check passed, and
  the DEFs of the base, the drop, eco1 and b0 unchanged.
* c0's power goals: 72.9 mW against at most 76.0 mW at 83.3 MHz and
  87.2 mW against at most 91.0 mW at 100 MHz, with the must-repair pass on
  a gate of its own and the register banks kept together at placement
  (run record "Power Recovery of Revision c0, Second Round"). The pending
  rows are removed.
* The must-repair gate's function: a formal proof of c0's front end
  against b0's by register correspondence (induction at k = 1, seen failing
  on an enable narrowed by one cycle), assertions seen failing on narrowed
  enables, 31 mutants of the changed lines with none surviving, the
  shut-cycle count beside the measured load cycles, every bench run of b0
  equal on c0's RTL and netlists, and the gate check on both netlists.
* The missing assertion for a count SRAM's port 1 gate that stays shut,
  seen failing on that mutant in all 12 bench runs.
* c0's layout: the tree stage continues from the repaired placement, the
  latest register at 3.330 ns and skew 0.415 ns at ss (check), every corner
  and mode under the caps, setup +1.996 and +0.711 ns at ss, hold +0.043 ns
  at ff, 0 merged mcon, SRAM gates 16.7 um at most from their pins, 85
  spare clusters (138.2 um at most), utilization 43.28% without spares and
  39,790 logic cells.
* The GDS check demands fill on every layer of the fill rules, and met1's
  empty fill is explained by its spacing rule (run record "Power Recovery
  of Revision c0, Second Round", section 8).
* The base, the drop, eco1 and b0 rebuild to their release 1.4 DEFs after
  c0's flow changes (the base checked in c0's build folders, all four in
  the release run).
* ``make check-views-damaged`` on the views of every revision at both
  grades (eleven damages caught on c0's second-round views, the deleted
  fill among them), ``make check-floorplan-damaged`` on b0 and c0 (nine of
  nine on c0's second-round layout), and the four-state check on c0's
  routed netlist (``make xcheck-netlist``).

Open:

* c0's tree misses its 3.3 ns aim at ss by 0.03 ns routed (cap met by
  0.17 ns). The latest register stands behind a bank gate of nine
  registers that takes 0.50 ns.
* c0's hold at ff is +0.043 ns on an input path, against +0.136 ns in its
  first round.
* The leaves under the clock gates of the base, the drop, eco1 and b0 run
  over the plan's 0.8 ns share, as before. Only the 3.5 ns cap binds.
* The utilization without spares of the drop (45.23%), b0 (44.87%) and c0
  (43.28%) is under the Specification's 46%.
* The cause of the tree builder's stop in three trials of c0's first round
  ("the tree does not reach its root", tools/README.rst) was not found. It
  did not recur in the second round.
* The released revisions' tree stage still reads the placement before the
  repair after placement (``3_place.odb``), since changing it would move
  their layouts. Only c0 continues from the repaired placement.
* The formal proof covers the functional mode only (``test_mode`` at 0),
  and the front end with its SRAMs' read data as free inputs.
* Sign-off's equivalence check on c0's second-round synthesized netlist
  ran after its layout had been made, not before (it passed, 6 of 6).
* No 'tool:' row was needed.

Release 1.4
===========

Release 1.4 adds revision c0: b0's function with register clock gates made
by synthesis, laid out again in the base's outline with the base's pins and
spare clusters. c0 takes 79.1 mW at 83.3 MHz and 94.6 mW at 100 MHz, against
goals of 76.0 and 91.0 mW and b0's 87.7 and 104.9 mW. The goals are missed
and stand on c0's pending list, so c0's sign-off gives SIGNOFF OPEN, and
every other check and target holds. Release 1.4 is commit ``f727546``.
``make signoff SIGNOFF_ARGS=--release`` for each revision in a clean
checkout of that commit (run ``release-f727546``, three revisions at a
time) rebuilt every revision and gave SIGNOFF PASS with the release bars
to the base, the drop, eco1 and b0 at both grades (30 checks passed on
each), and SIGNOFF FAIL to c0 at both grades, with 29 checks passed and the
goals failed, since the release bars take no open item. Every own check
passed on every revision. The routed DEFs of the base, the drop, eco1 and
b0 are byte for byte those of release 1.3 (run ``release-ff61b87``), and
c0's that of run ``c0-record1``, whose figures the run record "Power
Recovery of Revision c0" gives. ``make ci`` passed from a fresh clone of the release
commit with an empty HOME (15 of 15 steps, 501 s, run ``ci-f727546``). The
commits after the release add the four-state check of the routed netlist
(``make xcheck-netlist``, which passes on c0 and b0) and the records.

The verdicts of run ``release-f727546`` are given below.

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

Release contents
----------------

Release 1.4 contains the base, the drop, eco1, b0 and c0, each with its RTL
(the drop, eco1, b0 and c0 as patch series), testbench, the one functional
SDC of both speed grades and the shift SDC, floorplan with spare cells,
clock tree, flow, eco1's metal-only stage with its patch script and start
record, c0's lists of ungated registers, and sign-off configuration of both
grades (b0's and c0's with their power goals, c0's with its pending rows).
It also contains the Specification, the Interface document, the Design
Review and the Integration Notes for every revision and grade, and the run
records. The hand-off views (GDS with fill, LEF, Liberty for each corner
and mode, netlists with and without supplies, SPEF, SDC and timing
reports) are built by ``make views`` (83.3 MHz) and ``make views
GRADE=fast`` (100 MHz), with ``REV=drop``, ``REV=eco1``, ``REV=b0`` or
``REV=c0`` for the other revisions. Nothing built is committed.

Release 1.5 holds the same kinds of items, without c0's pending rows,
which commit ``409785c`` removed. The Revisions document and this record
were written after it.

Release 1.3
===========

Release 1.3 is commit ``ff61b87``. It adds revision b0: eco1's function in
the RTL, a clock gate on each SRAM port that is used, and a new layout in
the base's outline with the base's pins and spare clusters. b0 takes
87.7 mW at 83.3 MHz and 104.9 mW at 100 MHz on the bench workload, against
goals of 100.0 and 120.0 mW and eco1's 124.0 and 148.4 mW. Every other
target holds as it does for the drop, whose utilization shortfall b0 shares
(Revisions document, section 4). ``make signoff SIGNOFF_ARGS=--release``
for each revision in a clean checkout of that commit (run
``release-ff61b87``, the four revisions side by side) rebuilt every
revision and gave SIGNOFF PASS with the release bars at every grade and
revision, eight pairs (30 checks passed on each, the record and, for the
base, the lock among them), and every own check passed.

The first attempt of three 83.3 MHz runs and of b0's 100 MHz run was ended
by the machine running out of memory with four sign-off runs side by side
(run ``release-ff61b87-oom``). Each was run again in its own checkout. The
routed DEFs of the base, the drop and eco1 are byte for byte those of
release 1.2 (run ``release-1718e67``), and b0's that of run
``record-d3e853f``, whose figures the Revisions document gives. The run
record "Power recovery of revision b0 and release 1.3" gives the runs, and
the commits after the release add only their records. From an empty build
folder in a fresh clone, with an empty HOME, ``make ci`` passed its 14
steps in 443 s on commit ``ff61b87`` (run ``ci-ff61b87``).

The verdicts of run ``release-ff61b87`` are given below.

=========  ==============================  ==============================  ===========
Revision   83.3 MHz                        100 MHz                         Own checks
=========  ==============================  ==============================  ===========
Base       SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
Drop       SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
eco1       SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
b0         SIGNOFF PASS, 30 passed         SIGNOFF PASS, 30 passed         pass
=========  ==============================  ==============================  ===========

Releases 1.0 to 1.2
===================

Release 1.2 is commit ``1718e67`` (the base, the drop and eco1 at both
grades, run ``release-1718e67``), release 1.1 is commit ``1a2de7f`` (run
``release-1a2de7f``) and release 1.0 is commit ``055d212``. Their verdicts
are given below, from runs/runs.csv. The 100 MHz grade was added in
release 1.1.

=======  ==========  ===========================  ===========================  ======================
Release  Revision    83.3 MHz                     100 MHz                      Run
=======  ==========  ===========================  ===========================  ======================
1.2      Base        SIGNOFF PASS, 30 passed      SIGNOFF PASS, 30 passed      ``release-1718e67``
1.2      Drop        SIGNOFF PASS, 30 passed      SIGNOFF PASS, 30 passed      ``release-1718e67``
1.2      eco1        SIGNOFF PASS, 30 passed      SIGNOFF PASS, 30 passed      ``release-1718e67``
1.1      Base        SIGNOFF PASS, 30 passed      SIGNOFF PASS, 30 passed      ``release-1a2de7f``
1.1      Drop        SIGNOFF PASS, 30 passed      SIGNOFF PASS, 30 passed      ``release-1a2de7f``
1.0      Base        SIGNOFF PASS, 30 passed      not a grade yet              ``release-055d212``
1.0      Drop        SIGNOFF PASS, 30 passed      not a grade yet              ``release-055d212``
=======  ==========  ===========================  ===========================  ======================
