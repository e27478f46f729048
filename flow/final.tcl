source [file dirname [info script]]/common.tcl

# The source is the repaired routing (6_1_eco.odb), passed as FINAL_SOURCE.
set source_odb $build_dir/6_1_eco.odb
if {[info exists ::env(FINAL_SOURCE)] && $::env(FINAL_SOURCE) ne ""} {
  set source_odb $::env(FINAL_SOURCE)
}
load_stage $source_odb
set block [ord::get_db_block]

# net names
# Verilog and SPEF have one name space for nets and instances, so a net named
# like an instance (the tie cells of the lockup latches) gets a suffix.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}

# supplies of late cells
global_connect
check_placement -verbose

write_db $build_dir/final.odb

# layout for streaming
# Routing obstructions are left out of the DEF because they are no layout.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "left [llength $obstructions] routing obstructions out of the DEF"
write_def $build_dir/final.def

# netlist

# Fillers, corners and bond pads have no function and stay out of the netlist.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER} || [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v
