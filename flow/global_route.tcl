# ===========================================================================
# global_route.tcl: global route, repair and antennas of cfp_top
# ===========================================================================
# The stock step ends every incremental route without -allow_congestion,
# so it stops on a congested block after its first round. This stage keeps
# the overflow, reports it, and hands the guides to detailed routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(CFP_FLOW_DIR)/pre_global_route.tcl
# The nets of the SRAM inputs' own drivers (flow/sram_pairs.tcl) stay out
# of the repair below.
source $::env(CFP_FLOW_DIR)/sram_pairs.tcl
if { $::env(CFP_SRAM_PAIR_LAST) ne "" } {
  cfp_sram_pairs_hold
}

pin_access
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_iter_step 10 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Repair with global-route parasitics (CFP_GRT_REPAIR_DESIGN and _TIMING)
# The routes around the macros are longer than the placement's estimate,
# so the wires are sized again here. The incremental route ends with
# GRT-0232 on the remaining overflow even with -allow_congestion (run
# fallback-1), so the block is routed again in full after the repair.
# The fanout count is left out: sta::max_fanout_violation_count crashes
# here (signal 11 in CheckFanouts::check).
proc cfp_violations { } {
  return [format "%d slew, %d capacitance" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
utl::info FLW 950 "global_route.tcl: before repair [cfp_violations]"

set repaired 0
if { $::env(CFP_GRT_REPAIR_DESIGN) } {
  repair_design_helper
  set repaired 1
}
if { $::env(CFP_GRT_REPAIR_TIMING) } {
  repair_timing_helper
  set repaired 1
}
if { $repaired } {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
  estimate_parasitics -global_routing
  utl::info FLW 951 "global_route.tcl: after repair [cfp_violations]"
}

# Antennas
if { $::env(CFP_SRAM_PAIR_LAST) ne "" } {
  cfp_sram_pairs_release
}
# The SRAM view gives each input pin a gate area, so the nets into the
# macros are repaired too. A ratio margin of 30% leaves room for the
# detours that detailed routing adds.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
if { $::env(CFP_SRAM_PAIR_LAST) ne "" } {
  cfp_sram_pairs_report $::env(CFP_SRAM_PAIR_REACH)
}

estimate_parasitics -global_routing
source $::env(CFP_FLOW_DIR)/post_global_route.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
