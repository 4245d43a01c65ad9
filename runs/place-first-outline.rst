==================================
Placement at the first outline
==================================

.. sectnum::

Run
===

Run ``outline1`` placed the scan build with three solvers at the first
outline, a die of 2,280.72 x 1,520.48 um around a core of 2,253.08 x
1,493.28 um (549 rows of 4,898 sites). The flow was the one first committed:
the fences were built once at the floorplan and kept their SRAMs and taps
through every legalization. It ran as ``make place def NUM_CORES=8`` in
53 s. The placed DEF was measured with ``scripts/check_floorplan.py``, and
the placed database with ``scripts/report_timing.tcl`` at ss_100C_1v60 with
ideal clocks, in the func and shift modes.

Results
=======

The floorplan check reported these lines.

::

    standard cells    591,940 um2 in 66366 cells, taps 16,716 um2, fill excluded
    PASS  utilization 54.40% of 1,088,172 um2 (bounds 0.0% to 60.0%)
    FAIL  spine       75.2% (378,111 of 503,022 um2, 346.14 um wide, limit 60%)
    channels of plane 0  43.3% (53,721 of 124,194 um2; edge 40%, column 41%, between rows 47%, margin 46%)
    channels of plane 3  43.8% (54,303 of 123,996 um2; edge 41%, column 43%, between rows 46%, margin 45%)
    PASS  plane 0 count  southwest outer, MYR90, ..., top 4.84 um over the 6.9 um grid
    PASS  plane 2 count  northwest outer, R90, ..., top 4.92 um over the 6.9 um grid

The main figures are given in the table below.

==========================================  ===================
Figure                                      Value
==========================================  ===================
Utilization                                 54.40%
Spine density                               75.2%
Channel density, planes 0 to 3              42.2 to 43.8%
Worst setup slack, func                     +0.781 ns
Total negative slack, func                  0
Worst setup slack, shift                    +16.677 ns
Worst hold slack, ss, ideal clocks          +0.365 ns
Largest move in legalization                1,025.7 um
SRAM tops above a 6.9 um grid line          4.84 and 4.92 um
==========================================  ===================

Diagnosis
=========

The spine is 346 um wide and holds 378,111 um2 of cells, which are the
solvers, the input stage, the result unit, the register file, the crossings
and the buffers between them. At 60% its 503,022 um2 of free area holds only
301,800 um2, so about 76,000 um2 are too many. The channels stand at 42 to
44%, and the fences keep the spine logic out of them.

Three other faults showed in the same run. The SRAM top edges lie 4.84 and
4.92 um above a 6.9 um grid line, against the 0.8 um that routed, because the
core of 549 rows left the SRAM rows no room to slide. The detailed placer moved
cells by up to 1,025.7 um, since the SRAMs and taps were still members of the
fence groups. The worst setup path is the release of the core reset from
``u_clk_reset_sync.stage2`` to ``g_lane[1].u_lane.u_count.read_en``, through
36 repeater stages (10.1 ns of cells).

Follow-up
=========

The outline was derived again from this run's cell area, as the outline
record gives. The fences are now rebuilt before every legalization, as the
fence membership record gives.

Not checked
===========

Only placement was run. The clock tree, routing, hold at the fast corner and
extracted timing were not checked.
