=====================================
Sign-off of the frozen base (route5)
=====================================

.. sectnum::

Run
===

Run ``route5`` is the frozen RTL in the frozen outline (581 rows), built
with the committed flow through the GDS as ``make route NUM_CORES=8``, and
signed off whole as ``signoff run signoff/repair_analyzer.toml -D build=BUILD
-j 8 --record``. It differs from run ``route4`` only in the margins of the
slew and load repair at global routing, which rose from 10% to 50% (slew) and
30% (load). Those margins answer the electrical misses of ``route4``: the
antenna loop after detailed routing hangs diodes and buffers on nets repaired
at global routing, and extraction reads long wires slower than the repair's
estimate.

Result
======

The sign-off command ended with these lines::

    PASS  electrical   19 of 19 items passed, 118 s
    PASS  slack        45 of 45 items passed, 132 s
    PASS  lvs          10 of 10 items passed, 552 s
    PASS  drc          3 of 3 items passed, 866 s
    SIGNOFF PASS repair_analyzer-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout all passed: ``make check-clock``
(insertion delay 3.097 to 3.463 ns at ss, skew 0.366 ns), ``make
check-floorplan`` (every item, utilization 41.96%, spine 53.7%), ``make
scan-shift`` on the routed netlist (8 of 8 chains) and the four-state check.

The main figures are given in the table below against ``route4``.

==============================================  ==============  ==============
Figure                                          ``route4``      ``route5``
==============================================  ==============  ==============
Slew and load misses at sign-off                87 and 12       0 and 0
Setup slack, worst mode and corner              +0.497 ns       +1.136 ns
Hold slack, worst mode and corner               +0.132 ns       +0.133 ns
Clock insertion at ss, check maximum            3.415 ns        3.463 ns
Clock skew, check                               0.321 ns        0.366 ns
Clock latency and skew, sign-off                3.45, 0.42 ns   3.45, 0.44 ns
Cell area                                       577,723 um2     597,203 um2
Static IR drop                                  0.55%           0.55%
Power                                           119.5 mW        119.7 mW
Router violations                               0               0
DRC and LVS                                     clean           clean
==============================================  ==============  ==============

Not checked
===========

SRAM paths, SRAM power and the IR drop rest on the SRAM's typical-only view
and are estimates. The density rules of the DRC deck were not run, and no
density fill was inserted. The drop revision was not routed or signed off.

Clean checkout
==============

Run ``clean-418ed45`` was ``make signoff NUM_CORES=8`` in a fresh clone of
commit ``418ed45`` with an empty build folder. It rebuilt synthesis, the
floorplan, placement, the tree, routing and the GDS, ran the whole sign-off
command and then the project's own checks, in 15.5 minutes::

    SIGNOFF PASS repair_analyzer-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff and own checks: pass

The record check compared its figures with runs/signoff.csv from run
``route5`` and passed, so the layout was rebuilt to within 2% of every main
figure.
