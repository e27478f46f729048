source [file dirname [info script]]/common.tcl
load_stage $build_dir/3_4_place_dp.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc repair_setup {} {
  global repair_setup_margin repair_tns_percent repair_max_passes
  report_worst_slack -max -digits 3
  repair_timing -setup -verbose \
    -setup_margin $repair_setup_margin \
    -repair_tns $repair_tns_percent \
    -max_passes $repair_max_passes
  report_worst_slack -max -digits 3
  report_tns -digits 1
}

# setup repair on placement parasitics
estimate_parasitics -placement
repair_setup
detailed_placement

# setup repair on global-route parasitics
# Slice logic that spills out of its channel reaches the macro pins around or
# over the macros, which block Metal1 to Metal4. The placement estimate misses
# that detour by up to 5 ns, and the detour a net takes changes once repair has
# touched its neighbours, so each round starts from a fresh global route.
for {set round 0} {$round < $repair_route_rounds} {incr round} {
  global_route -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing
  repair_setup
  detailed_placement
}

# legalization check
optimize_mirroring
check_placement -verbose
global_connect

check_spares
write_db $build_dir/3_5_place_repaired.odb
