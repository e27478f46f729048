set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc side_of {inst} {
  set die [[ord::get_db_block] getDieArea]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

set port_sides {
  smp_* west
  rpt_* east
  core_clk north rst_n north spi_* north
  test_mode south scan_* south
}
set supply_pads {
  sg13g2_IOPadVdd {north 2 south 2 east 1 west 0}
  sg13g2_IOPadVss {north 2 south 2 east 1 west 0}
  sg13g2_IOPadIOVdd {north 1 south 1 east 1 west 1}
  sg13g2_IOPadIOVss {north 1 south 1 east 1 west 1}
}

# floorplan targets, in um
set die_target 3280.0
set core_target 2560.0
set halo_target 10.0
set channel_targets {symbuf_channel 100.0 slice_channel 200.0 accum_channel 80.0}

# Pins face the logic that uses them: each pair faces across its channel and
# the delay line faces north into the fft column.
set macro_orientations {
  *u_sb0* R0 *u_sb1* MX *u_sb2* R0 *u_sb3* MX
  *u_fft_delay* MX
  *u_acc_g0* R0 *u_acc_g1* MX
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc near {value target tolerance} {
  expr {$value >= $target && $value <= $target + $tolerance}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc through_buffers {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

if {[catch {
  source [file dirname [info script]]/../flow/common.tcl
  source $::env(CHECK_SETTINGS)
  load_stage $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # square die
  if {[$die dx] != [$die dy]} {
    fail "die is [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um, not square"
  }

  # die, core and floorplan settings
  set die_side [expr {[$die dx] / double($dbu)}]
  if {abs($die_side - $die_target) > 0.01} {
    fail "die side is $die_side um, the floorplan has $die_target"
  }
  foreach side [list [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] {
    if {abs($side - $core_target) > $row_height} {
      fail "core side is $side um, the floorplan has $core_target"
    }
  }
  if {$macro_halo < $halo_target} {
    fail "macro halo is $macro_halo um, the floorplan needs $halo_target"
  }
  foreach {setting target} $channel_targets {
    if {[set $setting] < $target} {
      fail "$setting is [set $setting] um, the floorplan needs $target"
    }
  }

  # utilization of cells and macros over the core
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isCore]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  puts [format "utilization %.1f%% (target %.0f%%, at most %.0f points below at placement)" \
    $utilization $utilization_target $utilization_margin]
  if {$utilization > $utilization_target || $utilization < $utilization_target - $utilization_margin} {
    fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" \
      $utilization [expr {$utilization_target - $utilization_margin}] $utilization_target]
  }

  # macro orientation and keep-outs
  set halo [expr {round($macro_halo * $dbu)}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set expected {}
    foreach {pattern orient} $macro_orientations {
      if {[string match $pattern $name]} {
        set expected $orient
      }
    }
    if {$expected == {}} {
      fail "macro $name has no place in the floorplan"
    } elseif {[$inst getOrient] != $expected} {
      fail "macro $name is [$inst getOrient], its pins must face the logic ($expected)"
    }
    set box [$inst getBBox]
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area_box [$blockage getBBox]
      if {![$blockage isSoft] && [$area_box xMin] <= [lindex $keepout 0] && [$area_box yMin] <= [lindex $keepout 1] \
          && [$area_box xMax] >= [lindex $keepout 2] && [$area_box yMax] >= [lindex $keepout 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "macro $name has no placement blockage over its $macro_halo um halo"
    }
    lappend keepouts $name $keepout
  }
  set slices {}
  foreach {name keepout} $keepouts {
    if {[regexp {u_slice(\d+)\.} $name match slice] && $slice ni $slices} {
      lappend slices $slice
    }
  }
  set facing_pairs [list *u_sb0* *u_sb1* $symbuf_channel *u_sb2* *u_sb3* $symbuf_channel]
  foreach slice [lsort -integer $slices] {
    lappend facing_pairs *u_slice${slice}.*u_acc_g0* *u_slice${slice}.*u_acc_g1* $slice_channel
  }
  foreach {upper lower channel} $facing_pairs {
    set upper_box [[find_macro $upper] getBBox]
    set lower_box [[find_macro $lower] getBBox]
    set gap [expr {([$upper_box yMin] - [$lower_box yMax]) / double($dbu)}]
    if {$gap < $channel - 0.001} {
      fail "$upper sits [format %.2f $gap] um above $lower, their pins face across $channel um"
    }
  }

  foreach {name keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    set rows 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
        incr rows
      }
    }
    if {$rows} {
      fail "$rows rows reach into the keep-out of $name"
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach {name keepout} $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr intruders
      }
    }
  }
  if {$intruders} {
    fail "$intruders cells sit in macro keep-outs"
  }

  # macro positions
  # Bank 0 takes the north-west corner and bank 1 the south-west, with the delay
  # line between bank 1 and the capture band. Slices 0 and 1 share the north
  # half, slice 2 sits under slice 0, and the south-east quadrant holds no macro.
  set edge [expr {round(($macro_halo + $row_height) * $dbu)}]
  foreach name {*u_sb0* *u_sb1* *u_sb2* *u_sb3* *u_fft_delay*} {
    if {![near [[[find_macro $name] getBBox] xMin] [expr {[$core xMin] + $halo}] $edge]} {
      fail "$name is not against the west core edge"
    }
  }
  if {![near [expr {[$core yMax] - [[[find_macro *u_sb0*] getBBox] yMax]}] $halo $edge]} {
    fail "bank 0 is not in the north-west corner"
  }
  if {![near [[[find_macro *u_sb3*] getBBox] yMin] [expr {[$core yMin] + $halo}] $edge]} {
    fail "bank 1 is not in the south-west corner"
  }
  set delay_box [[find_macro *u_fft_delay*] getBBox]
  if {[$delay_box yMin] < [[[find_macro *u_sb2*] getBBox] yMax] + 2 * $halo
      || [$delay_box yMax] > [[[find_macro *u_sb1*] getBBox] yMin] - 2 * $halo} {
    fail "the delay line is not between bank 1 and bank 0"
  }
  set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  foreach {slice half} {0 north 1 north 2 south} {
    foreach group {g0 g1} {
      set box [[find_macro *u_slice${slice}.*u_acc_$group*] getBBox]
      set column_x($slice) [$box xMin]
      if {($half eq "north") != ([$box yMin] > $core_middle_y)} {
        fail "slice $slice u_acc_$group is not in the $half half"
      }
    }
  }
  if {$column_x(0) != $column_x(2)} {
    fail "slices 0 and 2 are not in one column"
  }
  set east_box [[find_macro *u_slice1.*u_acc_g0*] getBBox]
  set west_box [[find_macro *u_slice0.*u_acc_g0*] getBBox]
  set column_gap [expr {([$east_box xMin] - [$west_box xMax] - 2 * $halo) / double($dbu)}]
  if {$column_gap < $accum_channel - 0.001} {
    fail "the accumulator columns are [format %.2f $column_gap] um apart, the floorplan has $accum_channel"
  }
  if {![near [expr {[$core xMax] - [$east_box xMax]}] $halo $edge]} {
    fail "slice 1 is not against the east core edge"
  }
  set qx0 [expr {[$west_box xMax] + $halo}]
  set qy1 $core_middle_y
  foreach {name keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x1 > $qx0 && $y0 < $qy1} {
      fail "macro $name reaches into the south-east quadrant"
    }
  }

  # pad sides, in the settings and in the layout
  set listed {}
  foreach {side placement items} $pad_groups {
    foreach item $items {
      dict set listed $item $side
    }
  }
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set expected {}
    foreach {pattern side} $port_sides {
      if {$expected == {} && [string match $pattern $port]} {
        set expected $side
      }
    }
    if {$expected == {}} {
      fail "port $port has no side in the floorplan"
      continue
    }
    if {![dict exists $listed $port]} {
      fail "port $port is missing from the pad groups"
    } elseif {[dict get $listed $port] ne $expected} {
      fail "port $port is listed on the [dict get $listed $port] side, it belongs $expected"
    }
    set placed [side_of [pad_instance $port]]
    if {$placed ne $expected} {
      fail "pad of $port is placed $placed, it belongs $expected"
    }
  }
  dict for {master expected} $supply_pads {
    set placed {north 0 south 0 east 0 west 0}
    set in_settings {north 0 south 0 east 0 west 0}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      dict incr placed [side_of $inst]
      if {[dict exists $listed [$inst getName]]} {
        dict incr in_settings [dict get $listed [$inst getName]]
      }
    }
    foreach side {north south east west} {
      if {[dict get $placed $side] != [dict get $expected $side]} {
        fail "$side side has [dict get $placed $side] $master pads, it needs [dict get $expected $side]"
      }
      if {[dict get $in_settings $side] != [dict get $expected $side]} {
        fail "pad groups list [dict get $in_settings $side] $master pads on the $side side, it needs [dict get $expected $side]"
      }
    }
  }

  # supply pads
  # Some supply pads break the kit's rules where they abut another pad, so each
  # has an I/O filler on both sides. The core supply pads of the north and south
  # sides stand over the symbol buffer column, toward the west.
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      lappend pads $inst
    }
  }
  set symbuf_east [expr {[[[find_macro *u_sb0*] getBBox] xMax] + $halo}]
  foreach inst $pads {
    set master [[$inst getMaster] getName]
    if {$master ni [dict keys $supply_pads]} {
      continue
    }
    set box [$inst getBBox]
    foreach other $pads {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] <= [$other_box xMax] && [$other_box xMin] <= [$box xMax]
          && [$box yMin] <= [$other_box yMax] && [$other_box yMin] <= [$box yMax]} {
        fail "supply pad [$inst getName] abuts [$other getName] with no filler between"
      }
    }
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss} && [side_of $inst] in {north south}
        && ([$box xMin] < [$core xMin] || [$box xMax] > $symbuf_east)} {
      fail "core supply pad [$inst getName] is not over the symbol buffer column"
    }
  }

  # routing layers
  if {$max_routing_layer ne "Metal5"} {
    fail "signals are routed up to $max_routing_layer, the top signal layer is Metal5"
  }
  if {[lsort $grid_layers] ne [lsort {Metal1 Metal5 TopMetal1 TopMetal2}]} {
    fail "grid layers are $grid_layers, they must be Metal1, Metal5, TopMetal1 and TopMetal2"
  }
  set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} {
            continue
          }
          set layer [[$shape getTechLayer] getName]
          if {$layer ni $grid_layers && [$net getName] in {VDD VSS}} {
            fail "grid of [$net getName] uses $layer"
            break
          }
        }
      }
    }
  }

  # scan chains
  set scan_masters {}
  foreach {plain scan} $scan_flops {
    lappend scan_masters $scan
  }
  set enable_nets [list [pad_core_net scan_en]]
  set enable_tree [dict create [lindex $enable_nets 0] 1]
  while {[llength $enable_nets]} {
    set net [lindex $enable_nets end]
    set enable_nets [lrange $enable_nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output != "NULL" && ![dict exists $enable_tree $output]} {
          dict set enable_tree $output 1
          lappend enable_nets $output
        }
      }
    }
  }

  # Spare flip-flops are left out of the chains by name. They stay off scan_en
  # and off every chain until a metal-only change uses them.
  set all_flops {}
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [string match spare* [$inst getName]]} {
      incr spare_flops
      if {[dict exists $enable_tree [[$inst findITerm SCE] getNet]]} {
        fail "spare flop [$inst getName] is on scan_en"
      }
    } elseif {[[$inst getMaster] getName] in $scan_masters} {
      dict set all_flops [$inst getName] 0
      if {![dict exists $enable_tree [[$inst findITerm SCE] getNet]]} {
        fail "scan enable of [$inst getName] is not scan_en"
      }
    }
  }
  set handle [open $::env(CHECK_CHAINS)]
  set reported {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)} $line match chain length]} {
      dict set reported $chain $length
    }
  }
  close $handle
  if {[dict size $reported] != $scan_chain_count} {
    fail "[dict size $reported] scan chains reported, $scan_chain_count wanted"
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [through_buffers [[pad_core_pin scan_out\[$chain\]] getNet]]
    set start [pad_core_net scan_in\[$chain\]]
    set length 0
    set last {}
    while {$net != "NULL" && $net != $start && $length <= [dict size $all_flops]} {
      set driver [driver_of $net]
      if {$driver == {}} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match spare* [$driver getName]]} {
        fail "scan chain $chain passes through the spare flop [$driver getName]"
        break
      } elseif {$master in $scan_masters} {
        if {$last == {}} {
          set last [$driver getName]
        }
        incr length
        dict incr all_flops [$driver getName]
        set net [through_buffers [[$driver findITerm SCD] getNet]]
      } elseif {$master eq $lockup_latch} {
        set net [through_buffers [[$driver findITerm D] getNet]]
      } else {
        fail "scan chain $chain passes through [$driver getName] ($master)"
        break
      }
    }
    if {$net != $start} {
      fail "scan chain $chain does not reach scan_in\[$chain\] from scan_out\[$chain\]"
    }
    if {[string match $chain_end_excluded $last]} {
      fail "scan chain $chain ends on $last, a synchronizer's first stage"
    }
    if {[dict exists $reported $chain] && [dict get $reported $chain] != $length} {
      fail "scan chain $chain has $length flops, the report lists [dict get $reported $chain]"
    }
    lappend lengths $length
    puts "scan chain $chain: $length flops"
  }
  puts "spare flops left out of the chains: $spare_flops"
  dict for {name count} $all_flops {
    if {$count != 1} {
      fail "scan flop $name is on $count chains"
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > 1.05 * $shortest} {
    fail "scan chains of $shortest to $longest flops are not balanced within 5%"
  }
} message]} {
  fail "check could not run: $message"
}

if {$failures} {
  puts "floorplan checks: $failures failed"
  exit 1
}
puts "floorplan checks: passed"
