metastability-2: the core reset assertion through its own next stage
====================================================================

``make metastability`` at commit ``db8b98d``, in the project's build folder
on the routed netlist of layout e13 (``route-top-8``), 10 minutes with four
runs at once. The method, the margins and the limits are those of
``metastability-1``; only the design changed. The core reset synchronizer
now has three stages, so the assertion is a crossing like the others: the
second stage samples the first stage's fall and loads only the third, which
drives the core reset net a cycle later.

Cells
-----

The synthesized flops of stage 1 of the core reset are now RVT, and the
core reset's stage 2 is an SLVT flop. The arcs at SS and TT, with the tau
and T0 of the cells that ``metastability-1`` also fitted unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 24 8 10 10 10

   * - Cell and arc
     - Used as
     - Corner
     - tau (ps)
     - T0 (ps)
     - Points fitted
   * - ``DFFASRHQNx1_ASAP7_75t_R``, RESETN rise
     - both resets' stage 0
     - SS
     - 20.42
     - 16.4
     - 14
   * - ``SDFHx1_ASAP7_75t_R``, D fall
     - request stage 0
     - SS
     - 19.56
     - 5.74
     - 9
   * - ``DFFHQNx1_ASAP7_75t_R``, D fall
     - core reset stage 1
     - SS
     - 20.50
     - 3.72
     - 14
   * - ``DFFASRHQNx1_ASAP7_75t_R``, RESETN rise
     - both resets' stage 0
     - TT
     - 12.87
     - 11.9
     - 17
   * - ``SDFHx1_ASAP7_75t_R``, D fall
     - request stage 0
     - TT
     - 10.46
     - 5.84
     - 7
   * - ``DFFHQNx1_ASAP7_75t_R``, D fall
     - core reset stage 1
     - TT
     - 12.22
     - 2.67
     - 9

Crossings at SS
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 10 14 14

   * - Crossing
     - Cells, first to next stage
     - Clock
     - t_r (ps)
     - MTBF at 10^6 events/s (years)
     - MTBF at 1 event/s (years)
   * - core reset release
     - DFFASRHQNx1_R, INVx1_R, DFFHQNx1_R
     - 1 GHz
     - 772
     - 5.0e4
     - 5.0e10
   * - AXI reset release
     - DFFASRHQNx1_R, INVx1_R, HB1xp67_R, HB1xp67_R, DFFASRHQNx1_SL
     - 500 MHz
     - 1685
     - 2.7e24
     - 2.7e30
   * - request drop
     - SDFHx1_R, INVx1_R, AND2x2_R, HB1xp67_R, HB1xp67_R, SDFHx1_R
     - 1 GHz
     - 653
     - 1.7e3
     - 1.7e9
   * - core reset assertion
     - DFFHQNx1_R, INVx1_R, DFFHQNx1_SL
     - 1 GHz
     - 795
     - 5.8e5
     - 5.8e11

.. code-block:: text

   metastability: core reset release: DFFASRHQNx1_R -> INVx1_R -> DFFHQNx1_R
   metastability: core reset assertion: DFFHQNx1_R -> INVx1_R -> DFFHQNx1_SL
   metastability: SS DFFHQNx1_R D fall: tau 20.501 ps, T0 3.72 ps from 14 points (0.0562 to 3.16e-05 ps, 0 dropped), worst residual 1.62 ps, 54 runs in 91 s
   metastability: core reset release: clock to QN 109.0, gates 28.9, setup 13.5, skew and wire 70.0, simulated less Liberty delay 7.1 ps -> t_r 771.5 ps; MTBF 4.95e+04 years at 1e+06 events/s, 4.95e+10 at 1; 129 at 1e+06 with tau 24.5 ps
   metastability: request drop: clock to QN 104.1, gates 146.7, setup 26.7, skew and wire 70.0, simulated less Liberty delay 0.0 ps -> t_r 652.5 ps; MTBF 1.69e+03 years at 1e+06 events/s, 1.69e+09 at 1; 7.76 at 1e+06 with tau 23.5 ps
   metastability: core reset assertion: clock to QN 96.1, gates 28.1, setup 8.1, skew and wire 70.0, simulated less Liberty delay 3.1 ps -> t_r 794.5 ps; MTBF 5.77e+05 years at 1e+06 events/s, 5.77e+11 at 1; 1e+03 at 1e+06 with tau 24.6 ps
   metastability: PASS

Before and after, at SS and 10^6 events a second:

.. list-table::
   :header-rows: 1

   * - Crossing
     - e12 (``metastability-1``)
     - e13
   * - core reset assertion
     - 23.5 ps, one assertion in about 2,900 late
     - 795 ps, 5.8e5 years
   * - core reset release
     - 776 ps, 6.3e4 years
     - 772 ps, 5.0e4 years
   * - request drop
     - 744 ps, 1.8e5 years
     - 653 ps, 1.7e3 years
   * - AXI reset release
     - 1,768 ps, 1.6e26 years
     - 1,685 ps, 2.7e24 years

The request drop lost 91 ps on this layout: hold repair put two
``HB1xp67`` delay cells between its stages, where e12 had a ``BUFx3`` and a
``NOR2x1``, so the gates take 147 ps against 57. Its MTBF is 1.7e3 years at
10^6 events a second and 1.7e9 years at one a second, and 7.8 and 7.8e6
years if tau is 20% longer than the fit. At TT every t_r is 42 to 94 ps
longer and every tau 37 to 47% smaller.

Assumed or unchecked
--------------------

The limits of ``metastability-1`` stand: the 70 ps skew and wire allowance
in place of sign-off's slack between the stages, the simulator's floor that
may leave tau short, one event direction a crossing, and Liberty delays as
the worst of rise and fall. The run without ``--netlist``, from the script's
own list of e13's cells, was not made.
