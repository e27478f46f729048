source [file dirname [info script]]/common.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

if {[catch {
  load_stage $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # constraints that match nothing
  sta::redirect_string_begin
  set sdc_error [catch {read_constraints} sdc_message]
  set sdc_log [sta::redirect_string_end]
  puts -nonewline $sdc_log
  if {$sdc_error} {
    fail "sdc: $sdc_message"
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-\d+\].*(not found|no valid objects)} $line]} {
      fail "sdc: $line"
    }
  }

  # unconstrained endpoints and unclocked registers
  # A forwarded clock's own output port has no output delay. Sign-off does not
  # count it, so it is left out here too.
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $clock is_generated] && [get_ports -quiet [get_full_name $source]] != {}} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set endpoint_log [sta::redirect_string_end]
  set unconstrained {}
  foreach line [split $endpoint_log "\n"] {
    if {[regexp {^  (\S+)$} $line match endpoint] && $endpoint ni $clock_ports && ![string match spare* $endpoint]} {
      lappend unconstrained $endpoint
    }
  }
  puts "unconstrained endpoints: [llength $unconstrained] (forwarded clock ports left out: $clock_ports)"
  foreach endpoint [lrange $unconstrained 0 19] {
    puts "  $endpoint"
  }
  if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, the first [lindex $unconstrained 0]"
  }
  sta::redirect_string_begin
  set clean [check_setup -verbose -generated_clocks]
  set setup_log [sta::redirect_string_end]
  puts -nonewline $setup_log
  if {!$clean} {
    fail "check_setup: [lindex [split [string trim $setup_log] "\n"] 0]"
  }

  # The spare flip-flops have their clock pins tied low until a metal-only
  # change uses them, so those pins are left out of the unclocked list by name.
  sta::redirect_string_begin
  check_setup -verbose -no_clock
  set clock_log [sta::redirect_string_end]
  set unclocked {}
  set spare_clocks 0
  foreach line [split $clock_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line match pin]} {
      continue
    }
    if {[string match spare*/CLK $pin]} {
      incr spare_clocks
    } else {
      lappend unclocked $pin
    }
  }
  puts "unclocked register pins: [llength $unclocked] (spare flip-flop clock pins left out: $spare_clocks)"
  if {[llength $unclocked]} {
    fail "[llength $unclocked] unclocked register pins, the first [lindex $unclocked 0]"
  }
  if {$spare_clocks == 0 && [string trim $clock_log] ne ""} {
    fail "check_setup -no_clock: [lindex [split [string trim $clock_log] "\n"] 0]"
  }

  # macros
  set core [$block getCoreArea]
  set grid [expr {round($manufacturing_grid * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $site || ($y - [$core yMin]) % $row} {
      fail "macro $name is off the placement site grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "macro $name is turned to [$inst getOrient], which puts its pins on a side"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] == 0} {
    fail "no macro in the design"
  }

  # supply pins on nets of their kind
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] != $type} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }

  # legal cell placement
  if {[catch {check_placement -verbose} message]} {
    fail "cell placement is not legal: $message"
  }

  # grid connectivity
  # Cells reach the rails through their rows, which the legality check holds.
  # Macros and pads must reach the grid themselves.
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
      fail "power grid $net_name: $message"
    }
    set error_file $build_dir/reports/grid_$net_name.rpt
    file delete $error_file
    catch {check_power_grid -net $net_name -error_file $error_file}
    if {[file exists $error_file]} {
      set handle [open $error_file]
      set text [read $handle]
      close $handle
      foreach {match inst_name} [regexp -all -inline {Unconnected instance\s+srcs: inst:(\S+)} $text] {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
        if {$inst != "NULL" && ([[$inst getMaster] isBlock] || [[$inst getMaster] isPad])} {
          fail "[$inst getName] is not connected to the $net_name grid"
        }
      }
    }
  }
} message]} {
  fail "check could not run: $message"
}

if {$failures} {
  puts "placement checks: $failures failed"
  exit 1
}
puts "placement checks: passed"
