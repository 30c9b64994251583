release-2: the release run of the mended RTL with layout e12
============================================================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=10`` ran in a fresh clone of
commit ``96c77cb`` with an empty build folder, from 07:25 to 10:53 UTC on
2026-12-23 (3 hours 28 minutes). Both levels were synthesized, laid out and
judged from the committed files alone, the top's cell swap of
``route-top-7`` included; the whole runs took the release bars
(``--release``): nothing open, and every main figure within 2% of
``runs/signoff.csv``. The clone's top DEF, netlist and SPEF have the
checksums of the project's build folder (layout e12); its GDS differs in
bytes only, which the sign-off's DRC and LVS read in the clone.

.. code-block:: text

   signoff: passed views-tile (6 min)
   signoff: passed views-top (20 min)
   signoff: passed scan (1 min)
   signoff: passed check-targets (0 min)
   signoff: passed clock-tile (1 min)
   signoff: passed clock-top (2 min)
   signoff: passed signoff-tile (42 min)
   signoff: signoff-tile: SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   signoff: passed ir-shift-tile (37 min)
   signoff: passed flat (76 min)
   signoff: passed ir-shift-top (35 min)
   signoff: passed signoff-top (151 min)
   signoff: signoff-top: SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

Top, whole, under the release bars
----------------------------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1978 s
   PASS  macros       11 of 11 items passed, 3534 s
   PASS  drc          3 of 3 items passed, 4647 s
   PASS  power        3 of 3 items passed, 5455 s
   PASS  electrical   19 of 19 items passed, 5683 s
   PASS  slack        57 of 57 items passed, 5685 s
   PASS  clocks       18 of 18 items passed, 8279 s
   PASS  sdc          30 of 30 items passed, 8283 s
   PASS  ir           2 of 2 items passed, 8694 s
   PASS  routing      6 of 6 items passed, 9054 s
   PASS  record       23 of 23 items passed, 0 s
   pass slew/func/SS | 0 pins over; worst hold50210/Y 0.3159 ns (at most 0.32)
   SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slew miss of ``signoff-top-9`` is gone; the worst pin at SS in every
mode is now another hold cell's output, ``hold50210/Y``, at 315.9 ps, 4.1 ps
under the limit. Every other figure equals that of ``signoff-top-9`` (e10)
to the digit: slack in ps

.. code-block:: text

   mode      setup SS   hold SS   setup FF   hold FF
   func      +0.0       +22.0     +177.2     +6.1
   shift     +0.0       +32.3     +445.4     +9.7
   capture   +1984.1    +27.4     +2224.8    +1.9

Port-register skew 30.1 ps (func, ``clk``, SS), 2.1 to 3.3 ps (AXI), 19.0
to 26.7 ps (shift), 21.0 to 30.1 ps (capture); clock pin slew 41.8 ps at
TT. Power 94.49 mW on the functional workload (estimate); drop 1.118% on
VDD and 1.131% on VSS (limit 1.8%). Shift workload (``ir-shift-top``):
75.50 mW, drop 0.836% / 1.105%.

Tile, whole, under the release bars
-----------------------------------

SIGNOFF PASS, 28 checks, in 42 minutes, with the figures of
``signoff-tile-7``: setup +15.7 ps at SS, hold +7.7 ps at FF, port-register
skew 13.7 ps, clock pin slew 39.2 ps, 7.37 mW, drop 0.195% / 0.182%. Shift
workload (``ir-shift-tile``): 8.38 mW, drop 0.123% / 0.092%.

Flat timing
-----------

``make -j 2 flat-timing`` on the clone's layouts: met in all six sessions,
332,356 SPEF nets, none unannotated; its table equals that of ``flat-10``
line for line.

Hand-off
--------

``make handoff-only HANDOFF_RUN=release-2 HANDOFF_RECORD=runs/handoff-2``
in the clone, 23 seconds: ``handoff: PASS``. Tile 27 files (278.9 MB), top
27 files (1,150.2 MB); the manifests and the summary are in
``runs/handoff-2``.

Pending rows
------------

``signoff/pending`` holds only the project's own row ``grt_overflow``,
which no check of the command judges.

CI
--

``bash .ci/run`` in a fresh clone of ``967d9a7`` (the code of ``96c77cb``
with the ``route-top-7`` record) under ``env -i PATH="$PATH" HOME=``, at
nice 19 beside this run: 12 of 12 steps passed in 32 minutes 56 seconds.
