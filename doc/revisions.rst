=============================================
Ijolite-RA Repair Analyzer: Revisions
=============================================

.. sectnum::

Revisions
=========

The repair analyzer is delivered in six revisions in one outline and with
the same pins: the base; the final RTL drop, which adds ECC-aware tolerance
within each codeword span; eco1, which adds to the drop a flag for failed
planes and the error kind of a stream error; b0, which holds eco1's
function in the RTL and gates the clock of each SRAM port that is used, and
takes 88.2 mW at 83.3 MHz against eco1's 124.5 mW; c0, which holds b0's
function, gates the clock of its register banks by synthesis and of each
must-repair pass in the RTL, and takes 73.8 mW at 83.3 MHz against its goal
of 76.0 mW; and c1, which adds an ECC use flag to each front end of c0 and
carries it in bit 27 of each map header. Each of the six is a separate mask
set, laid out in full from its RTL. c0 is the mask set that ships, and c1
serves the chips that need the flag. Every one of them holds 85 clusters of
spare cells for a later change in metal, and none uses a spare cell.
Revision d0, a derivative with one solver for each plane in an outline of
its own, ends the last map of a region about one search after its last
beat, where the others take about two, and is released from release 1.7.

The revisions are listed in the table below with the ID that each reads
and the release that first held it (run record "Release History").

==========  ============  ============================================  ========
Revision    ID            Layout                                        Release
==========  ============  ============================================  ========
Base        0x494A0100    Frozen base RTL, own layout                   1.0
Drop        0x494A0100    Patch series ``eco/drop``, own layout         1.0
eco1        0x494A0101    From synthesis, with the drop's settings      1.2
b0          0x494A0200    From synthesis, with b0's settings            1.3
c0          0x494A0300    From synthesis, with c0's settings            1.4
c1          0x494A0301    From synthesis, with c0's settings            1.6
d0          0x494A0400    Own outline, from synthesis                   1.7
==========  ============  ============================================  ========

The base RTL in rtl/ is frozen from commit ``8d6371b`` on, together with
the outline of 2,370.48 x 1,580.32 um derived from the drop's placed area
(run record "Outline from the placed base", section on the base freeze),
which the specification's limits hold as a goal on the die area. A later
change to the base RTL needs a reason from a report, a review or a failing
test, named in its commit. The drop revision is the patch series in
``eco/drop``, built with ``make REV=drop`` in the same outline and with the
same pins. Both revisions share one floorplan. Revision eco1 is the patch
series in ``eco/eco1``, applied after the drop's, and is laid out with the
drop's layout settings (``LAYOUT_REV``) in the same outline and with the
same pins. Revision b0 is the patch series in ``eco/b0``, applied after
eco1's, and is laid out in the same outline and with the same pins. Its
settings (the SRAM gates' places, its run-time cell LEF, its merged-mcon
check and the slew buffers after the repair on the detailed routes) hold
for b0 and the revisions after it, and its density of 0.50 at global
placement holds for b0, c0 and c1, while d0 keeps the block's 0.55.
Revision c0 is the patch series in ``eco/c0``, applied after b0's, laid
out with b0's settings and its register gates. c0 adds the bank weights
and the tree's start and options.
Revision c1 is the patch series in ``eco/c1``, applied after c0's, and is
laid out with c0's settings. In every revision the repair on the detailed
routes keeps 0.15 ns of setup slack and a 30% slew margin.

Layouts
=======

The routed layouts and two placements of run ``release-3c23505`` are
shown below: the routed base (large), the routed drop and the drop's
placement with a ring at each spare cluster (small), then the routed b0
and b0's placement with a ring at each SRAM clock gate beside its macro's
clock pin, then the routed c0.

.. image:: images/routed_base.png
   :width: 600
   :alt: Routed base: two groups of four SRAMs at the west and east edges,
         the front ends in the channels between the SRAM columns, the
         solvers in the spine

.. image:: images/routed_drop.png
   :width: 300
   :alt: Routed drop in the same outline

.. image:: images/spares_drop.png
   :width: 300
   :alt: Placed drop with a ring at each of the 85 spare clusters

.. image:: images/routed_b0.png
   :width: 300
   :alt: Routed b0 in the same outline

.. image:: images/sram_gates_b0.png
   :width: 300
   :alt: Placed b0 with a ring at each of the twelve SRAM clock gates

