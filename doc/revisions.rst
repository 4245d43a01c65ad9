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
takes 87.7 mW at 83.3 MHz against eco1's 124.0 mW; c0, which holds b0's
function, gates the clock of its register banks by synthesis and of each
must-repair pass in the RTL, and takes 72.9 mW at 83.3 MHz against its goal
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
settings (the SRAM gates' places, its run-time cell LEF and its
merged-mcon check) hold for b0 and the revisions after it. Revision c0 is
the patch series in ``eco/c0``, applied after b0's, laid out with b0's
settings and its register gates. c0 adds the bank weights and a density of
0.50 at global placement, the tree's start and options, and the slew
buffers after the repair on the detailed routes.
Revision c1 is the patch series in ``eco/c1``, applied after c0's, and is
laid out with c0's settings. In every revision the repair on the detailed
routes keeps 0.15 ns of setup slack and a 30% slew margin.

Layouts
=======

The routed layouts and two placements are shown below: the routed base
(large), the routed drop and the drop's placement with a ring at each
spare cluster (small), of run ``record-07cbcba``, then the routed b0 and
b0's placement with a ring at each SRAM clock gate beside its macro's clock
pin, of run ``record-d3e853f``, then the routed c0 of run ``c0-record2``.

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
columns. The figures of the base, the drop and eco1 come from run
``record-07cbcba`` (``make signoff SIGNOFF_ARGS=--record`` from clean
checkouts of commit ``07cbcba``, one for each revision), and their verdicts,
with the release bars, from run ``release-1718e67``. Their layouts are
unchanged in release 1.3. b0's figures come from run ``record-d3e853f``
(``make REV=b0 signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit ``d3e853f``, which rebuilt the base's layout for the frozen check and
b0 from synthesis to the GDS and ran the sign-off command at both grades and
the project's own checks), and b0's verdicts from run ``release-ff61b87``.
Every revision's verdict at both grades is the same in run
``release-93e0e2f``. c0's figures come from run ``c0-record2`` (``make
REV=c0 signoff-revision SIGNOFF_ARGS=--record`` in a build folder of its
own, built from the working tree of the second round, whose layout inputs
are those of commit ``409785c``), and c0's verdicts from the release run of
release 1.5. The sign-off figures are the command's own (its extraction and
derates). Those marked "check" come from the project's clock check (``make
check-clock``, nominal delays, the flow's parasitics). runs/ records each
run, and runs/runs.csv lists them.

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
     - setup +1.410 ns
     - setup +0.410 ns
     - setup +2.366 ns
     - setup +0.412 ns
     - setup +2.365 ns
     - setup +0.365 ns
     - setup +1.794 ns
     - setup +0.290 ns
     - setup +1.996 ns
     - setup +0.711 ns
   * - Setup at ff
     - same periods
     - +3.977 ns
     - +2.717 ns
     - +4.260 ns
     - +2.755 ns
     - +4.260 ns
     - +2.607 ns
     - +4.147 ns
     - +2.723 ns
     - +4.392 ns
     - +2.813 ns
   * - Hold, ss and ff
     - 0.05 ns uncertainty
     - +0.460 ns (ss), +0.121 ns (ff)
     - +0.460 ns (ss), +0.121 ns (ff)
     - +0.505 ns (ss), +0.128 ns (ff)
     - +0.505 ns (ss), +0.128 ns (ff)
     - +0.505 ns (ss), +0.128 ns (ff)
     - +0.505 ns (ss), +0.128 ns (ff)
     - +0.469 ns (ss), +0.137 ns (ff)
     - +0.469 ns (ss), +0.137 ns (ff)
     - +0.390 ns (ss), +0.043 ns (ff)
     - +0.390 ns (ss), +0.043 ns (ff)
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
     - setup +15.410 ns, hold +0.121 ns
     - setup +15.410 ns, hold +0.121 ns
     - setup +16.366 ns, hold +0.128 ns
     - setup +16.366 ns, hold +0.128 ns
     - setup +16.366 ns, hold +0.128 ns
     - setup +16.366 ns, hold +0.128 ns
     - setup +15.794 ns, hold +0.137 ns
     - setup +15.794 ns, hold +0.137 ns
     - setup +16.646 ns, hold +0.043 ns
     - setup +16.646 ns, hold +0.043 ns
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
     - 0.53% / 0.53% (9.5 / 9.6 mV)
     - 0.63% / 0.64% (11.4 / 11.4 mV)
     - 0.54% / 0.54% (9.6 / 9.8 mV)
     - 0.64% / 0.65% (11.6 / 11.7 mV)
     - 0.54% / 0.54% (9.6 / 9.8 mV)
     - 0.64% / 0.65% (11.6 / 11.7 mV)
     - 0.34% / 0.35% (6.2 / 6.3 mV)
     - 0.41% / 0.42% (7.4 / 7.5 mV)
     - 0.31% worse rail (5.6 mV)
     - 0.38% worse rail (6.8 mV)
   * - Power at tt, bench workload (estimate)
     - none stated
     - 119.7 mW (SRAMs 85.0)
     - 143.3 mW (SRAMs 101.9)
     - 124.0 mW (SRAMs 85.0)
     - 148.4 mW (SRAMs 101.9)
     - 124.0 mW (SRAMs 85.0)
     - 148.4 mW (SRAMs 101.9)
     - 87.7 mW (SRAMs 48.7)
     - 104.9 mW (SRAMs 58.4)
     - 72.9 mW (SRAMs 48.7)
     - 87.2 mW (SRAMs 58.4)
   * - Power goal of b0 at tt, bench workload
     - at most 100.0 mW at 83.3 MHz, 120.0 mW at 100 MHz
     - none
     - none
     - none
     - none
     - none
     - none
     - 87.7 mW, met
     - 104.9 mW, met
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
     - 72.9 mW, met
     - 87.2 mW, met
   * - Clock insertion delay at ss
     - at most 3.5 ns
     - 3.150 ns max (check)
     - same layout
     - 3.299 ns max (check)
     - same layout
     - 3.299 ns max (check)
     - same layout
     - 2.984 ns max (check)
     - same layout
     - 3.330 ns max (check)
     - same layout
   * - Clock skew
     - at most 0.6 ns
     - 0.363 ns (check), 0.375 ns (sign-off)
     - same layout
     - 0.396 ns (check), 0.467 ns (sign-off)
     - same layout
     - 0.396 ns (check), 0.467 ns (sign-off)
     - same layout
     - 0.305 ns (check), 0.371 ns (sign-off)
     - same layout
     - 0.415 ns (check), 0.520 ns (sign-off)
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
     - 40,957 logic cells
     - same layout
     - 43,254 logic cells
     - same layout
     - 43,307 logic cells
     - same layout
     - 43,277 logic cells
     - same layout
     - 39,790 logic cells
     - same layout
   * - Placed cells, taps and spares included
     - none stated
     - 67,512
     - same layout
     - 70,422
     - same layout
     - 70,422
     - same layout
     - 70,635
     - same layout
     - 66,283
     - same layout
   * - Utilization at placement, without spares
     - the drop starts at 46%
     - 42.39% (43.24% with)
     - same layout
     - 45.23% (46.08% with): see below
     - same layout
     - 45.23% (46.08% with)
     - same layout
     - 44.87% (45.72% with): see below
     - same layout
     - 43.28% (44.12% with)
     - same layout
   * - Spare cells
     - no logic cell over 150 um from a cluster
     - 85 clusters, 137.5 um
     - same layout
     - 85 clusters, 137.8 um
     - same layout
     - 85 clusters, 137.8 um
     - same layout
     - 85 clusters, 137.4 um
     - same layout
     - 85 clusters, 138.2 um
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
     - 54.1% (floorplan check)
     - same layout
     - 54.5% (floorplan check)
     - same layout
     - 54.5% (floorplan check)
     - same layout
     - 54.3% (floorplan check)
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

