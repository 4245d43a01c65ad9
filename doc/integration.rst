=================================================
Ijolite-RA Repair Analyzer: Integration Notes
=================================================

.. sectnum::

Block
=====

The repair analyzer (``repair_analyzer``) is a hard block in sky130hd with
eight SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8), delivered as a 3:2
rectangle. It has two asynchronous clock domains, a fail stream from the
fail-capture neighbour at its south edge, and a result stream and an APB
slave at its north edge. The ports and registers are specified in the
Interface document.

The block is delivered in seven revisions. The base revision is the frozen
base RTL (commit ``8d6371b``). The drop revision is the final RTL drop, which
is the base with the drop's patch series applied. It adds codeword-span
tolerance to each front end and makes the ECC register writable (section 8).
Revision eco1 adds to the drop a flag for failed planes and the error kind
of a stream error (section 8.1). Revisions b0 and c0 hold eco1's function
and gate the SRAM clocks (b0) and the register banks (c0) (sections 8.2 and
8.3). Revision c1 adds an ECC use flag to each front end of c0 (section
8.4). Each of these six is a separate mask set, laid out in full from its
RTL, eco1 with the drop's layout settings and c1 with c0's. They have the
same outline, the same pins and the same pin order, so the chip can take
any of them without change, and the sign-off of each of them but the base
holds its outline, pins and pin order to the routed layout of the base.
Revision d0 is a derivative with one solver for each plane, in a larger
outline of its own with the same pin groups, edges and order at other
positions (section 8.5).

The outline is given in the table below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             2,370.48 x 1,580.32 um (3,746,117 um²),
                                581 rows of 2.72 um
Core                            (13.80, 16.32) to (2356.58, 1566.72) um,
                                2,342.78 x 1,550.40 um
SRAM footprints                 2,276,308 um² in eight SRAMs
Free area (core less SRAMs)     1,355,938 um²
==============================  ==============================================

Utilization is the standard-cell area of the placed design with scan, taps
included and fill excluded, divided by the free area. Each revision holds
85 clusters of spare cells (1,445 cells, 11,486 um²), which count as placed
cells and which no revision uses. The utilization targets are judged
without them, so both figures are given in the table below. One layout of
each revision serves both speed grades (section 3).

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 20 22

   * - Revision
     - Placed standard cells, spares included
     - Utilization without spares
     - Utilization with spares
     - Run
   * - Base
     - 67,759
     - 42.57%
     - 43.41%
     - ``record-b0e98c0``
   * - Drop
     - 70,285
     - 45.05%
     - 45.90%
     - ``record-b0e98c0``
   * - eco1
     - 69,854
     - 44.88%
     - 45.73%
     - ``release-3c23505``

Pins
====

The block has 191 signal pins and the two supply nets VDD and VSS. The
signal pins are grouped by interface on the north, south and west edges, and
the east edge carries supply pins only. Pins on the north and south edges are
on met2 (0.28 x 2.0 um), and pins on the west edge are on met3
(2.0 x 0.30 um).

The table below gives each group with its edge, its layer and pitch, and the
centres of its first and last pin, measured along the edge from the
southwest corner of the die. The pins of a group follow in the order listed,
from west to east on the north and south edges and from south to north on
the west edge. Each bus is in bit order with bit 0 first. The positions are
the same in every revision, and the abstract gives the exact shape of each
pin.

============================  =====  ========  =====  ===================  ==================================
Group                         Edge   Layer,    Pins   First to last pin    Order (bus width)
                                     pitch
============================  =====  ========  =====  ===================  ==================================
Fail stream                   South  met2,     53     1,137.35 to          ``fail_valid``, ``fail_ready``,
                                     1.84 um          1,233.03 um          ``fail_plane`` (2),
                                                                           ``fail_block`` (10),
                                                                           ``fail_word`` (7),
                                                                           ``fail_flags`` (32)
APB with its clock and reset  North  met2,     83     991.99 to            ``pclk``, ``presetn``, ``psel``,
                                     1.84 um          1,142.87 um          ``penable``, ``pwrite``,
                                                                           ``pready``, ``pslverr``,
                                                                           ``paddr`` (12), ``pwdata`` (32),
                                                                           ``prdata`` (32)
Result stream                 North  met2,     35     1,153.91 to          ``res_valid``, ``res_ready``,
                                     1.84 um          1,216.47 um          ``res_last``, ``res_data`` (32)
Core clock and reset          North  met2,     2      2,334.73 to          ``rst_n``, ``clk``
                                     1.84 um          2,336.57 um
Scan and test                 West   met3,     18     764.66 to            ``scan_en``, ``test_mode``,
                                     2.72 um          810.90 um            ``scan_in`` (8), ``scan_out`` (8)
============================  =====  ========  =====  ===================  ==================================

The fail-stream and result-stream pins are centred on the spine, where the
input stage and the result unit sit. The APB group ends 9.2 um west of the
result stream. ``clk`` and ``rst_n`` are 20 um inside the east edge of the
core, where the clock spine of the ASIC passes. The scan and test pins are
centred on the channel between the SRAM rows. The supply pins are described
in section 6.

Clocks
======

The block has two clocks, which are asynchronous to each other in both
modes. Their periods are given in the table below. The block comes in two
speed grades, 83.3 MHz and 100 MHz, which differ only in the functional
period of ``clk``. Both grades are signed off on the same layout of each
revision, so every figure of these notes that comes from the layout
(clock arrivals, insertion delays, scan chains, views other than timing)
holds for both.

============  ===============================  ==================  ============
Port          Drives                           Functional          Shift
============  ===============================  ==================  ============
``clk``       All units but the register       12.0 ns (83.3 MHz)  40.0 ns
              file, scan chains 0 to 6         or 10.0 ns
                                               (100 MHz)
``pclk``      Register file and the pclk side  20.0 ns (50 MHz)    40.0 ns
              of the crossings, scan chain 7
============  ===============================  ==================  ============