.. image:: images/routed_c0.png
   :width: 300
   :alt: Routed c0 in the same outline

Targets and results
===================

The table below gives each target of the specification against the
measurements of each revision at each speed grade. The grades sign off the
same layout of a revision, built against 10.0 ns, so the layout's figures
(cells, utilization, clock tree, DRC, LVS) are the same in both of its
columns. Every layout but b0's is the one that the flow of commit
``3c23505`` builds, and b0's is the one of commit ``1130418`` (routed DEF
``0a48a6ab``), placed at a density of 0.50 and with the slew buffers. The
figures of eco1, b0 and c0 and the sign-off figures of the base and the
drop come from release run ``release-3c23505`` (sign-off with
``--release`` on the layouts of a clean clone), with the release bars. The
own checks of the base and the drop come from run ``record-b0e98c0``
(``make REV=<rev> signoff-revision SIGNOFF_ARGS=--record`` from a clone of
commit ``b0e98c0``), whose routed DEFs the release run rebuilt byte for
byte. The sign-off figures are the command's own (its extraction and
derates). Those marked "check" come from the project's clock
check (``make check-clock``, nominal delays, the flow's parasitics). runs/
records each run, and runs/runs.csv lists them.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 8 8 8 8 8 8 8 8 8

   * - Target
     - Specification
     - Base, 83.3 MHz
     - Base, 100 MHz
     - Drop, 83.3 MHz
     - Drop, 100 MHz
     - eco1, 83.3 MHz
     - eco1, 100 MHz
     - b0, 83.3 MHz
     - b0, 100 MHz
     - c0, 83.3 MHz
     - c0, 100 MHz
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
     - PASS, 30 checks passed
   * - Core clock at ss, 1.60 V, 100 C
     - 12.0 ns; 10.0 ns at 100 MHz
     - setup +1.409 ns
     - setup +0.229 ns
     - setup +2.261 ns
     - setup +0.278 ns
     - setup +1.404 ns
     - setup +0.203 ns
     - setup +1.787 ns
     - setup +0.751 ns
     - setup +1.637 ns
     - setup +0.213 ns
   * - Setup at ff
     - same periods
     - +4.021 ns
     - +2.688 ns
     - +4.435 ns
     - +2.592 ns
     - +3.906 ns
     - +2.552 ns
     - +4.357 ns
     - +2.800 ns
     - +3.920 ns
     - +2.797 ns
   * - Hold, ss and ff
     - 0.05 ns uncertainty
     - +0.563 ns (ss), +0.133 ns (ff)
     - +0.563 ns (ss), +0.133 ns (ff)
     - +0.577 ns (ss), +0.142 ns (ff)
     - +0.577 ns (ss), +0.142 ns (ff)
     - +0.543 ns (ss), +0.137 ns (ff)
     - +0.543 ns (ss), +0.137 ns (ff)
     - +0.391 ns (ss), +0.140 ns (ff)
     - +0.391 ns (ss), +0.140 ns (ff)
     - +0.465 ns (ss), +0.129 ns (ff)
     - +0.465 ns (ss), +0.129 ns (ff)
   * - APB clock
     - 20.0 ns
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - met
     - met
   * - Scan shift
     - 40.0 ns
     - setup +15.409 ns, hold +0.133 ns
     - setup +15.409 ns, hold +0.133 ns
     - setup +16.716 ns, hold +0.142 ns
     - setup +16.716 ns, hold +0.142 ns
     - setup +15.404 ns, hold +0.137 ns
     - setup +15.404 ns, hold +0.137 ns
     - setup +16.298 ns, hold +0.140 ns
     - setup +16.298 ns, hold +0.140 ns
     - setup +15.637 ns, hold +0.129 ns
     - setup +15.637 ns, hold +0.129 ns
   * - Port budgets (fail, res, APB)
     - 4.8, 6.0, 9.0 ns outside
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
     - met at every corner
   * - Slew, capacitance, fanout
     - Liberty and 1.0 ns SDC
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
     - no pin over
   * - Region of 128 blocks, 4 planes
     - at most 37,000 cycles
     - 36,864 cycles (442 us)
     - 36,864 cycles (369 us)
     - 36,864 cycles (442 us)
     - 36,864 cycles (369 us)
     - 36,864 cycles (442 us)
     - 36,864 cycles (369 us)
     - 36,864 cycles (442 us)
     - 36,864 cycles (369 us)
     - 36,864 cycles (442 us)
     - 36,864 cycles (369 us)
   * - Static IR drop, VDD / VSS
     - at most 3% per rail; SRAMs at 6 mW, 7.2 mW at 100 MHz
     - 0.53% / 0.54% (9.5 / 9.6 mV)
     - 0.63% / 0.64% (11.4 / 11.5 mV)
     - 0.54% / 0.55% (9.7 / 9.8 mV)
     - 0.65% / 0.65% (11.6 / 11.8 mV)
     - 0.54% / 0.54% (9.7 / 9.7 mV)
     - 0.65% / 0.65% (11.7 / 11.7 mV)
     - 0.34% / 0.35% (6.2 / 6.4 mV)
     - 0.41% / 0.42% (7.4 / 7.6 mV)
     - 0.32% / 0.31% (5.7 / 5.7 mV)
     - 0.38% / 0.38% (6.8 / 6.8 mV)
   * - Power at tt, bench workload (estimate)
     - none stated
     - 119.9 mW (SRAMs 85.0)
     - 143.5 mW (SRAMs 101.9)
     - 125.2 mW (SRAMs 85.0)
     - 149.9 mW (SRAMs 101.9)
     - 124.5 mW (SRAMs 85.0)
     - 149.0 mW (SRAMs 101.9)
     - 88.2 mW (SRAMs 48.7)
     - 105.4 mW (SRAMs 58.4)
     - 73.8 mW (SRAMs 48.7)
     - 88.2 mW (SRAMs 58.4)
   * - Power goal of b0 at tt, bench workload
     - at most 100.0 mW at 83.3 MHz, 120.0 mW at 100 MHz
     - none
     - none
     - none
     - none
     - none
     - none
     - 88.2 mW, met
     - 105.4 mW, met
     - none
     - none
   * - Power goal of c0 at tt, bench workload
     - at most 76.0 mW at 83.3 MHz, 91.0 mW at 100 MHz
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - 73.8 mW, met
     - 88.2 mW, met
   * - Clock insertion delay at ss
     - at most 3.5 ns
     - 3.238 ns max (check)
     - same layout
     - 3.312 ns max (check)
     - same layout
     - 3.046 ns max (check)
     - same layout
     - 3.171 ns max (check)
     - same layout
     - 3.465 ns max (check)
     - same layout
   * - Clock skew
     - at most 0.6 ns
     - 0.406 ns (check), 0.396 ns (sign-off)
     - same layout
     - 0.459 ns (check), 0.521 ns (sign-off)
     - same layout
     - 0.307 ns (check), 0.361 ns (sign-off)
     - same layout
     - 0.244 ns (check), 0.311 ns (sign-off)
     - same layout
     - 0.392 ns (check), 0.514 ns (sign-off)
     - same layout
   * - Router DRC, KLayout DRC, LVS, antennas
     - clean
     - 0, clean with density, clean, none
     - same layout
     - 0, clean with density, clean, none
     - same layout
     - 0, clean with density, clean, none
     - same layout
     - 0, clean with density, clean, none
     - same layout
     - 0, clean with density, clean, none
     - same layout
   * - Planned size
     - about 37,000 cells
     - 40,886 logic cells
     - same layout
     - 43,132 logic cells
     - same layout
     - 43,127 logic cells
     - same layout
     - 43,090 logic cells
     - same layout
     - 39,864 logic cells
     - same layout
   * - Placed cells, taps and spares included
     - none stated
     - 67,759
     - same layout
     - 70,285
     - same layout
     - 69,854
     - same layout
     - 70,538
     - same layout
     - 66,123
     - same layout
   * - Utilization at placement, without spares
     - the drop starts at 46%
     - 42.57% (43.41% with)
     - same layout
     - 45.05% (45.90% with): see below
     - same layout
     - 44.88% (45.73% with)
     - same layout
     - 45.16% (46.00% with): see below
     - same layout
     - 43.26% (44.11% with)
     - same layout
   * - Spare cells
     - no logic cell over 150 um from a cluster
     - 85 clusters, 137.0 um
     - same layout
     - 85 clusters, 138.2 um
     - same layout
     - 85 clusters, 136.8 um
     - same layout
     - 85 clusters, 135.4 um
     - same layout
     - 85 clusters, 137.4 um
     - same layout
   * - Outline
     - 3:2, fixed at base freeze
     - 2,370.48 x 1,580.32 um
     - same layout
     - same outline (frozen check)
     - same layout
     - same outline (frozen check)
     - same layout
     - same outline (frozen check)
     - same layout
     - same outline (frozen check)
     - same layout
   * - Pins
     - by side, as specified
     - pass (floorplan check)
     - same layout
     - same pins and order (frozen)
     - same layout
     - same pins and order (frozen)
     - same layout
     - same pins and order (frozen)
     - same layout
     - same pins and order (frozen)
     - same layout
   * - Spine density
     - at most 60%
     - 54.3% (floorplan check)
     - same layout
     - 54.3% (floorplan check)
     - same layout
     - 54.1% (floorplan check)
     - same layout
     - 54.4% (floorplan check)
     - same layout
     - 53.9% (floorplan check)
     - same layout
   * - Scan chains
     - eight, flush
     - 8 of 8 flush (routed netlist)
     - same layout
     - 8 of 8 flush (routed netlist)
     - same layout
     - 8 of 8 flush (routed netlist)
     - same layout
     - 8 of 8 flush (routed netlist)
     - same layout
     - 8 of 8 flush (routed netlist)
     - same layout

Spare cells and utilization
===========================

Each laid-out revision holds 85 clusters of 17 spare cells (nand2, nor2 and
inv by two; and2, or2, a21oi, o21ai, xor2, mux2, buf_4, diode_2 and a
dfrtp_2 by one; two ties), 1,445 cells and 11,486 um2, in the spine, the
column and row channels, the margins and the edge channels, fixed before
global placement. The clusters are kept for a later change made in the
metal and via layers alone, and no revision uses a spare cell. c1's four
flags are ordinary registers of its netlist. The Specification allows no
logic cell more than 150 um from a cluster, and utilization is judged
without the spares, as the Specification (section 8.5) asks. The floorplan
check gives the figures in the table below.

===================  ===========  ==============  ==============  ==========  ===================
Revision             Placed       Utilization     Utilization     Farthest    Run
                     cells,       without         with spares     logic cell
                     spares       spares                          from a
                     included                                     cluster
===================  ===========  ==============  ==============  ==========  ===================
Base                 67,759       42.57%          43.41%          137.0 um    ``record-b0e98c0``
Drop                 70,285       45.05%          45.90%          138.2 um    ``record-b0e98c0``
eco1                 69,854       44.88%          45.73%          136.8 um    ``release-3c23505``
b0                   70,538       45.16%          46.00%          135.4 um    ``release-3c23505``
c0, first round      65,840       43.16%          44.01%          137.5 um    ``c0-record1``
c0                   66,123       43.26%          44.11%          137.4 um    ``release-3c23505``
===================  ===========  ==============  ==============  ==========  ===================

The drop's utilization is under the Specification's 46% by 0.95 points
without the spares and by 0.10 points with them. The cause of the
shortfall is the measure: the Specification (section 8.1) divides the
placed cell area by the core less the SRAMs, and that area still holds the
edge channels, which a soft blockage keeps free of logic so that the drop
routes (finding FP-5 of the Design Review). Over the area open to logic the
drop fills 47.15% without spares. b0 holds the drop's logic and eco1's
gates, and its synthesis and repair place 1,405 um2 more than the drop's,
so it sits 0.84 points under 46% without spares and reaches 46.00% with
them.

Revision eco1
=============

eco1 reads ID 0x494A0101, sets STATUS[4] FAILED when DONE is 1 and a
plane's verdict is not REPAIRED, and carries the error kind in bit 26 of a
STREAM_ERROR map's header (eco1's Specification, section 12.4). It adds no
flop to the drop. eco1 is synthesized from its RTL and laid out in full
with the drop's layout settings, in the base's outline and with the base's
pins. Sign-off's [frozen] table of eco1 holds its pins, pin order and
outline to the base's routed DEF, as the drop's does, and its equivalence
check proves eco1's layout netlist equal to the synthesized eco1 RTL.