===================  ===========  ==============  ==============  ==========  ==================
Revision             Placed       Utilization     Utilization     Farthest    Run
                     cells,       without         with spares     logic cell
                     spares       spares                          from a
                     included                                     cluster
===================  ===========  ==============  ==============  ==========  ==================
Base                 67,512       42.39%          43.24%          137.5 um    ``record-07cbcba``
Drop                 70,422       45.23%          46.08%          137.8 um    ``record-07cbcba``
eco1                 70,422       45.23%          46.08%          137.8 um    ``record-07cbcba``
b0                   70,635       44.87%          45.72%          137.4 um    ``record-d3e853f``
c0, first round      65,840       43.16%          44.01%          137.5 um    ``c0-record1``
c0                   66,283       43.28%          44.12%          138.2 um    ``c0-record2``
===================  ===========  ==============  ==============  ==========  ==================

The drop's utilization is under the Specification's 46% by 0.77 points
without the spares, and over it with them. The cause of the shortfall is
the measure: the Specification (section 8.1) divides the placed cell area
by the core less the SRAMs, and that area still holds the edge channels,
which a soft blockage keeps free of logic so that the drop routes (finding
FP-5 of the Design Review). Over the area open to logic the drop fills
47.34% without spares. b0 holds the drop's logic and eco1's gates, and its
new synthesis and repair place 4,813 um2 less than the drop's, so it sits
1.13 points under 46% without spares and 0.28 points under with them.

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
(estimates, since the SRAM has a typical view only).

