source [file dirname [info script]]/common.tcl
load_stage $build_dir/3_1_place_gp.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# output register beside its pad
# Run r07: the SPI logic was placed near the registers it writes, 1,800 um from
# its north pads, and spi_miso missed its shift-mode output budget by 0.30 ns
# through two wire buffers. The register that drives the pad is moved to the
# core edge in front of the pad's core pin, before the chains are ordered, and
# detailed placement makes it legal. Its other loads are buffered by repair.
set pad_registers {spi_miso}
set pad_register_inset 20.0
foreach port $pad_registers {
  set pin [pad_core_pin $port]
  set driver NULL
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne [$pin getInst]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
    error "the pad of $port is not driven by a scan flop"
  }
  set inst [$driver getInst]
  set core [$block getCoreArea]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set inset [expr {round($pad_register_inset * $dbu)}]
  set height [[$inst getMaster] getHeight]
  if {[$box yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - $inset - $height}]
  } elseif {[$box yMax] <= [$core yMin]} {
    set y [expr {[$core yMin] + $inset}]
  } else {
    error "the pad of $port is not on the north or south side"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "moved [$inst getName] beside the pad of $port"
}

# clock tree of each flop
# Walk back from the clock pin through buffers, inverters and clock gates.
# A clock mux or a pad starts a tree of its own; an odd count of inverters
# marks a falling-edge flop.
proc clock_tree_of {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set step 0} {$step < 64} {incr step} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      break
    }
  }
  return [list [$net getName] [expr {$inverted ? "fall" : "rise"}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact [dict values $scan_flops] [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set tree [clock_tree_of [$inst findITerm CLK]]
  set band [expr {int($y / ($scan_band_height * $dbu))}]
  set order [expr {$band % 2 ? -$x : $x}]
  lappend flops [list $inst $band $order {*}$tree]
}

# chains by location
# Flops are ordered in a serpentine over horizontal bands and cut into equal
# runs. Within a chain, falling-edge flops go first so that the edge change
# needs no latch, then each clock tree in turn, with the core tree last so
# that scan_out is read from core_clk registers in every mode.
set core_root_net [[[pad_core_pin core_clk] getNet] getName]
proc segment_key {member} {
  lassign $member inst band order root edge
  return [list $edge [expr {$root eq $::core_root_net}] $root]
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set members [lrange $flops $first $last]
  set keyed [lmap member $members {list [segment_key $member] $member}]
  set members [lmap item [lsort -index 0 $keyed] {lindex $item 1}]
  lappend chains $members
}

# never end a segment on a synchronizer's first stage
# A first stage must feed its second stage and nothing else, so it never sits
# ahead of a lockup latch or the scan_out pad. It moves to the head of its
# clock tree's run.
set ordered {}
foreach members $chains {
  set result {}
  set run {}
  foreach member [concat $members [list {}]] {
    if {$run ne {} && ($member eq {} || [lrange $member 3 4] ne [lrange [lindex $run 0] 3 4])} {
      set index [expr {[llength $run] - 1}]
      while {$index >= 0 && [string match $chain_end_excluded [[lindex $run $index 0] getName]]} {
        incr index -1
      }
      if {$index < 0} {
        error "clock tree [lindex $run 0 3] has only synchronizer first stages"
      }
      set tail [lrange $run [expr {$index + 1}] end]
      set run [concat $tail [lrange $run 0 $index]]
      set result [concat $result $run]
      set run {}
    }
    if {$member ne {}} {
      lappend run $member
    }
  }
  lappend ordered $result
}
set chains $ordered

# end each chain on a quiet register with a reset
# Run r08: every chain ended on a core register whose reset pin is tied, so
# scan_out stayed unknown after reset in func mode. Run r28: chain 1 ended on
# u_core.bin_pos[1]_reg, which changes in every cycle of a burst, and its
# scan_out pad drew 3.0 mW of the sign-off window's power. The register with a
# real reset that holds still in functional use (chain_end_quiet) nearest to
# the chain's last register moves to the end of its run; it is on the same
# clock tree, so no latch is added.
proc is_quiet {inst} {
  foreach pattern $::chain_end_quiet {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
proc has_reset {inst} {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
set ordered {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set last [lindex $members end]
  lassign [[lindex $last 0] getLocation] last_x last_y
  set best -1
  set best_distance 0
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set member [lindex $members $index]
    if {[lrange $member 3 4] ne [lrange $last 3 4]} {
      break
    }
    set inst [lindex $member 0]
    if {![has_reset $inst] || ![is_quiet $inst] || [string match $chain_end_excluded [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "chain $chain: its last clock tree [lindex $last 3] has no quiet register with a reset"
  }
  set member [lindex $members $best]
  set members [concat [lreplace $members $best $best] [list $member]]
  puts "chain $chain ends on [[lindex $member 0] getName], [expr {$best_distance / $dbu}] um from the old end"
  lappend ordered $members
}
set chains $ordered

# stitching
set scan_en_net [pad_core_net scan_en]
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster [lindex $tie_high 0]]
set report [open $build_dir/reports/scan_chains.txt w]
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [pad_core_net scan_in\[$chain\]]
  set previous_tree {}
  set previous_clock NULL
  puts $report "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops [llength $members]"
  set position 0
  foreach member $members {
    lassign $member inst band order root edge
    set tree [list $root $edge]
    # A falling-edge flop ahead of a rising-edge one leaves half a period of
    # hold, and a lockup latch there would open on the capturing edge.
    set edge_change [expr {[lindex $previous_tree 1] eq "fall" && $edge eq "rise"}]
    if {$previous_tree != {} && $tree != $previous_tree && !$edge_change} {
      set name scan_lockup_${chain}_$position
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_high]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm [lindex $tie_high 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set previous_net $latch_net
      puts $report "  lockup $name"
      incr lockup_count
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_en_net
    set q [$inst findITerm Q]
    if {[$q getNet] == "NULL"} {
      $q connect [odb::dbNet_create $block [$inst getName]_q]
    }
    puts $report "  flop [$inst getName] $root $edge"
    set previous_net [$q getNet]
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_tree $tree
    incr position
  }

  # chain end to the scan_out pad, whose constant driver is dropped
  set out_pin [pad_core_pin scan_out\[$chain\]]
  set old_net [$out_pin getNet]
  if {$old_net != "NULL"} {
    $out_pin disconnect
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [lindex [$old_net getITerms] 0]
      if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_pin connect $previous_net
}
close $report
global_connect
puts "scan chains: $scan_chain_count, flops: $flop_count, lockup latches: $lockup_count"

write_db $build_dir/3_2_place_scan.odb
