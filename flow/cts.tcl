source [file dirname [info script]]/common.tcl
load_stage $build_dir/3_5_place_repaired.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $layout_dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $build_dir/reports
file mkdir $report_dir

# tree settings
# The Liberty fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks. Left to choose, the tree builder put a sg13g2_buf_16 at
# every leaf (1,141 in run r16) for clusters of 8 sinks within 100 um, and
# dummy loads of the same size beside them. Leaves start at sg13g2_buf_4 and
# are sized up below where a pin's slew or its branch's skew needs it.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_4
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_buffer_distance 200
set clock_fanout_limit 8
set clock_split_buffer sg13g2_buf_8

# balancing settings
# Latencies are set at the slow corner. Every macro clock pin is fed this much
# ahead of the mean register arrival of its own clock branch.
# Sign-off limits the slew at register clock pins to 0.15 ns at the typical
# corner. The flow holds it at the slow corner, where every slew is longer.
set sram_clock_offset 1.5
set clock_slew_limit 0.15
set balance_tolerance 0.1
set balance_passes 12
set divider_inverter_cell sg13g2_inv_4
set delay_steps {
  0.55 sg13g2_dlygate4sd3_1
  0.22 sg13g2_dlygate4sd1_1
  0.10 sg13g2_buf_2
}

# tree
repair_clock_inverters
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -sink_clustering_buffer $cts_leaf_buffer \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock tree walking
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The branch of a clock pin is the net below the last cell upstream that is not
# a buffer: the pad, a clock gate, or the divider's mux.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# kinds of sink below a load: register, macro or gate. The tree builder's
# dummy loads have no output net and count as none.
proc sink_kinds {iterm} {
  global register_pins
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
    set kinds {}
    set net [output_net $inst]
    if {$net eq "NULL"} {
      return {}
    }
    foreach load [net_loads $net] {
      foreach kind [sink_kinds $load] {
        if {$kind ni $kinds} {
          lappend kinds $kind
        }
      }
    }
    return $kinds
  }
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {[dict exists $register_pins [$iterm getName]]} {
    return register
  }
  if {[output_net $inst] eq "NULL"} {
    return {}
  }
  return gate
}

# Follow a branch down through single buffers that still feed macros or gates,
# to the net where the register tree splits off.
proc register_split {net} {
  while {1} {
    set loads [net_loads $net]
    set load [lindex $loads 0]
    if {[llength $loads] == 1 && [is_buffer [$load getInst]] && [sink_kinds $load] ne "register"} {
      set net [output_net [$load getInst]]
      continue
    }
    set register_loads {}
    if {[llength $loads] == 0} {
      error "clock branch [$net getName] has no loads"
    }
    foreach load $loads {
      if {[sink_kinds $load] eq "register"} {
        lappend register_loads $load
      }
    }
    return [list $net $register_loads]
  }
}

