Wentletrap-PRS integration notes
================================

Wentletrap-PRS is delivered as ``prs_top``, a hard macro that contains eight
hardened ``prs_tile`` copies and the ``fakeram7_64x256`` mask table SRAM. It
has its own clock trees, power grid and scan chains, and you place it in
your chip as one block. Its ports and registers are described in
*Wentletrap-PRS interface*, and how it is built in *Wentletrap-PRS
specification*.

Every figure below names the run that produced it. The figures are kept in
one table for each topic, so that they can be replaced from a release run.
Figures marked *estimate* rest on the SRAM's Liberty model, which holds a
typical corner only.

Hand-off package
----------------

``make handoff`` builds the views of both levels and then packages them.
``make handoff-only`` packages the views and sign-off reports as they stand.
Each level gets a folder under ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Content
   * - ``views/``
     - GDS, DEF, netlist, LEF, the constraints as read on the final layout,
       and Liberty and SPEF at the slow, typical and fast corners (SS, TT
       and FF)
   * - ``constraints/``
     - The constraint files of each mode, with ``modes.tsv``, which gives
       the files of each mode in the order in which they are read
   * - ``scan/``
     - The chain map (see `Chain map`_)
   * - ``timing/``
     - For each mode at SS and FF: the setup and hold summary, the port
       budgets with the skew at the port registers, and the worst path of
       each path group
   * - ``ir/``
     - For the functional and the shift workloads, and each rail: the power,
       the static drop and its worst points
   * - ``manifest.tsv``
     - One line a file, with its size, SHA-256, the release run, its source
       and the sign-off run that judged it

The target fails, and writes no manifest, if a file or report is missing or
cannot be read, if a sign-off run did not pass, or if a view differs from the
one that the sign-off runs read. ``build/handoff/summary.txt`` gives the
verdicts and the main figures of the package. ``HANDOFF_RUN`` names the
release run, and ``HANDOFF_RECORD=runs/NAME`` also copies the manifests and
the summary into a run record.

You place only ``prs_top``. Its GDS already holds the tiles, and the tile's
own views are in the package for flat analysis across the levels. The kit has
no layout of the SRAM, so the ``fakeram7_64x256`` cell is empty in the top's
GDS, and your GDS merge must supply it.

Placement and pins
------------------

Headers enter on the west edge, the vector leaves on the east edge, and the
AXI4-Lite, clock, reset and test pins are on the south edge. Signal pins are
on M4 to M7. The LEF blocks M1 to M9 over the whole die, so your signals
route around the block and reach it only at its pins. M8 and M9 over the
block carry its supply straps, which your bumps land on.

.. list-table:: Layout figures
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - Die
     - 668.682 x 245.16 um
     - ``release-4``
   * - Routing layers of the top's signals
     - M2 to M7
     - ``release-4``
   * - DRC and LVS of the merged GDS
     - pass
     - ``release-4``

Supply
------

The block has one supply, VDD, and its ground, VSS. Its grid ends in M8 and
M9 straps under a lattice of bumps with a pitch of 50 um for each rail. VDD
bumps take the even columns and rows of a 25 um lattice centred on the die,
and VSS bumps the odd ones, so the two rails are offset by 25 um in both
directions. Under each bump three M9 straps cross three M8 straps, 1.6 um
wide and 5 um apart. Feed each bump across its pad, because the sign-off
drop is computed with the nine crossings under each pad as ideal sources.

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 26 24

   * - Rail
     - Bumps
     - Columns x rows
     - First centre (um)
     - Last centre (um)
   * - VDD
     - 65
     - 13 x 5
     - (15.8, 20.28)
     - (615.8, 220.28)
   * - VSS
     - 52
     - 13 x 4
     - (40.8, 45.28)
     - (640.8, 195.28)

The static drop limit is 3% at 1.25 times the power of the functional
workload, which is 2.4% at the workload's own power. The levels' drops add,
so the limit is shared out as 0.6% in each tile and 1.8% in the top. These
figures run from the bumps to the cells with ideal supplies at the bumps, so
the drop in your package, bumps and redistribution comes on top of them. The
shift workload (alternating data on every chain at 200 MHz) is held to the
same limits.

