=======================================
Revision c1: Metal-Only Change on c0
=======================================

Revision c1 adds to c0 an ECC use flag in each front end and carries the
current plane's flag in bit 27 of each map header (c1's Specification,
section 12.15). c0 is the mask set that ships, so the change is made on
c0's routed layout of release 1.5 in mcon, met1, via, met2, via2 and met3
alone, on c0's spare cells. Unlike eco1 it adds registers: four spare flops
join c0's gated clock tree, its core reset and its scan chains, and their
flags cross from the front ends' channels to the result unit in the spine.
The layout's figures are those of run ``c1-record1`` (commit ``50f8c7d``,
``make REV=c1 signoff-revision SIGNOFF_ARGS=--record``).

1. Start
========

``make REV=c1 eco-start`` rebuilds c0's routed layout from committed files
with 8 threads, as ``eco/c1/start.txt`` records, and stops unless the DEF's
checksum is the recorded one (``b1b63d48...``, c0's DEF of release 1.5 and
of run ``c0-record2``). The patch script ``eco/c1/metal_patch.tcl`` names
c0's nets that it reads, each spare cell that it takes and every pin that it
joins or frees. The nets were read from c0's routed netlist: the span
decision registers and the compare of each filter, the start of the region
in each front end, the header push, ``skid_valid`` and the old next state of
``res_data[27]`` in the result unit, and the read decode of the register
file. Before any routing, the patched netlist was proved equal to c1's RTL
by the equivalence check of ``tools/equiv.sh`` (the first try found ID bit
0 missing, which the third part below adds).

2. The patch
============

Each part is built from spare cells alone. The table below gives the spare
cells used in each cluster (53 cells and 2 diodes in 12 of the 85
clusters).

=========  ==============================  =============================================
Cluster    Cells                           Part
=========  ==============================  =============================================
40         10: or2, nor2 x2, nand2 x2,     Plane 0's flag: span sum, decision, next
           inv, a21oi, mux2, dfrtp, buf    state, scan mux, flop and its buffer
07         3: or2, nor2, buf               Plane 1's span sum, beside its sum registers
16         8: nand2 x2, nor2, inv, a21oi,  Plane 1's decision and flag
           mux2, dfrtp, buf
46         8: or2, nor2, inv, nand2,       Plane 2's flag (its decision register has
           o21ai, mux2, dfrtp, buf         another structure, see below)
45         5: or2, nor2 x2, nand2 x2       Plane 3's span sum and decision
38         5: inv, a21oi, mux2, dfrtp,     Plane 3's flag
           buf
44, 37     1 buf each                      Repeaters of plane 1's flag (1.2 mm)
53, 51     1 mux2 each                     Flags of planes 0 and 2, and of 1 and 3,
                                           by ``plane[1]``; 51 also a diode
57         4: mux2, buf, inv, nand2,       The current plane's flag by ``plane[0]``,
           and a diode                     ``plane[1]`` repeated, the stream-error gate
66         6: nor2 x2, a21oi, inv, or2,    Header bit 27 into ``skid_data[27]`` and
           xor2                            ``res_data[27]``; ID bit 0
=========  ==============================  =============================================

Each flag loads ``~start_q & (flag | decision & any & within)``, where
``any`` is ``span_total[2:0] != 0`` and ``within`` is the filter's own
compare ``span_total <= ALLOWANCE``. In planes 0, 1 and 3 the filter's
decision register takes an a41o of the compare, ``count_last``,
``count_valid`` and ``~start_q``, and the flag's next state is an a21oi of
``~flag`` and ``~(decision & any & within)`` with ``start_q``, so that the
compare, the latest of its inputs, passes a nand2, the a21oi and the scan
mux alone. Plane 2's decision register takes a nand2 whose input
``_01776_`` is low exactly when the register loads a 1, ``~start_q``
included, and its flag loads through an o21ai of (``_01776_ | none``) and
``~(flag & ~start_q)``.