The patch script of a metal-only eco1 on the drop's spare cells,
eco/eco1/metal_patch.tcl, and its start record eco/eco1/start.txt stay in
the tree with the scripts that they take (flow/eco_route.tcl,
flow/eco_splice.py, flow/eco_fill.tcl, flow/eco_check.tcl,
tools/eco_detail_route.tcl, tools/route_check.tcl, scripts/mask_diff.py
and scripts/used_spares.py). The build and CI do not use them. They run at
commit ``f3d5e8a``, whose drop layout they name.

The make targets added with eco1 are listed below.

==========================================  ===============================================
Target                                      Purpose
==========================================  ===============================================
``make REV=eco1 ...``                       eco1's flow from synthesis with the drop's
                                            layout settings
``make eco1-mutants``                       Mutants of eco1's changed lines
==========================================  ===============================================

Revision b0
===========

b0 is the patch series in eco/b0, applied after eco1's RTL, model and test
patches, with its own Specification sections (12.6 to 12.9) and sign-off
settings. ID reads 0x494A0200, and no port, pin, memory or clock is added.
Each used SRAM port has a clock gate (sdlclkp_4 behind the ``clock_gate``
wrapper) at the macro's clock pin, with ``test_mode`` on its test enable.
The gates' enables are the following:

* the count SRAM's two gates take the exact chip selects,
* the list SRAM's port 0 gate takes the registered list write enable or the
  owning solver's SEARCH state,
