source [file dirname [info script]]/common.tcl

read_layouts
read_libraries
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# die and core
set core_offset [expr {($die_side - $core_side) / 2}]
set core_x0 [expr {round($core_offset / $site_width) * $site_width}]
set core_y0 [expr {round($core_offset / $row_height) * $row_height}]
set core_width [expr {round($core_side / $site_width) * $site_width}]
set core_height [expr {round($core_side / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site $place_site

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro sizes
foreach {role master} {
  symbuf RM_IHPSG13_1P_1024x32_c2_bm_bist
  delay RM_IHPSG13_2P_256x32_c2_bm_bist
  accum RM_IHPSG13_1P_1024x64_c2_bm_bist
} {
  set lib_master [[ord::get_db] findMaster $master]
  set width($role) [expr {double([$lib_master getWidth]) / $dbu}]
  set height($role) [expr {double([$lib_master getHeight]) / $dbu}]
}

# macro columns, as origins from the core origin
# Every macro keeps its halo from the core edge and from its neighbours.
# Positions are snapped away from the nearer core edge, so that no halo or
# channel shrinks, and the fft column takes what is left.
set symbuf_x [snap_up $macro_halo $site_width]
set accum_x(east) [snap [expr {$core_width - $macro_halo - $width(accum)}] $site_width]
set accum_x(west) [snap [expr {$accum_x(east) - $accum_channel - 2 * $macro_halo - $width(accum)}] $site_width]
set fft_x0 [expr {$symbuf_x + $width(symbuf) + $macro_halo}]
set fft_x1 [expr {$accum_x(west) - $macro_halo}]
set quadrant_x0 [expr {$accum_x(west) + $width(accum) + $macro_halo}]

# macro rows
set symbuf_y(u_sb3) [snap_up $macro_halo $row_height]
set symbuf_y(u_sb2) [snap_up [expr {$symbuf_y(u_sb3) + $height(symbuf) + $symbuf_channel}] $row_height]
set symbuf_y(u_sb0) [snap [expr {$core_height - $macro_halo - $height(symbuf)}] $row_height]
set symbuf_y(u_sb1) [snap [expr {$symbuf_y(u_sb0) - $symbuf_channel - $height(symbuf)}] $row_height]
set delay_y [snap_up [expr {$symbuf_y(u_sb2) + $height(symbuf) + 2 * $macro_halo}] $row_height]
set accum_y(north,g0) [snap [expr {$core_height - $macro_halo - $height(accum)}] $row_height]
set accum_y(north,g1) [snap [expr {$accum_y(north,g0) - $slice_channel - $height(accum)}] $row_height]
set accum_y(south,g1) [snap_up $macro_halo $row_height]
set accum_y(south,g0) [snap_up [expr {$accum_y(south,g1) + $height(accum) + $slice_channel}] $row_height]

# free bands
set capture_y0 [expr {$delay_y + $height(delay) + $macro_halo}]
set capture_y1 [expr {$symbuf_y(u_sb1) - $macro_halo}]
set quadrant_y1 [expr {$accum_y(north,g1) - $macro_halo}]

# pad spans in die coordinates
set span(symbuf_column) [list $core_x0 [expr {$core_x0 + $fft_x0}]]
set span(fft_column) [list [expr {$core_x0 + $fft_x0}] [expr {$core_x0 + $fft_x1}]]
set span(quadrant_columns) [list [expr {$core_x0 + $quadrant_x0}] $core_x1]
set span(quadrant_rows) [list $core_y0 [expr {$core_y0 + $quadrant_y1}]]
set span(capture_band) [list [expr {$core_y0 + $capture_y0}] [expr {$core_y0 + $capture_y1}]]

source [file dirname [info script]]/pads.tcl
source [file dirname [info script]]/macros.tcl

# rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# revision field
# The tie cells of ID[3:0] are made dont_touch before any tie repair, because a
# metal-only change marks a revision by moving a bit to the spare tie cell of
# the other value beside it.
set revision_count 0
foreach inst [$block getInsts] {
  if {[string match $revision_tie_pattern [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_count
  }
}
if {$revision_count != 4} {
  error "found $revision_count revision tie cells, not 4"
}

# netlist cleanup
remove_buffers
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

write_db $build_dir/2_1_floorplan.odb
