==========================================================
Configuration Crossing Repair and Release 1.8
==========================================================

A core reset that fell just after the core had taken a START made the same
START run its region a second time. This record gives the cause and the
repair, the tests that show it, the layouts of all seven revisions made
again from the repaired RTL, and their sign-offs. Every figure names its
run in runs/runs.csv.

1. Cause and repair
===================

In ``cfg_sync`` the register side drops its request only once it has seen
the acknowledge through its synchronizer, and ``rst_n`` cleared the core's
acknowledge, its request synchronizer and its state at once. A core reset
between the core raising the acknowledge and the first pclk edge that
sampled it left the request standing, and after the release the idle core
took it again: ``fail_ready`` rose a second time and BUSY stayed 1 until the
region was sent again. The window lasted until the first pclk edge after the
acknowledge, so it grew with the pclk period.

The core's request synchronizer and acknowledge no longer have a core reset
(commit ``9abe542``). The acknowledge is set when the core takes a request
and falls only when the core is idle or releasing and the request is 0, and
a request is taken only while the acknowledge is 0. A taken request
therefore stays acknowledged through ``rst_n`` until the register side
drops it. Two flops cleared by ``rst_n`` hold a waiting request until the
third clk edge after release, so ``fail_ready`` still rises at the sixth
edge after ``rst_n`` rises with a START waiting, as the locked testbench's
``start_latency`` checks. The status crossing was not changed: a core reset
drops its request, and its safety rests on the minimum reset length of
eight periods of the slower clock (Specification, section 2.3).

2. Tests
========

tests/start_reset (``make ci-start-reset``, on the base RTL and on d0's
copy) resets the core at 12 phases across the first pclk period after
``fail_ready`` rises and at 8 phases before it, each with the START at three
offsets to clk, at pclk 20, 60 and 200 ns with clk at 12 ns and the reset
held for max(160 ns, eight periods of the slower clock). After the release
``fail_ready`` must stay 0 and BUSY must read 0 within 100 pclk cycles, and
a new START must then run a region; a START whose region starts after the
release must raise ``fail_ready`` once (run ``start-reset``). The cases
that fail are counted in the table below.

==================================  ===========  ===========  ============
RTL                                 pclk 20 ns   pclk 60 ns   pclk 200 ns
==================================  ===========  ===========  ============
cfg_sync of commit ``7e3ea3f``      2 of 60      9 of 60      28 of 60
                                    failed       failed       failed
Repaired (base, c1 and d0 copies)   0 of 60      0 of 60      0 of 60
                                    failed       failed       failed
==================================  ===========  ===========  ============

On the faulty RTL every failing case reset the core after ``fail_ready``
had risen, and the cases before it passed on both.

.. code-block:: text

   ERROR 38283.7 ns, pclk 20.0 ns, fail_ready 36.3 ns after START, rst_n 0.83 ns after it: fail_ready rose 1 time(s) after the release
   ERROR ... BUSY read 1 in all 81 STATUS reads after the release

