# prs_top flow constraints

# Free the test controls that the functional constraints hold at 0, so that
# repair builds their buffer trees. The sign-off modes hold them by case
# analysis.
unset_case_analysis [get_ports {test_mode scan_en}]

# Drop the paths from test_mode, which holds still in every mode. With it
# free they run through the reset bypasses and the flops' clear arcs.
set_false_path -from [get_ports test_mode]

# Leave scan_en out of the functional timing, where sign-off holds it at 0,
# and time it against the test clock instead (below), as the capture
# constraints do: 20% of the 5 ns period, with a hold budget of 0 ps from the
# mean arrival of shift_clk0. Left out of repair, scan_en reached the
# collector's scan enables 56 ps short of hold in capture at SS (flat-2).
#
# The scan inputs and outputs stay timed against the core clock, because the
# functional constraints give them the test ports' budget of 20% of the
# period, like the sign-off's functional mode: left out of repair, the scan
# inputs missed hold by up to 113 ps (route-top-1), and the last flop of a
# top chain at the west end reached its scan_out port under the east column
# 192 ps late (flat-2).
set_false_path -from [get_ports scan_en] -to [get_clocks {clk axi_clk}]

# Cut the arcs from the clock muxes' selects to their outputs. The selects
# hold still while a clock runs, and with the controls free their arrivals
# would enter the clock tree as late clock edges.
set clock_mux_gates [get_cells {u_*clock_mux*.u_gate u_phase_generator.u_phase_*.u_gate}]
set_disable_timing -from A2 -to Y $clock_mux_gates
set_disable_timing -from B2 -to Y $clock_mux_gates

# Test clocks, as the shift constraints create them, so that the tree
# builder builds their trees too
create_clock -name test_clk -period 5000 [get_ports test_clk]
foreach phase {0 1 2 3} {
  create_generated_clock -name shift_clk$phase -source [get_ports test_clk] -divide_by 1 \
    [get_pins u_phase_generator.u_phase_$phase.u_cell/Y]
}

# Keep the test clocks apart from the functional ones, which share the trees
# behind the clock muxes but never run with them. Paths between phases are
# left to the shift and capture constraints, which cut the functional ones.
set_clock_groups -physically_exclusive -group {clk axi_clk axi_clk_out} \
  -group {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}
set_clock_groups -asynchronous -group {test_clk shift_clk0} -group shift_clk1 -group shift_clk2 \
  -group shift_clk3

# scan_en against the test clock, as in capture
set shift_reference [at_mean_arrival shift_clk0]
set_input_delay {*}$shift_reference -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$shift_reference -min 0 -add_delay [get_ports scan_en]

# The reset pins as data against the test clock. In test mode they drive the
# flops' synchronous resets through the synchronizers' bypass, and the test
# modes time them with a hold budget of 0 ps from the mean arrival of
# shift_clk0; the functional constraints drop their hold checks, so the flow
# must take them back. Left out, s_axi_aresetn reached the AXI flops 29 ps
# short of hold in capture at SS (flat-3).
# Only the hold side is added: their setup stays bounded by the functional
# constraints' maximum delay from the pin, which a clocked arrival would
# start 1,000 ps late.
unset_path_exceptions -hold -from [get_ports {rst_n s_axi_aresetn}]
set_input_delay {*}$shift_reference -min 0 -add_delay [get_ports {rst_n s_axi_aresetn}]

# The scan outputs against the test clock too, where the shift and capture
# constraints give them a hold budget of 0 ps from the mean arrival of
# shift_clk0; a tail flop reached scan_out[125] 2 ps short in shift at FF
# (flat-3).
set_output_delay {*}$shift_reference -max 1000 -add_delay [get_ports scan_out*]
set_output_delay {*}$shift_reference -min 0 -add_delay [get_ports scan_out*]
