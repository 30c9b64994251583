Runs
====

One row per run that reached a stage. Slacks are in ps at SS unless noted;
hold is the worst of SS and FF. The records beside this file give the cause
and fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 9 9 9 10 8 13

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``synth-trial``
     - tile
     - synthesis
     - +23 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 4,380 (cells)
   * - ``place-tile-1``
     - tile
     - detailed placement
     - +21.0
     - 0
     - not run
     - not run
     - not run
     - 8,553 (core)
   * - ``place-top-1``
     - top
     - global route (trial)
     - -81 (after trial repair)
     - not read
     - not run
     - 719,015
     - not run
     - 130,909 (die)
   * - ``signoff-tile-1``
     - tile
     - sign-off, whole
     - +27.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,798 (die)
   * - ``signoff-tile-2``
     - tile
     - sign-off, whole: PASS
     - +27.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,798 (die)
   * - ``route-top-1``
     - top
     - detailed route, merged GDS
     - -23.8
     - -219
     - +7.3 (FF)
     - 566 (global route)
     - 0
     - 93,195 (cells and macros)
   * - ``route-top-2`` r2
     - top
     - detailed route, merged GDS
     - -66.3
     - -228
     - +2.5 (FF)
     - 929 (global route)
     - 0
     - not read
   * - ``route-top-2`` r3
     - top
     - detailed route, repair round on the routes
     - 0.0 (latch borrow)
     - 0
     - +10.5 (FF)
     - 1,388 (global route)
     - 0
     - 92,550 (cells and macros)
   * - ``route-top-2`` b
     - top
     - detailed route, repair round, merged GDS
     - 0.0 (latch borrow)
     - 0
     - +13.3 (FF)
     - 499 (global route)
     - 0
     - 92,686 (cells and macros)
   * - ``route-top-2`` d
     - top
     - detailed route, repair round, merged GDS
     - 0.0 (latch borrow)
     - 0
     - +11.7 (FF)
     - 1,592 (global route)
     - 0
     - not read
   * - ``route-top-3`` h
     - top
     - detailed route, repair rounds, merged GDS
     - -1.1 (a reset path that only the flow times)
     - -1.1
     - +10.1 (FF)
     - 1,376 (global route)
     - 0
     - 92,818 (cells and macros)
   * - ``signoff-top-2``
     - top
     - sign-off, whole, stopped after LVS (layout r3)
     - not reached
     - not reached
     - not reached
     - not judged
     - not reached
     - not read
   * - ``signoff-top-3``
     - top
     - sign-off, whole, stopped after LVS (layout b)
     - not reached
     - not reached
     - not reached
     - not judged
     - not reached
     - not read
   * - ``timing-top-c``
     - top
     - sign-off, timing group (layout c)
     - 0.0 (latch borrow)
     - 0
     - +4.3
     - not judged
     - not run
     - not read
   * - ``signoff-top-4``
     - top
     - sign-off, whole, stopped before the timing checks (layout d)
     - not reached
     - not reached
     - not reached
     - not judged
     - not reached
     - not read
   * - ``signoff-top-5``
     - top
     - sign-off, whole (layout h): every check reached; ir and clocks
       failed only on stale pending rows
     - 0.0 (latch borrow)
     - 0
     - +3.1 (FF)
     - not judged
     - 0
     - 157,955 (die)
   * - ``signoff-tile-4``
     - tile
     - sign-off, whole: PASS (its function checks passed again on the
       current testbench in ``function-5``)
     - +27.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,798 (die)
   * - ``signoff-tile-5``
     - tile
     - sign-off, whole, on the tile rebuilt from the committed files: PASS
     - +27.1
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,798 (die)
   * - ``signoff-top-6``
     - top
     - sign-off, whole (layout h, rebuilt from the committed files): PASS
     - 0.0 (latch borrow)
     - 0
     - +3.1 (FF)
     - not judged
     - 0
     - 157,955 (die)
   * - ``tile-outline-1``
     - tile
     - sign-off, slack, electrical and placement (1:2 die)
     - +15.7
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,787 (die)
   * - ``route-top-4`` i
     - top
     - detailed route, repair rounds, merged GDS (1:2 tile, settings of h)
     - -0.0
     - 0
     - +11.2 (FF)
     - 3,677 (global route)
     - 0
     - not read
   * - ``route-top-4`` e1, e2, e4
     - top
     - global route
     - not read
     - not read
     - not read
     - 2,516, 2,314, 2,765 (global route)
     - not run
     - not read
   * - ``route-top-4`` e5
     - top
     - detailed route, repair rounds, merged GDS
     - -32.9
     - -32.9
     - +10.9 (FF)
     - 2,439 (global route)
     - 0
     - 92,299 (cells and macros)
   * - ``route-top-4`` e6
     - top
     - detailed route, repair rounds, merged GDS (kept)
     - -0.0
     - 0
     - +10.2 (FF)
     - 3,077 (global route)
     - 0
     - 92,136 (cells and macros)
   * - ``route-top-4`` e7
     - top
     - detailed route, repair rounds, merged GDS (tree trial, dropped)
     - -6.8
     - -6.8
     - +11.3 (FF)
     - 2,328 (global route)
     - 0
     - not read
   * - ``route-top-4`` e8
     - top
     - detailed route, repair rounds, capture-mode hold pass, merged GDS
       (kept)
     - -0.0
     - 0
     - +10.2 (FF)
     - 3,077 (global route)
     - 0
     - not read
   * - ``signoff-tile-6``
     - tile
     - sign-off, whole, fresh clone, empty build: PASS (a release run before
       it failed only on the old recorded figures)
     - +15.7
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,787 (die)
   * - ``signoff-top-7``
     - top
     - sign-off, whole (layout e8): FAIL on slack (capture hold, -0.7 ps at
       FF), ir (stale bump points) and record
     - +12.1 (func); 0.0 (shift, latch borrow)
     - 0
     - -0.7 (FF, capture)
     - 3,077 (global route)
     - 0
     - 163,934 (die)
   * - ``route-top-5`` e9
     - top
     - detailed route, repair rounds, capture-mode hold pass at 15 ps, merged
       GDS (kept)
     - -0.0
     - 0
     - +10.2 (FF)
     - 3,077 (global route)
     - 0
     - 163,934 (die)
   * - ``signoff-top-8``
     - top
     - sign-off, the recorded checks only (layout e9), with ``--record``:
       PARTIAL; capture hold met
     - +13.4 (func); 0.0 (shift, latch borrow)
     - 0
     - +7.9 (FF, capture)
     - 3,077 (global route)
     - 0
     - 163,934 (die)
   * - ``release-1.0``
     - tile and top
     - release run, fresh clone, empty build, under the release bars: both
       levels SIGNOFF PASS, both shift-mode drop runs pass
     - +15.7 (tile); +13.4 (top func), 0.0 (top shift, latch borrow)
     - 0
     - +7.7 (tile, FF); +7.9 (top, FF, capture)
     - 3,077 (top, global route)
     - 0
     - 10,787 (tile die); 163,934 (top die)
   * - ``flat-8``
     - top
     - flat timing on layout e9: stopped in every session (open)
     - +7.7 (func, all paths)
     - 0
     - +8.3 (func, FF)
     - not run
     - not run
     - not read
   * - ``flat-9``
     - top
     - flat timing on layout e9: met in every mode and corner, every
       loaded net annotated
     - +7.7 (func, all paths); 0.0 (shift, latch borrow)
     - 0
     - +8.3 (func, FF)
     - not run
     - not run
     - not read
   * - ``crossings-1``
     - top
     - RTL mends of the reset and AXI handover, bench and crossing check:
       bench 16 of 16 items, crossing check PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - ``route-top-6``
     - top
     - layout e10 of the mended RTL, detailed route
     - -0.0 (flow's timer)
     - 0
     - +11.9 (flow's timer, FF)
     - 376 (global route)
     - 0
     - 163,934 (die)
   * - ``signoff-tile-7``
     - tile
     - sign-off, whole, under the release bars: PASS; shift-mode drop PASS
     - +15.7
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,787 (die)
   * - ``flat-10``
     - top
     - flat timing on layout e10: met in every mode and corner, every
       loaded net annotated
     - 0.0 (func and shift, latch borrow)
     - 0
     - +5.1 (func, FF)
     - not run
     - not run
     - not read
   * - ``signoff-top-9``
     - top
     - sign-off, whole (layout e10), with ``--record``: FAIL, electrical
       (slew 325.5 ps at one pin, limit 320); shift-mode drop PASS
     - 0.0 (func and shift, latch borrow)
     - 0
     - +1.9 (FF, capture)
     - 376 (global route)
     - 0
     - 163,934 (die)
   * - ``route-top-6`` (first build, not kept)
     - top
     - layout of commit ``3325c5b``, detailed route; partial sign-off
       stopped after the functional session at SS
     - -2.3 (sign-off, func)
     - not read
     - not read
     - not read
     - not read
     - 163,934 (die)
   * - ``signoff-top-9`` (e11, not kept)
     - top
     - route stage again on a copy of e10 with a slew round added; dropped
     - -11.5 (flow's timer)
     - -82.6 (flow's timer)
     - +12.0 (flow's timer, FF)
     - not read
     - not read
     - 163,934 (die)
   * - ``route-top-7``
     - top
     - layout e12: e10 with one delay cell swapped for a ``BUFx3`` on the
       routed database, two nets routed again
     - -0.0 (flow's timer)
     - 0
     - +11.9 (flow's timer, FF)
     - 376 (global route of e10)
     - 0
     - 163,934 (die)
   * - ``release-2``
     - tile and top
     - release run in a fresh clone of ``96c77cb``: both levels SIGNOFF
       PASS under the release bars (top on layout e12); every step passed
     - 0.0 (top, func and shift, latch borrow); +15.7 (tile)
     - 0
     - +1.9 (top, FF, capture); +7.7 (tile, FF)
     - 376 (global route)
     - 0
     - 163,934 (top die)
   * - ``metastability-1``
     - top
     - resolution time and MTBF of the four synchronizer crossings at SS
       and TT, from circuit simulation of their cells
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - ``release-3``
     - tile and top
     - release run in a fresh clone of ``66f1267``: both levels SIGNOFF
       PASS under the release bars (top on layout e12); every step passed,
       every figure that of ``release-2``
     - 0.0 (top, func and shift, latch borrow); +15.7 (tile)
     - 0
     - +1.9 (top, FF, capture); +7.7 (tile, FF)
     - 376 (global route)
     - 0
     - 163,934 (top die)
   * - ``route-top-8``
     - top
     - layout e13: the three-stage core reset synchronizer, no cell swap;
       sign-off's timing groups pass (slew 302.7 ps at SS)
     - -0.0 (flow's timer)
     - 0
     - +11.2 (flow's timer, FF)
     - 508 (global route)
     - 0
     - 163,934 (die)
   * - ``metastability-2``
     - top
     - resolution time and MTBF of the four synchronizer crossings on
       layout e13, the core reset assertion through its own next stage
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - ``release-4`` (first attempt)
     - tile and top
     - release run in a fresh clone of ``db8b98d``: both levels built from
       empty; the tile's whole run FAIL, record (shift window 3043 ns,
       recorded 2968); stopped during the top's whole run
     - +15.7 (tile)
     - 0
     - +7.7 (tile, FF)
     - not read
     - 0
     - 10,786.9 (tile die)
   * - ``signoff-top-10``
     - top
     - sign-off, whole (layout e13), with ``--record``: every check but
       levels passed (no tile run beside it, so the tiles' power counted
       as zero)
     - 0.0 (func and shift, latch borrow)
     - 0
     - +3.9 (FF, capture)
     - 508 (global route)
     - 0
     - 163,934 (die)
   * - ``release-4``
     - tile and top
     - release run of ``2ae6aa7``: both levels SIGNOFF PASS under the
       release bars (top on layout e13); every step passed
     - 0.0 (top, func and shift, latch borrow); +15.7 (tile)
     - 0
     - +3.9 (top, FF, capture); +7.7 (tile, FF)
     - 508 (global route)
     - 0
     - 163,934 (top die)
