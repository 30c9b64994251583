ir-3: power and drop of both workloads on the 1:2 tile and the top on it
=========================================================================

``signoff run ... --only power,ir`` on the tile of ``signoff-tile-6`` and
the top's layout e8 of ``route-top-4``, the functional workload by default
and the shift workload with ``-D "power_run=test=shift +period_ns=5" -D
power_mode=shift -D power_from=shift_start_ns -D power_to=shift_end_ns``
(alternating 0 and 1 on every chain at 200 MHz). The top's runs read the
bump points of commit ``3083e24``; the whole run ``signoff-top-7`` had read
the older points of the 1.92:1 tile's die, and its drop check stopped on
them (``power.sources: ['M9', 10.8, 15.28] lies on no wire of VDD``). Power
is at TT; the drop is static, in percent of the supply, with 1.25 times the
workload's power in brackets (the drop scales with the current).

.. list-table::
   :header-rows: 1
   :widths: 22 16 25 25 12

   * - Level, workload
     - Power
     - VDD drop
     - VSS drop
     - Limit
   * - Tile, functional
     - 7.37 mW
     - 0.195% (0.243%), 1.36 mV
     - 0.182% (0.227%), 1.27 mV
     - 0.6%
   * - Tile, shift
     - 8.38 mW
     - 0.123% (0.153%), 0.86 mV at ``output610``
     - 0.092% (0.115%), 0.64 mV
     - 0.6%
   * - Top, functional
     - 94.62 mW
     - 1.157% (1.446%), 8.1 mV at ``u_collector_stage_2/load_slew34572``
     - 1.129% (1.411%), 7.9 mV at ``u_tile_4``
     - 1.8%
   * - Top, shift
     - 75.69 mW
     - 0.836% (1.045%), 5.85 mV at ``u_tile_7``
     - 1.105% (1.381%), 7.73 mV at ``u_tile_0``
     - 1.8%

The tile's functional figures are those of its whole run. The top's power
holds each tile at its own run's figure and the SRAM at its Liberty view
plus the 5 mW of the configuration, so the top's power and drop are
estimates. Both levels together, on the worse rail, drop 1.35% of the 2.4%
that the workload may take (3% at 1.25 times the power). The folders are
``build/signoff/ir-func-top`` and ``build/signoff/ir-shift-top`` for the
top and ``build/signoff/ir-shift-tile`` for the tile, all PARTIAL by the
command's verdict, as runs with ``--only`` are.