======================  ==========  ==========  ==========  ==========
mW, tt                  eco1, 83.3  b0, 83.3    eco1, 100   b0, 100
======================  ==========  ==========  ==========  ==========
Total (power_mw)        124.0       87.7        148.4       104.9
Macros (eight SRAMs)    85.0        48.7        101.9       58.4
Clock network           15.6        15.6        18.6        18.6
Sequential              20.7        20.7        24.6        24.6
Combinational           2.8         2.8         3.3         3.4
Internal                60.2        24.0        72.0        28.6
Switching               15.6        15.6        18.6        18.6
Leakage                 0.14        0.14        0.14        0.14
======================  ==========  ==========  ==========  ==========

The SRAMs' clock pins pulse in 0 to 3.0% of the workload's cycles in b0
against all of them in eco1 (``scripts/sram_duty.py``). Of the 48.7 mW of
the macros, 48.0 mW is sign-off's fixed 6 mW an SRAM. The layout keeps
each SRAM gate beside its macro's clock pin (16.1 um at most from the pin,
where the clock check allows 20 um). Its router reaches the set and reset
pins of the scan flops on met1 alone, so no mcon merges with a cell's own
and the route stage edits nothing. The base, the drop and eco1 keep their
edit (Integration Notes, section 8.6).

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
by a weight on the bank's gated clock net, so the clock hook copies 88 of
the 304 gates (413 on the layout) where c0's first round had 933. The
must-repair gates hang on their lane gates' local drivers. The latest
register is reached in 3.330 ns at ss, 0.03 ns over the 3.3 ns aim and
under the cap. The power by kind is given in the table below, from
sign-off's power check (runs ``c0-record1`` and ``c0-record2``,
estimates).

======================  ==========  ==========  ==========  ==========  ==========  ==========
mW, tt                  b0, 83.3    c0 first    c0, 83.3    b0, 100     c0 first    c0, 100
                                    round                               round
======================  ==========  ==========  ==========  ==========  ==========  ==========
Total (power_mw)        87.7        79.1        72.9        104.9       94.6        87.2
Goal                    100.0       76.0        76.0        120.0       91.0        91.0
Macros (eight SRAMs)    48.7        48.7        48.7        58.4        58.4        58.4
Clock network           15.6        17.3        13.1        18.6        20.6        15.6
Sequential              20.7        11.5        9.6         24.6        13.6        11.4
Combinational           2.8         1.6         1.5         3.4         1.9         1.8
======================  ==========  ==========  ==========  ==========  ==========  ==========