* port 1 of each list SRAM has its clock pin tied low.

Assertions in ``sram_512x32`` check the gating outside test mode. Every
bench run of eco1 passes on b0, and ``make b0-compare`` finds the result
streams and register reads of the two revisions equal cycle for cycle on
all twelve runs, the ID reads aside. ``make b0-mutants`` catches 66 of the
82 mutants of b0's changed lines and shows the other 16 equivalent, and the
assertion fails with an enable stuck at 1 and at 0.

The power by kind is given in the table below, from sign-off's power check
(run ``release-3c23505``, estimates, since the SRAM has a typical view
only).

======================  ==========  ==========  ==========  ==========
mW, tt                  eco1, 83.3  b0, 83.3    eco1, 100   b0, 100
======================  ==========  ==========  ==========  ==========
Total (power_mw)        124.5       88.2        149.0       105.4
Macros (eight SRAMs)    85.0        48.7        101.9       58.4
Clock network           15.8        16.1        18.8        19.1
Sequential              20.7        20.7        24.6        24.6
Combinational           3.1         2.8         3.7         3.3
Internal                60.3        24.2        72.2        28.8
Switching               16.0        15.9        19.1        18.9
Leakage                 0.14        0.14        0.14        0.14
======================  ==========  ==========  ==========  ==========

