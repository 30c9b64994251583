ir-top-1: the top's power and static drop in shift mode
=======================================================

The sign-off command's power and drop checks, run as the configuration's
shift variant (``--only power,ir`` with
``-D "power_run=test=shift +period_ns=5" -D power_mode=shift
-D power_from=shift_start_ns -D power_to=shift_end_ns``): the bench's
``shift`` run at 200 MHz, with alternating data on every chain, over the
window of unbroken shifting (3,119 ns). The supply is fed at the bumps of
``signoff/prs_top.bumps.toml``. The top's share of the drop is 1.8%, the
tile's 0.6% (``ir-tile-1``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Power
     - Of it, macros (SRAM, tiles' views)
     - Static drop
   * - ``route-top-2`` r3
     - 16.87 mW
     - not read
     - 1.160% (8.12 mV)
   * - ``route-top-2`` b
     - 16.42 mW
     - 5.68 mW
     - 1.164% (8.15 mV)
   * - ``route-top-2`` d, the signed-off layout
     - 17.07 mW
     - 5.68 mW
     - 1.166% (8.16 mV)

All three passed both checks. The drop changes little between layouts,
since the grid and the bumps are the same; the functional figure of layout
d is in ``signoff-top-4``.
