Wentletrap-PRS interface
========================

This guide describes what you see at the ports and registers of ``prs_top``
and of its hardened tile ``prs_tile``. It gives every number that you need to
verify the block. Where two requests can meet on one register or resource, it
states the outcome, or states that the order is free.

Conventions
-----------

Header byte ``n`` of a header is byte ``n mod 16`` of beat ``n div 16``. Byte
``i`` of a beat is carried on ``hdr_data[8*i+7:8*i]``. A 32-bit field read
at byte position ``p`` is ``{byte[p], byte[p+1], byte[p+2], byte[p+3]}``, so
``byte[p]`` lands in bits 31:24 (network order). All byte positions and
offsets in the parse program and field map are in bytes. Bit 0 of a position
is ignored, in reads and in range checks alike, so fields start on 2-byte
boundaries.

Cycle numbers count rising edges of ``clk``. Top cycle 0 is the cycle in
which beat 0 of a header is on the top's pins. Tile cycle 0 is the cycle in
which it is on the tile's pins, which is top cycle 1.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Edge
     - Description
   * - ``clk``
     - in
     - south
     - Core clock, 1.0 GHz.
   * - ``rst_n``
     - in
     - south
     - Core reset, active low, asynchronous assertion. It is synchronized
       to ``clk``: the core takes it at the third rising edge after the pin
       falls and is released three edges after the pin rises (see
       `Resets`_).
   * - ``hdr_sync``
     - in
     - west
     - High in the cycle that the ingress buffer calls slot 0.
   * - ``hdr_valid[7:0]``
     - in
     - west
     - Stream ``k`` carries a beat.
   * - ``hdr_start[7:0]``
     - in
     - west
     - First beat of a header on stream ``k``.
   * - ``hdr_end[7:0]``
     - in
     - west
     - Last beat of a header on stream ``k``.
   * - ``hdr_profile[47:0]``
     - in
     - west
     - Stream ``k`` uses bits ``6k+5:6k``; read on the start beat only.
   * - ``hdr_data[1023:0]``
     - in
     - west
     - Stream ``k`` uses bits ``128k+127:128k``.
   * - ``vec_valid``
     - out
     - east
     - One container vector this cycle.
   * - ``vec_data[767:0]``
     - out
     - east
     - Container ``c`` in bits ``32c+31:32c``. Zero while ``vec_valid`` is low.
   * - ``vec_hash[127:0]``
     - out
     - east
     - Hash lane ``l`` in bits ``32l+31:32l``. Zero while ``vec_valid`` is low.
   * - ``vec_meta[31:0]``
     - out
     - east
     - See `Vector metadata`_. Zero while ``vec_valid`` is low.
   * - ``s_axi_aresetn``
     - in
     - south
     - AXI reset, active low, asynchronous assertion (see `Resets`_).
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``
     - in, out, in
     - south
     - Write address channel.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - south
     - Write data channel.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - south
     - Write response channel.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``
     - in, out, in
     - south
     - Read address channel.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - south
     - Read data channel.
   * - ``axi_clk_out``
     - out
     - south
     - The AXI clock, ``clk`` divided by two. The AXI ports are timed
       against this pin. It stays low while the core is in reset, and is
       low as long as ``test_mode`` is high. Each ``test_clk`` pulse in test
       mode clears the divider, so after a test with a pulse the clock goes
       on from low. Without a pulse the divider keeps the level that it had
       when test mode was entered.
   * - ``test_clk``
     - in
     - south
     - Test clock, 200 MHz, asynchronous to ``clk``.
   * - ``test_mode``
     - in
     - south
     - Selects the test clocks for every flop. Change it only while
       ``clk`` and ``test_clk`` are both stopped low, because the clock
       muxes are plain gates, and raise it only while ``axi_clk_out`` is
       low too. The divider then stands low when test mode ends, so no
       clock mux makes an edge, and a visit without a ``test_clk`` pulse
       changes no core state.
   * - ``scan_en``
     - in
     - south
     - Shift enable of the scan chains. Hold it low while ``test_mode`` is
       low, because every scan flop takes its shift enable from this pin.
   * - ``scan_in[152:0]``, ``scan_out[152:0]``
     - in, out
     - south
     - Scan chains 0 to 143 pass through tile ``k = chain div 18``, by the
       head, transit and tail flops and lockup latches that the RTL holds;
       chains 144 to 152 hold the top's own flops, stitched after
       synthesis, and the RTL ties their ``scan_out`` low. In the RTL the
       tiles' chains are not stitched either, so ``scan_out[143:0]`` is a
       constant 1 once the tail flops have been clocked.

