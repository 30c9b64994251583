Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and
mode changes, and budgets. A second set of cases was worked through later.
Each row gives the failing case as found, its severity, the fix now in the
specification, and the test or run that covers it. Test names are runs of the
testbench (``+test=NAME``); run names refer to records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sorter reordered the containers, so for a packet from
       10.0.0.9:5000 to 10.0.0.1:80 match-action read the destination as the
       source, and a lane without sorting could not hash unsorted words.
     - serious
     - The sorter only registers two swap bits; the containers stay as
       parsed, and each sorting lane applies the swaps to its words.
     - ``flows``
   * - R2
     - A top that decoded the SRAM address by slot read every mask from an
       idle tile, and an idle tile holding its profile corrupted the OR.
     - moderate
     - Tile ``k`` owns slot ``(k+1) mod 8``; the top ORs the requests with no
       decode; the profile is zero while the request is not valid.
     - ``profiles``
   * - R3
     - A gap in ``hdr_valid`` inside a header made the parse step read bytes
       of a header sixteen cycles older.
     - moderate
     - A gap is a framing error: the header is dropped and counted.
     - ``framing``
   * - R4
     - Without a format bit, container 0 of an IPv6 packet took the IPv4
       source offset.
     - moderate
     - Each action and layer-table entry carries a format bit that selects
       the field map's second offset.
     - ``stacks``
   * - R5
     - An AXI read of the mask table under full traffic found no free SRAM
       cycle, so it either hung or stole a tile's mask.
     - moderate
     - Mask-table reads return SLVERR at once while the pipe is not idle.
     - ``axi``
   * - R6
     - A change of ``scan_en`` while a delayed phase was high gave that phase
       an extra edge at the slow corner but not at the fast one.
     - serious
     - The tester keeps two pulse-free periods around each change; the
       testbench asserts the rule.
     - ``shift`` (assertion), chain shift simulation
   * - R7
     - Shift mode timed the functional D paths between phases through the
       scan flops' unconditioned D arc: about -3.4 ns of hold on about 2,600
       endpoints.
     - serious
     - The shift constraints switch the D checks off while ``scan_en`` is 1.
     - Shift timing at SS and FF with D endpoints counted
   * - R8
     - A reset released near a clock edge left the top's slot count one off
       the ingress buffer's, and every header was dropped.
     - serious
     - ``hdr_sync`` marks slot 0 and the slot counter loads from it.
     - ``sync``
   * - R9
     - The AXI flops had no test clock in shift and capture.
     - serious
     - A test mux after the divider selects ``shift_clk0``; each test clock
       pulse in test mode clears the divider's flop, which is kept out of the
       chains.
     - Shift and capture timing with no unclocked register
   * - R10
     - A core reset between a write's handshake and its response cleared
       ``BVALID``, and the master waited for ever.
     - serious
     - The core reset does not reset the AXI domain and stops its clock low;
       the response comes after the reset, and a transfer whose response was
       not raised before the reset acts after it.
     - ``resets``
   * - R11
     - A header without an end dropped the next good header in its slot.
     - moderate
     - The header is closed after its eighth beat and flagged truncated.
     - ``framing``
   * - R12
     - At a 50 um bump pitch the top's share of the drop was too small for a
       grid fed at one point a bump.
     - moderate
     - Split 0.6% tile and 1.8% top; the top's M8 and M9 carry only supply;
       each bump feeds its straps at points across the pad.
     - IR drop at both levels, functional and shift
   * - R13
     - A 60 um spine was short of tracks and pushed the mask return onto M2
       (797 ps against 650).
     - moderate
     - The spine starts at 80 um with a layer plan (mask return and vector
       on M4 and M6).
     - Top global route with no overflow; mask return within 650 ps at SS
   * - R14
     - The SRAM's pin edge faced tile 3 and needed about 11 um of channel.
     - moderate
     - The SRAM is turned so that its pin edge faces the spine.
     - Top placement and global route
   * - R15
     - The parse loop closed only in SLVT, and a field-based advance after
       the priority pick gave about 1,056 ps.
     - moderate
     - Each entry computes its candidate offsets beside its compare; the loop
       cells may be SLVT within the 28% limit.
     - Placed tile timing at SS on the parse loop, and the SLVT share
   * - R16
     - Sixteen chains a tile could exceed 500 flops, and the return step had
       no lockup latch.
     - moderate
     - Eighteen chains a tile, and a DLLx1 on ``shift_clk0`` before each tail
       flop of a chain on phases 1 to 3.
     - Chain map and the chain shift simulation
   * - S1
     - A gap found by the input stage after the tile had the start still
       produced a vector from partial and old bytes, for a header counted as
       dropped.
     - serious
     - The tile's header port has ``hdr_abort``, which cancels that header's
       mask request and vector. A start inside an open header drops both.
     - ``framing``
   * - S2
     - A container without a field (ports of an ICMP flow, or bytes past the
       end of a short header) held old data, so one flow could hash two ways.
     - serious
     - Such a container is written as zero with its valid bit clear, and the
       hash uses the zero.
     - ``stacks``
   * - S3
     - With both resets released together at power-up, the AXI clock was
       stopped while ``s_axi_aresetn`` was low, so the AXI domain never saw
       its reset.
     - serious
     - ``s_axi_aresetn`` asserts asynchronously into its synchronizer, which
       holds the domain in reset until two clock edges after release.
     - ``resets`` and the power-up of every run; the four-state check after
       reset
   * - S4
     - An IPv4 header with options could not be parsed with a forward-only
       advance, because its length and protocol lie in different windows.
     - moderate
     - The fixed advance is signed and the key position is set apart from
       the cursor; the reference program parses options in two steps.
     - ``stacks``

