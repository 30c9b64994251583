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

# Hold in the capture mode. The phases then run undelayed and in step, but
# the flow's constraints keep them apart, since in the shift mode their
# delays differ by whole sections. On layout e6 of route-top-4 sign-off found
# the tiles' scan outputs 25.5 ps short of hold at FF at 3 return lockup
# latches, and tile 3's vector 10.5 ps short at 22 collector registers, in
# the capture mode only. Time those ends as the capture constraints do (test
# mode set, the phase generator's bypass selects at 0, the phases in step,
# their hold uncertainty) and give each end that misses a delay cell on its
# own branch, just behind the tile's pin, so that no other path slows.
# On layout e8 sign-off read four of these ends 0.7 ps short where this pass
# had left them 5 ps over (signoff-top-7), so the margin is set above that
# 5.7 ps gap with room for the spread between layouts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins u_phase_generator.u_phase_*.u_select/Y]
unset_clock_groups -asynchronous -all
set_clock_uncertainty -hold 10 [get_clocks {test_clk shift_clk*}]
set capture_ends [concat [get_pins -hierarchical u_tile_scan_*.g_chain*.g_return.u_lockup/D] \
  [get_pins -hierarchical u_collector.*/D]]
set capture_cells 0
for {set round 1} {$round <= 6} {incr round} {
  set missed 0
  set capture_unmended [dict create]
  foreach end $capture_ends {
    set path [find_timing_paths -path_delay min -to $end]
    if {![llength $path] || [get_property $path slack] >= $::env(CAPTURE_HOLD_MARGIN)} {
      continue
    }
    incr missed
    # the first pin behind a tile's output on the path
    set load ""
    set behind_tile 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$behind_tile} {
        set load $pin
        break
      }
      if {[get_property $pin direction] eq "output" \
          && [get_property [get_property $pin instance] ref_name] eq "prs_tile"} {
        set behind_tile 1
      }
    }
    # A path that starts at no tile pin gets no cell: one on the end's own
    # pin would slow every other path into it too.
    if {$load eq ""} {
      dict set capture_unmended [get_full_name $end] [format %.1f [get_property $path slack]]
      continue
    }
    insert_buffer -buffer_cell $::env(CAPTURE_HOLD_CELL) -load_pins [get_pins [get_full_name $load]] \
      -buffer_name capture_hold -net_name capture_hold
    incr capture_cells
  }
  puts "route_repair.tcl: capture round $round: $missed ends short of $::env(CAPTURE_HOLD_MARGIN) ps of hold"
  if {$missed == [dict size $capture_unmended]} {
    break
  }
}
puts "route_repair.tcl: $capture_cells delay cells for hold in the capture mode"
dict for {end slack} $capture_unmended {
  puts "route_repair.tcl: capture end $end left at $slack ps of hold: its path starts at no tile pin"
}
puts [format "route_repair.tcl: capture mode after the pass: hold %.1f ps, setup %.1f ps" \
  [worst_slack -min] [worst_slack -max]]

# Back to the flow's constraints: no case analysis, no hold uncertainty on
# the test clocks, and the phases' asynchronous groups as flow.sdc declares
# them, read from that file so that the two cannot drift apart.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins u_phase_generator.u_phase_*.u_select/Y]
unset_clock_uncertainty -hold [get_clocks {test_clk shift_clk*}]
set groups_restored 0
foreach sdc $::env(TIMING_SDC_FILES) {
  set file [open $sdc]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_clock_groups\s+-asynchronous\s} $line]} {
      eval $line
      incr groups_restored
    }
  }
}
if {!$groups_restored} {
  error "route_repair.tcl: no asynchronous clock groups found in $::env(TIMING_SDC_FILES)"
}
puts [format "route_repair.tcl: functional constraints again: setup %.1f ps, hold %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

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
