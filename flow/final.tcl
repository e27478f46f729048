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

check_spares
write_db $build_dir/final.odb

# spare cells with their places
set dbu [$block getDbUnitsPerMicron]
set handle [open $build_dir/spare_cells.txt w]
puts $handle "# instance master x_um y_um orientation"
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  }
}
close $handle

# layout for streaming
# Routing obstructions are left out of the DEF because they are no layout.
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "left [llength $obstructions] routing obstructions out of the DEF"
write_def $build_dir/final.def

# netlist

# Fillers, corners and bond pads have no devices or no function and stay out of
# the netlist. Decap cells share the fillers' class but hold transistors, so
# they stay in for LVS.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    if {[$master getType] in {CORE_SPACER PAD_SPACER COVER} || [get_lib_cells -quiet [$master getName]] eq ""} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final.v