The SRAMs' clock pins pulse in 0 to 3.0% of the workload's cycles in b0
against all of them in eco1 (``scripts/sram_duty.py``). Of the 48.7 mW of
the macros, 48.0 mW is sign-off's fixed 6 mW an SRAM. The layout keeps
each SRAM gate beside its macro's clock pin (15.6 um at most from the
pin, where the clock check allows 20 um, run ``release-3c23505``). Its router
reaches the set and reset pins of the scan flops on met1 alone, so no mcon
merges with a cell's own and the route stage edits nothing. The base, the
drop and eco1 keep their edit step (Integration Notes, section 8.6).

b0 is placed at a density of 0.50, and each pin still over the slew limit
after the repair on the detailed routes gets a buffer, as in c0. At the
block's 0.55, two of b0's nets went round the SRAMs for 2.3 mm, and three
pins stayed over the 1.0 ns limit at sign-off, up to 1.099 ns. At 0.50 the
route repair leaves no pin over the limit (run ``b0-density1``).

``make b0-compare`` runs every bench run of eco1 and of b0 with the ports
traced and compares them cycle for cycle, ``make b0-mutants`` runs the
mutants of b0's changed lines, and ``make REV=b0 sram-enable-slack`` (with
``GRADE=fast`` for 100 MHz) gives the setup and hold slack at each SRAM
port's chip select and gate enable on sign-off's parasitics.

Revision c0
===========

