# Flat timing across the tiles

source [file join [file dirname [info script]] report_common.tcl]
set top $::env(FLAT_TOP)
set tile_cell $::env(FLAT_TILE)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_spef [string trim [setting FLAT_TOP_SPEF ""]]
set tile_spef $::env(FLAT_TILE_SPEF)
set path_count [setting FLAT_PATHS 10]
set report_file $::env(FLAT_REPORT)
open_report $report_file flat_timing

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Read the corner's libraries and no LEF, so that the levels are linked
# from Liberty for timing alone. The tile's own Liberty view stays out,
# or the tile would link as a cell.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# link the top with the tile netlist beneath every instance
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design $top
set tiles [get_cells -filter "ref_name == $tile_cell" *]
set tile_names [lmap tile $tiles {get_full_name $tile}]

section design
say "flat timing of $top with [llength $tiles] instances of $tile_cell, mode $mode, corner $corner"
say "top netlist $::env(FLAT_TOP_NETLIST)"
say "tile netlist $::env(FLAT_TILE_NETLIST)"
say "constraints $::env(FLAT_SDC_FILES)"
if {![llength $tiles]} {
  fail "no instance of $tile_cell in $top"
}
foreach name $tile_names {
  set cells [llength [get_cells -quiet $name/*]]
  if {!$cells} {
    fail "$name has no cells below it, so it was linked as a leaf cell"
  }
}
figure tiles [llength $tiles]
figure cells [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]

# the tile instance that holds a pin, or top
proc level {pin} {
  set name [get_full_name $pin]
  foreach tile $::tile_names {
    if {[string match $tile/* $name]} {
      return $tile
    }
  }
  return top
}

# Narrow the SDC helper's clock sinks to the registers outside the tiles.
# The helper keeps them in ::clock_arrival::sinks (as {corner {pin time}})
# in the place-and-route tool's timer; its full form in OpenSTA keeps them in
# ::clock_arrival::latencies (as {clock {pin {corner time}}}). Whichever is
# defined is wrapped; a helper with neither stops the run.
proc narrow_sinks {} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    rename ::clock_arrival::sinks ::clock_arrival::sinks_with_tiles
    proc ::clock_arrival::sinks {clock} {
      set found {}
      dict for {corner pins} [::clock_arrival::sinks_with_tiles $clock] {
        dict for {pin time} $pins {
          if {[level $pin] eq "top"} {
            dict set found $corner $pin $time
          }
        }
      }
      return $found
    }
  } elseif {[info commands ::clock_arrival::latencies] ne ""} {
    rename ::clock_arrival::latencies ::clock_arrival::latencies_with_tiles
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::latencies_with_tiles $skip] {
        dict for {pin corners} $pins {
          if {[level $pin] eq "top"} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
  } else {
    puts "flat timing: the SDC helper has neither ::clock_arrival::sinks nor ::clock_arrival::latencies"
    exit 1
  }
}

# Read the top's SPEF and one copy of the tile's under each instance. A
# net that crosses a tile's edge is joined from both files.
proc read_parasitics {} {
  if {$::top_spef ne ""} {
    read_spef $::top_spef
  }
  foreach name $::tile_names {
    read_spef -path $name $::tile_spef
  }
}
read_parasitics

# Read the constraints against the built trees. The port budgets of the
# mode constraints count from the mean clock arrival at the registers, which
# the sign-off command's SDC helper measures. In the sign-off of the top the
# tiles are macros and stay out of that mean; here their registers are
# leaves, and would pull the reference early by about the tile's own
# insertion delay. So the helper is loaded once, its list of sinks is
# narrowed to the registers outside the tiles, and each constraint file is
# read from a copy without the line that would load the helper again. A
# helper without the sink list the script narrows stops the run.
set ::clock_tree_built 1
set sdc_copies [file rootname $report_file]_sdc
file mkdir $sdc_copies
set helper ""
foreach sdc $::env(FLAT_SDC_FILES) {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set kept {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(\S*/sdc\.tcl)\s*$} $line -> found]} {
      if {$helper eq ""} {
        set helper $found
        source $helper
        narrow_sinks
      } elseif {$found ne $helper} {
        fail "$sdc loads $found, another helper than $helper"
      }
      lappend kept "# $line (loaded once by the flat timing script)"
    } else {
      lappend kept $line
    }
  }
  set copy [file join $sdc_copies [file tail $sdc]]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  read_sdc $copy
}
set_propagated_clock [all_clocks]

# the port budgets' reference: the mean arrival at the top's own registers
section reference
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name in {clk shift_clk0}} {
    set mean [mean_clock_arrival $name]
    say [format "mean arrival of %s at the registers outside the tiles: %.1f ps" $name $mean]
    figure reference_$name [format %.1f $mean]
  }
}

# Read the parasitics once more, because a load set after they were read is
# timed without them until then.
read_parasitics

# count the nets in each file
proc spef_nets {file} {
  set channel [open $file]
  set count [regexp -all -line {^\*D_NET } [read $channel]]
  close $channel
  return $count
}