Each flag is a scan cell in metal: the cluster's mux2 stands ahead of D,
selected by the ``scan_en`` buffer net of the filter register, with A1 on
that register's Q, and the next hop's scan input, which the filter register
drove, now takes the flag's Q. The flop takes the filter register's reset
net and a register-level leaf of its lane gate: the filter register's own
leaf in planes 0, 2 and 3, and in plane 1 the leaf that holds cluster 16,
since the filter register's leaf runs 360 um off along the die's edge
(attempt 4 below). The cluster's buf_4 drives the flag to the spine, so that
the flop's Q stays local.

The header's bit is ``flag[plane] & ~stream_error``. ``skid_data[27]`` took
the tie cell's low output in c0 and now takes the header push of that bit;
``res_data[27]`` takes its old next state, ``skid_valid & skid_data[27]``,
or'ed with the push where ``skid_valid`` is low. ID bit 0 takes its old next
state xor'ed with a read of the ID address in the capture of an access,
since c0's ID has bit 0 clear.

The stage routes 27 nets again whole (nets that lost a pin), 53 new nets and
46 taps, 125 nets in all, on met1 to met3 with every other wire held, and
splices them into c0's DEF. The global route of these nets over the held
wiring had no overflow on any layer (met2 0.50% of its capacity used,
14,855 um in all); its tightest area, at cluster 38, was at 110% of what
detailed routing can fill, and detailed routing closed there with no
violation. Fill of met1 to met3 (24,976 shapes) is taken out and made again.

3. Attempts
===========

The stage was run six times on scratch copies before the script was
committed. The table below gives what each attempt found and what the next
one changed. Attempts 1 to 3 failed in the routing session, attempts 4 and
5 in the stage's own check (``make eco-check``).

=========  ==============================================  ==============================================
Attempt    Found                                           Change
=========  ==============================================  ==============================================
1          Plane 3's ``~start_q`` net (an inverter beside  Another copy of ``~start_q`` with a met2 wire
           the a41o) has no met1 to met3 wire to tap
2          Cluster 40's inv_1 output walled in by held     Its and2 makes the set term, no inverter
           wires (no access point)
3          A short at cluster 40's o21ai and the tap of    Plane 3 moved to cluster 38 (cluster 45's
           ``~start_q`` beside it after every round;       mux2 output walled in); plane 0's o21ai taken
           cluster 45's mux2 output walled in              from cluster 46
4          Router clean; setup +0.189 ns at 10.0 ns into   The a21oi form above (compare through 3 cells);
           plane 0's flag (compare through and2, o21ai,    a buf_4 on each flag, two repeaters on plane
           nand2 and mux, 220 um round trip); 31 slew and  1's, a buf_4 on ``plane[1]``; plane 1 on leaf
           4 load violations on the flags, ``plane[1]``    7 of its lane gate; plane 3's decision in
           and two taps; 2 antenna violations (plane 1's   cluster 45; plane 2's ``start_q`` before its
           clock tap of 360 um, one mux input)             last buf_1; plane 1's span sum buffered
5          1 slew violation (1.05 ns on plane 1's flag     A second repeater; a spare diode at each mux
           over 590 um), 1 antenna (plane 3's flag at      input that broke the rule
           its mux)
6          Router, antennas, masks, slew, load and         Committed
           timing clean
=========  ==============================================  ==============================================

4. Clock
========

``make REV=c1 check-clock`` gives the tree at every corner and mode with the
new sinks, with c0's routed tree of run ``c0-record2`` beside it. The cap is
3.5 ns of insertion delay and 0.6 ns of skew; the aim of 3.3 ns was missed
by c0 already, and a metal-only change cannot lower it.

=======  =============================  =============================  ==========================
Corner   c0 min / mean / max, skew      c1 min / mean / max, skew      New sinks, planes 3, 1,
                                                                       0, 2
