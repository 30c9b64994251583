flat-4: flat timing of route-top-2 layout d
===========================================

``make flat-timing`` on layout d (commit f18de6d), with the same flat-only
shift constraints as ``flat-3``. Every loaded net was annotated (329,611
SPEF nets, none unannotated or partial). Slacks in ps:

.. code-block:: text

            run  setup WNS  setup TNS  hold WNS  hold TNS
      func_slow       -0.0        0.0       0.0       0.0
      func_fast        0.0        0.0       0.0       0.0
     shift_slow       -0.0        0.0       0.0       0.0
     shift_fast        0.0        0.0      -6.3     -81.9
   capture_slow        0.0        0.0       0.0       0.0
   capture_fast        0.0        0.0      -6.3     -82.0

The reset pins' hold in capture, the one miss of ``flat-3`` at SS, is met.
The misses left are the AXI outputs at FF in the test modes, 6.3 ps on
``s_axi_awready`` and 82 ps in all: the flat session takes the mean
arrival of ``shift_clk0`` over the tiles' registers too, which arrive
later than the top's own, so the outputs' hold reference lies later than in
the sign-off command's timing of the same constraints, where the outputs
pass (``timing-top-c``, layout c, with the same AXI paths). It stands in
``signoff/pending``.

The project's clock report on layout d (``make clock-report
CLOCK_LEVEL=top``) passes at SS and FF in every mode and fails the 60 ps
clock slew at TT by 0.1 ps (60.1 ps at ``u_collector.vec_data[57]``); the
divider's pin, 82 ps on layout b, is no longer the worst.
