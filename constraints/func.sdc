# test pins
set_case_analysis 0 [get_ports test_mode] ;# strapped low on the board outside test, so it never changes while the chip runs
set_case_analysis 0 [get_ports scan_en] ;# low except during scan shift

# core clock
# the tree feeds the SRAM clock pins 1.5 ns ahead of the register leaves for the macros'
# input hold, so no latency is set for them here
create_clock -name core_clk -period 10 [get_ports core_clk]

# report clock
# the divider register runs on falling core_clk, so rpt_clk rises on falling edges. the clock is
# made on the port behind the pad because the tree builder crashes on one at the divider's output
create_generated_clock -name rpt_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports rpt_clk]

# sample clock
create_clock -name smp_clk -period 500 [get_ports smp_clk]

# spi clock
create_clock -name spi_sck -period 40 [get_ports spi_sck]

source [file join [file dirname [info script]] common.sdc]

# sample interface
set sample_inputs [get_ports {smp_data[*] smp_frame}]
set_input_delay -clock smp_clk -max 110 $sample_inputs
set_input_delay -clock smp_clk -min 0 $sample_inputs
set_input_delay -clock smp_clk -clock_fall -add_delay -max 110 $sample_inputs
set_input_delay -clock smp_clk -clock_fall -add_delay -min 0 $sample_inputs

# spi interface
set spi_inputs [get_ports {spi_csn spi_mosi}]
set_input_delay -clock spi_sck -clock_fall -max 8 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0 $spi_inputs
set_output_delay -clock spi_sck -max 8 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0 [get_ports spi_miso]

# report interface
set report_outputs [get_ports {rpt_data[*] rpt_valid}]
set_output_delay -clock rpt_clk -max 9 $report_outputs
set_output_delay -clock rpt_clk -min 0 $report_outputs
# the report registers load only on the core_clk edge 15 ns ahead of a rising rpt_clk and hold each
# word for two cycles, so setup is taken from that edge and not from the one 5 ns ahead. a testbench
# assertion checks that the outputs change only in the half period after a rising rpt_clk
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to $report_outputs
set_multicycle_path 1 -hold -start -from [get_clocks core_clk] -to $report_outputs

# scan ports
# outside shift the scan ports carry nothing. they keep the tester's delays, and their paths are
# bounded by one 40 ns scan clock period as in shift, because a chain may start or end on a smp_clk
# or spi_sck register, which makes the path a crossing here
set_input_delay -clock core_clk -max 10 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 10 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[*]}]
set_max_delay 40 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 40 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# scan enable in the flow
# the flow sets flow_scan_enable_free before it reads this file, so that repair buffers the enable
# net and the shift paths (Q to SCD) get hold repair. the enable then keeps the tester's delay and
# the scan clock period like the other scan ports. sign-off's modes hold it by case analysis
if {[info exists ::flow_scan_enable_free] && $::flow_scan_enable_free} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk -max 10 [get_ports scan_en]
  set_input_delay -clock core_clk -min 0 [get_ports scan_en]
  set_max_delay 40 -ignore_clock_latency -from [get_ports scan_en]
}

# sample word crossing
# the toggle and the held word leave smp_clk registers on the same edge, and the core takes the
# word two core edges after the toggle reaches sync_first, so one core period bounds both
set_max_delay 10 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]

# scan paths into the sample domain
# every core_clk to smp_clk path ends on the SCD pin of a capture-stage register, where a chain
# passes from the core tree to the sample tree. scan_en deselects SCD outside shift, and in shift
# both ends run on core_clk, so here the path is only bounded like the other crossings
set_max_delay 10 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]

# scan paths from the sample domain into the SPI domain
# a chain that passes from the sample tree to the SPI tree does so through a lockup latch into
# the SCD pin of the SPI tree's first register. scan_en deselects SCD outside shift, and in shift
# both trees run on core_clk, so here the path is only bounded like the other crossings
set_max_delay 10 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks spi_sck]

# spi request crossing
# the request toggle and the held request change on the same spi_sck edge, and the core takes the
# request two core edges after the toggle reaches sync_first, so one core period bounds both
set_max_delay 10 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
# spi_csn reaches its own synchronizer up to 8 ns after the falling spi_sck edge, so its bound adds
# that input delay to one core period
set_max_delay 18 -ignore_clock_latency -from [get_ports spi_csn] -to [get_clocks core_clk]

# spi response crossing
# the response word and its toggle change on the same core edge, and the word is loaded into the
# MISO register only after the toggle has passed two spi_sck stages. spi_enable rises only while
# spi_csn holds the SPI side cleared and falls only at pin reset, so its release of that clear is
# bounded here and not timed as recovery
set_max_delay 10 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
