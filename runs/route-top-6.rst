Route-top-6: the top's layout of the mended RTL (layout e10)
============================================================

Commit ``4d2dc1a`` (the RTL of ``crossings-1``), built in the project's build
folder with ``make views-top sources-top`` on the tile views of
``signoff-tile-7``, which are those of the release, byte for byte. The
flow's scripts and settings are those of layout e9 (``route-top-5``); only
the RTL changed, by three flops and the logic around them.

A first build of commit ``3325c5b``, before the register file's mend of
``4d2dc1a``, was routed too and not kept. Its partial sign-off run
(``--only slack,electrical``, stopped once the functional session at SS had
written its report) read the functional setup at SS 2.3 ps short on one
collector register, behind three
hold cells that the flow had put after the collector's reset gate and the
last of which drove an 8 fF wire:

.. code-block:: text

   u_tile_4/vec_data[435] (prs_tile) ... _24767_/Y (AND2x2) hold44748 hold46073 hold47621 (HB1xp67, 8.15 fF)
   u_collector.vec_data[435]$_SDFF_PP0_/D    -0.0023   slack (VIOLATED)

On layout e10 sign-off reads no setup miss (``signoff-top-9``).

Results
-------

From ``build/flow/prs_top/logs/asap7/prs_top/base/``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3228 hold buffers.          (behind the tree)
   [INFO RSZ-0032] Inserted 937 hold buffers.           (extracted routes)
   route_repair.tcl: round 1: setup -0.0 ps, hold 10.6 ps, 0 slew violations
   route_repair.tcl: capture round 6: 7 ends short of 15 ps of hold
   route_repair.tcl: capture end u_collector.vec_data[294]$_SDFF_PP0_/D left at 12.2 ps of hold: its path starts at no tile pin
   route_repair.tcl: functional constraints again: setup -0.0 ps, hold 12.1 ps
   [INFO GRT-9038] Overflow: 376 tracks on 369 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   slow    setup WNS    -0.0 TNS       0.0 (worst   -0.0)  hold WNS     0.0 TNS       0.0 (worst   31.6)
   fast    setup WNS     0.0 TNS       0.0 (worst  120.2)  hold WNS     0.0 TNS       0.0 (worst   11.9)

.. list-table::
   :header-rows: 1

   * - Figure
     - e9 (``route-top-5``)
     - e10
   * - Hold cells, behind the tree and on the extracted routes
     - 2,079 and 4,442
     - 3,228 and 937
   * - Global-route overflow at the router's stop
     - 3,077 tracks
     - 376 tracks on 369 edges
   * - Detailed-route violations
     - 0
     - 0

The capture-mode pass left six collector ends at 12.2 to 14.7 ps of hold,
under its 15 ps margin, because their paths start at no tile pin, where a
delay cell would slow every other path into the register. The global
route's overflow fell with no change to the flow; it is a figure of this
placement, not a fourth attempt at its cause, and the ``grt_overflow`` row
stays open.

The build took about 19 minutes on 4 threads from synthesis to the views.
