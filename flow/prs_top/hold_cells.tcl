# Delay cells for hold repair

# Free the platform's delay cells for hold repair. They are barred with the
# other xp cells, so hold repair padded the port paths with chains of BUFx2,
# about 20 ps each at the slow corner, and stood them by the thousand in the
# spine where the global route overflows.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  foreach cell $::env(HOLD_DELAY_CELLS) {
    unset_dont_use [get_lib_cells */$cell]
  }
  puts "hold_cells: hold repair may use $::env(HOLD_DELAY_CELLS)"
}
