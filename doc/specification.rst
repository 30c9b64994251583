Wentletrap-PRS specification
============================

Wentletrap-PRS parses the packet headers of one ingress pipe of a 12.8 Tb/s
switch and computes four ECMP hashes for each of them. Eight header streams
arrive from the ingress buffer, one for each of eight identical tiles. Each
tile parses its headers with a programmable parse graph, extracts 24 fields
of 32 bits, and hashes a chosen part of them with CRC-32. The top collects
one container vector and four hashes per cycle for match-action. The block
is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C, with on-chip variation).

The ports, registers, field formats and cycle timing that you see from
outside are in *Wentletrap-PRS interface*. This document covers how the
block is built: its levels, pipeline, clocks, floorplan, power and test.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Cells (estimate)
     - Macros
   * - Tile
     - ``prs_tile``
     - 8
     - 26,000
     - none
   * - Top
     - ``prs_top``
     - 1
     - 17,000 of its own
     - ``fakeram7_64x256``, eight ``prs_tile``

The tile is hardened once and placed eight times. Both levels are timed in
three modes: ``func``, ``shift`` and ``capture``.

Throughput and latency
----------------------

Stream ``k`` may start a header only in slot ``k``, so each stream carries
at most one header every eight cycles and each tile produces at most one
vector every eight cycles. Tile ``k`` finishes one cycle after tile
``k-1``, so with every stream busy one vector leaves in every cycle. A frame
of 80 bytes with its 20 bytes of preamble and gap takes 1.0 ns at 800 Gb/s,
which is the line rate at one packet a cycle.

The latency from the first beat on the top's pins to the vector on its pins
is fixed at 20 cycles: one cycle in the top's input register, 18 in the tile
(beat 0 in tile cycle 0, vector in tile cycle 18), and one in the collector
register. This leaves two cycles against the limit of 22 for a further
spine stage if placement needs one.

Tile pipeline
-------------

Tile cycle ``t`` counts from the cycle in which beat 0 is on the tile's pins.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Cycles
     - Unit
     - Work
   * - 0 to 7
     - Beat aligner
     - Beat ``b`` is written into one half of the double header buffer
       (2 x 1,024 flops) at the end of cycle ``b``. Consecutive headers use
       alternate halves.
   * - 1 to 8
     - Parse-graph engine
     - One parse step a cycle, at most eight. The layer table that the step
       writes is double-buffered.
   * - 8
     - Mask request
     - The held profile is on ``mask_req_profile``. For tile ``k`` this is
       top slot ``(k+1) mod 8``, the read slot that tile ``k`` owns.
   * - 9 to 11
     - Mask return
     - The request is registered in the spine at the end of cycle 8, the SRAM
       latches it at the end of cycle 9, its read data is registered in the
       spine at the end of cycle 10, and the tile's mask register captures
       it at the end of cycle 11.
   * - 9 to 14
     - Four extractors
     - Six rounds of four containers. The side that the hash uses comes
       first, its source addresses in round 0 and destination addresses in
       round 1.
   * - 11, 12
     - Sorter
     - The address swap bit is registered in cycle 11 and the port swap bit
       in cycle 12.
   * - 12 to 17
     - Four hash lanes
     - Word ``w`` of the selected side is hashed in cycle ``12 + w``.
   * - 18
     - Vector register
     - The vector, hashes and metadata are on the tile's pins for one cycle.

The header buffer half of a header is rewritten by the header after next,
from tile cycle 16 on, after its extraction has ended in cycle 14. The
containers are rewritten from cycle 17 by the next header, and the vector
register loads them at the end of cycle 17. The mask of the next header
arrives at the end of cycle 19, after the last hash word has used the
current one in cycle 17, so one mask register serves.

Parse step
~~~~~~~~~~

The parse step is a single-cycle loop: the key select (a 64:1 multiplexer of
32 bits from the buffer), the masked compare against every TCAM entry, the
priority pick, and the next state, cursor and key position. It is the
tile's critical path. Each entry computes its candidate cursor and key
position beside its compare, so that the priority pick selects finished
values and no adder follows it. The loop is built from SLVT cells where it
needs them, within the limit of 28% SLVT cells for the whole design.

The TCAM depth moves the tile's size most. The first synthesis at the slow
corner gave 26,840 cells at 16 entries, 27,531 at 20, 29,130 at 24 and
31,731 at 32, so the depth is 16, the nearest to the estimate of 26,000
cells (run ``synth-trial`` in ``runs/``). The reference program needs 14
entries.

