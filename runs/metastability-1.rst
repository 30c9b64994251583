metastability-1: resolution time of the reset and request synchronizers
========================================================================

``python3 tests/metastability/characterize.py --corner SS --corner TT
--netlist build/flow/prs_top/results/asap7/prs_top/base/6_final.v`` read the
synchronizers' cells from the routed netlist of layout e12, characterized
the first stage of each crossing in ngspice with the kit's extracted cell
netlists and BSIM-CMG models, and worked out the resolution time and MTBF
from the flow's Liberty. It took 22 minutes with two runs at once. Run
without ``--netlist`` it takes the same cells from its own list and gives
the same tau and T0; its t_r differ by a few ps, because it takes default
loads in place of the netlist's.

Method
------

Each run drives one flop with a 60 ps clock and a 20 ps event into a
1.5 fF load at the corner's supply and temperature (SS: 0.63 V, 100 C; TT:
0.70 V, 25 C). A bisection over the event's offset from the clock edge
finds the metastable point to 5.6e-7 ps in 29 runs. A sweep then moves the
event ahead of that point, four steps a decade from 10 ps, and takes the
clock to QN delay at each step. The script fits
``tcq = t0 - tau * ln(distance)`` over the longest run of points whose slope
over a decade agrees within 8%, and gives the window as
``T0 = 2 * exp((t0 - tcq_nominal) / tau)``, the factor 2 for the offsets on
both sides of the metastable point. The MTBF is then
``exp(t_r / tau) / (T0 * f_clock * f_event)``.

The arc is the one the asynchronous event reaches. Both reset
synchronizers' first stages hold D high and are released at RESETN, so
their arc is the recovery of RESETN against the clock, not D. The request
synchronizer's first stage sees D fall when the AXI reset drops the
request.

The resolution time t_r is the clock period less the first stage's clock
to QN delay at its netlist load, the gates between the stages, the second
stage's setup time, 40 ps of skew (the clock tree's skew bound) and the
30 ps setup uncertainty of the constraints. The delays are the SS Liberty's
worst of rise and fall at a 60 ps clock slew and 1 fF of wire on each net.
Where the simulated clock to QN delay is the longer (7.1 ps for
DFFASRHQNx1 at SS), the difference is also taken off t_r.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 10 12 12 12

   * - Cell and arc
     - Used as
     - Corner
     - tau (ps)
     - T0 (ps)
     - Nominal tcq (ps)
     - Points fitted
   * - ``DFFASRHQNx1_ASAP7_75t_R``, RESETN rise
     - both resets' stage 0
     - SS
     - 20.42
     - 16.4
     - 116.2
     - 14
   * - ``SDFHx1_ASAP7_75t_R``, D fall
     - request stage 0
     - SS
     - 19.56
     - 5.74
     - 101.9
     - 9
   * - ``DFFHQNx1_ASAP7_75t_SL``, D fall
     - core reset stage 1
     - SS
     - 9.25
     - 4.40
     - 58.0
     - 14
   * - ``DFFHQNx1_ASAP7_75t_R``, D fall
     - stage 1 and request stage 0 before the swaps
     - SS
     - 20.50
     - 3.72
     - 99.2
     - 14
   * - ``DFFASRHQNx1_ASAP7_75t_R``, RESETN rise
     - both resets' stage 0
     - TT
     - 12.87
     - 11.9
     - 77.9
     - 17
   * - ``SDFHx1_ASAP7_75t_R``, D fall
     - request stage 0
     - TT
     - 10.46
     - 5.84
     - 71.0
     - 7
   * - ``DFFHQNx1_ASAP7_75t_SL``, D fall
     - core reset stage 1
     - TT
     - 5.97
     - 3.33
     - 42.4
     - 14

The row for ``DFFHQNx1_ASAP7_75t_R`` came from the same command with
``--corner SS`` and the synthesized netlist ``1_2_yosys.v``, where the
request flops are still plain flops and the stage 1 flops are RVT.

Crossings at SS
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 10 12 14 14

   * - Crossing
     - Cells, stage 0 to stage 1
     - Clock
     - t_r (ps)
     - MTBF at 10^6 events/s (years)
     - MTBF at 1 event/s (years)
   * - core reset release
     - DFFASRHQNx1_R, INVx1_R, DFFHQNx1_SL
     - 1 GHz
     - 776
     - 6.3e4
     - 6.3e10
   * - AXI reset release
     - DFFASRHQNx1_R, INVx1_R, DFFASRHQNx1_SL
     - 500 MHz
     - 1768
     - 1.6e26
     - 1.6e32
   * - request drop
     - SDFHx1_R, BUFx3_R, NOR2x1_L, SDFHx1_R
     - 1 GHz
     - 744
     - 1.8e5
     - 1.8e11
   * - core reset assertion
     - DFFHQNx1_SL, then the core reset net
     - 1 GHz
     - 23.5
     - 9.1e-11 (2.9 ms)
     - 9.1e-5 (48 minutes)

