scan-5: shift simulation of the 1:2 tile and the top on it
==========================================================

``make scan-tile scan-top scan-routed`` in the fresh clone of commit
``9255798`` that the sign-off runs used, on the tile of ``signoff-tile-6``
and the top's layout e8 of ``route-top-4``. The chain maps were traced
again from the placed netlists (the committed ``doc/chain_map_prs_tile.tsv``
and ``doc/chain_map_prs_top.tsv`` are these), then the shift, capture and
second shift simulations ran on the placed and on the routed netlists of
both levels, and the chains traced from the routed netlists were compared
with the maps:

.. code-block:: text

   [scan] 18 chains, longest 363 flops, period 5.0 ns
   [scan] alternating: 379 cycles, 319 bits checked, 0 errors
   [scan] random: 758 cycles, 7141 bits checked, 0 errors
   [scan] after capture 2: 7841 bits checked, 0 errors
   [scan] PASS: 18 chains, 7841 bits checked
   [scan] 153 chains, longest 381 flops, period 5.0 ns
   [scan] alternating: 397 cycles, 4905 bits checked, 0 errors
   [scan] random: 794 cycles, 65646 bits checked, 0 errors
   [scan] capture 1: 26942 captured bits differ from the loaded ones, 0 unknown
   [scan] after capture 2: 80370 bits checked, 0 errors
   [scan] PASS: 153 chains, 80370 bits checked
   scan-routed: the routed prs_tile chains match doc/chain_map_prs_tile.tsv
   scan-routed: the routed prs_top chains match doc/chain_map_prs_top.tsv

The same lines came from the placed and from the routed netlists. The tile
has 18 chains of 362 to 363 flops; the top 153 chains of 364 to 381 flops
(4.7% apart), with the tiles' chains inside them. The check's own failure on
a map with one flop too many was shown in ``scan-4`` and was not repeated.