=======  =============================  =============================  ==========================
ss       2.915 / 3.139 / 3.330, 0.415   2.916 / 3.141 / 3.338, 0.422   3.179, 3.186, 3.194, 3.257
ff       1.178 / 1.279 / 1.379, 0.201   1.178 / 1.280 / 1.382, 0.204   1.324, 1.324, 1.327, 1.351
tt       1.702 / 1.818 / 1.948, 0.246   1.703 / 1.820 / 1.954, 0.251   1.871, 1.872, 1.869, 1.906
=======  =============================  =============================  ==========================

All figures are in ns. Shift gives the same figures as functional mode, since ``test_mode`` only
holds the gates open. Every new sink lies inside the spread of c0's
registers at every corner, at 62 to 85% of the way from the earliest to the
latest. The latest register is c0's, ``g_lane[1].u_lane.u_list.list_words[1]``,
reached 8 ps later than in c0 at ss. It is on none of the four leaves that
gained a sink, so the 8 ps come from the added load on the tree above them
(not traced further). Insertion stays 0.162 ns under the cap and 0.038 ns
over the aim, skew 0.178 ns under its cap. Sign-off's clocks check passed at
both grades (its figures are 3.331 ns of latency and 0.520 ns of skew).

5. Timing
=========

Sign-off's slack at each grade is given below with c0's of run
``c0-record2``.

==========================  ====================  ====================
Figure                      c0                    c1
==========================  ====================  ====================
Setup at ss, 12.0 / 10.0    +1.996 / +0.711 ns    +1.996 / +0.698 ns
Setup at ff, 12.0 / 10.0    +4.392 / +2.813 ns    +4.392 / +2.812 ns
Hold at ss / ff             +0.390 / +0.043 ns    +0.391 / +0.043 ns
Shift setup at ss           +16.646 ns            +16.646 ns
==========================  ====================  ====================

At 100 MHz the worst setup path is now plane 0's flag (+0.698 ns), from
``count_first`` through the span sum and its compare to the flag's D, 13 ps
under c0's worst path. Hold at ff is c0's input path from
``fail_flags[25]``.

``make REV=c1 c1-paths`` reads the new paths from the same run. The worst
figures at ff, where hold binds, are given below.

======================================  ===========  ===========
Paths                                   Hold at ff   Setup at ss,
                                                     10.0 ns
======================================  ===========  ===========
Into the flags (D)                      +0.390 ns    +0.698 ns
Out of the flags (new shift hops,       +0.275 ns    +2.780 ns
header bits)
Registers of the four leaves that       +0.163 ns    +0.785 ns
gained a flag
Header registers ``res_data[27]``,      +0.215 ns    +2.780 ns
``skid_data[27]``
ID bit 0                                +0.351 ns    +3.527 ns
======================================  ===========  ===========

The same hold figures hold in shift, where the new shift hops into the
flags (from each filter register through the mux) are at +0.301 ns and out
of them at +0.275 ns at ff.

No hold repair was needed on the new paths, on the registers of the leaves
that gained a sink or on the new shift hops, so no spare cell went to it.

6. Scan, function and equivalence
=================================

The chains traced on c1's routed layout (``make REV=c1 scan-chains``) are
c0's with the four flags inserted, each right after its filter register:

=====  =======  =======  ====================================
Chain  c0       c1       Cells added
=====  =======  =======  ====================================
2      1,633    1,635    flags of planes 2 and 0
5      1,632    1,633    flag of plane 3
6      1,632    1,633    flag of plane 1
Other  as c0    as c0
All    11,828   11,832
=====  =======  =======  ====================================

The scan shift of the routed netlist through all eight chains passed with
these lengths (8 of 8), and c1's floorplan check (c0's on the placed layout,
then the scan items on c1's routed layout with the used spares named)
passed.

