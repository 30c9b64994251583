signoff-tile-5: whole sign-off of the tile rebuilt from the committed files: PASS
===============================================================================

The build folder was lost with its machine, so the tile was rebuilt from the
committed files (``make views-tile``, 6 minutes 44 seconds, four threads)
and ``signoff run signoff/prs_tile.toml --record -j 8`` ran whole on it,
started at commit 4ec15b7, in 64 minutes 52 seconds (beside the top's flow
run). It gave SIGNOFF PASS in all three modes at SS, TT and FF:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 310 s
   PASS  grid         7 of 7 items passed, 398 s
   PASS  crossings    4 of 4 items passed, 441 s
   PASS  equiv        5 of 5 items passed, 501 s
   PASS  parasitics   3 of 3 items passed, 605 s
   PASS  electrical   19 of 19 items passed, 606 s
   PASS  slack        45 of 45 items passed, 609 s
   PASS  corners      14 of 14 items passed, 609 s
   PASS  rtl          6 of 6 items passed, 891 s
   PASS  routing      6 of 6 items passed, 1546 s
   PASS  coverage     3 of 3 items passed, 1859 s
   PASS  exceptions   3 of 3 items passed, 1928 s
   PASS  constrained  26 of 26 items passed, 1929 s
   PASS  clocks       15 of 15 items passed, 1929 s
   PASS  sdc          29 of 29 items passed, 1933 s
   PASS  bench        14 of 14 items passed, 2027 s
   PASS  drc          3 of 3 items passed, 2060 s
   PASS  gatesim      22 of 22 items passed, 2216 s
   PASS  mutants      2 of 2 items passed, 2343 s
   PASS  power        3 of 3 items passed, 3759 s
   PASS  ir           2 of 2 items passed, 3882 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Every figure that the run wrote to ``runs/signoff.csv`` equals the one there
from ``signoff-tile-4``, so the file did not change: setup +27.1 ps at SS,
hold +7.7 ps, 27,070 synthesized cells, 7.18 mW, 42,453 timed endpoints.
The rebuilt tile is the tile of ``signoff-tile-2`` and ``signoff-tile-4``.
Drop, from the ir check:

.. code-block:: text

   drop/VDD  pass  0.20114 % (at most 0.6), 1.41 mV at clkbuf_leaf_30_clk (48.168, 21.87)
   drop/VSS  pass  0.19957 % (at most 0.6), 1.4 mV at clkbuf_leaf_30_clk (48.168, 22.14)
