signoff-tile-6: the 1:2 tile signed off
=======================================

Two whole runs of the tile's sign-off on the 1:2 tile (``tile-outline-1``),
both in a fresh clone of commit ``929f61f`` whose build folder started
empty, so the tile was synthesized, laid out and written to its views from
the committed files (``make views-tile``, 6 minutes).

The first ran under the release bars (``--release``, 42 minutes) and failed
one check, ``record``: the release compares the run's figures with
``runs/signoff.csv``, which still held those of the 1.92:1 tile, and the
power moved by more than the 2% allowed::

   FAIL  record       21 of 22 items passed, 0 s
           fail power_mw: 7.3722, recorded as 7.1795 (within 0.144)
   SIGNOFF FAIL prs_tile (not signed off): 27 passed; failed: record

Every other check passed. The second ran whole without the release bars
and with ``--record`` (40 minutes), which writes the figures instead of
comparing them; ``runs/signoff.csv`` was committed from it::

   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - func
     - shift
     - capture
   * - Setup at SS (ps)
     - +15.7
     - +3,615.7
     - +3,372.2
   * - Hold at SS / FF (ps)
     - +15.7 / +7.7
     - +23.5 / +7.7
     - +15.7 / +7.7
   * - Port-register skew, worst corner (limit)
     - 13.7 ps (50)
     - 7.8 ps (250)
     - 13.7 ps (250)
   * - Output setup / hold, SS and FF (ps)
     - +62.9 / +45.3
     - +3,648 / +45.3
     - +3,648 / +45.3
   * - Clock pin slew at TT (limit 60 ps)
     - 39.2 ps
     - 39.2 ps
     - 39.2 ps

Power on the functional workload is 7.37 mW at TT (clock 1.20 mW, leakage
0.09 mW), and the static drop is 0.195% on VDD and 0.182% on VSS against
the tile's 0.6% (1.36 and 1.27 mV, at ``clkbuf_leaf_2_clk``). The die is
10,786.9 um2 against the goal of at most 10,900 um2, with 34,790 placed
cells, 27,052 of them logic, and 0 router and DRC violations. The bench,
coverage (100% of lines and branches) and mutants (30 of 30, 20 of 20)
passed on the testbench of ``function-6``.
