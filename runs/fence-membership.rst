==================================
Fence membership after placement
==================================

.. sectnum::

Fault
=====

The fences are exclusive regions, one for each plane, built by
``flow/floorplan/regions.tcl``. Ahead of global placement each cell joins the
fence of the plane whose logic cone it belongs to, and the SRAMs and taps in a
fence join it as well. At the first outline (run ``outline1``) the detailed
placer moved cells by up to 1,025.7 um, because the SRAMs and taps stayed in
the groups. The file now also runs before detailed placement, before timing
repair, and ahead of the legalization in ``flow/repair_limits.tcl``, and
rebuilds the groups without the fixed cells.

That alone did not cure it. At the first outline (run ``outline1-dp``) the
largest move was still 741.3 um. At 584 rows (run ``outline2``) it was
756.7 um in detailed placement and 633.4 um in the legalization after the
second ``repair_design``, and the worst setup path failed.

::

    wns       -1.738
    tns       -1.984
    path 1 slack -1.738
      from   g_lane[3].u_lane.u_count_sram.u_macro/dout1[16]
      to     g_lane[3].u_lane.u_count_sram.p1_rdata[16]$_DFFE_PP_/D
      stages 10, cells 4.917 ns, wire RC 0.434 ns

The buffers on that path stood alternately south of the plane 3 list SRAM
(y = 848.6 um) and in the north margin (y = 1,561.3 um), so each stage
crossed the 683 um of the SRAM.

Cause
=====

Before every legalization the file put each cell with a plane cone into that
plane's group, repair buffers included. Repair puts a buffer where the wire
needs it, which is often in the channel of another plane or in the spine. For
example ``load_slew14771`` stood at (479.4, 105.0) um in the column channel of
plane 0, on a wire from plane 0 logic, but its only load was plane 2 logic, so
the detailed placer carried it 699 um into the plane 2 fence.

Fix
===

After global placement every placed cell joins the fence that it stands in,
or none, and the cones decide the groups only ahead of global placement. Two
smaller rules came out of the runs that followed:

* A cell left over an SRAM keep-out goes to the nearest side of it. Run
  ``outline2b`` still sent such cells to the side in the area of their cone,
  which carried spine cells across a list SRAM (``rebuffer13001``, 430.5 um).
* A cell that reaches past the core edge is placed by its centre clamped
  inside the core. In run ``outline2b`` ``rebuffer12675`` at the east edge
  fell outside every fence and was moved 1,040.7 um into the spine.

Before and after
================

The runs are compared in the table below. Slacks are at ss_100C_1v60 in func
mode with ideal clocks, and the moves are the largest in the first detailed
placement and in the legalization after the second ``repair_design``.

===============  ==========  ==================================  =========  =========  ==========  =======
Run              Outline     Fences before legalization          First      Second     WNS func    Spine
===============  ==========  ==================================  =========  =========  ==========  =======
``outline1``     549 rows    not rebuilt                         1,025.7    0.0        +0.781 ns   75.2%
``outline1-dp``  549 rows    by cone                             741.3      499.4      +1.403 ns   72.8%
``outline2``     584 rows    by cone                             756.7      633.4      -1.738 ns   53.7%
``outline2b``    584 rows    by place, own side of SRAMs         1,037.4    0.0        +1.408 ns   54.7%
``outline2c``    584 rows    by place, nearest side of SRAMs     11.8       0.0        +2.127 ns   54.6%
``outline3``     586 rows    by place, nearest side of SRAMs     11.9       0.0        +1.973 ns   53.4%
===============  ==========  ==================================  =========  =========  ==========  =======

Before detailed placement in run ``outline3`` the file reported 3,420 cells
without a plane that joined the fence they stand in, and 335 cells standing
outside the fence of their cone, which now stay where they were placed.

Not checked
===========

The clock tree and routing stages do not exist yet. Each later step that
legalizes must source the file first, in the same way.
