yosys -import
source [file dirname [info script]]/settings.tcl

set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/objects
set slow_libs [dict get $corner_libs slow]
set sram_libs {}
foreach master $sram_masters {
  lappend sram_libs $sram_dir/lib/${master}_[dict get $sram_corner slow].lib
}

# kit cells as black boxes
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set rtl_files [split [string trim $::env(RTL_FILES)]]
read_slang -D SYNTHESIS --ignore-assertions --threads $thread_count --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# Kit cells of the RTL are kept even where nothing reads them. Pads whose core
# pin is unread (scan_en and scan_in until the chains are stitched) would
# otherwise be swept away with their logic.
setattr -set keep 1 t:sg13g2_*
opt_clean -purge
setattr -unset src *
setattr -mod -unset src *

# generic synthesis
# Arrays are mapped to flops word by word before the coarse passes. Those would
# merge the words of a delay line into two wide words, and u_b1_delay would
# hold line[31][0] as line[1][480]. The sign-off rtl check maps arrays the same
# way, so the flops keep their line[i][j] names.
hierarchy -check -top $design
yosys proc
flatten
memory_collect
memory_map
synth -top $design -flatten -noabc -run coarse:fine

# The fine stage is spelled out to remove unread flops right after techmap.
# Otherwise an unread bit that equals a live register (low_re[0] and pass_re[0]
# of u_w8) is merged with it first and can give the flop its name.
opt -fast -full
memory_map
opt -full
techmap
opt_clean
opt -fast
chformal -remove
delete t:\$print

# Flops are named after the RTL bit they drive. Constant and unread registers
# are still removed and equal ones merged (bist_addr_q of u_acc_g0 and u_acc_g1,
# for example), which the rtl check settles without names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# flops and latches
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt
setundef -zero

# logic
set constraint_file $build_dir/objects/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script [file dirname [info script]]/abc.script -liberty [lindex $slow_libs 0] \
  {*}$dont_use_args -constr $constraint_file
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# reports
tee -o $report_dir/synth_check.txt check
set stat_libs {}
foreach lib $slow_libs {
  lappend stat_libs -liberty $lib
}
foreach lib $sram_libs {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_libs
tee -q -o $report_dir/synth_stat.json stat -json
check -assert -mapped

write_verilog -noexpr -nohex -nodec $build_dir/1_synth.v
