=====================================
Drop: routing in the frozen outline
=====================================

.. sectnum::

Run
===

Run ``drop-route1`` is ``make REV=drop signoff`` in the clean checkout of
commit ``4cedb55`` (run ``clean-4cedb55``), after the base had signed off in
the same build folder. The drop's sources came from the patch series (six
patches), synthesis and placement passed, and the clock step built the
designed trunk. Global routing then stopped, so no layout was signed off:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
   up to 245% near (1794.0, 690.0) um.
   [INFO GRT-9011] Tightest area (1794.0, 690.0) (1821.6, 717.6) um: 245% of what
   detailed routing can fill; 5.3% of the die is above 100%.
   [WARNING GRT-1285] 1142 nets must cross the edge of the area from (462.3, 0.0)
   to (1807.8, 1580.3) um, but at these settings the router counts 980 tracks
   across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The base's own global routing in the same flow peaked at 142% near
(1890.6, 690.0) um and finished (run ``clean-4cedb55``).

Diagnosis so far
================

The tightest area lies where the east channel between the SRAM columns meets
the channel between the rows, beside the list SRAM of plane 1. The cut at
x = 462 um is the west count SRAMs' inner edge: nets between the edge
channel and the rest of planes 0 and 2 can pass it only through the margins
and the channel between the rows.

The drop's new logic, the codeword-span filter of each front end, follows
its lane into the lane's fence. Its 210 registers a lane (counted on the
placed database) stand in the column channel and the south margin for the
south planes (136 and 74 in plane 0, 140 and 70 in plane 1) and in the
channel between the rows for the north planes (209 each). The filter sits on
the fail-beat path from the input stage in the spine to the compressor, so
in the south planes the beats now run from the spine into the column channel
and back to the compressor through the mouths that were already the base's
most crowded places.

Further runs
============

``drop-route2``
    ``make REV=drop route`` at commit ``1193837`` stopped before synthesis:
    the series' documentation patch no longer applied, because that commit
    had changed two paragraphs that the patch touches. The patch was made
    again from the present documents (commit ``59b37f3``), and CI now applies
    the whole series (step ``ci-drop``).

