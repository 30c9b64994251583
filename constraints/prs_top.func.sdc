# prs_top functional constraints

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# AXI clock
# Create the divided clock on the divider's output buffer rather than on its
# flop, because the tree builder fails on a clock that starts at a register.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_divider.u_cell/Y]

# Forwarded AXI clock
# Create the copy of axi_clk on its output port, so that the AXI budgets
# count from the clock at the pin.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_divider.u_cell/Y] \
  -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mask table SRAM
# Derate the SRAM by 10%, because its Liberty holds a typical corner only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Test controls
# Hold test_mode at 0, so that the clock muxes pass clk and the divided
# clock, and the resets come from their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0, because the chains shift only in test mode.
set_case_analysis 0 [get_ports scan_en]

# Output loads
set_load 10 [all_outputs]

# Clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Header streams
set_input_delay {*}$core -max 450 [get_ports hdr_*]
set_input_delay {*}$core -min 0 [get_ports hdr_*]

# Container vector and hashes
set_output_delay {*}$core -max 500 [get_ports vec_*]
set_output_delay {*}$core -min 0 [get_ports vec_*]

# AXI4-Lite against the forwarded clock
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
  s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set_input_delay -clock axi_clk_out -max 1000 $axi_inputs
set_input_delay -clock axi_clk_out -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_output_delay -clock axi_clk_out -max 1000 $axi_outputs
set_output_delay -clock axi_clk_out -min 0 $axi_outputs

# Core reset
# Bound rst_n to one core period and drop its hold check, because the pin is
# asynchronous. It reaches only the clear pin of the first of its
# synchronizer's three stages, whose output two plain flops take in turn.
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AXI reset
# Bound s_axi_aresetn to one AXI period and drop its hold check, because the
# pin is asynchronous. It clears its synchronizer's stages at once, and their
# output drops the AXI handshake outputs and the request to the register
# file, which takes the request through a synchronizing flop on clk.
set_max_delay -ignore_clock_latency 2000 -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

# Test ports at 20% of the core period
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 200 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max 200 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
