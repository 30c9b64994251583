# Before global routing of prs_top

source [file dirname [info script]]/fastroute.tcl

# The repair on the global routes keeps the same setup margin as the repair
# behind the clock tree (clock_prepare.tcl)
set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)

# Leave hold to the repair behind the tree and to the one on the extracted
# routes. The global routes' estimate put the clock of the collector
# register 119 ps later than its extraction does (route-top-4, layout i), so
# hold repair on the routes padded the vector paths of tiles 3 and 7 with
# buffers that the extracted layout does not need (95 ps of hold to spare
# at FF), about 13,000 in all, most of them in the spine, where the route
# overflows.
set ::env(HOLD_SLACK_MARGIN) -1000
