flat-7: flat timing in OpenSTA against the top's own reference: met
===================================================================

``make flat-timing`` on layout h, rebuilt from the committed files (the
layout of ``signoff-top-6``), with the tile's views of ``signoff-tile-5``.
Two runs:

- ``flat-6``, commit 643f9d0, still in the place-and-route tool's timer: the
  port budgets now count from the mean clock arrival at the top's own
  registers, as in the top's sign-off, where the tiles are macros and stay
  out of that mean. The script loads the sign-off command's SDC helper once,
  narrows its list of clock sinks to the registers outside the tiles, and
  reads each constraint file from a copy without the line that would load
  the helper again. The functional mode then met at SS and FF (the
  ``vec_data`` and header misses of ``flat-5`` were gone), but the test
  modes still read hold misses on ports: ``s_axi_wready`` -24.5 ps at FF in
  shift and capture, the header inputs -5.1 ps at SS in capture.
- A check of that miss outside the flat session, on the top alone with the
  tile's timing view, gave the same -24.5 ps in the place-and-route tool's
  timer and +20.1 ps in OpenSTA, the sign-off command's timer, on the same
  netlist, SPEF, libraries and constraints. Both put the mean arrival of
  ``shift_clk0`` at 383 ps; the place-and-route tool's timer timed the core
  clock tree's large buffers behind the reference register up to 8 ps a
  stage longer (``tools/README.rst`` shows the lines). The sign-off run
  ``signoff-top-6`` read +20.0 ps on that item (``output_hold/shift/FF``).
- ``flat-7``, the script of commit a7025ef (8e00a40 changed only a comment)
  in OpenSTA, six sessions side by side at two threads each, each 15 to 50
  minutes. OpenSTA's search from every register's clock pin did not end in
  25 minutes on the top alone, so the section of paths between registers now
  cuts the paths from the inputs and to the outputs and takes the worst of
  what stays, failing if a port still ends it.

Slacks in ps of ``flat-7``:

.. code-block:: text

            run  setup WNS  setup TNS  hold WNS  hold TNS  reg setup  reg hold  into tiles  out of tiles  hold into  hold out of  SPEF nets  unannotated  partial
      func_slow        0.0        0.0       0.0       0.0        0.0      27.6        89.5           0.0      163.4        132.3     330314            0        0
      func_fast        0.0        0.0       0.0       0.0       75.9       8.2       231.6         241.2       75.0         45.4     330314            0        0
     shift_slow        0.0        0.0       0.0       0.0        0.0      37.1      2938.1           0.0      262.1        207.6     330314            0        0
     shift_fast        0.0        0.0       0.0       0.0      432.9      11.0      2739.7         432.9      133.5         61.8     330314            0        0
   capture_slow        0.0        0.0       0.0       0.0     1992.1      37.1      1572.0        1992.1      209.5         49.8     330314            0        0
   capture_fast        0.0        0.0       0.0       0.0     2211.1      11.0      2211.1        2290.6       97.6         17.5     330314            0        0
   

Every mode and corner is met. The worst hold of each session (the
``hold WNS`` column shows 0.0 for a met check) is +21.9, +5.0, +33.4, +11.0,
+26.3 and +8.1 ps in the order of the table; the worst, +5.0 ps at FF in the
functional mode, is the header input ``hdr_data[10]`` into the input stage
(the sign-off run read +3.1 ps on ``hdr_data[832]`` there). Between registers, setup is at worst 0.0 ps (the return lockup
latches borrowing) and hold +8.2 ps, inside a tile (``u_tile_7``
``mask_req_profile[2]`` to ``settings[7]``). Every loaded net was annotated
(330,314 SPEF nets). The references of the port budgets, the mean arrival
at the top's own registers:

.. code-block:: text

   func_slow     clk          525.6 ps
   func_fast     clk          314.6 ps
   shift_slow    shift_clk0   664.1 ps
   shift_fast    shift_clk0   383.4 ps
   capture_slow  shift_clk0   674.3 ps
   capture_fast  shift_clk0   388.4 ps

Checks seen to fail on bad input: the sink narrowing stops the session with
``the SDC helper has neither ::clock_arrival::sinks nor
::clock_arrival::latencies`` when neither is defined, and the section of
paths between registers fails with ``the worst hold path between registers
has the port hdr_data[832] at one end`` when a port ends the worst path
(both tried in tclsh with stand-in procedures). The ``flat_timing`` row
left ``signoff/pending``.

``make clock-report CLOCK_LEVEL=top`` on the same layout passed all nine
sessions.
