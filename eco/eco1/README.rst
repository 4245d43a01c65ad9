===============================
Revision eco1: Patch Series
===============================

Revision eco1 is a change of the drop, laid out in full in the base's
outline with the base's pins, as the drop is. ID reads
0x494A0101, STATUS[4] FAILED reads 1 once a region has ended with a plane
that is not REPAIRED, and bit 26 of the header of a STREAM_ERROR map
carries ERR_KIND. No port, pin, memory, clock or register is added. The
function is given in the Specification, section 12.4.

The base sources and the drop's series are never changed. The eco1 series
patches the drop's copy of the sources, and its patches apply in the order
below.

=====  ==================================  ==================================================
No.    Patch                               Changes
=====  ==================================  ==================================================
0001   rtl-failed-planes-error-kind        ID constant and FAILED in ``apb_regs``, header
                                           bit 26 in ``result_unit``, the error kind wired
                                           to the result unit
0002   model-failed-planes-error-kind      Reference model, the tests of eco1 and the
                                           stream-error status of the model's tests
0003   testbench-eco1-runs                 STATUS, header and reset checks in the top-level
                                           testbench, ID, STATUS and headers in the top
                                           smoke test
0004   docs-eco1                           Specification and Interface document
0005   signoff-frozen-outline              [frozen] against the base's routed DEF for pins,
                                           pin order and outline, under eco1's name
=====  ==================================  ==================================================

The case generator needs no patch, because it takes STATUS and the maps
from the model.

``eco/eco1/apply.sh DIR`` runs ``eco/drop/apply.sh DIR`` first, keeps the
drop's case files aside, applies the eco1 patches with ``patch -p1
--fuzz=0`` and stops at the first hunk that fails. It then runs the case
generator in the copy and compares every case file with the drop's
(``compare_cases.py``). The eco1 case files are generated and never
committed.

A case with every plane REPAIRED must come out byte for byte. The others
change in STATUS (word 17), which gains FAILED, and the order-error case
also in the headers of its four maps, which gain bit 26. Nothing else may
differ. Of the drop's 43 cases, the 22 in the table below change, and the
other 21 and the README come out byte for byte.

==================================================  ===========================================
Cases                                               Change
==================================================  ===========================================
small_a, small_b, small_c, nodes_k1, list513,       FAILED in STATUS: a plane is MUST_FAIL,
budget0, mark_overflow, rand_0 to rand_7,           NO_REPAIR, ABORTED or LIST_OVERFLOW
retire9, nodes64, pop_levels, mark_levels, ecc_a0
err_rotation                                        FAILED in STATUS: every plane is
                                                    STREAM_ERROR, and bit 26 stays 0
err_order                                           FAILED in STATUS, and bit 26 in each of the
                                                    four headers
==================================================  ===========================================

A change to a patched drop or base file must be carried into the series, so
that the series still applies without fuzz.

``metal_patch.tcl`` and ``start.txt`` build eco1 in metal alone on the
drop's spare cells, with ``flow/eco_route.tcl`` and the scripts that it
names. They run at commit ``f3d5e8a``, whose drop layout they name, and
the build does not use them.
