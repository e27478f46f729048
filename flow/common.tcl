source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

proc read_libraries {} {
  global corner_libs sram_masters sram_corner sram_dir
  define_corners {*}[dict keys $corner_libs]
  dict for {corner libs} $corner_libs {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_corner $corner].lib
    }
  }
}

proc read_layouts {} {
  global tech_lef cell_lefs sram_masters sram_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc pad_instance {item} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $item]
  if {$bterm != "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        return [$iterm getInst]
      }
    }
    error "port $item has no pad cell"
  }
  set inst [$block findInst $item]
  if {$inst == "NULL"} {
    error "no pad cell $item"
  }
  return $inst
}

proc pad_core_pin {port} {
  set inst [pad_instance $port]
  foreach pin {p2c c2p} {
    set iterm [$inst findITerm $pin]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  error "pad of $port has no core pin"
}

proc pad_core_net {port} {
  set iterm [pad_core_pin $port]
  if {[$iterm getNet] == "NULL"} {
    set name [string map {[ _ ] _} $port]_core
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# constraints with scan_en free
proc read_constraints {} {
  set ::flow_scan_enable_free 1
  read_sdc $::env(SDC_FILE)
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
}


# Every spare cell listed at its creation must still be there, with its master,
# before a stage writes its database.
proc check_spares {} {
  global build_dir
  set handle [open $build_dir/reports/spare_cells.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set block [ord::get_db_block]
  set missing {}
  foreach line $lines {
    lassign $line name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend missing $name
    }
  }
  if {[llength $lines] == 0 || [llength $missing] > 0} {
    error "spare cells lost or changed: [llength $missing] of [llength $lines], the first [lindex $missing 0]"
  }
  puts "spare cells: [llength $lines] kept"
}
