function-5: the function checks again after the divider restart test
=====================================================================

The testbench change of ab61fb5 (the divider must stand cleared when test
mode ends after ``test_clk`` pulses) answers mutant 12 of the top's draw,
which had survived in ``signoff-top-4`` and ``signoff-top-5``. The whole
runs had judged the older testbench, so the function checks ran again at
commit ab61fb5 on both levels (``signoff run ... --only
bench,gatesim,coverage,mutants``, folders ``tile-func-5`` and
``top-func-5``).

.. code-block:: text

   prs_tile                                        prs_top
   PASS  bench        14 of 14 items passed        PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed          PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed        PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed          PASS  mutants      2 of 2 items passed

Mutants: the tile's draw is caught whole (30 of 30, 20 of 20). At the top,
28 of 30 and 19 of 20 are caught; mutant 12 is now caught by the ``shift``
run. Before the change, the same mutant run rebuilt with the new testbench
failed the ``shift`` run with ``axi_clk_out high out of test mode, though
test_clk had cleared the divider`` and passed it with no mutant.

The three survivors left at the top stand in the README's list of known
weaknesses, each with the reason why no run of the bench sees it.

Bench figures, the same at both levels: 5,852 cycles, throughput 100%,
latency 20 cycles with a spread of 0.
