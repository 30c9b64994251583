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
collector's vector outputs (about 880). No change to the tree was tried: its
latency is set by the tiles' insertion delay (about 300 ps at SS) plus the
trunk to the farthest tile pins, and the attempt here went to the count
that the reports showed to be spurious.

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
   * - e6: e5 with the spine at 88 um (kept)
     - 2,079 / 0 / 4,442
     - 6,521
     - 4,366 to 3,077
     - -0.0 / +35.2
     - 36,550
     - 26.7%

e6 is kept: hold is repaired behind the tree (placement estimate) and on
the extracted routes only, with the platform's HB delay cells freed for it
(``flow/prs_top/hold_cells.tcl``), and the spine is 88 um tall. Its final
netlist holds 6,289 hold cells, 6,265 of them delay cells; 298 stand in
front of the collector's last stage. Clock latency at SS is unchanged
(292.8 to 585.4 ps in the tree builder's report; tile pins 270 to 317 ps).
The flow's final report (extracted, both corners) meets setup and hold, and
detailed routing ends with 0 violations.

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
kept layout give them), and the tree changes that the earlier record
suggested.
