=====================================
Slew and load repair after routing
=====================================

.. sectnum::

Violations
==========

The routed layout of run ``route4`` passed every sign-off check except the
electrical one. The antenna loop after detailed routing
(``MAX_REPAIR_ANTENNAS_ITER_DRT = 5``) adds buffers and diodes after the last
slew repair, and the nets that it touched break the limits. The sign-off
report gave these lines::

    slew/func/ss_100C_1v60: 87 pins over; worst antbuf14756/A 2.09 ns (at most 1), ANTENNA_34/DIODE 2.09 ns
    capacitance/func/ss_100C_1v60: 12 pins over; worst load_slew13142/X 419.1 fF (at most 353.4), rebuffer1747/X 386.3 fF (at most 330.5)

The typical corner had 26 pins over on the same nets. Shift mode had the same
misses and also ``scan_in[0]`` at 419.9 fF, against the 353.4 fF limit of the
``buf_4`` that drives every input.

Script
======

``make eco`` runs ``flow/eco_electrical.tcl`` on the routed database. The
routed views are first kept in ``route/pre_eco/``, and every later run starts
from those copies. The results are written to ``eco/`` and then replace the
views in ``route/``, so sign-off and the later targets read them unchanged.
The stage has its own stamp (``stamps/eco.sha``). The steps are:

1. The constraints of ``constraints/flow.sdc`` are read after the tree, with
   the platform's RC values, and the layout is extracted with its rules.
2. Fillers are removed and an incremental global route is opened.
   ``repair_design`` runs with a margin of 20% on slew and load, so that the
   diodes of the next antenna round stay within the limits.
3. The load of ``scan_in[0]`` is measured, and a ``buf_4`` is placed halfway
   along its wire if the load is over the limit less the margin.
4. Unchanged cells are locked, the fences are rebuilt and legalization runs,
   and then the fences are removed again, as before the tree.
5. The wires of every net on a new, moved or resized cell are removed, the
   global route is closed, and detailed routing and the antenna loop follow.
6. Fill is placed, the supply is connected, and the layout is extracted
   again for the report.

The GDS is merged by the stock flow's step from a DEF under
``orfs/results/sky130hd/repair_analyzer/eco``, because the layer file finds its
LEFs relative to the DEF. Pin shapes are then copied to datatype 20.
``make check-clock`` takes the ECO's SPEF once it exists.

Results
=======

The ECO of run ``eco1`` took under a minute. Repair worked on the placement
estimate, since the routed nets carry no estimate::

    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 32 instances.
    [INFO RSZ-0038] Inserted 59 buffers in 58 nets.
    ECO scan_in[0] load 152.9 fF, limit 282.7 fF
    ECO nets rerouted: 209
    [INFO GRT-0012] Found 11 antenna violations.
    [INFO GRT-0302] Inserted 12 jumpers for 11 nets.
    [INFO GRT-0015] Inserted 1 diodes.

The figures of both runs are given in the table below. The flow's own
extraction is run on ``constraints/flow.sdc`` at the slow corner.

