# SRAM clock and timing repair behind the tree

set block [ord::get_db_block]

# Nets below a clock net that drive the clock pins of rising-edge flops,
# followed through the tree's buffers and inverters
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DFFH* $master] || [string match SDFH* $master]} {
        set is_leaf 1
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each SRAM's clock pin on the leaf net of the register tree whose driver
# is nearest, so that the SRAM is clocked with the registers around it
foreach {inst_name net_name} $::sram_clocks {
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [leaf_nets [$block findNet $net_name]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "clock_tree: no leaf net of the tree below $net_name"
  }
  $pin connect $best
  puts [format "clock_tree: %s/clk on %s, %.1f um from its driver" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Give the clock divider's flop a buffer of its own. The tree builder hangs
# it early, as the AXI tree behind it asks, but on the net of a leaf buffer
# that also drives the next level's large buffer: its clock pin slewed 82 ps
# at the typical corner against 60 (route-top-2 b, clock report).
set divider_clock_pins [get_pins -quiet {u_clock_divider.divided*/CLK}]
if {[llength $divider_clock_pins] != 1} {
  error "clock_tree: [llength $divider_clock_pins] clock pins of the divider's flop, expected 1"
}
insert_buffer -buffer_cell $::env(DIVIDER_CLOCK_BUFFER) -load_pins $divider_clock_pins \
  -buffer_name divider_clock_buffer -net_name divider_clock
set_dont_touch [get_cells divider_clock_buffer*]
puts "clock_tree: [get_full_name [get_cells divider_clock_buffer*]] drives the divider's clock pin"

source [file dirname [info script]]/../common/clock_tree.tcl

# Finish hold repair beyond the stock cap of 20% new buffers. The 5% derates
# on 600 ps and more of clock latency at the slow corner leave the header
# inputs up to 100 ps short of hold, and the collector and the SRAM inputs
# less, which one call cannot pad within the cap.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_timing_summary "clock tree after hold repair"

source [file dirname [info script]]/report_paths.tcl
