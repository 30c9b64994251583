# Flat timing, shift mode only

# The shift constraints cut the paths from phase 0 into the data pins of the
# tiles on later phases, with those tile pins as endpoints: inside the tiles
# the paths end on scan flop D pins and clock gate enables, which shifting
# ignores. In the flat netlist the tile pins are hierarchical and end no
# path, so the same paths are cut through them here.
set flat_tile_data_pins {}
foreach tile {1 2 3 5 6 7} {
  foreach pin {hdr_* mask_rsp_data* cfg_write cfg_addr* cfg_wdata* rst_n} {
    lappend flat_tile_data_pins u_tile_$tile/$pin
  }
}
set_false_path -from [get_clocks shift_clk0] -through [get_pins $flat_tile_data_pins]