==============================================  ==============  ==============
Figure                                          ``route4``      ``eco1``
==============================================  ==============  ==============
Sign-off slew misses, func at ss                87              not run
Sign-off load misses, func at ss                12              not run
Sign-off slew misses, tt                        26              not run
Worst slew, flow extraction                     0.68 ns         0.80 ns
Setup slack, flow extraction                    n/a             0.190 ns
Detailed-routing violations                     0               0
Antenna violations (router's check)             0               0
Gcell edges over the adjusted capacity          8,880           12 (ECO nets)
==============================================  ==============  ==============

Open points
===========

The flow's extraction reads these nets far lighter than sign-off does. It
found no miss before the repair (worst slew 0.68 ns) and gave ``scan_in[0]``
152.9 fF where sign-off gives 419.9 fF, so no buffer was placed on that port.
The repair therefore rests on the placement estimate with its 20% margin, and
whether it clears the sign-off misses is not known yet.

The sign-off checks (electrical, slack, routing, antenna, placement and DRC)
were not run on ``eco1``, because a whole sign-off run of ``route4`` was still
active. The build copy at ``/var/cache/ijolite/eco/build`` was given stamps
rewritten for its own folder, with the same content sums, so that ``make eco``
did not redo the earlier stages.

Second round with the PDK's extraction rules
============================================

The flow's extraction found no miss on the nets that sign-off flags, because
the platform's rules read them at about half the capacitance of the PDK's
max rules, which sign-off uses. Run ``eco2`` extracts with the PDK's max
rules instead. Repair then found 114 slew and 3 load violations and inserted
94 buffers in 93 nets; 332 nets were rerouted, detailed routing ended with 0
violations, and 15 antenna violations were mended. The sign-off checks of
the result (``--only electrical,slack,routing,antenna,placement,parasitics``)
are given in the table below.

==============================================  ==============  ==============
Figure                                          ``route4``      ``eco2``
==============================================  ==============  ==============
Slew misses, func at ss                         87              75
Load misses, func at ss                         12              13
Slew misses, tt                                 26              24
Worst slew, at ss                               2.09 ns         2.091 ns
Worst load                                      419.1 fF        420.4 fF
Setup and hold slack, routing, antennas         pass            pass
==============================================  ==============  ==============

The worst misses did not move. The worst slew is on the net of
``scan_in[0]``, which the antenna loop gave a diode and a buffer 750 um from
the port, where the chain starts at the southwest corner; the input is held
by case analysis in both the flow's and sign-off's functional mode, so repair
leaves the port's net alone, and the script's own measure read 161.7 fF where
sign-off reads 420.1 fF. The worst load is a repair buffer driving a long
wire to the next one. The stage is kept as ``make eco`` but is not part of
``make signoff``'s default path, and DRC and LVS were not run on its result.
The next round buffers ``scan_in[0]`` at the port unconditionally, re-orders
the chains so that each starts near its pin, and takes the limits from
sign-off's own parasitics (its SPEF per corner) rather than a second
extraction.

Third round with sign-off's parasitics
======================================

Run ``eco3`` reads sign-off's own slow-corner SPEF of ``route4`` in place of
a second extraction, and always buffers ``scan_in[0]`` halfway along its
wire. Repair then found 128 slew and 29 load violations, resized 95 cells
and inserted 159 buffers in 123 nets, and 359 nets were rerouted with 0
detailed-routing violations. The sign-off checks of the result are given in
the table below.

==============================================  ==============  ==============
Figure                                          ``route4``      ``eco3``
==============================================  ==============  ==============
Slew misses, func at ss                         87              30
Load misses, func at ss                         12              8
Slew misses, tt and ff                          26 and 0        23 and 8
Worst slew, at ss                               2.09 ns         2.563 ns
Worst load                                      419.1 fF        498.5 fF
Setup slack, func at ss                         +0.497 ns       -0.542 ns
==============================================  ==============  ==============

The round cut the count of misses but made the worst ones worse, and broke
setup on the count SRAM's port-1 read of plane 0, whose capture register
sits far from the macro's pins; the new buffers' wires were sized from the
global router's estimate, which reads lighter than sign-off. The ECO does
not converge in this form and was stopped; the layout of record stays
``route4``. Two causes lie ahead of the ECO and belong in the flow: the
capture registers of the SRAMs are not held at the macros' pins, and the
first scan chain starts at the far corner from its pin.

Stage removed
=============

The ECO stage (``make eco`` and ``flow/eco_electrical.tcl``) has been
removed from the Makefile and the flow, because nothing uses it. The repair
it was meant for runs inside the flow, as the hook after detailed routing
(tools/README.rst): it extracts the routed layout with the kit's maximum-RC
rules and sign-off's via resistances, every net exactly, repairs slew, load,
setup and hold, routes and extracts again, and undoes a round that loses a
met check. From global routing on the layout aims at a slew of 0.9 ns
against sign-off's 1.0 ns, for the fill and extraction that come after the
last repair. With both, sign-off's electrical check passed on the trial
layouts of both revisions (runs ``pad1``, ``pad2`` and ``slew3`` of the
drop's routing record) and on the clean runs of release 1.0 (run
``clean-e640ed0``). Should a miss remain on a signed-off layout, an ECO
stage on the routed database would come back as a scripted stage of its
own.