c0 is the patch series in eco/c0, applied after b0's, with its own
Specification sections (12.10 to 12.14) and sign-off settings. ID reads
0x494A0300. Synthesis turns the load enable of each bank of 8 to 16 bits
into a clock gate (sdlclkp_4) in the front ends, the input stage, the
result unit and the register file, 304 gates over 3,525 bits. The solvers,
the dispatch, the crossings and the reset synchronizers get none, and 37
banks (367 bits) with under 1.0 ns of setup slack at 100 MHz in b0 keep
their multiplexers (``flow/gating``). In the RTL, each front end's
must-repair pass has a clock gate of its own, open from the region clear or
the pass's start until the pass is done, in place of the lane clock (patch
0006). Each inferred gate's test enable is ``scan_en`` and the RTL's gates
keep ``test_mode``. ``make REV=c0 check-gate-enables`` checks both, and
that no register sees more than two gates. Every bench run of b0 gives the
same result stream and register reads on c0's RTL, synthesized netlist and
routed netlist (``make c0-compare``), a formal run proves c0's front end
equal to b0's by register correspondence (``make c0-proof``, induction at
k = 1), and sign-off's equivalence check passes on the synthesized netlist.

Global placement keeps each bank's registers together inside their fence
by a weight on the bank's gated clock net, so the clock hook copies 83 of
the 304 gates (412 on the layout) where c0's first round had 933. The
must-repair gates hang on their lane gates' local drivers. The latest
register is reached in 3.465 ns at ss, 0.165 ns over the 3.3 ns aim and
0.035 ns under the 3.5 ns cap. The power by kind is given in the table
below, from sign-off's power check (runs ``release-3c23505`` for b0 and
c0 and ``c0-record1`` for the first round, estimates).

======================  ==========  ==========  ==========  ==========  ==========  ==========
mW, tt                  b0, 83.3    c0 first    c0, 83.3    b0, 100     c0 first    c0, 100
                                    round                               round
======================  ==========  ==========  ==========  ==========  ==========  ==========
Total (power_mw)        88.2        79.1        73.8        105.4       94.6        88.2
Goal                    100.0       76.0        76.0        120.0       91.0        91.0
Macros (eight SRAMs)    48.7        48.7        48.7        58.4        58.4        58.4
Clock network           16.1        17.3        14.0        19.1        20.6        16.6
Sequential              20.7        11.5        9.6         24.6        13.6        11.4
Combinational           2.8         1.6         1.6         3.3         1.9         1.8
======================  ==========  ==========  ==========  ==========  ==========  ==========

c0 meets both power goals, by 2.2 and 2.8 mW. The first round had missed
them by 3.1 and 3.6 mW, because placement spread each bank and the gates'
copies took 3.55 mW. The run records "Power Recovery of Revision c0" and
"Power Recovery of Revision c0, Second Round" give the attempts, the
measured shares by sub-unit and the estimates.

The make targets added with c0 are listed below.

==========================================  ===============================================
Target                                      Purpose
==========================================  ===============================================
``make REV=c0 kept-banks``                  List of banks kept by slack, from a trial
                                            synthesis and b0's 100 MHz sign-off
``make c0-compare``                         Every bench run of b0 and c0 compared
                                            (``C0_SIDE=rtl``, ``synth`` or ``route``)
``make REV=c0 check-gate-enables``,         The gates' test enables and levels
``check-gates-damaged``
``make REV=c0 gate-enable-slack``           Slack at the bank gates' and must-repair
                                            gates' enables
``make REV=<rev> power-units``              Sign-off's power split by unit, with the load
                                            duty of the register banks
``make c0-proof``                           Proof of c0's front end against b0's by
                                            register correspondence
``make c0-gate-mutants``                    Mutants of the must-repair gate's lines
``make REV=c0 subunit-activity``,           Each front-end sub-unit's load cycles on the
``subunit-power``                           workload and its share of sign-off's clock
                                            and flop power (``subunit-damaged`` shows
                                            both failing on bad inputs)
``make clock-levels``                       Arrival and delay at each kind of clock gate
==========================================  ===============================================

Revision c1
===========

c1 is c0's function with an ECC use flag in each front end, which bit 27
of each map header carries, and ID 0x494A0301 (c1's Specification, section
12.15). Its four flags are ordinary registers, on the scan chains like the
others. c1 is synthesized from its RTL and laid out in full
with c0's layout settings, global placement at a density of 0.50 among
them, in the base's outline and with the base's pins. None of its 85 spare
clusters is used. Sign-off's [frozen] table of c1 holds its pins, pin order
and outline to the base's routed DEF, and each grade keeps c0's power goal
(76.0 mW at 83.3 MHz, 91.0 mW at 100 MHz). The gate check and the
four-state check of the routed netlist run on c1 as on c0. The table below
gives c1's figures beside c0's (run ``release-3c23505``, and for c1's
100 MHz grade and clock check run ``c1-record2``, sign-off and ``make
check-clock``).

