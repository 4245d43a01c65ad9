=====================================================
Sign-off with the designed trunk, metal fill and ECO
=====================================================

.. sectnum::

Runs
====

All runs below have the frozen RTL and outline and the designed clock trunk
(run record of the clock trunk). Each was built with ``make route`` and
judged by the sign-off command, whole or with ``--only``.

``trunk4``
    Metal fill by the platform's density rules (``USE_FILL = 1``).
    SIGNOFF FAIL on three checks:

    .. code-block:: text

       FAIL  electrical   17 of 19 items passed
               fail slew/func/ss_100C_1v60: 14 pins over; worst
               g_lane[0].u_lane.u_list.held_column[2]$_DFFE_PP_/SCE 1.407 ns (at most 1),
               antbuf18565/A 1.33 ns (at most 1)
       FAIL  lvs          9 of 10 items passed
               fail gds/wires: 4 shapes of the database are missing from the GDS:
               met2 fill, which belongs on layer 41/28, met3 fill, ... met5 fill
       FAIL  drc          2 of 3 items passed   (the same gds/wires item)

``trunk5``
    Slew and load repaired again after the antenna repair at global
    routing: electrical got worse, 62 pins over (worst 2.985 ns).

``trunk6``
    Antenna repair with diodes only: 979 diodes; 19 pins over (worst
    1.459 ns, on a net with a diode and a load gate from the router's own
    antenna loop).

``trunk7``
    Repair on the detailed routes (tools/ hook after detailed routing) and
    the fill on its layers. Whole run: see the last section.

Causes and fixes
================

Fill layers
    The GDS merge's layer map has no entry for fill, so the fill shapes
    went to numbers of the merge's own choosing (7/28 to 13/28). A run-time
    copy of the layer map now maps met1 to met5 fill to 36, 41, 34, 51 and
    59, datatype 28. The kit's density rules now run too (``[decks]
    density``).

Slew after antenna repair
    The fill was not the cause: with the FILLS section taken out of the DEF
    of ``trunk4``, electrical still failed on the same 14 pins. Of those,
    six were inputs of antenna repeaters (``antbuf*``) and one the scan
    enable pin of a register whose net reached a diode 977 um away, where
    legalization had carried it out of a full channel. Antenna repair comes
    after every slew repair of the flow, and the flow's extraction reads
    less wire capacitance than sign-off's maximum-RC rules. Repairing again
    at global routing (``trunk5``) added 313 buffers into full channels and
    made it worse; diodes alone (``trunk6``) added capacitance. The fix is a
    repair on the detailed routes with sign-off's extraction at the slow
    corner: on ``trunk7`` it found 11 pins at or over its margins after
    routing, repaired them in one round (22 buffers, 12 cells resized) and
    kept setup +1.126 ns and hold +0.139 ns by its own figures.

Sign-off of run trunk7
======================
On run ``trunk7`` the whole command passed 30 checks; it failed only on the
[frozen] table, which the base's configuration then held and which named
the base's own routed DEF as its start:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's density deck bounds each metal from above, over the
           whole die; it has no minimum and no windows
   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   PASS  record       16 of 16 items passed

The table now stands only in the drop's copy of the configuration (patch
0006 of the drop's series). The figures of ``trunk7``: setup +1.321 ns at ss
(func), hold +0.131 ns at ff, shift setup +15.540 ns, clock latency 3.366 ns
and skew 0.346 ns by sign-off, IR drop 0.55%, power 119.86 mW, router DRC
0. The insertion-delay check read 3.021 / 3.177 / 3.377 ns at ss with
0.356 ns of skew.

Clean checkout
==============

Run ``clean-4cedb55`` is ``make signoff`` in a fresh clone of commit
``4cedb55``, from an empty build folder: synthesis to GDS and the whole
command in 22.5 minutes on 8 threads. Its figures equal those of
``trunk7``. The command's lines, as printed, less the lock check's, which
was not applicable in the clone:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  macros       7 of 7 items passed, 108 s
   PASS  crossings    7 of 7 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  corners      12 of 12 items passed, 137 s
   PASS  slack        45 of 45 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  constrained  19 of 19 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  exceptions   3 of 3 items passed, 245 s
   PASS  sdc          21 of 21 items passed, 246 s
   PASS  power        4 of 4 items passed, 409 s
   PASS  routing      6 of 6 items passed, 423 s
   PASS  gatesim      24 of 24 items passed, 424 s
   PASS  ir           2 of 2 items passed, 503 s
   PASS  rtl          7 of 7 items passed, 517 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  lvs          10 of 10 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS repair_analyzer-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks on the same layout all passed: the clock check at
ss, tt and ff in both modes (ss: 3.021 / 3.177 / 3.377 ns, skew 0.356 ns),
the floorplan check, the scan shift of the routed netlist (8 of 8 chains
flush) and the four-state check. ``make views check-views`` then wrote the
views and read them back at ss, tt and ff, all passing.

Run ``clean-1193837`` repeated ``make signoff`` from a clean checkout of
commit ``1193837``, in which one option of the tree builder had moved from
the layout's configuration to the tool settings. The builder was called with
the same arguments, the routed DEF was identical byte for byte to that of
``clean-4cedb55``, and the run gave SIGNOFF PASS (29 passed) with every own
check passing, in 21.5 minutes.
