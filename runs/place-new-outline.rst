==================================
Placement at the new outline
==================================

.. sectnum::

Run
===

Run ``outline3`` placed the scan build with three solvers at the outline of
the outline record, a die of 2,390.88 x 1,593.92 um around a core of
2,363.02 x 1,564.00 um. The fences are rebuilt by place before every
legalization, as the fence membership record gives. It ran as
``make place def NUM_CORES=8`` in under a minute, and was measured in the same
way as the first placement. Run ``ci`` (``make ci`` from an empty build
folder) wrote a placed DEF identical to this one.

Results
=======

Every item of the floorplan check passed. Its main lines are these.

::

    standard cells    600,042 um2 in 71060 cells, taps 22,271 um2, fill excluded
    PASS  utilization 42.27% of 1,419,455 um2 (bounds 0.0% to 42.6%)
    PASS  spine       53.4% (373,386 of 699,447 um2, 456.08 um wide, limit 60%)
    channels of plane 0  37.2% (57,322 of 154,015 um2; edge 35%, column 36%, between rows 38%, margin 39%)
    channels of plane 1  36.8% (56,760 of 154,186 um2; edge 34%, column 37%, between rows 37%, margin 39%)
    channels of plane 2  34.5% (55,730 of 161,432 um2; edge 33%, column 35%, between rows 33%, margin 37%)
    channels of plane 3  35.2% (56,844 of 161,605 um2; edge 34%, column 36%, between rows 35%, margin 36%)
    PASS  plane 0 count  southwest outer, MYR90, ..., top 0.66 um over the 6.9 um grid
    PASS  plane 2 count  northwest outer, R90, ..., top 1.20 um over the 6.9 um grid
    PASS  scan chains    8 of 8 traced from scan_in to scan_out

The figures before and after are given in the table below. The first column
is run ``outline1``. Global placement is the database before the placement
repair, and placement is the one that ``make place`` writes.

==========================================  ===================  ===================
Figure                                      First outline        New outline
==========================================  ===================  ===================
Utilization, global placement               52.78%               40.47%
Spine, global placement                     72.0%                52.4%
Utilization, placement                      54.40%               42.27%
Spine, placement                            75.2%                53.4%
Channels, placement                         42.2 to 43.8%        34.5 to 37.2%
Worst setup slack, func                     +0.781 ns            +1.973 ns
Total negative slack, func                  0                    0
Worst setup slack, shift                    +16.677 ns           +17.160 ns
Worst hold slack, ss, ideal clocks          +0.365 ns            +0.444 ns
Largest move in legalization                1,025.7 um           11.9 um
Final overflow of global placement          0.0923               0.0975
SRAM tops above a 6.9 um grid line          4.84 and 4.92 um     0.66 and 1.20 um
==========================================  ===================  ===================

The worst setup path in func now runs through the compressor's adders, from
``g_lane[3].u_lane.in_flags[7]`` to ``u_compressor.decide_fails[0]``, 11
stages and 8.26 ns of cells. The release of the core reset through its 36
repeater stages has +2.899 ns. In shift the worst path is the list SRAM's
read data into its capture registers, with +17.160 ns.

Diagnosis
=========

The spine passes without any change to the fences. The new core is 110 um
wider with the same arrangement of SRAMs, and all of that goes to the spine,
which grew from 346 to 456 um. The extra height goes between the SRAM rows, in
the fences. The drop adds its logic to the front ends, which stand in the
fences, so the spine is expected to stay near its present density in the drop.

Not checked
===========

Only placement was run. The clock tree, routing, hold at the fast corner,
extracted timing and the drop at this outline were not checked. The taps, the
tree and repair still add several points of density after placement.
