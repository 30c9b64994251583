scan-3: the top's chain map and shift simulation on layout h
============================================================

At commit 56c4d4c, on the placed database of ``route-top-3`` layout h,
``make scan-top`` traced the top's chain map again and ran the shift
simulation through every chain, as in ``scan-2``. The placement of layout h
reordered the nine top chains (``doc/chain_map_prs_top.tsv``); their
lengths and the tiles' chains are unchanged.

.. code-block:: text

   [scan] 153 chains, longest 381 flops, period 5.0 ns
   [scan] alternating: 397 cycles, 4905 bits checked, 0 errors
   [scan] random: 794 cycles, 65646 bits checked, 0 errors
   [scan] capture 1: 26947 captured bits differ from the loaded ones, 0 unknown
   [scan] after capture 1: 73008 bits checked, 0 errors
   [scan] capture 2: 26947 captured bits differ from the loaded ones, 0 unknown
   [scan] after capture 2: 80370 bits checked, 0 errors
   [scan] PASS: 153 chains, 80370 bits checked

The tile's map and simulation were not run again: the tile's layout is that
of ``scan-2``.
