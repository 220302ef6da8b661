# ===========================================================================
# extract.tcl: SPEF of one corner from a routed database
# ===========================================================================
# One corner per session, because the extractor keeps every corner that
# is defined in it.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
switch -- $::env(CORNER) {
  slow    { set rules $rules/rules.openrcx.sky130A.max.calibre }
  fast    { set rules $rules/rules.openrcx.sky130A.min.calibre }
  default { error "extract.tcl: CORNER must be slow or fast, not '$::env(CORNER)'" }
}
read_db $::env(ODB)
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
if { ![file isfile $::env(SPEF)] || [file size $::env(SPEF)] == 0 } {
  error "extract.tcl: nothing extracted from $::env(ODB)"
}
