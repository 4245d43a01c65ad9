==================================
Routing of the committed fences
==================================

.. sectnum::

Fault
=====

With the narrow slot read port and ``SPINE_JOBS=0``, placement passed every
floorplan check but global routing stopped with overflow on 35% of the die
(run ``fences0``, the same placement as run ``jobbus1``). The router's
report names the spine's edges::

    [WARNING GRT-1285] 2671 nets must cross the edge of the area from
      (959.1, 0.0) to (1428.3, 1593.9) um, but at these settings the router
      counts 1111 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

Cause
=====

The placed DEF was read with the platform and SRAM LEFs, and every net with
pins both in the spine (x = 967.2 to 1,423.2 um) and outside it was counted,
grouped by the registers behind its driver. Of the 2,868 such nets, 1,515
carry the outputs of the lanes' mark registers (``u_count.mark_column``,
``mark_valid``) and must-repair registers (``u_must_repair.retire_rel``,
``retire_valid``). 307 of these are driven by the registers themselves and the
rest by buffers that repair placed beside them in the fences.

The slot read multiplexer of each lane was combinational, and once the
netlist is flattened its cells are unnamed. ``regions.tcl`` gives an unnamed
cell the plane of the registers that its cone feeds, which for the
multiplexer are the solver's slot registers in the spine. Of the 3,626 cells
fed by both the lanes' slot registers and the solvers' slot index, 3,292 were
placed in the spine, so the narrow port was narrow only on paper.

Fix
===

The lane now registers its slot read, with 9 flops on the free clock
(``rtl/plane_lane.sv``), because the lane clock stops at the hand-off. The
multiplexer then feeds a lane register and joins the lane's fence by the
existing rule, so ``regions.tcl`` is unchanged. The solver drives index *k* in
load cycle *k* and loads the slot of index *k* - 1, so the load takes 52
cycles and each solved map comes one cycle later (``rtl/lane_solver.sv``).
Results are otherwise unchanged. The solver and front-end testbenches model
and check the registered port.

Results
=======

Both placements were measured by ``scripts/check_floorplan.py``, the fence
report of ``regions.tcl`` and the count of section 2, and taken through the
clock tree to global routing, as given in the table below.

===================================  ==================  ==================
Figure                               ``fences0``         ``fences1``
===================================  ==================  ==================
Standard cells                       69,618              68,045
Cell area, taps included             601,268 um2         585,863 um2
Utilization                          42.36%              41.27%
Spine density                        54.1%               52.2%
Fences, density beside the SRAMs     27.4 to 29.3%       24.9 to 26.2%
Nets across the spine's edges        2,868               1,437
Mark and retire nets among them      1,515               3
Read multiplexer cells in the spine  3,292 of 3,626      0 of 1,453
Die over routing capacity            35%                 8%
Global routing                       GRT-0116            GRT-0232
===================================  ==================  ==================

The spine's edges no longer limit the route, but the east channel between
the SRAM rows does::

    [WARNING GRT-1285] 1109 nets must cross the edge of the area from
      (1428.3, 724.5) to (2390.9, 1021.2) um, but at these settings the
      router counts 897 tracks across it, so the route can't finish.
    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can
      fill, up to 323% near (1918.2, 690.0) um.
    [ERROR GRT-0232] Routing congestion too high.

The first pass of global routing ended with 25,248 tracks of overflow, tightest
at (1918.2, 1145.4) um in the east column channels beside the count SRAMs.
Repair added 452 buffers, the incremental route left an overflow of 689, and
the full reroute stopped. On the placed DEF 1,009 nets cross the edge of that
area. The largest groups are given in the table below.

==============================================  =====
Registers behind the driver                     Nets
==============================================  =====
Solvers' ``job_slot_index``                     180
Lanes' ``mark_column`` and ``mark_valid``       225
None within 12 levels of logic                  83
Count unit's ``check_repair_group``             61
Configuration (``u_cfg_sync``)                  54
Input stage beats (``u_input``)                 42
Lane state and ``list_words``                   55
Other                                           309
==============================================  =====

The index fans out from buffers in the spine to the multiplexers of planes 1
and 3, which are split between the channel between the rows and the column
channels, where the mark registers stand.

Tests
=====

The solver and front-end unit tests, the top-level smoke tests, the twelve
bench runs, the three- and four-solver tests and the four-state check pass on
the registered port, as does the bench of the drop series. The sign-off
command's lock, design, bench, coverage and mutant items pass. Survivors 100
(``~penable`` in ``u_regs.capture``) and 106 (``read_flag`` in plane 3's
must-repair pass) remain, both described in the specification. There is no
new survivor.

Open
====

The route, the clock check and sign-off were not run on ``fences1``. The
index fan-out and the split of each multiplexer across the SRAM rows are the
next causes to remove.

Index register in the lane
==========================