The testbench's fourteen bench runs pass on the repaired RTL, and so does
the four-state check. Sign-off's function checks on the repaired RTL
(``--only lock,design,bench,coverage,mutants``) passed with survivors 100
and 106 of the default draw in control logic, 18 of 20 caught. Survivor 100
(``~penable`` stuck at 1 in ``apb_regs``' capture term) holds PREADY at 1 in
the cycle after each access phase, which the Interface document (section
4.1) excludes and the main testbench does not sample. The APB probe of
tests/mutant_probes, added to the extra bench of the block's and d0's
shared settings, checks PREADY at every pclk edge and catches it (run
``mutants-probe``: survivor 106 alone while working). At a release sign-off
counts the twelve runs of design.json alone, where survivor 100 still
counts. Survivor 106 changes no port in any cycle, which the port traces
of the fourteen bench runs with and without it showed.

3. Layouts
==========

Every revision's RTL changes, so every revision is laid out again. The
drop's and c0's layouts, the starts of eco1's and c1's metal-only patches,
change with it and the patches no longer name their nets, so eco1 and c1
are laid out in full, eco1 with the drop's settings and c1 with c0's
(commit ``b687ff2``). Their metal-only scripts stay in the tree and run at
commit ``f3d5e8a``.

With the repaired netlist, c0's and c1's global routing stopped
(GRT-0232) at the corner of plane 3's count SRAM by the north edge, which
was already c0's tightest gcell before the repair. A lower placement
density spread the channels' logic, and both then routed.

=============================  ===============  ===============  =====================
Run                            Netlist          Density          Global route
=============================  ===============  ===============  =====================
c0 rebuilt at ``7e3ea3f``      before repair    0.55             routed, tightest 149%
``c0-route1``                  repaired         0.55             stopped, 178%, 168
                                                                 edges short
``c1-route1``                  repaired         0.55             stopped, 214%, 246
                                                                 edges short
``c0-density1``                repaired         0.50             routed, tightest 142%
``c1-density1``                repaired         0.50             routed, tightest 130%
=============================  ===============  ===============  =====================

The base's first layout (run ``base-record1``) missed sign-off's 100 MHz
setup by 0.014 ns on a count SRAM's read capture, the miss that c0 had met
before with the route repair's setup and slew margins. The margins of 0.15
ns and 30% now hold for every revision (commit ``b0e98c0``), and the base
passed at +0.229 ns.

b0 routed at 0.55 as well, but two of its nets went round the SRAMs for
about 2.35 mm (one from (2116, 737) to loads at (1912, 674) and (1868, 176)
um, the other from (241, 745) to (455, 688) um), and sign-off's electrical
check found three pins over the 1.0 ns slew limit, up to 1.099 ns at ss
(the first release attempt of b0, commit ``e501bf3``). The route repair
already drove them with clkbuf_16 and inv_16. Neither the repair margins
nor their defaults changed that (1.099 and 1.051 ns, runs ``b0-margins0``
and ``b0-margins20``), and the slew buffers of c0's flow, tried on b0,
lost 0.07 ns of setup in their first round and stopped in the second on
a buffer of their own. At 0.50, as c0, b0's route repair left no pin
over the limit (run ``b0-density1``, commit ``1130418``), and sign-off's
electrical check passed at both grades.

4. Sign-off
===========

The working sign-offs (``--record``) gave each revision's figures, which
runs/signoff.csv holds, and the release runs then applied the release
bars, comparing those figures. Sign-off refuses to record in a release
run, so eco1, b0 and c0 at 83.3 MHz, which had no working sign-off of
their final layouts, got record-only runs first (``--only`` bench, size,
placement, routing, power, slack, constrained and exceptions, and for b0
electrical too).

The figures of the working runs are given in the table below, at ss for
setup unless stated, with the 100 MHz grade's setup beside the 83.3 MHz
one.

==========  =======================  =================  ==========  ================  ==========
Revision    Runs                     Setup 83.3 /       Hold at ff  Power at tt,      IR drop,
                                     100 MHz (ns)       (ns)        83.3 / 100 MHz    100 MHz
                                                                    (mW)
==========  =======================  =================  ==========  ================  ==========
Base        ``record-b0e98c0``       +1.409 / +0.229    +0.133      119.9 / 143.5     0.64%
Drop        ``record-b0e98c0``       +2.261 / +0.278    +0.142      125.2 / 149.9     0.65%
eco1        ``record-3c23505``       +1.404 / +0.203    +0.137      124.5 / 149.0     0.65%
b0          ``record-1130418``       +1.787 / +0.751    +0.140      88.2 / 105.4      0.42%
c0          ``record-3c23505``,      +1.637 / +0.213    +0.129      73.8 / 88.2       0.38%
            ``c0-record3``
c1          ``c1-record2``           +2.810 / +0.959    +0.078      73.0 / 87.3       0.38%
d0          ``d0-record3``           +1.087 / +0.087    +0.066      73.4 / 87.8       0.38%
==========  =======================  =================  ==========  ================  ==========

The IR drop of eco1 and b0 comes from their release runs (section 5),
since their record-only runs left the IR check out.

5. Release 1.8
==============

The release runs (run ``release-3c23505``) rebuilt every layout in one
clean clone and applied the release bars. Each routed DEF equals the one of
the revision's working run, and those of the six revisions other than b0
were rebuilt at the release commit ``dfefdff`` to the same DEFs (run
``verify-dfefdff``). Run record "Release
History" gives the verdicts and commits; every revision passed at both
grades, 30 checks on each grade of the six revisions in the base's outline
and 29 on each of d0's. The base's lock check passed. The own checks of
eco1, b0 and d0 ran in their release runs, those of the base and the drop
in ``record-b0e98c0``, of c0 in ``c0-record3`` and of c1 in
``c1-record2``, on the same DEFs, and all passed but d0's solver 2 quarter.
c0's, c1's and d0's hand-off views were made again at both grades, read
back by a parent design, and caught every damaged copy (run
``views-3c23505``). d0's solver paths at its list SRAMs were timed again
(``make REV=d0 solver-sram-slack``), and the Revisions document gives them.

.. code-block:: text

   SIGNOFF PASS repair_analyzer-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_fast-c1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS repair_analyzer_d0_fast-d0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

6. What failed or went unchecked
================================

* Sign-off refuses to record in a release run (``SIGNOFF ERROR: CI and
  releases compare figures with the record; write it in a run of your
  own``), which stopped the first release attempts of eco1, b0 and c0.
* Four sign-offs and a mutant run at once ran the machine out of memory
  twice: c0's 83.3 MHz working run and c1's first 100 MHz release run were
  killed, and both were run again.
* A view and picture run with four threads changed the thread count in the
  layout stamps, so the flow rebuilt c0's, c1's, d0's, the drop's and b0's
  layouts beside their sign-offs, and two such builds of one revision
  collided (c0's and c1's first release attempts, b0's second). The
  rebuilt DEFs equalled the earlier ones; the layouts were rebuilt again
  with eight threads, one build a revision at a time, and signed off.
* A recording sign-off writes into the patched copy, which the next make
  of that revision rebuilds when runs/signoff.csv changes, so the figures
  of runs/signoff.csv were written from the runs' reports.
* The CI run of commit ``f0eec35`` (release 1.8's record) stopped in its
  flow step's early run with no space left on the device, and its last
  three steps failed on write errors (14 of 18 passed). Scratch build
  folders had filled the disk that the builds share; they were removed,
  and ``.ci/run`` now prints the free space of its build folder first.
  A trial run with the environment cleared, without ``PYTHON_EXE``,
  stopped d0's flow at the cell LEF stage with a bare "Permission
  denied"; that stage now stops with the message of the check for a
  Python with the layout module. From a fresh clone of ``49195fa``,
  which holds both changes, CI passed 18 of 18 steps in 872 s with an
  empty HOME (run ``ci-49195fa``). After the Interface document's
  statement of when a status read can still show the previous region was
  corrected (one snapshot age after ``fail_ready`` rises, not after the
  START), CI from a fresh clone of ``a845018`` passed 18 of 18 steps in
  851 s (run ``ci-a845018``).
* The status crossing was not changed (section 1). d0's worst paths by
  class and its clock power by class were not measured again on its new
  layout.
