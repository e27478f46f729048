# Decap cells go in once, before the first detailed route, where they route
# clean. Every gap is filled with decap first, and each region then keeps its
# share of them in stripes across the rows: of each period of sites, the first
# share holds decap and the rest stays free. Decap kept one cell in two left
# gaps no wider than a cell, and the repair stage of run r27 could not place
# five upsized clock buffers among them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports

proc macro_box {pattern} {
  global block dbu macro_halo
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "no macro matches $pattern"
  }
  set halo [expr {round($macro_halo * $dbu)}]
  list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $halo}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $halo}]
}

# regions
# The strips are the channels between the two macros of each accumulator
# slice. The west column runs up to the symbol buffers' east halo, and the
# south-east quadrant lies below slice 1 and east of slice 2. The centre is
# the rest: the FFT column, the band between the slices and the detector.
set west_x1 [lindex [macro_box *u_symbuf.u_sb*] 2]
set strips {}
foreach slice {u_slice0 u_slice1 u_slice2} {
  lassign [macro_box *${slice}.u_acc_g0.*] g0_x0 g0_y0 g0_x1 g0_y1
  lassign [macro_box *${slice}.u_acc_g1.*] g1_x0 g1_y0 g1_x1 g1_y1
  lappend strips [list [expr {min($g0_x0, $g1_x0)}] [expr {min($g0_y1, $g1_y1)}] \
    [expr {max($g0_x1, $g1_x1)}] [expr {max($g0_y0, $g1_y0)}]]
}
set south_east_x0 [lindex [macro_box *u_slice1.u_acc_g*] 0]
set south_east_y1 [lindex [macro_box *u_slice1.u_acc_g*] 1]
set south_east_x0 [expr {max($south_east_x0, [lindex [macro_box *u_slice2.u_acc_g*] 2])}]

proc region_of {x y} {
  global west_x1 strips south_east_x0 south_east_y1
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return strips
    }
  }
  if {$x < $west_x1} {
    return west
  }
  if {$x >= $south_east_x0 && $y < $south_east_y1} {
    return south_east
  }
  return centre
}

# free sites by region, before any decap
set site [expr {round($site_width * $dbu)}]
foreach {region share} $decap_shares {
  set free_sites($region) 0
  set decap_sites($region) 0
  foreach master_name $decap_cells {
    set decap_count($region,$master_name) 0
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [$box xMin]
  while {$x < [$box xMax]} {
    incr free_sites([region_of [expr {$x + $site / 2}] $y])
    incr x $site
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || ![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
    incr free_sites([region_of [expr {$x + $site / 2}] $y]) -1
  }
}

# fill with decap, then thin to each region's share
# The placer needs the one- and two-site fill cells to close every gap. They
# are taken out at once, and place_fillers puts plain fill back later.
filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
set decaps {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  } elseif {[[$inst getMaster] getName] in $decap_cells} {
    lassign [$inst getLocation] x y
    lappend decaps [list $y $x $inst]
  }
}
set removed 0
set core_x0 [[$block getCoreArea] xMin]
set decap_period 64
foreach entry $decaps {
  lassign $entry y x inst
  set master [$inst getMaster]
  set region [region_of [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
  set phase [expr {(($x - $core_x0) / $site) % $decap_period}]
  if {$phase < [dict get $decap_shares $region] * $decap_period} {
    incr decap_count($region,[$master getName])
    incr decap_sites($region) [expr {[$master getWidth] / $site}]
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
check_placement -verbose
global_connect

set handle [open $report_dir/decap.txt w]
puts $handle "# region master count"
foreach {region share} $decap_shares {
  foreach master_name $decap_cells {
    puts $handle "$region $master_name $decap_count($region,$master_name)"
  }
}
foreach {region share} $decap_shares {
  puts $handle [format "# %-10s share %.2f of decap, %9d free sites, %9d decap sites (%.1f%%)" $region $share \
    $free_sites($region) $decap_sites($region) [expr {100.0 * $decap_sites($region) / max(1, $free_sites($region))}]]
}
close $handle
puts "decap: [expr {[llength $decaps] - $removed}] cells kept of [llength $decaps]"
