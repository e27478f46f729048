source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_rounds.tcl
load_stage $build_dir/5_1_grt.odb
set report_dir $build_dir/reports

# decap, fill, detailed route and antennas
source [file dirname [info script]]/decap.tcl
place_fillers
route_with_antennas route

# checks
lassign [route_checks route] unrouted violations
set handle [open $report_dir/detail_route.txt w]
puts $handle "unrouted nets $unrouted"
puts $handle "router violations $violations"
close $handle
report_design_area

check_spares
write_db $build_dir/5_2_route.odb