Every bench run of c0, the twelve of design.json and the two extra benches
(``start_latency``, ``nodes_long``), gives c0's result stream and register
reads cycle for cycle on c1, the ID reads and header bit 27 aside (``make
c1-compare``). Bit 27 is 1 in 12 headers of the ``budgets`` run (cases
``ecc_a7`` and ``ecc_spans``), and c1's own ``ecc_flag`` run sets it in 18
headers of four cases and checks it 0 in its STREAM_ERROR maps.

==========================  ==========  ========  =========================
Side                        Runs        Time      Run
==========================  ==========  ========  =========================
RTL                         14 of 14    89 s      ``c1-compare-rtl``
Synthesized netlist         14 of 14    138 s     ``c1-compare-synth``
Routed netlist              14 of 14    364 s     ``c1-compare-route``
==========================  ==========  ========  =========================

``make c1-mutants`` mutated each changed line of c1's RTL on its own: 79
mutants, all caught (run ``c1-mutants``). The reset value of the flag is
caught only by the flag probe (``tests/c1/ecc_flag_probe.sv``), since a
map leaves only after the next region start, which clears the flag anyway.
The four-state checks of c1's RTL and routed netlist passed; they read each
flag through the header of its plane's map. c1's views at both grades were
written and read back, and ``make check-views-damaged`` caught 11 of 11
damaged copies at each grade (run ``views-c1-record1``).

7. Sign-off
===========

Run ``c1-record1`` signed c1 off with SIGNOFF PASS at both grades (29
checks passed at each; the record check had no row yet and wrote them, and
the lock is compared from the project's root, not from the patched copy).
The own checks of ``make REV=c1 signoff-revision`` then failed on the scan
shift alone, whose chain list lost its path to a leading space in the
Makefile; with that mended (commit ``e116638``) they were run again on the
same build (run ``c1-own-e116638``) and passed: the clock check, c0's
floorplan check and c1's scan items, the chain trace, the scan shift (8 of
8), the four-state checks of the RTL and the routed netlist, and the gate
test-enable check on the synthesized and routed netlists. The main figures
are given below, with c0's of run ``c0-record2``.

==========================  ====================  ====================
Figure                      c0                    c1
==========================  ====================  ====================
Power at tt, 83.3 MHz       72.872 mW             72.914 mW
(goal at most 76.0 mW)
Power at tt, 100 MHz        87.155 mW             87.205 mW
(goal at most 91.0 mW)
Static IR drop, 83.3 /      0.31% / 0.38%         0.314% / 0.376%
100 MHz
Registers                   11,828                11,832
cells_added, _removed,      (full layout)         0, 0, 0, 0
_resized, _moved
nets_rerouted               (full layout)         126
Frozen check                pins, order, outline  6 of 6: cells in their
                                                  places, fill, pins, order,
                                                  outline, met4 and met5
DRC, LVS, antennas          clean                 clean
==========================  ====================  ====================

The flags add 0.042 mW at 83.3 MHz and 0.050 mW at 100 MHz: four flops and
their gates load only at a region's start and its span decisions, but their
clock pins and the taps' wire load the lane gates' leaves in every open
cycle. Sign-off's equivalence check proved the routed netlist equal to c1's
synthesized netlist (6 of 6) and to c1's RTL (7 of 7) at both grades. The
synthesized netlist of sign-off's ``files.synth`` is a synthesis of c1's RTL
with c0's settings; it gates 3,486 bits by 301 gates against c0's 3,525 by
304, which concerns that netlist alone, since the layout is c0's netlist
patched.

8. Not run or open
==================

- The insertion delay misses the 3.3 ns aim by 0.038 ns, as c0's did by
  0.030 ns; the 3.5 ns cap holds.
- Hold at ff is c0's, +0.043 ns.
- The four-state check reads the flags through the map headers of one
  region on all four planes, not at the flops themselves.
- The six attempts of section 3 ran on scratch copies of the stage's inputs
  and are not rebuilt from a commit; the committed script is attempt 6.