The SRAM has a mesh of its own from its M4 supply pins up to the M8 straps,
under the east-most VDD bump column. Its power counts as the power that its
Liberty model gives for the workload, with the 5 mW of the specification
added.

.. list-table:: Supply figures, with the power at TT (0.7 V) and the drop in percent of the supply
   :header-rows: 1
   :widths: 28 16 16 16 24

   * - Level and workload
     - Power
     - VDD drop
     - VSS drop
     - Run
   * - Tile, functional
     - 7.37 mW
     - 0.195%
     - 0.182%
     - ``release-4``
   * - Tile, shift
     - 8.38 mW
     - 0.123%
     - 0.092%
     - ``release-4``
   * - Top with its tiles, functional
     - 95.07 mW (estimate)
     - 1.158% (estimate)
     - 1.132% (estimate)
     - ``release-4``
   * - Top with its tiles, shift
     - 75.81 mW (estimate)
     - 0.836% (estimate)
     - 1.106% (estimate)
     - ``release-4``
   * - SRAM, functional
     - 4.38 mW: 2.69 mW internal, from its Liberty model, 1.56 mW
       switching on its output nets and 0.13 mW leakage (estimate)
     -
     -
     - ``release-4``
   * - Both levels, worse rail, functional
     -
     -
     - 1.35% of 2.4% (estimate)
     - ``release-4``

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Use
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. It is used in functional mode only.
   * - ``axi_clk_out``
     - out
     - The AXI4-Lite clock, ``clk`` divided by two. Clock your AXI master
       from this pin, because the AXI ports are timed against it. It is low
       while the core is in reset and while ``test_mode`` is high.
   * - ``test_clk``
     - in
     - Test clock, 200 MHz, asynchronous to ``clk``. It is used only with
       ``test_mode`` high.
   * - ``rst_n``
     - in
     - Core reset, active low. It is asserted asynchronously, and a
       three-flop synchronizer on ``clk`` takes it into the core at the
       third clock edge after it falls and releases it three edges after it
       rises.
   * - ``s_axi_aresetn``
     - in
     - AXI reset, active low. It is asserted asynchronously and released by a
       two-flop synchronizer on the AXI clock.

The block builds its own trees from ``clk`` and ``test_clk``. The port
budgets count from the mean clock arrival at the block's registers, which
lies behind the ``clk`` pin by the latency in the table below. The Liberty
views carry that insertion delay on the clock pins, so your tree can balance
the pin against your own registers. The constraints set no source latency at
the pins, and they assume 30 ps of setup and 10 ps of hold uncertainty in
every mode. If your clock has more jitter or skew than that at the pins, the
block must be timed again with your figures.

You can drive both resets from any clock domain, and release them together
at power-up. The AXI domain leaves its reset two AXI clock edges after the
core reset has ended and the AXI clock has restarted. In test mode both reset
pins bypass their synchronizers and are timed as data against the test
clock, so the tester drives them like its other inputs.

.. list-table:: Clock figures (ps)
   :header-rows: 1
   :widths: 46 10 10 10 24

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk`` pin to the mean arrival at the registers
     - 539.9
     - 400.0
     - 317.5
     - ``release-4``
   * - Skew of the ``clk`` port registers against that mean (limit 50)
     - 28.3
     - 18.3
     - 14.7
     - ``release-4``
   * - Skew of the AXI port registers (limit 100)
     - 3.0
     - 3.4
     - 4.0
     - ``release-4``
   * - Clock pin slew at TT (limit 60)
     -
     - 39.2
     -
     - ``release-4``

Timing views
------------

