signoff-tile-4: whole sign-off of the tile with the current testbench: PASS
============================================================================

The tile's whole run from ``build/signoff/prs_tile`` had been emptied by a
stopped start of ``make signoff`` (its dry run starts the recipe's
sub-makes), so the tile's run was started again: ``signoff-tile-3`` at
commit fd369ec failed the gate-level shift run (the testbench took the
tile's netlist inside the top's RTL for the top's netlist, fixed at 43eeedb),
and this run at commit 43eeedb, on the same tile layout as ``signoff-tile-2``,
gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  equiv        5 of 5 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  grid         7 of 7 items passed, 307 s
   PASS  crossings    4 of 4 items passed, 329 s
   PASS  rtl          6 of 6 items passed, 569 s
   PASS  parasitics   3 of 3 items passed, 706 s
   PASS  electrical   19 of 19 items passed, 707 s
   PASS  corners      14 of 14 items passed, 709 s
   PASS  slack        45 of 45 items passed, 709 s
   PASS  bench        14 of 14 items passed, 1549 s
   PASS  coverage     3 of 3 items passed, 2170 s
   PASS  drc          3 of 3 items passed, 2359 s
   PASS  exceptions   3 of 3 items passed, 2396 s
   PASS  clocks       15 of 15 items passed, 2400 s
   PASS  constrained  26 of 26 items passed, 2400 s
   PASS  sdc          29 of 29 items passed, 2403 s
   PASS  routing      6 of 6 items passed, 2432 s
   PASS  gatesim      22 of 22 items passed, 2485 s
   PASS  mutants      2 of 2 items passed, 2563 s
   PASS  power        3 of 3 items passed, 2658 s
   PASS  ir           2 of 2 items passed, 2749 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=5852 bench_throughput_pct=100 bench_latency_cycles=20 bench_latency_spread_cycles=0 bench_traffic_start_ns=2379 bench_traffic_end_ns=5578 bench_shift_start_ns=2656 bench_shift_end_ns=5775 synth_cells=27070 die_area_um2=10798 core_area_um2=10024 cell_area_um2=5473 wire_length_um=2.9995e+05 power_mw=7.1796 period_ns=1 setup_slack_ns=0.027081 hold_slack_ns=0.007739 timed_endpoints=42453 exceptions=6 excepted_endpoints=0
   SIGNOFF PASS prs_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures went to ``runs/signoff.csv`` (``--record``): setup +27.1 ps,
hold +7.7 ps, 27,070 synthesized cells, 7.18 mW, as in ``signoff-tile-2``.
