# Setup and hold repair on the detailed routes of prs_top

# Runs as POST_DETAIL_ROUTE_TCL. The repairs on the global routes leave the
# top's long paths across the spine short of setup, because the global
# routes' estimate is up to 50 ps worse than the extracted wires and the
# repair there takes back its own moves. This round times the extracted
# routes at each corner, repairs setup and then hold, legalizes, and routes
# again only the nets whose cells were added, resized or moved.

source [file dirname [info script]]/../common/timing_summary.tcl
source [file dirname [info script]]/hold_cells.tcl

set block [ord::get_db_block]

# extracted parasitics of the routed wires, read once for each corner
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
define_process_corner -ext_model_index 0 X
read_extracted 5_2_route_before_repair
report_timing_summary "detailed routes, extracted, before repair"

# each instance's place, master and nets before the repair
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [instance_state $inst]
}

global_route -start_incremental
# Hold buffers can drive long wires: on layout f of route-top-3, 965 of them
# left 16 pins over the 320 ps slew limit (the scan heads of tile 0, fed by a
# delay cell 72 um away) and a reset path 1.1 ps short of setup. So each
# round repairs setup, then hold, then slew and load, and a round follows
# while any of the three is still missed, up to ROUTE_REPAIR_ROUNDS. Setup
# counts as met from -0.1 ps, since a return lockup latch that borrows its
# whole window reads a hair under zero.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
  repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN) -verbose
  repair_design -verbose
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  puts [format "route_repair.tcl: round %d: setup %.1f ps, hold %.1f ps, %d slew violations" \
    $round $setup $hold $slews]
  if {$setup >= -0.1 && $hold >= 0 && $slews == 0} {
    break
  }
}
detailed_placement
check_placement -verbose

# Nets to route again: every net of an instance that is new, resized or
# moved, and the remaining nets of each removed instance
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [instance_state $inst]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
    foreach net_name [lindex $state 2] {
      dict set changed $net_name 1
    }
  }
  dict unset before $name
}
dict for {name state} $before {
  foreach net_name [lindex $state 2] {
    dict set changed $net_name 1
  }
}
set rerouted 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "route_repair.tcl: [dict size $before] instances removed, $rerouted nets to route again"

global_route -end_incremental
detailed_route {*}$::all_args

read_extracted 5_2_route_after_repair
report_timing_summary "detailed routes, extracted, after repair"
