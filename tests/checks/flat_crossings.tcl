# The crossings section of the flat timing script, run in tclsh on a small
# stand-in design of two tiles, with stand-in procedures for the timer's
# commands. The section's text is taken from the script itself, between its
# opening comment and the registers section, and so is its procedure level.
#
# Usage: tclsh flat_crossings.tcl <flat timing script> <case>
# Prints each failure as "FAILED: ..." and each figure as "figure ...".
#
# Cases:
#   good          the stand-in design as it is
#   low_path      a reported path is 5 ps worse than its pin's bound
#   no_path       the timer finds no path through a constrained load
#   no_inner_net  a tile input has no net inside the tile
#   no_loads      no tile pin has a load

lassign $argv script case

# The stand-in design. A pin's slack_max and slack_min are its slacks with
# CRPR, bound_max and bound_min (where given) those without, which the
# timer gives while CRPR is off. As in the timer, a pin's slack with CRPR
# may be above a path through it: t0/u1/A shows 40 for hold, and its path
# has 10. t0.a feeds two cells inside t0, one unconstrained
# pin and a clock buffer (a clock tree pin, which the timer gives a slack but
# no path); t0.y feeds a top cell, the output port out1 and t1.b; t1.y feeds
# the output port out2
set stand_pins {
  t0/a     {direction input  is_hierarchical 1 net n_a}
  t0/y     {direction output is_hierarchical 1 net n_y}
  t1/b     {direction input  is_hierarchical 1 net n_y}
  t1/y     {direction output is_hierarchical 1 net n_y2}
  t0/u1/A  {direction input  is_hierarchical 0 net t0/a slack_max 50 slack_min 40 bound_min 5}
  t0/u2/A  {direction input  is_hierarchical 0 net t0/a slack_max 30 slack_min 20 bound_min 18}
  t0/u9/A  {direction input  is_hierarchical 0 net t0/a slack_max INF slack_min INF}
  t0/ck/A  {direction input  is_hierarchical 0 net t0/a slack_max -3000 slack_min -3000 clocks {K:clk}}
  t0/u4/Y  {direction output is_hierarchical 0 net t0/y}
  u5/A     {direction input  is_hierarchical 0 net n_y slack_max 40 slack_min 5 bound_min 3}
  t1/u3/A  {direction input  is_hierarchical 0 net t1/b slack_max 20 slack_min 15 bound_min 12}
  t1/u6/Y  {direction output is_hierarchical 0 net t1/y}
}
set stand_ports {
  out1 {direction output net n_y slack_max 60 slack_min 25}
  out2 {direction output net n_y2 slack_max 70 slack_min 30}
}
# nets: the pins and ports on each, as the timer lists them
set stand_nets {
  n_a  {pins {t0/a} ports {}}
  t0/a {pins {t0/a t0/u1/A t0/u2/A t0/u9/A t0/ck/A} ports {}}
  n_y  {pins {t0/y u5/A t1/b} ports {out1}}
  t0/y {pins {t0/u4/Y t0/y} ports {}}
  t1/b {pins {t1/b t1/u3/A} ports {}}
  n_y2 {pins {t1/y} ports {out2}}
  t1/y {pins {t1/u6/Y t1/y} ports {}}
}
set tiles {C:t0 C:t1}
set tile_names {t0 t1}
set path_count 2

switch -- $case {
  good {}
  low_path { dict set stand_pins t1/u3/A bound_max 25 }
  no_path { dict set stand_pins t0/u2/A slack_max 29 }
  no_inner_net { dict unset stand_nets t0/a }
  no_loads {
    foreach name [dict keys $stand_nets] {
      dict set stand_nets $name {pins {} ports {}}
    }
    dict set stand_nets t0/a {pins {} ports {}}
  }
  default { puts "unknown case $case"; exit 2 }
}

# The timer's paths: one through each data load, with its slack. The pin's slack
# above is what the timer would give; a case may set it apart from the path.
set path_slacks {
  max {t0/u1/A 50 t0/u2/A 30 u5/A 40 t1/u3/A 20 out1 60 out2 70}
  min {t0/u1/A 10 t0/u2/A 20 u5/A 5 t1/u3/A 15 out1 25 out2 30}
}
if {$case eq "no_path"} {
  dict unset path_slacks max t0/u2/A
}

