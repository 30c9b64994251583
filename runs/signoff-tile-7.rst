signoff-tile-7: the tile signed off again with the mended RTL and bench
========================================================================

The tile's RTL did not change in ``crossings-1``, but its sign-off runs the
whole bench through the top's RTL (as ``prs_tb.dut.u_tile_0`` to ``_7``), and
both the top's RTL and the bench changed. In the project's build folder,
rebuilt on a new machine, ``make views-tile`` (12 minutes) gave the tile's
netlist, LEF and slow SPEF with the SHA-256 sums of the release-1.0 hand-off
manifest, so the layout is the release's.

The bench's figures had moved: ``bench_cycles`` 5,852 to 6,148 and the
traffic window 2,379 to 2,643 ns, more than the 2% that the release compares
with ``runs/signoff.csv``. A run of the bench alone with ``--record``
(commit ``0e51309``, ``--only bench --record``) wrote them; the command
refuses ``--record`` with ``--release``.

The whole run under the release bars, ``signoff run signoff/prs_tile.toml
-j 8 --release`` (commit ``0e51309``, 40 minutes):

.. code-block:: text

   PASS  bench        14 of 14 items passed, 584 s
   PASS  equiv        5 of 5 items passed, 663 s
   PASS  rtl          6 of 6 items passed, 714 s
   PASS  gatesim      22 of 22 items passed, 2176 s
   PASS  mutants      2 of 2 items passed, 2246 s
   PASS  power        3 of 3 items passed, 2346 s
   PASS  ir           2 of 2 items passed, 2429 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS prs_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure equals the release's (the same layout and the same workload
activity): setup +15.7 ps at SS, hold +7.7 ps at FF, power 7.372 mW at TT,
static drop 0.195% of VDD. Lines, branches and the mutants of the tile's
draw were all reached or caught.

The shift-mode drop (``--only power,ir`` with the shift workload, as ``make
signoff`` runs it, 40 minutes beside the top's whole run): PASS, 8.384 mW,
0.123% of VDD, as in the release.
