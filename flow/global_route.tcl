# ===========================================================================
# global_route.tcl: global route, repair and antennas of cfp_top
# ===========================================================================
# The stock step ends every incremental route without -allow_congestion,
# so it stops on a congested block after its first round. This stage keeps
# the overflow, reports it, and hands the guides to detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(CFP_FLOW_DIR)/pre_global_route.tcl

pin_access
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_iter_step 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair with global-route parasitics (CFP_GRT_REPAIR_DESIGN and _TIMING)
# The routes around the macros are longer than the placement's estimate,
# so the wires are sized again here.
if { $::env(CFP_GRT_REPAIR_DESIGN) } {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
  estimate_parasitics -global_routing
}

if { $::env(CFP_GRT_REPAIR_TIMING) } {
  global_route -start_incremental
  repair_timing_helper
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
  estimate_parasitics -global_routing
}

# Antennas
# The SRAM view gives each input pin a gate area, so the nets into the
# macros are repaired too. A ratio margin of 30% leaves room for the
# detours that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(CFP_FLOW_DIR)/post_global_route.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
