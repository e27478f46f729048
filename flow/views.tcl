source [file dirname [info script]]/common.tcl
set views_dir $build_dir/views
file mkdir $views_dir

# one corner a session
# With two corners loaded, write_timing_model gives the fast model the slow
# corner's clock-to-output delays, so each corner is written in a session of
# its own (VIEW_CORNER).
set corner $::env(VIEW_CORNER)
set view_libs [dict merge $corner_libs [dict create typ [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]]]
set view_sram_corner [dict merge $sram_corner {typ typ_1p20V_25C}]
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $view_sram_corner $corner].lib
}
read_db $build_dir/final.odb

# parasitics
# The platform has one extraction model. Sign-off scales its capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, and each view's SPEF
# carries the same scale in its C_UNIT.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $views_dir/${design}_$corner.spef
write_spef $spef

set in [open $spef]
set text [read $in]
close $in
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  error "$spef has no C_UNIT of 1 PF"
}
set cap_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set out [open $spef w]
puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale PF"]
close $out
unset text
read_spef $spef

# functional constraints
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# views that do not depend on the corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $build_dir/final.v $views_dir/$design.v
  write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
}

# timing model
# Source latency is set to zero because write_timing_model would add it to
# every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
