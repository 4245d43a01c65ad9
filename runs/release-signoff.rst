=========================================
Both revisions signed off: release 1.0
=========================================

.. sectnum::

Run
===

Run ``clean-e640ed0`` is ``make signoff SIGNOFF_ARGS=--record`` in a clean
checkout of commit ``e640ed0``, on eight threads. It rebuilt the base from
synthesis to the GDS, ran the sign-off command and the project's own checks
on it, then did the same for the drop from its patched sources, with the
drop's [frozen] table held to the base's routed DEF of the same build
folder.

The drop's first sign-off failed two checks that its layout does not decide:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail files: 1 named files do not exist: flow/config.mk
   FAIL  crossings    6 of 7 items passed
         fail unlisted/func: 3 crossings with no [[crossing]] entry:
         u_cfg_sync.holding[74] (pclk) to u_cfg_sync.ecc_allowance[2] (clk).

The copy of the sources that the drop signs off from held no flow settings,
and the drop's ECC allowance, copied from the pclk holding register with
the rest of the configuration, was no destination of that crossing's entry.
Commit ``1aeec24`` copies flow/ with the sources and adds a seventh patch to
the series that lists the allowance. The drop's sign-off then ran again on
the same layout (``make REV=drop signoff-revision``), and its own checks with
it.

Results
=======

The table below gives the sign-off figures of both revisions (setup at ss,
hold at ff, in each mode) and the project's own checks.

====================================  =========================  =========================
Figure                                Base                       Drop
====================================  =========================  =========================
Verdict                               SIGNOFF PASS, 28 passed    SIGNOFF PASS, 29 passed
Not applicable                        lock, frozen, rebuilt,     lock, rebuilt, levels,
                                      levels, faults, record     faults, record
Setup, func at ss                     +1.348 ns                  +1.228 ns
Hold, func at ff                      +0.140 ns                  +0.128 ns
Setup, shift at ss                    +15.348 ns                 +16.154 ns
Hold, shift at ff                     +0.140 ns                  +0.128 ns
Mean arrival at port registers, ss    3.197 ns                   3.148 ns
Skew (sign-off)                       0.390 ns                   0.360 ns
Insertion min / mean / max, ss        2.887 / 3.019 / 3.205 ns   2.900 / 3.001 / 3.228 ns
Insertion, tt / ff latest             1.869 / 1.320 ns           1.891 / 1.337 ns
Skew, ss (check)                      0.318 ns                   0.328 ns
Static IR drop                        0.54% (9.7 mV)             0.54% (9.8 mV)
Power at tt (SRAMs), estimate         119.7 mW (85.0 mW)         124.2 mW (85.0 mW)
Router DRC, KLayout DRC, LVS          0, clean with density,     0, clean with density,
                                      clean                      clean
Logic cells                           40,920                     43,141
Placed cells, taps included           66,032                     68,338
Utilization at placement              42.12%                     44.78%
Floorplan check                       all passed                 all passed
Scan shift, routed netlist            8 of 8 chains flush        8 of 8 chains flush
Four-state check                      passed                     passed
Coverage, lines / branches            99.3% / 98.0%              99.3% / 98.1%
Mutants, all / control                100% / 90%                 96.7% / 90%
====================================  =========================  =========================

The insertion figures come from the clock check (nominal delays, the flow's
parasitics), the skew and mean arrival marked sign-off from the command. The
SRAM figures rest on its typical-only view. The record check was not
applicable, because the run wrote the record (``--record``); the drop's rows
were written again by a sign-off of the drop's bench, size, placement,
exceptions, slack, power and routing checks with ``--record`` on the same
layout, since the first rows were lost when the drop's sources were copied
anew. Lock is not applicable in a clean checkout that has no locked files
beside it; ``signoff lock`` passes in the working checkout.

Hand-off views
==============

``make views`` and ``make REV=drop views`` wrote each revision's views in
that build folder, and ``make check-views`` read each revision's back in a
parent design: all passed. ``make check-views-damaged`` caught each of its
ten damaged copies of the base's views.

Release run
===========

Run ``release-055d212`` is ``make signoff SIGNOFF_ARGS=--release`` in a clean
checkout of commit ``055d212``, the release commit, on eight threads. It
rebuilt both revisions from synthesis and ran the sign-off command with its
release bars, then the project's own checks, on each:

.. code-block:: text

   SIGNOFF PASS repair_analyzer-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff and own checks: pass
   SIGNOFF PASS repair_analyzer-drop: 30 passed; not applicable: lock, rebuilt, levels, faults
   signoff and own checks: pass
   sign-off of base drop: pass

The run took 36 minutes 13 seconds. Both routed DEFs are byte for byte those
of run ``clean-e640ed0``, and the record check found every recorded figure
of both revisions within its bound (16 of 16 items on each). The checkout
stood beside the locked files, so the base's lock check ran and passed; the
drop signs off from the copy of its sources in the build folder, which has
no locked files beside it, so its lock check is not applicable.

Still open
==========

- The drop's draw of mutants had one survivor (survivor 7, in the input
  stage: the stream's end signalled while the last beat is still due). After
  the release, case ``last_beat`` of the ``stalls`` run (base, commit
  ``9afd9e9``) and case ``ecc_last_span`` of the same run (drop's series)
  send a region's last beat after a gap of 31 cycles. Run by hand with the
  mutant in place, each fails on plane 3's result words. In the drop the end
  level holds the span filter busy, so only a span judged before its last
  word shows the early end. The drop's bench, coverage and mutant checks,
  run again with the new series, passed with no survivor but the two
  listed as equivalent (100% of all mutants, 90% of control ones); the
  whole sign-off has not run again on these commits.
- The leaves under the gates take 0.85 to 1.27 ns on average at ss, over
  their 0.8 ns share of the plan; the insertion delay meets its cap by
  0.27 ns (drop) and 0.30 ns (base).
