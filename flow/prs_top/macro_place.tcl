# Macro placement of prs_top

source $::env(TOP_FLOORPLAN_TCL)

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Take the tile's number from the last number in its name (u_tile_3, g_tile[3].u_tile)
proc tile_number {inst} {
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  return [lindex $numbers end]
}

# Place the tiles, north row R0 and south row MX, pins on the spine
set tiles [macros_of prs_tile]
if {[llength $tiles] != 8} {
  error "macro_place: [llength $tiles] prs_tile instances, expected 8"
}
set placed_numbers {}
foreach inst $tiles {
  set number [tile_number $inst]
  lassign [dict get $::prs_floorplan tile $number] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  lappend placed_numbers $number
  puts "macro_place: [$inst getName] as tile $number at $x $y $orient"
}
if {[lsort -integer $placed_numbers] ne {0 1 2 3 4 5 6 7}} {
  error "macro_place: tile numbers $placed_numbers are not 0 to 7"
}

# Put the SRAM in the spine with its pin edge facing the strip west of it
set srams [macros_of fakeram7_64x256]
if {[llength $srams] != 1} {
  error "macro_place: [llength $srams] fakeram7_64x256 instances, expected 1"
}
lassign [dict get $::prs_floorplan sram] x y orient
set sram [lindex $srams 0]
place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient
puts "macro_place: [$sram getName] at $x $y $orient"

# Report where each macro ended up
set unit [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [concat $tiles $srams] {
  set box [$inst getBBox]
  puts [format "macro_place: %-24s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
    [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# Region of the floorplan that keeps the instances of some name patterns.
# The region is inclusive, so other cells may share it, and both placers
# keep the members inside it.
proc keep_in_region {name box patterns} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set names [lmap inst [$block getInsts] {$inst getName}]
  set members {}
  foreach pattern $patterns {
    set found [lsearch -all -inline -glob $names $pattern]
    if {![llength $found]} {
      error "macro_place: no instance matches $pattern for $name"
    }
    lappend members {*}$found
  }
  lassign [lmap value $box {expr {round($value * $unit)}}] x0 y0 x1 y1
  # Snap the box inwards to whole sites of the core rows, so that a cell at
  # the box's edge lies wholly inside it, as the placement check wants
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set x0 [expr {$row_x + int(ceil(double($x0 - $row_x) / $site_width)) * $site_width}]
  set x1 [expr {$row_x + int(floor(double($x1 - $row_x) / $site_width)) * $site_width}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach member [lsort -unique $members] {
    $group addInst [$block findInst $member]
  }
  puts "macro_place: [llength [$group getInsts]] instances in $name $box"
}

# Keep the mask path's spine registers in the middle of the spine
keep_in_region spine_middle [dict get $::prs_floorplan spine_middle] $::env(SPINE_MIDDLE_CELLS)

# Keep each collector stage in front of its column, and the collector
# register with the last stage
foreach column {0 1 2 3} {
  set patterns [list [string map [list % $column] $::env(COLLECTOR_STAGE_CELLS)]]
  if {$column == 3} {
    lappend patterns $::env(COLLECTOR_REGISTER_CELLS)
  }
  keep_in_region collector_column_$column [dict get $::prs_floorplan collector_column $column] $patterns
}

# Keep the header framing checks and the slot register at the west end of
# the spine, next to the header pins, west of the first collector column:
# regions must not overlap, or the placement check fails the cells they
# share. hdr_sync decides in the same cycle whether each stream's start is in
# its slot, so its path must stay short; the framed beats then have a whole
# cycle to reach the tiles.
lassign [dict get $::prs_floorplan spine] spine_x0 spine_y0 spine_x1 spine_y1
keep_in_region input_framers [list $spine_x0 $spine_y0 [expr {$spine_x0 + $::env(INPUT_FRAMER_WIDTH)}] $spine_y1] \
  $::env(INPUT_FRAMER_CELLS)
