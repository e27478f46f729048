# test pins
set_case_analysis 1 [get_ports test_mode] ;# selects core_clk at every clock mux and rst_n at every reset mux
set_case_analysis 1 [get_ports scan_en] ;# held high for the whole shift

# scan clock
create_clock -name core_clk -period 40 [get_ports core_clk]

source [file join [file dirname [info script]] common.sdc]

# scan ports
set_input_delay -clock core_clk -max 10 [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 10 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {scan_out[*]}]

# functional ports
# the tester drives and strobes the functional pins on the scan clock too, with the scan budget.
# smp_clk and spi_sck stop at the clock muxes
set functional_inputs [get_ports {smp_data[*] smp_frame spi_csn spi_mosi}]
set functional_outputs [get_ports {spi_miso rpt_clk rpt_data[*] rpt_valid}]
set_input_delay -clock core_clk -max 10 $functional_inputs
set_input_delay -clock core_clk -min 0 $functional_inputs
set_output_delay -clock core_clk -max 10 $functional_outputs
set_output_delay -clock core_clk -min 0 $functional_outputs