Both clocks have a setup uncertainty of 0.36 ns and a hold uncertainty of
0.05 ns. The Specification caps the insertion delay of ``clk`` at 3.5 ns at
ss and its skew at 0.6 ns. ``pclk`` drives a small tree at the north end of the
spine.

The port budgets of section 4 count from the mean clock arrival at the port
registers of the block, at each corner. The chip must therefore balance its
clock tree to the mean arrivals given below. The clock of the fail-capture
neighbour and of the logic behind the result stream must reach their flops
at the mean arrival of ``clk``, and the clock of the APB master at the mean
arrival of ``pclk``. Any difference between the two arrivals counts against
the outside share of the port budgets.

The mean arrivals at the port registers were read by sign-off, with its
extraction and derates, on the routed layout of each revision. They are the
same in both modes and at both grades, in ns.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Clock
     - Revision
     - ss
     - tt
     - ff
     - Run
   * - ``clk``
     - Base
     - 3.159
     - 1.791
     - 1.214
     - ``release-3c23505``
   * - ``clk``
     - Drop
     - 3.180
     - 1.799
     - 1.218
     - ``release-3c23505``
   * - ``clk``
     - eco1
     - 3.070
     - 1.741
     - 1.178
     - ``release-3c23505``
   * - ``pclk``
     - Base
     - 1.004
     - 0.576
     - 0.394
     - ``release-3c23505``
   * - ``pclk``
     - Drop
     - 0.984
     - 0.557
     - 0.382
     - ``release-3c23505``
   * - ``pclk``
     - eco1
     - 0.990
     - 0.565
     - 0.390
     - ``release-3c23505``

The insertion delays over all registers were measured on the routed layout
of each revision by the insertion-delay check, with the extracted parasitics
and without derates, at ss (ss_100C_1v60), tt (tt_025C_1v80) and ff
(ff_n40C_1v95). The first table gives them in functional mode. Each entry is
the mean arrival at the registers, with the earliest and the latest register
in parentheses, in ns.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Clock
     - Revision
     - ss
     - tt
     - ff
     - Run
   * - ``clk``
     - Base
     - 2.981 (2.832 to 3.238)
     - 1.731 (1.642 to 1.892)
     - 1.226 (1.159 to 1.343)
     - ``record-b0e98c0``
   * - ``clk``
     - Drop
     - 3.007 (2.853 to 3.312)
     - 1.748 (1.642 to 1.961)
     - 1.234 (1.159 to 1.391)
     - ``record-b0e98c0``
   * - ``clk``
     - eco1
     - 2.889 (2.739 to 3.046)
     - 1.681 (1.579 to 1.781)
     - 1.188 (1.114 to 1.263)
     - ``release-3c23505``
   * - ``pclk``
     - Base
     - 0.957 (0.952 to 0.962)
     - 0.567 (0.564 to 0.572)
     - 0.402 (0.398 to 0.407)
     - ``record-b0e98c0``
   * - ``pclk``
     - Drop
     - 0.940 (0.933 to 0.949)
     - 0.550 (0.546 to 0.555)
     - 0.391 (0.387 to 0.394)
     - ``record-b0e98c0``
   * - ``pclk``
     - eco1
     - 0.951 (0.945 to 0.960)
     - 0.560 (0.556 to 0.564)
     - 0.400 (0.396 to 0.403)
     - ``release-3c23505``

In scan shift, ``test_mode`` holds the clock gates open. The second table
gives the insertion delays in shift mode, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Clock
     - Revision
     - ss
     - tt
     - ff
     - Run
   * - ``clk``
     - Base
     - 2.981 (2.832 to 3.238)
     - 1.731 (1.642 to 1.892)
     - 1.226 (1.159 to 1.343)
     - ``record-b0e98c0``
   * - ``clk``
     - Drop
     - 3.007 (2.853 to 3.312)
     - 1.748 (1.642 to 1.961)
     - 1.234 (1.159 to 1.391)
     - ``record-b0e98c0``
   * - ``clk``
     - eco1
     - 2.889 (2.739 to 3.046)
     - 1.681 (1.579 to 1.781)
     - 1.188 (1.114 to 1.263)
     - ``release-3c23505``
   * - ``pclk``
     - Base
     - 0.957 (0.952 to 0.962)
     - 0.567 (0.564 to 0.572)
     - 0.402 (0.398 to 0.407)
     - ``record-b0e98c0``
   * - ``pclk``
     - Drop
     - 0.940 (0.933 to 0.949)
     - 0.550 (0.546 to 0.555)
     - 0.391 (0.387 to 0.394)
     - ``record-b0e98c0``
   * - ``pclk``
     - eco1
     - 0.951 (0.945 to 0.960)
     - 0.560 (0.556 to 0.564)
     - 0.400 (0.396 to 0.403)
     - ``release-3c23505``

The clock tree is built for each revision separately. A chip balances to
the figures of the revision that it holds.

Port timing
===========

Each data input and output of the streams and of the APB is registered at
the port. The outside share of each path is given below, counted from the
mean clock arrival of section 3. The inside share is the period less the
outside share and the 0.36 ns setup uncertainty. The budgets are the same in
every revision and are described in the Specification, section 10. The
outside shares are the same in nanoseconds at both speed grades, so the
inside shares of the clk ports are 2.0 ns smaller at 100 MHz.

=============  =========================================  ======  ========  =======  ========
Interface      Ports                                      Mode    Period    Outside  Inside
=============  =========================================  ======  ========  =======  ========
Fail stream    ``fail_*``, in and out                     func    12.0 ns   4.8 ns   6.84 ns
Fail stream    ``fail_*``, at 100 MHz                     func    10.0 ns   4.8 ns   4.84 ns
Result stream  ``res_*``, in and out                      func    12.0 ns   6.0 ns   5.64 ns
Result stream  ``res_*``, at 100 MHz                      func    10.0 ns   6.0 ns   3.64 ns
APB            ``psel``, ``penable``, ``pwrite``,         func    20.0 ns   9.0 ns   10.64 ns
               ``paddr``, ``pwdata``, ``prdata``,
               ``pready``, ``pslverr``
