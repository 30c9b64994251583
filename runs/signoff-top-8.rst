signoff-top-8: the top on layout e9, its recorded figures
=========================================================

Two partial runs of the sign-off command with ``--record`` on layout e9 of
``route-top-5`` (commit ``947a1ae``, the tile of ``signoff-tile-6``), in the
project's build folder. They judge the checks whose figures
``runs/signoff.csv`` records, and write those figures for the top; the
release run compares its own with them. A partial run is no sign-off: the
top's whole run is the release run (``release-1.0``).

First run: the recorded checks
------------------------------

``signoff run signoff/prs_top.toml -j 12 --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``,
1 hour 39 minutes:

.. code-block:: text

   PASS  size         2 of 2 items passed, 106 s
   PASS  bench        15 of 15 items passed, 150 s
   PASS  placement    4 of 4 items passed, 352 s
   PASS  power        3 of 3 items passed, 2998 s
           note: the power of fakeram7_64x256, prs_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   FAIL  slack        57 of 58 items passed, 3167 s
           fail pending/hold/capture/FF: nothing fails under the pending row prs_top:slack:hold/capture/FF: remove the row
   PASS  exceptions   3 of 3 items passed, 5598 s
   PASS  constrained  26 of 26 items passed, 5598 s
   PASS  routing      6 of 6 items passed, 5926 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL prs_top (not signed off): 7 passed; failed: slack; not applicable: record; not run: ...

Every timing item passed, the capture mode's hold at FF among them:

.. code-block:: text

   hold/capture/FF:  +0.007942 ns, u_tile_7/vec_data[460] to u_collector.vec_data[460]$_SDFF_PP0_/D
   hold/capture/SS:  +0.038973 ns
   setup/func/SS:    +0.0134 ns
   hold/func/FF:     +0.0098 ns (shift the same)
   setup/shift/SS:   0.0 (the return lockup latches borrow their window)

The one failed item is the pending row of the capture-mode hold miss of
``signoff-top-7``, under which nothing fails any more; the row is removed.

The power figure of this run was wrong for the record: the project's build
folder held no whole run of the tile, so each tile counted only with what
its Liberty view states (35.64 mW for the top in all, against 94.62 mW in
``signoff-top-7``, where each tile counted with the 7.372 mW of its own
run). In the release, as in ``make signoff``, the tile's whole run comes
first.

Second run: power with the tile's run
-------------------------------------

The tile's whole run ``signoff-tile-6`` was copied into the build folder,
with its tile GDS (the same layout as the project's build; the two files
differ only in their date stamps), and the power check was run again:
``signoff run signoff/prs_top.toml -j 12 --only power --record``.

It took 7 minutes 37 seconds:

.. code-block:: text

   PASS  power        3 of 3 items passed
           note: each prs_tile counts with the 7.372 mW of its own run
           note: the power of fakeram7_64x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: power_mw=94.616
   SIGNOFF PARTIAL prs_top (not signed off): 1 passed; not applicable: record; not run: ...

Figures written
---------------

The top's rows of ``runs/signoff.csv`` after the two runs, against those
recorded for layout h:

.. code-block:: text

   figure            layout h     e9
   cell_area_um2     4706.07      4105.89
   core_area_um2     148868       154676
   die_area_um2      157955       163934
   hold_slack_ns     0.003139     0.007942
   power_mw          93.3183      94.6159
   synth_cells       15286        15262
   wire_length_um    1.82305e+06  1.88649e+06

The bench, period, setup slack, endpoint and exception figures are
unchanged. The tile's rows are those of ``signoff-tile-6``.
