route-top-2: the top routed again after the sign-off fixes
==========================================================

The top was carried from synthesis to the merged GDS four times on the tile
of ``signoff-tile-2``, after the RTL and flow changes that ``signoff-top-1``
called for. Each run made the changes listed against it; slacks are in ps
from the flow's extracted report (``6_report.log``), SS for setup and SS /
FF for hold. A whole flow takes about 12 minutes on this machine, views
included.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Changes
     - Setup SS after the tree / at global route / final
     - Hold final
     - Cause of the worst path
   * - r1 (53c0dea)
     - Reset synchronizers with a one-cell bypass and no clear in test mode;
       ``axi_clk_out`` gated low by ``test_mode`` in the divider's own
       output; the tiles' scan paths in the RTL; nine top chains; every
       ``scan_out`` buffered; the framing checks in a region at the west end
       of the spine
     - not read / -105.9 / -48.3
     - +32.8 / +10.8
     - With the AND gate in its own clock path the divider's flop hung at a
       leaf of the core tree (560 ps), so the AXI flops were clocked 380 ps
       after the register file; AXI to register-file paths missed.
   * - r2 (9f1d3a1)
     - Only the pin's copy of the divided clock passes the test-mode gate
     - +5.0 / -100.9 / -66.3
     - +8.9 / +2.5
     - The collector's paths from the west tiles across the four column
       stages; the repair on the global routes took back each of its moves.
   * - r3 (02aabba, margin only)
     - 50 ps setup margin behind the tree and on the global routes
     - +40.6 / -94.3 / -46.9
     - +6.9 / +0.8
     - The same collector paths (30 endpoints).
   * - final (02aabba)
     - A repair round on the extracted detailed routes
       (``route_repair.tcl``): 173 cells resized, 198 hold buffers, 1,741
       nets routed again in 42 s
     - +40.6 / -94.3 / 0.0
     - +20.5 / +10.5
     - Return lockup latches borrow up to their full window; no path
       misses.

   * - b (4468687)
     - The phase generator's 36 delay cells kept (global placement had
       removed them as buffers); ``scan_out`` and ``scan_en`` timed in the
       flow as in sign-off's functional and capture modes (``flat-2``); the
       framing-check region snapped to whole sites and ended west of the
       first collector column (``signoff-top-2``, placement)
     - 0.0 / -67.7 / -47.3 before the repair round, 0.0 after it
     - +37.7 / +13.3
     - No path misses; return lockup latches borrow up to their window.

   * - c (86f79dc)
     - The reset pins' hold and the scan outputs timed against the test
       clock in the flow (``flat-3``)
     - 0.0 / not read / 0.0
     - +34.1 / +12.6
     - No path misses (``timing-top-c``: slack passes in every mode and
       corner); the clock check fails on slew at TT.
   * - d (f18de6d)
     - A clock buffer of its own for the divider's flop
     - 0.0 / not read / 0.0
     - +34.8 / +11.7
     - No path misses in the flow; 0 routing violations; check_placement
       passes. The layout of ``signoff-top-4``.

Layout b was judged in ``signoff-top-3``, layout d in ``signoff-top-4``. Its repair round
resized 206 cells, added 83 hold buffers and routed 1,269 nets again; the
design has 42,486 cells, 17.8% of them SLVT, 92,686 um2 of cells and macros
(62% of the core), 0 routing violations, and a global route 499 tracks over
the 95% of capacity on 474 gcell edges, each with free tracks left.
OpenROAD's ``check_placement`` passes on its DEF.

Layout r3 with the repair round: detailed routing with 0
violations; 39,517 cells, 20.3% of them SLVT; 92,550 um2 of cells and macros,
62% of the core. The global route ends with 1,223 gcell edges 1,388 tracks
over the 95% of capacity that ``fastroute.tcl`` leaves to it, every one
with free tracks left. The scan stitch made the nine top chains of 380 to
381 flops and moved the 720 head, transit, tail and lockup cells of the
tiles' scan paths next to the tile pins; ``output_buffers.tcl`` gave the nine
top ``scan_out`` ports a buffer each.

The framing-check region held the ``hdr_sync`` paths, which failed in
``route-top-1``: after the tree the header inputs had +5 ps against the
50 ps margin in r2, and no header path is among the final misses of any run.
