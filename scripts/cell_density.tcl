read_db $::env(DENSITY_ODB)
set bin_um 100.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil(([$core xMax] / double($dbu) - $x0) / $bin_um))}]
set rows [expr {int(ceil(([$core yMax] / double($dbu) - $y0) / $bin_um))}]

# area of a box in each bin it overlaps
proc spread {name xl yl xh yh} {
  global bin_um x0 y0 columns rows
  upvar #0 $name bins
  for {set i [expr {max(0, int(($xl - $x0) / $bin_um))}]} {$i <= min($columns - 1, int(($xh - $x0) / $bin_um))} {incr i} {
    for {set j [expr {max(0, int(($yl - $y0) / $bin_um))}]} {$j <= min($rows - 1, int(($yh - $y0) / $bin_um))} {incr j} {
      set w [expr {min($xh, $x0 + ($i + 1) * $bin_um) - max($xl, $x0 + $i * $bin_um)}]
      set h [expr {min($yh, $y0 + ($j + 1) * $bin_um) - max($yl, $y0 + $j * $bin_um)}]
      if {$w > 0 && $h > 0} {
        set key $i,$j
        if {![info exists bins($key)]} { set bins($key) 0.0 }
        set bins($key) [expr {$bins($key) + $w * $h}]
      }
    }
  }
}

set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set args [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {[$master isBlock]} {
    spread macro {*}$args
  } else {
    spread cell {*}$args
    incr cell_count

    # cell area of each unit by quadrant, the flow's own buffers as other
    set unit other
    regexp {^u_core\.(u_[a-z]+[0-9]*)} [$inst getName] -> unit
    lassign $args xl yl xh yh
    set side [expr {($xl + $xh) / 2 > $x0 + $columns * $bin_um / 2 ? "east" : "west"}]
    set half [expr {($yl + $yh) / 2 > $y0 + $rows * $bin_um / 2 ? "north" : "south"}]
    set key $unit,$half-$side
    if {![info exists unit_area($key)]} { set unit_area($key) 0.0 }
    set unit_area($key) [expr {$unit_area($key) + ($xh - $xl) * ($yh - $yl)}]
  }
}

# density over the area that macros leave free
set results {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set key $i,$j
    set used [expr {[info exists cell($key)] ? $cell($key) : 0.0}]
    set taken [expr {[info exists macro($key)] ? $macro($key) : 0.0}]
    set free [expr {$bin_um * $bin_um - $taken}]
    if {$free >= 0.25 * $bin_um * $bin_um} {
      lappend results [list [expr {$used / $free}] $i $j $used $free]
    }
  }
}
set results [lsort -real -decreasing -index 0 $results]
puts "cells $cell_count, bins of $bin_um um, $columns x $rows over the core, [llength $results] with at least a quarter free of macros"
foreach result [lrange $results 0 9] {
  lassign $result density i j used free
  puts [format "density %.1f%% in the bin at (%.0f, %.0f) um, %.0f um2 of cells in %.0f um2 free" \
    [expr {100 * $density}] [expr {$x0 + $i * $bin_um}] [expr {$y0 + $j * $bin_um}] $used $free]
}

# quadrants of the core
foreach {name ilow ihigh jlow jhigh} [list \
  south-west 0 [expr {$columns / 2}] 0 [expr {$rows / 2}] \
  south-east [expr {$columns / 2}] $columns 0 [expr {$rows / 2}] \
  north-west 0 [expr {$columns / 2}] [expr {$rows / 2}] $rows \
  north-east [expr {$columns / 2}] $columns [expr {$rows / 2}] $rows] {
  set used 0.0
  set free 0.0
  for {set i $ilow} {$i < $ihigh} {incr i} {
    for {set j $jlow} {$j < $jhigh} {incr j} {
      set key $i,$j
      set used [expr {$used + ([info exists cell($key)] ? $cell($key) : 0.0)}]
      set free [expr {$free + $bin_um * $bin_um - ([info exists macro($key)] ? $macro($key) : 0.0)}]
    }
  }
  puts [format "quadrant %s: %.0f um2 of cells in %.0f um2 free, %.1f%%" $name $used $free [expr {100 * $used / $free}]]
}

# units by quadrant
set units [lsort -unique [lmap key [array names unit_area] { lindex [split $key ,] 0 }]]
puts [format "%-16s %10s %10s %10s %10s" unit south-west south-east north-west north-east]
foreach unit $units {
  set line [format "%-16s" $unit]
  foreach quadrant {south-west south-east north-west north-east} {
    set key $unit,$quadrant
    append line [format " %10.0f" [expr {[info exists unit_area($key)] ? $unit_area($key) : 0.0}]]
  }
  puts $line
}

# map, north up: M macro, # 50% and more, + 35%, : 20%, . 5%, blank below
for {set j [expr {$rows - 1}]} {$j >= 0} {incr j -1} {
  set line ""
  for {set i 0} {$i < $columns} {incr i} {
    set key $i,$j
    set used [expr {[info exists cell($key)] ? $cell($key) : 0.0}]
    set free [expr {$bin_um * $bin_um - ([info exists macro($key)] ? $macro($key) : 0.0)}]
    if {$free < 0.25 * $bin_um * $bin_um} {
      append line M
      continue
    }
    set density [expr {$used / $free}]
    append line [expr {$density >= 0.5 ? "#" : $density >= 0.35 ? "+" : $density >= 0.2 ? ":" : $density >= 0.05 ? "." : " "}]
  }
  puts "map |$line|"
}
