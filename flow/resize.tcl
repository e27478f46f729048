source [file dirname [info script]]/common.tcl
load_stage $build_dir/3_2_place_scan.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/tie_share.tcl

# electrical repair
# The scan enable and the long pad nets are left unbuffered until here, and
# their slews would hide every real path in the placement report.
# test_mode is a constant by case analysis, which repair_design skips, so it is
# freed here while its net of about 180 clock and reset mux selects is buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
global_connect
check_spares

write_db $build_dir/3_3_place_resized.odb
