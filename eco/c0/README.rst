=============================
Revision c0: Patch Series
=============================

Revision c0 is the next full mask set after b0. It holds b0's function, and
synthesis turns the load enables of its register banks into clock gates. ID
reads 0x494A0300. No port, pin, memory or clock is added, and every bench run
gives b0's result stream and register reads cycle for cycle. The register
gates are given in the Specification, section 12.10 onwards.

The c0 series patches b0's copy of the sources, made by ``eco/b0/apply.sh``,
and its patches apply in the order below.

=====  ==========================  ==========================================================
No.    Patch                       Changes
=====  ==========================  ==========================================================
0001   rtl-revision-c0             ID constant
0002   model-revision-c0           ID of the reference model and its test
0003   testbench-c0-id             Expected ID in the top-level testbench and the top smoke
                                   test
0004   docs-c0                     Specification and Interface document
0005   signoff-c0                  Power goal of each grade
0006   rtl-repair-pass-gate        Clock gate of each front end's must-repair pass, with its
                                   assertions and the count SRAM's port 1 gate check
=====  ==========================  ==========================================================

The must-repair pass's gate is in the RTL (0006), and its enable covers every
cycle in which a register of the pass would load in b0. The register-bank
gates are not in the RTL. The Makefile gives synthesis the gate
cell and the bank sizes for c0 alone (``GATE_*``), with the registers that
stay ungated in ``flow/gating/``: the units of ``ungated_units.txt`` and the
banks of ``kept_banks.txt``, which ``make REV=c0 kept-banks`` writes from a
trial synthesis and b0's 100 MHz sign-off.

``eco/c0/apply.sh DIR`` runs ``eco/b0/apply.sh DIR`` first, keeps b0's case
files aside, applies the c0 patches with ``patch -p1 --fuzz=0`` and stops at
the first hunk that fails. It then runs the case generator in the copy, and
every case file must come out byte for byte as b0's.
