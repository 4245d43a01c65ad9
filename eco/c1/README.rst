=============================
Revision c1: Patch Series
=============================

Revision c1 is a change of c0, laid out in full in the base's outline with
the base's pins and c0's layout settings. ID reads 0x494A0301, and
bit 27 of each map header carries the plane's ECC use flag: 1 when a
codeword span of the plane held 1 to ALLOWANCE failing groups, which were
dropped, and 0 in a STREAM_ERROR map. Each front end gains one register.
No port, pin, memory or clock is added, and every bench run of c0 gives the
same result stream and register reads cycle for cycle, except the ID and
header bit 27. The function is given in the Specification, section 12.15.

The c1 series patches c0's copy of the sources, made by
``eco/c0/apply.sh``, and its patches apply in the order below.

=====  ==========================  ==========================================================
No.    Patch                       Changes
=====  ==========================  ==========================================================
0001   rtl-ecc-use-flag            ID constant, the flag in ``lane_ecc_filter``, its wiring
                                   through ``plane_lane`` and ``repair_analyzer``, and
                                   header bit 27 in ``result_unit``
0002   model-ecc-use-flag          Reference model, the tests of c1 and the drop's random
                                   regions with bit 27
0003   generator-ecc-flag-cases    Five cases of the flag, after c0's
0004   testbench-c1-runs           ID and bit 27 checks in the top-level testbench, the
                                   ``ecc_flag`` run in sign-off's extra bench, the top
                                   smoke test, and the lane's new output in the front-end
                                   test
0005   docs-c1                     Specification and Interface document
0006   signoff-c1                  [frozen] against the base's routed DEF for pins, pin
                                   order and outline, and c0's power goals for both speed
                                   grades
=====  ==========================  ==========================================================

The design.json list of c1 is c0's, since it already holds the twelve bench
runs that sign-off allows. Bench runs that c1 adds go to the extra bench of
``signoff/common/repair_analyzer.toml`` in patch 0004, and the layout's
sign-off settings go to patch 0006 and up.

``eco/c1/apply.sh DIR`` runs ``eco/c0/apply.sh DIR`` first, keeps c0's case
files aside, applies the c1 patches with ``patch -p1 --fuzz=0`` and stops at
the first hunk that fails. It then runs the case generator in the copy and
compares every case file with c0's (``compare_cases.py``). The c1 case
files are generated and never committed.

The comparison sets bit 27 in the headers of the planes that have a span of
1 to ALLOWANCE fails in the case's own fail records, unless the case ends in
a stream error, and the result must equal the c1 file byte for byte. Of
c0's 44 case files, the two in the table below change, and the others and
the README come out byte for byte, the README apart from the rows of the new
cases and the count of stream-error cases in its text.

============  ==================  ====================================================
Case          Bit 27, planes      Why
============  ==================  ====================================================
ecc_a7        0, 1, 2 and 3       Allowance 7, and every plane has spans of 2 to 7
                                  fails
ecc_spans     0, 1, 2 and 3       Allowance 3, and every plane has spans of exactly 3
                                  fails
============  ==================  ====================================================

Every other c0 case has an allowance of 0, apart from ecc_last_span, whose
only span with fails holds 2 against an allowance of 1. The five new cases
are checked against their own records in the same way.

=============  ==================  ====================================================
New case       Bit 27, planes      Fails
=============  ==================  ====================================================
ecc_a7_edge    1 and 3             Allowance 7: spans of 8 (plane 0) and of exactly 7
                                   (plane 1), one fail in the last span (plane 3)
ecc_exact      0 and 2             Allowance 2: spans of exactly 2 (plane 0) and of 1
                                   (plane 2), only spans of 3 (plane 1)
ecc_one_block  1 and 3             Allowance 1, one block: single fails (planes 1 and
                                   3), a span of 2 (plane 2)
ecc_err_rot    none                Allowance 3, spans dropped on every plane before a
                                   rotation error
ecc_err_ord    none                The same fails before an order error
=============  ==================  ====================================================

A change to a patched c0, b0, eco1, drop or base file must be carried into
the series, so that the series still applies without fuzz.

``metal_patch.tcl`` and ``start.txt`` build c1 in metal alone on c0's
spare cells, with ``flow/eco_route.tcl`` and the scripts that it names.
They run at commit ``f3d5e8a``, whose c0 layout they name, and the build
does not use them.
