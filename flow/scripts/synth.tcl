# ============================================================================
# synth.tcl : Yosys synthesis to the slow corner cells
# ============================================================================

yosys -import
source flow/settings.tcl
set out     $::env(FLOW_OUT)
set lanes   $::env(LANES)
set sources $::env(RTL_FILES)
set slow    [corner_libs slow]
set cells   [lindex $slow 0]

# Kit cells and macros as black boxes
foreach lib $slow {
  read_liberty -lib $lib
}

# Elaborate
read_slang --top $design -G LANES=$lanes {*}$sources
hierarchy -check -top $design

# Generic synthesis, flat
synth -top $design -flatten -noabc
chformal -remove
opt_clean -purge

# Register names survive as cell names
splitnets
yosys rename -wire t:*DFF*

# Flops
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cells {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for the period with area recovery. Fanout buffering waits
# for placement, where the wire lengths are known.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -liberty $cells {*}$dont_use_args -constr $constraints -D $synth_period_ps \
  -script "+strash;dch;map,-B,0.9;topo;stime,-c"

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# Checks and reports
set liberty_args {}
foreach lib $slow {
  lappend liberty_args -liberty $lib
}
tee -o $out/reports/synth_check.txt check -mapped -assert
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# The flow's constraints: the functional file, then the flow's additions
set handle [open $out/1_synth.sdc w]
foreach file $::env(FLOW_SDC) {
  set source [open $file r]
  puts $handle [read $source]
  close $source
}
close $handle
