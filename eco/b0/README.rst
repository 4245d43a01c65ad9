=============================
Revision b0: Patch Series
=============================

Revision b0 is the next full mask set. It holds eco1's function in the RTL,
gates the clock of each SRAM port that is used, and is laid out again in the
base's outline with the base's pins. ID reads 0x494A0200. No port, pin,
memory or clock is added, and every bench run gives eco1's result stream and
register reads cycle for cycle. The function is given in the Specification,
sections 12.6 to 12.9.

The b0 series patches eco1's copy of the sources, made by
``eco/eco1/apply.sh``, and its patches apply in the order below.

=====  ==========================  ==========================================================
No.    Patch                       Changes
=====  ==========================  ==========================================================
0001   rtl-sram-clock-gates        Clock gates and gate assertions in ``sram_512x32``, the
                                   list port's clock enable in ``plane_lane``, the solver's
                                   search state to it through ``solver_dispatch``, ID constant
0002   model-revision-b0           ID of the reference model and its test
0003   testbench-b0-id             Expected ID in the top-level testbench and the top smoke
                                   test, the new port in the unit testbenches
0004   docs-b0                     Specification and Interface document
0005   signoff-b0                  [frozen] against the base's routed DEF, and the power goal
                                   of each grade
=====  ==========================  ==========================================================

eco1's sign-off patch (its [frozen] table under eco1's name) is applied
with the rest of the eco1 series, and 0005 names b0 in its place.

``eco/b0/apply.sh DIR`` runs ``eco/eco1/apply.sh DIR`` first, keeps eco1's
case files aside, applies the b0 patches with ``patch -p1 --fuzz=0`` and
stops at the first hunk that fails. It then runs the case generator in the
copy, and every case file must come out byte for byte as eco1's.

A change to a patched base, drop or eco1 file must be carried into the
series, so that the series still applies without fuzz.