# latest rising arrival at a pin after its core_clk source edge, in ns
proc clock_latency {iterm scene} {
  set clock [sta::find_clock core_clk]
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ core_clk ([v^]) \(clock prop\)} [$path tag] -> path_scene edge]} {
      continue
    }
    if {$path_scene ne $scene} {
      continue
    }
    set time [expr {([$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# clock gate outputs
# A clock gate drives its macro branch and its register tree over long wires,
# and sg13g2_slgcp_1 is too weak for that load, so a root buffer is put right
# behind each gate.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set location [$inst getLocation]
  insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] \
    -buffer_cell $cts_root_buffer \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
    -buffer_name clock_gate_buffer_[incr gate_count]
}

# divider clock
# The tree builder puts the inverter of the rpt_clk divider at a leaf of the
# free-running register tree, which makes the divider the latest branch. It is
# moved to the end of the trunk from the pad, ahead of any balancing delay,
# and sized up for the wire to its mux.
set trunk [[$block findITerm [[sta::sta_to_db_pin [get_pins u_pad_core_clk.u_io/p2c]] getName]] getNet]
while {[llength [net_loads $trunk]] == 1 && [is_buffer [[lindex [net_loads $trunk] 0] getInst]]} {
  set trunk [output_net [[lindex [net_loads $trunk] 0] getInst]]
}
set divider_mux [$block findInst u_core.u_divider_clock_mux.u_mux]
set divider_inverter [[net_driver [[$divider_mux findITerm A0] getNet]] getInst]
replace_cell [$divider_inverter getName] $divider_inverter_cell
set input [$divider_inverter findITerm A]
$input disconnect
$input connect $trunk
estimate_parasitics -placement

# clock fanout
# The tree builder can leave a branching net with more loads than the Liberty
# limit of 8 (16 on the spi_sck tree root). Such loads are split by position
# under new buffers until every clock net is within the limit.
proc clock_nets_from {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -regexp [[$inst getMaster] getName] {
      {^sg13g2_(buf|dlygate|inv)} { set net [[$inst findITerm A] getNet] }
      {^sg13g2_slgcp} { set net [[$inst findITerm CLK] getNet] }
      {^sg13g2_mux2} { set net [[$inst findITerm A0] getNet] }
      default { break }
    }
  }
  return $nets
}

proc clock_nets {} {
  global block register_pins
  set nets {}
  foreach name [dict keys $register_pins] {
    foreach net [clock_nets_from [$block findITerm $name]] {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc load_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set register_pins [[sta::sta_to_db_pin $pin] getName] 1
}
set split_count 0
dict for {name net} [clock_nets] {
  set loads [net_loads $net]
  while {[llength $loads] > $clock_fanout_limit} {
    set loads [lsort -real -index 1 [lmap load $loads {list $load {*}[load_location $load]}]]
    set groups [expr {int(ceil([llength $loads] / double($clock_fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set x [mean [lmap load $group {lindex $load 1}]]
      set y [mean [lmap load $group {lindex $load 2}]]
      insert_buffer -net $name \
        -load_pins [lmap load $group {[lindex $load 0] getName}] \
        -buffer_cell $clock_split_buffer \
        -location [list $x $y] \
        -buffer_name clock_split_[incr split_count]
    }
    set loads [net_loads $net]
  }
}
puts "split clock nets with $split_count buffers"
estimate_parasitics -placement

# sinks of core_clk by branch, and each macro's clock pins
set register_branches {}
set macro_pins {}
sta::worst_slack_cmd max
foreach name [dict keys $register_pins] {
  set iterm [$block findITerm $name]
  set inst [$iterm getInst]
  if {[clock_latency $iterm slow] eq ""} {
    continue
  }
  set net [clock_branch $iterm]
  set branch [$net getName]
  dict set branch_nets $branch $net
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins [$inst getName] $iterm
    dict set macro_branch [$inst getName] $branch
  } else {
    dict lappend register_branches $branch $iterm
  }
}

proc branch_latency {branch scene} {
  global register_branches
  set latencies {}
  foreach iterm [dict get $register_branches $branch] {
    lappend latencies [clock_latency $iterm $scene]
  }
  return $latencies
}

proc macro_latency {macro scene} {
  global block
  set latencies {}
  foreach iterm [[$block findInst $macro] getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend latencies [clock_latency $iterm $scene]
    }
  }
  return $latencies
}

# target latency
# Registers of every branch are brought to one latency, and each macro to that
# latency less the offset. The target is the smallest that needs no branch
# made faster.
set target 0
dict for {branch iterms} $register_branches {
  set latency [mean [branch_latency $branch slow]]
  puts [format "branch %-40s %5d registers %.3f ns" $branch [llength $iterms] $latency]
  set target [expr {max($target, $latency)}]
}
dict for {macro iterms} $macro_pins {
  set latency [tcl::mathfunc::max {*}[macro_latency $macro slow]]
  puts [format "macro %-40s %.3f ns" $macro $latency]
  set target [expr {max($target, $latency + $sram_clock_offset)}]
}
puts [format "target register latency %.3f ns at the slow corner" $target]

# Delay cells go in front of a branch head: for registers, the loads where the
# register tree leaves the macro and gate tree; for a macro, the clock pins of
# each port on each net, because the two ports of u_fft_delay lie 700 um
# apart. A head is the net, the loads to delay and the sinks to measure.
set heads {}
dict for {branch iterms} $register_branches {
  lassign [register_split [dict get $branch_nets $branch]] net loads
  if {[llength $loads] == 0} {
    error "no register tree found below clock branch $branch"
  }
  dict set heads register:$branch [list $net $loads $iterms]
}
dict for {macro iterms} $macro_pins {
  set nets {}
  foreach iterm [[$block findInst $macro] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *CLK $pin] && [$iterm getNet] ne "NULL"} {
      dict lappend nets [[$iterm getNet] getName]:[string index $pin 0] $iterm
    }
  }
  dict for {key loads} $nets {
    dict set heads macro:$macro:$key [list [[lindex $loads 0] getNet] $loads $loads]
  }
}

proc delay_step {need} {
  global delay_steps
  foreach {step cell} $delay_steps {
    if {$need >= $step} {
      return $cell
    }
  }
  return ""
}

set delay_count 0
for {set pass 0} {$pass < $balance_passes} {incr pass} {
  set inserted 0
  sta::worst_slack_cmd max
  dict for {head place} $heads {
    lassign $place net loads sinks
    set latencies [lmap sink $sinks {clock_latency $sink slow}]
    if {[string match register:* $head]} {
      set need [expr {$target - [mean $latencies]}]
    } else {
      set need [expr {$target - $sram_clock_offset - [tcl::mathfunc::max {*}$latencies]}]
    }
    if {$need < $balance_tolerance} {
      continue
    }
    set cell [delay_step $need]
    if {$cell eq ""} {
      continue
    }
    set buffer [insert_buffer -net [$net getName] \
      -load_pins [lmap load $loads {$load getName}] \
      -buffer_cell $cell \
      -location [load_location [lindex $loads 0]] \
      -buffer_name clock_delay_[incr delay_count]]
    dict set heads $head [list $net [list [[sta::sta_to_db_inst $buffer] findITerm A]] $sinks]
    incr inserted
  }
  puts "balance pass $pass: $inserted delay cells"
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}

# test-mode latency of the sample tree
# With test_mode set, the sample clock mux passes core_clk from a leaf of the
# core tree into the tree built for smp_clk. In run r07 its port registers were
# then clocked 1.8 ns ahead of the mean of the core_clk port registers in the
# shift mode (limit 1.2 ns). Delay cells go in front of the mux's core_clk input
# until the registers below it reach the register target in test mode too.
# The delay lies on the test path only.
# Run r28: the tree below the sample mux has a rising branch (first_half, 4.4
# ns in test mode) and a falling branch behind an inverter (held_word, 5.7 ns),
# and the pass brought the mean of all 44 registers, which the falling branch
# outweighs, to the target. The port registers of the rising branch were then
# 1.2135 ns ahead of the mean of the port registers at sign-off (limit 1.2).
# The latencies are therefore read with test_mode at 1, and for the sample
# mux the midpoint of the earliest and the latest register on a port path below
# it is brought to the target, so that both branches lie within the same
# distance of it. The SPI muxes keep the mean of all their registers: their
# port registers lay within 0.7 ns of the mean in run r29, and run r31, which
# aimed the SPI midpoint too, moved the SPI registers 0.3 ns ahead of a lockup
# latch on a copy of the SPI mux, which missed hold by 0.064 ns in the shift
# mode at the fast corner.

# registers below a clock mux instance, through buffers and inverters
proc registers_below {inst} {
  global register_pins
  set registers {}
  set nets [list [output_net $inst]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [net_loads $net] {
      set load_inst [$load getInst]
      if {[dict exists $register_pins [$load getName]]} {
        lappend registers $load
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$load_inst getMaster] getName]]} {
        set next [output_net $load_inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $registers
}

# core_clk latencies at the slow corner with test_mode at 1
proc test_mode_latencies {iterms} {
  set port [get_ports test_mode]
  set_case_analysis 1 $port
  sta::worst_slack_cmd max
  set latencies {}
  foreach iterm $iterms {
    set latency [clock_latency $iterm slow]
    if {$latency eq ""} {
      set_case_analysis 0 $port
      error "no core_clk arrival in test mode at [$iterm getName]"
    }
    lappend latencies $latency
  }
  set_case_analysis 0 $port
  sta::worst_slack_cmd max
  return $latencies
}

# A register is on a port path when a pad reaches its D or SCD pin, or its
# output reaches a pad, through logic alone (no register, macro or pad between).
proc logic_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isPad] && ![$master isSequential]}
}
proc pad_in_cone {net forward} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isPad]} {
        return 1
      }
      if {![logic_cell $inst]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return 0
}
proc on_port_path {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {D SCD} && [pad_in_cone $net 0]} {
      return 1
    }
    if {[$iterm isOutputSignal] && [pad_in_cone $net 1]} {
      return 1
    }
  }
  return 0
}

