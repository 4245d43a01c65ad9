=============================
Clock tree insertion delay
=============================

.. sectnum::

Run
===

The clk tree was built on the placed base (``SPINE_JOBS=1``, 10,540 clk
sinks) and judged with ``make check-clock`` on the CTS database, nominal
delays, estimated parasitics. Run ``clock0`` is the committed tree and was
also routed and checked on the flow's extraction. Runs ``clock1`` to
``clock4`` each changed one setting of the tree and were judged at the
clock-tree stage only. The RTL changed between run ``route2`` and these runs,
so ``route2`` is not the baseline here.

Where the delay goes
====================

On run ``route2`` the latest register behind a solver gate was reached in
eight buffer levels to the gate (2.02 ns), 0.44 ns through the sdlclkp_4 and
five levels below it (1.03 ns). Wire delay on the whole path was under
0.1 ns. Every level is a cell driving 0.03 to 0.20 pF, at 0.16 to 0.48 ns a
level. The first four levels form a chain from the pin down the east edge
and across to the die centre (about 2,000 um in 0.99 ns). The next four,
from the centre to a gate within 600 um, took another 1.0 ns with inv_4 and
inv_6 cells and fanout-one buffers, which is balancing delay, not distance.

The report lines below are from the path to
``g_solver[1].u_solver.res_nodes[0]`` at ss.

.. code-block:: text

   1.704 ^ clkbuf_leaf_0_clk/A (sky130_fd_sc_hd__buf_12)
   2.024 ^ g_solver[1].u_solver.u_clock_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
   2.467 ^ g_solver[1].u_solver.u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   3.497 ^ g_solver[1].u_solver.res_nodes[0]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)

The tree builder balances the gated branches against the free ones, and the
slowest branch sets the latency of all. The gates clock registers that are
spread over up to 1,200 um (lane 2 from x 14 to 1,148 um and y 354 to
1,575 um, 17 levels), and the builder warns that clk reaches a gate
1,545 ps before its last register (CTS-0927). Ungated registers near the pin,
such as ``u_result``, got 13 levels to match.

Changes tried
=============

Each change below is aimed at one of these figures. None of them lowered the
insertion delay, and none is kept.

``clock1``
    A leaf slew aim of 0.25 ns (``-max_slew``) in place of the library's
    0.163 ns, to cut the leaf levels. Depth fell from 12-15 to 8-11 levels,
    but each level got slower.

``clock2``
    Each gate copied once per group of at most 256 registers, split in
    halves along the longer side of the group, and placed at the group's
    centre before the tree. 33 copies were made. The builder's latency rose
    to 3.55-3.65 ns, and legalizing moved one copy by 149 um.

``clock3``
    A non-default rule on every clock level (``-apply_ndr full``) with a
    clkbuf_16 root. The tree was even (0.106 ns of skew) but later, and the
    pclk tree grew from 0.97 to 1.24 ns in the builder's figures.

``clock4``
    ``repair_clock_tree -max_skew 0.3 -judge_by skew`` after the tree. The
    clock figures did not change.

Results
=======

The clk insertion delay at ss, func mode, is given in the table below
(``make check-clock``, nominal delays, min / mean / max and skew over all
sinks).

============  =======  =============================  =========
Run           Stage    Insertion min / mean / max     Skew
============  =======  =============================  =========
``route2``    route    3.193 / 3.384 / 3.552 ns      0.359 ns
``clock0``    CTS      3.047 / 3.228 / 3.364 ns      0.317 ns
``clock0``    route    2.930 / 3.193 / 3.332 ns      0.402 ns
``clock1``    CTS      3.332 / 3.502 / 3.599 ns      0.267 ns
``clock2``    CTS      3.512 / 3.664 / 3.853 ns      0.340 ns
``clock3``    CTS      3.662 / 3.723 / 3.768 ns      0.106 ns
``clock4``    CTS      3.047 / 3.228 / 3.364 ns      0.317 ns
============  =======  =============================  =========

The routed ``clock0`` layout is given per corner in the next table. Shift
mode reads the same as func.

=======  =============================  =========
Corner   Insertion min / mean / max     Skew
=======  =============================  =========
ss       2.930 / 3.193 / 3.332 ns      0.402 ns
tt       1.691 / 1.848 / 1.931 ns      0.240 ns
ff       1.160 / 1.292 / 1.353 ns      0.193 ns
=======  =============================  =========

On the same layout, with the SDC's derates and the flow's SPEF, the worst
setup slack at ss is +1.745 ns, the worst hold slack at ff is +0.072 ns and
the mean clk arrival at ss is 3.352 ns.

Not checked
===========

The routed ``clock0`` layout meets 3.5 ns at ss on the check by 0.17 ns, but
that comes from the new netlist, not from a change of the tree. Sign-off's
mean arrival was not measured, and the derated mean of 3.352 ns leaves
0.15 ns. Hold at ff (+0.072 ns by the flow's SPEF) was not read by
sign-off. The designed trunk with balanced branches is still not built.
Runs ``clock1`` to ``clock4`` were not routed.