AXI4-Lite is the only port that runs on the divided clock. Every AXI input is
sampled, and every AXI output changes, on the rising edge of ``axi_clk_out``.

Header streams
--------------

A header has one to eight beats. ``hdr_valid`` is high on every beat from
the start beat to the end beat. The stream's ``hdr_start`` is high on the
first beat and ``hdr_end`` on the last, and both may be high on a one-beat
header. Stream ``k`` may start a header only in slot ``k``.

The slot of a cycle is 0 when ``hdr_sync`` is high, and otherwise the slot of
the previous cycle plus one, modulo 8. ``hdr_sync`` may be asserted in every
slot 0 or only now and then. Until the first ``hdr_sync`` after a core reset
the slot is unknown, and every start is dropped.

The input stage checks each stream in the cycle that its beat is on the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Start in slot ``k``, ``CTRL.enable`` set, slot known, no header open
     - Accepted. The header is open until its end beat or its eighth beat.
   * - Start outside slot ``k``, or while ``CTRL.enable`` is clear, or before the first ``hdr_sync``
     - Dropped: ``DROP_COUNT[k]`` counts it once, and its later beats are ignored.
   * - ``hdr_valid`` low while a header is open (a gap)
     - The open header is dropped and counted once. It produces no vector.
       Its later beats are ignored.
   * - Start while a header is open
     - Both are dropped and counted, once each. The open header produces no
       vector, and the new start is outside its slot by construction.
   * - Eighth beat without ``hdr_end``
     - The header is closed there. Its vector has the truncated flag.
   * - Valid beat with no header open and no start
     - Ignored, not counted.

``ACCEPT_COUNT[k]`` counts each accepted header when it closes without a
framing error, which is also when its vector is certain. ``CTRL.enable`` is
sampled on the start beat only. A header that is open when software clears
the bit completes normally.

Container vector
----------------

An accepted header whose start beat is on the top's pins in cycle ``T``
produces exactly one vector, with ``vec_valid`` high in cycle ``T + 20``. The
latency is the same for every header. With all eight streams starting a
header in each of their slots, one vector leaves in every cycle.

Vector metadata
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - valid
     - Bit ``c`` is set when container ``c`` holds a field (see `Extraction`_).
   * - 24
     - tunnel
     - A parse step with the tunnel flag ran; the hash lanes used the inner side.
   * - 25
     - truncated
     - The parse was cut off after eight steps, or the header had no end beat.
   * - 31:26
     - profile
     - The header's profile.

Parsing
-------

The parse program is a TCAM of ``TCAM_ENTRIES`` entries (16 in this design)
and a start register. A parse runs up to eight steps, one in each of tile
cycles 1 to 8. It holds a state (4 bits), a cursor (the start of the current
layer) and a key position. At the start the state and key position come from
``PARSE_START``, the cursor is 0, the layer table is cleared, and
``PARSE_START`` may record one layer class at offset 0.

In tile cycle ``t`` the buffer holds the bytes below ``16t`` that have
arrived. The header length ``L`` is ``16(e+1)`` for an end beat ``e``, and
128 for a header closed without an end. It is known from cycle ``e+1`` on.
The window is the 32-bit field at the key position ``kp``. In each cycle, the
first rule that applies decides:

1. The parse has ended: nothing happens.
2. ``kp + 4 > 128``, or ``L`` is known and ``kp + 4 > L``: the parse ends.
3. ``kp + 4 > 16t``: the step waits for its bytes.
4. No valid entry matches ``{state, window}``: the parse ends.
5. Otherwise the lowest-numbered matching entry acts (see below).

