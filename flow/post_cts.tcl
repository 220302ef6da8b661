# ===========================================================================
# post_cts.tcl: timing repair with the clock tree built
# ===========================================================================
# The SDC is read again with the tree built, so that its port budgets count
# from the real clock arrivals. SDC_FILE is not set in this stage: the path
# comes as CFP_SDC.
set ::clock_tree_built 1
read_sdc $::env(CFP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(CFP_FLOW_DIR)/timing_report.tcl
cfp_timing_report 4_cts
if { $::env(CFP_SRAM_PAIR_LAST) ne "" } {
  cfp_sram_pairs_report $::env(CFP_SRAM_PAIR_REACH)
}
