=================================
Drop: first routing attempt
=================================

.. sectnum::

Run
===

Run ``drop-route1`` is ``make REV=drop signoff`` in the clean checkout of
commit ``4cedb55`` (run ``clean-4cedb55``), after the base had signed off in
the same build folder. The drop's sources came from the patch series (six
patches), synthesis and placement passed, and the clock step built the
designed trunk. Global routing then stopped, so no layout was signed off:

.. code-block:: text

   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill,
   up to 245% near (1794.0, 690.0) um.
   [INFO GRT-9011] Tightest area (1794.0, 690.0) (1821.6, 717.6) um: 245% of what
   detailed routing can fill; 5.3% of the die is above 100%.
   [WARNING GRT-1285] 1142 nets must cross the edge of the area from (462.3, 0.0)
   to (1807.8, 1580.3) um, but at these settings the router counts 980 tracks
   across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The base's own global routing in the same flow peaked at 142% near
(1890.6, 690.0) um and finished (run ``clean-4cedb55``).

Diagnosis so far
================

The tightest area lies where the east channel between the SRAM columns meets
the channel between the rows, beside the list SRAM of plane 1. The cut at
x = 462 um is the west count SRAMs' inner edge: nets between the edge
channel and the rest of planes 0 and 2 can pass it only through the margins
and the channel between the rows.

The drop's new logic, the codeword-span filter of each front end, follows
its lane into the lane's fence. Its 210 registers a lane (counted on the
placed database) stand in the column channel and the south margin for the
south planes (136 and 74 in plane 0, 140 and 70 in plane 1) and in the
channel between the rows for the north planes (209 each). The filter sits on
the fail-beat path from the input stage in the spine to the compressor, so
in the south planes the beats now run from the spine into the column channel
and back to the compressor through the mouths that were already the base's
most crowded places.

Further runs
============

``drop-route2``
    ``make REV=drop route`` at commit ``1193837`` stopped before synthesis:
    the series' documentation patch no longer applied, because that commit
    had changed two paragraphs that the patch touches. The patch was made
    again from the present documents (commit ``59b37f3``), and CI now applies
    the whole series (step ``ci-drop``).

``drop-route3``
    The four filters placed in the spine (their lanes' names added to the
    spine's parts in the fence script, a trial that was not committed). All
    but three of their 840 registers went to the spine. Global routing
    stopped again, worse: up to 232% near (924.6, 841.8) um, at the corner
    of plane 2's list SRAM on the spine's west edge, with 6.4% of the die
    over capacity and 1,238 nets across the x = 462 um cut with 977 tracks.

``drop-route4``
    The four filters in a region of their own (inclusive, 200 um tall,
    across the spine at its south end, beside the input stage), the rest of
    the fence script unchanged; a trial that was not committed. 2,247 cells
    joined the region. Global routing improved but stopped again: up to 149%
    near (910.8, 841.8) um, 5.0% of the die over capacity, and the cut at
    x = 462 um short (1,207 nets, 955 tracks).

Not done
========

The drop does not route in the frozen outline with the present flow. The
filters loose in the spine or in their fences overloaded a channel mouth;
kept beside the input stage they overloaded it far less, and the cut beside
the west count SRAMs stayed short of tracks in all three runs. The base's global
routing reported the same cut short (1,288 nets, 991 tracks) while the
leaves of the clock tree had the builder's non-default rule (run ``trunk1``
of the clock trunk's record), and no shortage there once they lost it. That cut is
crossed only through the margins and the channel between the rows. Which
nets cross it was not counted; the count unit of plane 0, for one, had 157
of its registers in the edge channel in ``drop-route1``, and its other cells
are across the cut. Remaining candidates, none tried: the filter region of
``drop-route4`` together with keeping the count units out of the edge
channels, fewer tracks taken by the clock tree there, and wider soft
blockages at the channel mouths. Until the drop routes, its sign-off variant
(the drop's copy of the configuration with a [frozen] table for pins, pin
order and outline) has not run on a layout.
