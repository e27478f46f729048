source [file dirname [info script]]/../flow/settings.tcl

set corner $::env(PATHS_CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_corner $corner].lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)

read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# five worst paths of each side, input pins shown so that wire and cell delay
# can be told apart
foreach side {max min} {
  puts "worst slack $side [format %.4f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
  report_checks -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew cap} -digits 4
}
