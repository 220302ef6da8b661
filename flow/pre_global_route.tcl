# ===========================================================================
# pre_global_route.tcl: routing resources and padding before global route
# ===========================================================================
# The router already takes the macros, the met1 rails and the met4 straps
# and their vias off each layer's tracks. The reductions stand for what it
# cannot see: the pin access of the cells, an mcon pad on met1 and a via
# landing on met2 for every pin. At 0.2 on met1 and met2 and 0.1 above,
# global route of fallback-8 put 37.6% of met1 and 36.1% of met2 to use
# against 15.9% of met3 and 18.5% of met4, and detailed routing spent its
# rounds on met1 and met2 shorts among the pins of the densest spots of the
# spine (1,382 of 1,777 faults on met1 after round 5). The reductions now
# leave met1 and met2 mostly to pin access and push the longer wires up
# (runs fallback, section 12). They are set here rather than at the
# floorplan because the placer reads them too and would inflate cells.
set_global_routing_layer_adjustment met1 $::env(CFP_GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(CFP_GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(CFP_GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(CFP_GRT_ADJUST_MET4)
set_routing_layers -signal met1-met4 -clock met3-met4

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# met4 obstructions beside the SRAMs' long-side pins, so that the router
# reaches each pin along its centre line (flow/sram_pin_access.tcl)
source $::env(CFP_FLOW_DIR)/sram_pin_access.tcl

# Clock trunks without the tree's double-spacing rule
# With the rule, global routing of the congested spine restarted its
# overflow rounds each time it dropped the rule from a few more trunks
# (110 rounds in 55 minutes on run spine-11-cts, unfinished).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 930 "pre_global_route.tcl: non-default rule taken off $ndr_nets clock nets"
