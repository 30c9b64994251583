flat-3: flat timing of route-top-2 layout b
===========================================

``make flat-timing`` at commit 4468687 on layout b of ``route-top-2``, with
the shift mode's cut at the later-phase tiles made through the hierarchical
pins (``scripts/flat_shift.sdc``). Every loaded net was annotated (331,747
SPEF nets, none unannotated or partial). Slacks in ps:

.. code-block:: text

            run  setup WNS  setup TNS  hold WNS  hold TNS
      func_slow       -0.0        0.0       0.0       0.0
      func_fast        0.0        0.0       0.0       0.0
     shift_slow       -0.0        0.0       0.0       0.0
     shift_fast        0.0        0.0      -2.2      -8.2
   capture_slow        0.0        0.0     -29.0     -59.4
   capture_fast        0.0        0.0     -10.1     -28.0

The setup figures of -0.0 are lockup latches that borrow their whole
window. Every miss of ``flat-2`` is gone: the scan outputs in the functional
mode, the phase-0 paths into later-phase tiles, and ``scan_en`` in capture.
The phase generator's sections are whole again: the phase-3 tiles' clock
arrives about 3.75 ns after phase 0 at SS.

Two misses are left, both on the top's own paths:

- capture, -29.0 ps (SS) and -10.1 ps (FF): ``s_axi_aresetn`` through the
  AXI reset synchronizer's bypass to ``u_axi_slave.wready``. The functional
  constraints drop the reset pins' hold checks, so the flow never repaired
  the bypass paths, which the test modes time with a hold budget of 0 ps.
- shift, -2.2 ps (FF): the tail flop of chain 125 to ``scan_out[125]``,
  whose output the flow timed against the core clock only.

Both went into ``flow.sdc`` for the next layout (commit 86f79dc).
