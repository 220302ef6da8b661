# ===========================================================================
# floorplan_scan.tcl: floorplan check, then scan flops swapped in
# ===========================================================================
# The flops take their scan twins before the power grid is built, so that
# placement sees their size.
source $::env(CFP_FLOW_DIR)/floorplan.tcl

# Exceptions on flop pins go before the swap and come back with the SDC.
# The timer keeps an exception whose pins were all rebuilt, with no pins,
# and writes it out for placement as a bare set_max_delay.
unset_path_exceptions -from [all_registers -clock_pins]
unset_path_exceptions -to [all_registers -data_pins]

source $::env(CFP_FLOW_DIR)/scan_replace.tcl

read_sdc $::env(CFP_SDC)
