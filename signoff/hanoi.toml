include = "signoff/hanoi.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/hanoi"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The kit's extra rules are left out of the whole run, as at a release of
# over 10,000 cells, because their largest deck runs single-threaded for
# about 2.6 hours on this die. make drc-extra runs them on their own.
[decks]
extra_rules = false

# pad cells
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SRAM accesses counted in the peak window by make sram-power, over the
# Liberty's power under independent enables. Every instance of a master gets
# the largest difference among them, so instances that are not read in the
# window are overstated.
[power]
macro_mw.RM_IHPSG13_1P_1024x32_c2_bm_bist = 1.180
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 2.007
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 0.343

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# functional pins in shift, strobed by the tester on the scan clock
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_spi_miso.u_io/pad", "u_pad_rpt_clk.u_io/pad", "u_pad_rpt_valid.u_io/pad", "gen_rpt_data*u_io/pad", "gen_scan_out*u_io/pad"]
reason = "each output pad drives the specified 10 pF board load, above the Liberty max_capacitance of sg13g2_IOPadOut16mA/pad (2.1 pF) but inside its delay tables, which reach 15 pF"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_en"]
stage = "layout"
reason = "scan flops, chain stitching and the scan enable network are added by the flow after synthesis; the RTL ties scan_out low and leaves scan_en and scan_in unread"

# crossings
[[crossing]]
scheme = "other"
from = ["spi_csn", "rst_n", "u_core.u_spi.spi_enable"]
to = ["u_core.u_spi.bit_count", "u_core.u_spi.shift_in", "u_core.u_spi.command_write", "u_core.u_spi.command_addr", "u_core.u_spi.miso_shift"]
modes = ["func", "bist"]
reason = "SPI frame clear: asserted while rst_n is low, spi_csn is high or spi_enable is low, and released by the falling spi_csn, which is timed as recovery against spi_sck; spi_enable rises only while spi_csn holds the clear"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.request_toggle", "u_core.u_spi.held_write", "u_core.u_spi.held_addr", "u_core.u_spi.held_data", "u_core.u_spi.response_sync", "u_core.u_spi.u_response_sync.sync_first"]
modes = ["func", "bist"]
reason = "the SPI side held request and its response synchronizer are cleared by rst_n alone; spi_sck runs only in frames, and the first frame starts 200 ns after rst_n rises"

[[crossing]]
scheme = "synchroniser"
from = ["spi_csn"]
to = ["u_core.u_spi.u_csn_sync.sync_first"]
reason = "the core sees spi_csn high through hanoi_sync before it sets spi_enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.held_toggle", "u_core.u_spi.request_toggle", "u_core.u_spi.response_toggle"]
reason = "each toggle marks a new held word and crosses through hanoi_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.held_word", "u_core.u_spi.held_write", "u_core.u_spi.held_addr", "u_core.u_spi.held_data", "u_core.u_spi.response_data"]
reason = "held data, taken only after its toggle has passed the synchronizer; the sample word is held for a whole smp_clk period"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "pin reset, asserted asynchronously and released through hanoi_reset_sync in the core_clk and smp_clk domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n reaches every register through the reset muxes and is released with the clocks stopped"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is strapped on the board and never changes while the chip runs"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain passes between clock trees through a sg13g2_dllrq_1 lockup latch, open while the clock is low, which the scan stitching adds after placement; it holds the last bit of one tree for half a cycle so that the next tree's first flop cannot race it"

# coverage
[[coverage.exclude]]
module = "hanoi_fft_multiplier"
text = ["if (rounded_re > LIMIT) begin", "end else if (rounded_re < -LIMIT) begin", "if (rounded_im > LIMIT) begin", "end else if (rounded_im < -LIMIT) begin"]
reason = "the dechirped samples stay within 23,172 in magnitude, the halving butterflies add at most 11 and a twiddle has magnitude 1, so no real or imaginary product reaches the 32,767 clamp"

[[coverage.exclude]]
module = "hanoi_fft_w8_multiplier"
text = ["if (rounded_re > LIMIT) begin", "end else if (rounded_re < -LIMIT) begin", "if (rounded_im > LIMIT) begin", "end else if (rounded_im < -LIMIT) begin"]
reason = "an odd W8 power gives 11585/16384 times x_re + x_im or x_im - x_re, which is at most the input magnitude, and the FFT data stay within 23,200, so neither part reaches the 32,767 clamp"

[[coverage.exclude]]
module = "hanoi_fft_twiddle"
text = ["default: quarter_cosine = 16'sd0;"]
reason = "the table is read at {1'b0, angle[4:0]} and at 32 minus that, so its index is 0 to 32 and every index reached has its own case item"

[[coverage.exclude]]
module = "hanoi_fft_twiddle"
text = ["default: begin"]
reason = "the stage 1 angles are n, 2n and 3n for n up to 31 and the stage 2 angles 4e, 8e and 12e for e up to 7, at most 93 of 128, so angle[6:5] never reaches the fourth quadrant"

[[coverage.exclude]]
module = "hanoi_regs"
text = ["if (saturated) begin"]
reason = "STATUS.SAT is set only by a saturated sum, and four symbols of 12-bit samples sum to less than 23,200 in magnitude against the 32,767 limit"

[[coverage.exclude]]
module = "hanoi_sram_1024x32"
text = ["end else if (check_q[2] && (dout != {32{expect_q[2]}})) begin"]
reason = "the BIST compare fires only on a faulty macro, and the macro models in simulation hold every March pattern"

[[coverage.exclude]]
module = "hanoi_sram_1024x64"
text = ["end else if (check_q[2] && (dout != {64{expect_q[2]}})) begin"]
reason = "the BIST compare fires only on a faulty macro, and the macro models in simulation hold every March pattern"

[[coverage.exclude]]
module = "hanoi_sram_2p_256x32"
text = ["end else if (check_q[2] && (b_dout != {32{expect_q[2]}})) begin"]
reason = "the BIST compare fires only on a faulty macro, and the macro models in simulation hold every March pattern"
