route-top-5: the capture-mode hold pass with a 15 ps margin (layout e9)
========================================================================

Commit ``947a1ae``, built in the project's build folder with ``make
views-top`` on the tile views of ``signoff-tile-6`` (unchanged since
commit ``929f61f``).

Why
---

On layout e8 (``route-top-4``) the flow's capture-mode pass in
``flow/prs_top/route_repair.tcl`` padded the return lockup latches and the
collector's registers to 5 ps of hold in the capture mode, and the whole
sign-off run ``signoff-top-7`` read four collector ends from tile 3
(``u_tile_3/vec_data[526]`` to ``u_collector.vec_data[526]``) 0.7 ps short
at FF. Sign-off read those ends 5.7 ps worse than the pass had left them:
the flow's timer and OpenSTA differ on generated-clock inputs by a
reconvergence credit and on how a port delay's reference pin is read
(``correlation-1``). The margin is raised to 15 ps, above that gap with
room for the spread from one layout to the next.

The pass was also mended in three ways that the review of e8 found:

- It puts no delay cell on an end whose path starts at no tile pin, where
  a cell on the end's own pin would slow every other path into that
  register too; such ends are listed in the log. On e9 there were none.
- It takes the 10 ps hold uncertainty off the test clocks again after the
  pass, so that the later reports of the route stage do not read it.
- It restores the phases' asynchronous clock groups by reading the
  ``set_clock_groups -asynchronous`` commands from the flow's constraint
  files, so that no second copy of that line stands in the script.

Results
-------

The stages before the pass are those of e8, cell for cell: 2,079 hold
cells behind the tree, none on the global routes and 4,442 on the
extracted routes, from the same ``RSZ-0032`` lines. From
``build/flow/prs_top/logs/asap7/prs_top/base/5_2_route.log``:

.. code-block:: text

   route_repair.tcl: round 1: setup -0.0 ps, hold 10.2 ps, 0 slew violations
   route_repair.tcl: capture round 1: 94 ends short of 15 ps of hold
   route_repair.tcl: capture round 2: 19 ends short of 15 ps of hold
   route_repair.tcl: capture round 3: 8 ends short of 15 ps of hold
   route_repair.tcl: capture round 4: 0 ends short of 15 ps of hold
   route_repair.tcl: 121 delay cells for hold in the capture mode
   route_repair.tcl: capture mode after the pass: hold -224.7 ps, setup -145.5 ps
   route_repair.tcl: functional constraints again: setup -0.0 ps, hold 10.2 ps

The "capture mode after the pass" line is the worst of every end under the
flow's constraints with the capture mode's case analysis, which hold no
budget at the tiles' reset pins and none of the capture mode's port
budgets; those ends are left to sign-off, as on e8 (``route-top-4``). The
flow's final report on the extracted routes after the last detailed route:

.. code-block:: text

   slow    setup WNS    -0.0 TNS       0.0 (worst   -0.0)  hold WNS     0.0 TNS       0.0 (worst   40.0)
   fast    setup WNS     0.0 TNS       0.0 (worst  175.2)  hold WNS     0.0 TNS       0.0 (worst   10.2)

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - e8 (``signoff-top-7``)
     - e9
   * - Delay cells of the capture pass
     - 35
     - 121
   * - Hold cells in all
     - 6,556
     - 6,642
   * - Top cells placed (sign-off ``placement``)
     - 36,576
     - 36,662
   * - Cell area of the top, um2
     - 4,100.9
     - 4,105.9
   * - Wire length, um
     - 1,886,366
     - 1,886,494
   * - Hold at FF, capture mode (sign-off)
     - -0.7 ps, tile 3 ``vec_data[526]`` into the collector
     - +7.9 ps, tile 7 ``vec_data[460]`` into the collector
   * - Hold at SS, capture mode (sign-off)
     - +21.2 ps
     - +39.0 ps
   * - Setup at SS, func mode (sign-off)
     - +12.1 ps
     - +13.4 ps
   * - Hold at FF, func and shift modes (sign-off)
     - +9.8 ps
     - +9.8 ps

The sign-off figures of e9 come from the runs of ``signoff-top-8``, those of
e8 from ``signoff-top-7``. Sign-off read the worst capture-mode end at FF
7.1 ps below the 15 ps that the pass left, so the gap between the two
timers on these ends is 5.7 to 7.1 ps over the two layouts; the margin
keeps about 8 ps over it.
