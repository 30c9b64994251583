signoff-top-6: whole sign-off of the top: SIGNOFF PASS
======================================================

The build folder was lost with its machine, so both levels were rebuilt from
the committed files: the tile (``make views-tile``, 6 minutes 44 seconds),
whose whole run ``signoff-tile-5`` passed with every recorded figure
unchanged, and then the top (``make views-top sources-top``, 22 minutes 11
seconds, four threads), which came out as layout h of ``route-top-3`` again:
41,046 cells, 0 violations after detailed routing, the flow's slacks -1.1 ps
(the flow-only ``rst_n`` bypass path) and +25.8 / +10.1 ps of hold, SLVT
20.5%. ``signoff run signoff/prs_top.toml --record -j 12`` then ran whole on
it, started at commit 643f9d0 with ``signoff/pending`` holding only the
project's own rows (``grt_overflow``, ``flat_timing``), and finished in 2
hours 34 minutes with SIGNOFF PASS in all three modes at SS, TT and FF:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 128 s
   PASS  structure    7 of 7 items passed, 134 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  rtl          6 of 6 items passed, 180 s
   PASS  bench        15 of 15 items passed, 183 s
   PASS  coverage     3 of 3 items passed, 212 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      22 of 22 items passed, 291 s
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  grid         7 of 7 items passed, 1380 s
   PASS  placement    4 of 4 items passed, 1564 s
   PASS  crossings    7 of 7 items passed, 1764 s
   PASS  lvs          7 of 7 items passed, 4354 s
   PASS  drc          3 of 3 items passed, 5022 s
   PASS  macros       11 of 11 items passed, 5506 s
   PASS  power        3 of 3 items passed, 5669 s
   PASS  routing      6 of 6 items passed, 6032 s
   PASS  parasitics   3 of 3 items passed, 6517 s
   PASS  electrical   19 of 19 items passed, 6518 s
   PASS  slack        57 of 57 items passed, 6518 s
   PASS  corners      14 of 14 items passed, 6518 s
   PASS  ir           2 of 2 items passed, 6809 s
   PASS  clocks       18 of 18 items passed, 9234 s
   PASS  exceptions   3 of 3 items passed, 9235 s
   PASS  constrained  26 of 26 items passed, 9235 s
   PASS  sdc          30 of 30 items passed, 9243 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that the run wrote to ``runs/signoff.csv`` equals the one there
from ``signoff-top-5``, so the file did not change. Excerpts of the items
(slacks in ns):

.. code-block:: text

   setup/func/SS         pass  0 ns, u_tile_1/scan_out[10] to u_tile_scan_1.g_chain[10].g_return.u_lockup/D
   output_setup/func/SS  pass  0.10721 ns, u_collector.vec_data[614]$_SDFF_PP0_/QN to vec_data[614]
   hold/func/FF          pass  0.003139 ns, hdr_data[832] to u_input_stage.tile_hdr_data[832]$_DFF_P_/D
   output_hold/func/FF   pass  0.065209 ns, u_axi_slave.wready$_SDFF_PP1_/QN to s_axi_wready
   hold/shift/FF         pass  0.012304 ns, u_mask_spine/response_data[113]$_DFF_P_/QN to u_mask_spine/response_data[94]$_DFF_P_/SI
   output_hold/shift/FF  pass  0.020035 ns, u_axi_slave.wready$_SDFF_PP1_/QN to s_axi_wready
   drop/VDD              pass  1.0086 % (at most 1.8), 7.06 mV at hold43550 (581.229, 98.82)
   drop/VSS              pass  1.5621 % (at most 1.8), 10.9 mV at rebuffer6139 (73.656, 82.35)
   slew/func/TT          pass  48.358 ps (at most 60), u_register_file.read_local_word[3]$_DFFE_PP_/CLK; 0 of 4150 pins over
   port_skew/func/FF/clk pass  0.030521 ns (at most 0.05), 0 of 2390 port registers over
   power total           pass  93.32 mW on the run test=workload, mode func, corner TT
   gds/wires             pass  0 wires, vias or pins of the database are missing from the GDS

The setup slack of 0 ps is the return lockup latches borrowing, as in
``signoff-top-5``. The two checks that failed there on stale pending rows,
ir and clocks, pass with the rows gone. The top's shift-mode drop on this
layout is that of ``ir-top-2`` (0.69% on VDD, 1.04% on VSS).
