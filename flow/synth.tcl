# Synthesis of the stylus chip, run by yosys -c
yosys -import
source flow/settings.tcl

package require json
set handle [open $design_json]
set rtl_files [dict get [json::json2dict [read $handle]] files]
close $handle

# Cell views
foreach lib $slow_libs {
  read_liberty -lib $lib
}

# Elaboration
# The chip's defines (the derivative's bin count) from its design file
set define_args {}
dict for {name value} $defines {
  lappend define_args -D $name=$value
}
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$define_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The Booth stage is folded into its units, so that the constant bits of
# their operands propagate into it
setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy booth_partial*
flatten

# Coarse and fine synthesis, unit hierarchy kept
synth -top $design -run :fine
synth -top $design -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# Latches and flops
techmap -map $platform_dir/cells_latch.v
dfflegalize -cell {$_DFF_PN0_} 01

# Flops take their register's name (state_reg[2]), which the constraints use
yosys rename -wire -suffix _reg {t:$_DFF_PN0_}
foreach entry [split [string trim [tee -q -s result.string select -list {t:$_DFF_PN0_}]] "\n"] {
  set slash [string first / $entry]
  set module [string range $entry 0 [expr {$slash - 1}]]
  set cell [string range $entry [expr {$slash + 1}] end]
  if {[regexp {^([^\[]+)((\[\d+\])+)_reg$} $cell -> base index]} {
    yosys cd $module
    yosys rename $cell ${base}_reg$index
    yosys cd ..
  }
}
techmap -map flow/scan_flop_map.v
opt

# Logic mapping
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -D $clock_period_ps

# ABC leaves inverters and buffers on constants, which would reach the tie
# cells as constant outputs
opt_expr
opt_clean
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# Reports
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -top $design

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