``drop-route3``
    The four filters placed in the spine (their lanes' names added to the
    spine's parts in the fence script, a trial that was not committed). All
    but three of their 840 registers went to the spine. Global routing
    stopped again, worse: up to 232% near (924.6, 841.8) um, at the corner
    of plane 2's list SRAM on the spine's west edge, with 6.4% of the die
    over capacity and 1,238 nets across the x = 462 um cut with 977 tracks.

``drop-route4``
    The four filters in a region of their own (inclusive, 200 um tall,
    across the spine at its south end, beside the input stage), the rest of
    the fence script unchanged; a trial that was not committed. 2,247 cells
    joined the region. Global routing improved but stopped again: up to 149%
    near (910.8, 841.8) um, 5.0% of the die over capacity, and the cut at
    x = 462 um short (1,207 nets, 955 tracks).

Nets across the SRAM columns and mouths
=======================================

``make cut-count`` (``scripts/cut_count.tcl``) counts, on a globally routed
database, the nets across the middle of each SRAM column and across each end
of each edge and column channel, grouped by the unit at each end, against
the tracks that cross there after the global router's layer adjustments. A
line down the middle of an SRAM column is crossed only through the margins
and the channel between the rows, since the SRAM obstructs met1 to met4. The
table below gives it on the base's global route of run ``clean-1193837`` and
on the drop's failed one of ``drop-route1``.

===========================================  ======  ======  ======
Cut                                          Tracks  Base    Drop
===========================================  ======  ======  ======
West count column                            563     490     468
West list column                             563     398     394
East list column                             563     337     430
East count column                            563     424     436
Plane 0 edge channel, row channel end        89      167     122
Plane 0 column channel, row channel end      178     275     232
Plane 1 column channel, row channel end      178     245     263
Plane 1 edge channel, row channel end        90      180     120
Plane 2 column channel, margin end           178     199     182
Plane 3 column channel, margin end           178     176     183
===========================================  ======  ======  ======

The largest group across the west count column in the drop is the count
unit of plane 0 on both sides (175 nets), then plane 0's lane control (51),
and the count unit, count SRAM wrapper and filter of plane 2 (35, 30 and
29). The count SRAM uses both ports, so its pins lie on both long sides,
and the count unit's logic stood on both sides of it: 157 of its registers
in the edge channel in ``drop-route1``. Every net between those halves
crosses the column through the channel between the rows or the margins. The
count unit's own nets are thus the main load on that cut, in both revisions,
as suspected. The drop adds its filters (about 30 nets across each column)
to a base that already used 87 to 90% of the tracks there, and its global
route had already crowded the channel between the rows over both SRAM
columns. The congestion map (below, beside the placement) shows the crowded
gcells of ``drop-route1`` along that channel and at the column channels'
mouths.

.. image:: ../doc/images/drop_route1_congestion.png

Fix
===

The edge channels take no logic, so the count unit stands whole in its
column channel and only the SRAM's port-1 wires reach round it. Trials on
the drop and on the base decided the form (``make route`` in copies of the
working tree, four threads each, then ``make check-clock`` and, where named,
``signoff run --only slack,electrical``).

========  ====  ==============================================  ==============  ================  ========================================
Run       Rev.  Change                                          Global route    ss insertion max  Result
========  ====  ==============================================  ==============  ================  ========================================
edge1     base  edge channels under a hard blockage, no rows    146%, 2.8%      3.309 ns          routed, 0 violations
edge2     drop  the same                                        142%, 2.3%      3.499 ns          routed, 0 violations; 1 ps under cap
edge3     drop  edge2 and the filters beside the input stage    169%, 5.3%      n/a               stopped (GRT-0116) at (924.6, 841.8)
gate1     drop  edge2, lane gates at the channel crossings      149%, 2.3%      3.173 ns          setup +0.178 ns; electrical failed
gate2     base  edge1, lane gates at the crossings              147%, 3.3%      3.204 ns          electrical failed
gate3     drop  gate1 and a slew aim of 0.25 ns for the tree    143%, 2.2%      3.140 ns          gates slower; not taken
fence1    drop  port-1 capture registers fenced in the edge     138%, 3.6%      3.612 ns          over the insertion cap
fence2    base  the same                                        135%, 3.4%      3.192 ns          not pursued
soft1     drop  soft blockage over the edge, rows kept, gate1   147%, 4.7%      3.173 ns          slack and electrical passed
========  ====  ==============================================  ==============  ================  ========================================

The global route column gives the tightest gcell and the share of the die
over the detailed router's capacity, against 245% and 5.3% in
``drop-route1``. Every routed trial had no detailed-route violation.

With the edge channels empty of rows (gate1), the count SRAMs' read data
drove the wire round the SRAM without a buffer:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
   fail capacitance/func/ss_100C_1v60: 122 pins over; worst
        g_lane[1].u_lane.u_count_sram.u_macro/dout1[3] 70.52 fF (at most 27.56)

and the port-1 read, which has half a cycle, became the worst path
(+0.178 ns). Fencing the port-1 capture registers beside the pins (fence1)
cured that, but the lane's gated tree then had to reach round the SRAM into
the edge channel, and the drop's latest register came at 3.612 ns. A soft
blockage with the rows kept (soft1) keeps the logic out while repair
buffers the read data at the pins: the drop passed both checks, with setup
+1.191 ns and hold +0.131 ns at sign-off, and its latest register came at
3.173 ns. The lane gates stand where the column channel crosses the row
channel, amid their registers now that no lane logic is at the edge; from
the spine's edge the drop's latest register was 0.33 ns later (edge2
against gate1). Commits ``2b55212`` and ``9c08523`` hold the two changes.

Base again: the column channels widened
=======================================

The first ``make signoff`` from a clean checkout with the two changes (run
``clean-600528a``, commit ``600528a``) stopped in the base's global
routing, after the repair at global routing had added 3,113 buffers:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can
   fill, up to 268% near (1794.0, 690.0) um.
   [ERROR GRT-0232] Routing congestion too high.

The base had not been tried with the soft blockage, and the trials had run
on four threads, not eight. Its crowded gcells lay in the column channels of
the south planes, from their mouths 150 um down, where the whole front end
now stands beside the count SRAM's port-0 pins. The edge channels hold no
logic any more, so 20 um of their 40 went to the column channels, which
became 100 um wide (trials ``wide1`` on). The tightest gcell stayed at the
east column channel's mouth, at 155 to 161% in the base and 134 to 136% in
the drop, and every trial routed without violations.

The wider channels moved the clock: the base's latest register came at
3.510 ns at ss (``wide1``), over the 3.5 ns cap. Four changes to the tree's
structure followed, each judged by ``make check-clock`` on the routed trial
and by the clock check's new lines for each gate's delay and leaves.

=================  ==================================================  ========  ========
Runs (drop, base)  Change                                              Drop      Base
=================  ==================================================  ========  ========
wide1              column channels of 100 um, gates at the crossings   n/a       3.510 ns
column2, column1   lane gates at their registers' centroid             3.603 ns  3.475 ns
notiming1, 2       the tree builder leaves the data paths aside        3.212 ns  3.470 ns
cluster1, 2        leaf clusters of at most 20 sinks                   3.284 ns  3.418 ns
hub1, hub2         one hub inverter for each branch                    3.274 ns  3.309 ns
=================  ==================================================  ========  ========

The figures are the latest register at ss in functional mode. In
``column2`` the tree builder gave one solver's tree 1.65 ns of leaves
against about 1.0 ns for the others, as skew for the data paths; built
without the data paths, the trees came out even. Left free, it gave one
lane tree clusters of 27 to 34 sinks, 0.3 ns later than its neighbours
(``notiming2``). Two hub inverters each drove two branches in 0.56 ns at
ss; with four, the base came 0.11 ns earlier.

Sign-off's slack and electrical checks then passed on the drop (``hub1``:
setup +0.692 ns, hold +0.139 ns) and on the base found one SRAM data pin
at 1.088 ns against its 1.0 ns limit (``hub2``). Its 700 um net ran round the
list SRAM from the column channel to the data pins on the spine side. The
repair on the detailed routes reads most nets quickly, and had that one
under its 20% slew margin; extracted exactly, as sign-off extracts it, the
pin read 1.008 ns, and sign-off read 1.088 ns after metal fill. The repair
acts only where a limit is broken, so a wider margin changed nothing, and
counting fill as a share of the period made its rounds fail setup on the
drop. The layout now aims at a slew limit of 0.9 ns (sign-off keeps 1.0 ns),
and the repair extracts every net exactly (``slew1``, ``slew2``).