Changes after the first placement of the top went through the same review.
Their rows follow.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A flat merge of the eight tiles' vectors at the east end sent 8,531
       nets across the boundary between columns 1 and 2, which has 6,125
       tracks: global routing overflowed by 719,015.
     - serious
     - The collector, the mask-request OR and the configuration read-back
       are chains along the spine, one kept stage a column.
     - Top global route with no overflow
   * - P2
     - The SRAM turned to face the spine left its 521 M4 pins without an
       access point (DRT-0073).
     - serious
     - The SRAM stays R0 at spine height in the east column, its pin edge
       facing west along the spine.
     - Top placement and routing
   * - P3
     - The mask return from the SRAM at the east end to tile 0 missed by
       81 ps against the tile's 650 ps input budget.
     - serious
     - One spine register in the middle of the spine in each direction; the
       round trip becomes three cycles of the four allowed.
     - ``profiles``; top timing of the mask paths at SS
   * - P4
     - The tile-to-collector path from tile 0 missed by 54 ps against the
       tile's 550 ps output budget.
     - moderate
     - The tile's shares are 400 ps for the header input and 300 ps for the
       vector output, because inside the tile those paths are only a
       register and a port buffer.
     - Tile and top timing at SS
   * - P5
     - The 1:2 ratio applied to the tile's core, and the die margin and pin
       channel then made the die 143.856 x 75.06 um, 1.92:1.
     - moderate
     - The ratio holds for the die, on the row and pin-track grid, with the
       core sized for 52% at detailed placement.
     - Target check ``aspect``; the die-area goal in the tile's sign-off;
       ``tile-outline-1``
   * - P6
     - Hold repair on the top's global routes read the collector's clock
       119 ps later than the extraction does, and padded about 13,000
       buffers into the spine that the routed layout did not need.
     - serious
     - Hold is repaired behind the tree and on the extracted routes only,
       with the platform's delay cells freed for it.
     - ``route-top-4``; hold at SS and FF in the top's sign-off
   * - P7
     - On the 1:2 tile an 80 um spine left the top 32.9 ps short of setup
       after the repair on the extracted routes.
     - moderate
     - The spine is 88 um tall.
     - ``route-top-4``; setup at SS in the top's sign-off
   * - P8
     - With the hold buffers of the global routes gone, the tiles' scan
       outputs reached three return lockup latches 25.5 ps short of hold at
       FF in the capture mode, and tile 3's vector 22 collector registers
       10.5 ps short; the flow's constraints keep the phases apart and never
       timed these paths.
     - serious
     - After the repair rounds on the extracted routes, the flow times those
       ends as the capture constraints do and gives each end that misses a
       delay cell on its own branch behind the tile's pin.
     - ``route-top-4`` e8; hold in the capture mode in the top's sign-off
       (``signoff-top-7``: 4 ends still 0.7 ps short)
   * - P9
     - The flow's timer read the capture-mode ends into the collector 5.7
       to 7.1 ps better than sign-off does (the reconvergence credit and the
       reading of port delays of the timer correlation), so a pass margin of
       5 ps left four ends 0.7 ps short at FF.
     - moderate
     - The capture-mode pass pads those ends to 15 ps; it puts no cell on an
       end whose path starts at no tile pin, and restores the phases' clock
       groups from the flow's constraint file.
     - ``route-top-5`` e9; hold in the capture mode at FF in the top's
       sign-off (``signoff-top-8``: +7.9 ps; ``release-1.0``)
   * - P10
     - The core reset's synchronizer cleared both stages from the pin, so the
       reset that the divider, the mask table access flops and the program
       writes take at their D pins fell at any time in the cycle: a fall in
       a flop's setup window could give ``axi_clk`` a runt edge or write a
       row or program word at a partly cleared address, which no reset
       repairs. A plain second stage that drove the reset itself had only
       the slack of the reset net's slowest path to resolve a fall in its
       own window.
     - serious
     - The pin clears only the first of three stages. The second, which
       samples the pin's fall, loads only the third, which drives the core
       reset a cycle later, so the core takes it at the third clock edge.
     - ``make crossings-sim`` (the reset at those D pins changes only at
       ``clk`` edges while ``rst_n`` falls at 100 points of the cycle);
       ``pulses``; ``resets`` (the core takes the reset from the third
       edge after the pin falls to the third after it rises, for long and
       short pulses); ``make metastability`` (resolution time of each
       stage that samples the pin)
   * - P11
     - The register file's request flop took the AXI side's request, which
       the AXI reset drops at once, and fed it through logic of different
       depths to the program and mask table writes, so a reset near a core
       edge could make a partial write.
     - serious
     - The request passes a synchronizing flop before anything uses it, and
       an access whose request drops ends at once, so that its done flag
       cannot answer the next transfer.
     - ``make crossings-sim``; ``pulses`` (a write that an AXI reset drops
       lands whole or not at all, and the next transfer gets its own
       response)
   * - P12
     - In RTL simulation the AXI flops, clocked from the divider's flop, took
       the register file's done flag in the same time step as the core flops
       changed it, one AXI cycle earlier than the netlist and the silicon.
     - moderate
     - The done flag changes only at the core edges at which the AXI clock
       falls.
     - Every run's response timing check: four AXI edges from the handshake
       to the response, on the RTL and, in the sign-off command's gate-level
       runs, on both netlists
