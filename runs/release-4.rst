release-4: the release run of the three-stage core reset synchronizer
=====================================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=8`` ran in a clone of
commit ``2ae6aa7`` from 00:52 to 02:41 UTC on 2026-12-24 (1 hour 49
minutes). The clone's build folder had been filled from empty at commit ``db8b98d`` by the first
attempt below; the commits between change only ``runs/signoff.csv`` and
the top's chain map, so every layout stage found its inputs unchanged and
the views were not built again. The RTL differs from that of ``release-3``
by the core reset synchronizer's third stage; the top is layout e13
(``route-top-8``), the tile is unchanged.

.. code-block:: text

   signoff: passed views-tile (0 min)
   signoff: passed views-top (0 min)
   signoff: passed scan (0 min)
   signoff: passed check-targets (0 min)
   signoff: passed clock-tile (0 min)
   signoff: passed clock-top (1 min)
   signoff: passed ir-shift-tile (12 min)
   signoff: passed signoff-tile (17 min)
   signoff: signoff-tile: SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: passed flat (37 min)
   signoff: passed ir-shift-top (16 min)
   signoff: passed signoff-top (92 min)
   signoff: signoff-top: SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

First attempt and the record
----------------------------

The same command in a fresh clone of ``db8b98d`` with an empty build
folder (22:20 to 22:58 UTC on 2026-12-23) built both levels from the
committed files: the tile's DEF, netlist, SPEF and timing views had the
checksums of ``release-3``, and the top's those of the build in the
project's folder (``route-top-8``). The tile's whole run then failed one
check:

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
           fail bench_shift_start_ns: 3043, recorded as 2968 (within 59.4)

The ``shift`` case, regenerated for the new reset edges, starts its shift
window 75 ns later, past the record's 2%. The run was stopped, since the
top's would fail the same way, and the scan step had rewritten the top's
chain map, which the new placement orders differently (committed in
``2ae6aa7``). The sign-off command then wrote the record: the tile's bench
figures with ``--only bench --record``, and the top's with a whole run with
``--record`` in the project's build folder (``signoff-top-10``, 83 minutes).
That run passed every check but ``levels``, for want of a tile run beside
it, and so counted the tiles' power as zero (36.09 mW). Its power row was
not taken; the record keeps e12's 94.491 mW, against which this run
compares the top's power.

Top, whole, under the release bars
----------------------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 78 s
   PASS  mutants      2 of 2 items passed, 349 s
   PASS  power        3 of 3 items passed, 1780 s
   PASS  electrical   19 of 19 items passed, 2150 s
   PASS  slack        57 of 57 items passed, 2151 s
   PASS  clocks       18 of 18 items passed, 3707 s
   PASS  lvs          7 of 7 items passed, 4132 s
   PASS  ir           2 of 2 items passed, 4424 s
   PASS  routing      6 of 6 items passed, 4760 s
   PASS  drc          3 of 3 items passed, 5526 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slack in ps, before and after:

.. code-block:: text

   mode      setup SS   hold SS   setup FF   hold FF    (release-3, layout e12)
   func      +0.0       +22.0     +177.2     +6.1
   shift     +0.0       +32.3     +445.4     +9.7
   capture   +1984.1    +27.4     +2224.8    +1.9

   mode      setup SS   hold SS   setup FF   hold FF    (release-4, layout e13)
   func      +0.0       +32.1     +192.3     +9.9
   shift     +0.0       +34.9     +447.0     +9.9
   capture   +884.4     +34.9     +2236.8    +3.9

Worst slew at SS 302.7 ps at ``u_collector_stage_3/_0332_/C`` (limit 320;
315.9 ps on e12). Power 95.07 mW on the functional workload (estimate;
94.49 mW on e12), within 0.6% of the record, drop 1.158% / 1.132%; of it
the SRAM instance takes 4.38 mW (2.69 internal, 1.56 switching, 0.13
leakage). Mutants: 29 of 30 caught, with the survivors 10 and 97 of
``function-6``. Shift workload (``ir-shift-top``): 75.81 mW, drop 0.836% /
1.106%. The top's own cells are 15,225 synthesized and 36,048 placed and
routed (15,275 and 38,369 on e12).

Tile, whole, under the release bars
-----------------------------------

SIGNOFF PASS, 28 checks, in 17 minutes, every figure that of
``release-3``: setup +15.7 ps at SS, hold +7.7 ps at FF, 7.37 mW, drop
0.195% / 0.182%, mutants 30 of 30. Shift workload (``ir-shift-tile``):
8.38 mW, drop 0.123% / 0.092%, in the new shift window of 3043 to 6162 ns.

Flat timing
-----------

``make -j 2 flat-timing``: met in all six sessions, 330,030 SPEF nets,
none unannotated; its table equals that of a run on the same layout in the
project's build folder. The core reset net now starts at the
synchronizer's third stage, and the worst crossing into the tiles at SS is
+80.0 ps (+23.5 on e12, from the second stage). The worst hold across the
tile edge is +13.7 ps, out of the tiles at FF in the functional mode.

.. code-block:: text

            run  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  into tiles  out of tiles  hold into  hold out of  SPEF nets  unannotated  partial
      func_slow        0.0        0.0       0.0       0.0        0.0      32.7        80.0           0.0      130.3         61.7     330030            0        0
      func_fast        0.0        0.0       0.0       0.0      124.1       8.3       282.5         270.2       65.4         13.7     330030            0        0
     shift_slow        0.0        0.0       0.0       0.0        0.0      37.5      2858.1           0.0      160.6        191.2     330030            0        0
     shift_fast        0.0        0.0       0.0       0.0      452.0      11.0      2799.0         452.0       69.3         70.9     330030            0        0
   capture_slow        0.0        0.0       0.0       0.0     2094.2      37.5       880.8        2094.2      160.6         93.9     330030            0        0
   capture_fast        0.0        0.0       0.0       0.0     2263.0      11.0      2263.0        2322.1       69.3         18.0     330030            0        0

Hand-off
--------

``make handoff-only HANDOFF_RUN=release-4 HANDOFF_RECORD=runs/handoff-4``
in the clone: ``handoff: PASS``. Tile 27 files (278.9 MB), top 27 files
(1,156.1 MB).

CI
--

``bash .ci/run`` in a fresh clone of ``94d3d13`` (the code of ``2ae6aa7``
with the records of ``route-top-8`` and ``metastability-2``) under
``env -i PATH="$PATH" HOME=``, beside the end of this run: 12 of 12 steps
passed in 11 minutes 44 seconds.
