route-top-7: one cell swapped on the routed top (layout e12)
============================================================

Commit ``26dd29f``: layout e10 (``route-top-6``) with one cell swapped on its
routed database, built in the project's build folder with ``make final-top
views-top`` on 2026-12-23. Only the final stage ran again (its input stamp
changed), from the unchanged ``5_route.odb``; the stage took about six
minutes on 4 threads, the views three more.

Cause
-----

``signoff-top-9`` failed one check, electrical: at SS in every mode, the
delay cell ``u_collector_stage_3/hold54697`` (``HB3xp67``), which hold repair
had put just behind tile 3's ``vec_data[58]`` pin, reached its only load,
``u_collector_stage_3/_0059_/B`` (``OR3x1``), at 325.5 ps against the 320 ps
limit. The cell sat at (522.72, 165.24) um and its load at (522.94,
99.90) um, so it drove 65 um of wire, 13.3 fF of the net's 13.8 fF.

A slew round at the end of the route stage had been tried first (e11,
``signoff-top-9``); it touched 2,522 nets and cost 11.5 ps of setup, so it
was dropped. This time only that cell changes.

Choice of cell
--------------

Each candidate was put in the cell's place in the timer on sign-off's own
parasitics of e10 (``parasitics/SS.spef`` and ``FF.spef`` of
``signoff-top-9``), with the port drivers and each mode's constraints, and
the path through the cell was timed. Slacks in ps, slews at the OR gate's pin
in ps:

.. list-table::
   :header-rows: 1

   * - Cell (width, um)
     - Slew at SS
     - Hold at FF, func
     - Hold at FF, capture
     - Setup at SS, func
   * - ``HB3xp67`` (0.324), as laid out
     - 325.4
     - 129.6
     - 104.1
     - 334.3
   * - ``HB4xp67`` (0.378)
     - 327.9
     - 139.7
     - 114.2
     - 301.9
   * - ``BUFx2`` (0.270)
     - 118.4
     - 78.4
     - 52.9
     - 485.9
   * - ``BUFx3`` (0.324)
     - 86.0
     - 71.6
     - 46.1
     - 502.2

The shift mode times no path through the cell. The delay cells all drive
alike, so none of them mends the slew. ``BUFx3`` has the delay cell's width
and site, so it takes its place with no cell moved and no filler changed,
and the path keeps 46 ps of hold or more.

The stage
---------

``flow/prs_top/route_eco.tcl`` runs in place of the fill stage, which on this
platform only copies the routed database. It reads ``route_eco.swaps``,
checks each swap (the master that the instance has now, the new master's
size, site and pins), swaps the master, destroys the wires of the two nets
on the cell's pins and routes them again, incrementally in the global and
the detailed router. From ``build/flow/prs_top/logs/asap7/prs_top/base/``:

.. code-block:: text

   route_eco.tcl: u_collector_stage_3/hold54697: HB3xp67_ASAP7_75t_R to BUFx3_ASAP7_75t_R
   route_eco.tcl: 1 cells swapped, 2 nets to route again: _04528_ u_collector_stage_3/net54132
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   (final report, extracted)
   slow    setup WNS    -0.0 TNS       0.0 (worst   -0.0)  hold WNS     0.0 TNS       0.0 (worst   31.6)
   fast    setup WNS     0.0 TNS       0.0 (worst  120.2)  hold WNS     0.0 TNS       0.0 (worst   11.9)

The final DEF differs from e10's in 43 lines: the instance's master and the
two nets' wires, which now run on M2 to M5 beside the cells rather than up
to M7. The final report's figures are e10's to the digit. Of the views, the
LEF and SDC are unchanged; the netlist differs in the one master and each
timing model in one arc value by under 0.01 ps.

On the flow's own extraction of e12 (``6_final.spef``), read into the timer
with the port drivers and the functional constraints:

.. code-block:: text

   SS  u_collector_stage_3/_0059_/B slew 58.2 ps   hold54697/Y slew 52.0 ps
   SS  no max slew or capacitance violator
   FF  path through the cell: hold +68.7 ps (func), +43.1 ps (capture)

The same probe reads the design's worst capture-mode hold at FF as
-13.2 ps on both e10 and e12: the probe lacks part of sign-off's
capture-mode setting, since sign-off read +1.9 ps on e10, so it shows only
that the swap did not move the figure. Sign-off's own reading of e12 is
``release-2``.
