flat-5: flat timing of route-top-3 layout h
===========================================

``make flat-timing`` on layout h (commit e19b1e0), with the tile's views of
``signoff-tile-4`` and the same flat-only shift constraints as ``flat-3``.
The script now also reports the worst paths that start and end at
registers, ports left out (``reg setup``, ``reg hold``). Every loaded net
was annotated (330,314 SPEF nets, none unannotated or partial). Slacks in
ps:

.. code-block:: text

         run  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  into tiles  out of tiles  hold into  hold out of
   func_slow       -8.9      -21.7     -12.0     -23.0        0.0      27.6        89.7           0.0      164.3        132.6
   func_fast        0.0        0.0     -32.0   -5651.3       76.0       8.2       231.8         241.7       75.3         45.7
  shift_slow       -0.0        0.0     -36.8    -666.7        0.0      27.6      2950.7           0.0      216.9        206.3
  shift_fast        0.0        0.0     -22.1   -1206.0      421.5       8.2      2702.0         421.5      120.6         61.2
capture_slow        0.0        0.0     -45.9   -1185.1     1974.9      27.6      1517.0        1974.9      205.6         48.3
capture_fast        0.0        0.0     -34.9   -8067.5     2194.6       8.2      2194.6        2272.5       95.7         16.6

Every path between registers is met in every mode and corner: setup at worst
0.0 ps (the return lockup latches borrowing), hold at worst +8.2 ps at FF,
and every path into and out of the tiles has at least +16.6 ps of hold.
Every miss is a port path: ``vec_data`` outputs at SS in the functional mode
(-8.9 ps setup), the header inputs' hold (-12.0 ps at SS, -32.0 ps at FF)
and, in the test modes, the inputs' hold against the test clock (up to -45.9
ps). The port budgets of the mode constraints count from the mean clock
arrival, and in the flat session that mean takes in the tiles' 52,000
registers (6,521 a tile) as well as the top's 3,715, so the ports read here
against an earlier reference than in the sign-off command's timing of the
top: at TT the tiles' registers see the clock at about 367 ps (185.6 to
195.7 ps at the tiles' clock pins, plus the tile's own mean insertion of
176.7 ps), the top's own at a mean of 392.9 ps. An earlier reference takes
slack from the inputs' hold and the outputs' setup, as read. The port misses
grew from the -6.3 ps of ``flat-4``; why was not traced. The item stays in
``signoff/pending``.

With the ``registers`` section taken out of a copy of one report, the
summary fails it (``FAILED func_slow: sections missing: registers``).

The project's clock report on layout h (``make clock-report
CLOCK_LEVEL=top``) passes in every mode at SS, TT and FF: the worst clock
pin slew at TT is 43.4 ps on ``clk`` and on ``shift_clk0`` (60 ps limit),
36.2 ps on the AXI clock; the core's port registers lie within 25.2 ps of
their mean arrival at SS.
