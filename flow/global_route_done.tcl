# ------------------------------------------------------------------
# global_route_done.tcl      Supply pins and clock arrivals after grt
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_report.tcl

global_connect
clock_report $::env(REPORTS_DIR)/5_1_grt_clock.rpt
