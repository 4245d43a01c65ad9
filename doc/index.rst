=============================
Ijolite-RA Repair Analyzer
=============================

The repair analyzer is the bad-column and bad-block repair block of the
fail-processing ASIC of a NAND flash tester, in sky130hd at 83.3 MHz. Its
documents are the following:

* Ijolite-RA Repair Analyzer: Specification, which describes the design, its
  measured size, its floorplan as placed, its clocking and its verification
  plan.
* Ijolite-RA Repair Analyzer: Interface, which gives every port, transfer and
  register, fully enough to verify the block from it.
* Ijolite-RA Repair Analyzer: Design Review, which lists the faults found in
  the plan, their fixes and what covers them so far.
* Ijolite-RA Repair Analyzer: Integration Notes, which give what the chip
  must connect and provide, and the hand-off views.
* Ijolite-RA Repair Analyzer: Revisions, which gives each revision's
  changes, its targets and results at both grades, and its own checks.
