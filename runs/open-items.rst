=====================================
Open Items of Release 1.5: Test Gaps
=====================================

Release 1.5 (commit ``93e0e2f``) left three gaps in the tests. c0's gate
mutant campaign counted 16 mutants as equivalent that only the shut-cycle
count of the must-repair gate tells apart, and the review draw of sign-off's
mutants check (seed 2) left survivors 17 and 109 without a test. This record
gives the check and the tests that close them, run on the working tree after
commit ``b366575``. The RTL is unchanged.

1. Bound on the must-repair gate's open cycles
==============================================

An extra edge of the pass's clock reloads each register of the pass with
the value it holds. An enable term stuck at 1, a gate tied open, a bypassed
gate or the pass on the lane clock therefore changes no port and fires no
assertion, and c0-record2's trace gave the gate's shut cycles without a
limit to judge them by.

The check (``tests/c0/pass_gate_bound.sv``) wraps the top-level testbench
and, on the workload run, counts for each front end the clk cycles with an
edge at the pass's clock pin, those of them in which a register of the pass
takes a new value, and the region clears. It fails when the open cycles
exceed the load cycles plus one for each region clear, the bound that c0's
Specification now gives in section 12.14.1. The gate mutant campaign builds
its top-level testbench inside the check, and each of the 14 mutants that
open the gate more often must be caught by it. On c0's RTL the check prints
for every front end:

::

    pass gate of front end 0: open in 134 of 38298 cycles (shut in 38164), loads in 133, 1 region clear(s), bound 134

