=====================================
Designed clock trunk and its branches
=====================================

.. sectnum::

What was built
==============

The clk tree of the Specification (plan section 8) is built by the flow's
clock hook (``flow/clock_trunk.tcl``) ahead of the tree builder:

- A trunk of two clkinv_16 from the northeast pin along the north margin and
  down the middle of the spine to a hub in the channel between the SRAM rows,
  with two inverters at the hub, one for the west and north branches and one
  for the east and south branches.
- Four branches (west, east, north, south), one clkinv_16 each, halfway to
  their leaves.
- A local clkinv_8 beside each of the seven clock gates and beside each of
  ten taps: the ungated registers of each side and of each half of the spine,
  and on each side the SRAMs' port 0 clock pins and the port 1 pins of each
  row. Solver gates stand among their registers; lane gates at the spine's
  edge, 15 um north or south of the middle of the channel between the rows.
- Double width and spacing on trunk and branch wires; clock nets on met3 and
  met4. No clock gate is below another.
- The tree builder is given only the 17 nets below the gates and taps, and
  pclk, and builds the leaves with inverters only.
- Once the leaves stand, each early leaf is padded at its local driver with
  clock delay buffers (clkdlybuf4s50, s25, s18) or a pair of clkinv_4, round
  by round, up to the latest leaf's mean arrival at the slow corner.

Trials
======

The trials ran the clock step alone on the placed database of run
``route5`` (frozen RTL and outline): the trunk, the tree builder and the
padding, then detailed placement, at ss with the SDC's 5% derates and
parasitics estimated from placement. The figures are those derated
estimates, not sign-off's. Runs ``trunk1`` to ``trunk4`` ran the whole flow
from synthesis to GDS.

================  ==========================================================  =========================
Trial             Change                                                      clk latency min / max (ns)
================  ==========================================================  =========================
a                 trunk of clkbuf_16 every 320 um; builder's default cells     3.77 / 5.18
b                 trunk of clkinv_16 (pin, three along the way)                2.21 / 3.49
c                 b, builder given inverters only                              2.13 / 3.36
d                 c, clusters of 32 registers                                  2.15 / 3.72
e                 c, branches padded with pairs of inverters                   2.84 / 3.37
j                 e, a copy of each gate for every 400 registers (44 leaves)   3.36 / 3.94
k                 e, no non-default rule on the leaves                         2.84 / 3.37
q                 k, one trunk stage, SRAM taps of their own, lane gates at    2.92 / 3.40
                  the spine's edge, delay-buffer pads
r                 q, two inverters at the hub                                  2.80 / 3.27
================  ==========================================================  =========================

What each taught:

- a: at ss a clkbuf_16 takes 0.32 ns a stage whatever it drives, and the
  hub was reached at 2.62 ns. A clkinv_16 driving 600 um of the trunk takes
  0.22 to 0.28 ns, so the trunk is built of inverters.
- c: with buffers the builder mends polarity with buf_12 and buf_16 stages
  of 0.33 ns; with inverters only the leaves came 0.1 to 0.3 ns earlier.
- j: copies of the gates left 44 leaves on four branch nets that spread over
  whole quadrants; 188 pads were needed and the latest register came later.
  Copies were dropped.
- q: one inverter at the hub in place of three along the trunk saved
  0.15 ns: wire delay is small beside a stage's own. Lane gates at the
  crossings of the channels gave later lane trees than at the spine's edge.
- r: the hub inverter drove four branches at 0.53 ns; two inverters, each
  with two branches, took 0.14 ns off every leaf.

Flow runs
=========

``trunk1``
    Gates at the crossings of the channels, the builder's default rule
    (half of the levels) on the leaves. Global routing failed (GRT-0232):
    up to 158% of capacity near (455, 690) um, where the west lane trees
    start, and 1,288 nets across a cut that has 991 tracks. With no rule on
    the leaves the first global route of trial k showed no such spot.

``trunk2``
    Leaves without the rule. Routed with 0 DRC, but ``make check-clock`` at
    ss failed: insertion 3.231 / 3.358 / 3.927 ns (min / mean / max), skew
    0.696 ns. The SRAM pins sat in the side taps, whose trees took eight or
    nine levels to reach pins at the SRAMs' outer corners, and came 0.3 to
    0.6 ns after the registers once routed.

``trunk3``
    Trial q in the flow. Insertion 3.249 / 3.339 / 3.552 ns, skew 0.303 ns:
    the SRAMs were balanced, but the maximum was over the 3.5 ns cap.

``trunk4``
    Trial r in the flow, with the pads legalized before each round's
    measure. Router DRC 0. ``make check-clock`` on the routed layout with
    the flow's SPEF, nominal delays:

    ======  =============================  =========  ======================
    Corner  Insertion min / mean / max     Skew       SRAM min / mean / max
    ======  =============================  =========  ======================
    ss      3.021 / 3.177 / 3.376 ns       0.356 ns   3.021 / 3.096 / 3.148
    tt      1.788 / 1.853 / 1.985 ns       0.197 ns   1.788 / 1.836 / 1.871
    ff      1.255 / 1.308 / 1.409 ns       0.155 ns   1.255 / 1.290 / 1.320
    ======  =============================  =========  ======================

    The builder's tree of run ``route5`` read 3.097 / 3.185 / 3.463 ns with
    0.366 ns of skew on the same check.

Budget against the plan
=======================

On one path of trial q at ss (derated estimate), from the pin to a lane
register: port 0.21 ns, trunk 0.94 ns to the hub, branch and local driver
0.60 ns with one pair of pads, gate 0.42 ns, leaves 1.15 ns. The plan gives
1.1 ns to the trunk, 0.4 ns to a branch, 0.8 ns to a gate and 0.8 ns to the
leaves. Trunk, branch and gate are within their shares; the builder's leaves
under a lane gate (989 registers over a quadrant) take six levels and are
0.35 ns over theirs, which the trunk's margin covers.

Not done
========

- The padding aims at the mean arrival of each leaf; registers within a
  leaf spread by up to 0.2 ns and are not padded one by one.
- The trials were judged on estimates; only ``trunk2`` to ``trunk4`` were
  routed and extracted.