Each mode is timed from the port drivers' file and the mode's own file, which
``constraints/modes.tsv`` lists. The constraints compute the mean clock
arrival with the sign-off command's SDC helper, which they source. In your
own timing you can replace that line with the reference register and its
arrival, which the port budget section of each timing excerpt gives.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Mode
     - Clocks
     - Held by case analysis
     - Port budgets count from
   * - ``func``
     - ``clk`` (1 ns), ``axi_clk`` and ``axi_clk_out`` (2 ns)
     - ``test_mode`` = 0, ``scan_en`` = 0
     - the mean arrival of ``clk``, and the ``axi_clk_out`` pin for the AXI ports
   * - ``shift``
     - ``test_clk`` and ``shift_clk0`` to ``shift_clk3`` (5 ns)
     - ``test_mode`` = 1, ``scan_en`` = 1
     - the mean arrival of ``shift_clk0``
   * - ``capture``
     - as in ``shift``
     - ``test_mode`` = 1, the four phase bypass selects = 0
     - the mean arrival of ``shift_clk0``

The Liberty views are written from the functional constraints with the test
clocks of the flow, without the port drivers, each corner in a session of
its own. Cells are derated by 5% early and late, and the SRAM by 10%,
because its model holds a typical corner only.

You must provide what the constraints assume around the block:

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 18 22

   * - Ports
     - Mode
     - Input delay, max and min (ps)
     - Output delay, max and min (ps)
     - Against
   * - ``hdr_*``
     - func
     - 450, 0
     -
     - mean arrival of ``clk``
   * - ``vec_*``
     - func
     -
     - 500, 0
     - mean arrival of ``clk``
   * - ``s_axi_*`` except ``s_axi_aresetn``
     - func
     - 1,000, 0
     - 1,000, 0
     - ``axi_clk_out`` pin
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 200, 0
     - 200, 0
     - mean arrival of ``clk``
   * - ``rst_n``, ``s_axi_aresetn``
     - func
     - at most 1,000 and 2,000 from the pin, no hold check
     -
     - the pin
   * - every port but the clocks
     - shift, capture
     - 1,000, 0
     - 1,000, 0
     - mean arrival of ``shift_clk0``

An input delay is the time after the clock edge at the reference by which
your logic presents the data at the pin, and a minimum of 0 means that the
data must not change before that edge. An output delay is the time that your
path from the pin to your register, with its setup, may take before the next
edge, and a minimum of 0 means that your registers' hold must be met by your
own path and your clock against the reference. Every input is timed as
driven by a ``BUFx4_ASAP7_75t_R`` and every output with a load of 10 fF, so
use a driver no weaker than that and keep each output's load at or below
10 fF.

The worst slack of each level in each mode and corner, with flat timing
across the tiles, is given under Results in *Wentletrap-PRS*, the project's
README, for the release run that it names.

The header inputs have the least hold margin, because their budget lets
your data change right at the clock edge of the block's reference. Time your
header paths so that the data changes no earlier than that edge, with the
skew of your clock against the block's reference counted.

Test hookup
-----------

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Use
   * - ``test_clk``
     - in
     - Test clock, 5 ns period. It drives all four shift phases.
   * - ``test_mode``
     - in
     - High for the whole test and low in functional mode. Change it only
       while ``clk`` and ``test_clk`` are both stopped low, because the clock
       muxes are plain gates, and raise it only while ``axi_clk_out`` is low
       too, so that the AXI flops take no edge when it falls. It selects the
       test clocks for every flop.
   * - ``scan_en``
     - in
     - High to shift, low to capture. Hold it low while ``test_mode`` is
       low, because every scan flop takes its shift enable from this pin.
   * - ``scan_in[152:0]``, ``scan_out[152:0]``
     - in, out
     - One pair for each chain. Chains 0 to 143 pass through tile
       ``chain div 18``, chains 144 to 152 hold the top's own flops.

Shift phases
~~~~~~~~~~~~

