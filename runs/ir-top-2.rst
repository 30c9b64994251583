ir-top-2: the top's drop in shift mode on layout h
==================================================

``signoff run signoff/prs_top.toml --only power,ir`` with the shift
workload (``-D "power_run=test=shift +period_ns=5" -D power_mode=shift -D
power_from=shift_start_ns -D power_to=shift_end_ns``, folder
``ir-shift-top``) on layout h of ``route-top-3``, at commit e19b1e0.

.. code-block:: text

   PASS  power        4 of 4 items passed, 676 s
   FAIL  ir           2 of 3 items passed, 1639 s
           fail pending/drop/VDD: nothing fails under the pending row prs_top:ir:drop/VDD: remove the row

   VDD  Total power 7.42e-02 W  Worstcase IR drop 4.82e-03 V  Percentage drop 0.69 %
   VSS  Total power 7.42e-02 W  Worstcase IR drop 7.25e-03 V  Percentage drop 1.04 %

Shifting alternating data through every chain at 200 MHz, the top drops
0.69% on VDD and 1.04% on VSS against its 1.8% share (1.166% on layout d,
``ir-top-1``). The one failed item is the pending row for the functional
drop, which this run showed no longer needed and which dcb09fa took out;
the functional figures are in ``signoff-top-5``.
