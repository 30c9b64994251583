# Cells that the constraints name, and the phase generator

# Keep the select buffers of the clock muxes and of the phase bypasses. The
# capture constraints hold the bypass selects at their outputs, and global
# placement removes every buffer that nothing protects.
set select_buffers [get_cells -quiet {u_*clock_mux*.u_select u_phase_generator.u_phase_*.u_select}]
if {![llength $select_buffers]} {
  error "keep_cells: no select buffer found"
}
set_dont_touch $select_buffers
puts "keep_cells: [llength $select_buffers] select buffers kept"

# Keep every cell of the phase generator. Its delay sections are chains of
# delay cells and inverters, which global placement removed as buffers in
# route-top-2, leaving each 1.25 ns section about 150 ps long at SS. Keep
# the divider's output buffer too, on which the constraints create axi_clk.
set phase_cells [get_cells -quiet {u_phase_generator.* u_clock_divider.u_cell}]
set delay_cells [get_cells -quiet {u_phase_generator.u_section_*.u_delay}]
if {[llength $delay_cells] != 36} {
  error "keep_cells: [llength $delay_cells] delay cells in the phase generator, expected 36"
}
set_dont_touch $phase_cells
puts "keep_cells: [llength $phase_cells] phase generator and divider cells kept, [llength $delay_cells] of them delay cells"
