signoff-top-5: the top's whole sign-off run on layout h
=======================================================

``signoff run signoff/prs_top.toml --record -j 8`` ran whole on layout h of
``route-top-3``, started at commit e19b1e0 with the tile's views of
``signoff-tile-4``, and finished in 2 hours 48 minutes. It is the first
whole run of the top that reached every check.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 105 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  rtl          6 of 6 items passed, 152 s
   PASS  bench        15 of 15 items passed, 159 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  gatesim      22 of 22 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  grid         7 of 7 items passed, 805 s
   PASS  placement    4 of 4 items passed, 825 s
   PASS  crossings    7 of 7 items passed, 1183 s
   PASS  lvs          7 of 7 items passed, 2596 s
   PASS  macros       11 of 11 items passed, 2764 s
   PASS  power        3 of 3 items passed, 4670 s
   PASS  parasitics   3 of 3 items passed, 6213 s
   PASS  electrical   19 of 19 items passed, 6214 s
   PASS  slack        57 of 57 items passed, 6215 s
   PASS  corners      14 of 14 items passed, 6215 s
   PASS  drc          3 of 3 items passed, 6953 s
   FAIL  ir           2 of 3 items passed, 7972 s
   PASS  exceptions   3 of 3 items passed, 9681 s
   FAIL  clocks       18 of 19 items passed, 9681 s
   PASS  constrained  26 of 26 items passed, 9681 s
   PASS  sdc          30 of 30 items passed, 9688 s
   PASS  routing      6 of 6 items passed, 10056 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL prs_top (not signed off): 27 passed; failed: ir, clocks

The two failures are the pending rows, not the design. The run read
``signoff/pending`` as it stood when the run started, with rows for the
functional drop at the SRAM and for the clock pins' slew; both checks passed
every item they measure, and failed only on the rows:

.. code-block:: text

   drop/VDD         pass  1.0086 % (at most 1.8), 7.06 mV at hold43550 (581.229, 98.82)
   drop/VSS         pass  1.5621 % (at most 1.8), 10.9 mV at rebuffer6139 (73.656, 82.35)
   pending/drop/VDD fail  nothing fails under the pending row prs_top:ir:drop/VDD: remove the row
   slew/func/TT     pass  48.358 ps (at most 60), u_register_file.read_local_word[3]$_DFFE_PP_/CLK; 0 of 4150 pins over
   pending/slew/*   fail  nothing fails under the pending row prs_top:clocks:slew/*: remove the row

The rows were taken out in dcb09fa, while this run went on. The SRAM's own
supply pin read 4.49 mV in ``ir/VDD.voltage.csv`` (13.3 mV, 1.904%, on
layout d in ``signoff-top-4``). The functional power was 93.3 mW, the tiles
counted with the 7.18 mW of the tile's own run.

Other figures: setup slack 0 ps at worst (the return lockup latches
borrowing, in the functional mode at SS and the shift mode at SS and TT),
the vector outputs +107.2 ps at SS; hold +3.1 ps at worst (``hdr_data[832]``
to the input stage at FF in the functional mode); port skew at most 30.5 ps
against 50 ps for ``clk``; electrical, 0 pins over the slew or load limits;
15,286 synthesized cells; DRC on 330 of the die's 1,650 windows, with the
markers of 17 rules that stock blocks break too not judged; LVS traced the
metal and vias to the cells' pins (the kit has no LVS deck). The figures went
to ``runs/signoff.csv``.

The function checks of this run judged the testbench before ab61fb5; they
ran again on the current testbench in ``function-5``.
