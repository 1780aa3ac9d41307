# ============================================================================
# eco.tcl : repair on extracted parasitics and incremental routing
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_tree.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
read_kit
read_db $out/$from.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
dict for {layer adjust} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjust
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Routed loads are up to a third above the global-route estimate, so slew,
# capacitance and hold are repaired once more on extracted parasitics
source $platform_dir/setRC.tcl
set_wire_rc -clock {*}$clock_wire_rc
foreach corner $corners {
  read_spef -corner $corner $out/$from.spef
}
set ::clock_tree_built 1
read_sdc $out/$from.sdc
set_propagated_clock [all_clocks]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_before_electrical.txt
report_clock_slack $out/reports/${stage}_before_slack.txt slow
report_clock_slack $out/reports/${stage}_before_slack_fast.txt fast

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins over the limits, for the change from this extraction to sign-off's
set eco_slew_margin 20
set eco_cap_margin  20
set eco_hold_margin 0.03
set eco_dont_use    {sg13g2_buf_1}

# Only new and resized cells may move: the rest is locked around the
# legalizer. Nets on a new or resized cell lose their wires and are routed
# again.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $cells
}

proc settle {before} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend moved $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" && \
        [lindex [dict get $before $name] 1] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched [dict create]
  foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [llength $moved] cells placed, [dict size $touched] nets to route"
  return $moved
}

# Signal nets with more loads than the fanout limit, antenna diodes counted
proc over_fanout {} {
  global cts_max_fanout
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads > $cts_max_fanout} {
      lappend over [$net getName]
    }
  }
  return $over
}

set_thread_count $route_threads
set drt_args [list -output_drc $out/reports/${stage}_drc.rpt -output_maze $out/logs/${stage}_maze.log \
  -droute_end_iter $drt_end_iteration -verbose 1 -drc_report_iter_step 10]

proc route_and_mend {} {
  global drt_args antenna_rounds antenna_cell antenna_iterations antenna_margin
  detailed_route {*}$drt_args
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {![check_antennas]} {
      break
    }
    repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route {*}$drt_args
  }
}

# The weakest buffer left 0.32 pF on a routed ECO net in the first trial
set_dont_use [concat $dont_use $eco_dont_use]

set before [snapshot]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_util \
  -allow_setup_violations
set eco_cells [settle $before]
write_new_cells $out/reports/${stage}_cells.txt $eco_cells
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route of the touched nets
# ----------------------------------------------------------------------------
route_and_mend

# Diodes on a rerouted net can take it past the fanout limit (four on one
# net of eight loads in the first trial), and new wires can cost hold. One
# more repair follows in this session, since a new session's router
# misreads some of the wires. Rerouted nets keep their old parasitics here.
set over [over_fanout]
set hold [worst_slack -min]
puts "After the first pass: [llength $over] nets over the fanout limit, worst hold [format %.3f $hold] ns"
if {[llength $over] || $hold < 0.0} {
  set before [snapshot]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_util \
    -allow_setup_violations
  settle $before
  global_route -end_incremental
  route_and_mend
}
check_antennas -report_file $out/reports/${stage}_antennas.txt
if {![design_is_routed]} {
  error "$stage has unrouted nets"
}
set over [over_fanout]
if {[llength $over]} {
  puts "Nets still over the fanout limit: $over"
}
save_stage $stage $from

# ----------------------------------------------------------------------------
# Reports after the ECO
# ----------------------------------------------------------------------------
# Extraction reorders wires, so it follows the checkpoint
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/${stage}_check.spef
foreach corner $corners {
  read_spef -corner $corner $out/${stage}_check.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
report_clock_slack $out/reports/${stage}_slack.txt slow
report_clock_slack $out/reports/${stage}_slack_fast.txt fast