c0 meets both power goals, by 3.1 and 3.8 mW. The first round had missed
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
gives c1's figures beside c0's (runs ``c1-record1`` and ``c0-record2``,
sign-off and ``make check-clock``).

==========================  ====================  ====================
Figure                      c0                    c1
==========================  ====================  ====================
Setup at ss, 83.3 / 100     +1.996 / +0.711 ns    +1.996 / +0.698 ns
Hold at ss / ff             +0.390 / +0.043 ns    +0.391 / +0.043 ns
Insertion max, skew at ss   3.330, 0.415 ns       3.338, 0.422 ns
Power at tt, 83.3 / 100     72.872 / 87.155 mW    72.914 / 87.205 mW
Registers, scan cells       11,828                11,832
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
rows), the smallest in which both halves of the spine stay under 59% after
placement, with c0's floorplan scripts, fences, channels, pin edges, grid
and clock structure placed against the new core. Its RTL is frozen with
that record. The table below gives d0's figures of its first full pass
beside c1's (runs ``d0-record1`` and ``c1-record1``, sign-off and ``make
check-clock``).

==============================  ====================  ====================
Figure                          c1                    d0
==============================  ====================  ====================
Sign-off, 83.3 / 100 MHz        PASS / PASS           PASS / PASS
Setup at ss, 83.3 / 100         +1.996 / +0.698 ns    +2.440 / +0.512 ns
Hold at ss / ff                 +0.391 / +0.043 ns    +0.536 / +0.139 ns
Insertion max, skew at ss       3.338, 0.422 ns       3.352, 0.362 ns
Power at tt, 83.3 / 100         72.914 / 87.205 mW    72.600 / 86.821 mW
Static IR drop, 83.3 / 100      0.314% / 0.376%       0.316% / 0.378%
Logic cells, registers          39,790, 11,832        48,009, 13,718
Utilization without spares      43.28%                44.42%
solve_load, region to last      67,461 cycles         53,021 cycles
result word
==============================  ====================  ====================

d0's own floorplan check fails on solvers 2 and 3, which stand 81.2% and
87.6% in their quarters of the spine against 90%. The misses stand in the
pending list of d0's testbench (tb/pending of its patched sources, the one
list that sign-off takes beside the locked testbench) and cost no slack
that binds. Each solver reads only its
own plane's list SRAM, and the table below gives, at ss on the routed
layout with sign-off's parasitics, the worst setup slack of its paths at
that SRAM (``make REV=d0 solver-sram-slack``, ``GRADE=fast`` at 100 MHz,
run ``d0-solver-slack``).

==========  ==================  ==================  ==================
Solver      Read, half cycle    Captured word into  Solver into port 0
            (dout0 to capture)  the solver          (address)
==========  ==================  ==================  ==================
0           +4.095 / +3.095 ns  +7.637 / +5.637 ns  +2.848 / +0.848 ns
1           +4.343 / +3.343 ns  +7.651 / +5.651 ns  +2.827 / +0.827 ns
2           +4.082 / +3.082 ns  +7.686 / +5.686 ns  +2.664 / +0.664 ns
3           +4.310 / +3.310 ns  +7.838 / +5.838 ns  +2.808 / +0.808 ns
==========  ==================  ==================  ==================

Each entry gives 83.3 MHz first, then 100 MHz. Solver 3 stands within
0.04 ns of solvers 0 and 1, and solver 2's address path is 0.16 ns worse,
through a longer chain of logic from its stack level rather than a longer
wire or a later clock. The 100 MHz grade is limited by the compressor's
decision in plane 2's front end (+0.510 ns, sign-off +0.512 ns), a path
from the stream error register through the ECC filter's mask and about
825 um of wire to a five-level adder tree of 32 flags. At 83.3 MHz no
endpoint has less than 1.0 ns (run ``d0-endpoints-route``). The run record
"Revision d0: Closure and Release 1.7" gives the tables.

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
