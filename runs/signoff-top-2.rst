signoff-top-2: whole sign-off of the top on route-top-2 r3, stopped after LVS
=============================================================================

``signoff run signoff/prs_top.toml`` ran whole on the top of ``route-top-2``
(r3 with the repair round on the extracted routes, commit 02aabba). It was
stopped after LVS, 77 minutes in, once its placement failure and the flat
timing of the same layout (``flat-2``) had called for the changes of the
next layout; the run on that layout is ``signoff-top-3``. Its verdict lines
up to the stop:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 134 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  structure    7 of 7 items passed, 143 s
   FAIL  equiv        6 of 7 items passed, 200 s
           fail pending/*: nothing fails under the pending row prs_top:equiv:*: remove the row
   PASS  bench        15 of 15 items passed, 207 s
   FAIL  rtl          6 of 7 items passed, 219 s
           fail pending/*: nothing fails under the pending row prs_top:rtl:*: remove the row
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  gatesim      22 of 22 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 804 s
   FAIL  placement    3 of 4 items passed, 2499 s
           fail legal: check_placement: region placement (17): hold30084, hold31244 and 15 more
   PASS  grid         7 of 7 items passed, 2718 s
   FAIL  crossings    7 of 9 items passed, 2982 s
           fail pending/reset/rst_n: nothing fails under the pending row prs_top:crossings:reset/rst_n: remove the row
           fail pending/reset/s_axi_aresetn: nothing fails under the pending row prs_top:crossings:reset/s_axi_aresetn: remove the row
   PASS  lvs          7 of 7 items passed, 4610 s

What it decided:

- equiv, rtl and crossings: every item of the design passed; each check
  failed only on its pending row, which the RTL changes after the freeze had
  made stale. The rows were taken out of ``signoff/pending``.
- placement: 17 cells at the east edge of the framing-check region failed
  OpenROAD's region check. The region overlapped the first collector
  column's, and its edge was off the site grid. The next layout ends it
  west of that column, on whole sites.

The shift-mode power and drop of the same layout, run beside it
(``--only power,ir`` with the shift workload): 16.87 mW, drop 1.16%
(8.1 mV) against the top's 1.8%.
