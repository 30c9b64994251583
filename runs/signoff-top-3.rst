signoff-top-3: whole sign-off of layout b, stopped after LVS
===========================================================

``signoff run signoff/prs_top.toml`` ran whole on layout b of
``route-top-2`` (commit 4468687). It was stopped 47 minutes in, when
``flat-3`` had shown the reset pins' hold in capture on the same layout
and layout d was ready; the run on layout d is ``signoff-top-4``. Its
verdict lines up to the stop:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 126 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  bench        15 of 15 items passed, 184 s
   PASS  rtl          6 of 6 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 216 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 334 s
   PASS  placement    4 of 4 items passed, 503 s
   PASS  mutants      2 of 2 items passed, 780 s
   PASS  lvs          7 of 7 items passed, 2338 s

Every check it reached passed, placement among them, after the region fix
that ``signoff-top-2`` had called for.
