function-6: tests for the top's mutants 26 and 10
==================================================

Two tests were added to the main testbench for the survivors 26 and 10 of
the top's draw (``function-5``). The function checks then ran on both levels
from the working tree at commit ``41bcdad`` with the change applied
(``signoff run ... --only bench,gatesim,coverage,mutants``, folders
``build/mut-top`` and ``build/mut-tile``; the top's run also took
``design``). Mutant 26 is now caught. Mutant 10 cannot be shown by any legal
input, for the reasons below.

Mutant 26: shift phases at rest
-------------------------------

The mutant inverts one stage of the third delay section, so that while
``scan_en`` is high ``shift_clk3`` is the complement of ``test_clk`` and
rests high while ``test_clk`` rests low. In the RTL the tiles have no scan
chains, so the shift itself shows nothing at the ports. A change of
``scan_en`` does, though. The phase then steps from the bypass (low) to the
delayed clock (high), and tiles 3 and 7 take one clock edge that the top's
flops do not.

The freeze of the ``shift`` run (13 cycles of ``clk`` in test mode with
``test_clk`` quiet, with headers in flight on every stream) now raises
``scan_en`` after one cycle and drops it three cycles before the end. The
protocol check on ``scan_en`` holds, since ``test_clk`` has not pulsed
before. Every phase must rest low, so the vectors after the freeze must be
those of the reference model. With the mutant (by hand in a scratch copy of
the RTL, and in the command's own run ``mutants/runs/26.log``) the run fails
at the first vector after the freeze:

.. code-block:: text

   [2379000] 13 cycles of clk in test mode, scan_en high for 9 of them, with every output held
   ERROR [2387000] cycle 2387, trace line 224: vector 0: vec_valid 1 (expected 0), vec_meta 060000ff (expected 00000000), ...

A probe of the tiles' clock pins was tried first and dropped, because the
design check refuses a bench that reaches inside the design:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 122 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/prs_tb.sv:134 dut.u_tile_3

The port test also holds on the netlists, where ``scan_en`` without a clock
edge shifts nothing. The synthesized and final netlists of both levels pass
it from every start. The delay and order of the phases are not simulated,
since gate-level runs have no delays, so they stay with the shift timing and
the scan benches (``scan-3``, ``scan-4``).

Mutant 10: a TCAM word used as early as the interface allows
------------------------------------------------------------

The mutant inverts the clock of the clock gate of tile 4, entry 15, word 0,
so that the word takes its new value at the falling edge before the rising
edge that should load it. The ``stacks`` run now ends with entry 15
rewritten while idle. Words 1 to 3 are written first and the key word last,
CTRL.enable is written at once behind it, and each stream then sends, in its
first slot once the enable is done, a header with ethertype ``0x88B5`` that
only the new key matches in the first parse step. The reference model gives
the vectors, and the generator checks that the old key word would miss that
step.

A scratch copy of the bench that probes tile 4 saw its key word change in
cycle 2682, CTRL.enable set in cycle 2690 (the next transfer, back to back
at the port's fastest) and the header's first parse step in cycle 2706. With the mutant the run
passes, by hand and in the command's run. With a scratch copy of the RTL in
which that word lands 30 cycles late, the run fails on tile 4's header:

.. code-block:: text

   ERROR [2724000] cycle 2724, trace line 399: vector 124: vec_valid 1 (expected 1), vec_meta 10000400 (expected 100004ff), container 0 00000000 (expected 0a11300a), ...

No legal input shows the mutant, because the new value differs from the
correct one only in the half cycle before the loading edge:

- A TCAM write is refused unless the pipe is idle (CTRL.enable clear and no
  header accepted in the last 24 cycles). A header can only follow a further
  write of CTRL.enable, which the register file takes after the TCAM write's
  sequence has ended (8 cycles after the word in the bench, with the
  transfers back to back). The header's first parse step comes two cycles
  after the enable at the earliest.
- The tile's read-back register takes the word at the loading edge, so it
  holds the new value one cycle early, but no read takes it. The port serves
  one transfer at a time, the write's response carries no data, and the next
  read of the word samples it cycles later, when both values agree.
- In test mode the gate is held open, and the mutant only moves the load of
  a steady ``cfg_wdata`` to the other edge of ``test_clk``.

Results
-------

.. code-block:: text

   prs_top                                        prs_tile
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed       PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed         PASS  coverage     3 of 3 items passed
   PASS  gatesim      22 of 22 items passed       PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed         PASS  mutants      2 of 2 items passed

The top's draw is unchanged from ``function-5``, and only mutant 26 changed
its verdict (``build/mut-top/mutants/mutants.csv``):

.. code-block:: text

   10,all,survived,,rtl/lib/prs_clock_gate.sv:10: u_tile_0.u_config.g_entry[0].g_word[0].u_gate.clock_in inverted at pin CLK of u_tile_4.u_config.g_entry[15].g_word[0].u_gate.u_cell
   26,all,caught,test=shift,rtl/lib/prs_delay_section.sv:26: u_phase_generator.u_section_3.inverted[2] inverted at pin A of u_phase_generator.u_section_3.g_stage[2].g_long.u_delay
   98,control,survived,,"rtl/top/prs_stream_counters.sv:27: 'drop_increment[stream] != 2'd0' stuck at 1 as the condition of 'drop_count[stream] <= drop_count[stream] + 32'(drop_increment[stream]);', in the logic of u_stream_counters.drop_count"

.. list-table::
   :header-rows: 1

   * - Figure
     - ``function-5``
     - ``function-6``
   * - Top mutants, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Tile mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Bench cycles (``workload``)
     - 5,852
     - 5,852
   * - Throughput, latency (``workload``)
     - 100%, 20 cycles, spread 0
     - 100%, 20 cycles, spread 0
   * - Cycles of the ``stacks`` run
     - 2,877
     - 3,005
   * - All eleven runs, wall time (``build/mut-top``)
     - not recorded
     - 9.5 s

Mutant 98 stays as ``function-5`` explains it. The design check ran on the
top only.
