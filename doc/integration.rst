=================================================
Ijolite-RA Repair Analyzer: Integration Notes
=================================================

.. sectnum::

Block
=====

The repair analyzer (``repair_analyzer``) is a hard block in sky130hd with
eight SRAM macros, delivered as a 3:2 rectangle. It has two asynchronous
clock domains, a fail stream from the fail-capture neighbour at its south
edge, and a result stream and an APB slave at its north edge. The ports and
registers are specified in the Interface document.

The outline was derived from the placed area of the ECC-tolerance revision
and is frozen with the base RTL (commit ``8d6371b``). The table below gives
it.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             2,370.48 x 1,580.32 um (3,746,117 um²),
                                581 rows of 2.72 um
Core                            (13.80, 16.32) to (2356.58, 1566.72) um,
                                2,342.78 x 1,550.40 um
Utilization                     41.96% in the base (commit ``8d6371b``),
                                45.10% in the ECC-tolerance revision (run
                                ``freeze-581``)
==============================  ==============================================

The outline no longer changes. The base is routed and signed off in it; the
figures of this document name their runs.

Clocks and resets
=================

The clocks and resets are connected as in the table below.

============  ==================================  ===========  ============  ===================
Port          Source                              Functional   Shift         Pin
============  ==================================  ===========  ============  ===================
``clk``       ASIC clock spine                    12.0 ns      40.0 ns       northeast corner
``pclk``      APB clock, asynchronous to clk      20.0 ns      40.0 ns       north
``rst_n``     Core reset, low active              async        held off      northeast corner
``presetn``   APB reset, low active               async        held off      north
============  ==================================  ===========  ============  ===================

Both resets are asserted asynchronously and released through synchronizers
inside the block. Each must be held low for at least 160 ns, with both clocks
running. Either reset can be asserted alone, and the outcome is given in the
Interface document, section 6. The order in which the two are released is
free.

The insertion delay of ``clk`` inside the block is at most 3.5 ns, with a
skew of at most 0.6 ns. The designed trunk of run ``clean-4cedb55`` read
3.021 to 3.377 ns (mean 3.177 ns) with 0.356 ns of skew at ss on the
insertion-delay check, and sign-off gave a mean arrival of 3.366 ns with its
derates. The port budgets count from the mean clock arrival
at the block's port registers. The chip must therefore align the clock of the
fail-capture neighbour, and of the logic behind the result stream, with that
arrival. ``pclk`` drives only a small tree at the north end.

Pins
====

The pins are grouped by interface on the edges below, each bus in bit order
with the lowest bit at the west or south end. The LEF view gives each pin's
exact position. The ECC-tolerance revision keeps the outline, the pins and
the pin order unchanged.

=====================================  ============================================  ================
Interface                              Edge                                          Layer, pitch
=====================================  ============================================  ================
Fail stream (``fail_*``)               South, centred on the spine                   met2, 1.84 um
Result stream (``res_*``)              North, centred on the spine                   met2, 1.84 um
APB, ``pclk``, ``presetn``             North, west of the result stream              met2, 1.84 um
``clk``, ``rst_n``                     North, at the northeast corner, where the     met2
                                       ASIC's clock spine passes
Scan and test                          West, at the channel between the SRAM rows    met3, 2.72 um
VDD, VSS                               East and west, the met5 strap ends            met5
=====================================  ============================================  ================

Power
=====

The supply nets are VDD and VSS. The block's grid has met4 straps running
north-south and met5 straps running east-west, and its supply pins are the
met5 strap ends on the east and west edges. They are the regular straps,
1.60 um wide at a pitch of 27.20 um, and the pairs of straps laid on the SRAM
supply strips, which cross the block at the heights of the SRAM ends.
The chip's ring or grid must meet them on both edges.

The block's static IR drop must be at most 3% on each rail, measured from the
strap ends with each SRAM taken at 6 mW. It read 0.55% (9.9 mV) on run
``clean-4cedb55``, an estimate that rests on the SRAM's typical view. The drop of
the chip's grid up to the strap ends adds to it and must be budgeted at chip
level.

Signals use met1 to met4 and the grid uses met4 and met5. Chip-level signals
must therefore not be routed over the block.

Port timing
===========

The outside share of each path, counted from the mean clock arrival at the
port registers, is given below. Each input and output is registered at the
port, and minimum delays are 0, so the chip needs no extra hold margin on
these paths once the clocks are aligned. The block is timed with each
input driven by an sky130_fd_sc_hd__buf_4 and each output loaded with 15 fF.

==================================  ==========  =================
Interface                           Mode        Outside share
==================================  ==========  =================
Fail stream, in and out             func        4.8 ns of 12.0 ns
Result stream, in and out           func        6.0 ns of 12.0 ns
APB, in and out                     func        9.0 ns of 20.0 ns
Every port                          shift       10.0 ns of 40.0 ns
==================================  ==========  =================

Throughput and latency
======================

The block accepts one fail beat in each cycle, so a region of 128 blocks
takes 36,864 cycles at the fail stream (run ``workload`` of the testbench,
commit ``1b1f1b4``). The maps leave in plane order, each once its plane has a
final verdict and the map before it has been accepted. The block reads the 51
slots of a REPAIRED plane twice, once to count them and once to send them, so
such a map takes about 110 cycles with ``res_ready`` held at 1. A plane that
is searched first spends 53 cycles loading its must-repair slots, so its
verdict comes at least 53 cycles after its solver takes it. A map of any
other verdict is two words. With the default of three solvers, plane 3 is
searched only once the map of plane 0 has been accepted, so holding
``res_ready`` low also delays the verdict of plane 3. The next region can
start only when all four maps have been accepted.

After ``presetn`` rises, an APB access is extended until the fourth rising
edge of ``pclk`` (Interface document, section 4.1). Later accesses have no
wait states.

Scan and test
=============

The block has full scan in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 are in the clk domain and chain 7 in the pclk
domain, and each shifts on the clock of its domain at 40.0 ns (25 MHz). In
shift mode ``scan_en`` and ``test_mode`` are both 1. ``test_mode`` holds both
internal resets inactive and enables the clock gates, so the chip's test
controller does not need to control ``rst_n`` or ``presetn`` while shifting.
In functional operation both must be 0. The chain lengths are reported with
the hand-off.

Chip requirements
=================

The chip must provide the following:

* ``clk`` at the northeast corner, with the fail-capture neighbour's clock
  aligned to the block's mean register arrival (at most 3.5 ns after the
  pin),
* ``pclk`` at 50 MHz,
* resets held low for at least 160 ns with both clocks running,
* ``scan_en`` and ``test_mode`` at 0 in functional operation,
* supply on the met5 strap ends of both the east and west edges,
* an APB master that accepts PREADY and PSLVERR, including the wait states
  after ``presetn`` is released.

Hand-off views
==============

Each revision is handed over with the views listed below, together with its
timing reports, its placed cell count and its utilization. Figures that rest
on the typical-only Liberty view of the SRAMs are estimates.

==================  ==============================================================
View                Content
==================  ==============================================================
GDS                 Layout of the block, SRAMs included
LEF                 Abstract with pins, obstructions and supply pins
Liberty             Timing model at the slow (ss_100C_1v60), typical
                    (tt_025C_1v80) and fast (ff_n40C_1v95) corners, each
                    written in a session of its own
Netlist             Final netlist with scan
SPEF                Parasitics of the final layout at maximum, nominal and
                    minimum RC, one file for each corner
SDC                 Constraints of the functional and the shift modes
==================  ==============================================================

``make views`` writes them from the routed layout, and ``make check-views``
reads them back in a parent design that holds the block as one instance:
the abstract's size against the die, every pin of the abstract in the timing
view, and paths through the view at each corner. The timing views come from
the functional constraints without their driving cells, and their port arcs
count from the clock arrival at the port registers, as the port budgets do;
the clock's insertion delay is given above, not in the arcs.

Revisions
=========

The base revision and the ECC-tolerance revision share one outline, one pin
placement and one pin order, so the chip can take either without change. The
ECC-tolerance revision adds an allowance of failing groups for each codeword
span, programmed in the ECC register, which reads 0 in the base. That
revision is placed in the frozen outline (run ``freeze-581``); its first
routing attempt stopped at global routing with congestion (run
``drop-route1``), so it has no layout yet.
