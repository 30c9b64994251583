signoff-top-4: whole sign-off of route-top-2 layout d, stopped at the session's end
==================================================================================

``signoff run signoff/prs_top.toml --record`` ran whole on layout d of
``route-top-2`` (commit f18de6d), from 03:56. The session ended before the run
did, so the checks after the last line below did not finish and are not
recorded; runs/signoff.csv has no figures from it. Its verdict lines at the
stop:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 127 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  bench        15 of 15 items passed, 187 s
   PASS  rtl          6 of 6 items passed, 193 s
   PASS  coverage     3 of 3 items passed, 223 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 1065 s
   PASS  grid         7 of 7 items passed, 2782 s
   PASS  lvs          7 of 7 items passed, 4345 s
   PASS  placement    4 of 4 items passed, 4412 s
   PASS  power        3 of 3 items passed, 4728 s
   PASS  macros       11 of 11 items passed, 5299 s
   PASS  crossings    7 of 7 items passed, 6194 s
   PASS  parasitics   3 of 3 items passed, 6633 s
   PASS  electrical   19 of 19 items passed, 6633 s
   PASS  slack        57 of 57 items passed, 6635 s
   PASS  corners      14 of 14 items passed, 6636 s
   FAIL  ir           1 of 2 items passed, 7042 s
           fail drop/VDD: 1.904 % (at most 1.8), 13.3 mV at u_mask_table.u_sram (634.925, 103.68)
   PASS  drc          3 of 3 items passed, 7118 s

What it decided:

- Every check of the design's function, logic and layout that it reached
  passed, and slack passed in every mode and corner (57 of 57 items) on
  layout d, with the reset pins' hold in the test modes and the scan ports
  timed in the flow.
- The static drop under the functional workload is 1.904% (13.3 mV) at the
  mask table SRAM, over the top's 1.8% share: the SRAM's 5 mW sits at the
  die's east edge. It stands in ``signoff/pending``; the shift workload
  drops 1.166% (``ir-top-1``).
- Not finished at the stop: electrical, clocks, sdc, constrained,
  exceptions, levels, goals and record. On layout c ``timing-top-c`` passed
  all of these timing checks but the clock slew at TT, which layout d
  improves at the divider and which stands in ``signoff/pending``.
