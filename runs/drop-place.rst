==================================
Placement of the drop
==================================

.. sectnum::

Run
===

Run ``drop1`` synthesized and placed the drop revision in the committed
outline, a die of 2,390.88 x 1,593.92 um (586 rows), with the base's
floorplan, pins and layout settings. The build applies the patch series to a
copy of the sources in the revision's build folder and synthesizes the RTL of
that copy. The run was

::

    make place def check-floorplan REV=drop BUILD=/var/cache/ijolite/dropflow NUM_CORES=8

and took 55 s. Run ``base-drop1`` placed the base in the same build folder.
Its DEF gives the same figures as run ``outline3``. With the drop in the
build, ``make ci`` from an empty build folder passed its ten steps in 334 s and
wrote a base netlist and DEF identical to those of run ``base-drop1``.

Timing was read at the slow corner with ideal clocks by
``scripts/report_timing.tcl``, once with the func constraints and once with
the shift constraints. Global placement figures come
from the DEF of the database before the placement repair.

Results
=======

The floorplan check of the drop passed every item but utilization. It holds
every revision to the base bound of 42.6%, which the drop is not meant to
meet. Checked against 46%, the same DEF passed every item. The main lines
are these.

::

    standard cells    636,437 um2 in 73297 cells, taps 22,271 um2, fill excluded
    FAIL  utilization 44.84% of 1,419,455 um2 (bounds 0.0% to 42.6%)
    PASS  spine       53.9% (376,967 of 699,447 um2, 456.08 um wide, limit 60%)
    channels of plane 0  43.2% (66,546 of 154,015 um2; edge 41%, column 42%, between rows 44%, margin 47%)
    channels of plane 1  41.7% (64,303 of 154,186 um2; edge 39%, column 41%, between rows 43%, margin 44%)
    channels of plane 2  39.0% (63,022 of 161,432 um2; edge 37%, column 39%, between rows 39%, margin 40%)
    channels of plane 3  40.6% (65,599 of 161,605 um2; edge 38%, column 41%, between rows 41%, margin 41%)
    PASS  scan chains    8 of 8 traced from scan_in to scan_out

The two revisions in the committed outline are compared in the table below.

==========================================  ===================  ===================
Figure                                      Base (base-drop1)    Drop (drop1)
==========================================  ===================  ===================
Cells, placement                            71,060               73,297
Cell area, global placement                 574,406 um2          610,229 um2
Cell area, placement                        600,042 um2          636,437 um2
Utilization, global placement               40.47%               42.99%
Utilization, placement                      42.27%               44.84%
Spine, global placement                     52.4%                52.7%
Spine, placement                            53.4%                53.9%
Channels, placement                         34.5 to 37.2%        39.0 to 43.2%
Worst setup slack, func                     +1.973 ns            +0.719 ns
Total negative slack, func                  0                    0
Worst setup slack, shift                    +17.160 ns           +17.580 ns
Worst hold slack, ss, ideal clocks          +0.444 ns            +0.369 ns
Final overflow of global placement          0.0975               0.0941
Largest move in legalization                11.9 um              10.6 um
==========================================  ===================  ===================

The drop's placed area is 1.061 times the base's, against the 1.08 that the
outline assumed. Nearly all of the growth lands in the channels, where the
front ends stand, and the spine gains only 0.5 points.

The worst setup path of the drop in func is a solver's backtrack stack, from
``g_solver[2].u_solver.u_stack.open_level[0]`` back to itself, 29 stages and
9.31 ns of cells. That logic is the same as in the base, where the worst path
has +1.973 ns, so the loss comes from synthesis and repair of the larger
netlist rather than from the new logic. The worst path into the new filter
ends at ``g_lane[1].u_lane.u_ecc_filter.count_fails[3]`` with +1.410 ns.

Outline from the drop
=====================

The outline record derives the outline from the base with a growth of 1.08.
With the drop's own placed area the same derivation is

::

    python3 scripts/outline.py --base-area 636437 --growth 1

The drop needs 636,437 / 0.46 = 1,383,559 um2 of free area, so the core needs
1,383,559 + 2,276,308 = 3,659,866 um2. Setting (1.5 H - 27.60) x (H - 27.20)
to this gives H = 1,584.83 um, or 582.7 rows. At 583 rows the snapped core
holds 3,657,158 um2, which is 2,708 um2 short, so the die is 584 rows. The
result is given in the table below.

==============================  ====================================================
Item                            Value
==============================  ====================================================
``DIE_AREA``                    0 0 2382.72 1588.48 (584 rows)
``CORE_AREA``                   13.80 16.32 2368.54 1574.88 (5,119 sites, 573 rows)
Core area                       3,670,004 um2
Free area                       1,393,696 um2
Drop utilization, estimated     45.67% (636,437 um2)
Change from the committed one   2 rows, 8.16 um narrower and 5.44 um shorter
==============================  ====================================================

This is the outline of runs ``outline2`` to ``outline2c``. The two SRAM rows
and their channels need 2 x 683.1 + 60 + 2 x 30 = 1,486.2 um of the
1,558.56 um of core height. Both revisions were placed at 584 rows in a build
folder of their own, with the outline given on the command line
(``DIE_AREA`` and ``CORE_AREA``, which reach the layout flow) and the bound
set to 46% (``UTIL_MAX=46``). Every item of the floorplan check passed for
both. The channels measured 40.02 um at the edge, 80.26 um between the
columns, 124.74 um between the rows, 32.64 and 34.98 um at the south and north
margins, and the spine 447.80 um. The SRAM tops stayed at 0.66 and 1.20 um
above the grid.

The base reads 42.99% at 584 rows, above the bound of 42.6% that
``make check-floorplan`` holds it to. With the measured growth of 1.061 the
base's share of 46% is 43.37%.

Further passes
==============

The area after repair depends on the outline, so the derivation was repeated
from each trial. The results are given in the table below. Runs ``drop2`` and
``drop3`` are the drop at 584 and 583 rows, and ``base-drop2`` and
``base-drop3`` the base beside them.

=============  ==========  ============  ===========  ===========  ==========  ==========
Rows           Drop area   Drop util.    Base area    Base util.   Drop WNS    Next rows
=============  ==========  ============  ===========  ===========  ==========  ==========
586 (drop1)    636,437     44.84%        600,042      42.27%       +0.719 ns   584
584 (drop2)    633,377     45.45%        599,172      42.99%       +1.095 ns   583
583 (drop3)    628,002     45.48%        582,286      42.17%       +1.224 ns   582
=============  ==========  ============  ===========  ===========  ==========  ==========

The derivation does not settle. One row of core holds about 2,940 um2 of cells
at 46%, while from one outline to the next the repaired area moved by up to
5,375 um2 in the drop and 16,886 um2 in the base. Every trial kept the drop under 46%, the spine at or under
55.3%, every check passing and no negative slack. The first pass, from the
drop measured in the committed outline, gives 584 rows.

Not checked
===========

Only placement was run. The drop's clock tree, routing, equivalence, layout
checks and early sign-off were not run. Hold at the fast corner and extracted
timing were not checked for either revision. The trial outlines were not
written into the layout settings, and their stamps do not cover an outline
given on the command line.