One event a microsecond is a bound no reset or AXI reset comes near, and
one a second is still far more than a system resets. The
core reset asserts at the edge through stage 1 alone, whose output drives
the core reset net, so for that crossing stage 1 is the synchronizing flop
and its resolution time is the worst setup slack from it at SS. Flat
timing of ``release-3`` puts that at 23.5 ps, to the clock gate enable of
the vector's slice 7 in tile 4, where a million years would need 365 ps at
10^6 events/s and 237 ps at one event a second. One asynchronous assertion
in about 2,900 (T0 x f_clock x exp(-t_r / tau) = 3.5e-4) therefore reaches
the core reset net late. The next edge takes a settled low, because the
pin holds the first stage cleared, so every flop with a reset takes it one
cycle later at most. What one such cycle can do to a program or mask table
write that is in flight as the reset asserts was not analysed.

.. code-block:: text

   23.5  clk  u_core_reset_synchronizer.g_at_edge.stages[1]$_DFF_P_/QN (top) -> u_tile_4/u_vector.g_slice[7].u_gate.u_cell/ENA (u_tile_4) through u_tile_4/input425/A

On the synthesized netlist, with an RVT stage 1 (tau 20.5 ps), a million
years would need 806 ps at 10^6 events/s and 523 ps at one event a
second. At TT every t_r is 51 to 61 ps longer
and every tau 35 to 47% smaller, so the MTBFs are many decades higher.

.. code-block:: text

   metastability: SS DFFASRHQNx1_R RESETN rise: metastable offset -46.465811 ps, bracket 5.6e-07 ps after 29 steps
   metastability: SS DFFASRHQNx1_R RESETN rise: tau 20.418 ps, T0 16.4 ps from 14 points (3.16 to 0.00178 ps, 0 dropped), worst residual 1.31 ps, 54 runs in 249 s
   metastability: core reset release: clock to QN 109.0, gates 29.3, setup 8.2, skew and wire 70.0, simulated less Liberty delay 7.1 ps -> t_r 776.4 ps; MTBF 6.31e+04 years at 1e+06 events/s, 6.31e+10 at 1; 158 at 1e+06 with tau 24.5 ps
   metastability: request drop: clock to QN 104.2, gates 57.3, setup 25.0, skew and wire 70.0, simulated less Liberty delay 0.0 ps -> t_r 743.5 ps; MTBF 1.77e+05 years at 1e+06 events/s, 1.77e+11 at 1; 374 at 1e+06 with tau 23.5 ps
   metastability: core reset assertion: clock to QN 55.8 ps; no second stage, so the worst setup slack from the flop is the resolution time; 1e6 years need 365.0 ps at 1e+06 events/s, 237.2 ps at 1
   metastability: PASS

The script fails on an offset range that holds no metastable point:

.. code-block:: text

   $ python3 tests/metastability/characterize.py --corner SS --jobs 1 --offsets 150 100
   metastability: FAIL, SS DFFASRHQNx1_R RESETN rise: the offset sweep never went metastable: the flop took the new value at every offset from 150.0 to 100.0 ps
   exit 1

Assumed or unchecked
--------------------

- The skew and wire allowance of 70 ps stands in for the sign-off timing.
  The SS setup slack of each path from stage 0 to stage 1 is the exact t_r
  and replaces the t_r of the table.
- The slack of the core reset's stage 1 is flat timing's worst crossing
  into the tiles (``release-3``, func at SS). Flat timing does not list the
  paths from it to the top's own registers one by one; their worst is at
  least the top's register setup slack there (0.0 ps at the lockup
  latches, which borrow), so a path inside the top could be tighter than
  23.5 ps. The MTBF of this crossing was not computed by the script; the
  figures above come from its tau and T0 with that slack.
- Below about 2e-3 ps from the metastable point (3e-5 ps for the SL flop)
  the simulator's tolerances decide the outcome, and the sweep stops there.
  Tighter tolerances cost about 10 minutes a run and were not used. For
  SDFHx1 the local slope was still rising from 17 to 20 ps when the floor
  was reached, so its tau may be underestimated. The TT fit stops at
  0.018 ps. Each MTBF line therefore also shows the figure for a tau 20%
  longer: 158 years for the core reset release and 374 years for the
  request drop at 10^6 events/s, against 1.6e8 and 3.7e8 years at one
  event a second.
- The window assumes that both sides of the metastable point are as wide
  as the side that was swept. Only one event direction was simulated for
  each crossing, the one that reaches the flop in the design.
- Liberty figures are the worst of rise and fall, not the edge that the
  event makes. Clock slew is the tree's 60 ps limit at both stages. The
  extraction is the kit's cell-level one, and no wire RC between the
  stages was simulated.
- The ngspice models ignore four model-card parameters (``version``,
  ``coremod``, ``capmod``, ``nseg``) with a warning. The simulated clock to
  QN delays are within 7 ps of the Liberty's.
