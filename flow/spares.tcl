# Spare groups for metal-only changes, created after global placement so that
# the logic legalizes around them. Gates and tie cells are dont_touch. The
# spare flip-flop is not, because a dont_touch flip-flop stops the tree
# builder, and it stays off the scan chains with its clock and reset tied low.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_report $build_dir/reports/spare_cells.txt
file mkdir [file dirname $spare_report]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for the spare cells"
  }
  return $master
}

proc spare_instance {name master_name x y} {
  global block dbu spare_names
  set inst [odb::dbInst_create $block [spare_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "could not create spare cell $name"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend spare_names $name
  return $inst
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# free standard-cell area
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo - $spare_clearance}] \
      [expr {[$box yMin] / double($dbu) - $macro_halo - $spare_clearance}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo + $spare_clearance}] \
      [expr {[$box yMax] / double($dbu) + $macro_halo + $spare_clearance}]]
  }
}

proc is_free {x y} {
  global blocked core_box spare_clearance
  lassign $core_box x0 y0 x1 y1
  if {$x < $x0 + $spare_clearance || $y < $y0 + $spare_clearance || $x > $x1 - $spare_clearance || $y > $y1 - $spare_clearance} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

# group sites
# A regular grid of about the spare pitch covers the core. A grid point on a
# macro moves to the nearest free point within a third of the pitch, or is
# dropped.
lassign $core_box x0 y0 x1 y1
set columns [expr {int(ceil(($x1 - $x0) / $spare_pitch))}]
set rows [expr {int(ceil(($y1 - $y0) / $spare_pitch))}]
set pitch_x [expr {($x1 - $x0) / $columns}]
set pitch_y [expr {($y1 - $y0) / $rows}]
set step 10.0
set sites {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$y0 + ($row + 0.5) * $pitch_y}]
    set best ""
    for {set radius 0} {$radius <= $spare_move && $best eq ""} {set radius [expr {$radius + $step}]} {
      set count [expr {$radius == 0 ? 1 : int(ceil(2 * 3.14159 * $radius / $step))}]
      for {set k 0} {$k < $count} {incr k} {
        set angle [expr {2 * 3.14159 * $k / $count}]
        set px [expr {$x + $radius * cos($angle)}]
        set py [expr {$y + $radius * sin($angle)}]
        if {[is_free $px $py]} {
          set best [list $px $py]
          break
        }
      }
    }
    if {$best ne ""} {
      lappend sites $best
    }
  }
}

# groups
# The cells of a group are set side by side in two rows from the group's site,
# and every input is tied low through tie cells of at most the Liberty fanout.
set spare_names {}
set group 0
foreach site $sites {
  lassign $site sx sy
  set sy [expr {$y0 + round(($sy - $y0) / $row_height) * $row_height}]
  set sx [expr {$x0 + round(($sx - $x0) / $site_width) * $site_width}]
  set cells {}
  foreach {master_name count} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      lappend cells $master_name
    }
  }
  set half [expr {([llength $cells] + 1) / 2}]
  set x $sx
  set y $sy
  set pins {}
  set index 0
  foreach master_name $cells {
    if {$index == $half} {
      set x $sx
      set y [expr {$sy + $row_height}]
    }
    set short [string map {sg13g2_ {}} $master_name]
    set inst [spare_instance spare_${group}_${short}_$index $master_name $x $y]
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    lappend pins {*}[input_pins $inst]
    incr index
  }
  set tie_count [expr {int(ceil([llength $pins] / double($spare_tie_fanout)))}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [spare_instance spare_${group}_tie_$tie [lindex $tie_low 0] [expr {$sx - 2 * $site_width * ($tie + 1)}] $sy]
    set net [odb::dbNet_create $block spare_${group}_tie_${tie}_net]
    [output_pin $inst] connect $net
    foreach iterm [lrange $pins [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
  }
  incr group
}

# revision spares
# Beside each tie cell of the revision field stands an unconnected tie cell of
# the other value.
set revision_count 0
foreach inst [$block getInsts] {
  if {![string match $revision_tie_pattern [$inst getName]]} {
    continue
  }
  set other [expr {[[$inst getMaster] getName] eq [lindex $tie_high 0] ? [lindex $tie_low 0] : [lindex $tie_high 0]}]
  lassign [$inst getLocation] x y
  set bit [string range [$inst getName] [string length [string trimright $revision_tie_pattern *]] end]
  spare_instance spare_revision_$bit $other [expr {$x / double($dbu) + [[$inst getMaster] getWidth] / double($dbu)}] [expr {$y / double($dbu)}]
  incr revision_count
}
if {$revision_count != 4} {
  error "found $revision_count revision tie cells, not 4"
}

# Cells are made dont_touch once their pins are connected.
global_connect
foreach name $spare_names {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ni $spare_flops} {
    $inst setDoNotTouch 1
  }
}

# reach from every register
set far 0
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] || [[$inst getMaster] getName] ni $scan_flops} {
    continue
  }
  lassign [$inst getLocation] rx ry
  set rx [expr {$rx / double($dbu)}]
  set ry [expr {$ry / double($dbu)}]
  set nearest ""
  foreach site $sites {
    lassign $site sx sy
    set distance [expr {hypot($rx - $sx, $ry - $sy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set far [expr {max($far, $nearest)}]
}

set area 0.0
set handle [open $spare_report w]
foreach name $spare_names {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  puts $handle "$name [$master getName]"
}
close $handle
puts [format "spare cells: %d groups on a %.1f by %.1f um grid, %d cells, %.1f um2, farthest register %.1f um from a group" \
  $group $pitch_x $pitch_y [llength $spare_names] $area $far]