# Run r08: the SPI tree, fed in test mode from an early leaf of the core tree,
# left its port registers 1.57 ns ahead of the mean in the shift mode. Both
# trees are balanced so, and every copy of a mux that repair made (its name
# ends in the mux's name) gets its own delay cells, since it has registers of
# its own below it.
set test_muxes {
  smp_clk u_core.u_smp_clock_mux.u_mux midpoint
  spi_sck u_core.u_spi_clock_mux.u_mux mean
}
# The register that drives the spi_miso pad launches on the falling scan
# clock edge in the shift mode and has 20 ns less the 10 ns output budget for
# its clock latency, its clock-to-output delay and the pad's 5.1 ns. Brought to
# the target, it missed that budget by 1.28 ns in run r10, while the port skew
# window allows registers 1.2 ns either side of the mean. Its mux therefore
# aims under the target, and its scan load is put behind a buffer, so that its
# output drives the pad alone. At 1.0 ns under (run r11), sign-off read it
# 1.234 ns under the mean, with 1.71 ns of output setup slack; 0.4 ns leaves
# margin on both sides.
set pad_register_early 0.4
set pad_register [[net_driver [[pad_core_pin spi_miso] getNet]] getInst]
if {![string match sg13g2_sdf* [[$pad_register getMaster] getName]]} {
  error "the spi_miso pad is driven by [$pad_register getName], not by a scan register"
}
set pad_register_q [$pad_register findITerm Q]
set scan_loads {}
foreach iterm [net_loads [$pad_register_q getNet]] {
  if {![[[$iterm getInst] getMaster] isPad]} {
    lappend scan_loads [$iterm getName]
  }
}
if {[llength $scan_loads] > 0} {
  insert_buffer -net [[$pad_register_q getNet] getName] \
    -load_pins $scan_loads \
    -buffer_cell sg13g2_buf_2 \
    -location [load_location $pad_register_q] \
    -buffer_name pad_register_scan_buffer
  estimate_parasitics -placement
}
puts "[$pad_register getName] drives the spi_miso pad; [llength $scan_loads] other loads put behind a buffer"

