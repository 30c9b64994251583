correlation-1: clock stages in the place-and-route tool's timer and in OpenSTA
================================================================================

The routed top of layout h was timed at FF in both timers on the same inputs.
These were the top netlist, its SPEF, the FF standard cell libraries, the
tile's FF timing view, the SRAM's Liberty view and the port drivers with the
shift constraints. The tile stayed a Liberty cell and one corner was loaded
(two in session d), so a session took 8 to 13 s in the place-and-route tool's
timer and 2 to 5 minutes in OpenSTA, both at two threads. The inputs are a
snapshot of layout h, the routed top on which ``flat-6`` saw the figures.

.. list-table:: Sessions
   :header-rows: 1
   :widths: 8 72

   * - Session
     - What it read and reported
   * - a
     - shift constraints as committed, the SDC helper choosing the reference
       register, the port hold of ``s_axi_wready`` and ``report_dcalc`` of the
       stages
   * - b
     - as a, with the reference pin fixed at
       ``u_mask_spine/response_data[3]$_DFF_P_/CLK`` (the register that
       OpenSTA's helper chose in a) in both timers, ``report_arrival`` and
       ``report_slews`` along the tree, ``report_dcalc`` and ``report_net``
   * - c
     - as a, the worst port holds and setups at FF
   * - d
     - as c, with the slow and the fast corner loaded in one session, the
       same SPEF read for each
   * - e
     - as c, with the functional constraints

Stage delays
------------

Both timers give the same stage delays when the same side of the tree is
compared. The figures of the tools README (section "Flat timing in OpenSTA")
set the late side of one timer against the early side of the other. The stage
``clkbuf_5_0_0__11462_`` (BUFx24, input net ``clknet_4_0_0__11462_``, output
net ``clknet_5_0_0__11462_``, rising edge, session b):

.. list-table:: The BUFx24 stage at FF, session b (ps and fF)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Quantity
     - P&R early
     - OpenSTA early
     - P&R late
     - OpenSTA late
   * - slew at the driver's output (``clkbuf_4_0_0__11462_/Y``)
     - 41.116
     - 41.064
     - 43.537
     - 43.487
   * - wire delay into A, derated
     - 23.129
     - 23.140
     - 26.909
     - 26.921
   * - slew at A
     - 83.603
     - 83.569
     - 88.064
     - 88.031
   * - output net pin and wire capacitance
     - 5.912 + 50.326
     - 5.912 + 50.326
     - 7.633 + 50.326
     - 7.633 + 50.326
   * - pi model C2, Rpi (kohm), C1
     - 6.427, 0.904, 49.855
     - 6.427, 0.904, 49.855
     - 6.638, 0.914, 51.321
     - 6.638, 0.914, 51.321
   * - effective capacitance
     - 14.082
     - 14.047
     - 14.354
     - 14.320
   * - table delay A to Y
     - 34.687
     - 34.677
     - 35.218
     - 35.208
   * - derate
     - 0.95
     - 0.95
     - 1.05
     - 1.05
   * - cell delay, derated
     - 32.952
     - 32.942
     - 36.979
     - 36.968
   * - slew at Y
     - 16.264
     - 16.119
     - 16.479
     - 16.352
   * - slew at the next load (``clkbuf_6_2_0__11462_/A``)
     - 95.593
     - 95.578
     - 98.396
     - 98.382
   * - stage, wire and cell
     - 56.08
     - 56.08
     - 63.89
     - 63.89

The input net has 19.207 fF of wire and 2.007 to 2.607 fF of pin in both
timers. The early and late loads differ because the Liberty pins carry
capacitance ranges. Both timers reduce the SPEF network to the same pi model
and use the delay calculator ``dmp_ceff_elmore`` (OpenSTA's default, and the
only one that the place-and-route tool's timer has). An OpenSTA session with
``set_delay_calculator dmp_ceff_elmore`` given explicitly reproduced session
b to the last digit. The parasitic annotation matched (20 drivers without
parasitics, none partly annotated, in each timer), and no estimated wire
values entered either session.

Below ``clkbuf_0__11462_`` every stage of the path agrees within 0.02 ps on
both sides. The small offset that reaches the reference register (early
+0.41 ps, late -0.49 ps in OpenSTA) comes in at the two AO22 clock gates,
``u_phase_generator.u_phase_0.u_gate`` and ``u_core_clock_mux.u_gate``, and
the buffer behind each. OpenSTA spreads the slew at a gate's output over all
of its arcs (5.83 to 9.21 ps at the phase gate, against 5.36 to 6.83 ps in
the place-and-route tool's timer). OpenSTA therefore reads the phase gate's
late delay 1.66 ps shorter and the late delays of the buffers behind the
gates up to 0.82 ps longer.

The port hold check
-------------------

The miss of ``s_axi_wready`` comes from the side on which each timer reads
the reference pin of an output delay. Session b, against the same reference
register:

.. list-table:: Hold of ``s_axi_wready`` at FF in the shift mode, session b (ps)
   :header-rows: 1
   :widths: 40 20 20

   * - Term
     - P&R
     - OpenSTA
   * - data arrival
     - 383.395
     - 383.869
   * - reference pin, early and late arrival
     - 353.370 and 413.471
     - 353.781 and 412.986
   * - reference pin arrival used
     - 413.471
     - 367.682
   * - uncertainty
     - +10.000
     - +10.000
   * - clock reconvergence pessimism
     - -15.234
     - -13.900
   * - required
     - 408.237
     - 363.781
   * - slack
     - -24.842
     - +20.087

The place-and-route tool's timer times the reference pin like the clock pin
of a capturing register, late for hold and early for setup, and takes the
usual credit for the common path up to ``u_phase_generator.u_phase_0.u_cell/Y``
(89.137 - 73.903 ps). OpenSTA reads the reference pin on the data path's own
side. For hold that is the early tree behind the generated clock's source,
added to the late source latency of ``shift_clk0`` (88.271 ps), from which it
then takes the late minus early source latency (13.900 ps) as reconvergence
pessimism. Its required time is therefore the early arrival at the reference
pin plus the uncertainty. The place-and-route tool's own early arrival gives
353.370 + 10 = 363.370 ps and a slack of +20.0 ps, which is OpenSTA's figure.
In the place-and-route tool's figures the gap is the late minus early spread
at the reference pin (60.1 ps) less the credit (15.2 ps), 44.9 ps. About
30 ps of it comes from the 0.95 and 1.05 derates on the tree below the common
point and the rest from the capacitance ranges. Setup mirrors it, since
OpenSTA times an output's setup against the late tree (session a, output
setup of ``s_axi_wready`` 2536.6 ps in the place-and-route tool's timer and
2582.6 ps in OpenSTA).

Inputs timed against a reference pin behave alike in both timers except for
the reconvergence credit on a generated clock. At ``scan_in[9]`` into
``u_tile_scan_0.g_chain[9].u_head`` (shift, FF, session c) OpenSTA credits
13.9 ps over the source latency of ``shift_clk0`` and reads +19.6 ps, the
place-and-route tool's timer credits nothing and reads +4.5 ps. On the
functional clock, which starts at a port, neither credits, and the worst
input holds agree within 0.7 ps (``hdr_data[10]``, +5.7 and +5.0 ps, session
e).

.. list-table:: Port holds at FF (ps)
   :header-rows: 1
   :widths: 16 42 21 21

   * - Session
     - Check
     - P&R
     - OpenSTA
   * - c
     - worst output hold, shift (``s_axi_wready``)
     - -24.5
     - +20.1
   * - c
     - outputs short of hold, shift
     - 4 (``s_axi_wready``, ``arready``, ``awready``, ``bvalid``)
     - 0
   * - c
     - worst ``scan_out`` hold, shift
     - +42.9
     - +68.7
   * - c
     - ``rst_n`` hold into ``u_tile_4``, shift
     - +349.8
     - +365.1
   * - d
     - worst output hold, shift, two corners loaded
     - -24.8
     - +19.9
   * - e
     - worst output hold of ``clk``, functional
     - +42.4
     - +69.5
   * - e
     - worst output hold of ``axi_clk_out``, functional
     - +66.6
     - +66.3
   * - e
     - input hold of ``clk``, functional, at the three worst ends of the
       place-and-route tool's timer
     - +5.6
     - +5.0

Loading the slow corner beside the fast one (session d) left every fast
arrival of the place-and-route tool's timer unchanged to the last digit, so
that timer mixes no slews across corners. OpenSTA did mix them there. Its
fast scene took the slow corner's late source latency for ``shift_clk0``
(178.1 ps at ``u_phase_generator.u_phase_0.u_cell/Y``, against 88.3 ps with
one corner) while the early side stayed at 74.4 ps. Its checks seen still
read within 0.2 ps of session c, because the reconvergence credit
(-103.7 ps on ``s_axi_wready``) takes the excess off again. The sign-off
command and the flat-timing script load one corner a session, so neither
meets this. A session of the place-and-route tool's timer that read the
routed database in place of the netlist, as the clock report does, gave the
figures of session c to the last digit.

Cause and result
----------------

No setting of the place-and-route tool's timer was found that moves its
stage delays, since they already agree with OpenSTA's within 0.02 ps on the
same side, apart from the clock gates above. The difference lies in the
analysis of port delays given with ``-reference_pin``. The reference pin's
tree counts on the capture side in the place-and-route tool's timer and on
the data side in OpenSTA. OpenSTA also credits reconvergence over a generated
clock's source latency on input paths, which the place-and-route tool's
timer does not. The timer variables ``sta_crpr_mode same_transition`` and
``sta_cond_default_arcs_enabled 0`` and the tool's own settings for gates
with joined inputs, which were tried on session b, changed neither. The
delay calculator can't be changed in that timer.

The sign-off command times in OpenSTA, so a port budget given against the
mean arrival reads more lenient there than in the flow's own timing, by
26 to 45 ps at output holds and by about 15 ps at input holds on the test
clocks. The flow's repair times the functional constraints, where the
outputs meet hold by 42 ps or more (session e) and the worst inputs read
alike in both timers, so the difference decides no functional repair on
layout h. The test-clock budgets of the flow's constraints (``scan_en``,
``rst_n``, ``s_axi_aresetn`` and ``scan_out``, against ``shift_clk0``) take
the same form and carry the same difference into the repair. In the shift
mode ``scan_out`` meets hold by 42.9 ps and ``rst_n`` by 349.8 ps
(session c). The four outputs that the place-and-route tool's timer reads as
misses in session c (and in ``flat-6``) are budgeted in the test modes only.
Which reading is nearer the silicon was not studied.

Not checked: OpenSTA's worst hold from all inputs at once (its search from
every input did not end in 12 minutes with one corner, nor in 21 with two,
and was stopped), how many of the flow's hold buffers on ``rst_n`` and
``s_axi_aresetn`` the missing credit cost, ``scan_en`` in the capture mode,
the slow corner's stages, and the flat sessions with the tiles expanded.
