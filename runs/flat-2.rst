flat-2: flat timing of route-top-2 r3
=====================================

``make flat-timing`` at commit 02aabba on the top of ``route-top-2`` r3 with
the repair round: both netlists, the top's SPEF and the tile's SPEF under
each of the eight instances, each mode at SS and FF. Every loaded net was
annotated (328,788 SPEF nets, none unannotated or partial). Slacks in ps:

.. code-block:: text

            run  setup WNS  setup TNS  hold WNS  hold TNS
      func_slow     -192.5     -415.1       0.0       0.0
      func_fast        0.0        0.0      -8.2      -8.2
     shift_slow        0.0        0.0     -50.4    -221.0
     shift_fast        0.0        0.0      -7.6     -46.2
   capture_slow        0.0        0.0     -55.9    -666.8
   capture_fast        0.0        0.0      -8.1    -215.4

Each miss, read from the paths:

.. list-table::
   :header-rows: 1

   * - Miss
     - Path and cause
     - Fix for the next layout
   * - func, setup -192.5
     - ``u_input_stage.tile_hdr_data[588]``, the last flop of chain 144 at
       the west end, to ``scan_out[144]`` under the east column, through
       six slow slew buffers. The flow's constraints cut the scan outputs
       from the core clock, while the functional mode times them at 20% of
       the period.
     - ``flow.sdc`` times the scan outputs against the core clock.
   * - func, hold -8.2 (FF)
     - The AXI slave to ``scan_out[152]``, for the same reason.
     - The same.
   * - shift, hold -50.4
     - ``rst_n`` into a clock gate enable of tile 7, on phase 3. The shift
       constraints cut phase-0 paths at the later-phase tiles' data pins,
       which end no path in the flat netlist. The path also showed that each
       1.25 ns delay section of the phase generator was only about 150 ps
       long: global placement had removed its 36 delay cells as buffers.
     - ``scripts/flat_shift.sdc`` makes the cut through the hierarchical
       pins; ``keep_cells.tcl`` keeps every cell of the phase generator.
   * - capture, hold -55.9
     - ``scan_en`` to the collector's scan enables: the flow did not time
       ``scan_en`` against the test clock.
     - ``flow.sdc`` times ``scan_en`` against ``shift_clk0`` as capture does.

Whether the hierarchical sign-off of this layout would have seen the
functional ``scan_out`` miss is not known: its timing checks had not run
when ``signoff-top-2`` was stopped.
