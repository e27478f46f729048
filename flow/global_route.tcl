source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/hold.tcl
load_stage $build_dir/4_3_shift_hold.odb
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports

# routing settings
set diode_cell sg13g2_antennanp
set diode_pin A
set antenna_iterations 5
set antenna_ratio_margin 30
set congestion_iterations 50
set hold_margin 0.05
set hold_rounds 3
set hold_cell sg13g2_dlygate4sd3_1
# Run r07: a 520 um net from a sg13g2_xor2_1 read 1.97 ns of slew here and
# 3.60 ns in sign-off's extraction at the slow corner (limit 2.507), and SRAM
# outputs read 80 fF against 64. Slew is repaired with a margin of 40% and
# capacitance with 30%.
set slew_margin 40
set cap_margin 30

# routing resources
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# macro pin diodes
# The SRAM abstracts carry no antenna values, so check_antennas cannot see a
# long net that ends on a macro pin. A diode is placed beside every macro input
# and beside every gate input that a macro output drives. Pins held by tie
# cells have short nets and are left out.
set diode_master [[ord::get_db] findMaster $diode_cell]
set diode_count 0
proc add_diode {net x y} {
  global block diode_master diode_pin diode_count
  set diode [odb::dbInst_create $block $diode_master macro_diode_[incr diode_count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $diode_pin] connect $net
}
proc tied {net} {
  global tie_high tie_low
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "placed $diode_count macro pin diodes"
detailed_placement
check_placement -verbose
global_connect

# global route
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $report_dir/grt_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repair with routed parasitics
# The hold check of the report outputs is dropped in this session, as in the
# tree repair, because two corners in one session mix the rpt_clk latency.
# test_mode is a constant by case analysis, which repair_design skips; its net
# to the clock and reset mux selects read 3.17 ns here in run r07, after the
# tree moved its loads, so it is freed for this repair.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -verbose
set_false_path -hold -to [get_ports {rpt_data[*] rpt_valid}]
# Hold is repaired in rounds: in run r10 the first round left a scan input
# at -0.10 ns once the new cells had their global routes, and in a later
# incremental session neither repair_timing nor find_timing_paths saw it. The
# endpoints of each later round are therefore listed on the global routes
# before the incremental session opens.
repair_timing -hold -verbose -hold_margin $hold_margin
set hold_cell_count [repair_hold_endpoints $hold_margin $hold_cell 8 grt_hold_0]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
estimate_parasitics -global_routing
for {set round 1} {$round < $hold_rounds} {incr round} {
  set pins [hold_endpoints $hold_margin]
  puts [format "hold round %d: worst hold slack %.3f ns, %d endpoints within the margin" $round \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [llength $pins]]
  if {[llength $pins] == 0} {
    break
  }
  global_route -start_incremental
  incr hold_cell_count [insert_hold_cells $pins $hold_cell grt_hold_$round]
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
}
puts "$hold_cell_count delay cells on hold endpoints that repair_timing left"

# electrical repair once more
# Run r11: sign-off found 10 pins over the slew limit at the slow corner (worst
# _099738_/B 2.834 ns against 2.507) and 3 over capacitance. The hold rounds
# come after the first repair_design, so it runs once more on their global
# routes. (After repair_antennas, estimate_parasitics stops with EST-0104.)
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt
estimate_parasitics -global_routing

# antennas
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $report_dir/grt_antennas.txt
global_connect

# timing at each corner
estimate_parasitics -global_routing
set handle [open $report_dir/global_route.txt w]
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  puts $handle [format "%-5s setup wns ns %8.3f tns ns %10.2f hold wns ns %8.3f tns ns %10.2f" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
}
puts $handle "macro pin diodes $diode_count"
puts $handle "delay cells on hold endpoints that repair_timing left $hold_cell_count"
close $handle
report_checks -path_delay max -scenes slow -group_path_count 3 -format end > $report_dir/global_route_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $report_dir/global_route_endpoints.txt
report_checks -path_delay max -scenes slow -fields {capacitance slew fanout} > $report_dir/global_route_worst_path.txt

check_spares
write_db $build_dir/5_1_grt.odb
