source [file dirname [info script]]/common.tcl
load_stage $build_dir/3_3_place_resized.odb

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_spares
write_db $build_dir/3_4_place_dp.odb
