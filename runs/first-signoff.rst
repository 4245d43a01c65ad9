==================================
First routed layout and sign-off
==================================

.. sectnum::

Run
===

The base revision with three solvers was taken from the placed database
through the clock tree, global and detailed routing, fill and the GDS, and
the whole sign-off command was run on it twice. The flow ran as
``make route views SPINE_JOBS=1 NUM_CORES=8``, and sign-off as
``signoff run signoff/repair_analyzer.toml -D build=BUILD -j 8``. Run
``route1`` is the first routed layout and the first sign-off. Run ``route2``
is the same flow with the repairs of section 4, and its sign-off was run
with ``--record``.

The stages of run ``route2`` took the times below, on 8 threads.

==============================  ==========
Stage                           Time
==============================  ==========
Synthesis, floorplan, place     about 50 s
Clock tree and repair           19 s
Global routing and repair       12 s
Detailed routing                15 s
Fill, final report, GDS         14 s
Hand-off views, three corners   20 s
Whole sign-off, ``-j 8``        15.8 min
==============================  ==========

Routing of the committed fences
===============================

With the committed fences, global routing stopped with overflow on 32% of
the die, up to ten times the capacity at the spine's edges between the SRAM
rows. The SRAM pairs flank the spine over 1,366 of its 1,564 um, and their
obstructions reach met4, so a signal between a fence and the spine crosses
in the channel between the rows or in the margins. The router counted 2,475
nets that cross the spine's edges and 1,102 tracks to take them (1,306 with
the stock layer adjustment of 0.2).

Most of these nets carry the job of each lane to the solvers
(``job_spare_col``, ``job_spare_valid``, ``job_ret_rel`` and
``job_ret_valid``, 444 bits a lane), whose registers stood in the fences and
whose dispatch logic stands in the spine. ``SPINE_JOBS=1`` places the count
unit's mark registers and the must-repair unit in the spine, with their input
logic. The crossings then fall to a few dozen bits a lane. The table below
gives the placements, each measured by the floorplan check script.

==============================  ==================  ==================
Figure                          Committed fences    ``SPINE_JOBS=1``
==============================  ==================  ==================
Spine density, placement        53.4%               64.0%
Channels of the planes          34.5 to 37.2%       17.4 to 18.5%
Utilization                     42.27%              39.50%
Global routing                  overflow, stopped   routed
Share of the die over the       32%                 0.9%
detailed router's capacity
==============================  ==================  ==================

The routable placement breaks the spine budget of 60%, so the default stays
at ``SPINE_JOBS=0`` and CI keeps the committed fences. The choice between a
larger spine budget and a floorplan with more room across the spine's edges
is open.

Clock tree
==========

The designed trunk of the plan was tried first, as a chain of eight
clkbuf_16 from the pin along the north margin and down the spine's centre
line to a hub between the SRAM rows, with the tree builder given the hub and
the seven gated nets. The builder then built each listed net on its own and
did not balance the gated trees against the hub's, so the latest register
came at 7.2 ns at ss against 4.0 ns for the earliest. The trial was dropped,
and the stock tree was taken so that sign-off could run.

The stock tree, bounded to 0.3 ns of skew, reached its registers at 3.62 to
3.74 ns at ss in the builder's own figures, with 15 to 18 levels. Copies of
the clock gates, made by the builder near their registers (three copies),
brought this to 3.26 to 3.34 ns. Buffers of stronger drive throughout the
tree made it worse (4.67 to 4.87 ns).

On the routed layout of run ``route2`` the clock check gave the figures
below (nominal delays, the flow's extraction), and sign-off gave a mean
arrival of 3.68 ns at ss and 1.36 ns at ff with 0.34 ns of skew.

===========  ====================  ==========  ==========
Corner       Insertion delay       Skew        Limit
===========  ====================  ==========  ==========
ss           3.193 to 3.552 ns     0.359 ns    3.5 ns, 0.6 ns
tt           1.822 to 2.052 ns     0.230 ns    \-
ff           1.258 to 1.424 ns     0.166 ns    \-
===========  ====================  ==========  ==========

The insertion delay at ss misses its cap by 0.05 ns on the check and by
0.18 ns on sign-off's mean. The designed trunk with balanced branches is
still open.

Sign-off
========

Run ``route1`` failed three checks, and each was mended in the flow, which
reruns from the floorplan to the GDS in under two minutes.

``structure``
    Seven unread inputs, ``paddr[1:0]`` and ``pwdata[31:27]``. The interface
    ignores the byte address, and no register has a writable bit above 26.
    Both are listed under ``[[allow]]`` with these reasons.

``electrical``
    158 pins over the 1.0 ns slew limit at ss, the worst the scan enable of
    a lane's clock gate at 1.792 ns, and two over their capacitance limit
    (65 fF on a 57.69 fF pin, and an SRAM output at 33.02 fF on 27.56 fF).
    The flow had been set to skip the repair at global routing. That repair
    now runs, with a slew margin of 10%, and the limits are repaired once
    more after the tree, where the copies of the clock gates add enable
    buffers.

``record``
    No row in ``runs/signoff.csv``. Run ``route2`` wrote it.

Run ``route2`` passed every check, with SIGNOFF PASS. Its grid was fed at the
east and west ends of the met5 straps, where the chip's ring meets them. In
run ``route1`` each pin covered its whole strap, and the drop read 0.013%.
The figures of both runs are given in the table below.

=================================  ==============  ==============
Figure                             ``route1``      ``route2``
=================================  ==============  ==============
Setup slack, func, ss              +0.853 ns       +0.688 ns
Setup slack, func, tt              +3.899 ns       +3.769 ns
Setup slack, func, ff              +4.404 ns       +4.315 ns
Setup slack, shift, ss             +16.643 ns      +16.404 ns
Hold slack, func and shift, ss     +0.401 ns       +0.443 ns
Hold slack, func and shift, ff     +0.098 ns       +0.119 ns
Total negative slack               0               0
Mean clk arrival, ss               3.687 ns        3.678 ns
Clock skew                         0.350 ns        0.342 ns
Slew failures at ss (not SRAM)     158             0
Router violations                  0               0
KLayout DRC markers                0               0
LVS                                clean           clean
Static IR drop                     0.013% (pins)   0.56% (10.1 mV)
Power at tt                        119.7 mW        119.7 mW
Cell area                          557,219 um2     560,493 um2
=================================  ==============  ==============

Of the 119.7 mW, 85.0 mW is the eight SRAMs at their 6 mW and their
Liberty's own figures, and 14.7 mW is the clock tree. Paths through the SRAMs
and the drop rest on their typical view, so they are estimates.

Not checked
===========

The drop revision was not routed. Density fill was not inserted, and the
decks' density rules were not run. The hand-off views were written but not
read back by a parent. The designed clock trunk and its balanced branches
are not built, and the insertion delay at ss is over its cap. The spine
budget and the routability of the committed fences are open, as section 2
says.
