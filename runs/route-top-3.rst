route-top-3: the SRAM's supply and the clock pins' slew
======================================================

``signoff-top-4`` failed the top's functional drop at the mask table SRAM
(1.904% against 1.8%), and the clock pins' slew at TT stood open from
``timing-top-c`` (over 60 ps). The top was routed four more times on the
tile of ``signoff-tile-4``. Slacks are in ps from the flow's extracted
report (``6_report.log``), SS for setup and SS / FF for hold.

Causes read before the runs
---------------------------

* Drop: in the sign-off command's ``ir/VDD.voltage.csv`` the SRAM's supply
  pin is the only point over 7.8 mV (13.3 mV). The command gives the SRAM
  9.33 mW of the 35.3 mW, and the drop analysis feeds a macro's current in
  at its pins' middle. The SRAM's middle lay 14 um east of the nearest VDD
  M9 bump straps (x = 610.8 to 620.8 um), and only the core's M5 to M8
  straps carried its current there.
* Slew: with the parasitics of layout d at TT, the leaf that also drove the
  SRAM's clock pin, 14 um away, slewed its 31 collector clock pins to 58 to
  60.1 ps, and the leaf of tiles 0 and 4 stood at x = 57.4 um, 27 um east of
  their clock pins and just outside the input framers' region, slewing tile
  4's clock pin to 62.8 ps. The placement regions keep cells that are not
  their members out, so the legalizer had set the clock buffers at their
  edges.

Drop estimates
--------------

The floorplan was chosen on estimates from OpenROAD's own drop analysis
(``analyze_power_grid``) run outside the project: the layout's DEF read with
the kit's LEFs, the power grid built again by ``pdn.tcl``, each cell given
the power of ``signoff-top-4``'s functional run, the layers given the
command's sheet and via resistances, and the feed points of
``signoff/prs_top.bumps.toml`` as the sources. On layout d's own routed
database it read 13.26 mV at the SRAM, as the command did (13.3 mV). These
are estimates, not sign-off figures; the sign-off figure of layout h is in
``signoff-top-5``.

.. list-table::
   :header-rows: 1

   * - SRAM place (lower left, um)
     - SRAM grid
     - Drop at the SRAM's pin
   * - 618.3, 80.208 (layout d)
     - M4 to M5 only
     - 13.2 mV
   * - 618.3, 80.208
     - M5, M6, M7 and alternate VDD / VSS M8 straps over it
     - 12.0 mV
   * - 618.3, 96.88
     - M4 to M5 only
     - 13.0 mV
   * - 599.2, 96.88 (on the bump column)
     - M4 to M5 only
     - 7.5 mV
   * - 612.0, 80.208
     - M5 to M8 as above
     - 7.2 mV
   * - 612.0, 96.88
     - M5 to M8 as above
     - 4.5 mV
   * - 611.982, 96.912 (layouts f to h)
     - M5 to M8 without the M6 straps
     - 6.1 mV

On layout e's routed DEF the SRAM read 12.0 mV (1.72%), on layout f's
4.45 mV, with VDD at worst 5.1 mV and VSS 6.0 mV over the die; the powers
of ``signoff-top-4`` matched only two thirds of layout f's cell names, so
the figures away from the SRAM read low.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout (commit)
     - Changes
     - Result
   * - e (working tree before f34feb5)
     - The SRAM's clock pin on a buffer of its own (BUFx4) driven from the
       net above its nearest leaf; every clock buffer whose loads centre in
       a placement region taken into it (41 buffers); the SRAM's M5 to M8
       mesh
     - Setup 0.0, hold +33.8 / +11.4, 0 routing violations. Every register
       clock pin at or under 45 ps at TT in every mode, the SRAM's 50.8 ps;
       tiles 0 and 4 at 35 ps. Drop at the SRAM 12.0 mV (estimate).
   * - f (working tree)
     - The SRAM in the middle of the spine with a 6.3 um strip east of it
       (``floorplan.py``), so that two VDD bump straps cross it; a BUFx10
       for its clock pin; the vector pins on the M4 tracks below the SRAM
       too (the SRAM grid's M6 straps closed some M6 tracks: 770 free
       tracks for 929 pins at first, 1,087 after)
     - Setup -1.1 on ``rst_n`` through the reset synchronizer's test-mode
       bypass, a path that the flow times because it leaves ``test_mode``
       free and that sign-off's functional mode cuts; 16 pins over the
       320 ps slew limit, all behind hold buffers of the repair on the
       detailed routes (a delay cell 72 um from the tile 0 scan heads it
       fed). Drop at the SRAM 4.45 mV (estimate).
   * - g (working tree)
     - Slew and load repair after the hold repair on the detailed routes,
       then setup and hold again
     - Setup -5.2 (register file to AXI read data); 2 slew violations left,
       from the second hold repair.
   * - h (e19b1e0)
     - The repair on the detailed routes in rounds of setup, hold, then slew
       and load, until all three are met, at most three
     - Round 1 met all three (setup -0.0, hold +10.0, 0 slew violations).
       Final: setup -1.1 only on the flow-only ``rst_n`` bypass path, hold
       +25.8 / +10.1, 0 slew violations, 0 routing violations. No register
       or macro clock pin over 45 ps at TT in the functional, shift or
       capture mode. 92,818 um2 of cells and macros (62% of the core); the
       die and the bumps are unchanged. 41,037 cells, 8,432 of them SLVT
       (20.5%); with the tile's routed netlist (8,121 of 34,201 SLVT) eight
       times, the whole design is 23.3% SLVT against 28%. The global route
       ends 1,376 tracks over the 95% of capacity on 1,283 gcell edges, each
       with free tracks left.

Layout h is the layout of ``signoff-top-5``.
