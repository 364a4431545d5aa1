source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 3_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
# The trial shows where wires will crowd before the clock tree, and its
# database is not written back.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt
