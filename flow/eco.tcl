# Repair on the routed database: the slew and capacitance misses that only
# the extracted wires show, and hold endpoints within the margin.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/route_rounds.tcl
load_stage $build_dir/5_2_route.odb
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set block [ord::get_db_block]
set report_dir $build_dir/reports

# net names
# A net that shares its name with an instance (the lockup latch tie cells)
# makes SPEF and Verilog readers mistake its nodes for pins, so it is renamed
# here as in the final stage, and the database is written for the extraction.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename [$inst getName]_net
  }
}
write_db $build_dir/eco_input.odb

# eco settings
# Sign-off extracts the routed wires with the kit's OpenRCX rules and scales
# the capacitance of the nominal extraction by 1.12 at the slow corner and by
# 0.88 at the fast one (the C_UNIT of its SPEF files). The same scaling is
# applied here, so that the repair sees sign-off's figures, and a small margin
# is kept on top.
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set corner_cap_scale {slow 1.12 fast 0.88}
set slew_margin 10
set cap_margin 10
set hold_margin 0.03
set hold_cell sg13g2_dlygate4sd3_1
set extract_script [file join [file dirname [info script]] extract.tcl]

# The wires are extracted from the written database in a session of its own
# (see extract.tcl), and the SPEF is read once for each corner with its scale.
proc extract {odb label} {
  global rcx_rules build_dir corner_cap_scale extract_script
  set spef $build_dir/eco_$label.spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_RULES) $rcx_rules
  set ::env(EXTRACT_SPEF) $spef
  exec [info nameofexecutable] -exit -no_splash $extract_script >@ stdout 2>@ stderr
  set in [open $spef]
  set text [read $in]
  close $in
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "$spef has no C_UNIT of 1 PF"
  }
  dict for {corner scale} $corner_cap_scale {
    set scaled $build_dir/eco_${label}_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $scaled
  }
}

proc timing_summary {label} {
  set line [format "%-8s" $label]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format "  %s setup %7.3f hold %7.3f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  return $line
}

# Pins over the Liberty slew and capacitance limits, pad pins left out (their
# board load is sign-off's [[timing.macro_pin]] entry, not a repair target).
proc electrical_violators {} {
  set pins {}
  foreach kind {max_slew max_capacitance} {
    foreach corner {slow fast} {
      sta::redirect_string_begin
      set failed [catch {report_check_types -$kind -violators -corner $corner} message]
      set report [sta::redirect_string_end]
      if {$failed} {
        error "report_check_types -$kind at $corner: $message"
      }
      foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+ \(VIOLATED\)$} $report] {
        if {![string match *u_io/pad $pin]} {
          dict set pins "$kind $corner $pin" 1
        }
      }
    }
  }
  return [dict keys $pins]
}

# timing on the routed wires
set_false_path -hold -to [get_ports {rpt_data[*] rpt_valid}]
extract $build_dir/eco_input.odb routed
set summary [list [timing_summary routed]]
set violators [electrical_violators]
lappend summary "routed   [llength $violators] slew or capacitance violations: [join [lrange $violators 0 9] {, }]"
puts [join $summary \n]

# legalization of new and resized cells only
# The wires of every net on a new or resized cell are then routed again.
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalize_changed {before} {
  set block [ord::get_db_block]
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
  }
  return [list $changed $touched]
}

# cells before the repair
set before [cell_masters]

# repair
remove_plain_fill
global_route -start_incremental

# pin locations
proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# clock pin slew
# The tree stage holds clock pin slew within 0.15 ns at the slow corner on the
# placement estimate, but sign-off's extraction of run r20's layout found 29
# register clock pins over its limit of 0.15 ns at the typical corner (up to
# 0.212 ns), on leaves whose wires detour. Each tree buffer that drives a clock
# pin over 0.15 ns at the slow corner on the extracted wires is sized up, at
# most to sg13g2_buf_16. Registers still over behind the largest buffer then
# get a buffer of their own beside them, since the wire, not the driver, sets
# their slew. Run r28 looked for those before sizing, so a leaf that was sized
# up to sg13g2_buf_16 here kept its registers over the limit: sign-off read
# 243.6 ps at u_core.u_symbuf.u_sb3.bist_data_q_reg. Sizing keeps the
# extracted wires, which an insertion would cut, so it comes first, and the
# whole step comes before the other repairs, so that hold repair sees the
# new clock buffers.
set clock_slew_limit 0.15
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_resized {}
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $clock_slew_limit} {
      continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set index [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
        if {$index >= 0 && $index < [llength $clock_sizes] - 1} {
          dict set drivers [$inst getName] [list $inst [lindex $clock_sizes [expr {$index + 1}]]]
        }
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name entry} $drivers {
    lassign $entry inst size
    $inst swapMaster [[ord::get_db] findMaster $size]
    dict set clock_resized $name $size
  }
}
set clock_over {}
set far_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $clock_slew_limit} {
    continue
  }
  set far 0
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq [lindex $clock_sizes end]} {
      dict lappend far_sinks [[$iterm getNet] getName] $iterm
      set far 1
    }
  }
  if {!$far} {
    lappend clock_over [get_full_name $pin]
  }
}
set clock_pin_count 0
dict for {net_name sinks} $far_sinks {
  set locations [lmap sink $sinks {iterm_location $sink}]
  set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / [llength $sinks]}]
  insert_buffer -net $net_name -load_pins [lmap sink $sinks {$sink getName}] \
    -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name eco_clock_pin
  incr clock_pin_count
}
puts "eco: [dict size $clock_resized] clock tree buffers sized up for slew, $clock_pin_count clock buffers beside far registers, [llength $clock_over] clock pins over with neither: [lrange $clock_over 0 9]"

