release-3: the release run of the bench that enters test mode in a low AXI phase
===================================================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=8`` ran in a fresh clone of
commit ``66f1267`` with an empty build folder, from 15:46 to 19:32 UTC on
2026-12-23 (3 hours 45 minutes). The commits since ``release-2`` change the
bench (test mode entered only while ``axi_clk_out`` is low, and one visit
with AXI transfers in flight), the ``shift`` case, the interface documents
and the simulator's thread count; no input of the layout changed. Both
levels were synthesized, laid out and judged from the committed files
alone, under the release bars.

.. code-block:: text

   signoff: passed views-tile (5 min)
   signoff: passed views-top (18 min)
   signoff: passed scan (1 min)
   signoff: passed check-targets (0 min)
   signoff: passed clock-tile (1 min)
   signoff: passed clock-top (2 min)
   signoff: passed signoff-tile (43 min)
   signoff: signoff-tile: SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: passed ir-shift-tile (32 min)
   signoff: passed flat (75 min)
   signoff: passed ir-shift-top (38 min)
   signoff: passed signoff-top (176 min)
   signoff: signoff-top: SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

The tile's and the top's DEF, netlist and SPEF have the checksums of
``release-2`` (layouts of ``signoff-tile-7`` and e12); the top's GDS differs
in its bytes only. A rebuild of both levels in the project's own build
folder on this machine gave the same checksums.

Top, whole, under the release bars
----------------------------------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 629 s
   PASS  lvs          7 of 7 items passed, 1994 s
   PASS  macros       11 of 11 items passed, 3738 s
   PASS  electrical   19 of 19 items passed, 5854 s
   PASS  slack        57 of 57 items passed, 5856 s
   PASS  drc          3 of 3 items passed, 6131 s
   PASS  power        3 of 3 items passed, 6173 s
   PASS  clocks       18 of 18 items passed, 9525 s
   PASS  ir           2 of 2 items passed, 10020 s
   PASS  routing      6 of 6 items passed, 10591 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals that of ``release-2`` to the digit: slack in ps

.. code-block:: text

   mode      setup SS   hold SS   setup FF   hold FF
   func      +0.0       +22.0     +177.2     +6.1
   shift     +0.0       +32.3     +445.4     +9.7
   capture   +1984.1    +27.4     +2224.8    +1.9

Worst slew at SS 315.9 ps at ``hold50210/Y`` (limit 320). Power 94.49 mW
on the functional workload (estimate), drop 1.131% on the worse rail; of
it the SRAM instance takes 4.37 mW (2.69 internal, 1.55 switching, 0.13
leakage). Mutants: 29 of 30 caught, with the survivors 10 and 97 of
``function-6``. Shift workload (``ir-shift-top``): 75.50 mW, drop 1.105%
on the worse rail. The shift window moved from 2968 to 6087 ns to 3020 to
6139 ns with the new ``shift`` case, and the shift figures did not change.

Tile, whole, under the release bars
-----------------------------------

SIGNOFF PASS, 28 checks, in 43 minutes: setup +15.7 ps at SS, hold +7.7 ps
at FF, 7.37 mW, drop 0.195% / 0.182%, mutants 30 of 30. Shift workload
(``ir-shift-tile``): 8.38 mW, drop 0.123% / 0.092%.

Flat timing
-----------

``make -j 2 flat-timing``: met in all six sessions, 332,356 SPEF nets,
none unannotated; its table equals that of ``flat-10`` line for line. Its
worst crossing into the tiles, +23.5 ps at SS from the core reset
synchronizer's second stage, is the resolution time of the core reset's
assertion in ``metastability-1``.

Hand-off
--------

``make handoff-only HANDOFF_RUN=release-3 HANDOFF_RECORD=runs/handoff-3``
in the clone, 28 seconds: ``handoff: PASS``. Tile 27 files (278.9 MB), top
27 files (1,150.2 MB).

CI
--

``bash .ci/run`` in a fresh clone of ``10e8a91`` (the code of ``66f1267``
with the metastability script and this record) under
``env -i PATH="$PATH" HOME=``, after this run: 12 of 12 steps passed in 17
minutes 28 seconds.
