flat-9: flat timing of the top on layout e9: met
================================================

Flat timing in OpenSTA (``scripts/flat_timing.tcl``) on layout e9 of the
top (``route-top-5``) and the tile of ``signoff-tile-6``: the top's final
netlist with its eight tiles' netlists, each SPEF read for each copy, one
session a mode and corner. ``make -j 6 flat-timing FLAT_THREADS=2`` ran in
the project's build folder with nothing else on the machine, from 11:17 to
11:36 UTC on 2026-12-22, with the script of commit ``87a3b81`` (the
sessions read it before one comment line was reworded; the code is the
same).

The build folder was rebuilt from the committed files the same morning
(``make views-tile``, then ``make views-top sources-top``, commit
``c352c0c``). Its tile netlist, the tile's slow SPEF and the top's netlist
have the SHA-256 sums that the hand-off manifests of ``release-1.0`` list,
so these are the netlists and parasitics of the release.

Result
------

All six sessions passed, each in 6 to 19 minutes, with every loaded net
annotated (330,642 SPEF nets; no loaded driver without parasitics and none
partly annotated). Every mode and corner is met. Slacks in ps
(``build/flat/summary.txt``; a met check shows 0.0 in the WNS and TNS
columns):

.. code-block:: text

            run  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  into tiles  out of tiles  hold into  hold out of  SPEF nets  unannotated  partial
      func_slow        0.0        0.0       0.0       0.0       10.4      32.7        56.4          14.5      154.6         51.8     330642            0        0
      func_fast        0.0        0.0       0.0       0.0      175.4       8.3       278.2         268.9       62.1         20.5     330642            0        0
     shift_slow        0.0        0.0       0.0       0.0        0.0      40.2      2994.7           0.0      198.2         63.0     330642            0        0
     shift_fast        0.0        0.0       0.0       0.0      448.7      10.2      2791.3         448.7       70.0         34.0     330642            0        0
   capture_slow        0.0        0.0       0.0       0.0     2052.5      40.2      1463.0        2092.6      198.2         62.0     330642            0        0
   capture_fast        0.0        0.0       0.0       0.0     2260.0      10.2      2260.0        2294.8       70.0         15.9     330642            0        0

The worst slack over all paths of each session, setup and then hold:

.. code-block:: text

   func_slow     +7.7     +32.7
   func_fast     +175.4   +8.3
   shift_slow    0.0      +40.2   (setup: the return lockup latches borrowing)
   shift_fast    +448.7   +10.2
   capture_slow  +1463.0  +40.2
   capture_fast  +2260.0  +10.2

- Functional setup at SS is +7.7 ps over all paths and +10.4 ps between
  registers; across the tile edge the worst is +14.5 ps, from the tile's
  configuration flops to the top's return lockup latch of scan chain 2
  (``u_tile_2/u_config.cfg_wdata[3]`` to
  ``u_tile_scan_2.g_chain[2].g_return.u_lockup/D``), and +56.4 ps into the
  tiles, the core reset synchronizer to the vector's clock gates.