==========================  ====================  ====================
Figure                      c0                    c1
==========================  ====================  ====================
Setup at ss, 83.3 / 100     +1.637 / +0.213 ns    +2.810 / +0.959 ns
Hold at ss / ff             +0.465 / +0.129 ns    +0.416 / +0.078 ns
Insertion max, skew at ss   3.465, 0.392 ns       3.337, 0.415 ns
Power at tt, 83.3 / 100     73.765 / 88.225 mW    73.015 / 87.293 mW
Registers, scan cells       11,830                11,834
==========================  ====================  ====================

The patch script of a metal-only c1 on c0's spare cells,
eco/c1/metal_patch.tcl, and its start record eco/c1/start.txt stay in the
tree with the scripts that eco1's take (section 5). The build and CI do not
use them. They run at commit ``f3d5e8a``, whose c0 layout they name.

The make targets added with c1 are listed below.

==========================================  ===============================================
Target                                      Purpose
==========================================  ===============================================
``make REV=c1 ...``                         c1's flow from synthesis with c0's layout
                                            settings
``make c1-compare``                         Every bench run of c0 and c1 compared
                                            (``C1_SIDE=rtl``, ``synth`` or ``route``)
``make c1-mutants``                         Mutants of c1's changed lines
``make REV=c1 scan-chains``                 The chains traced on the routed layout and
                                            compared with those of its placement
==========================================  ===============================================

Revision d0
===========

d0 is c1's function with one solver for each plane (``LANES`` = 4), so that
the four searches of a region run side by side (d0's Specification, section
12.16; run record "Revision d0: Trial and First Full Pass"). It is laid out
from synthesis in a 3:2 outline of its own, 2,431.68 x 1,621.12 um (596
rows), which the trial found the smallest in which both halves of the spine
stayed under 59% after placement, with c0's floorplan scripts, fences,
channels, pin edges, grid and clock structure placed against the new core.
The present layout's halves stand at 59.1% and 57.8%, against the
floorplan check's 60%. Its RTL is frozen with that record. The table below
gives d0's figures beside c1's (run ``release-3c23505``, and for c1's
100 MHz grade and its clock and floorplan checks run ``c1-record2``,
sign-off and ``make check-clock``).

==============================  ====================  ====================
Figure                          c1                    d0
==============================  ====================  ====================
Sign-off, 83.3 / 100 MHz        PASS / PASS           PASS / PASS
Setup at ss, 83.3 / 100         +2.810 / +0.959 ns    +1.087 / +0.087 ns
Hold at ss / ff                 +0.416 / +0.078 ns    +0.323 / +0.066 ns
Insertion max, skew at ss       3.337, 0.415 ns       3.359, 0.453 ns
Power at tt, 83.3 / 100         73.015 / 87.293 mW    73.430 / 87.809 mW
Static IR drop, 83.3 / 100      0.317% / 0.380%       0.317% / 0.379%
Logic cells, registers          39,587, 11,834        47,576, 13,720
Utilization without spares      43.51%                44.47%
solve_load, region to last      67,461 cycles         53,021 cycles
result word
==============================  ====================  ====================

d0's own floorplan check fails on solver 2, which stands 79.5% in its
quarter of the spine against 90%, while solver 3 passes at 90.9%. The miss
stands in the pending list of d0's testbench (tb/pending of its patched
sources, the one list that sign-off takes beside the locked testbench) and
costs no slack that binds. Each solver reads only its own plane's list
SRAM, and the table below gives, at ss on the routed layout with
sign-off's parasitics, the worst setup slack of its paths at that SRAM
(``make REV=d0 solver-sram-slack``, ``GRADE=fast`` at 100 MHz, run
``release-3c23505``).

==========  ==================  ==================  ==================
Solver      Read, half cycle    Captured word into  Solver into port 0
            (dout0 to capture)  the solver          (address)
==========  ==================  ==================  ==================
0           +4.268 / +3.268 ns  +7.606 / +5.606 ns  +2.671 / +0.671 ns
1           +4.182 / +3.182 ns  +7.919 / +5.919 ns  +3.068 / +1.068 ns
2           +4.180 / +3.180 ns  +7.760 / +5.760 ns  +2.679 / +0.679 ns
3           +4.239 / +3.239 ns  +7.100 / +5.100 ns  +2.835 / +0.835 ns
==========  ==================  ==================  ==================

