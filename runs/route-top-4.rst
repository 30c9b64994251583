route-top-4: the top on the 1:2 tile, and its hold buffers
===========================================================

The tile's die is now 1:2 (146.88 x 73.44 um, commit ``5e41aef``), so the
top was laid out again on that tile's views (layout i, the settings of
layout h). Layout i needed 20,629 hold buffers, against 11,198 on layout h,
and its global route ended 3,677 tracks over the adjusted capacity. Five
runs followed, each judged at global route and the last two carried to the
final report. Hold buffers are counted from the flow's ``RSZ-0032`` lines
(behind the tree, on the global routes, on the extracted routes); overflow
is the figure that the global route ends with, over the 75% of capacity
that ``flow/prs_top/fastroute.tcl`` leaves (95% on M2, M4 and M6 in the
spine).

Where the hold buffers stood
----------------------------

Traced forward from each hold buffer of layout i to the cells it feeds,
10,412 of the 20,629 stood in front of the collector's last stage
(``u_collector_stage_3``), on the vector paths of tiles 3 and 7, and 2,334
in front of the input stage. On the extracted routes those vector paths
kept 262 to 290 ps of hold to spare at SS and 95 to 113 ps at FF, so most of
those buffers were not needed. The same final netlist timed three ways
showed why (tile 3's ``vec_data[765]`` to ``u_collector.vec_data[765]``):

.. code-block:: text

   parasitics               tile 3 clk   collector CLK   hold SS   hold FF
   extracted                  133.2          295.2         +273.7     +94.9
   placement estimate         149.1          321.4         +259.6     +83.2
   global-route estimate      166.0          414.3         +140.2      -2.8

The global routes' estimate put the collector's clock 119 ps later than the
extraction, so the repair on the global routes (13,101 buffers on layout i)
padded paths that the routed layout does not need padded. The long trunk
nets of the tree (about 300 um of M6 each) were priced 35 to 40 ps a stage
faster at placement than on their global routes; the repair behind the tree
works on the placement estimate, which stood closer to the extraction.

The recorded cause, the 5% derates on about 585 ps of clock latency at SS,
remains for the port paths: the header inputs (about 2,340 buffers) and the
collector's vector outputs (about 880). The latency is set by the tiles' insertion
delay (about 300 ps at SS) plus the trunk to the farthest tile pins; one
change of the tree was tried (e7, below).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 15 12 12

   * - Run
     - Hold buffers (tree / routes / extracted)
     - Total
     - Overflow, first route to last
     - Flow final setup / hold SS (ps)
     - Top cells
     - SLVT
   * - h (before, 1.92:1 tile)
     - 3,303 / 6,930 / 965
     - 11,198
     - 297 to 1,376
     - -1.1 / +25.8
     - 41,046
     - 20.5%
   * - i: 1:2 tile, settings of h
     - 7,223 / 13,101 / 305
     - 20,629
     - 5,388 to 3,677
     - -0.0 / +24.1
     - 50,979
     - 23.5%
   * - e1: delay cells freed for hold repair
     - 3,912 / 9,512 / not run
     - 13,424
     - 3,915 to 2,516
     - not run
     - not run
     - not run
   * - e2: spine 88 um
     - 4,025 / 5,376 / not run
     - 9,401
     - 3,037 to 2,314
     - not run
     - not run
     - not run
   * - e4: e1 and e2
     - 2,079 / 6,618 / not run
     - 8,697
     - 4,366 to 2,765
     - not run
     - not run
     - not run
   * - e5: e1, no hold repair on the global routes
     - 3,912 / 0 / 3,313
     - 7,225
     - 3,915 to 2,439
     - -32.9 / +29.2
     - 37,467
     - 30.6%
   * - e6: e5 with the spine at 88 um
     - 2,079 / 0 / 4,442
     - 6,521
     - 4,366 to 3,077
     - -0.0 / +35.2
     - 36,550
     - 26.7%
   * - e7: e8 with clock buffers at most 120 um apart and the clock on M6
       and M7
     - 1,972 / 0 / 4,632
     - 6,604
     - 3,634 to 2,328
     - -6.8 / +22.2
     - 36,689
     - 23.7%
   * - e8: e6 with the capture-mode hold pass (kept)
     - 2,079 / 0 / 4,442, and 35 delay cells in the capture pass
     - 6,556
     - 4,366 to 3,077
     - -0.0 / +35.2
     - 36,585
     - 26.7%

In e6 hold is repaired behind the tree (placement estimate) and on the
extracted routes only, with the platform's HB delay cells freed for it
(``flow/prs_top/hold_cells.tcl``), and the spine is 88 um tall. Its final
netlist holds 6,289 hold cells, 6,265 of them delay cells; 298 stand in
front of the collector's last stage. The flow's final report (extracted,
both corners) met setup and hold, and detailed routing ended with 0
violations. Sign-off's timing checks on it (``signoff run ... --only
slack,electrical``) failed two items, both in the capture mode::

   fail hold/capture/TT: -0.014496 ns (at least 0), u_tile_6/scan_out[5] to u_tile_scan_6.g_chain[5].g_return.u_lockup/D; 3 of 14485 endpoints miss
   fail hold/capture/FF: -0.025483 ns (at least 0), u_tile_6/scan_out[5] to u_tile_scan_6.g_chain[5].g_return.u_lockup/D; 25 of 14485 endpoints miss

In the capture mode the phases run undelayed and in step, and sign-off
times the tiles' scan outputs into the return lockup latches (3 ends) and
tile 3's vector into the collector (22 ends) across phases, which the
flow's constraints keep apart. On e6 the spurious hold buffers of the
global routes had happened to cover these. e8 adds a pass after the repair
rounds on the extracted routes that times those ends as the capture
constraints do and gives each end short of 5 ps a delay cell on its own
branch behind the tile's pin (35 cells in three rounds). An OpenSTA check of
those ends with the capture constraints, which read -22.1 ps on e6 where
sign-off read -25.5 ps, reads +7.2 ps at FF and +16.0 ps at TT on e8. A
first try with the stock hold repair in that mode (over every end) inserted
3,351 buffers, chasing the tiles' reset pins, whose capture budget the flow
does not hold, and broke setup; it was dropped. e8 is kept; its setup, hold
and drop are those of the top's sign-off run.

The clock latency (292.8 to 585.4 ps in the tree builder's report at SS;
tile pins 270 to 317 ps) is unchanged by these runs. e7 tried the tree on
the upper layers with buffers at most 120 um apart, where the trunk's long
M6 nets had taken 130 to 140 ps a stage: the latency rose to 308.4 to 624.5
ps and the tile pins to 282 to 343 ps, with 15 levels against 13, so the
change was dropped.

Global-route overflow
---------------------

Every run above still ended over the adjusted capacity, in the M4 band
between the south tiles' pins and the collector regions (y 79 to 100 um)
along the header buses of the south tiles, the collector chain and the
buffer chains. The router stops at the first round in which every edge has
free tracks (``GRT-9010``): layout h reached that after 15 rounds with 297
tracks over, layout i after 7 with 5,388. The three attempts at the cause,
fewer cells in the spine by delay cells (e1), a taller spine (e2) and no
hold buffers from the global routes' estimate (e5), gave 2,516, 2,314 and
2,439, and the kept layout 3,077. The ``grt_overflow`` row stays open with
these figures.

Not checked here: power and drop of these layouts (the sign-off runs of the
kept layout give them), and a shorter tree inside the tile, which would
need the tile signed off again.
