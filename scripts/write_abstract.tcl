# ===========================================================================
# write_abstract.tcl: abstract LEF of a block database
# ===========================================================================
set root [file normalize [file join [file dirname [info script]] ..]]
set odb_file $root/build/flow/results/sky130hd/cfp/base/6_final.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb_file $::env(ODB)
}
if {![file exists $odb_file]} {
  puts "write_abstract: no database $odb_file"
  exit 1
}
if {![info exists ::env(LEF)] || $::env(LEF) eq ""} {
  puts "write_abstract: LEF is not set"
  exit 1
}

read_db $odb_file
file mkdir [file dirname $::env(LEF)]
write_abstract_lef -bloat_occupied_layers $::env(LEF)

if {![file exists $::env(LEF)] || [file size $::env(LEF)] == 0} {
  puts "write_abstract: $::env(LEF) was not written"
  exit 1
}
puts "write_abstract: $::env(LEF) from $odb_file"
