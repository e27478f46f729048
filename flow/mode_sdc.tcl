source [file dirname [info script]]/common.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# one mode a session
# Each mode's SDC is read on its own and written flat against the final
# netlist, so that integration gets one file a mode.
set mode $::env(VIEW_MODE)
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_corner slow].lib
}
read_db $build_dir/final.odb

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
