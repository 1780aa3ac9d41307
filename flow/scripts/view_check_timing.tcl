# ============================================================================
# view_check_timing.tcl : hand-off netlist, SPEF, SDC and Liberty read back
# ============================================================================

# Reads only the hand-off files and the kit, as the chip will, in one mode
# and corner a session. The results are judged by view_compare.py.
source flow/settings.tcl
set out    $::env(FLOW_OUT)
set dir    $out/views
set mode   $::env(MODE)
set corner $::env(CORNER)
set report [open $out/reports/views_check_${mode}_$corner.txt w]

proc item {args} {
  puts $::report [join $args \t]
  puts [join $args "  "]
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_cells {
  read_lef $sram_dir/lef/$macro.lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $dir/$design.v
link_design $design

set sdc $dir/${design}_${mode}_$corner.sdc
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp {source|at_mean_arrival|mean_clock_arrival|/opt/signoff} $text found]} {
  item fail sdc "$sdc still depends on a helper ($found)"
}
foreach {match pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[sta::find_pin $pin] eq "NULL"} {
    item fail sdc "reference pin $pin is not in the netlist"
  }
}
source $sdc
read_spef $dir/${design}_$corner.spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Worst slack by check
# ----------------------------------------------------------------------------
# Asynchronous pins end recovery and removal checks; output ports end the
# output checks, as sign-off counts them
set async_pins {RESET_B SET_B}
foreach side {max min} {
  set worst [dict create]
  set count [dict create]
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      set check [expr {$side eq "max" ? "output_setup" : "output_hold"}]
    } elseif {[lindex [split $name /] end] in $async_pins} {
      set check [expr {$side eq "max" ? "recovery" : "removal"}]
    } else {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set slack [get_property $path slack]
    dict incr count $check
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $name]
    }
  }
  dict for {check value} $worst {
    item slack $check [format %.5f [lindex $value 0]] [dict get $count $check] [lindex $value 1]
  }
}

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------
# The model must hold every port of the netlist, with its direction
set model $dir/${design}_${mode}_$corner.lib
read_liberty $model
set cell [get_lib_cells ${design}_${mode}_$corner/$design]
if {$cell eq ""} {
  item fail model "no cell $design in $model"
} else {
  set model_ports [dict create]
  foreach lib_pin [get_lib_pins ${design}_${mode}_$corner/$design/*] {
    dict set model_ports [get_name $lib_pin] [get_property $lib_pin direction]
  }
  set missing 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {![dict exists $model_ports $name]} {
      item fail model "port $name is not in the model"
      incr missing
    } elseif {[dict get $model_ports $name] ne $direction} {
      item fail model "port $name is $direction in the netlist, [dict get $model_ports $name] in the model"
      incr missing
    }
  }
  item ports [llength [get_ports *]] [dict size $model_ports] $missing
}
close $report
