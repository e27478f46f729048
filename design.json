{
 "top": "hanoi",
 "files": [
  "rtl/hanoi_pkg.sv",
  "rtl/hanoi.sv",
  "rtl/hanoi_accum.sv",
  "rtl/hanoi_bist.sv",
  "rtl/hanoi_capture.sv",
  "rtl/hanoi_chirp.sv",
  "rtl/hanoi_clock_gate.sv",
  "rtl/hanoi_clock_mux.sv",
  "rtl/hanoi_core.sv",
  "rtl/hanoi_dechirp.sv",
  "rtl/hanoi_detect.sv",
  "rtl/hanoi_fft.sv",
  "rtl/hanoi_fft_butterfly.sv",
  "rtl/hanoi_fft_delay.sv",
  "rtl/hanoi_fft_multiplier.sv",
  "rtl/hanoi_fft_twiddle.sv",
  "rtl/hanoi_fft_w8_multiplier.sv",
  "rtl/hanoi_pad_in.sv",
  "rtl/hanoi_pad_out.sv",
  "rtl/hanoi_regs.sv",
  "rtl/hanoi_report.sv",
  "rtl/hanoi_reset_mux.sv",
  "rtl/hanoi_reset_sync.sv",
  "rtl/hanoi_revision.sv",
  "rtl/hanoi_rotator.sv",
  "rtl/hanoi_spi.sv",
  "rtl/hanoi_sram_1024x32.sv",
  "rtl/hanoi_sram_1024x64.sv",
  "rtl/hanoi_sram_2p_256x32.sv",
  "rtl/hanoi_symbuf.sv",
  "rtl/hanoi_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "smp_clk",
   "period_ns": 500,
   "target_ns": 500
  },
  {
   "port": "spi_sck",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hanoi_tb",
  "files": [
   "tb/hanoi_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=tone",
   "+test=tones",
   "+test=ties",
   "+test=noise",
   "+test=threshold",
   "+test=spi",
   "+test=bist",
   "+test=capture_reset",
   "+test=pin_reset",
   "+test=datapath_reset",
   "+test=frame_errors"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/hanoi_model.py",
 "macros": [
  "RM_IHPSG13_1P_1024x32_c2_bm_bist",
  "RM_IHPSG13_1P_1024x64_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "processing_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
