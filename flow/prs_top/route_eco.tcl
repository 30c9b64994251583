# Cell swaps on the routed top, in place of the fill stage
#
# The platform fills no metal, so the fill stage only copies the routed
# database. This stage reads it instead, gives each instance listed in
# ROUTE_ECO_SWAPS the master named there (same width and site, so no cell
# moves), routes again the nets on the swapped cells' pins and writes the
# result where the fill stage would, for the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set db [ord::get_db]
set block [ord::get_db_block]

# the list: instance, present master, new master; '#' starts a comment
set swaps {}
set file [open $::env(ROUTE_ECO_SWAPS)]
foreach line [split [read $file] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "route_eco.tcl: a line of $::env(ROUTE_ECO_SWAPS) has not three fields: $line"
  }
  lappend swaps $line
}
close $file
if {![llength $swaps]} {
  error "route_eco.tcl: $::env(ROUTE_ECO_SWAPS) lists no swap"
}

# Check every swap before changing anything.
foreach swap $swaps {
  lassign $swap name old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "route_eco.tcl: no instance $name"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $old_name} {
    error "route_eco.tcl: $name is a [$old getName], not a $old_name"
  }
  set new [$db findMaster $new_name]
  if {$new eq "NULL"} {
    error "route_eco.tcl: no master $new_name"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight] \
      || [[$new getSite] getName] ne [[$old getSite] getName]} {
    error "route_eco.tcl: $new_name does not have the size and site of $old_name"
  }
  foreach mterm [$old getMTerms] {
    if {[$new findMTerm [$mterm getName]] eq "NULL"} {
      error "route_eco.tcl: $new_name has no pin [$mterm getName]"
    }
  }
}

# the global router's layers and capacities, as the floorplan set them
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set nets [dict create]
foreach swap $swaps {
  lassign $swap name old_name new_name
  set inst [$block findInst $name]
  if {![$inst swapMaster [$db findMaster $new_name]]} {
    error "route_eco.tcl: $name could not take $new_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] 1
    }
  }
  puts "route_eco.tcl: $name: $old_name to $new_name"
}
global_connect

# The wires of the swapped cells' nets end on the old pins' shapes.
foreach name [dict keys $nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_eco.tcl: [llength $swaps] cells swapped, [dict size $nets] nets to route again: [dict keys $nets]"
check_placement -verbose
global_route -end_incremental

set_propagated_clock [all_clocks]
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend route_args {*}$::env(DETAILED_ROUTE_ARGS)
}
detailed_route {*}$route_args

if {![design_is_routed]} {
  error "route_eco.tcl: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_1_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
