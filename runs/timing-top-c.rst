timing-top-c: the sign-off command's timing group on layout c
=============================================================

``signoff run signoff/prs_top.toml --only timing -D top_results=...`` on
layout c of ``route-top-2`` (commit 86f79dc: the reset pins' hold and the scan
outputs timed against the test clock in the flow), built in a folder of its
own beside layout b while ``signoff-top-3`` ran. It took 2 hours, most of
it in the audits of the constraint checks.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 3737 s
   PASS  electrical   19 of 19 items passed, 3737 s
   PASS  slack        57 of 57 items passed, 3739 s
   PASS  corners      14 of 14 items passed, 3740 s
   PASS  exceptions   3 of 3 items passed, 7289 s
   FAIL  clocks       15 of 18 items passed, 7289 s
           fail slew/func/TT: 94.975 ps (at most 60), u_clock_divider.divided$_SDFF_PP0_/CLK; 19 of 4150 pins over
           fail slew/shift/TT: 94.975 ps (at most 60), u_clock_divider.divided$_SDFF_PP0_/CLK; 19 of 4150 pins over
           fail slew/capture/TT: 94.975 ps (at most 60), u_clock_divider.divided$_SDFF_PP0_/CLK; 19 of 4150 pins over
   PASS  constrained  26 of 26 items passed, 7289 s
   PASS  sdc          30 of 30 items passed, 7296 s
   figures: period_ns=1 setup_slack_ns=0 hold_slack_ns=0.0043 timed_endpoints=34230 exceptions=15 excepted_endpoints=2316 max_delays_ns=3

Setup and hold are met in all three modes at SS, TT and FF: no slack line of
the nine sessions is negative, and the worst setup slack (0) is the return
lockup latches' borrowing. Port skew is within its bounds in every mode
(at most 22.7 ps against 50 ps for ``clk``). The clock check fails on
slew at TT: the divider's flop, hung by the tree builder on a leaf net that
also drives the next level's large buffer, and 18 more clock pins, which the
report does not name. Layout d (commit f18de6d) gives the divider a buffer of its
own; the other pins stand in ``signoff/pending``.
