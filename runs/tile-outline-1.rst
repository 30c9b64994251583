tile-outline-1: the tile's die made 1:2
=======================================

The tile was a 1:2 core (141.696 x 70.74 um) inside a 143.856 x 75.06 um
die, 1.92:1, because the floorplan script applied ``TILE_ASPECT`` to the
core and then added the die margin (1.08 um a side) and the 2.16 um pin
channel along the south edge. The specification asks for a 1:2 rectangle,
and the locked limits now give the die a goal of at most 10,900 um2.

The script (``flow/prs_tile/floorplan.py``, commit ``5e41aef``) now applies
the aspect to the die. It walks the core heights on the 0.54 um row-pair
grid, keeps those whose die width of exactly twice the die height leaves a
core width on the 0.432 um pin-track grid, and takes the one whose core area
is nearest the area that the target utilization gives after the measured
placement growth of 1.20. With these margins only die heights on a 1.08 um
step qualify, and 73.44 um is the nearest. The target check judges the
die's aspect now, within 0.5%, and its good test tiles got a 2:1 die. Every
data pin stays on the south edge, which faces the spine, in the same order
(header 1.1 to 14.8 um, configuration, test and clock to 26.2, mask to 52.6,
vector to 145.8), and the top's floorplan follows from the tile's LEF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (layout h)
     - After (tile i)
   * - Die
     - 143.856 x 75.06 um (1.917:1)
     - 146.88 x 73.44 um (2.000:1)
   * - Die area (goal: at most 10,900 um2)
     - 10,797.8 um2
     - 10,786.9 um2
   * - Core
     - 141.696 x 70.74 um, 10,023.6 um2
     - 144.72 x 69.12 um, 10,003.0 um2
   * - Utilization, detailed placement
     - 52.4%
     - 52.3% (51.9% by the target check, without taps)
   * - Utilization, routed
     - 54.9%
     - 55.4%
   * - Cells after routing
     - 34,201
     - 34,790
   * - Sign-off setup / hold (``--only slack,electrical,placement``)
     - +27.1 / +7.7 ps (``signoff-tile-5``)
     - +15.7 / +7.7 ps (``so-tile-i``)

The flow's tree on the new die has a latency of 305 to 323 ps (tree
builder's report), and the router ends with 0 violations. The whole
sign-off of the new tile is part of the release run.
