=============================
Revision d0: Patch Series
=============================

Revision d0 is a derivative of c1 for high-throughput testers, with one
solver for each plane, laid out again from synthesis in an outline of its
own. ID reads 0x494A0400. The maps and register reads are c1's in every
completed region, and only the time at which the maps of plane 3 and later
regions leave differs. No port, memory or clock is added. The function is
given in the Specification, section 12.16.

The d0 series patches c1's copy of the sources, made by
``eco/c1/apply.sh``, and its patches apply in the order below.

=====  ==========================  ==========================================================
No.    Patch                       Changes
=====  ==========================  ==========================================================
0001   rtl-four-solvers            The top's ``LANES`` default 4, and the ID constant
0002   model-revision-d0           The reference model's ID and its tests
0003   testbench-d0-id             The ID in the top-level testbench and the top smoke
                                   test, and the bound on solve_load's cycles after the
                                   last beat
0004   docs-d0                     Specification and Interface document
0005   signoff-d0                  The configurations of both grades, their shared
                                   settings with d0's supply points, and the open items
                                   of its own checks in the testbench's pending list
=====  ==========================  ==========================================================

``eco/d0/apply.sh DIR`` runs ``eco/c1/apply.sh DIR`` first, keeps c1's case
files aside, applies the d0 patches with ``patch -p1 --fuzz=0`` and stops at
the first hunk that fails. It then runs the case generator in the copy, and
every case file must come out byte for byte as c1's, since the number of
solvers changes no map and no register.

d0's layout is built with ``make REV=d0``, whose settings file
flow/config_d0.mk reads the block's and replaces the outline, and whose
floorplan hook flow/d0/regions.tcl adds the optional solver regions to the
block's fences. The supply points of patch 0005 are written by
``python3 scripts/supply_sources.py build/d0/route/repair_analyzer.def`` and
must be written again whenever the outline changes.
