# ============================================================================
# margins.tcl : each signal net's load and slew, estimated and extracted
# ============================================================================

# One session a step. MARGIN_STEP=estimate reads the global-route database
# with the global-route estimate that its repair used; MARGIN_STEP=extracted
# reads the routed database with the flow's extraction, before the ECO stage
# touches it. flow/scripts/margins.py compares the two lists.
source flow/scripts/load.tcl
set step $::env(MARGIN_STEP)
set list_file $::env(MARGIN_LIST)

read_kit
switch $step {
  estimate {
    read_db $out/7_groute.odb
    source flow/scripts/rc.tcl
    set ::clock_tree_built 1
    read_sdc $out/7_groute.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  extracted {
    read_db $out/8_route.odb
    source flow/scripts/rc.tcl
    read_corner_spefs $out/8_route.spef
    set ::clock_tree_built 1
    read_sdc $out/8_route.sdc
    set_propagated_clock [all_clocks]
  }
  default {
    error "margins: unknown step $step"
  }
}

# Signal nets driven by a cell's output. Clock nets are the tree's, which
# repair_design leaves alone. The line holds the net, its driver's
# cell/pin, its load and worst slew at the slow corner, and each load's
# cell/pin once.
# The header line carries the margins of the global-route repair and of the
# ECO stage's repair, as the flow's scripts set them.
set eco_text [read [set eco_file [open flow/scripts/eco.tcl]]]
close $eco_file
set margins [list repair_slew_margin $repair_slew_margin repair_cap_margin $repair_cap_margin]
foreach name {eco_slew_margin eco_cap_margin} {
  if {![regexp -line "^set $name\\s+(\\S+)\\s*\$" $eco_text -> value]} {
    error "margins: no $name in flow/scripts/eco.tcl"
  }
  lappend margins $name $value
}
set handle [open $list_file w]
puts $handle "# net driver cap_pf slew_ns loads | $margins"
set count 0
foreach db_net [[ord::get_db_block] getNets] {
  if {[$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$db_net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin_name "$master/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $pin_name
    } elseif {$pin_name ni $loads} {
      lappend loads $pin_name
    }
  }
  if {$driver eq "" || ![llength $loads]} {
    continue
  }
  set name [$db_net getName]
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "margins: net $name is not in the timing graph"
  }
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set value [get_property $pin slew_max]
    if {$value > $slew} {
      set slew $value
    }
  }
  set cap [expr {[$net capacitance slow max] * 1e12}]
  puts $handle [format "%s %s %.6f %.6f %s" $name $driver $cap $slew [join $loads ,]]
  incr count
}
close $handle
puts "margins: $step, $count nets written to $list_file"
if {$count == 0} {
  error "margins: no signal net found"
}