An entry matches when ``(state ^ state_value) & state_mask`` and
``(window ^ key_value) & key_mask`` are both zero. Its action computes the
new cursor ``cursor + advance``, where ``advance`` is the signed fixed
advance plus, when enabled, the variable field shifted left by its scale. The
variable field is byte ``var_byte`` of the window (byte 0 is bits 31:24), or
that byte's low nibble. When the new cursor lies outside 0 to 127 the parse
ends and the action has no other effect. Otherwise the state, cursor and key
position (new cursor plus ``key_offset``) are updated, the layer class is
recorded at the new cursor with the action's format bit, the tunnel flag is
set if the action has it, and the parse ends if the action's end bit is set.
A later record of the same class replaces an earlier one. A parse that has
not ended after the step of cycle 8 is truncated.

Extraction
----------

Each container ``c`` has a field map entry. Its position is the offset that
the layer table holds for the entry's class, plus ``offset0`` or ``offset1``
as that layer's format bit selects. The container is valid when the entry is
enabled, its class was recorded, and ``position + 4 <= L``. A valid container
holds the 32-bit field at its position. An invalid container holds zero, in
the vector and in the hash. Containers 0 to 11 are the outer side and 12 to
23 the inner side. Within a side, containers 0 to 3 hold the source address,
4 to 7 the destination address, and 8 the source port in bits 31:16 and the
destination port in bits 15:0.

Hashing
-------

Each of the four lanes hashes the selected side: the inner side when the
tunnel flag is set, else the outer side. The side is six 64-bit words; word
``w`` is ``{container 2w, container 2w+1}`` of the side. Byte ``i`` of the
side (0 to 47) is byte ``i mod 8`` of word ``i div 8``, where byte 0 is bits
63:56.

Two swap bits are computed from the side. The address swap is set when
containers 0 to 3, read as one 128-bit number with container 0 most
significant, exceed containers 4 to 7. The port swap is set when bits 31:16
of container 8 exceed bits 15:0. A lane with its sort enable set exchanges
words 0 and 2 and words 1 and 3 when the address swap is set, and exchanges
the two halves of container 8 in word 4 when the port swap is set. Its byte
enables then clear each byte position whose bit is 0.

The lane feeds the six words, word 0 first and each word from bit 63 down,
into a CRC-32 register that starts at ``0xFFFFFFFF``. For each bit ``b``:
``f = crc[31] ^ b``, ``crc = crc << 1``, and ``crc ^= poly`` when ``f`` is 1.
The result is the register after the last bit, with no final inversion.
``poly`` is ``0x04C11DB7`` when the lane's polynomial select is 0 and
``0x1EDC6F41`` when it is 1. A disabled lane gives zero.

The lane settings come from the profile's 256-bit row of the mask table. Lane
``l`` uses bits ``64l+63:64l`` of the row:

.. list-table::
   :header-rows: 1

   * - Bits of the lane's 64
     - Field
   * - 47:0
     - Byte enable; bit ``i`` keeps byte ``i`` of the side.
   * - 48
     - Polynomial select.
   * - 49
     - Sort enable.
   * - 50
     - Lane enable.
   * - 63:51
     - Reserved, write 0.

Registers
---------

