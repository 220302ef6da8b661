# ===========================================================================
# eco_names.tcl: status synchronizer names on a routed database
# ===========================================================================
# fallback-30 was routed before the status request's two flops moved into
# cfp_sync. Logic and layout stay as they are, and the flops, their net and
# the routed SDC take the names that synthesis of the current RTL gives, so
# that equivalence pairs the registers.
set odb_file $::env(ODB)
set sdc_file $::env(SDC)
read_db $odb_file
set block [ord::get_db_block]

# Old and new names
set renames {
  inst {u_config.snapshot_meta$_DFF_P_}    {u_config.u_status_sync.meta$_DFF_P_}
  inst {u_config.snapshot_request$_DFF_P_} {u_config.u_status_sync.q$_DFF_P_}
  net  {u_config.snapshot_meta}            {u_config.u_status_sync.meta}
}

set sdc_map {}
foreach {kind old new} $renames {
  if { $kind eq "inst" } {
    set object [$block findInst $old]
    lappend sdc_map "$old/" "$new/"
  } else {
    set object [$block findNet $old]
  }
  if { $object eq "NULL" } {
    utl::error FLW 997 "eco_names: no $kind $old in $odb_file"
  }
  if { ![$object rename $new] } {
    utl::error FLW 998 "eco_names: $kind $old not renamed to $new"
  }
  utl::info FLW 999 "eco_names: $kind $old is now $new"
}

# Routed SDC
set channel [open $sdc_file r]
set constraints [read $channel]
close $channel
set channel [open $sdc_file w]
puts -nonewline $channel [string map $sdc_map $constraints]
close $channel

write_db $odb_file
