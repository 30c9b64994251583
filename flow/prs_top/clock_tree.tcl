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

# Give each SRAM's clock pin a buffer of its own beside the SRAM, driven from
# the net above the leaf of the register tree whose driver is nearest, so
# that the SRAM is clocked with the registers around it. Hung on that leaf
# itself, its pin load 14 um away slowed the leaf's 31 clock pins to 60.1 ps
# at the typical corner against 60 (route-top-2 d, clock report).
foreach {inst_name net_name} $::sram_clocks {
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best_driver ""
  set best_distance 0
  foreach net [leaf_nets [$block findNet $net_name]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_driver eq "" || $distance < $best_distance} {
          set best_driver [$iterm getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best_driver eq ""} {
    error "clock_tree: no leaf net of the tree below $net_name"
  }
  set parent [[$best_driver findITerm A] getNet]
  if {$parent eq "NULL"} {
    error "clock_tree: leaf driver [$best_driver getName] has no input net"
  }
  $pin connect $parent
  set unit [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $unit - 5.0}] [expr {double($y) / $unit}]]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins $inst_name/clk] \
    -location $location -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "clock_tree: %s/clk on a buffer of its own from %s, above leaf %s %.1f um away" \
    $inst_name [$parent getName] [$best_driver getName] [expr {$best_distance / double($unit)}]]
}
set_dont_touch [get_cells sram_clock_buffer*]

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

# Take each clock buffer whose loads lie in a placement region into that
# region, at their centre. The regions keep other cells out, so the
# legalizer had set the buffers at their edges: the leaf of tiles 0 and 4
# stood 27 um east of their clock pins, outside the input framers' region,
# and slewed tile 4's pin to 62.8 ps at the typical corner (route-top-2 d).
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return ""
}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found load_x load_y
    set sum_x [expr {$sum_x + $load_x}]
    set sum_y [expr {$sum_y + $load_y}]
    incr loads
  }
  if {!$loads} {
    continue
  }
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  set region [region_at $centre_x $centre_y]
  if {$region eq ""} {
    continue
  }
  [lindex [$region getGroups] 0] addInst $inst
  set master [$inst getMaster]
  $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "clock_tree: $moved clock buffers taken into the regions of their loads"
detailed_placement
check_placement -verbose

source [file dirname [info script]]/hold_cells.tcl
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