# driver buffers
# Run r13, the first of this stage, left u_core.u_slice2.total_sat_reg/Q at
# 323.2 fF against 300: repair_design could not resize the scan flops (they
# were dont_use then), and it did not buffer the long wire next to the driver, which
# carries the load. Each net over a limit on the extracted wires therefore
# gets a buffer beside its driver that takes all its loads. Brackets are
# escaped in instance names only, since a macro's bus pin keeps its index.
set driver_buffer sg13g2_buf_4
proc buffer_drivers {violators} {
  global driver_buffer
  set block [ord::get_db_block]
  set violating_nets {}
  foreach entry $violators {
    set name [lindex $entry 2]
    set slash [string last / $name]
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [sta::sta_to_db_pin [get_pins $instance/[string range $name [expr {$slash + 1}] end]]]
    dict set violating_nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set buffered {}
  dict for {net_name net} $violating_nets {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      } elseif {[$pin isInputSignal]} {
        lappend loads [$pin getName]
      }
    }
    if {$driver eq "NULL"} {
      error "net $net_name has no driver"
    }
    lassign [iterm_location $driver] x y
    insert_buffer -net $net_name -load_pins $loads -buffer_cell $driver_buffer \
      -location [list $x $y] -buffer_name eco_driver
    dict set buffered $net_name [$driver getName]
  }
  return $buffered
}
set buffered [buffer_drivers $violators]
puts "eco: [dict size $buffered] nets buffered at their drivers: [dict values $buffered]"

# test_mode is freed for repair_design, as in the earlier stages.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
set_case_analysis 0 [get_ports test_mode]
set hold_count [repair_hold_endpoints $hold_margin $hold_cell 4 eco_hold]
puts "eco: $hold_count delay cells on hold endpoints"

lassign [legalize_changed $before] changed touched
puts "eco: [llength $changed] new or resized cells"
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# fill, detailed route and antennas
place_fillers
route_with_antennas eco
lassign [route_checks eco] unrouted violations

check_spares
write_db $build_dir/6_1_eco.odb

# timing after the eco, on the written database
extract $build_dir/6_1_eco.odb eco
lappend summary [timing_summary eco]
set clock_over_eco {}
foreach pin [sta::all_registers -clock_pins] {
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] && [get_property $pin slew_max] > $clock_slew_limit} {
    lappend clock_over_eco [get_full_name $pin]
  }
}
lappend summary "eco      [llength $clock_over_eco] register clock pins over $clock_slew_limit ns at either corner, macros aside: [join [lrange $clock_over_eco 0 9] {, }]"
set violators [electrical_violators]
lappend summary "eco      [llength $violators] slew or capacitance violations: [join [lrange $violators 0 9] {, }]"

# closing rounds
# repair_design judges the nets on estimated wires, and the stage's routing
# moves nets, or their neighbours, that lay just under a limit on the routed
# wires. Each net still over a limit on the extraction of the written
# database is buffered at its driver, and the new cells are legalized and
# their nets routed and extracted again, for up to close_rounds rounds.
set close_rounds 2
set close_buffered 0
for {set round 1} {$round <= $close_rounds && [llength $violators] > 0} {incr round} {
  set before [cell_masters]
  remove_plain_fill
  global_route -start_incremental
  set round_buffered [buffer_drivers $violators]
  incr close_buffered [dict size $round_buffered]
  puts "eco: closing round $round: [dict size $round_buffered] nets buffered at their drivers: [dict values $round_buffered]"
  lassign [legalize_changed $before] round_changed round_touched
  global_route -end_incremental
  place_fillers
  route_with_antennas eco_close$round
  lassign [route_checks eco_close$round] unrouted violations
  check_spares
  write_db $build_dir/6_1_eco.odb
  extract $build_dir/6_1_eco.odb close$round
  lappend summary [timing_summary close$round]
  set violators [electrical_violators]
  lappend summary "close$round   [llength $violators] slew or capacitance violations: [join [lrange $violators 0 9] {, }]"
}
set handle [open $report_dir/eco.txt w]
puts $handle [join $summary \n]
puts $handle "nets buffered at their drivers [dict size $buffered]"
puts $handle "nets buffered at their drivers in closing rounds $close_buffered"
puts $handle "new or resized cells [llength $changed]"
puts $handle "delay cells on hold endpoints $hold_count"
puts $handle "clock tree buffers sized up for slew [dict size $clock_resized]"
puts $handle "clock buffers beside far registers $clock_pin_count"
puts $handle "clock pins over the slew limit with neither [llength $clock_over]"
puts $handle "nets routed again [dict size $touched]"
puts $handle "unrouted nets $unrouted"
puts $handle "router violations $violations"
close $handle
puts [join $summary \n]
