route-top-8: the top's layout of the three-stage core reset synchronizer (layout e13)
======================================================================================

Commit ``db8b98d``, built in the project's build folder with ``make
views-top sources-top`` on the tile views of ``release-3``, which a rebuild
on this machine gave byte for byte. The RTL differs from that of layout e12
by one flop, the core reset synchronizer's third stage. The flow's scripts
and settings are those of e10 and e12, except that the final stage runs the
platform's fill stage: the swap list of e12 names a hold cell of that
layout, and this one reads no slew miss without it. The list and its
script stay in the tree and run at commit ``81c705e``, or on a later layout
with ``TOP_ECO_SWAPS`` set to a list of its own.

Results
-------

From ``build/flow/prs_top/logs/asap7/prs_top/base/``:

.. code-block:: text

   [INFO RSZ-0032] Inserted 1799 hold buffers.          (behind the tree)
   [INFO RSZ-0032] Inserted 3752 hold buffers.          (extracted routes)
   route_repair.tcl: round 1: setup -0.0 ps, hold 11.2 ps, 0 slew violations
   route_repair.tcl: 94 delay cells for hold in the capture mode
   route_repair.tcl: capture mode after the pass: hold 11.2 ps, setup 57.4 ps
   route_repair.tcl: functional constraints again: setup -0.0 ps, hold 11.2 ps
   [INFO GRT-9038] Overflow: 508 tracks on 494 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   slow    setup WNS    -0.0 TNS       0.0 (worst   -0.0)  hold WNS     0.0 TNS       0.0 (worst   21.4)
   fast    setup WNS     0.0 TNS       0.0 (worst  124.1)  hold WNS     0.0 TNS       0.0 (worst   11.2)

.. list-table::
   :header-rows: 1

   * - Figure
     - e10 and e12 (``route-top-6``, ``route-top-7``)
     - e13
   * - Hold cells, behind the tree and on the extracted routes
     - 3,228 and 937
     - 1,799 and 3,752
   * - Capture-mode delay cells
     - not listed
     - 94
   * - Global-route overflow at the router's stop
     - 376 tracks on 369 edges
     - 508 tracks on 494 edges
   * - Detailed-route violations
     - 0
     - 0

The hold cells moved from the repair behind the tree to the repair on the
extracted routes, and there are 1,386 more in all. One flop more gave a
different placement with the flow's settings unchanged, so this is a
figure of this placement. The global route's overflow is too, and the
``grt_overflow`` row stays open.

Sign-off's timing groups on this layout, ``signoff run signoff/prs_top.toml
--only timing -j 8``, all passed in 52 minutes. The electrical and slack
groups had passed after 30 minutes, before the first release attempt was
started. The worst slew at SS is 302.7 ps, at
``u_collector_stage_3/_0332_/C`` against the 320 ps limit, so no cell swap
is needed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1794 s
   PASS  parasitics   3 of 3 items passed, 1796 s
   PASS  slack        57 of 57 items passed, 1796 s
   PASS  corners      14 of 14 items passed, 1796 s
   PASS  constrained  26 of 26 items passed, 3144 s
   PASS  clocks       18 of 18 items passed, 3144 s
   PASS  exceptions   3 of 3 items passed, 3144 s
   PASS  sdc          30 of 30 items passed, 3147 s
   SIGNOFF PARTIAL prs_top (not signed off): 8 passed; not run: lock, design, ...

The build took about 12 minutes from synthesis to the views. A second
build after a comment changed in the functional constraints gave the same
DEF, netlist, timing views and SPEF; the GDS differs in its bytes only.
