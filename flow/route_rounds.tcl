# Detailed routing with its antenna rounds and checks, shared by the routing
# stage (detail_route.tcl) and the repair stage (eco.tcl).
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set diode_cell sg13g2_antennanp
set route_end_iteration 64
set antenna_rounds 3

# Fillers go in before routing, where they route clean.
proc place_fillers {} {
  global filler_cells
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
}

# Plain fill only is taken out before a repair or an antenna round. Decap
# cells share its class (CORE SPACER), so remove_fillers would take them too.
proc remove_plain_fill {} {
  global filler_cells
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $filler_cells} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "removed $removed fill cells"
}

# Detailed route, then a round of diodes and another detailed route for as
# long as antenna violations remain, up to antenna_rounds. The router's
# markers go to LABEL_drc.rpt and the antenna report to LABEL_antennas.txt.
proc route_with_antennas {label} {
  global filler_cells diode_cell route_end_iteration antenna_rounds min_routing_layer max_routing_layer report_dir
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set options [list \
    -droute_end_iter $route_end_iteration \
    -output_drc $report_dir/${label}_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1]
  detailed_route {*}$options
  for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_plain_fill
    repair_antennas $diode_cell
    filler_placement $filler_cells
    global_connect
    detailed_route {*}$options
  }
  check_antennas -report_file $report_dir/${label}_antennas.txt
}

# Signal and clock nets with two or more pins and no wire, and the router's
# markers in LABEL_drc.rpt.
proc route_checks {label} {
  global report_dir
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set violations 0
  if {[file exists $report_dir/${label}_drc.rpt]} {
    set drc [open $report_dir/${label}_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $drc]]
    close $drc
  }
  return [list $unrouted $violations]
}