Shift mode     All ports above, ``scan_in``,              shift   40.0 ns   10.0 ns  29.64 ns
               ``scan_out``
=============  =========================================  ======  ========  =======  ========

The minimum input and output delays are 0 in both modes, so the chip needs
no extra hold margin on these paths once the clocks are balanced. In shift
mode the ports of chains 0 to 6 and of the streams are timed against
``clk``, and the APB ports and chain 7 against ``pclk``.

The block is timed with the driver and load given below, for all ports and
in both modes. A chip that drives a port more weakly or loads it more heavily
is outside the budgets.

==========================  ===================================================
Item                        Assumed
==========================  ===================================================
Driver of each input        sky130_fd_sc_hd__buf_4, output X
Load of each input net      15 fF outside the block
Load of each output         15 fF
Maximum transition          1.0 ns at any pin inside the block
==========================  ===================================================

The driver applies to ``clk`` and ``pclk`` as well. The paths between the
two clocks are crossings inside the block and need nothing from the chip.

Resets
======

Each clock domain has a low-active reset, which is asserted asynchronously
and released through a two-flop synchronizer of that domain. The flops of the
domain leave reset at the third rising edge of its clock after the pin
rises. The resets, which are the same in every revision, are given in the
table below.

===========  ======  ==========================  =============================================
Port         Domain  Minimum low time            Behaviour after release
===========  ======  ==========================  =============================================
``rst_n``    clk     Eight periods of the        The core is idle. ``fail_ready`` stays 0
                     slower clock (160 ns at     until a region is started.
                     the nominal clocks), both
                     clocks running
``presetn``  pclk    Eight periods of the        The registers have their reset values.
                     slower clock (160 ns at     PREADY is 0 at the first three ``pclk``
                     the nominal clocks), both   edges, and a pending access completes at
                     clocks running              the fourth.
===========  ======  ==========================  =============================================

Each reset must be held low for at least eight periods of the slower of the
two clocks (160 ns at the nominal clocks), with both clocks running. The
minimum covers the two crossings between the domains, which must see the
reset of one side and close an open transfer before that side leaves reset
(Specification, section 2.3). Both clocks must therefore run while either
reset is low.

When both resets are asserted together, as at power-up, the block is idle
with its reset values once both are released. The order of release is free. A
START written while the core is still in reset is kept and the region starts
when the core leaves reset. Either reset may also be asserted alone during
operation, with the outcome given in the Interface document, section 6.

While ``test_mode`` is 1, both internal resets are held inactive.
``rst_n`` and ``presetn`` must be held high while shifting, because the two
flops of each reset synchronizer are scan cells that these pins clear.

Power
=====

Supply connection
-----------------

The supply nets are VDD and VSS at 1.80 V nominal (1.60 V at ss and 1.95 V
at ff). The grid of the block has met4 straps running north-south and met5
straps running east-west, with rails on met1. The SRAM supply pins
(``vccd1``, ``vssd1``) are connected to VDD and VSS inside the block.

The supply pins are the ends of the met5 straps at the east and west edges,
and the same straps end on both edges. Each edge has 60 VDD and 58 VSS strap
ends, 1.60 um wide. Most of them are the regular straps at a pitch of
27.20 um for each net. The others are four pairs of straps laid on the
supply strips of the SRAMs, one VDD and one VSS strap 3.4 um apart, at the
heights given below (strap centres).

================  ====================  ====================
SRAM ends         VDD                   VSS
================  ====================  ====================
South row, south  54.59 um              51.19 um
South row, north  726.43 um             729.83 um
North row, south  848.83 um             845.43 um
North row, north  1,520.67 um           1,524.07 um
================  ====================  ====================

The chip's ring or grid must meet all strap ends on both edges. The grid of
the block is fed only there, and the strap ends are the same in both
revisions.

Static IR drop
--------------

The block uses at most 3% of the supply for its static IR drop on each rail
(54 mV at 1.80 V), measured from the strap ends with each SRAM taken at
6 mW at 83.3 MHz and 7.2 mW at 100 MHz. The drop of the chip's grid up to
the strap ends adds to it and must be budgeted at chip level. The measured
figures are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - Revision
     - Grade
     - VDD
     - VSS
     - Run
   * - Base
     - 83.3 MHz
     - 0.53% (9.5 mV)
     - 0.54% (9.6 mV)
     - ``release-3c23505``
   * - Base
     - 100 MHz
     - 0.63% (11.4 mV)
     - 0.64% (11.5 mV)
     - ``release-3c23505``
   * - Drop
     - 83.3 MHz
     - 0.54% (9.7 mV)
     - 0.55% (9.8 mV)
     - ``release-3c23505``
   * - Drop
     - 100 MHz
     - 0.65% (11.6 mV)
     - 0.65% (11.8 mV)
     - ``release-3c23505``
   * - eco1
     - 83.3 MHz
     - 0.54% (9.7 mV)
     - 0.54% (9.7 mV)
     - ``release-3c23505``
   * - eco1
     - 100 MHz
     - 0.65% (11.7 mV)
     - 0.65% (11.7 mV)
     - ``release-3c23505``

Power and the SRAM view
-----------------------