Every register is 32 bits wide at a 4-byte aligned address. A write must
have ``s_axi_wstrb`` of ``4'b1111``. The pipe is idle (``STATUS.idle``)
when ``CTRL.enable`` is clear and no header has been accepted in the last 24
cycles, which is four cycles after the last vector has left. After a core
reset the pipe is idle at once. A header enters its stream's counter one
cycle after the clock edge that samples its closing or dropping beat.
Reserved bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Address
     - Name
     - Access
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x50525301``.
   * - ``0x0004``
     - ``CTRL``
     - RW
     - Bit 0 ``enable``: accept headers. Reset 0.
   * - ``0x0008``
     - ``STATUS``
     - RO
     - Bit 0 ``idle``, bit 1 ``sync_seen`` (a ``hdr_sync`` arrived since the
       core reset).
   * - ``0x000C``
     - ``PARSE_START``
     - RW, idle
     - Bits 3:0 start state, 10:4 start key position, 11 record enable,
       14:12 record class, 15 record format. Reset 0.
   * - ``0x0010``
     - ``READ_TILE``
     - RW
     - Bits 2:0 select the tile whose copy of ``PARSE_START``,
       ``PARSE_TCAM`` and ``FIELD_MAP`` reads return. Reset 0.
   * - ``0x0100 + 8k``
     - ``ACCEPT_COUNT[k]``
     - RO
     - Headers accepted on stream ``k``, wrapping at 2^32.
   * - ``0x0104 + 8k``
     - ``DROP_COUNT[k]``
     - RO
     - Headers dropped on stream ``k``, wrapping at 2^32.
   * - ``0x1000 + 16e + 4w``
     - ``PARSE_TCAM[e]``
     - RW, idle
     - Word ``w`` of TCAM entry ``e`` (see below).
   * - ``0x2000 + 4c``
     - ``FIELD_MAP[c]``
     - RW, idle
     - Bits 6:0 ``offset0``, 14:8 ``offset1``, 18:16 class, 24 enable. The
       enable resets to 0.
   * - ``0x4000 + 32p + 4w``
     - ``MASK_TABLE[p]``
     - RW, idle
     - Word ``w`` (bits ``32w+31:32w``) of profile ``p``'s row.

Writes of ``PARSE_START``, ``PARSE_TCAM`` and ``FIELD_MAP`` go to all eight
tiles. Configuration bits that no reset clears are unknown until written,
and keep their value through both resets.

``PARSE_TCAM`` words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:0
     - Key value, compared with the window.
   * - 1
     - 31:0
     - Key mask; 1 compares the bit.
   * - 2
     - 3:0, 7:4, 8
     - State value, state mask, entry valid (reset 0).
   * - 3
     - 3:0
     - Next state.
   * - 3
     - 11:4
     - Fixed advance, signed, in bytes.
   * - 3
     - 12, 14:13, 15, 17:16
     - Variable advance enable, its window byte, low nibble only, scale
       (shift left by 0 to 3).
   * - 3
     - 24:18
     - Key offset from the new cursor.
   * - 3
     - 25, 28:26, 29
     - Record enable, record class, record format.
   * - 3
     - 30, 31
     - Tunnel flag, end flag.

Mask table rows are written through a staging register: a write to words 0
to 6 of any profile fills that word of the staging register, and a write to
word 7 of profile ``p`` writes the staging words 0 to 6 with the new word 7
into row ``p``. The staging register resets to 0 with the core and keeps
its words after a commit. A read returns the word from the row in the
SRAM.

Responses
~~~~~~~~~

The port serves one transfer at a time. When a write (both address and data
valid) and a read wait in the same cycle, the write is taken first, so the
read returns the written value. Reads and writes of one register in
different transfers take effect in the order of their handshakes, and a
write is ordered by the later of its address and data handshakes.

A transfer that the port takes while it is idle raises ``s_axi_bvalid`` or
``s_axi_rvalid`` at the fourth rising edge of ``axi_clk_out`` after the
handshake that starts it: the later of the address and data handshakes of a
write, or the address handshake of a read. A transfer sees ``STATUS`` and the
counters as they stood in one cycle, from the cycle that ends with that
handshake up to the edge that raises its response.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Response
   * - Address not in the map or not 4-byte aligned, or a ``PARSE_TCAM`` entry at or beyond ``TCAM_ENTRIES``
     - SLVERR, nothing changes.
   * - Write of a read-only register, or with ``s_axi_wstrb`` other than ``4'b1111``
     - SLVERR, nothing changes.
   * - Write of ``PARSE_START``, ``PARSE_TCAM``, ``FIELD_MAP`` or ``MASK_TABLE`` while not idle
     - SLVERR, nothing changes.
   * - Read of ``MASK_TABLE`` while not idle
     - SLVERR, data zero. No vector changes.
   * - Read of ``PARSE_START``, ``PARSE_TCAM`` or ``FIELD_MAP``
     - OKAY at any time, from the tile that ``READ_TILE`` selects.
   * - Read of a counter while it counts
     - OKAY. The value lies between the count before the read address was
       accepted and the count when the data is returned; the order against an
       increment in between is free.

