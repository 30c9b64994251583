Crossings-1: the core reset, the AXI request and the AXI response
==================================================================

Three faults in how the resets and the divided AXI clock meet other logic
were mended in the RTL (commits ``3325c5b`` and ``4d2dc1a``) and tested
(``c9914d8``, ``13a46a3``). None of them shows in a zero-delay simulation of
the ports as the bench stood at ``369d8fb``, and none was caught by timing or
by the sign-off command's crossing check.

Causes and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Fault at ``369d8fb``
     - Effect
     - Mend
   * - The core reset synchronizer cleared both stages from ``rst_n``, so
       the core reset fell at any time in the cycle. The divider, the
       register file's program write and mask table access flops, and every
       tile's program write flop take it at their D pins.
     - A fall in a flop's setup window could give ``axi_clk`` a runt edge, or
       write a mask row or program word at a partly cleared address, which
       no reset repairs.
     - The pin clears only the first stage. A plain second stage takes the
       assertion at the next clock edge, so the core takes the reset one
       edge later than before; release is unchanged.
   * - The register file's request flop sampled ``request_pending &
       reset_n`` of the AXI side, which the AXI reset drops at any time, and
       fed ``start`` through logic of different depths.
     - A partial program write with the previous transfer's address.
     - A synchronizing flop on ``clk`` ahead of the request flop.
   * - The AXI flops, clocked from the divider's flop, took the register
       file's combinational done flag in the same time step as the core
       flops changed it.
     - RTL simulation answered every transfer one AXI cycle earlier than the
       netlist and the silicon.
     - The done flag is a flop loaded only at core edges at which
       ``axi_clk`` falls, with the divider's level as its enable.

The first two mends added a core cycle between the port's handshake and the
register file's start. The bench's new ``pulses`` run then found that an AXI
reset pulse shorter than a core cycle, falling just after the register file
had taken a request, let the dropped access run on. Its done flag answered
the port's next transfer one AXI cycle after that transfer's handshake, with
the dropped access's data (commit ``3325c5b``):

.. code-block:: text

   ERROR [9442000] cycle 9442, trace line 841: s_axi_rvalid rose 1 AXI cycles after the handshake that started its transfer, expected at least 4
   ERROR [9443000] cycle 9443, trace line 841: read 100c: data 50525301, expected 8600002f

Commit ``4d2dc1a`` ends an access as soon as its synchronized request
drops. In normal operation the request stands until the port has seen the
done flag.

Tests
-----

- Every bench run times each AXI response from the handshake that starts
  its transfer: exactly four rising edges of ``axi_clk_out`` when the port
  was idle, and no fewer otherwise. The sign-off command's gate-level runs
  repeat every bench run on both netlists, so RTL and netlist are held to
  the same cycle. On the RTL of ``369d8fb`` all twelve runs fail it:

  .. code-block:: text

     ERROR [21000] cycle 21, trace line 14: s_axi_rvalid rose 3 AXI cycles after the handshake that started its transfer, expected 4

- The ``pulses`` run puts 100 core and 100 AXI reset pulses of 0.3, 1.7 and
  4.4 cycles at offsets of 10 to 990 thousandths of the ``clk`` period, 0 to
  9 cycles after a transfer's handshake. A write that an AXI reset drops
  must leave its register all old or all new (the two values differ in every
  bit; the eight words of a mask row must agree). After a core reset, the
  read-back must show the transfer acting before the reset when its
  response was raised before it, and after it otherwise. Every run also
  checks that each high phase of ``axi_clk_out`` lasts one ``clk`` period
  and each low phase at least one. The model and the case generator take the
  core reset at the second edge after the pin falls.
- ``make crossings-sim`` watches the core reset at the divider, the register
  file and the eight tiles, and the D of the register file's request flop,
  while ``rst_n`` and ``s_axi_aresetn`` fall at 100 offsets over the cycle
  during transfers, and fails on any change away from a ``clk`` edge. On the
  repaired RTL it passes in about 2 s:

  .. code-block:: text

     crossings: dut.u_register_file.request_synchronized changed 601 times, 0 away from a clk edge
     crossings: PASS, 100 falls of rst_n and 100 of s_axi_aresetn, every watched change at a clk edge

  On the RTL of ``369d8fb`` it fails on all ten reset points and on the
  request, 99 times each (a fall exactly at an edge counts as at the edge):

  .. code-block:: text

     crossings: dut.u_clock_divider.reset_n changed at 38510 ps, 10 ps after the clk edge at 38500 ps
     crossings: dut.u_register_file.request changed at 2293510 ps, 10 ps after the clk edge at 2293500 ps
     crossings: FAIL, 1089 changes away from a clk edge, 0 signals never changed

  The check tests run it on the repaired RTL and on two copies, one with the
  core synchronizer asserting at once and one with the request flop taking
  the request straight. Each copy fails on its own signals.

Results on the repaired RTL (``4d2dc1a`` with the tests): the bench passes 16
of 16 items (``signoff run signoff/prs_top.toml --only lock,design,bench``,
about 13 s of simulation for the twelve runs), and 29 check tests pass.

Left unchecked
--------------

- Zero-delay simulation cannot show metastability. The tests check the
  structure that keeps it out of the flops with lasting effects, and the
  outcomes at the ports; the resolution time left to the synchronizing
  flops was not computed.
- ``make crossings-sim`` watches named points only. The other flops on the
  core reset share its net, and the AXI side's own flops, which the AXI reset
  reaches at their D pins, are all reset by it.
- The AXI port takes address and data with its internal ready flops, which
  are high during an AXI reset, so a master that holds a valid through the
  reset would load them. The protocol forbids that, and no test covers it.
