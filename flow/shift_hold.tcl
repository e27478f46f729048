source [file dirname [info script]]/common.tcl
load_stage $build_dir/4_2_cts_repaired.odb
set_dont_use $layout_dont_use_cells
set report_dir $build_dir/reports

# shift constraints
# In test mode every clock mux selects core_clk, so registers of the sample,
# SPI and divider trees meet registers of the core tree, whose latency is
# 2 to 3 ns longer. Those paths get their hold repair here, under the shift
# constraints alone, and the functional repair before and after leaves them be.
read_sdc constraints/shift.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set hold_margin 0.1

# hold repair
estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -verbose -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

# timing at each corner
set handle [open $report_dir/shift_hold.txt w]
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts $handle [format "%-5s shift setup wns ns %8.3f hold wns ns %8.3f tns ns %10.2f" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
}
close $handle
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report_dir/shift_hold.txt

check_spares
write_db $build_dir/4_3_shift_hold.odb