set failures {}
# a path lasts only until the next search, as in the timer
set searches 0
set stand_crpr 1
namespace eval sta {}
proc sta::crpr_enabled {} { return $::stand_crpr }
proc sta::set_crpr_enabled {enabled} { set ::stand_crpr $enabled }
proc sta::arrivals_invalid {} {}
proc say {text} { puts $text }
proc section {name} { puts "== $name" }
proc figure {name value} { puts "figure $name $value" }
proc fail {reason} { lappend ::failures $reason; puts "FAILED: $reason" }

# stand-ins for the timer's commands, on objects named kind:name
proc get_full_name {object} { return [string range $object 2 end] }
proc get_name {object} { return [get_full_name $object] }

proc get_pins {args} {
  set of [lindex $args [expr {[lsearch $args -of_objects] + 1}]]
  set filter ""
  if {[set at [lsearch $args -filter]] >= 0} {
    regexp {direction == (\w+)} [lindex $args [expr {$at + 1}]] -> filter
  }
  set found {}
  foreach object $of {
    set name [get_full_name $object]
    switch -- [string index $object 0] {
      C {
        dict for {pin props} $::stand_pins {
          if {[dict get $props is_hierarchical] && [string match $name/* $pin]
              && [string first / [string range $pin [string length $name/] end]] < 0
              && ($filter eq "" || [dict get $props direction] eq $filter)} {
            lappend found P:$pin
          }
        }
      }
      N {
        if {[dict exists $::stand_nets $name]} {
          foreach pin [dict get $::stand_nets $name pins] {
            lappend found P:$pin
          }
        }
      }
    }
  }
  return $found
}

proc get_nets {args} {
  if {[set at [lsearch $args -of_objects]] >= 0} {
    set object [lindex $args [expr {$at + 1}]]
    set net [dict get $::stand_pins [get_full_name $object] net]
  } else {
    set net [lindex $args end]
  }
  if {[dict exists $::stand_nets $net]} {
    return N:$net
  }
  return {}
}

proc get_ports {args} {
  set net [get_full_name [lindex $args end]]
  if {![dict exists $::stand_nets $net]} {
    return {}
  }
  return [lmap port [dict get $::stand_nets $net ports] {string cat O:$port}]
}

proc get_property {object property} {
  set name [get_full_name $object]
  switch -- [string index $object 0] {
    P {
      if {$property eq "clocks" && ![dict exists $::stand_pins $name clocks]} {
        return {}
      }
      set bound [string map {slack bound} $property]
      if {!$::stand_crpr && [dict exists $::stand_pins $name $bound]} {
        return [dict get $::stand_pins $name $bound]
      }
      return [dict get $::stand_pins $name $property]
    }
    O { return [dict get $::stand_ports $name $property] }
    T {
      lassign [split $name |] side load search
      if {$search != $::searches} {
        error "$object is read after a later search, as the timer would have freed it"
      }
      switch -- $property {
        slack { return [dict get $::path_slacks $side $load] }
        startpoint { return P:t0/u4/Y }
        endpoint { return [expr {[dict exists $::stand_ports $load] ? "O:$load" : "P:$load"}] }
        endpoint_clock { return K:clk }
      }
    }
  }
  error "no property $property on $object"
}

proc find_timing_paths {args} {
  set side [lindex $args [expr {[lsearch $args -path_delay] + 1}]]
  set load [get_full_name [lindex $args [expr {[lsearch $args -through] + 1}]]]
  incr ::searches
  if {[dict exists $::path_slacks $side $load]} {
    return [list T:$side|$load|$::searches]
  }
  return {}
}

# the section's text, and the script's own procedure that names a pin's
# tile, from the script
set channel [open $script]
set text [read $channel]
close $channel
if {![regexp -lineanchor {^proc level \{pin\} \{\n.*?\n\}\n} $text level_proc]} {
  puts "the procedure level was not found in $script"
  exit 2
}
eval $level_proc
set begin [string first "# Time the paths that cross a tile's edge" $text]
set end [string first "# Time the paths that start and end at registers" $text]
if {$begin < 0 || $end < $begin} {
  puts "the crossings section was not found in $script"
  exit 2
}
eval [string range $text $begin [expr {$end - 1}]]
puts "failures [llength $failures]"
