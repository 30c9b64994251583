signoff-top-7: the top on the 1:2 tile, whole: FAIL on two checks
=================================================================

``signoff run signoff/prs_top.toml -j 12`` ran whole in the fresh clone of
commit ``9255798``, on layout e8 of ``route-top-4`` (built from the same
files in the experiment folder and taken over with every stage's input
stamp unchanged, so that ``make views-top sources-top`` had nothing to
redo) and the tile of ``signoff-tile-6``. It took 2 hours 25 minutes and ended SIGNOFF FAIL.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  rtl          6 of 6 items passed, 154 s
   PASS  bench        15 of 15 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 185 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 267 s
   PASS  mutants      2 of 2 items passed, 487 s
   PASS  placement    4 of 4 items passed, 735 s
   PASS  crossings    7 of 7 items passed, 1080 s
   PASS  grid         7 of 7 items passed, 3705 s
   PASS  lvs          7 of 7 items passed, 4779 s
   PASS  power        3 of 3 items passed, 5119 s
   ERROR ir           0 of 2 items passed, 5137 s
           error drop/VDD: power.sources: ['M9', 10.8, 15.28] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 35.8, 40.28] lies on no wire of VSS
   PASS  parasitics   3 of 3 items passed, 5795 s
   PASS  electrical   19 of 19 items passed, 5796 s
   FAIL  slack        56 of 57 items passed, 5797 s
           fail hold/capture/FF: -0.000718 ns (at least 0), u_tile_3/vec_data[526] to u_collector.vec_data[526]$_SDFF_PP0_/D; 4 of 14485 endpoints miss, by 0.001973 ns in all
   PASS  corners      14 of 14 items passed, 5797 s
   PASS  drc          3 of 3 items passed, 7362 s
   PASS  clocks       18 of 18 items passed, 8207 s
   PASS  constrained  26 of 26 items passed, 8207 s
   PASS  exceptions   3 of 3 items passed, 8207 s
   PASS  sdc          30 of 30 items passed, 8211 s
   PASS  macros       11 of 11 items passed, 8218 s
   PASS  routing      6 of 6 items passed, 8692 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       19 of 23 items passed, 0 s
           fail cell_area_um2: 4100.9, recorded as 4706.1 (within 94.1)
           fail core_area_um2: 1.5468e+05, recorded as 1.4887e+05 (within 2.98e+03)
           fail die_area_um2: 1.6393e+05, recorded as 1.5796e+05 (within 3.16e+03)
           fail wire_length_um: 1.8864e+06, recorded as 1.823e+06 (within 3.65e+04)
   SIGNOFF FAIL prs_top (not signed off): 27 passed; failed: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults

Three checks failed:

- ``slack``: hold in the capture mode at FF, 4 of 14,485 ends 1.97 ps short
  in all, the worst 0.7 ps (``u_tile_3/vec_data[526]`` to
  ``u_collector.vec_data[526]``). The flow's capture-mode pass had padded
  these ends to 5 ps by its own timer; an OpenSTA check of the same ends with
  the capture constraints read +8.3 ps there. Sign-off reads these tile-3
  ends up to 9 ps worse than either, so the pass needs a margin above that.
  The row ``prs_top:slack:hold/capture/FF`` stands in ``signoff/pending``.
- ``ir``: the committed bump points (``signoff/prs_top.bumps.toml``) were
  those of the older, smaller die, and the check stopped on the first point
  off a wire (``power.sources: ['M9', 10.8, 15.28] lies on no wire of
  VDD``). The points were written again by ``scripts/bumps.py`` from this
  floorplan (commit ``3083e24``); on them the drop passes, 1.157% on VDD and
  1.129% on VSS against 1.8% (``ir-3``).

- ``record``: the run was started without ``--record``, so it compared its
  figures with those recorded for layout h, and the cell area, core, die and
  wire length had moved by more than 2%, as the new floorplan makes them.
  ``runs/signoff.csv`` still holds layout h's figures for the top; a whole
  run with ``--record`` must write them.

Every other check passed. Figures of the run, in ps where not given:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - func
     - shift
     - capture
   * - Setup at SS
     - +12.1 (``hdr_start[6]``); between flops +13.6
     - 0.0 (return lockup latches borrowing)
     - +1,468.9
   * - Hold at SS / FF
     - +38.8 / +9.8
     - +38.8 / +9.8
     - +21.2 / -0.7
   * - Output setup at SS / hold at FF
     - +113.6 / +58.4
     - +2,080 / +53.2
     - +2,077 / +52.1
   * - Port-register skew, worst corner (limit)
     - 18.0 (50)
     - 20.2 (250)
     - 20.4 (250)
   * - Mean clock arrival at SS / TT / FF
     - 554.3 / 401.1 / 311.0
     - 695.5 / 497.1 / 382.2 (``shift_clk0``)
     - 712.0 / 507.5 / 389.3 (``shift_clk0``)

Clock pin slew at TT 46.5 ps (limit 60), 0 of 4,150 pins over. Power on the
functional workload 94.62 mW at TT (estimate; the SRAM by its Liberty view
and 5 mW). Die 668.682 x 245.16 um (163,934 um2), 59.6% used, 36,576
placed cells, 15,262 synthesized; 1,886,366 um of wire; 0 router and DRC
violations (the deck ran on a sample of the die's windows, as the command
does at this size); LVS passes. Coverage 100% of lines and branches;
mutants 29 of 30 and 19 of 20.
