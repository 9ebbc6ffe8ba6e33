# =============================================================================
# congestion.tcl
# Global routing of a placed level for its congestion
# =============================================================================

read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