The power of each revision at tt is given in the table below, with the share
of the eight SRAMs, from the sign-off power check with the activity of the
testbench's ``workload`` run at the grade's clk period.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 20 30

   * - Revision
     - Grade
     - Total (mW)
     - Eight SRAMs (mW)
     - Run
   * - Base
     - 83.3 MHz
     - 119.9
     - 85.0
     - ``release-3c23505``
   * - Base
     - 100 MHz
     - 143.5
     - 101.9
     - ``release-3c23505``
   * - Drop
     - 83.3 MHz
     - 125.2
     - 85.0
     - ``release-3c23505``
   * - Drop
     - 100 MHz
     - 149.9
     - 101.9
     - ``release-3c23505``
   * - eco1
     - 83.3 MHz
     - 124.5
     - 85.0
     - ``release-3c23505``
   * - eco1
     - 100 MHz
     - 149.0
     - 101.9
     - ``release-3c23505``
   * - b0
     - 83.3 MHz
     - 88.2
     - 48.7
     - ``release-3c23505``
   * - b0
     - 100 MHz
     - 105.4
     - 58.4
     - ``release-3c23505``
   * - c0
     - 83.3 MHz
     - 73.8
     - 48.7
     - ``release-3c23505``
   * - c0
     - 100 MHz
     - 88.2
     - 58.4
     - ``release-3c23505``

The SRAM has a typical Liberty view only (tt_025C_1v80), which is used at
all corners with a derate of 10% in place of the 5% of the standard cells.
The following figures rest on that view and are estimates:

* the power of the SRAMs, and with it the total power,
* the static IR drop, for which each SRAM is taken at 6 mW (7.2 mW at
  100 MHz),
* the timing of the paths into and out of the SRAMs, at all corners.

No port path passes through an SRAM. The port budgets and the insertion
delays of section 3 are therefore not estimates of this kind. The insertion
delays take the clock-pin load of the SRAMs from the same typical view.

Throughput and latency
======================

The block accepts one fail beat in each cycle, so a region of 128 blocks
takes 36,864 cycles at the fail stream (run ``workload`` of the testbench,
commit ``1b1f1b4``). This holds in every revision. The maps leave in plane
order, each once its plane has a final verdict and the map before it has been
accepted. The block reads the 51 slots of a REPAIRED plane twice, once to
count them and once to send them, and such a map takes at most 110 cycles
with ``res_ready`` held at 1, from the acceptance of the map before it once
the plane has its verdict. A plane that is searched first spends 53 cycles
loading its must-repair slots, and its verdict comes at least 53 cycles after
its solver takes it. A map of any other verdict is two words. With the
default of three solvers, plane 3 is searched only once the map of plane 0
has been accepted, so holding ``res_ready`` low also delays the verdict of
plane 3. Revision d0 has four, and plane 3 is searched beside the others. The next region can start only when all four maps have been
accepted.

In the drop, each front end delays its beats by one codeword span of four
beats. The verdicts and the first result word of a region therefore come 16
to 17 cycles later than in the base, counted from the last beat of the
region. The beat count and the cycle count at the fail stream do not change.

After ``presetn`` rises, an APB access is extended until the fourth rising
edge of ``pclk`` (Interface document, section 4.1). Later accesses have no
wait states.

Revisions
=========

The Revisions document gives each revision's targets and results at both
grades (section 3) and its changes (sections 5 to 7). The drop differs from
the base in one register, the ECC register, and in the handling of the fail
flags behind it. All other registers, fields, reset values and ports are the
same. The table below gives the ECC register in each revision.

==============  ==============================  ==============================
Item            Base                            Drop
==============  ==============================  ==============================
Offset          0x018                           0x018
Access          Reads 0, writes are ignored     RW
Reset value     0x00000000                      0x00000000 (``presetn``)
Fields          None                            [2:0] ALLOWANCE, 0 to 7
                                                (reset 0)
Use             None                            Copied at START with REGION,
                                                SPARES, RETIRES and NODE_LIMIT
==============  ==============================  ==============================

In both revisions, reads and writes of ECC complete without PSLVERR, and
unused bits read 0 and ignore writes. ALLOWANCE is the number of failing
groups in one codeword span that the memory controller's ECC corrects. The
fails of a span with at most that many failing groups are left out of the
repair, by the rule of the drop's Specification, section 12.1. With
ALLOWANCE at 0, the maps and the status of the drop equal those of the base.

The ID register reads 0x494A0100 in the base and the drop. Software that
must tell them apart can write a nonzero ALLOWANCE to ECC and read it back,
since the base returns 0.

Revision eco1
-------------

Eco1 is the drop with three changes, specified in its patched
Specification (section 12.4) and Interface document. No port, pin, memory,
clock or register is added, and every other register, field and map word
is the drop's. The table below gives the changes.

==============  ===============================  ===============================
Item            Drop                             Eco1
==============  ===============================  ===============================
ID              0x494A0100                       0x494A0101
STATUS[4]       0                                FAILED: 1 when DONE is 1 and
                                                 the last region's verdict of
                                                 some plane is not REPAIRED
Map header      Bit 26 is 0                      Bit 26 of a STREAM_ERROR map
                                                 carries ERR_KIND (0 rotation,
                                                 1 order); 0 in every other map
==============  ===============================  ===============================

Eco1 is synthesized from its RTL and laid out in full with the drop's
layout settings, in the base's outline with the base's pins and pin order
and 85 spare clusters, none of which it uses. Sign-off's frozen check holds
its outline, pins and pin order to the base's routed layout. The eco1
layout is made by ``make REV=eco1 route``.

Revision b0
-----------

b0 is a full mask set that holds eco1's function in the RTL and gates the
SRAM clocks, specified in its patched Specification (sections 12.6 to 12.9)
and Interface document. It is laid out again from synthesis in the base's
outline, with the base's pins and pin order and 85 spare clusters. No port,
pin, memory, clock or register is added, and every bench run gives eco1's
result stream and register reads cycle for cycle (``make b0-compare``). The
table below gives the differences from eco1.

=================  ===============================  ================================
Item               eco1                             b0
=================  ===============================  ================================
ID                 0x494A0101                       0x494A0200
SRAM clock pins    Free clk on all sixteen          A clock gate (sdlclkp_4) at each
                                                    of the twelve used pins, port 1
                                                    of each list SRAM tied low
