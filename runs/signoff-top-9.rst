signoff-top-9: the top on layout e10, whole run: one electrical miss
====================================================================

The top's whole sign-off run on layout e10 (``route-top-6``) with the tile
of ``signoff-tile-7``, in the project's build folder at commit ``a514bfa``
(the RTL and tests of ``crossings-1``): ``signoff run signoff/prs_top.toml
-j 10 --record``, from 03:30 to 06:22 UTC on 2026-12-23 (2 hours 52
minutes), beside flat timing (``flat-10``) and both shift-mode drop runs.
The run records the figures into ``runs/signoff.csv``, since the RTL, bench
and layout moved them; the command refuses ``--record`` together with
``--release``, so this run is not under the release bars.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 160 s
   PASS  gatesim      24 of 24 items passed, 321 s
   PASS  mutants      2 of 2 items passed, 751 s
   PASS  crossings    7 of 7 items passed, 1757 s
   PASS  lvs          7 of 7 items passed, 2772 s
   PASS  drc          3 of 3 items passed, 4990 s
   PASS  power        3 of 3 items passed, 5391 s
   PASS  ir           2 of 2 items passed, 6753 s
   FAIL  electrical   16 of 19 items passed, 7021 s
           fail slew/func/SS: 2 pins over; worst u_collector_stage_3/_0059_/B 0.3255 ns (at most 0.32), u_collector_stage_3/hold54697/Y 0.3242 ns (at most 0.32)
           fail slew/shift/SS: the same 2 pins
           fail slew/capture/SS: the same 2 pins
   PASS  slack        57 of 57 items passed, 7023 s
   PASS  sdc          30 of 30 items passed, 10137 s
   SIGNOFF FAIL prs_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The gate-level runs of the bench pass on both netlists, so the response's
cycle after its handshake (``crossings-1``) is the same on the RTL, the
synthesized netlist and the routed one.

The one miss: a hold cell of the flow's repair on the extracted routes,
``u_collector_stage_3/hold54697`` (``HB3xp67``), drives its load, an OR gate
of the collector's third stage, over a long wire, and the slew at the gate's
pin is 5.5 ps over the 320 ps limit at SS. The flow's timer counted no slew
violation after its last routing pass.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps unless noted)
     - func
     - shift
     - capture
   * - Setup at SS
     - 0.0 (return lockup latches borrowing)
     - 0.0 (the same)
     - +1,984.1
   * - Hold at SS / FF
     - +22.0 / +6.1
     - +32.3 / +9.7
     - +27.4 / +1.9
   * - Drop VDD / VSS at the workload's power
     - 1.118% / 1.131%
     - 0.836% / 1.105%
     - not run
   * - Power at TT, tiles included (estimate)
     - 94.49 mW
     - 75.50 mW
     - not run

Clock pin slew at TT 41.8 ps; port-register skew 30.1 ps at worst.
Cells: 15,275 synthesized, 38,369 placed and routed; all levels 231,583.

The shift-mode drop (``--only power,ir`` with the shift workload, 39
minutes, after flat timing) passed: VDD 0.836%, VSS 1.105%.

The project's own checks on the same build passed: ``make scan-tile
scan-top scan-routed`` (153 chains, 80,360 bits checked after two captures
on the routed netlists with 0 errors, and the routed chains equal to the
committed maps), ``make check-targets`` (19 passed) and ``make
clock-report`` at both levels (every mode and corner passed).

The miss stands in ``signoff/pending`` as three rows, one for each mode's
slew item.

Attempt at the slew miss, not kept
----------------------------------

A copy of the top's build folder (layout e11, not kept) ran the route stage
again with one more round at the end of ``flow/prs_top/route_repair.tcl``:
slew repair with a 5% margin and hold repair on the extracted routes of the
second pass, then legalization and routing of the changed nets. The round
touched 2,522 nets, left 9 slew violations by the flow's own count, and
the final report read setup at SS 11.5 ps short:

.. code-block:: text

   route_repair.tcl: slew round: setup -0.0 ps, hold 12.3 ps, 9 slew violations
   route_repair.tcl: 0 instances removed, 2522 nets to route again
   slow    setup WNS   -11.5 TNS     -82.6 (worst  -11.5)  hold WNS     0.0 TNS       0.0 (worst   37.0)

The change was dropped. The miss is two pins on one net, so the next step
is an ECO on the routed database of e10 for that net alone: a buffer at
the gate's pin, or a cell of stronger drive in place of the hold cell, with
the setup and hold of the paths through it checked at SS and FF before the
net is routed again. It was not tried in this run.