Each entry gives 83.3 MHz first, then 100 MHz. Solver 2's address path
starts at its stack level and stands within 0.01 ns of solver 0's, so the
miss of its quarter costs it nothing that the other solvers do not pay.
The 100 MHz grade is limited by the half-cycle read of plane 1's count SRAM
on port 1 into its capture register (sign-off +0.087 ns), and at 83.3 MHz
no endpoint has less than 1.0 ns (sign-off +1.087 ns, run
``release-3c23505``).
The run record "Revision d0: Closure and Release 1.7" gives the tables of
d0's earlier layout, whose 100 MHz grade was limited by the compressor's
decision in plane 2's front end (+0.512 ns).

The make targets added with d0 are listed below.

==========================================  ===============================================
Target                                      Purpose
==========================================  ===============================================
``make REV=d0 ...``                         d0's flow in its own outline
                                            (flow/config_d0.mk, flow/d0/)
``make d0-compare``                         Every bench run of c1 and d0 compared region
                                            by region (``D0_SIDE=rtl``, ``synth`` or
                                            ``route``)
``make d0-mutants``                         Mutants of d0's changed lines
``make endpoint-classes``                   Setup endpoints by class of path, on the
                                            routed layout or, with
                                            ``ENDPOINT_STAGE=place``, the placed one
``make solver-sram-slack``                  Each solver's slack at its list SRAM, from
                                            sign-off's parasitics (``GRADE=fast``)
``make REV=d0 views``                       d0's hand-off views, with ``check-views``
                                            and ``check-views-damaged``
==========================================  ===============================================

Sign-off and continuous integration
===================================

``make signoff`` rebuilds every revision from synthesis to the GDS, the base
first, and runs the sign-off command at both speed grades
(signoff/repair_analyzer.toml at 83.3 MHz, signoff/repair_analyzer_fast.toml
at 100 MHz, each report in its own folder, and d0's pair in its patched
copy) and then the project's own checks on each routed layout: the clock
check at every corner and mode, the floorplan check, the scan shift of the
routed netlist and the four-state check. c0, c1 and d0 add the gate check
and the four-state check of the routed netlist, and c0 its proof. The drop,
eco1, b0, c0 and c1 sign off from their patched sources against the base's
routed layout for pins, pin order and outline ([frozen]), and d0, in a
different outline, has no frozen start. The configurations of b0, c0 and c1
carry their power goals, c1's those of c0. Both grades read one functional
SDC, constraints/func.sdc, whose clk period each configuration's mode sets
(``CLK_PERIOD_NS``).

The test command ``make ci`` runs, in 18 steps, the sign-off tool's lock,
design, bench and mutant checks, the reference model's tests, the unit
testbenches of the solver and the front end, the smoke test of the top, the
tests of the three- and four-solver builds, the four-state check that no
control output is unknown after reset, the application of the drop's patch
series and of eco1's after it to the present sources, the comparison of
every bench run of eco1 and b0 cycle for cycle (``make b0-compare``, which
applies b0's series after eco1's) and of b0 and c0's RTL (``make
c0-compare``), of c0 and c1's RTL (``make c1-compare``), and d0's step (its
series, sign-off's lock, design and bench checks with d0's configuration,
the region compare of c1 and d0's RTL, and d0's flow through placement with
its checks and the early run), the start-reset test (``make
ci-start-reset``, a core reset at each phase of a START, on the base RTL and
on d0's), the flow through global placement with its spare clusters and its
checks (unconstrained endpoints, unmatched constraints, macros,
supplies), the equivalence of the placed netlist with the RTL, the sign-off
tool's early run on the placed DEF, and the floorplan check (utilization
with and without spares, densities, keep-outs, pin sides, SRAM orientation
and supply vias, layers, scan chains, spare clusters, their ties and their
distance to the logic), the scan shift test and the layout picture. The
sign-off tool's coverage check runs with the bench, and the coverage and
mutant checks count the extra bench of the shared settings, the APB probe
(tests/mutant_probes) among it (Specification, section 13). The lock and
design checks run again under the 100 MHz grade's configuration.