- Functional hold at FF is +8.3 ps, between two flops of one tile's
  extractor (``u_tile_0/u_extract.g_group[4].group_data[91]`` to
  ``g_group[3].group_data[39]`` on the scan input); across the edge
  +20.5 ps out of the tiles (a mask port setting to a chain's tail flop)
  and +62.1 ps into them.
- In the shift mode, setup between registers is 0.0 ps at SS, the return
  lockup latches of tiles 2, 3, 6 and 7 borrowing, and +448.7 ps at FF;
  hold is +10.2 ps at FF (``u_tile_scan_3.g_chain[15]``, a transit flop to
  its lockup latch).
- In the capture mode hold is +10.2 ps at FF over all paths and +15.9 ps
  out of the tiles (tile 2's mask request profile to the spine's request
  register).

The references of the port budgets, the mean arrival at the top's own
registers: ``clk`` 550.6 ps (func_slow) and 305.8 ps (func_fast),
``shift_clk0`` 692.8, 377.4, 710.2 and 384.9 ps (shift_slow, shift_fast,
capture_slow, capture_fast).

The crossings section
---------------------

In ``flat-8`` no session ended its crossings section: it searched
(``find_timing_paths -through``) the tiles' 11,544 hierarchical pins, and a
probe on func_fast took 0.8 s for one pin, 37 s for 100 and 112 s for
1,000; the sessions were still in the section after 2.5 hours. The section
now takes each crossing at leaf pins that only a crossing path reaches: for
a tile input the loads inside the tile on its inner net, for a tile output
the loads on its outer net, going down into another tile where the net
feeds one. That gave 3,232 leaf loads into the tiles and 7,888 out of
them in every session. The worst pins are reported path by path, 10 to 21
searches of about 0.3 s each per check and side.

Four runs on this layout, in order:

1. From 10:09. The capture sessions reached the section in 6 minutes and
   showed two faults. The clock buffers at each tile's clock input
   (``u_tile_*/clkbuf_0_clk/A``) were taken as loads; OpenSTA gives them a
   slack (-2,901 to -3,202 ps) but no path, so the run failed with ``no
   path through``. Then both capture sessions ended in a segmentation
   fault, because a path found by ``find_timing_paths`` was read after the
   next search, which frees it. Fix: pins that carry a clock are left out
   (8 a session), and a path's figures are read at once. All six were
   stopped.
2. From 10:17, ranked by each pin's slack with CRPR. All six sessions ended
   in 12 to 16 minutes with the figures of the table above, but two failed
   the section's own check that no path through a pin is worse than the
   pin's slack: hold in capture_slow, ``u_tile_4/input83/A``, 206.5 ps on
   the path and 210.4 ps on the pin, and in shift_slow,
   ``u_tile_0/input220/A``, 387.6 and 389.9 ps. A probe on capture_slow
   showed why: the path through ``input83/A`` ends at
   ``u_tile_4/u_aligner.front_end_beat[0]``, whose worst path is the loop
   from its own output with 107.4 ps of CRPR credit, and the crossing path
   has 31.7 ps; ``u_tile_0/input220/A`` there showed 262.1 ps on the pin
   and 244.1 ps on the path. So a pin's slack with CRPR is not a bound on
   the paths through it, and ranking by it could stop before the worst
   crossing path. Fix: the pins are ranked by their slack without CRPR,
   which is a lower bound on every path through them with CRPR; pins are
   reported until the next pin's bound is no less than the worst path
   found.
3. From 10:37. With CRPR turned off for the bounds and on again, the first
   path search did not return: the sessions were stopped at 11:09, 15 to
   26 minutes after they had reached it. A probe on capture_fast timed it: turning CRPR off took 0.3 s,
   the bounds of all loads 12 s, searches without CRPR 0.2 s each, and the
   first search after CRPR was turned on again had not returned after 4
   minutes. With the arrivals invalidated and then the setup slack of the
   3,232 loads into the tiles read with CRPR (24 s; with the delays
   invalidated instead, 65 s), the searches took 0.3 s again. The script
   now does that, reading both slacks of every load.
4. From 11:17, with that step: the run above.

The figures of runs 2 and 4 are the same in every column. In run 4 the
lowest bound of each check and side lay 0 to 32 ps below the worst path
found (0 to 11 ps in the functional mode), except setup into the tiles in
the shift mode (90 and 101 ps below a worst path of 2,791 ps or more).

Checks seen to fail on bad input: ``tests/checks/flat_crossings.tcl`` runs
the section's own text in ``tclsh`` on a stand-in design of two tiles with
stand-in timer commands, and ``tests/checks/test_flat_crossings.py`` (in
CI's check tests) gives it one good and four bad inputs. The good design
gives the expected worst path on each side; a path below its pin's bound,
a constrained load with no path, a tile input with no inner net and tiles
with no loads each fail with their own message. The stand-in design holds
a clock buffer with a slack but no path, a pin whose slack with CRPR is
above its path's, and paths that are freed by the next search; the
versions of runs 1 and 2 of the section give, on its good design, ``no
path through t0/ck/A`` and a path read after it was freed (run 1), and a
worst hold into the tiles of 15.0 ps where the design's is 10.0 ps (run 2).

Not done: the reason that OpenSTA's pin slack with CRPR is above a path
through the pin was not traced in its code, nor why the first search after
CRPR is turned on again does not end. A data path that enters a tile only
through a pin that also carries a clock would be left out of the crossings
section; no such pin was seen (the 8 pins left out in each session are the
tiles' clock buffers), and such a path is still timed in the setup and hold
sections over all paths.
