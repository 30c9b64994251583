# Congestion after the repairs on the global routes

# Route the nets that the stock repairs changed and report the congestion
# that detailed routing starts from. Hold is repaired behind the tree and on
# the extracted routes only (pre_global_route.tcl).
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
