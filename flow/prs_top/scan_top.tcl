# prs_top scan structure

# Runs as POST_GLOBAL_PLACE_TCL of prs_top. It needs scan_swap.tcl as
# POST_FLOORPLAN_TCL with SCAN_FLOP_MAP and SCAN_ENABLE_PORT as in the tile,
# and SCAN_EXCLUDE naming the flops that stay plain (u_clock_divider.*,
# u_core_reset_synchronizer.*, u_axi_reset_synchronizer.*, and the head,
# transit and tail flops of the tiles' scan paths, u_tile_scan_*). The swap
# must leave these and the macros as they are.
#
# The scan paths to and from the tiles' chains, with their lockup latches,
# are in the RTL. This script stitches the top's own flops into the chains
# whose scan_in feeds nothing, and moves each tile's path cells next to the
# tile's scan pins, so that every hop between phases is short.

# stitch the top's own flops into the chains that feed no tile
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# check that the excluded flops stay out of the chains
if {![info exists ::env(SCAN_EXCLUDE)]} {
  error "scan_top.tcl: SCAN_EXCLUDE must name the divider and the reset synchronizers"
}
foreach inst [$block getInsts] {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      error "scan_top.tcl: [$inst getName] must not be a scan flop"
    }
  }
}

# Move a cell next to a tile pin, into the spine by rows. The detailed
# placement makes it legal.
proc move_cell {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# Whether an instance is a buffer or an inverter that the placement or the
# repair may have put on a scan path
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan path cell that drives a net, through repeaters, or NULL
proc path_driver {net tile_number} {
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[string match "u_tile_scan_$tile_number.*" [$driver getName]]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# The scan path cells that a net feeds through their D pins, through
# repeaters
proc path_loads {net tile_number} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D" && [string match "u_tile_scan_$tile_number.*" [$inst getName]]} {
      lappend loads $inst
    } elseif {[is_repeater $inst]} {
      lappend loads {*}[path_loads [[$inst findITerm Y] getNet] $tile_number]
    }
  }
  return $loads
}

# Every chain of a tile: from the tile's scan_in pin back to the head flop,
# and from the tile's scan_out pin on to the tail flop
set tiles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 8} {
  error "scan_top.tcl: [llength $tiles] tiles with scan pins, expected 8"
}
set moved 0
foreach tile $tiles {
  if {![regexp {(\d+)$} [$tile getName] -> tile_number]} {
    error "scan_top.tcl: no number in [$tile getName]"
  }
  lassign [center $tile] tile_x tile_y
  set chain 0
  while {[set body_in [$tile findITerm "scan_in\[$chain\]"]] ne "NULL"} {
    set body_out [$tile findITerm "scan_out\[$chain\]"]

    # the climb, from the cell at the tile pin back to the head flop
    set climb {}
    set net [$body_in getNet]
    while {$net ne "NULL" && [set driver [path_driver $net $tile_number]] ne "NULL"} {
      set climb [linsert $climb 0 $driver]
      set net [[$driver findITerm D] getNet]
    }
    if {![llength $climb] || ![string match *u_head* [[lindex $climb 0] getName]]} {
      error "scan_top.tcl: scan_in\[$chain\] of [$tile getName] has no head flop"
    }
    lassign [center $body_in] x y
    set step [expr {$y < $tile_y ? -$row_height : $row_height}]
    set y [expr {$y + 7 * $step}]
    foreach inst $climb {
      set y [expr {$y + $step}]
      move_cell $inst $x $y
      incr moved
    }

    # the return, from the tile pin on to the tail flop
    set return {}
    set net [$body_out getNet]
    while {$net ne "NULL" && [llength [set loads [path_loads $net $tile_number]]] == 1} {
      set inst [lindex $loads 0]
      lappend return $inst
      set output [expr {[[$inst getMaster] findMTerm QN] ne "NULL" ? "QN" : "Q"}]
      set net [[$inst findITerm $output] getNet]
    }
    if {![llength $return] || ![string match *u_tail* [[lindex $return end] getName]]} {
      error "scan_top.tcl: scan_out\[$chain\] of [$tile getName] reaches no tail flop"
    }
    lassign [center $body_out] x y
    set y [expr {$y + 7 * $step}]
    foreach inst $return {
      set y [expr {$y + $step}]
      move_cell $inst $x $y
      incr moved
    }
    incr chain
  }
  puts "scan_top.tcl: [$tile getName] with $chain chains"
}
puts "scan_top.tcl: $moved head, transit, tail and lockup cells moved next to the tile pins"