The lane now registers ``job_slot_index`` as well, with 6 flops on the free
clock (``rtl/plane_lane.sv``). Only the index crosses from the spine, and its
fan-out to the multiplexer starts inside the fence. The solver drives index *k*
in load cycle *k* and loads the slot of index *k* - 2, so the load takes 53
cycles and each solved map comes one cycle later again
(``rtl/lane_solver.sv``). Results are otherwise unchanged. The solver,
front-end and top-level testbenches model and check the two-cycle port.
``regions.tcl`` is unchanged, because the multiplexer cells are already tagged
with the plane of the slot registers they feed, and a finer assignment within
one plane's fence cannot come from fence membership.

Run ``route3`` gave the figures in the table below, measured as in section 4.

==============================================  ==============  ==============
Figure                                          ``fences1``     ``route3``
==============================================  ==============  ==============
Standard cells                                  68,045          67,164
Cell area, taps included                        585,863 um2     592,155 um2
Utilization                                     41.27%          40.15%
Spine density                                   52.2%           51.0%
Fences, density beside the SRAMs                24.9 to 26.2%   27.8 to 29.5%
Nets across the spine's edges                   1,437           1,084
Nets across the east row channel's edge         1,009           884
Behind the slot index                           180             99
Behind ``mark_column`` and ``mark_valid``       225             139
Die over routing capacity                       8%              3.2%
Global routing                                  GRT-0232        GRT-0116
==============================================  ==============  ==============

The crossings behind the index now come from the lane's own index register,
because the multiplexers of planes 0 and 1 are still split between the channel
between the rows (206 and 183 cells) and the channels beside the SRAMs (129
and 172 cells). The multiplexers of planes 2 and 3 stand almost entirely beside
their SRAMs. Global routing stopped after its first pass with 15,442 tracks of
overflow, before repair, and names a wider area::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can
      fill, up to 326% near (1918.2, 690.0) um.
    [WARNING GRT-1285] 1248 nets must cross the edge of the area from
      (462.3, 0.0) to (1828.5, 1593.9) um, but at these settings the router
      counts 1048 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

All unit tests, the twelve bench runs, the three- and four-solver tests, the
four-state check and the bench of the drop series pass, as do the sign-off
command's lock, design, bench, coverage and mutant items, with survivors 100
and 106 only. Detailed routing, the clock check and sign-off were not run on
``route3``. The south multiplexers' split across the channel between the rows
and the tightest spot at the south-east count SRAM's corner remain.


Routing at the frozen outline
=============================

The base was placed and routed again at the frozen outline of 581 rows (die
2,370.48 x 1,580.32 um) with the floorplan scripts and the global-route
layer adjustments unchanged (run ``route4``). Every floorplan check passes
and global routing finishes. Its overflow is measured against the adjusted
capacity only, and every crowded gcell edge still has free tracks::

    [INFO GRT-9010] 8880 gcell edges exceed the adjusted capacity by 17137
      tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1890.6, 690.0) (1918.2, 717.6) um: 143%
      of what detailed routing can fill; 4.2% of the die is above 100%.

In run ``route3`` the same corner of the south-east count SRAM reached 326%,
609 gcell edges had no free track left and 1,248 nets had to cross 1,048
tracks at the edge from (462.3, 0.0) to (1828.5, 1593.9) um. No such edge is
reported in ``route4``, and the spine's edges are crossed by 1,079 nets
(1,084 in ``route3``). The remaining excess lies in the edge and column
channels beside the south SRAMs and in the north margin, spread over many
gcells, and no placement change was made for it, because detailed routing
clears every violation in its seventh pass.

Run ``route4`` gave the figures in the table below. Channel densities count
the cells whose centres lie in each channel.

==============================================  ==============  ==============
Figure                                          ``route3``      ``route4``
==============================================  ==============  ==============
Rows                                            586             581
Utilization                                     40.15%          41.96%
Spine density (floorplan check)                 51.0%           53.7%
Channel between the rows, west and east         n/a             31.9%, 31.3%
Column channels beside the south SRAMs          n/a             30.1%, 31.6%
Edge channels beside the south SRAMs            n/a             28.2%, 29.2%
Nets across the spine's edges                   1,084           1,079
Die above detailed-routing capacity             3.2%            4.2%
Tightest gcell                                  326%            143%
Global routing                                  GRT-0116        passes
Detailed-routing violations                     n/a             0
Placed setup slack, flow constraints            n/a             1.221 ns
Setup and hold slack, repair at global routing  n/a             0.257, 0.150 ns
Clock check (three corners, two modes)          n/a             passes
==============================================  ==============  ==============

Global routing carries part of the upper layers off the routing tracks once
the tracks are short (GRT-9013), and 36.0% of the routed wire lies off the
tracks. The detailed router's own check is clean, but the sign-off DRC has not
been run on this layout, and a router that keeps to the tracks would see the
overflow of the table. The split of the south multiplexers across the channel
between the rows was not measured again.
