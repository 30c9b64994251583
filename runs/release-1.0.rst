release-1.0: the release run
============================

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_CORES=10`` ran in a fresh clone of
commit ``6dce06f`` with an empty build folder, from 02:33 to 06:08 UTC on
2026-12-22 (3 hours 36 minutes). Both levels were synthesized, laid out and judged
from the committed files alone; the sign-off command's whole runs took the
release bars (``--release``), under which nothing may be open and every
main figure must lie within 2% of ``runs/signoff.csv`` (a slack within 2%
of the period).

Steps
-----

.. code-block:: text

   signoff: start views-tile: make views-tile
   signoff: passed views-tile (6 min)
   signoff: start views-top: make views-top sources-top
   signoff: start signoff-tile: signoff run signoff/prs_tile.toml -j 10 --release --out build/signoff/prs_tile
   signoff: passed views-top (15 min)
   signoff: start scan: make scan-tile scan-top scan-routed
   signoff: start flat: make -j 2 flat-timing
   signoff: passed scan (1 min)
   signoff: start check-targets: make check-targets
   signoff: passed check-targets (0 min)
   signoff: start clock-tile: make clock-report CLOCK_LEVEL=tile
   signoff: passed clock-tile (1 min)
   signoff: start clock-top: make clock-report CLOCK_LEVEL=top
   signoff: passed clock-top (2 min)
   signoff: start ir-shift-tile: signoff run signoff/prs_tile.toml -j 4 --only power,ir -D power_run=test=shift +period_ns=5 -D power_mode=s
   signoff: passed signoff-tile (30 min)
   signoff: FAILED ir-shift-tile (19 min), see build/signoff/logs/ir-shift-tile.log
   signoff: start signoff-top: signoff run signoff/prs_top.toml -j 10 --release --out build/signoff/prs_top
   signoff: FAILED flat (86 min), see build/signoff/logs/flat.log
   signoff: start ir-shift-top: signoff run signoff/prs_top.toml -j 4 --only power,ir -D power_run=test=shift +period_ns=5 -D power_mode=shi
   signoff: passed ir-shift-top (34 min)
   signoff: passed signoff-top (169 min)
   signoff: failed: ir-shift-tile flat 

The script ended with ``signoff: failed: ir-shift-tile flat`` and make's
exit status 2. The tile's shift-mode drop (``ir-shift-tile``) was stopped by hand after 19
minutes, while it compiled its gate-level model on one core: the script
then ran it before the top's whole run and so held that run back. It was
run again at once in the same clone with the same command and folder,
beside the top's whole run, and passed (below). ``scripts/signoff_all.sh``
now runs it beside the top's run (commit ``8d3733b``), so make's own exit
status in this run counts that stop as a failed step.

Tile, whole, under the release bars
-----------------------------------

30 minutes, SIGNOFF PASS:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 224 s
   PASS  clocks       15 of 15 items passed, 1101 s
   PASS  drc          3 of 3 items passed, 1254 s
   PASS  power        3 of 3 items passed, 1700 s
   PASS  ir           2 of 2 items passed, 1802 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... synth_cells=27070 die_area_um2=10787 core_area_um2=10003 cell_area_um2=5509.2 wire_length_um=3.0012e+05 power_mw=7.3722 period_ns=1 setup_slack_ns=0.015706 hold_slack_ns=0.007656 timed_endpoints=42453 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure equals that of ``signoff-tile-6``: the tile's layout is the
same, cell for cell (its netlist, DEF and Liberty views have the same
checksums as those of the project's build folder). Setup +15.7 ps at SS,
hold +7.7 ps at FF, port-register skew 13.7 ps, clock pin slew 39.2 ps,
7.37 mW, drop 0.195% on VDD and 0.182% on VSS.

The tile's shift-mode drop, run again (``--only power,ir`` with the shift
workload, 27 minutes, PARTIAL as every ``--only`` run is):

