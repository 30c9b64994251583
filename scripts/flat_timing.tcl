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

# Time the paths that cross a tile's edge. A search through the tiles'
# hierarchical pins themselves (find_timing_paths -through) took about 0.4 s
# a pin on layout e9, and the crossing section did not end in 2.5 hours. So
# each crossing is taken at the leaf pins that only a crossing path reaches:
# for a tile input, the loads inside the tile on the pin's inner net; for a
# tile output, the loads on its outer net (cells and ports of the top, and
# the inner loads of another tile's input). Every path to such a pin
# crosses the tile's edge, and every crossing path reaches one of them.
# The clock tree's pins are left out: a clock's way into a tile is timed as
# clock arrival, not as a data path, and OpenSTA gives those pins a slack
# but no path through them.
#
# The pins are ranked by their slack without clock reconvergence pessimism
# removal (CRPR), which is the worst over all paths through the pin, and so
# a lower bound on the slack of each of those paths with CRPR. A pin's slack
# with CRPR is no such bound: on layout e9 two crossing paths had 4 and
# 18 ps less hold slack than their pins showed, both to a flop whose worst
# path is the loop from its own output, with a larger credit (flat-9). With
# CRPR back on,
# the ranked pins are reported path by path until the next pin's bound is no
# less than the worst path found, so the worst crossing path is the one
# reported; a path below its pin's bound fails the run. A path found by
# find_timing_paths lasts only until the next search, so what is reported
# of it is read at once.
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

# leaf pins and ports on a net, going down through hierarchical pins
proc net_loads {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {![llength $inner]} {
        fail "no net inside the hierarchical pin [get_full_name $pin]"
        continue
      }
      if {[get_full_name $inner] eq [get_full_name $net]} {
        continue
      }
      lappend found {*}[net_loads $inner]
    } elseif {[llength [get_property $pin clocks]]} {
      incr ::crossing_clock_pins
    } else {
      lappend found $pin
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend found $port
    }
  }
  return $found
}

# the leaf pins that stand for a tile pin's crossing
proc crossing_loads {hpin direction} {
  if {$direction eq "into"} {
    set net [get_nets -quiet [get_full_name $hpin]]
  } else {
    set net [get_nets -quiet -of_objects $hpin]
  }
  if {![llength $net]} {
    fail "no net [expr {$direction eq {into} ? {inside} : {outside}}] the tile pin [get_full_name $hpin]"
    return {}
  }
  return [net_loads $net]
}

section crossings
say "tile pins: [llength $tile_inputs] inputs, [llength $tile_outputs] outputs"
foreach direction {into "out of"} {
  set loads {}
  set crossing_clock_pins 0
  foreach hpin [expr {$direction eq "into" ? $tile_inputs : $tile_outputs}] {
    foreach load [crossing_loads $hpin $direction] {
      dict set loads [get_full_name $load] $load
    }
  }
  set crossing_loads($direction) [dict values $loads]
  say "$direction the tiles: [dict size $loads] leaf loads, and $crossing_clock_pins clock tree pins left out"
  if {![dict size $loads]} {
    fail "no leaf load found $direction the tiles"
  }
}
# pin slacks without CRPR, worst first, constrained pins only
set crpr [sta::crpr_enabled]
sta::set_crpr_enabled 0
foreach {check property} {setup slack_max hold slack_min} {
  foreach direction {into "out of"} {
    set pins {}
    foreach load $crossing_loads($direction) {
      set slack [get_property $load $property]
      if {[string is double -strict $slack]} {
        lappend pins [list $slack $load]
      }
    }
    set bounds($check,$direction) [lsort -real -index 0 $pins]
  }
}
# With CRPR back on, the first path search did not end in 25 minutes
# unless the arrivals were invalidated and timed again in full first
# (flat-9), so they are, by reading every load's slack with CRPR.
sta::set_crpr_enabled $crpr
sta::arrivals_invalid
foreach {check property} {setup slack_max hold slack_min} {
  foreach direction {into "out of"} {
    foreach load $crossing_loads($direction) {
      get_property $load $property
    }
  }
}
say "CRPR [expr {$crpr ? {on} : {off}}] for the paths, off for the pins' bounds"
foreach {check side} {setup max hold min} {
  foreach direction {into "out of"} {
    set pins $bounds($check,$direction)
    set ranked {}
    set worst ""
    set index 0
    foreach entry $pins {
      lassign $entry pin_slack load
      if {[llength $ranked] >= $path_count && $worst ne "" && $pin_slack >= $worst} {
        break
      }
      incr index
      if {$index % 250 == 0} {
        puts [format "flat_timing: %s, %s the tiles: %d pins reported, worst %.1f, next bound %.1f" \
          $check $direction $index $worst $pin_slack]
      }
      set paths [find_timing_paths -path_delay $side -through $load \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        fail "$check: no path through [get_full_name $load], whose slack is $pin_slack"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set clock [get_property $path endpoint_clock]
      set line [format "  %8.1f  %-10s %s (%s) -> %s (%s) through %s" $slack \
        [expr {[llength $clock] ? [get_name $clock] : "none"}] \
        [get_full_name $start] [level $start] [get_full_name $end] [level $end] \
        [get_full_name $load]]
      if {$slack < $pin_slack - 0.05} {
        fail [format "%s: the path through %s has slack %.1f, below the pin's bound %.1f" \
          $check [get_full_name $load] $slack $pin_slack]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      lappend ranked [list $slack $line]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]]
    say "$check, $direction the tiles: [llength $pins] constrained leaf loads, $index reported, [llength $ranked] worst paths[expr {[llength $pins] ? [format {, bounds from %.1f} [lindex $pins 0 0]] : {}}]"
    foreach entry $ranked {
      say [lindex $entry 1]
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
