set design hanoi
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set thread_count $::env(FLOW_THREADS)

# kit views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
set sram_corner [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set sram_masters {
  RM_IHPSG13_1P_1024x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_1024x64_c2_bm_bist
}

# synthesis
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_antennanp
}
# Layout stages may size a scan flop within its family. They never use the
# smallest buffer: the worst path of run r16 ran through a chain of four that
# repair had built behind a scan flop driving 274 fF.
set layout_dont_use_cells [concat [lsearch -all -inline -not $dont_use_cells sg13g2_sdf*] \
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_buf_1]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set revision_tie_pattern u_core.u_regs.u_revision.u_bit*

# die and core
# The 11 macros cover 2.241 mm2 and the routed cells an estimated 1.215 mm2, so
# a 53% core needs 6.52 mm2, a side of 2,554 um, which is rounded up to 2,560.
set core_side 2560.0
set utilization_target 53.0
set utilization_margin 10.0
set io_sealring_offset 70.0
set io_bondpad_size 70.0
set io_pad_length 180.0
set core_to_pad 40.0
set die_side [expr {$core_side + 2 * ($io_sealring_offset + $io_bondpad_size + $io_pad_length + $core_to_pad)}]
set place_site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005
set track_pitch_x 0.48
set track_pitch_y 0.42

# pad ring
# A group is centred on a span of the floorplan, starts at its low end, or
# follows the group before it on the same side. The pitch leaves an I/O filler
# beside every pad because some supply pads break the kit's rules where they
# abut another pad.
set io_pad_width 80.0
set pad_pitch 85.0
set pad_groups {
  north {start symbuf_column} {u_pad_vdd_north0 u_pad_vss_north0 u_pad_vdd_north1 u_pad_vss_north1}
  north {centre fft_column} {core_clk rst_n spi_sck spi_csn spi_mosi spi_miso}
  north {after} {u_pad_iovdd_north u_pad_iovss_north}
  south {start symbuf_column} {u_pad_vdd_south0 u_pad_vss_south0 u_pad_vdd_south1 u_pad_vss_south1}
  south {centre fft_column} {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}
  south {centre quadrant_columns} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] u_pad_iovdd_south u_pad_iovss_south}
  east {start quadrant_rows} {
    rpt_data[0] rpt_data[1] rpt_data[2] rpt_data[3] rpt_data[4] rpt_data[5] rpt_data[6] rpt_data[7]
    u_pad_vss_east0 rpt_valid rpt_clk u_pad_vdd_east0
    rpt_data[8] rpt_data[9] rpt_data[10] rpt_data[11] rpt_data[12] rpt_data[13] rpt_data[14] rpt_data[15]
    u_pad_iovdd_east u_pad_iovss_east
  }
  west {centre capture_band} {
    u_pad_iovss_west
    smp_data[0] smp_data[1] smp_data[2] smp_data[3] smp_data[4] smp_data[5]
    smp_frame smp_clk
    smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_data[10] smp_data[11]
    u_pad_iovdd_west
  }
}

# floorplan columns and channels
# The pairs face across channels measured between macro edges, and the two
# accumulator columns are apart by a channel between their keep-outs. Slices 0
# and 1 take the north half, slice 2 the south half of the west column.
set macro_halo 10.0
set symbuf_channel 100.0
set slice_channel 200.0
set accum_channel 80.0
set slice_places {0 {west north} 1 {east north} 2 {west south}}

# scan
set scan_chain_count 4
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set scan_band_height 60.0
set chain_end_excluded *sync_first*
# Registers that hold still in functional use: the SPI-written threshold and
# scratch registers, the BIST controller and the SRAM wrappers' BIST registers.
# A chain ends on one of them, because the last register of a chain also
# drives its scan_out pad, whose board load is switched at each of its changes.
set chain_end_quiet {
  u_core.u_regs.thresh* u_core.u_regs.scratch* u_core.u_bist.*
  *.bist_en_q_reg *.bist_men_q_reg *.bist_wen_q_reg *.bist_ren_q_reg *.bist_fail_reg
}

# power grid
set rail_width 0.44
# TopMetal2 lines wider than 5 um that run side by side for more than 50 um
# need 5 um between them (the kit's rule TM2.bR). The ring's sides are 10 um
# wide, and the north TopMetal2 strap ends 0.46 um inside the core, so both
# the ring spacing and its offset from the core are 5.5 um.
set ring_width 10.0
set ring_spacing 5.5
set ring_core_offset 5.5
set topmetal1_width 6.0
set topmetal1_pitch 75.6
set topmetal1_offset 20.0
set topmetal2_width 12.0
set topmetal2_pitch 75.6
set topmetal2_offset 20.0
set sram_metal5_width 3.0
set sram_metal5_pitch 28.0
set sram_metal5_offset 10.0

# spare groups
# A grid of about 300 um keeps every register within about 210 um of a group.
# Grid points on a macro move up to 40 um to free rows, which brings 8 more
# groups and takes the farthest register from 641 to 220 um on the placement
# of run r25. Each group takes the cells that the netlist uses most, and one
# scan flip-flop.
set spare_pitch 300.0
set spare_move 40.0
set spare_clearance 20.0
set spare_group {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 1
  sg13g2_inv_1 1
  sg13g2_xnor2_1 1
  sg13g2_xor2_1 1
  sg13g2_mux2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a22oi_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
}
set spare_flops {sg13g2_sdfrbpq_1}
set spare_tie_fanout 8

# decoupling
# Decap cells fill this share of the free rows in each region, most where the
# burst switches the FFT, the accumulator slices and the rotators, and least in
# the quiet south-east. The rest is left to the repair stage and to fill.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_shares {
  strips 0.5
  centre 0.4
  west 0.25
  south_east 0.1
}

# placement and routing
set min_routing_layer Metal2
set max_routing_layer Metal5
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place_density 0.55
set repair_setup_margin 0.0
set repair_tns_percent 100
set repair_max_passes 100
set repair_route_rounds 2
# Timing-driven placement stops in the timer with this kit and these
# constraints (an assertion in requiredsSave while it rebuffers in its second
# iteration).
set timing_driven 0
