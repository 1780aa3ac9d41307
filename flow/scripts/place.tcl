# ============================================================================
# place.tcl : global placement, scan chains, repair, legal placement
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/scan_stitch.tcl
source flow/scripts/clock_tree.tcl
open_stage 4_pdn
set block [ord::get_db_block]

set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 0]-[lindex $signal_layers end] $layer_adjust
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Net domain fence
# ----------------------------------------------------------------------------
# The FIFO storage is written on net_clk and read on core_clk, and the
# placer pulled it towards its readers, which spread net_clk's registers
# over 1.7 mm in run route4 and gave its tree arms of over 1 mm. Every
# register and gate below the net_clk root mux is therefore fenced beside
# the west pins. The fence holds for global placement only, so that buffers
# added later may stand anywhere.
proc tree_sinks {root} {
  set sinks {}
  set nets [list [[output_iterm $root] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend sinks $inst
      if {[is_tree_cell [$inst getMaster]]} {
        set output [output_iterm $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $sinks]
}

set core [$block getCoreArea]
lassign $net_fence x0 y0 x1 y1
set region [odb::dbRegion_create $block net_domain]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMin] + [dbu $x0]}] [expr {[$core yMin] + [dbu $y0]}] \
  [expr {[$core xMin] + [dbu $x1]}] [expr {[$core yMin] + [dbu $y1]}]
set group [odb::dbGroup_create $region net_domain]
# The logic in the registers' fan-in cones goes with them, or it would be
# kept out of the fence
proc fan_in_cones {sinks} {
  set seen [dict create]
  foreach inst $sinks {
    dict set seen [$inst getName] $inst
  }
  set todo $sinks
  while {[llength $todo]} {
    set todo [lassign $todo inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $seen [$source getName]] || [$master isBlock] || [$master isSequential] ||
          [$source getName] in [dict values $::clock_roots]} {
        continue
      }
      dict set seen [$source getName] $source
      lappend todo $source
    }
  }
  return [dict values $seen]
}

set sinks [tree_sinks [$block findInst $net_fence_root]]
set fenced [fan_in_cones $sinks]
puts "Net domain registers and gates: [llength $sinks]"
foreach inst $fenced {
  $group addInst $inst
}
puts "Net domain cells fenced: [llength $fenced]"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -density $place_density
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# ----------------------------------------------------------------------------
# Port buffers and scan chains
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
stitch_scan_chains $out/reports/scan_chains.txt

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------
# Synthesis gives every constant pin a tie cell of its own, and every flop
# without a reset has its reset pin tied high (5,833 ties in run route4).
# Ties in one tile of the placement share the first of them, up to the
# fanout limit.
proc share_ties {master tile limit} {
  set block [ord::get_db_block]
  set tiles [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / [dbu $tile]}] [expr {$y / [dbu $tile]}]" $inst
  }
  set before 0
  set removed 0
  dict for {key ties} $tiles {
    set keeper ""
    foreach inst $ties {
      incr before
      set net [[output_iterm $inst] getNet]
      set loads [input_iterms $net]
      if {$keeper ne "" && [llength [input_iterms $keeper]] + [llength $loads] <= $limit} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect $keeper
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keeper $net
      }
    }
  }
  puts "Tie cells $master: $before before, [expr {$before - $removed}] after sharing"
}

foreach tie [list [lindex $tie_high 0] [lindex $tie_low 0]] {
  share_ties $tie $tie_tile $cts_max_fanout
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slack $out/reports/5_place_slack.txt slow
foreach check {max min} {
  set file $out/reports/5_place_[expr {$check eq "max" ? "setup" : "hold"}].rpt
  set handle [open $file w]
  close $handle
  foreach clock [all_clocks] {
    report_checks -path_delay $check -corner slow -to $clock -sort_by_slack -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $file
  }
  report_checks -path_delay $check -corner slow -sort_by_slack -group_path_count 20 \
    -endpoint_path_count 1 -format end >> $file
}

# Cells and utilization
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $out/reports/5_place_area.txt w]
puts $handle [format "%-22s %12d" "placed cells" $cells]
puts $handle [format "%-22s %12.1f um2" "cell area" $cell_area]
puts $handle [format "%-22s %12.1f um2" "macro area" $macro_area]
puts $handle [format "%-22s %12.2f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $handle

save_stage 5_place 4_pdn