set test_delay_count 0
foreach {functional_clock mux_name aim} $test_muxes {
  set instances {}
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $mux_name || [string match "*_$mux_name" [$inst getName]]} {
      lappend instances $inst
    }
  }
  if {[llength $instances] == 0} {
    error "no clock mux $mux_name"
  }
  foreach test_mux $instances {
    set test_input [$test_mux findITerm A1]
    set registers [registers_below $test_mux]
    if {[llength $registers] == 0} {
      error "no registers below [$test_mux getName]"
    }
    set mux_target $target
    if {[lsearch -exact [lmap iterm $registers {$iterm getInst}] $pad_register] >= 0} {
      if {[llength $registers] > 1} {
        error "the spi_miso pad register shares [$test_mux getName] with other registers"
      }
      set mux_target [expr {$target - $pad_register_early}]
    }
    # A copy of a mux whose registers are on no port path aims them all.
    set aimed {}
    if {$aim eq "midpoint"} {
      foreach iterm $registers {
        if {[on_port_path [$iterm getInst]]} {
          lappend aimed $iterm
        }
      }
    }
    if {[llength $aimed] == 0} {
      set aimed $registers
    }
    for {set pass 0} {$pass < $balance_passes} {incr pass} {
      set latencies [test_mode_latencies $aimed]
      set first [tcl::mathfunc::min {*}$latencies]
      set last [tcl::mathfunc::max {*}$latencies]
      if {$aim eq "midpoint"} {
        set aimed_latency [expr {($first + $last) / 2.0}]
      } else {
        set aimed_latency [mean $latencies]
      }
      set need [expr {$mux_target - $aimed_latency}]
      puts [format "%s tree below %s in test mode (%d registers, %d aimed): %.3f to %.3f ns, %s %.3f ns, %.3f ns short of its target" \
        $functional_clock [$test_mux getName] [llength $registers] [llength $aimed] $first $last $aim $aimed_latency $need]
      set cell [delay_step $need]
      if {$need < $balance_tolerance || $cell eq ""} {
        break
      }
      insert_buffer -net [[$test_input getNet] getName] \
        -load_pins [list [$test_input getName]] \
        -buffer_cell $cell \
        -location [load_location $test_input] \
        -buffer_name clock_test_delay_[incr test_delay_count]
      estimate_parasitics -placement
    }
  }
}
puts "test-mode delay cells ahead of the sample and SPI clock muxes: $test_delay_count"