and on mutant 8 (the gate's enable stuck at 1), without the campaign's
raised error limit, the run stops with exit code 1:

::

    %Error: pass_gate_bound.sv:91: Assertion failed in pass_gate_bound.g_count[0].unnamedblk2: pass_gate_bound:
    front end 0 must-repair gate open in 38298 cycles, over its bound of 134 (loads in 133 cycles plus 1 for
    each of 1 region clears)

The counts cover 30 cycles fewer than the trace's 38,328, because the check
starts at the second power-on reset. The next table gives the campaign's
verdicts (``make c0-gate-mutants``, 31 mutants against the 12 bench runs,
the top smoke test, the four-solver test and the front-end test).

=====================  ======  ==========  ========  ===================
Campaign               Caught  Equivalent  Survived  Time, 4 threads
=====================  ======  ==========  ========  ===================
Release 1.5            15      16          0
With the bound check   29      2           0         190 s
=====================  ======  ==========  ========  ===================

The two mutants still counted as equivalent keep their reasons: the gate's
clock pin on the lane clock passes the same edges, since the pass asks for
its clock only while the lane clock runs, and the table address on the
pass's clock differs only in a cycle in which nothing reads it.

2. START latency (seed-2 survivor 17)
=====================================

With the core reset synchronizer's first stage stuck at 1, the clk domain
leaves reset one edge early, so a START written during the core reset
starts the region one cycle sooner. No test measured that latency. The
Specification now gives it in section 2.5: ``fail_ready`` rises at the
fourth rising clk edge after the pclk edge that completes the START write,
and at the sixth after ``rst_n`` is released when the START was written in
the reset. BUSY reads 1 from the write on.

A first version appended both cases to the end of the ``rst_core`` run,
which changed that run's log. They now form a run of their own,
``start_latency``, and ``rst_core`` is again the run of commit ``b366575``.
design.json already lists the twelve runs that sign-off allows, so the new
run is given to sign-off as an extra bench, beside ``nodes_long``, in the
sign-off settings that both speed grades share. Sign-off's coverage and
mutants checks count the extra bench while working, but not at a release.
Each case is checked to the exact edge, and the run prints:

::

    START latency: fail_ready at clk edge 4 after the START write
    START latency: fail_ready at clk edge 6 after rst_n rose

With mutant 17 of the seed-2 draw the ``start_latency`` run fails:

::

    ERROR 34200.0 ns run start_latency case small_b: fail_ready rose at clk edge 5 after rst_n rose with a START waiting, expected edge 6

and the ``rst_core`` run with the same mutant ends with BENCH PASS, as it
did at the release.

3. Node count bit 18 (seed-2 survivor 109)
==========================================

Bit 18 of a node count needs more than 262,144 nodes on one plane. The new
case nodes40001 has 22 fails on plane 0 that no repair covers, with a
NODE_LIMIT of 0x40001, so plane 0 is ABORTED at 262,145 nodes, and its last
result word leaves 387,637 cycles after its last beat. It is sent in a run
of its own, ``nodes_long``, in the extra bench with ``start_latency``. The
next table gives its time.

=================================  ==========  ===================================
View                               Time        Source
=================================  ==========  ===================================
RTL                                2.1 s       the bench build, as tb/run.sh
                                               makes it
c0's synthesized netlist           19.2 s      measured, seed 1 of random starts
Final netlist                      about 50 s  estimate, at the speed of the
                                               ``nodes`` run (85 against 215 us/s)
=================================  ==========  ===================================

Sign-off makes each run of design.json four times on each netlist, and
the extra bench is not among them, so no netlist run sends the case. The
``nodes`` run is unchanged.

On mutant 109 plane 0 never reaches the limit and ends as NO_REPAIR after
151,547 nodes (header 0x10030000 for 0x10040000, VERDICT 0x1113 for 0x1114).

4. Sign-off's mutants check
===========================

The next table gives the mutants check of the 83.3 MHz configuration on the
base, before and after the change, with the survivors in parentheses. The
rows after the change were run with ``start_latency`` in the extra bench.

=========================  =========================  =========================  =======
Draw                       All modules                Control logic              Time
=========================  =========================  =========================  =======
Seed 2, before             28 of 30 (16, 17, 109)     19 of 20 (109)             219 s
Seed 2, after              29 of 30 (16)              20 of 20                   111 s
Seed 2, after, release     28 of 30 (16, 17)          19 of 20 (109)             same run
Default, after             30 of 30                   18 of 20 (100, 106)        167 s
Default, after, release    30 of 30                   18 of 20 (100, 106)        same run
=========================  =========================  =========================  =======

Sign-off's mutants check counts the extra bench while working and not at a
release, where only the twelve runs of design.json count. At a release the
seed-2 draw therefore still counts survivors 17 and 109, although the
``start_latency`` run catches 17 and the ``nodes_long`` run catches 109.
The release rows are sign-off's own figures for the design's runs alone
(93.3% and 95.0%), and both still meet the bars of 26 of 30 and 14 of 20.
Survivor 16 (the test enable of a front end's clock gate inverted) stays as
the Specification lists it.

5. Existing runs
================

The testbench differs from that of commit ``b366575`` by added lines
alone: the START latency tasks, the ``nodes_long`` task and their two
entries in the test dispatcher. Every bench run of design.json passes on
the base RTL and on c0's patched copy, and was made with tb/run.sh both in
a checkout of commit ``b366575`` and in the working tree. The next table
gives the comparison of the logs.

==========  ====  ==========================================================
Sources     Runs  Logs
==========  ====  ==========================================================
Base        12    Byte for byte the same, apart from the wall-clock time,
                  speed and CPU time in the simulator's last two lines
c0          12    As the base
==========  ====  ==========================================================

The ports were also traced at every edge of both clocks on the base RTL,
with the testbench of commit ``b366575`` and that of the working tree. The
traces of all twelve runs are the same line for line, from 13,485 lines
(``regs``) to 411,264 (``review``). The case generator writes the 39 case
files of commit ``b366575`` byte for byte, and their README differs only by
the row of nodes40001.

6. Not checked
==============

The gate-level simulation of sign-off was not run. The extra bench runs on
the RTL alone, so the START latency checks were seen on the RTL only, and
nodes40001 on c0's synthesized netlist only.