While ``scan_en`` is high, the phase generator delays ``test_clk`` by one,
two and three delay sections, so that the current steps of the chains are
spread over the period. Tiles ``k`` and ``k+4`` shift on ``shift_clk[k mod
4]``, and the top's own flops on ``shift_clk0``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - Phase
     - Tiles
     - Chains
     - Nominal delay at SS
   * - ``shift_clk0``
     - 0 and 4, the top
     - 0 to 17, 72 to 89, 144 to 152
     - 0
   * - ``shift_clk1``
     - 1 and 5
     - 18 to 35, 90 to 107
     - 1.25 ns
   * - ``shift_clk2``
     - 2 and 6
     - 36 to 53, 108 to 125
     - 2.5 ns
   * - ``shift_clk3``
     - 3 and 7
     - 54 to 71, 126 to 143
     - 3.75 ns

Every chain begins and ends on ``shift_clk0``, so you see every
``scan_in`` and ``scan_out`` against ``shift_clk0`` only. A chain through a
tile begins with a head flop and ends with a tail flop in the top. A chain that runs in a tile on a later phase climbs to
it through one transit flop on each phase in between, with a lockup latch at
each step, and returns to the tail flop through a lockup latch on
``shift_clk0``.

Change ``scan_en`` only after two periods of ``test_clk`` without a pulse,
and restart ``test_clk`` no sooner than two periods after the change. The
delayed phases run on for up to about 6.5 ns after ``test_clk`` stops at the
slow corner, and a change of ``scan_en`` while one of them is high gives its
chains an extra shift. Apply the scan inputs and read the scan outputs within
20% of the 5 ns period (1,000 ps each way), as `Timing views`_ gives.

Capture
~~~~~~~

While ``scan_en`` is low, a bypass mux in each phase passes the undelayed
``test_clk``, so a capture pulse reaches every flop of every phase together.
Pulse ``test_clk`` with ``scan_en`` low, after the wait above, and observe
the same wait before you raise ``scan_en`` to shift out. ``axi_clk_out``
stays low during the whole test.

Chain map
~~~~~~~~~

``scan/chain_map_prs_top.tsv`` lists every chain, and the tile's map lists
the tile's 18 chains on its own ``clk`` pin. The lines that begin with ``#``
explain the columns.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Content
   * - ``flops``
     - Shift cycles from ``scan_in`` to ``scan_out``, with the head, transit
       and tail flops included.
   * - ``inverted``
     - ``yes`` when ``scan_out`` gives the complement of the bit shifted in.
       Every scan flop of the kit has only an inverted output, so the
       polarity follows the number of flops.
   * - ``phases``
     - The phase of each flop stage in shift order, the tile's own chain in
       brackets.
   * - ``body``
     - The tile instance and the number of its chain.
   * - ``lockup_latches``
     - Each lockup latch, with the phase of its clock after the ``@``.
   * - ``first``, ``last``
     - The first and last flop of the chain.

For example, chain 54 has the phases ``0 1 2 [3] 0``: the head flop on
``shift_clk0``, transit flops on phases 1 and 2, the body of chain 0 of
``u_tile_3`` on phase 3, and the tail flop on ``shift_clk0``. Its four
lockup latches are the three steps up and the return to phase 0. The chain
takes 366 shift cycles and does not invert.

.. list-table:: Test figures
   :header-rows: 1
   :widths: 50 28 22

   * - Figure
     - Value
     - Run
   * - Chains, and their length in flops
     - 153, of 364 to 381
     - ``scan-5``
   * - Lockup latches
     - 324
     - ``scan-4``
   * - Shift simulation on the routed netlist
     - 80,360 bits checked, 0 errors
     - ``release-4``
   * - Spacing of the shift phases at SS, TT and FF
     - 1.17 to 1.18, 0.75 to 0.76 and 0.52 to 0.54 ns (phases 0 to 2; the
       sign-off reports no register arrival of its own on phase 3)
     - ``release-4``
   * - ``test_clk`` pin to the mean arrival of ``shift_clk0`` at SS and FF
     - 696.3 and 396.5 ps
     - ``release-4``
   * - Skew of the ``shift_clk0`` port registers (limit 250 ps)
     - 13.6 to 29.9 ps
     - ``release-4``