.. code-block:: text

   PASS  power        3 of 3 items passed, 1490 s
   PASS  ir           2 of 2 items passed, 1647 s
   pass drop/VDD | 0.12271 % (at most 0.6), 0.859 mV at output610 (117.855, 3.51)
   pass drop/VSS | 0.092 % (at most 0.6), 0.644 mV at clkbuf_0__05601_ (95.958, 16.2)
   figures: power_mw=8.3844

Top, whole, under the release bars
----------------------------------

2 hours 49 minutes, SIGNOFF PASS, on layout e9 (``route-top-5``), rebuilt
in the clone with the same netlist and parasitics, by checksum, as the
project's build folder:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1992 s
   PASS  macros       11 of 11 items passed, 3444 s
   PASS  drc          3 of 3 items passed, 5521 s
   PASS  slack        57 of 57 items passed, 5792 s
   PASS  power        3 of 3 items passed, 6037 s
   PASS  clocks       18 of 18 items passed, 8882 s
   PASS  ir           2 of 2 items passed, 9740 s
   PASS  routing      6 of 6 items passed, 10125 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... synth_cells=15262 die_area_um2=1.6393e+05 core_area_um2=1.5468e+05 cell_area_um2=4105.9 wire_length_um=1.8865e+06 power_mw=94.616 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.007942 timed_endpoints=34230 exceptions=15 excepted_endpoints=2316 max_delays_ns=3
   SIGNOFF PASS prs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Slack in ps, from the run's items:

.. code-block:: text

   mode      setup SS   hold SS   setup FF   hold FF
   func      +13.4      +39.0     +179.4     +9.8
   shift     0.0        +39.0     +456.7     +9.8
   capture   +1471.7    +39.0     +2232.9    +7.9

The shift mode's 0.0 at SS is the return lockup latches borrowing their
window. The capture mode's hold at FF is tile 7's ``vec_data[460]`` into
the collector. Port-register skew 18.0 ps (func, ``clk``), 20.3 ps (shift),
20.4 ps (capture); clock pin slew 46.5 ps at TT. Power 94.62 mW on the
functional workload (estimate: each tile at its own run's 7.372 mW, the
SRAM by its Liberty view); drop 1.156% on VDD and 1.129% on VSS, limit
1.8%.

The top's shift-mode drop (the script's own step, 34 minutes):

.. code-block:: text

   pass drop/VDD | 0.836 % (at most 1.8), 5.85 mV at u_tile_7 (537.408, 42.033)
   pass drop/VSS | 1.1046 % (at most 1.8), 7.73 mV at u_tile_0 (78.624, 202.743)
   figures: power_mw=75.691

Other steps
-----------

- Scan (``make scan-tile scan-top scan-routed``), the floorplan and scan
  targets and the clock reports of both levels passed.
- Flat timing (``make -j 2 flat-timing``) was stopped by hand after 86
  minutes, with both functional sessions still in their crossing sections,
  so that the top's shift-mode drop could start within the session's time
  (``flat-8``). It has no result on these layouts.

Against the README
------------------

Every figure of the README's tables was compared with these runs. They
equal those of ``signoff-tile-6`` for the tile and of ``signoff-top-8``
for the top, except figures that only a whole run gives, which were taken
from this run: the top's functional drop (1.156%, was 1.157% on e8 in
``ir-3``) and its shift-mode port skew (20.3 ps, was 20.2 on e8).

Hand-off
--------

``make handoff-only HANDOFF_RUN=release-1.0 HANDOFF_RECORD=runs/handoff-1.0``
in the clone, 49 seconds: ``handoff: PASS``. Tile 27 files (278.9 MB), top
27 files (1,186.5 MB), each with a manifest of size, checksum and the run
that made it; the manifests and the summary are committed in
``runs/handoff-1.0``.

Pending rows
------------

``signoff/pending`` holds only the project's own row ``grt_overflow``,
which no check of the command judges; both whole runs passed with it.
After the release, the project's own row ``flat_timing`` was added for the
flat timing that did not end (``flat-8``); no check of the command judges it
either.
