scan-4: shift simulation on the routed netlists of both levels
==============================================================

At commit 643f9d0, with the tile and the top rebuilt from the committed files
(the tile's figures in ``runs/signoff.csv`` came out unchanged in
``signoff-tile-5``; the top is layout h again, 41,046 cells), ``make
scan-routed`` wrote the netlists of the routed databases (``6_final.odb``) of
both levels, traced their chain maps again into the build folder, and ran the
same shift simulations as ``scan-2`` and ``scan-3``, which had used the placed
databases:

.. code-block:: text

   [scan] 18 chains, longest 363 flops, period 5.0 ns
   [scan] alternating: 379 cycles, 319 bits checked, 0 errors
   [scan] random: 758 cycles, 7141 bits checked, 0 errors
   [scan] after capture 2: 7841 bits checked, 0 errors
   [scan] PASS: 18 chains, 7841 bits checked
   [scan] 153 chains, longest 381 flops, period 5.0 ns
   [scan] alternating: 397 cycles, 4905 bits checked, 0 errors
   [scan] random: 794 cycles, 65646 bits checked, 0 errors
   [scan] capture 1: 26947 captured bits differ from the loaded ones, 0 unknown
   [scan] after capture 2: 80370 bits checked, 0 errors
   [scan] PASS: 153 chains, 80370 bits checked
   scan-routed: the routed prs_tile chains match doc/chain_map_prs_tile.tsv
   scan-routed: the routed prs_top chains match doc/chain_map_prs_top.tsv

The chain maps traced from the routed netlists list the same chains, in the
same order and with the same lockup latches, as the committed maps traced
after placement (324 lockup latches, 55,989 flops, chains of 364 to 381 flops
at the top). With one flop added to chain 0 of a copy of the committed tile
map, the comparison failed (``the routed prs_tile chains differ``), as it
must. The simulations ran in 1 minute 52 seconds. ``make signoff`` now runs
this step too.
