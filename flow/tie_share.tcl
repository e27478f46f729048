# tie cell sharing
# The floorplan stage gives every tied pin its own tie cell, 8,168 of them on
# flop reset pins alone in run r16. Once the cells are placed, the pins of each
# tie kind are split by position into groups within the Liberty fanout limit
# and a span, and each group keeps one tie cell, moved to its centre. The
# dont_touch tie cells of the revision field and the spare groups keep their
# own pins.
set tie_fanout 8
set tie_span 120.0

proc tie_split {items} {
  global tie_fanout tie_span
  set count [llength $items]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $tie_fanout && $dx + $dy <= $tie_span)} {
    return [list $items]
  }
  set items [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set groups [expr {($count + $tie_fanout - 1) / $tie_fanout}]
  set first [expr {(($groups + 1) / 2) * $tie_fanout}]
  if {$first >= $count} {
    set first [expr {$count / 2}]
  }
  concat [tie_split [lrange $items 0 [expr {$first - 1}]]] [tie_split [lrange $items $first end]]
}

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie cell [$inst getName] has no output"
}

proc share_ties {master_name} {
  global tie_fanout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    set net [[tie_output $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set box [$iterm getBBox]
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $iterm $inst]
    }
  }

  set kept {}
  foreach group [tie_split $items] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group])}]
    set keeper ""
    set best 0
    foreach item $group {
      if {[dict exists $kept [lindex $item 3]]} {
        continue
      }
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$keeper eq "" || $distance < $best} {
        set keeper [lindex $item 3]
        set best $distance
      }
    }
    if {$keeper eq ""} {
      error "no free $master_name cell for a group of [llength $group] pins"
    }
    set net [[tie_output $keeper] getNet]
    foreach item $group {
      set iterm [lindex $item 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set master [$keeper getMaster]
    $keeper setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
      [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $keeper setPlacementStatus PLACED
    dict set kept $keeper 1
  }

  # unused ties
  set removed 0
  foreach inst $ties {
    if {[dict exists $kept $inst]} {
      continue
    }
    set net [[tie_output $inst] getNet]
    if {[llength [$net getITerms]] != 1} {
      error "tie cell [$inst getName] still drives loads"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  puts [format "%s: %d tied pins on %d cells, %d removed" $master_name [llength $items] [dict size $kept] $removed]
}

share_ties [lindex $tie_high 0]
share_ties [lindex $tie_low 0]
