===============================
Drop Revision: Patch Series
===============================

The drop revision adds codeword-span tolerance to the repair analyzer. Each
front end delays its beats by one codeword span (four aligned words), and a
span whose failing groups do not exceed the allowance in the ECC register
(0 to 7) reaches the compressor with its flags cleared. The rule is given in
the Specification, section 12.1.

The base sources are never changed. The series patches a copy of them, and
its patches apply in the order below.

=====  ==================================  ==================================================
No.    Patch                               Changes
=====  ==================================  ==================================================
0001   rtl-codeword-span-tolerance         ``lane_ecc_filter``, its place in ``plane_lane``,
                                           the ECC register, the configuration crossing and
                                           the design's file list
0002   model-codeword-span-rule            Reference model and the tests of the rule
0003   generator-ecc-cases                 Allowance in header word 7, cases ecc_a0, ecc_a7,
                                           ecc_spans and ecc_last_span
0004   testbench-ecc-runs                  ECC checks and cases in the top-level testbench,
                                           front-end testbench file list
0005   docs-codeword-span-tolerance        Specification and Interface document
0006   signoff-frozen-outline              A [frozen] table in the sign-off configuration:
                                           pins, pin order and outline held to the base's
                                           routed DEF
0007   signoff-ecc-crossing                The ECC allowance in the configuration crossing
                                           of the sign-off configuration
=====  ==================================  ==================================================

The build runs ``eco/drop/apply.sh DIR`` with a folder of its own, for
example ``build/drop/src``. The script copies rtl, model, tests, tb, doc,
constraints, flow, design.json, signoff and runs/signoff.csv into that
folder, applies the patches with ``patch -p1 --fuzz=0`` and stops at the
first hunk that fails. It then
runs the patched case generator in the copy, which writes the drop's case
files, and checks that every base case comes out unchanged. The drop's case
files are generated and never committed.

A change to a patched base file must be carried into the series, so that
the series still applies without fuzz.
