flat-10: flat timing of the top on layout e10: met
==================================================

Flat timing in OpenSTA (``scripts/flat_timing.tcl``, unchanged since
``87a3b81``) on layout e10 of the top (``route-top-6``) and the tile of
``signoff-tile-7``: the top's final netlist with its eight tiles' netlists,
each SPEF read for each copy, one session a mode and corner. ``make -j 2
flat-timing FLAT_THREADS=2`` ran in the project's build folder at commit
``5171943`` beside the top's whole sign-off run, from 03:31 to 04:55 UTC on
2026-12-23, each session in 13 to 52 minutes.

Result
------

All six sessions passed with every loaded net annotated (332,356 SPEF nets;
none unannotated or partly annotated). Slacks in ps
(``build/flat/summary.txt``; a met check shows 0.0 in the WNS and TNS
columns):

.. code-block:: text

            run  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  into tiles  out of tiles  hold into  hold out of  SPEF nets  unannotated  partial
      func_slow        0.0        0.0       0.0       0.0        0.0      32.7        23.5           0.0      113.8        117.1     332356            0        0
      func_fast        0.0        0.0       0.0       0.0      120.2       8.3       279.6         243.9       45.3         38.1     332356            0        0
     shift_slow        0.0        0.0       0.0       0.0        0.0      35.3      2985.8           0.0      132.7        246.3     332356            0        0
     shift_fast        0.0        0.0       0.0       0.0      452.9      11.0      2791.8         452.9       48.5         96.5     332356            0        0
   capture_slow        0.0        0.0       0.0       0.0     2065.2      35.3      2018.7        2065.2      132.7         90.9     332356            0        0
   capture_fast        0.0        0.0       0.0       0.0     2256.0      11.0      2256.0        2323.2       48.5         14.9     332356            0        0

The worst slack over all paths of each session, setup and then hold:

.. code-block:: text

   func_slow     0.0      +30.9   (setup: the return lockup latches borrowing)
   func_fast     +120.2   +5.1
   shift_slow    0.0      +35.3   (setup: the same latches)
   shift_fast    +452.9   +8.9
   capture_slow  +2018.7  +35.3
   capture_fast  +2256.0  +8.9

- Functional setup at SS is 0.0 ps at the return lockup latches of the
  tiles' chains, which borrow into their transparent phase. On e9 they did
  not borrow in this mode (+7.7 ps, ``flat-9``). The capture-mode hold pass
  of the route stage puts its delay cells on exactly these paths
  (``u_tile_2/u_vector.g_slice[7].slice_inverted[89]`` to
  ``u_tile_scan_2.g_chain[17].g_return.u_lockup/D`` through
  ``capture_hold56095``). Into the tiles the worst is +23.5 ps, from the
  core reset synchronizer's second stage to the vector's clock gates in
  tile 4.
- Functional hold at FF is +5.1 ps, between two AXI ready flops
  (``u_axi_slave.wready`` to ``u_axi_slave.awready``), and +8.3 ps between
  the core's registers; across the tile edge +45.3 ps into the tiles and
  +38.1 ps out of them.
- Capture-mode hold at FF across the edge is +14.9 ps out of the tiles.

Not checked here: the shift and capture modes at TT, which the sign-off
command times on the top with its tiles as timing views.
