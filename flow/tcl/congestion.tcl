# Congestion of a placed database, from a trial global route that is not saved

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(REPORT_ODB)
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