Power at tt,       124.5 mW at 83.3 MHz,            88.2 mW at 83.3 MHz,
bench workload     149.0 mW at 100 MHz              105.4 mW at 100 MHz
Layout             With the drop's settings         With b0's settings, same
                                                    outline, pins and pin order
=================  ===============================  ================================

The count SRAM's gates open exactly in the cycles in which their port is
selected. The list SRAM's port 0 gate opens in every list write and in every
search cycle of the solver that owns the plane, a superset of its select.
Outside test mode, an SRAM's clock pin therefore pulses only in a few
percent of the cycles of a region (run ``record-1130418``). In test mode
the gates' test enable, ``test_mode``, holds them open, so the SRAM clocks
run in every cycle as in eco1, except port 1 of the list SRAMs. The power
figures are sign-off's on the bench workload (run ``release-3c23505``) and
rest on the SRAM's typical-only view, which charges a clock pulse the same
energy whether the port is selected or not, so they are estimates. The
chip's power budget can take them as the block's, with each SRAM at 6 mW
(7.2 mW at 100 MHz) included.

Revision c0
-----------

c0 is a full mask set that holds b0's function and gates the clock of its
register banks and of each front end's must-repair pass, specified in its
patched Specification (sections 12.10 to 12.14) and Interface document. It
is laid out again from synthesis in the base's outline, with the base's pins
and pin order and 85 spare clusters. No port, pin, memory or clock is added,
and every bench run gives b0's result stream and register reads cycle for
cycle on c0's RTL and on its synthesized and routed netlists (``make
c0-compare``). The table below gives the differences from b0.

=================  ===============================  ==================================
Item               b0                               c0
=================  ===============================  ==================================
ID                 0x494A0200                       0x494A0300
Clock gates of     Seven (front ends, solvers),     The same, and one for each front
the RTL            twelve SRAM port gates           end's must-repair pass
Register-bank      None                             304 made by synthesis on the load
gates                                               enables of banks of 8 to 16 bits,
                                                    with copies 412 on the layout
Power at tt,       88.2 mW at 83.3 MHz,             73.8 mW at 83.3 MHz,
bench workload     105.4 mW at 100 MHz              88.2 mW at 100 MHz
Logic cells        43,090                           39,864
=================  ===============================  ==================================

The gates and their enables are listed below.

====================  ======  ==============================  ==============
Gate                  Count   Enable                          Test enable
====================  ======  ==============================  ==============
Front end (lane)      4       region start, or a region       ``test_mode``
                              open until its job is taken
Must-repair pass      4       region clear, pass start, or    ``test_mode``
                              the pass's own request (an OR
                              of register outputs)
Solver                3       as b0                           ``test_mode``
SRAM port             12      as b0                           ``test_mode``
Register bank         304     the bank's load enable          ``scan_en``
====================  ======  ==============================  ==============

In shift every gate is open. In functional mode and in the test-mode region
outside shift a bank loads only when its enable is high and holds by its
gate, not by a multiplexer, and the must-repair pass takes its clock only
from the region clear or its start until it is done. The chip's scan and
test settings of the section below are the same for c0. The power figures
are estimates for the same reason as b0's, and the chip's power budget can
take them as the block's.

A later metal-only change of c0 or c1 takes its cells from the spare
clusters. It must keep a register that it adds to the must-repair pass on
the lane gate's clock, unless the pass gate's enable covers every cycle in
which the new register loads. A register added to a gated bank takes that
bank's gated clock, since the spare clusters hold no clock gate.

Revision c1
-----------

c1 is c0 with an ECC use flag in each front end and its plane's flag in
bit 27 of each map header, specified in its patched Specification (section
12.15) and Interface document. It is a separate mask set, synthesized
from its RTL and laid out in full with c0's layout settings, in the base's
outline with the base's pins and pin order and 85 spare clusters, none of
which it uses. Sign-off's frozen check holds its outline, pins and pin
order to the base's routed layout. No port, pin, memory or clock is added,
and every bench run gives c0's result stream and register reads cycle for
cycle on c1's RTL and on its synthesized and routed netlists, the ID and
header bit 27 aside (``make c1-compare``). The table below gives the
differences from c0.

=================  ===============================  ==================================
Item               c0                               c1
=================  ===============================  ==================================
ID                 0x494A0300                       0x494A0301
Map header         Bit 27 is 0                      Bit 27: the plane's ECC use flag,
                                                    set when a span of 1 to ALLOWANCE
                                                    failing groups was dropped in the
                                                    region; 0 in a STREAM_ERROR map
Registers          c0's                             c0's and four flags, one in each
                                                    front end
Scan chains        as the drop                      four cells more than c0's (11,834
                                                    in all)
Power at tt,       73.8 mW at 83.3 MHz,             73.0 mW at 83.3 MHz,
bench workload     88.2 mW at 100 MHz               87.3 mW at 100 MHz
Layout             From synthesis                   From synthesis, with c0's settings
=================  ===============================  ==================================

Each flag is a register of its front end's span filter, on the front end's
gated clock and the core reset. It loads only at the region's start and at
the span decisions, when the lane gate is open. The power figures are
estimates for the same reason as b0's.

Revision d0
-----------

d0 is c1's function with one solver for each plane, specified in its
patched Specification (section 12.16) and Interface document, and laid out
from synthesis in an outline of its own. No port, memory or clock is added,
and every bench run gives c1's result words and register reads in every
completed region on d0's RTL and on its synthesized and routed netlists, ID
aside (``make d0-compare``). d0 is built with ``make REV=d0`` and its views
with ``make REV=d0 views``. The table below gives the differences from c1
(run ``release-3c23505``, and for c1 at 100 MHz run ``c1-record2``).

=================  ===============================  ==================================
Item               c1                               d0
=================  ===============================  ==================================
ID                 0x494A0301                       0x494A0400
Solvers            Three; plane 3 waits for plane   Four, one for each plane
                   0's search and map