The fixed advance is signed, so a program can return to an earlier field of
a layer, and the key position is set separately from the cursor. An IPv4
header with options is parsed in two steps: the first matches the protocol
at the cursor plus 8 and keeps the cursor, the second reads the header
length at the cursor and advances by four times its value. The reference
program therefore parses Ethernet, one VLAN tag, IPv4 with options, UDP,
VXLAN and an inner Ethernet, IPv4 and TCP stack in seven steps.

Field extraction and hashing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four extractors is a 64:1 multiplexer of 32 bits. The field map
gives each container a layer class and two offsets, and the layer's format
bit picks one (for example an IPv4 or an IPv6 address). A container that has
no field, or whose field reaches past the last beat, is written as zero and
its valid bit is cleared. Both the vector and the hash use that zero, so a
flow without ports, or a short header after a long one, always hashes the
same.

The sorter compares the address pair and the port pair of the selected side
and registers two swap bits. The containers themselves are never reordered,
so the vector keeps source and destination. A hash lane with its sort enable
set applies the swaps to the words it reads, so both directions of a flow
give the same hash on that lane.

Top pipeline
------------

The input stage at the west end of the spine registers every beat, checks the
framing of each stream against its slot, and forwards only accepted beats to
the tiles. A framing error that is found after a header has started is sent
to the tile as ``hdr_abort``, and the tile then makes neither a mask request
nor a vector for that header. The slot counter loads from ``hdr_sync``, so
the slot alignment does not depend on the cycle in which the reset ends.

The mask table is one ``fakeram7_64x256`` behind the wrapper
``prs_mask_table``. Its address is the OR of the eight tiles' requests with
no slot decode, because only the tile that owns the slot requests and the
others drive zero. The mask path has one register in the middle of the spine
in each direction, so that no wire between the SRAM at the east end and a
tile spans the whole spine in one cycle. The round trip from the request on
the tile's pins in tile cycle 8 to the mask in the tile's register at the end
of cycle 11 is three cycles, against a limit of four, and is the same for
every tile. The register file reads and writes the table only while the pipe
is idle.

The collector is an OR chain along the spine, one stage for each tile column
from west to east. Each tile drives zero when it has no vector, so the one
vector present passes to the register at the east edge that drives
``vec_*``. The mask requests and the configuration read-back are merged the
same way, column by column, and the read-back is registered before the
register file takes it. A merge of all eight tiles in one place would send
every tile's 929 vector wires along the spine, which its tracks cannot
carry.

The AXI4-Lite slave runs on the AXI clock and hands each transfer to the
register file, which runs on the core clock. The register file writes the
parse program and field map to all tiles over the ``cfg_*`` bus and reads them
back from one tile. Because the two clocks are synchronous, the transfer's
address and data cross as ordinary timed paths. Only the request passes a
synchronizing flop, because the AXI reset drops it at any time (see
`Resets`_).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 10 34 12 28

   * - Clock
     - Level
     - Source
     - Period
     - Modes
   * - ``clk``
     - top, tile
     - port ``clk``
     - 1.0 ns
     - func (tile: 5.0 ns in shift and capture)
   * - ``axi_clk``
     - top
     - divide-by-2 of ``clk``, behind a wrapper
     - 2.0 ns
     - func
   * - ``axi_clk_out``
     - top
     - generated clock on port ``axi_clk_out``
     - 2.0 ns
     - func
   * - ``test_clk``
     - top
     - port ``test_clk``, asynchronous to ``clk``
     - 5.0 ns
     - shift, capture
   * - ``shift_clk0`` to ``shift_clk3``
     - top
     - phase generator on ``test_clk``
     - 5.0 ns
     - shift, capture

The AXI clock is synchronous to the core clock, so paths between them are
timed as ordinary paths at 1.0 ns. The divider's flop has a synchronous reset
from the synchronized core reset, which changes only at clock edges, so
``axi_clk`` stops low without a short pulse while the core is in reset. The
register file's done flag to the AXI port is loaded only at the core edges at
which ``axi_clk`` falls, with the divider's level as its enable, so that at
each rising edge of ``axi_clk`` the AXI flops find it settled. Simulation
then gives the same cycle as the netlist and the silicon, whatever order it
runs the two clocks' flops in at a shared edge.

In test mode a clock mux for each tile column, one for the top's core flops
and the SRAM, and one after the divider for the AXI flops select the test
clocks, so every flop has a test clock. Each ``test_clk`` pulse in test mode
clears the divider's own flop, which is kept out of the scan chains, and
``test_mode`` gates its output low, so that ``axi_clk_out`` is a constant in the test modes. Tiles ``k`` and ``k+4`` run
on ``shift_clk[k mod 4]``. The phase generator delays ``test_clk`` by one,
two and three delay sections of 1.25 ns each at the slow corner (less at the
typical and fast corners). While ``scan_en`` is low, a bypass mux in each
phase gives the undelayed ``test_clk``, so capture pulses reach every flop
together.