# clock pin slew
# A register far from its leaf buffer can see a slow clock edge. The leaf
# buffer is sized up first, because a buffer beside the pin would make that
# register the latest of its branch. A pin still over the limit behind the
# largest buffer gets a buffer of its own.
set tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc resize_tree_buffer {inst step} {
  global tree_sizes
  set current [lsearch -exact $tree_sizes [[$inst getMaster] getName]]
  set index [expr {$current + $step}]
  if {$current < 0 || $index < 0 || $index >= [llength $tree_sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $tree_sizes $index]]
  return 1
}
proc upsize_tree_buffer {inst} {
  resize_tree_buffer $inst 1
}

set upsized 0
for {set pass 0} {$pass < 2} {incr pass} {
  sta::worst_slack_cmd max
  set drivers {}
  foreach name [dict keys $register_pins] {
    if {[get_property [sta::find_pin $name] slew_max] > $clock_slew_limit} {
      set driver [net_driver [[$block findITerm $name] getNet]]
      if {$driver ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  set count 0
  dict for {name inst} $drivers {
    incr count [upsize_tree_buffer $inst]
  }
  incr upsized $count
  if {$count == 0} {
    break
  }
  estimate_parasitics -placement
}

sta::worst_slack_cmd max
set slew_count 0
foreach name [dict keys $register_pins] {
  if {[get_property [sta::find_pin $name] slew_max] > $clock_slew_limit} {
    set iterm [$block findITerm $name]
    insert_buffer -net [[$iterm getNet] getName] \
      -load_pins [list $name] \
      -buffer_cell $clock_split_buffer \
      -location [load_location $iterm] \
      -buffer_name clock_pin_buffer_[incr slew_count]
  }
}
puts "sized up $upsized leaf buffers and buffered $slew_count clock pins for slew"
estimate_parasitics -placement

# leaf skew
# Nine in ten registers of a branch lie within 0.3 ns, but a few leaves sit
# far ahead of or behind them (0.8 ns from first to last register on the
# core_clk branch in run r16). Every leaf buffer that drives only sinks is
# brought into a window around the branch median. A late leaf gets a larger
# buffer, an early one a delay cell in front of its buffer or, for less than
# a delay cell's worth, a smaller buffer, which goes back if a clock pin's
# slew then exceeds the limit.
set leaf_window 0.1
set leaf_passes 5
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc slow_leaf {inst} {
  global clock_slew_limit
  foreach iterm [net_loads [output_net $inst]] {
    if {[get_property [sta::find_pin [$iterm getName]] slew_max] > $clock_slew_limit} {
      return 1
    }
  }
  return 0
}

set leaf_delay_count 0
set leaf_upsized 0
set leaf_downsized 0
set downsized {}
set kept_size {}
for {set pass 0} {$pass <= $leaf_passes} {incr pass} {
  sta::worst_slack_cmd max
  set reverted 0
  foreach inst $downsized {
    if {[slow_leaf $inst]} {
      upsize_tree_buffer $inst
      dict set kept_size [$inst getName] 1
      incr leaf_downsized -1
      incr reverted
    }
  }
  set downsized {}
  if {$reverted > 0} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  if {$pass == $leaf_passes} {
    break
  }

  set changes 0
  set late_leaves {}
  set early_leaves {}
  dict for {branch iterms} $register_branches {
    set latencies {}
    set leaves {}
    set leaf_sinks {}
    foreach iterm $iterms {
      set latency [clock_latency $iterm slow]
      lappend latencies $latency
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "NULL"} {
        dict lappend leaves [[$driver getInst] getName] $latency
        dict lappend leaf_sinks [[$driver getInst] getName] $iterm
      }
    }
    set middle [median $latencies]
    set low [expr {$middle - $leaf_window}]
    set high [expr {$middle + $leaf_window}]
    dict for {name values} $leaves {
      set inst [$block findInst $name]
      set first [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      set pure [expr {[string match clkbuf_* $name] &&
        [lsearch -exact [lmap load [net_loads [output_net $inst]] {is_buffer [$load getInst]}] 1] < 0}]
      if {$last > $high} {
        if {$pure} {
          lappend late_leaves $inst
        }
        continue
      }
      if {$first >= $low} {
        continue
      }
      set cell ""
      foreach {step step_cell} $delay_steps {
        if {$step <= $low - $first + $leaf_window && $last + $step <= $high} {
          set cell $step_cell
          break
        }
      }
      # A buffer that also feeds the tree below it delays only its own sinks,
      # behind a tree buffer, since a delay cell there left a clock pin at
      # 0.25 ns of slew. Each such buffer adds about one step.
      if {$cell ne "" && $pure} {
        set input [$inst findITerm A]
        insert_buffer -net [[$input getNet] getName] \
          -load_pins [list [$input getName]] \
          -buffer_cell $cell \
          -location [load_location $input] \
          -buffer_name clock_leaf_delay_[incr leaf_delay_count]
        incr changes
      } elseif {$cell ne ""} {
        set sinks [dict get $leaf_sinks $name]
        insert_buffer -net [[[lindex $sinks 0] getNet] getName] \
          -load_pins [lmap sink $sinks {$sink getName}] \
          -buffer_cell $cts_leaf_buffer \
          -location [load_location [lindex $sinks 0]] \
          -buffer_name clock_leaf_delay_[incr leaf_delay_count]
        incr changes
      } elseif {$pure && ![dict exists $kept_size $name]} {
        lappend early_leaves $inst
      }
    }
  }

  # Buffers are resized after the insertions, which need consistent parasitics.
  foreach inst $late_leaves {
    if {[upsize_tree_buffer $inst]} {
      incr leaf_upsized
      incr changes
    }
  }
  foreach inst $early_leaves {
    if {[resize_tree_buffer $inst -1]} {
      lappend downsized $inst
      incr leaf_downsized
      incr changes
    }
  }
  puts "leaf skew pass $pass: $changes changes"
  if {$changes == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "leaf skew: $leaf_upsized leaf buffers sized up, $leaf_downsized sized down, $leaf_delay_count delay cells"

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
global_connect

# macro offsets
# The leaf passes and legalization move a branch's register mean after its
# macros were set, by up to the balancing tolerance. In run r25 slice 1 ended
# 0.09 ns late of its offset and symbol buffers 2 and 3 0.06 ns early. On the
# legalized tree, the cells that drive a macro's clock pins alone (the last
# one and the one above it) are therefore each given in turn the master, from
# a buffer to a delay cell, or taken out, whichever brings the macro nearest
# its offset from its branch's mean, for up to three rounds. A macro still
# early by more than the tolerance gets one more cell chosen the same way.
# Slew at the macro pins stays in the limit, and only the changed cells are
# legalized again.
set macro_masters {
  sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}
set offset_tolerance 0.01
set offset_step 0.002
set offset_rounds 3
proc macro_offset_error {sinks mean} {
  global sram_clock_offset
  sta::worst_slack_cmd max
  set latency [tcl::mathfunc::max {*}[lmap sink $sinks {clock_latency $sink slow}]]
  expr {$mean - $latency - $sram_clock_offset}
}
proc sinks_slew_ok {sinks} {
  global clock_slew_limit
  sta::worst_slack_cmd max
  foreach sink $sinks {
    if {[get_property [sta::find_pin [$sink getName]] slew_max] > $clock_slew_limit} {
      return 0
    }
  }
  return 1
}
proc move_loads {loads net} {
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

# The cells of a macro's clock path that feed nothing else, nearest first.
proc macro_chain {sinks} {
  global macro_masters
  set chain {}
  set loads $sinks
  while {[llength $chain] < 2} {
    set net [[lindex $loads 0] getNet]
    set names [lmap load $loads {$load getName}]
    foreach load [net_loads $net] {
      if {[$load getName] ni $names} {
        return $chain
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $macro_masters} {
      return $chain
    }
    lappend chain [$driver getInst]
    set loads [list [[$driver getInst] findITerm A]]
  }
  return $chain
}

# Gives one cell its best master, or takes it out, and returns the choice and
# the macro's remaining error.
proc best_master {inst sinks mean} {
  global macro_masters offset_step
  set best [[$inst getMaster] getName]
  set best_error [macro_offset_error $sinks $mean]
  set output [output_net $inst]
  set loads [net_loads $output]
  move_loads $loads [[$inst findITerm A] getNet]
  set trial [macro_offset_error $sinks $mean]
  if {abs($trial) < abs($best_error) - $offset_step && [sinks_slew_ok $sinks]} {
    set best bypass
    set best_error $trial
  }
  move_loads $loads $output
  foreach master_name $macro_masters {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    set trial [macro_offset_error $sinks $mean]
    if {abs($trial) < abs($best_error) - $offset_step && [sinks_slew_ok $sinks]} {
      set best $master_name
      set best_error $trial
    }
  }
  if {$best eq "bypass"} {
    move_loads $loads [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  } else {
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
  list $best $best_error
}

# Both cells of the chain at once, among the masters alone, for a macro that
# single changes leave beyond the tolerance. The delay cells step by about
# 0.2 ns, and a pair can fall between those steps.
proc best_pair {first second sinks mean} {
  global macro_masters offset_step
  set best [list [[$first getMaster] getName] [[$second getMaster] getName]]
  set best_error [macro_offset_error $sinks $mean]
  foreach first_master $macro_masters {
    $first swapMaster [[ord::get_db] findMaster $first_master]
    foreach second_master $macro_masters {
      $second swapMaster [[ord::get_db] findMaster $second_master]
      set trial [macro_offset_error $sinks $mean]
      if {abs($trial) < abs($best_error) - $offset_step && [sinks_slew_ok $sinks]} {
        set best [list $first_master $second_master]
        set best_error $trial
      }
    }
  }
  $first swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  $second swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate_parasitics -placement
  list $best $best_error
}

set macro_changed {}
set macro_added 0
set macro_fixed {}
dict for {head place} $heads {
  if {![string match macro:* $head]} {
    continue
  }
  lassign $place net loads sinks
  set macro [lindex [split $head :] 1]
  sta::worst_slack_cmd max
  set mean [mean [branch_latency [dict get $macro_branch $macro] slow]]
  set start [macro_offset_error $sinks $mean]
  set error $start
  set steps {}
  for {set round 0} {$round < $offset_rounds && abs($error) > $offset_tolerance} {incr round} {
    set changed 0
    foreach inst [macro_chain $sinks] {
      set name [$inst getName]
      set before [[$inst getMaster] getName]
      lassign [best_master $inst $sinks $mean] chosen error
      if {$chosen ne $before} {
        lappend steps "$name $before to $chosen"
        incr changed
        if {$chosen ne "bypass"} {
          dict set macro_changed $name 1
        }
        break
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set chain [macro_chain $sinks]
  if {abs($error) > $offset_tolerance && [llength $chain] == 2} {
    lassign $chain first second
    set before [list [[$first getMaster] getName] [[$second getMaster] getName]]
    lassign [best_pair $first $second $sinks $mean] chosen error
    if {$chosen ne $before} {
      lappend steps "[$first getName] and [$second getName] [join $before /] to [join $chosen /]"
      dict set macro_changed [$first getName] 1
      dict set macro_changed [$second getName] 1
    }
  }
  if {$error > $offset_tolerance} {
    set buffer [insert_buffer -net [[[lindex $sinks 0] getNet] getName] \
      -load_pins [lmap sink $sinks {$sink getName}] \
      -buffer_cell [lindex $macro_masters end] -location [load_location [lindex $sinks 0]] \
      -buffer_name clock_macro_delay_[incr macro_added]]
    set inst [sta::sta_to_db_inst $buffer]
    set name [$inst getName]
    lassign [best_master $inst $sinks $mean] chosen error
    if {$chosen ne "bypass"} {
      lappend steps "added $name $chosen"
      dict set macro_changed $name 1
    }
  }
  lappend macro_fixed [format "%s %s %+.3f to %+.3f ns: %s" $macro [[[lindex $sinks 0] getMTerm] getName] \
    $start $error [expr {[llength $steps] ? [join $steps {, }] : "unchanged"}]]
}
puts "macro offsets: [dict size $macro_changed] cells changed or added"
foreach line $macro_fixed {
  puts "  $line"
}

# changed cells only
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $macro_changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
global_connect

# clock report
sta::worst_slack_cmd max
set handle [open $report_dir/cts.txt w]
puts $handle [format "target register latency ns %.3f\ndelay cells %d\ntest-mode delay cells %d\nleaf delay cells %d\nleaf buffers sized up %d\nleaf buffers sized down %d\n" $target $delay_count $test_delay_count $leaf_delay_count [expr {$upsized + $leaf_upsized}] $leaf_downsized]
puts $handle [format "%-44s %5s %8s %8s %8s %8s %8s %8s" branch sinks slow_min slow_mean slow_max fast_min fast_mean fast_max]
dict for {branch iterms} $register_branches {
  set line [format "%-44s %5d" $branch [llength $iterms]]
  foreach scene {slow fast} {
    set latencies [branch_latency $branch $scene]
    append line [format " %8.3f %8.3f %8.3f" [tcl::mathfunc::min {*}$latencies] [mean $latencies] [tcl::mathfunc::max {*}$latencies]]
  }
  puts $handle $line
}
puts $handle ""
puts $handle [format "%-44s %-36s %8s %8s %8s %8s" macro branch slow fast offset_slow offset_fast]
dict for {macro iterms} $macro_pins {
  set branch [dict get $macro_branch $macro]
  set line [format "%-44s %-36s" $macro $branch]
  set offsets {}
  foreach scene {slow fast} {
    set latency [tcl::mathfunc::max {*}[macro_latency $macro $scene]]
    append line [format " %8.3f" $latency]
    lappend offsets [expr {[mean [branch_latency $branch $scene]] - $latency}]
  }
  append line [format " %8.3f %8.3f" {*}$offsets]
  puts $handle $line
}
close $handle
report_clock_latency -scenes slow -digits 3 >> $report_dir/cts.txt
report_clock_latency -scenes fast -digits 3 >> $report_dir/cts.txt
report_cts -out_file $report_dir/cts_tree.txt

# clock slew and fanout
# The sign-off slew limit holds at the typical corner. The slow corner bounds
# it from above, so clock pins are measured there. Fanout is counted on every
# net from a sink back to its clock port, through the functional mux inputs.
set worst_slew 0
set worst_slew_pin ""
foreach name [dict keys $register_pins] {
  set slew [get_property [sta::find_pin $name] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
set nets [clock_nets]
set worst_fanout 0
dict for {name net} $nets {
  set fanout [llength [net_loads $net]]
  if {$fanout > $worst_fanout} {
    set worst_fanout $fanout
    set worst_fanout_net $name
  }
}
set handle [open $report_dir/cts.txt a]
puts $handle [format "\nworst clock pin slew ns at the slow corner %.3f (%s, limit %.3f at typical)" $worst_slew $worst_slew_pin $clock_slew_limit]
puts $handle "worst clock net fanout $worst_fanout ($worst_fanout_net) over [dict size $nets] nets"
close $handle

# report port skew
# The words leave on rising core_clk edges and rpt_clk on falling ones, so each
# is timed from its own source edge, at the core pins of the pads. Tags of the
# generated clock itself mix the corners and are skipped.
proc pad_arrival {iterm scene} {
  set clock [sta::find_clock core_clk]
  set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
  set latest ""
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match *genclk* [$path tag]] || ![regexp {^\S+ (\S+) \S+ core_clk ([v^]) } [$path tag] -> path_scene edge]} {
        continue
      }
      if {$path_scene ne $scene} {
        continue
      }
      set time [expr {([$path arrival] - [$clock time [expr {$edge eq "^" ? "rise" : "fall"}]]) * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}
set report_ports [lsort -dictionary [lmap port [get_ports {rpt_data[*] rpt_valid}] {get_name $port}]]
set handle [open $report_dir/cts.txt a]
puts $handle [format "\n%-12s %8s %8s %8s" port scene arrival skew]
foreach scene {slow fast} {
  set clock_arrival [pad_arrival [pad_core_pin rpt_clk] $scene]
  puts $handle [format "%-12s %8s %8.3f" rpt_clk $scene $clock_arrival]
  set worst 0
  foreach port $report_ports {
    set arrival [pad_arrival [pad_core_pin $port] $scene]
    set skew [expr {$arrival - $clock_arrival}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
    puts $handle [format "%-12s %8s %8.3f %8.3f" $port $scene $arrival $skew]
  }
  puts $handle [format "worst report port skew at %s %.3f ns" $scene $worst]
}
close $handle

check_spares
write_db $build_dir/4_1_cts.odb
