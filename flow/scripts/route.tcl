# ============================================================================
# route.tcl : global routing with repair, then detailed routing
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/diodes.tcl
set step $::env(ROUTE_STEP)

proc route_layers {} {
  global signal_layers clock_trunk_layers route_adjust
  set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
    -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
  dict for {layer adjust} $route_adjust {
    set_global_routing_layer_adjustment $layer $adjust
  }
}

# Cells added since a list of names was taken
proc added_since {before} {
  set added {}
  foreach name [dict keys [instance_names]] {
    if {![dict exists $before $name]} {
      lappend added $name
    }
  }
  return $added
}

if {$step eq "global"} {
  # The SDC is read once the global routes give parasitics
  read_kit
  read_db $out/6_cts.odb
  source flow/scripts/rc.tcl
  set_wire_rc -clock {*}$clock_wire_rc
  set block [ord::get_db_block]
  set_dont_use $dont_use
  route_layers

  # --------------------------------------------------------------------------
  # Diodes at the inputs
  # --------------------------------------------------------------------------
  # The chip joins this block through an abstract without antenna values,
  # so a long chip net could charge an input gate here unseen. Every input
  # port gets a diode beside its first load.
  set diodes 0
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    set load [lindex [input_iterms $net] 0]
    if {$load eq ""} {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    set diode [odb::dbInst_create $block $diode_master port_diode_[regsub -all {[][]} [$bterm getName] _]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
  puts "Input diodes: $diodes"
  write_new_cells $out/reports/7_groute_macro_diodes.txt [macro_diodes]
  global_connect
  detailed_placement
  check_placement -verbose

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------
  pin_access
  global_route -congestion_iterations $groute_iterations -verbose \
    -congestion_report_file $out/reports/7_groute_congestion.rpt
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $out/6_cts.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_clock_slack $out/reports/7_groute_pre_repair_slack.txt slow

  # --------------------------------------------------------------------------
  # Repair on global-route parasitics
  # --------------------------------------------------------------------------
  # Extraction after routing gave long nets up to 37% more load than the
  # global-route estimate, and sign-off's slow corner adds 12% to the
  # extracted capacitance, so slew and capacitance are repaired with margin
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/7_groute_congestion_design.rpt
  estimate_parasitics -global_routing
  if {$setup_repair} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent \
      -max_passes $setup_passes -max_utilization $repair_max_util
  }
  set before_hold [instance_names]
  repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util \
    -allow_setup_violations
  write_new_cells $out/reports/7_groute_hold_cells.txt [added_since $before_hold]
  global_route -start_incremental

  # --------------------------------------------------------------------------
  # Hold at the input ports
  # --------------------------------------------------------------------------
  # In release 1.0 pps read +0.155 ns of fast-corner hold here and -0.071 ns
  # in sign-off: the global-route estimate of its two long wires (pin to
  # u_local_time) gave 0.23 ns more delay than extraction. An input port
  # whose hold slack is under port_hold_margin gets delay cells ahead of its
  # loads, as many as cover the shortfall, while port_hold_setup_reserve ns
  # of setup slack remain.
  set port_cells {}
  set port_master [[ord::get_db] findMaster $port_hold_cell]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports} {
      continue
    }
    set port [get_ports $name]
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    # An unconstrained port reads a slack of about 1e30
    if {$setup eq ""} {
      set setup 0.0
    }
    set setup [expr {min($setup, 100.0)}]
    if {$hold eq "" || $hold >= $port_hold_margin} {
      continue
    }
    set count [expr {int(ceil(($port_hold_margin - $hold) / $port_hold_step))}]
    set count [expr {max(0, min($count, int(floor(($setup - $port_hold_setup_reserve) / $port_hold_setup_cost))))}]
    puts [format "Port %s: hold %.3f ns, setup %.3f ns, %d delay cells" $name $hold $setup $count]
    set net [$bterm getNet]
    for {set cell 0} {$cell < $count} {incr cell} {
      set loads {}
      foreach iterm [input_iterms $net] {
        if {[[[$iterm getInst] getMaster] getName] ne $antenna_cell} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        break
      }
      set cell_name port_hold_[regsub -all {[][]} $name _]_$cell
      set inst [odb::dbInst_create $block $port_master $cell_name]
      $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
      $inst setPlacementStatus PLACED
      set inner [odb::dbNet_create $block net_$cell_name]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm X] connect $inner
      [$inst findITerm A] connect $net
      lappend port_cells $cell_name
    }
  }
  write_new_cells $out/reports/7_groute_port_hold_cells.txt $port_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/7_groute_congestion_timing.rpt

  # --------------------------------------------------------------------------
  # Antennas
  # --------------------------------------------------------------------------
  # A repair buffer ahead of an SRAM pin or a gate that an SRAM drives
  # leaves that pin on a new net without a diode: it gets one here
  global_route -start_incremental
  set late_diodes [macro_diodes]
  write_new_cells $out/reports/7_groute_macro_diodes_late.txt $late_diodes
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/7_groute_congestion_diodes.rpt
  # The final check stops on a pin left without one; here it is reported
  report_missing_macro_diodes $out/reports/7_groute_macro_diodes_missing.txt
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  check_antennas -report_file $out/reports/7_groute_antennas.txt

  # --------------------------------------------------------------------------
  # Reports
  # --------------------------------------------------------------------------
  estimate_parasitics -global_routing
  report_clock_slack $out/reports/7_groute_slack.txt slow
  report_clock_slack $out/reports/7_groute_slack_fast.txt fast
  report_tree $out/reports/7_groute_tree.txt
  write_guides $out/7_groute.guide
  save_stage 7_groute 6_cts
} else {
  open_built 7_groute -global_routing
  set block [ord::get_db_block]
  route_layers
  if {![grt::have_routes]} {
    error "7_groute holds no global routes"
  }

  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------
  set_thread_count $route_threads
  set drt_args [list -output_drc $out/reports/8_route_drc.rpt -output_maze $out/logs/8_route_maze.log \
    -droute_end_iter $drt_end_iteration -verbose 1 -drc_report_iter_step 10]
  detailed_route {*}$drt_args

  # Each round of antenna repair needs another detailed route
  for {set round 0} {$round < $antenna_rounds} {incr round} {
    set violations [check_antennas]
    puts "Antenna round $round: $violations nets over the ratio"
    if {!$violations} {
      break
    }
    repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route {*}$drt_args
  }
  check_antennas -report_file $out/reports/8_route_antennas.txt
  if {![design_is_routed]} {
    error "8_route has unrouted nets"
  }
  save_stage 8_route 7_groute
}