In ``slew1`` the drop's latest register was an SRAM clock pin at 3.456 ns:
the SRAM taps, padded by a whole delay cell to the latest leaf's estimated
arrival, came 0.15 to 0.28 ns after it once routed. The pads now stop
0.15 ns short of the latest leaf (``pad1``, ``pad2``).

=========  ==================  ==================  ========  ========
Run        Setup / hold, ss    Electrical          Latest    Skew
=========  ==================  ==================  ========  ========
pad1       +1.562 / +0.129 ns  passed              3.242 ns  0.265 ns
pad2       +1.767 / +0.140 ns  passed              3.089 ns  0.216 ns
=========  ==================  ==================  ========  ========

The table gives sign-off's slack and electrical checks (setup at ss, hold
at ff) and the insertion-delay check at ss, in functional mode. ``pad1`` is
the drop and ``pad2`` the base.

The CI run of the same commit then failed the base's floorplan check: the
placement's repair, aiming at 0.9 ns, had added buffers enough to take the
base to 43.12% against its 43.0% bound. The 0.9 ns aim now starts at global
routing, and placement keeps 1.0 ns: 42.12% in ``slew3``, with the clock at
3.205 ns and sign-off's slack and electrical checks passed (setup
+1.348 ns, hold +0.140 ns).

Result
======

``make signoff`` from a clean checkout of commit ``e640ed0`` (run
``clean-e640ed0``) routed both revisions in the one floorplan, with no
detailed-route violation. Global routing's tightest gcell was 134% in both,
against 245% in ``drop-route1``, with 4.0% (base) and 2.9% (drop) of the die
over the detailed router's capacity. The base gave SIGNOFF PASS (28 checks
passed). The drop's first sign-off failed two checks that the layout does not
decide: its copy of the sources had no flow settings (design check), and the
ECC allowance, a new destination of the configuration crossing, had no
crossing entry. Both were mended in its patch series (commit ``1aeec24``);
its sign-off then ran again on the same layout and gave SIGNOFF PASS, 29
checks passed, among them the frozen check of pins, pin order and outline
against the base's routed DEF. The project's own checks passed on both
layouts.

The cut count on the same global routes reads as follows (the edge channels
carry 13 to 21 nets at each end, the SRAM's port-1 wires).

===========================================  ======  ==========  ==========
Cut                                          Tracks  Base        Drop
===========================================  ======  ==========  ==========
West count column                            563     445 (82%)   406 (75%)
West list column                             563     414 (76%)   429 (79%)
East list column                             563     420 (78%)   345 (64%)
East count column                            563     474 (87%)   411 (76%)
Plane 0 column channel, row channel end      220     234 (106%)  299 (136%)
Plane 1 column channel, row channel end      222     304 (137%)  252 (114%)
Plane 2 column channel, margin end           220     213 (97%)   172 (78%)
Plane 3 column channel, row channel end      212     256 (121%)  155 (73%)
===========================================  ======  ==========  ==========

The picture below shows the drop's placement beside the crowded gcells of
its global route in that run.

.. image:: ../doc/images/congestion_drop.png
