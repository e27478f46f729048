# hold endpoints that repair_timing leaves
# Run r08: the sample inputs held_word[*] missed hold by up to 0.90 ns at
# every corner after three delay cells, while the flow's hold repair stopped
# on them with setup slack of over 100 ns to spare. Each register input that
# still misses gets a delay cell in front of it.
proc hold_endpoints {margin} {
  set block [ord::get_db_block]
  set pins {}
  # The timer's names escape no brackets, the database's do: pins are
  # taken over by object, and ports are left out.
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port]} {
      continue
    }
    lappend pins [[sta::sta_to_db_pin $pin] getName]
  }
  return $pins
}

proc insert_hold_cells {pins cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach name $pins {
    set iterm [$block findITerm $name]
    set box [$iterm getBBox]
    insert_buffer -net [[$iterm getNet] getName] \
      -load_pins [list $name] \
      -buffer_cell $cell \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name ${prefix}_[incr count]
  }
  return $count
}

# Pass by pass, until no endpoint misses; returns the count of cells.
proc repair_hold_endpoints {margin cell passes prefix} {
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set pins [hold_endpoints $margin]
    if {[llength $pins] == 0} {
      break
    }
    incr count [insert_hold_cells $pins $cell ${prefix}_$pass]
    puts "hold pass $pass: [llength $pins] delay cells"
  }
  return $count
}
