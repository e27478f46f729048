set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# worst drop of a rail and the drop at each terminal of the named cells
proc read_drops {path supply cells} {
  set handle [open $path]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    close $handle
    error "$path has columns $header"
  }
  set worst -1.0
  set place {}
  set named {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $handle
      error "cannot read line of $path: $line"
    }
    set drop [expr {abs($supply - [lindex $fields 5])}]
    if {[lindex $fields 0] in $cells} {
      dict set named [lindex $fields 0] [format %.2f [expr {1000.0 * $drop}]]
    }
    if {$drop > $worst} {
      set worst $drop
      set place [lrange $fields 0 4]
    }
  }
  close $handle
  if {$worst < 0} {
    error "$path has no terminals"
  }
  return [list $worst $place $named]
}

set supply_volts 1.20
set ir_limit_pct 1.6
set annotation_min_pct 95.0
set scope hanoi_tb/dut
set feed_drop_mv 1.0
set feed_count 5
set started [clock seconds]

if {[catch {
  source [file dirname [info script]]/../flow/common.tcl
  foreach name {IR_ODB IR_ACTIVITY IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  foreach path [list $::env(IR_ODB) $::env(IR_ACTIVITY)] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  set out $::env(IR_OUT)
  file mkdir $out

  # typical corner
  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
  read_db $::env(IR_ODB)
  read_constraints
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # parasitics
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] != "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    puts "parasitics extracted from the routing"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement, the database is not routed"
  }

  # activity of the window
  read_saif -scope $scope $::env(IR_ACTIVITY)
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  puts -nonewline $annotation
  if {![regexp {unannotated\s+(\d+)} $annotation match missing]} {
    error "no annotation counts in report_activity_annotation"
  }
  if {![regexp {saif\s+(\d+)} $annotation match annotated]} {
    set annotated 0
  }
  set pins [expr {$annotated + $missing}]
  set annotation_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "activity of %d of %d pins from %s (%.1f%%)" $annotated $pins $::env(IR_ACTIVITY) $annotation_pct]
  if {$annotation_pct < $annotation_min_pct} {
    error [format "activity covers %.1f%% of the pins, at least %.0f%% needed" $annotation_pct $annotation_min_pct]
  }

  # power
  report_power > $out/power.txt
  report_power
  lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
  set macro [lindex [sta::design_power [sta::cmd_scene]] 19]
  set pad [lindex [sta::design_power [sta::cmd_scene]] 23]
  puts [format "power %.2f mW, of which macros %.2f mW (an estimate from the SRAM Liberty) and pads %.2f mW (left out of the grid)" \
    [expr {1000 * $total}] [expr {1000 * $macro}] [expr {1000 * $pad}]]

  # The when conditions of the macros' clock pins are weighed with enables
  # taken as independent, which gives less than the counted accesses. Each
  # macro is raised to the power of its counted accesses in this window, from
  # the table of make sram-power. The counts follow the bench, not the layout.
  set window [file rootname [file tail $::env(IR_ACTIVITY)]]
  set table_path [file dirname [info script]]/sram_power.tsv
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getName]
    }
  }
  set added 0.0
  set corrected {}
  set handle [open $table_path]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [string match "window\t*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]
        || ![string is double -strict [lindex $fields 4]] || [lindex $fields 4] < 0
        || ![string is double -strict [lindex $fields 5]] || [lindex $fields 5] < 0} {
      close $handle
      error "cannot read line of $table_path: $line"
    }
    lassign $fields row_window name master flow_mw expected_mw added_mw
    if {$row_window ne $window} {
      continue
    }
    set cell [get_cells -quiet $name]
    if {$name ni $macros || $cell eq "" || $name in $corrected} {
      close $handle
      error "$table_path names $name twice or as no macro of the database"
    }
    set own_mw [expr {1000.0 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
    set added_mw [expr {max(0.0, $expected_mw - $own_mw)}]
    set_pdnsim_inst_power -inst $name -power [expr {($own_mw + $added_mw) / 1000.0}]
    puts [format "macro %s %.3f mW, %.3f mW with counted accesses" $name $own_mw [expr {$own_mw + $added_mw}]]
    set added [expr {$added + $added_mw}]
    lappend corrected $name
  }
  close $handle
  foreach name $macros {
    if {$name ni $corrected} {
      error "$table_path has no row of $name in window $window"
    }
  }
  puts [format "power with counted SRAM accesses %.2f mW, of which macros %.2f mW (%.2f mW added from %s)" \
    [expr {1000 * $total + $added}] [expr {1000 * $macro + $added}] $added [file tail $table_path]]

  # The pad cells' own current is drawn from their own supplies, so it is
  # taken off the core grid.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad]} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
  }

  # static drop and currents, fed at the core supply pads
  set_pdnsim_net_voltage -net VDD -voltage $supply_volts
  set_pdnsim_net_voltage -net VSS -voltage 0.0

  # The solver holds the core supply pad cells at the supply. A pad without
  # its bond pad is not fed, so it is counted as missing.
  foreach {net supply master} [list VDD $supply_volts sg13g2_IOPadVdd VSS 0.0 sg13g2_IOPadVss] {
    set feeds {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        lappend feeds [$inst getName]
      }
    }
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv \
      -enable_em -em_outfile $out/$net.current.csv
    lassign [read_drops $out/$net.voltage.csv $supply $feeds] drop place feed_drops
    set drop_pct [expr {100.0 * $drop / $supply_volts}]
    set bonded 0
    foreach pad $feeds {
      if {[$block findInst IO_BOND_$pad] == "NULL"} {
        fail "$net pad $pad has no bond pad"
      } elseif {![dict exists $feed_drops $pad]} {
        fail "$net pad $pad has no terminal in $out/$net.voltage.csv"
      } elseif {[dict get $feed_drops $pad] > $feed_drop_mv} {
        fail "$net pad $pad is [dict get $feed_drops $pad] mV off the supply, so it is no feed point"
      } else {
        incr bonded
      }
    }
    if {$bonded != $feed_count} {
      fail "$net is fed at $bonded bonded pads, $feed_count core supply pads expected"
    }
    puts "$net feed pads and their drop in mV: $feed_drops"
    set line [format "%s worst static drop %.2f mV (%.3f%%, limit %.1f%%) at %s" \
      $net [expr {1000.0 * $drop}] $drop_pct $ir_limit_pct [join $place " "]]
    if {$drop_pct > $ir_limit_pct} {
      fail $line
    } else {
      puts "pass $line"
    }
  }
} message]} {
  fail "grid check could not run: $message"
}

set elapsed [expr {[clock seconds] - $started}]
if {$failures} {
  puts "grid IR: FAIL, $failures failed ($elapsed s)"
  exit 1
}
puts "grid IR: PASS ($elapsed s)"
