read_db $::env(PAD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

# direction and drive of each pad cell
set pad_kinds {
  sg13g2_IOPadIn {in {}}
  sg13g2_IOPadOut16mA {out {16 mA}}
  sg13g2_IOPadVdd {supply {}}
  sg13g2_IOPadVss {supply {}}
  sg13g2_IOPadIOVdd {supply {}}
  sg13g2_IOPadIOVss {supply {}}
}
set side_order {north 0 south 1 east 2 west 3}

# every pad cell with its bond pad
# The port is read from the bond pad's net, because the nets of the output
# pads keep their wrapper's names (gen_rpt_data[0].u_pad.pad). The bond-pad
# centre is where the wire lands, and each side runs from its west or south end.
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $pad_kinds $master]} {
    continue
  }
  set bond [$block findInst IO_BOND_[$inst getName]]
  if {$bond eq "NULL"} {
    error "pad [$inst getName] has no bond pad"
  }
  set ports [[[$bond findITerm pad] getNet] getBTerms]
  if {[llength $ports] != 1} {
    error "bond pad of [$inst getName] is on [llength $ports] ports"
  }
  set port [[lindex $ports 0] getName]
  set box [$bond getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list north [expr {$height - $y}] south $y east [expr {$width - $x}] west $x]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set along [expr {$side in {north south} ? $x : $y}]
  set key [expr {[dict get $side_order $side] * $width + $along}]
  lappend rows [list $key $side $port $master $x $y {*}[dict get $pad_kinds $master]]
}

puts ".. list-table:: Pads
   :header-rows: 1
   :widths: 18 9 9 26 18 10 10

   * - Port
     - Side
     - Position
     - Pad cell
     - Bond-pad centre (um)
     - Direction
     - Drive"
set previous {}
foreach row [lsort -real -index 0 $rows] {
  lassign $row key side port master x y direction drive
  set position [expr {$side eq $previous ? $position + 1 : 1}]
  set previous $side
  puts "   * - ``$port``
     - $side
     - $position
     - ``$master``
     - [format {%.1f, %.1f} $x $y]
     - $direction
     -[expr {$drive eq {} ? {} : " $drive"}]"
}
