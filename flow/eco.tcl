source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/hold.tcl
load_stage $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports

# eco settings
# Extraction here uses the platform's nominal rules at both corners, while
# sign-off scales them by about 11% towards each corner, so both margins are
# kept above that difference.
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set diode_cell sg13g2_antennanp
set setup_margin 0.1
set hold_margin 0.05
set slew_margin 20
set cap_margin 20
set route_end_iteration 64
set antenna_rounds 3
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal

proc extract {} {
  global rcx_rules build_dir
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/eco.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $build_dir/eco.spef
  }
}

proc timing_summary {label} {
  set line $label
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    append line [format "  %s setup %7.3f hold %7.3f" $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}]]
  }
  return $line
}

# net names
# A net that shares its name with an instance (the lockup latch tie cells)
# makes SPEF and Verilog readers mistake its nodes for pins, so it is renamed.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}

# timing on the routed wires
set_propagated_clock [all_clocks]
extract
set summary [list [timing_summary "routed"]]
puts [lindex $summary end]

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair
# test_mode is freed for repair_design, as in the earlier stages. The report
# outputs keep their hold check out of this session, as in the tree repair,
# because two corners in one session mix the rpt_clk latency.
remove_fillers
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -verbose -setup_margin $setup_margin -repair_tns 100
set_false_path -hold -to [get_ports {rpt_data[*] rpt_valid}]
repair_timing -hold -verbose -hold_margin $hold_margin

# hold endpoints that repair_timing leaves (see hold.tcl)
set hold_count [repair_hold_endpoints $hold_margin sg13g2_dlygate4sd3_1 8 eco_hold]
puts "eco: $hold_count delay cells on hold endpoints"

# legalization of new and resized cells only
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed new or resized cells"

# routing again
# The router reads the wires of a routed database back wrongly in a fresh
# session: on the routed chip of run r07, with nothing changed, one pass over
# it reported 495,480 markers, mostly on Metal1 and Metal2, and the
# incremental global route of the first version of this stage left 464,470.
# The placement is kept and every signal and clock wire of the core is routed
# again from a new global route. Nets between a pad and its bond pad keep
# their wires.
proc pad_only {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isPad] && [$master getName] ne "bondpad_70x70"} {
      return 0
    }
  }
  return 1
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && ![pad_only $net]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/eco_congestion.rpt \
  -verbose
global_connect

# detailed route and antennas
filler_placement $filler_cells
check_placement -verbose
global_connect
set route_options [list \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/eco_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas $diode_cell
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $report_dir/eco_antennas.txt

# checks
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set drc [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
}

# timing after the eco
extract
lappend summary [timing_summary "eco"]
set handle [open $report_dir/eco.txt w]
puts $handle [join $summary \n]
puts $handle "new or resized cells $changed"
puts $handle "nets routed again $rerouted"
puts $handle "unrouted nets $unrouted"
puts $handle "router violations $violations"
close $handle

write_db $build_dir/6_1_eco.odb