Resets
------

``rst_n`` resets the core domain: the pipeline, every tile, the counters,
``CTRL``, ``READ_TILE``, ``PARSE_START``, the TCAM valid bits, the field map
enables and the mask staging register. The mask table SRAM and the
configuration bits that no reset clears keep their contents. The pin may fall
at any time. The core runs on at the first two rising edges of ``clk`` after
it falls and takes the reset at the third, so that the reset reaches every
flop at the same clock edge. The reset ends three edges after the pin rises,
and the core runs again from the next edge. A pulse that falls and rises
between two edges resets the core at one edge, the third after it.

While the core is in reset, ``axi_clk_out`` is low and the AXI port makes no
progress, and headers are dropped without being counted. A transfer that the
AXI port had accepted but not completed when a core reset came acts either
before the reset or after it, on the state that the reset left, and its
response completes once the AXI clock runs again. A transfer whose response
was raised before the core took the reset acted before it. Any other acts
after the reset: a write takes effect then, also where it took effect before
as well, and a read returns the value after the reset.

``s_axi_aresetn`` resets only the AXI port: it drops any transfer in
progress, and the ready and valid outputs go low at once. A write that the
reset drops takes effect whole or not at all, on the register that it
addressed, and gives no response. The pin asserts asynchronously, and the
port leaves reset on the second rising edge of the AXI clock after the pin
rises, so that a reset applied while the core reset stops the clock is still
seen. Packet processing goes on with the program it has.

The AXI port accepts a transfer in the first cycle after either reset ends.
After a core reset ``CTRL.enable`` is clear, so a header that starts in the
first cycle after it is dropped and counted. After an AXI reset alone the
input stage goes on accepting headers in every cycle.

Test mode
---------

With ``test_mode`` high every flop runs on a test clock. Tiles ``k`` and
``k+4`` and their chains run on ``shift_clk[k mod 4]``, and the top's flops on
``shift_clk0``. While ``scan_en`` is high the four phases are ``test_clk``
delayed by 0, 1.25, 2.5 and 3.75 ns at the slow corner. While it is low,
every phase is the undelayed ``test_clk``. Change ``scan_en`` only after two
periods of ``test_clk`` without a pulse, and restart ``test_clk`` no sooner
than two periods after the change.

Tile ports
----------

Every data port is on the long edge that faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Port
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Tile clock (the column's clock mux) and synchronous core reset.
   * - ``hdr_valid``, ``hdr_start``, ``hdr_end``, ``hdr_profile[5:0]``, ``hdr_data[127:0]``
     - in
     - One accepted stream from the top's input register.
   * - ``hdr_abort``
     - in
     - The open header was dropped by the input stage. High for one cycle in
       tile cycle 1 to 7 of that header, always with ``hdr_valid`` low, since
       a start inside an open header is dropped too. The header makes no mask
       request and no vector.
   * - ``mask_req_valid``, ``mask_req_profile[5:0]``
     - out
     - Mask request in tile cycle 8. The profile is zero while valid is low.
   * - ``mask_rsp_data[255:0]``
     - in
     - The profile's mask row from the top's spine register, captured at the
       end of tile cycle 11.
   * - ``vec_valid``, ``vec_data[767:0]``, ``vec_hash[127:0]``, ``vec_meta[31:0]``
     - out
     - The vector in tile cycle 18, all zero while ``vec_valid`` is low.
   * - ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - Configuration write: ``0x00`` to ``0x7F`` TCAM (entry ``addr[6:2]``,
       word ``addr[1:0]``), ``0x80`` to ``0x97`` field map, ``0x98``
       ``PARSE_START``.
   * - ``cfg_rdata[31:0]``
     - out
     - The word at ``cfg_addr``, registered one cycle later. Entries at or
       beyond ``TCAM_ENTRIES`` read zero.
   * - ``test_mode``, ``scan_en``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, in, in, out
     - Test mode forces every clock gate open. Scan ports as at the top.