The delayed phases run on for up to about 6.5 ns at the slow corner after
``test_clk`` stops. A change of ``scan_en`` while a delayed phase is high
would give that phase an extra edge, so the tester changes ``scan_en`` only
after two pulse-free periods and restarts ``test_clk`` no sooner than two
periods after it. The testbench asserts this rule.

Resets
------

``rst_n`` enters a synchronizer of three stages on ``clk``. The pin clears
the first stage at once, and the second and third are plain flops. The
output is the synchronous reset of the top's core flops and of every tile.
It asserts at the second clock edge after the pin falls and releases at the
third edge after the pin rises, so it changes only at clock edges. The
second stage is the first flop to sample the pin's fall and the first stage
the first to sample its rise. Each loads only the stage after it, so it has
a whole cycle to resolve before any other flop acts on its output. The
divider, the mask table access flops and
the program writes, whose effects outlive a reset, take it at their D pins
and never see it change within a cycle. In test mode the synchronizer is
bypassed by the pin, and the pin no longer clears the first stage, so that
it is timed as data against the test clock only. The bypass is a single
AND-OR cell in the RTL, so that in functional mode the pin reaches nothing
but the first stage's clear pin.

``s_axi_aresetn`` enters its own synchronizer on the AXI clock, whose two
stages the pin clears at once, so that the reset acts while a core reset
stops the AXI clock. Its output drops the port's handshake outputs and its
request to the register file at once. The register file takes the request
through a synchronizing flop on ``clk`` before anything uses it, so that a
request that the reset drops at any point of the cycle starts an access
whole or not at all. A core reset stops the AXI clock, so the AXI domain
leaves reset only two AXI clock edges after both its pin has risen and the
clock has restarted. This covers a power-up in which both resets rise
together.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Budget
   * - Header ports of the top
     - 450 ps input delay
   * - Vector ports of the top
     - 500 ps output delay
   * - AXI4-Lite ports
     - 1,000 ps each way against ``axi_clk_out``
   * - Tile mask request and mask return
     - 650 ps output and 650 ps input delay
   * - Tile header input (from the top's input register)
     - 600 ps input delay
   * - Tile vector output (to the collector register)
     - 700 ps output delay
   * - Test ports in shift and capture
     - 20% of the 5 ns period each way
   * - Uncertainty
     - 30 ps setup, 10 ps hold, every mode
   * - SLVT cells
     - at most 28%
   * - Latency
     - 20 cycles, 22 at most

The mask round trip is fixed by the pipeline. The request leaves the tile's
output register in tile cycle 8 and must reach the spine register in that
cycle, and the mask leaves the spine register in cycle 11 and must reach the
tile's mask register by the end of it. The tile's budgets of 650 ps outside
leave about 320 ps inside the tile after the 30 ps of uncertainty. The spine
registers sit in the middle of the spine, so the outside share of these
paths spans at most half of it.

The header and vector budgets of the tile follow from the spine. The top's
input register is at the west end and the collector register at the east
end, up to four tile widths (about 540 um) from the farthest tile. Inside the
tile the header pins go to the buffer registers and the vector register
drives the vector pins directly, so the tile needs little of the cycle on
either side. The first placement of the top missed the tile-to-collector
path by 54 ps against a 550 ps budget, so the tile's shares were set to
400 ps for the header input and 300 ps for the vector output (run
``place-top-1`` in ``runs/``).

Floorplan
---------

Tile
~~~~

The tile is a 1:2 rectangle at 52% utilization, because its multiplexers and
XOR trees are bound by wires. At 26,000 cells with an average of about
0.16 um2 the cells need about 4,200 um2, which gives a core of about
8,000 um2, or 63 by 127 um. The first synthesis sets the exact size, which
the floorplan script derives from the netlist: the core's area gives 52%
once the cells have grown by the measured 1.20 to detailed placement, and
the die, with a 1.08 um margin on each side and a 2.16 um pin channel along
the south edge, is exactly twice as wide as it is tall, on the row and
pin-track grid. The synthesized tile gives a die of 146.88 by 73.44 um
(10,787 um2) around a core of 144.72 by 69.12 um. The tile routes on M1 to
M6 and has its supply pins on M6.

The long edge that faces the spine holds every data pin. In the tile's own
frame this is the south edge. From west to east it holds the header pins,
then the configuration, test and clock pins, then the mask pins, then the
vector pins. Data then flows west to east inside the tile as it does in the
spine: the header buffer at the west, the parse engine in the middle, then
the extractors, the sorter and the hash lanes at the east.

Top
~~~

The top has two rows of four tiles with a spine between them. North-row
tiles 0 to 3 are placed R0 with their pins facing south, and south-row tiles
4 to 7 are placed MX with their pins facing north. The channels between
tiles in a row carry only wires and are at most 10 um wide.

The spine carries the top's logic and the horizontal buses. Its busiest
cross-section, between columns 0 and 1, carries about 2,100 wires: 822 for
headers, 929 for the vector, 263 for the mask and about 80 for
configuration. M4 and M6 give about 27 tracks per um together, so the spine
starts at 80 um and is then set from the congestion map and the hold
repair; it is 88 um on the 1:2 tile. The mask return
and the vector are routed on M4 and M6, and the headers for columns 1 and 2
on M2.

An east column beside the tile rows holds the SRAM in the middle of the
spine, placed R0 so that its pin edge (all 521 pins, on M4) faces west along
the spine, with its hold buffers in the spine rows and a strip of 6.3 um east
of it, so that it lies under the M9 straps of the east-most VDD bump column
(the middle of the spine is a VDD bump row). The SRAM cannot be turned, because
its pins are on M4, which is routed only in its own direction on this kit,
and a turned SRAM leaves the router no access to them. It blocks M1 to M4
only, so the vector wires reach the ``vec_*`` pins at spine height on the
east edge over it, on M6 and on the M4 tracks above and below it. The AXI register file, divider, phase generator and reset
logic lie in the south part, next to the south-edge pins. Headers enter on
the west edge, and control and test pins are on the south edge. The top's
signals route up to M7 and may cross the tiles on M7.

Power
-----

The tile's grid has M1 and M2 rails and M5 and M6 straps. The top's grid has
M7 straps down to the tiles' M6 pins, and M8 and M9 straps under bumps at a
50 um pitch for each rail, with VDD and VSS offset by 25 um in both
directions. Each bump feeds the M9 straps at several points across its pad.
The top's M8 and M9 carry only supply, so its grid can be widened more
freely than the tile's. The SRAM, a quarter of the top's power in under 1%
of its area, has a mesh of its own from its M4 supply pins through dense
M5, M6 and M7 straps to M8 straps that carry VDD and VSS in turn and meet
the M9 straps of both rails' bumps over it.

The limit of 3% static drop at 1.25 times the power equals 2.4% at the power
that the workload gives. Because the drops of the two levels add, the limit
is shared out as 0.6% in the tile and 1.8% in the top. The functional figure
comes from back-to-back minimum headers (80-byte frames, five beats) on all
eight streams with every lane hashing. The shift figure comes from
alternating 0 and 1 on every chain at 200 MHz. The SRAM counts at 5 mW.

Clock tree
----------

The top's tree runs from ``clk`` through the clock muxes to every tile's
``clk`` pin, the SRAM and the top's flops. It is balanced against the tiles'
internal insertion delay, so that the registers on both sides of every tile
port see the same clock arrival. The shift clocks and ``scan_en`` get built
buffer trees at both levels, never ideal nets.

Scan
----

Scan flops are swapped in after the floorplan and stitched by placement
after a first global placement, at both levels.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
   * - 18 in each tile (144)
     - about 360 (6,480 flops at 16 TCAM entries)
     - the tile's phase
   * - 9 in the top
     - about 380 (3,430 flops)
     - ``shift_clk0``

Every ``scan_in`` is captured at the top by a head flop on ``shift_clk0``. A
chain whose body is on phase ``p`` climbs through one transit flop on each
phase from 1 to ``p-1``, and each step to a later phase passes a lockup
latch (DLLx1, transparent while the launching phase is low). No step spans
more than one phase, so every lockup latch sees at most 1.25 ns against its
2.5 ns window at every corner. The body's last flop returns through a lockup
latch on ``shift_clk0`` (open from 2.5 to 5 ns) to a tail flop on
``shift_clk0``, which drives ``scan_out``. These head, transit and tail flops
and lockup latches are in the RTL (``prs_tile_scan``), so that the RTL and
the layout feed each tile's ``scan_in`` pins alike; the scan insertion
leaves them plain and places them next to the tile's pins. That latch closes on the tail
flop's own edge, so the chain length is the same at every corner. A chain of
the longest phase then holds its body plus at most five head, transit and
tail flops, which keeps every chain under 500 flops and within 10% of the
others.

In timing, ``shift`` holds ``scan_en`` at 1 and ``capture`` leaves it free
and holds the phase generator's bypass selects at 0. ASAP7's scan flops
carry a D arc that does not depend on the scan enable, so the shift
constraints switch the D checks off while ``scan_en`` is 1, and the shift
reports list no D endpoint.
