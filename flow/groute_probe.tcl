# ===========================================================================
# groute_probe.tcl: global route of the placed block, congestion allowed
# ===========================================================================
# Judges a floorplan without the clock tree: the same resources as the
# flow's global route, the overflow left, the congestion picture and the
# slack with global-route parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(CFP_PROBE_STAGE)] ? $::env(CFP_PROBE_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
source $::env(CFP_FLOW_DIR)/pre_global_route.tcl

global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/probe_congestion.rpt

estimate_parasitics -global_routing
source $::env(CFP_FLOW_DIR)/timing_report.tcl
cfp_timing_report probe

source $::env(CFP_FLOW_DIR)/layout_image.tcl
cfp_layout_image $::env(REPORTS_DIR)/probe_congestion.png congestion