solve_load, end    30,597 cycles after the last     16,157 cycles after the last beat
of region          beat
Power at tt,       73.0 mW at 83.3 MHz,             73.4 mW at 83.3 MHz,
bench workload     87.3 mW at 100 MHz               87.8 mW at 100 MHz
Logic cells,       39,587, 11,834                   47,576, 13,720
registers
Scan chains        11,834 cells                     13,720 cells, 1,902 or 1,903 on
                                                    chains 0 to 6, 401 on chain 7
=================  ===============================  ==================================

The power figures are estimates for the same reason as b0's, and hold
against c0's goals of 76.0 mW at 83.3 MHz and 91.0 mW at 100 MHz.

Outline
~~~~~~~

d0's die keeps the 3:2 shape and the floorplan of the other revisions,
grown in the trial until both halves of the spine stayed under 59% after
placement (59.1% and 57.8% on the present layout, against the floorplan
check's 60%). The SRAMs, channels and fences are placed against the new
core with the same widths at the edges, and the spine takes the extra
width. The outline is given in the table below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             2,431.68 x 1,621.12 um (3,942,045 um²),
                                596 rows of 2.72 um
Core                            (13.80, 16.32) to (2,417.76, 1,607.52) um,
                                2,403.96 x 1,591.20 um
SRAM footprints                 2,276,308 um² in eight SRAMs
Placed standard cells           77,776, taps and spares included
Utilization without spares      44.47% at placement
==============================  ==============================================

Pins
~~~~

The pins keep c0's groups, edges, layers, pitches and order (section 2).
Their positions follow the wider die. The groups on the north and south
edges stay centred on the spine, ``clk`` and ``rst_n`` stay 20 um inside
the east edge of the core, and the scan group stays centred on the channel
between the SRAM rows. The table below gives the centres of the first and
last pin of each group in d0, measured as in section 2 (run
``release-3c23505``).

============================  =====  =====  =======================  =======================
Group                         Edge   Pins   c1, first to last pin    d0, first to last pin
============================  =====  =====  =======================  =======================
Fail stream                   South  53     1,137.35 to 1,233.03 um  1,168.17 to 1,263.85 um
APB with its clock and reset  North  83     991.99 to 1,142.87 um    1,022.81 to 1,173.69 um
Result stream                 North  35     1,153.91 to 1,216.47 um  1,184.73 to 1,247.29 um
Core clock and reset          North  2      2,334.73 to 2,336.57 um  2,395.91 to 2,397.75 um
Scan and test                 West   18     764.66 to 810.90 um      785.06 to 831.30 um
============================  =====  =====  =======================  =======================

Clocks
~~~~~~

``clk`` enters on the north edge at 2,397.75 um, next to ``rst_n``, and
``pclk`` is the first pin of the APB group at 1,022.81 um. The table below
gives the mean arrival at the port registers, read by sign-off (run
``release-3c23505``), to which the fail-capture neighbour and the logic behind
the result stream balance their clock, and the insertion delay over all
registers from the clock check, mean with the earliest and the latest
register, in ns. The figures are the same in both modes and at both grades.

========  ======  ===========================  ========================
Clock     Corner  Mean arrival at port         Insertion, mean (earliest
                  registers (sign-off)         to latest), check
========  ======  ===========================  ========================
``clk``   ss      3.327                        3.126 (2.906 to 3.359)
``clk``   tt      1.873                        1.807 (1.676 to 1.946)
``clk``   ff      1.269                        1.274 (1.161 to 1.375)
``pclk``  ss      1.235                        1.169 (1.034 to 1.545)
``pclk``  tt      0.696                        0.684 (0.607 to 0.890)
``pclk``  ff      0.462                        0.472 (0.420 to 0.610)
========  ======  ===========================  ========================

The tree of ``clk`` has 13,331 sinks (12 of them SRAM clock pins) and a
skew of 0.453 ns at ss, 0.270 ns at tt and 0.214 ns at ff (check), and
0.514 ns as sign-off reads it. The latest arrival meets the 3.5 ns cap by
0.141 ns.

Supply
~~~~~~

The supply pins are the ends of the met5 straps at d0's own west and east
edges, at x = 0.80 and 2,430.88 um (strap centres). Each edge has 59 VDD
and 62 VSS strap ends, against 60 and 58 in the other revisions (section
6.1), at the same width and pitch and with the pairs on the SRAM supply
strips at heights that follow d0's rows. The chip's ring or grid must meet
all of them, and sign-off feeds d0's grid at exactly these points. The
static IR drop from these ends is 0.317% at 83.3 MHz and 0.379% at
100 MHz on the worse rail (run ``release-3c23505``).

Maps and throughput
~~~~~~~~~~~~~~~~~~~

Maps leave in plane order in d0 as in every revision, and the words of each
map are c1's. What differs is when map 3 leaves. With c1's three solvers,
plane 3 is searched only after plane 0's search has ended and plane 0's
map has been accepted, so on a die where planes 0 and 3 both need long
searches the last map leaves about two searches after the last beat. In d0
the four searches run side by side, and the last map leaves about one
search after the last beat. In the ``solve_load`` case (128 blocks on four
planes, searches of 13,763 to 15,617 cycles on every plane), the last word
of the last map was accepted 53,021 cycles after the first beat in d0,
against 67,461 in c1. The region itself takes 36,864 cycles in both. A
tester that waits for the last map therefore starts the next die about one
search sooner. The specification bounds the figure at 55,222 cycles in
d0's limits.

Routed DEF edit of the base, the drop and eco1
----------------------------------------------

The route stage of the base, the drop and eco1 edits the router's output
once. The kit's LEF of some scan flops leaves out one of the mcon under the
li1 of a set or reset pin, and where the router drops its own mcon there,
the two merge into a cut longer than 0.17 um (ct.1_b). The stage
(``scripts/mcon_merge.py``) takes the cut of each such router via out of the
final DEF, keeps the via's met1 over the pin's met1, and writes the database
and the GDS from the DEF so edited. In the base and the drop it finds none
and changes nothing. In eco1 it takes out one cut, on the SET_B pin of the
sdfstp_2 of ``u_regs.spare_budget[17]`` in the register file (run
``release-3c23505``). Revisions b0, c0, c1 and d0 have
no such edit: their router reaches those pins on met1 alone, and their
route stage stops if it finds a merged cut.

Scan and test
=============

The block has full scan in eight chains, inserted after the floorplan. Chain
*i* runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the
flops of the clk domain and chain 7 those of the pclk domain, so no chain
crosses a clock domain. Each chain shifts on the clock of its domain, at a
period of at least 40.0 ns (25 MHz). The SRAMs are not on the chains.

The block has two modes, each with a set of constraints. The settings of the
test pins in each mode are given in the table below.

==================  ======================  ======================
Pin                 Functional (``func``)   Shift (``shift``)
==================  ======================  ======================
``scan_en``         0                       1
``test_mode``       0                       1
``scan_in[7:0]``    0                       Scan data
``rst_n``           Core reset              High
``presetn``         APB reset               High
==================  ======================  ======================

``scan_en`` and ``test_mode`` are timed as constants in each mode. They must
be set before the first clock edge of a mode and held for the whole of it.
``test_mode`` holds both internal resets inactive and opens the clock gates.
The flops of the two reset synchronizers are scan cells, on a ``clk`` chain
and on chain 7, and a reset pin held low clears them. ``rst_n`` and
``presetn`` are therefore held high in shift. The constraints of the block
cover these two modes only.

The chains of the clk domain are cut to nearly equal lengths, and chain 7
holds all scan flops of the pclk domain. The lengths of each revision are
given below, as traced on its layout by the floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20

   * - Chain
     - Clock
     - Base
     - Drop
     - Runs
   * - 0
     - ``clk``
     - 1,513
     - 1,633
     - ``release-3c23505``
   * - 1
     - ``clk``
     - 1,512
     - 1,633
     - ``release-3c23505``
   * - 2
     - ``clk``
     - 1,512
     - 1,633
     - ``release-3c23505``
   * - 3
     - ``clk``
     - 1,513
     - 1,632
     - ``release-3c23505``
   * - 4
     - ``clk``
     - 1,512
     - 1,633
     - ``release-3c23505``
   * - 5
     - ``clk``
     - 1,512
     - 1,633
     - ``release-3c23505``
   * - 6
     - ``clk``
     - 1,512
     - 1,632
     - ``release-3c23505``
   * - 7
     - ``pclk``
     - 394
     - 401
     - ``release-3c23505``
   * - All
     -
     - 10,980
     - 11,830
     - ``release-3c23505``

The drop has more flops than the base, in its four delay lines and in the
ECC register with its crossing, and its chains are longer. eco1 adds no
flop, and eco1, b0 and c0 have chains of the drop's lengths. c1's four
flags are scan cells on the clk chains like the other flops, 11,834 in
all. Every spare flop is a plain flop on no chain. The test program must
use the lengths of the revision that the chip holds. The chain order
follows the placement and differs between revisions and between layouts of
one revision. The netlist handed over with each revision gives its order.

Chip requirements
=================

Connections
-----------

The chip must provide the following for either revision:

* ``clk`` at the northeast corner with a period of at least 12.0 ns for
  the 83.3 MHz grade or 10.0 ns for the 100 MHz grade, and ``pclk`` at the
  north edge with at least 20.0 ns, asynchronous to each other,
* a clock tree balanced to the mean arrivals of section 3, for the
  fail-capture neighbour, the logic behind the result stream and the APB
  master,
* drivers and loads within those of section 4,
* both resets held low for at least eight periods of the slower of the two
  clocks (160 ns at the nominal clocks), with both clocks running,
* ``rst_n`` and ``presetn`` held high while shifting,
* ``scan_en``, ``test_mode`` and ``scan_in`` at 0 in functional operation,
* supply on all met5 strap ends of both the east and the west edge,
* an APB master that accepts PREADY and PSLVERR, including the wait states
  after ``presetn`` is released.

Restrictions
------------

The chip must not do any of the following:

* route over the block on met1 to met4, which carry its signals, or on
  met5, which carries its straps across the whole outline (the abstract
  obstructs these layers over the outline),
* place cells, fill or taps inside the outline,
* connect VDD or VSS anywhere but at the strap ends, or feed one edge only,
* set ``scan_en`` and ``test_mode`` to any combination other than those of
  section 9, or change them within a mode,
* hold ``test_mode`` at 1 in functional operation, which would keep the
  block out of reset and its clock gates open,
* use ``scan_out`` as a static signal, since in functional operation each
  bit follows the last flop of its chain,
* shift faster than 25 MHz, or shift chain 7 on ``clk`` or chains 0 to 6 on
  ``pclk``,
* stop either clock while a reset is low,
* tell the revisions apart by the ID register.

Hand-off views
==============

Each revision is handed over with the views listed below for each speed
grade, written from the routed layout of its signed-off run by ``make
views`` at 83.3 MHz and ``make views GRADE=fast`` at 100 MHz (with
``REV=drop``, ``REV=eco1``, ``REV=b0``, ``REV=c0``, ``REV=c1`` or
``REV=d0`` for the other revisions), and read back in a parent design by
``make check-views`` (with the same settings). The GDS, LEF, netlists and SPEF
are the same layout's at both grades; the Liberty models, the SDC of the
functional mode and the timing reports follow the grade's ``clk`` period.
The shift mode is the same at both grades. Figures that rest on the
typical-only Liberty view of the SRAMs are estimates (section 6.3).

==================  ==============================================================
View                Content
==================  ==============================================================
GDS                 Layout of the block with metal fill, SRAMs included
LEF                 Abstract with pins, obstructions and supply pins
Liberty             Timing model of each mode (functional and shift) at ss
                    (ss_100C_1v60), tt (tt_025C_1v80) and ff (ff_n40C_1v95)
Netlist             Final netlist with scan, with and without supply connections
SPEF                Parasitics of the final layout at maximum, nominal and
                    minimum RC, one file for each corner
SDC                 Constraints of the functional and the shift modes
Timing reports      Setup and hold at ss and ff in each mode, the worst paths
                    of each clock and each port group, with a summary line
                    for each
==================  ==============================================================

The port arcs of the timing models count from the mean clock arrival at the
registers, as the port budgets do. The insertion delays of section 3 are
therefore not in the arcs, and the chip's timing must add them at the clock
pins. The models are written from the constraints without their driving
cells, and the SDC gives the driver and load of section 4. Each corner's
model is written in a session of its own, so the fast model carries the
fast clock-to-output.

The summary lines of the timing reports give the worst slack of each group,
in ns, in the tables below: setup at ss in functional mode at each grade,
then hold at ff in functional mode and setup at ss in shift mode, which are
the same at both grades. A group that has no constrained path in a mode
reads "none". The first two tables are those of the views written from the
earlier layouts of the base, the drop and eco1 (run ``record-07cbcba``, in
the same build folders) and of b0 (run ``record-d3e853f``), which are no
longer delivered. The views of their present layouts have not been written
yet.

===========  =============  =============  =============  =============  =============  =============
Group        Base, 83.3     Base, 100      Drop, 83.3     Drop, 100      eco1, 83.3     eco1, 100
===========  =============  =============  =============  =============  =============  =============
clk          1.463          0.355          2.384          0.418          2.227          0.227
pclk         3.743          3.743          3.616          3.616          2.598          2.598
fail_in      3.965          1.965          4.413          2.413          4.413          2.413
result_out   3.569          1.569          3.057          1.057          3.050          1.050
apb_in       3.743          3.743          3.616          3.616          2.598          2.598
apb_out      8.467          8.467          8.158          8.158          8.157          8.157
scan_in      none           none           none           none           none           none
scan_out     2.435          2.435          2.554          2.554          2.553          2.553
===========  =============  =============  =============  =============  =============  =============

===========  =============  =============  =============  =============  =============  =============
Group        Base hold ff   Drop hold ff   eco1 hold ff   Base shift ss  Drop shift ss  eco1 shift ss
===========  =============  =============  =============  =============  =============  =============
clk          0.125          0.103          0.103          15.463         16.384         16.384
pclk         0.189          0.189          0.189          22.743         22.616         21.598
fail_in      0.136          0.103          0.103          26.765         27.213         27.213
result_out   0.221          0.215          0.217          27.569         27.057         27.050
apb_in       0.204          0.206          0.206          22.743         22.616         21.598
apb_out      0.279          0.265          0.265          27.467         27.158         27.157
scan_in      none           none           none           25.549         25.984         25.984
scan_out     none           none           none           25.059         25.374         25.374
===========  =============  =============  =============  =============  =============  =============

b0's views of its earlier layout were written in the project's build
folder from a layout whose routed DEF equals that of run
``record-d3e853f``, in the same way:

===========  =============  =============  =============  =============
Group        b0, 83.3       b0, 100        b0 hold ff     b0 shift ss
===========  =============  =============  =============  =============
clk          1.767          0.255          0.107          15.767
pclk         3.109          3.109          0.183          22.109
fail_in      4.131          2.131          0.107          26.931
result_out   3.292          1.292          0.279          27.292
apb_in       3.109          3.109          0.223          22.109
apb_out      7.828          7.828          0.254          26.828
scan_in      none           none           none           25.720
scan_out     2.144          2.144          none           24.601
===========  =============  =============  =============  =============

c0's views were written in the build folder of run ``release-3c23505``
from its layout, in the same way:

===========  =============  =============  =============  =============
Group        c0, 83.3       c0, 100        c0 hold ff     c0 shift ss
===========  =============  =============  =============  =============
clk          1.670          0.160          0.130          15.670
pclk         3.242          3.242          0.135          22.242
fail_in      3.707          1.707          0.195          26.507
result_out   3.554          1.554          0.225          27.554
apb_in       3.242          3.242          0.135          22.242
apb_out      7.948          7.948          0.457          26.948
scan_in      none           none           none           25.941
scan_out     1.892          1.892          none           24.987
===========  =============  =============  =============  =============

c1's views were written in the build folder of run ``release-3c23505``
from its layout, in the same way. In these reports the fail inputs and the
clk group read -0.012 ns of hold at ff, where sign-off reads +0.078 ns with
its own extraction (Revisions document, section 8):

===========  =============  =============  =============  =============
Group        c1, 83.3       c1, 100        c1 hold ff     c1 shift ss
===========  =============  =============  =============  =============
clk          2.781          0.781          -0.012         16.844
pclk         3.325          3.325          0.139          22.325
fail_in      4.527          2.527          -0.012         27.327
result_out   2.781          0.781          0.486          26.781
apb_in       3.325          3.325          0.139          22.325
apb_out      8.132          8.132          0.231          27.132
scan_in      none           none           none           25.274
scan_out     2.814          2.814          none           25.714
===========  =============  =============  =============  =============

d0's views were written in the build folder of run ``release-3c23505``
from its layout, in the same way:

===========  =============  =============  =============  =============
Group        d0, 83.3       d0, 100        d0 hold ff     d0 shift ss
===========  =============  =============  =============  =============
clk          1.176          0.176          0.076          15.176
pclk         4.577          4.577          0.148          23.577
fail_in      3.873          1.873          0.076          26.673
result_out   3.194          1.194          0.318          27.194
apb_in       4.577          4.577          0.148          23.577
apb_out      7.863          7.863          0.446          26.863
scan_in      none           none           none           26.194
scan_out     2.725          2.725          none           25.765
===========  =============  =============  =============  =============

The reports time the routed netlist with the SPEF of the views, which the
timing models also take; sign-off's own figures (its extraction) are those
of the Revisions document, section 3, and the Specification, section 11.