section parasitics
if {$top_spef eq ""} {
  say "top SPEF: none given"
  set top_nets 0
} else {
  set top_nets [spef_nets $top_spef]
  say "top SPEF $top_spef: $top_nets nets"
}
set tile_nets [spef_nets $tile_spef]
say "tile SPEF $tile_spef: $tile_nets nets, read under [join $tile_names {, }]"
figure spef_nets [expr {$top_nets + $tile_nets * [llength $tiles]}]

# Sort the drivers that the timer finds without parasitics by whether their
# net has a load. An output left open, such as an unused carry, is never
# routed and needs none.
set annotation_file [file rootname $report_file]_unannotated.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set unannotated {}
set partial {}
set list unannotated
foreach line [split [read $channel] \n] {
  if {[string match "Found * partially*" $line]} {
    set list partial
  } elseif {[string match "Found *" $line]} {
    set list unannotated
  } elseif {[set name [string trim $line]] ne ""} {
    lappend $list $name
  }
}
close $channel

proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}
set loaded {}
set open_outputs 0
foreach name $unannotated {
  if {[has_load $name]} {
    lappend loaded $name
  } else {
    incr open_outputs
  }
}
say "loaded drivers without parasitics: [llength $loaded]"
say "partly annotated drivers: [llength $partial]"
say "drivers with no load and no parasitics: $open_outputs"
foreach name [lrange [concat $loaded $partial] 0 9] {
  say "  $name"
}
figure unannotated [llength $loaded]
figure partial [llength $partial]
if {[llength $loaded] || [llength $partial]} {
  fail "[llength $loaded] loaded drivers without parasitics and [llength $partial] partly annotated, listed in $annotation_file"
}

# report WNS, TNS and the worst path of each check
set scene [lindex [sta::scenes] 0]
foreach {check side} {setup max hold min} {
  section $check
  set worst [ps [sta::worst_slack_scene $scene $side]]
  set total [ps [sta::total_negative_slack_scene_cmd $scene $side]]
  set wns [expr {min($worst, 0.0)}]
  say "WNS $wns ps, TNS $total ps, worst slack $worst ps"
  figure ${check}_wns $wns
  figure ${check}_tns $total
  figure ${check}_worst $worst
  flush $report
  report_checks -path_delay $side -format full_clock_expanded -digits 1 >> $report_file
}

# Time the paths that cross a tile's edge. Hierarchical pins of the tile
# instances mark the crossing.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

section crossings
say "tile pins: [llength $tile_inputs] inputs, [llength $tile_outputs] outputs"
foreach {check side} {setup max hold min} {
  foreach {direction pins} [list into $tile_inputs "out of" $tile_outputs] {
    set ranked {}
    foreach path [find_timing_paths -path_delay $side -through $pins \
        -group_path_count $path_count -endpoint_path_count 1] {
      lappend ranked [list [get_property $path slack] $path]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
    say "$check, $direction the tiles: [llength $ranked] worst paths"
    foreach entry $ranked {
      lassign $entry slack path
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set clock [get_property $path endpoint_clock]
      say [format "  %8.1f  %-10s %s (%s) -> %s (%s)" $slack \
        [expr {[llength $clock] ? [get_name $clock] : "none"}] \
        [get_full_name $start] [level $start] [get_full_name $end] [level $end]]
    }
    set key [string map {" " _} ${check}_${direction}]
    if {[llength $ranked]} {
      figure crossing_${key}_worst [format %.1f [lindex $ranked 0 0]]
    } else {
      figure crossing_${key}_worst none
    }
  }
}

# Time the paths that start and end at registers, which no port budget
# touches. The paths from the inputs and to the outputs are cut, so that
# what stays timed starts and ends at registers; this comes last, since it
# changes the constraints. (OpenSTA's search from every register's clock pin
# did not end in 25 minutes on the top alone; the cut takes seconds.)
section registers
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  if {$worst eq ""} {
    fail "no $check path between registers"
    figure registers_${check}_worst none
    continue
  }
  set start [get_property $worst_path startpoint]
  set end [get_property $worst_path endpoint]
  # a port's name holds no hierarchy separator, a register pin's does
  foreach point [list $start $end] {
    if {[string first / [get_full_name $point]] < 0} {
      fail "the worst $check path between registers has the port [get_full_name $point] at one end"
    }
  }
  say [format "%s between registers: worst %.1f ps, %s -> %s" $check $worst \
    [get_full_name $start] [get_full_name $end]]
  figure registers_${check}_worst [format %.1f $worst]
}

# Check that every section was written, then give the result
flush $report
set channel [open $report_file]
set text [read $channel]
close $channel
foreach name {design reference parasitics setup hold registers crossings} {
  if {![regexp -line "^== $name\$" $text]} {
    fail "section $name missing from the report"
  }
}
section result
if {[llength $failures]} {
  say "FAILED [llength $failures] checks"
  close $report
  exit 1
}
say "passed"
close $report
