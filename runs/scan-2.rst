scan-2: chain maps and shift simulation after the top's scan changes
====================================================================

At commit 6eef9e8 and then 3443873 (the bench fix below), on the placed
databases of ``route-top-2`` and of the signed-off tile, ``make scan-tile
scan-top`` traced both chain maps and ran the shift simulation through every
chain in the four-state simulator, with the kit's cell models and the column
clocks delayed 1.25, 2.5 and 3.75 ns while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Lockup latches
     - Shift, alternating and random
     - Capture repeated twice
   * - tile
     - 18
     - 362 to 363
     - none (one clock)
     - 7,841 bits, 0 errors
     - pass
   * - top
     - 153
     - 364 to 381 (4.7% apart)
     - 324
     - 4,905 and 65,646 bits, 0 errors
     - pass (80,370 bits, 0 errors)

The tile's map came out unchanged from the committed one after the tile was
placed again from its own inputs. The top's nine own chains hold 380 to 381
flops, and the tile chains with their head, transit and tail flops 364 to
367, which closes the chain balance that ``scan-1`` left open (17.9%).

The repeated capture of ``scan-1`` was traced bit by bit through the chain
order. Its 18 differing bits on chains 146 and 147 were mask spine response
flops, which capture the SRAM's read data; no chain sets the SRAM's contents
or the read data it holds between reads. The bench now sets both alike
before each capture (``make_bench.py --memory``). The first run after that
left two bits, the last flops of chains 149 and 151: those chains have the
longest length, and the first edge of each load shifted in the last
``scan_in`` bit of whatever ran before it. The bench now sets the first bit
of the load ahead of that edge, and the two captures agree.

Seen to fail on a bad input: the earlier bench, before each fix, as above.
The negative cases of ``scan-1`` (a wrong chain length, a cut link, a lockup
latch held open) were not run again.
