==================================
Outline from the placed base
==================================

.. sectnum::

Rule
====

The outline is a 3:2 rectangle in which the drop starts at 46% utilization.
Utilization is the standard-cell area with taps and without fill, read by
``scripts/check_floorplan.py`` on the DEF that ``make place`` writes, over the
core less the SRAM footprints. The drop is taken as the base plus 8% of cell
area until its own placed area is measured. The derivation is repeated by

::

    python3 scripts/outline.py --base-area AREA_UM2 [--growth 1.08] [--target 46]

which prints the figures below and the two lines for ``flow/config.mk``.

Inputs
======

The derivation starts from the figures in the table below.

==============================  ====================================================
Input                           Value
==============================  ====================================================
Base cell area                  591,940 um2, run ``outline1`` at the first outline
Growth of the drop              1.08
Drop utilization                46%
SRAM footprint                  8 x 416.54 x 683.1 um = 2,276,308 um2
Core margins                    30 sites (13.80 um) east and west, 5 rows (13.60 um)
                                north and south
Site                            0.46 x 2.72 um
SRAM top edges                  0.8 um above a 6.9 um grid line, within 0.7 um
==============================  ====================================================

Arithmetic
==========

The drop needs 1.08 x 591,940 = 639,295 um2 of cells. At 46% they need
639,295 / 0.46 = 1,389,772 um2 of free area, so the core needs
1,389,772 + 2,276,308 = 3,666,080 um2.

With a die height H and a width of 1.5 H, the core is (1.5 H - 27.60) x
(H - 27.20) um. Setting this to 3,666,080 um2 gives H = 1,586.15 um. Rounded
up to whole rows, the die is 584 rows, 2,382.72 x 1,588.48 um, and the core
is 5,119 sites by 573 rows, 2,354.74 x 1,558.56 um or 3,670,004 um2.

With the core starting at y = 13.60 um the south SRAM tops land 4.84 um above
a grid line. One more row of margin at the south end (core from y = 16.32 um)
puts them 0.66 um above it, an error of 0.14 um. The floorplan then slides the
north row down until its tops are within the tolerance.

Second pass
===========

Placement at 584 rows (run ``outline2c``) read 599,172 um2 of cells, 1.2%
more than at the first outline. The same arithmetic with that area needs
3,683,060 um2 of core. At 585 rows the snapped core falls 188 um2 short, so the
die is 586 rows. Placement at 586 rows (run ``outline3``) read 600,042 um2,
which gives the same 586 rows, so the derivation has settled.

Result
======

The outline in ``flow/config.mk`` is given in the table below, with the
figures of run ``outline3``.

==============================  ====================================================
Item                            Value
==============================  ====================================================
``DIE_AREA``                    0 0 2390.88 1593.92 (586 rows)
``CORE_AREA``                   13.80 16.32 2376.82 1580.32 (5,137 sites, 575 rows)
Die area                        3,810,871 um2
Core area                       3,695,763 um2
Free area                       1,419,455 um2
Base utilization                42.27% (600,042 um2)
Drop utilization, estimated     45.65% (1.08 x 600,042 um2)
Base bound in CI                42.6% (46% / 1.08)
Spine                           456.08 um wide
Between the rows                124.74 um
South and north margins         32.64 and 40.42 um
SRAM tops above the grid        0.66 um (south row), 1.20 um (north row)
==============================  ====================================================

A whole row changes the drop's utilization by about 0.4 points, so the outline
is rounded up and the drop starts just under 46%.

Open
====

The growth of 1.08 is an estimate. At base freeze the outline is derived again
from the drop's placed area, with ``--base-area`` set to it and
``--growth 1``. Cell area also depends on the outline through repair, which
is why a second pass was needed here. At global placement proper, before the
placement repair, the base read 574,406 um2 (40.47%) at 586 rows. The
specification and the integration notes still give the first outline.

Derivation at base freeze
=========================

At base freeze the outline was derived again from the drop's own placed
area, with the narrow job hand-off in the RTL and ``--growth 1``. The repair
after placement adds or removes 1 to 2% of cell area from one outline to the
next, about the area that one row holds at 46%, so the derivation does not
settle on one row count. The outline is frozen at the smallest row count at
which the placed drop reads at most 46%. The trials are given in the table
below, each placed with ``make place def check-floorplan`` and the outline
given on the command line.

==============  ====================  ===============  ===========  ======
Run             Die (um)              Drop cells       Drop util.   Spine
==============  ====================  ===============  ===========  ======
freeze-586      2390.88 x 1593.92     625,470 um2      44.06%       54.1%
freeze-582      2374.56 x 1583.04     613,402 um2      44.82%       54.7%
freeze-580      2366.40 x 1577.60     619,907 um2      46.15%       56.4%
freeze-581      2370.48 x 1580.32     611,506 um2      45.10%       55.0%
==============  ====================  ===============  ===========  ======

At 580 rows the drop reads 46.15%, over its start figure, so the outline is
581 rows: ``DIE_AREA 0 0 2370.48 1580.32`` (3:2, 3,746,117 um2) and
``CORE_AREA 13.80 16.32 2356.58 1566.72``. The base reads 42.13%
(571,319 um2, run ``freeze-581-base``) in the same outline, so the CI bound
of the base is 43.0%, the drop's 46% over its measured growth of 1.07. The
drop's own bound is 46%.
