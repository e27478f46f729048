source [file dirname [info script]]/common.tcl
load_stage $build_dir/2_2_scan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -pin_pattern {^iovss$}

# A dont_touch cell takes no new connection, so the revision field's tie
# cells are released for their supply pins alone.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid and ring
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -offset $topmetal1_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_width \
  -pitch $topmetal2_pitch -offset $topmetal2_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# sram grids
# The macros bring their supplies up on Metal4 only, so Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -cells $sram_masters
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_metal5_width \
  -pitch $sram_metal5_pitch -offset $sram_metal5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# strap ends at the ring
# pdngen draws most TopMetal2 straps only as far as the last TopMetal1 strap,
# short of the ring's east and west sides, so the east supply pad fed the core
# mainly through the Metal1 rails. Each strap end is drawn on over the ring
# side of its own net and joined to it by an array of TopVia2 cuts. Where pad
# connections cross the ring, the end keeps the widest part of the strap that
# clears them.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer TopMetal2]
set strap_end_space [ord::microns_to_dbu 2.5]
set strap_end_min_width [ord::microns_to_dbu 2.0]
set cut_size [ord::microns_to_dbu 0.9]
set cut_pitch [ord::microns_to_dbu 2.0]
set cut_enclosure [ord::microns_to_dbu 0.5]
set core_width [[$block getCoreArea] dx]

proc ring_via {columns rows} {
  global cut_size cut_pitch cut_enclosure
  set block [ord::get_db_block]
  set name ring_via_${columns}x${rows}
  set via [$block findVia $name]
  if {$via != "NULL"} {
    return $via
  }
  set tech [ord::get_db_tech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setXBottomEnclosure $cut_enclosure
  $params setYBottomEnclosure $cut_enclosure
  $params setXTopEnclosure $cut_enclosure
  $params setYTopEnclosure $cut_enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

set strap_shapes [dict create]
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set strap_shapes $net_name $boxes
}

foreach {net_name other_name} {VDD VSS VSS VDD} {
  set sides {}
  set straps {}
  set ring_joints {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via != "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend ring_joints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "RING"
          && [$box getDY] > $core_width / 2} {
        lappend sides [list [$box xMin] [$box xMax]]
      } elseif {[$box getTechLayer] eq $strap_layer && [$box getWireShapeType] eq "STRIPE"
                && [$box getDX] > $core_width / 2} {
        lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $sides] != 2} {
    error "$net_name has [llength $sides] TopMetal1 ring sides, 2 expected"
  }

  set joined 0
  set narrowed 0
  set joined_before 0
  set blocked 0
  foreach strap $straps {
    lassign $strap swire x1 y1 x2 y2
    foreach side $sides {
      lassign $side side_x1 side_x2
      if {$x1 <= $side_x1 && $x2 >= $side_x2} {
        continue
      }
      if {$side_x2 < $x1} {
        set end_x1 $side_x1
        set end_x2 $x1
      } else {
        set end_x1 $x2
        set end_x2 $side_x2
      }

      # free spans of the strap's height
      # Shapes of its own net that overlap the end merge with it, and those
      # that come closer than the spacing are kept clear like the other net's.
      set spans [list [list $y1 $y2]]
      set nearby {}
      foreach shape [dict get $strap_shapes $net_name] {
        lassign $shape other_x1 other_y1 other_x2 other_y2
        if {$other_y1 >= $y2 || $other_y2 <= $y1} {
          lappend nearby $shape
        }
      }
      foreach shape [concat [dict get $strap_shapes $other_name] $nearby] {
        lassign $shape other_x1 other_y1 other_x2 other_y2
        if {$other_x1 >= $end_x2 + $strap_end_space || $other_x2 <= $end_x1 - $strap_end_space} {
          continue
        }
        set low [expr {$other_y1 - $strap_end_space}]
        set high [expr {$other_y2 + $strap_end_space}]
        set kept {}
        foreach span $spans {
          lassign $span span_y1 span_y2
          if {$high <= $span_y1 || $low >= $span_y2} {
            lappend kept $span
            continue
          }
          if {$low > $span_y1} {
            lappend kept [list $span_y1 $low]
          }
          if {$high < $span_y2} {
            lappend kept [list $high $span_y2]
          }
        }
        set spans $kept
      }
      set end_y1 0
      set end_y2 0
      foreach span $spans {
        lassign $span span_y1 span_y2
        if {$span_y2 - $span_y1 > $end_y2 - $end_y1} {
          set end_y1 [expr {($span_y1 + 4) / 5 * 5}]
          set end_y2 [expr {$span_y2 / 5 * 5}]
        }
      }
      if {$end_y2 - $end_y1 < $strap_end_min_width} {
        incr blocked
        continue
      }
      if {$end_y1 != $y1 || $end_y2 != $y2} {
        incr narrowed
      }
      odb::dbSBox_create $swire $strap_layer $end_x1 $end_y1 $end_x2 $end_y2 STRIPE

      # cut array over the ring side
      # Where cuts of its own net already join the ring there, those of a strap
      # end piece or a pad connection, a second array would overlap them.
      set via_x1 [expr {$side_x1 - $cut_pitch}]
      set via_x2 [expr {$side_x2 + $cut_pitch}]
      set via_y1 [expr {$end_y1 - $cut_pitch}]
      set via_y2 [expr {$end_y2 + $cut_pitch}]
      set shared 0
      foreach joint $ring_joints {
        lassign $joint joint_x1 joint_y1 joint_x2 joint_y2
        if {$joint_x1 < $via_x2 && $joint_x2 > $via_x1 && $joint_y1 < $via_y2 && $joint_y2 > $via_y1} {
          set shared 1
          break
        }
      }
      incr joined
      if {$shared} {
        incr joined_before
        continue
      }
      set columns [expr {($side_x2 - $side_x1 - 2 * $cut_enclosure - $cut_size) / $cut_pitch + 1}]
      set rows [expr {($end_y2 - $end_y1 - 2 * $cut_enclosure - $cut_size) / $cut_pitch + 1}]
      set centre_x [expr {($side_x1 + $side_x2) / 10 * 5}]
      set centre_y [expr {($end_y1 + $end_y2) / 10 * 5}]
      odb::dbSBox_create $swire [ring_via $columns $rows] $centre_x $centre_y STRIPE
    }
  }
  puts "$net_name TopMetal2 strap ends joined to the ring: $joined ($narrowed narrowed, $joined_before by cuts already there), left short: $blocked"
}

write_db $build_dir/2_3_pdn.odb
