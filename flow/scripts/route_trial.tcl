# A global route of the placed design, before the clock tree, to see where the
# wires will crowd; the database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 3_place.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt
