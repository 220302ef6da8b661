# ===========================================================================
# synth.tcl: the flow's synthesis with scan flip-flops mapped in
# ===========================================================================
# Every flip-flop becomes its scan twin before the tie cells are mapped, so
# that the area at synthesis, and with it the outline, holds the scan
# flops. SCE goes to scan_en and SCD to the flop's own output until the
# chains are stitched by location in the layout flow.
proc hilomap { args } {
  techmap -map $::env(CFP_FLOW_DIR)/scan_cells.v
  set flops [tee -q -s result.string select -list \
    t:sky130_fd_sc_hd__sdf* t:sky130_fd_sc_hd__sedf*]
  yosys cd $::env(DESIGN_NAME)
  foreach flop $flops {
    connect -port [lindex [split $flop /] end] SCE scan_en
  }
  yosys cd
  puts "synth.tcl: [llength $flops] scan flip-flops"
  yosys hilomap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
