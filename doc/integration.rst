Integration notes
=================

These notes are for you if you place Wentletrap-PRS in a chip. The block is
``prs_top``, a hard macro with its own clock tree, power grid and scan chains.
Its ports and registers are described in *Wentletrap-PRS interface*.

Hand-off views
--------------

``make views`` writes the views of both levels under ``build/``:

.. list-table::
   :header-rows: 1

   * - View
     - Tile (``prs_tile``)
     - Top (``prs_top``)
   * - Layout
     - ``build/flow/prs_tile/views/prs_tile.gds``
     - ``build/flow/prs_top/views/prs_top.gds``
   * - Abstract
     - ``prs_tile.lef``
     - ``prs_top.lef``
   * - Timing
     - ``prs_tile_{slow,typical,fast}.lib``
     - ``prs_top_{slow,typical,fast}.lib``
   * - Netlist and parasitics
     - ``prs_tile.v``, ``prs_tile_{slow,typical,fast}.spef``
     - ``prs_top.v``, ``prs_top_{slow,typical,fast}.spef``
   * - Constraints
     - ``prs_tile.sdc``
     - ``constraints/prs_top.{func,shift,capture}.sdc``

Each Liberty view is written in a session that loads only its own corner, from
constraints without driving cells, so that the fast view holds the fast
clock-to-output delays.

Placement and pins
------------------

Headers enter on the west edge, the vector leaves on the east edge, and the
AXI4-Lite, clock, reset and test pins are on the south edge. Signals use M1 to
M7. The block has no routing blockage for your signals above M7 except its
own supply straps on M8 and M9.

Supply
------

The block's grid ends in M8 and M9 straps under bumps at a 50 um pitch for
each rail, with VDD and VSS bumps offset by 25 um in both directions. Feed
each bump across its pad, not at one point. The block's static drop limit is
1.8% in the top and 0.6% in each tile at the power of the functional
workload; your package and bump drop come on top of that.

Clocks
------

``clk`` is the 1.0 GHz core clock. The block divides it by two for the
AXI4-Lite port and drives the divided clock on ``axi_clk_out``; time the AXI
master against that pin (1,000 ps each way). ``axi_clk_out`` stays low while
the core is in reset, so the AXI master sees no edge then.

``test_clk`` (200 MHz) is used only with ``test_mode`` high. It is
asynchronous to ``clk``.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are both asserted asynchronously and
released inside the block by synchronizers, so you can drive them from any
clock domain. You can release them together at power-up: the AXI domain
leaves its reset two AXI clock edges after the core reset has ended and the
AXI clock has restarted.

Scan
----

The block has 153 scan chains: 144 pass through the tiles and 9 hold the
top's own flops. Each chain is under 500 flops, and the lengths lie within
10% of each other. ``doc/chain_map_prs_top.tsv`` lists every chain with its
length, phases and lockup latches. The chains shift on four phases of
``test_clk`` spaced 1.25 ns apart at the slow corner, to spread the current
steps on the package.

Follow these rules on the tester:

- Hold ``test_mode`` high for the whole test, and low in functional mode.
- Change ``scan_en`` only after two periods of ``test_clk`` without a pulse,
  and restart ``test_clk`` no sooner than two periods after the change. The
  delayed phases run on for up to about 6.5 ns after ``test_clk`` stops at
  the slow corner, and a change of ``scan_en`` while one of them is high
  gives its chains an extra shift.
- Apply scan inputs and read scan outputs within 20% of the 5 ns period of
  ``test_clk``, as the test-mode constraints assume.
- Every chain inverts its data at each flop, because the kit's scan flops have
  only an inverted output. The chain map gives the polarity of each chain.
