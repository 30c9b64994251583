# Before global routing of prs_top

source [file dirname [info script]]/fastroute.tcl

# The repair on the global routes keeps the same setup margin as the repair
# behind the clock tree (clock_prepare.tcl)
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
