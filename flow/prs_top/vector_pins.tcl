# Vector pins of prs_top

source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
lassign [dict get $::prs_floorplan die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $::prs_floorplan spine] spine_x0 spine_y0 spine_x1 spine_y1
lassign [dict get $::prs_floorplan sram] sram_x sram_y
lassign [dict get $::prs_floorplan sram_size] sram_width sram_height

# Tracks of a layer between two heights, one in every step, clear of the
# supply straps by a spacing and a half width
proc free_tracks {layer_name y0 y1 step} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set keep [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] eq $layer} {
          lappend straps [list [expr {[$wire yMin] - $keep}] [expr {[$wire yMax] + $keep}]]
        }
      }
    }
  }
  set tracks {}
  set last -1
  set index 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    incr index
    if {$y < $y0 * $unit || $y > $y1 * $unit || $index - $last < $step} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if {$y >= [lindex $strap 0] && $y <= [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend tracks [list $y $layer_name]
      set last $index
    }
  }
  return $tracks
}

# Give the vector every second M6 track over the whole spine, because the
# SRAM blocks M1 to M4 only, and every M4 track in the parts of the spine
# above and below the SRAM
set slots [concat [free_tracks M6 $spine_y0 $spine_y1 2] \
  [free_tracks M4 [expr {$sram_y + $sram_height + 1.0}] [expr {$spine_y1 - 0.5}] 1] \
  [free_tracks M4 [expr {$spine_y0 + 0.5}] [expr {$sram_y - 1.0}] 1]]
set slots [lsort -integer -index 0 $slots]

set names {vec_valid}
foreach {bus width} {vec_meta 32 vec_hash 128 vec_data 768} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
}
if {[llength $slots] < [llength $names]} {
  error "vector_pins: [llength $slots] tracks for [llength $names] pins"
}

# Spread the pins evenly over the free tracks, in port order from south to north
set count [llength $names]
set spare [expr {[llength $slots] - $count}]
set index 0
foreach name $names {
  set slot [lindex $slots [expr {$index + $index * $spare / $count}]]
  lassign $slot y layer
  place_pin -pin_name $name -layer $layer -location [list $die_x1 [expr {$y / double($unit)}]] \
    -force_to_die_boundary
  incr index
}
puts "vector_pins: $count pins on [llength $slots] free tracks of M4 and M6"
