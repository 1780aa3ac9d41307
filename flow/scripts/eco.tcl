# ============================================================================
# eco.tcl : repair on extracted parasitics, touched nets rerouted
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/diodes.tcl
source flow/scripts/diode_cover.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_STAGE)
set step $::env(ECO_STEP)

# The router's result depends on its thread count, so the stage pins it to
# the count of its recorded run
set eco_threads 4
set_thread_count $eco_threads

read_kit
switch $step {
  repair  { read_db $out/$from.odb }
  route   { read_db $out/${stage}_repair.odb }
  antenna { read_db $out/${stage}_antenna.odb }
  default { error "eco: unknown step $step" }
}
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
source flow/scripts/rc.tcl
set_wire_rc -clock {*}$clock_wire_rc
read_corner_spefs $out/$from.spef
set ::clock_tree_built 1
read_sdc $out/$from.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------
proc worst_slack_at {check corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc timing_summary {} {
  global corners
  set fields [list slew [sta::max_slew_violation_count] \
                   cap [sta::max_capacitance_violation_count] \
                   fanout [sta::max_fanout_violation_count]]
  foreach corner $corners {
    lappend fields setup_$corner [format %.3f [worst_slack_at max $corner]] \
                   hold_$corner [format %.3f [worst_slack_at min $corner]]
  }
  return $fields
}

proc log_summary {label fields} {
  global eco_log
  set line [format "%-14s" $label]
  dict for {key value} $fields {
    append line " $key=$value"
  }
  puts "ECO: $line"
  puts $eco_log $line
  flush $eco_log
}

# Each net's wire as its sorted shapes, and each net's pins with their
# cells' masters and places. A net whose pins differ from the snapshot is
# rerouted, and a net whose shapes differ was rerouted. Shapes are compared
# rather than the wire's opcodes, since the router writes held clock wires
# back without their TAPER marks (902 nets in run eco1, no shape changed).
proc wire_signatures {} {
  set signatures [dict create]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set name [expr {$via ne "NULL" ? [$via getName] : [[$shape getVia] getName]}]
        } else {
          set name [[$shape getTechLayer] getName]
        }
        lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
    dict set signatures [$net getName] [lsort $shapes]
  }
  return $signatures
}

proc pin_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc differing {before after} {
  set names {}
  dict for {name value} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} {
      lappend names $name
    }
  }
  dict for {name value} $before {
    if {![dict exists $after $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Nets of a SPEF whose pins its resistors do not join, and routed nets
# that it leaves out. Names are compared without escapes, which the SPEF
# writer adds ahead of dots.
proc spef_opens {file} {
  set handle [open $file]
  set names [dict create]
  set found [dict create]
  set opens {}
  set section ""
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      "\\*D_NET *" {
        set net [lindex [split $line " "] 1]
        set pins {}
        set parent [dict create]
        set section ""
      }
      "\\*CONN" - "\\*CAP" - "\\*RES" {
        set section $line
      }
      "\\*END" {
        set name [dict get $names $net]
        dict set found $name 1
        set roots {}
        foreach pin $pins {
          while {[dict exists $parent $pin]} {
            set pin [dict get $parent $pin]
          }
          lappend roots $pin
        }
        if {[llength [lsort -unique $roots]] > 1} {
          lappend opens $name
        }
        set section ""
      }
      "\\*NAME_MAP" {
        set section map
      }
      default {
        set fields [split $line " "]
        if {$section eq "map"} {
          if {[llength $fields] == 2} {
            dict set names [lindex $fields 0] [string map {\\ {}} [lindex $fields 1]]
          }
        } elseif {$section eq "*CONN"} {
          if {[llength $fields] >= 3} {
            lappend pins [lindex $fields 1]
          }
        } elseif {$section eq "*RES"} {
          if {[llength $fields] >= 4} {
            lassign $fields index first second
            while {[dict exists $parent $first]} {
              set first [dict get $parent $first]
            }
            while {[dict exists $parent $second]} {
              set second [dict get $parent $second]
            }
            if {$first ne $second} {
              dict set parent $first $second
            }
          }
        }
      }
    }
  }
  close $handle
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && ![dict exists $found [string map {\\ {}} [$net getName]]]} {
      lappend opens [$net getName]
    }
  }
  return $opens
}

# ----------------------------------------------------------------------------
# Placement of changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked around the legalizer, so only new and resized
# cells can move
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
                                       {*}[$inst getLocation]]
  }
  return $cells
}

proc place_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $locked {
    if {[lrange [dict get $before [$inst getName]] 2 3] ne [$inst getLocation]} {
      error "locked cell [$inst getName] moved in legalization"
    }
  }
  check_placement -verbose
  return $changed
}

# New and resized cells must not use a master that the stage bars
proc check_dont_use {names masters} {
  set block [ord::get_db_block]
  set barred {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $masters} {
      lappend barred "$name [[$inst getMaster] getName]"
    }
  }
  if {[llength $barred]} {
    error "ECO cells of barred masters: [join $barred {, }]"
  }
}

# ----------------------------------------------------------------------------
# Routing of touched nets
# ----------------------------------------------------------------------------
# A router session that reads the routed layout from disk finds spacing
# markers inside single clock nets of the double-width rule, which the
# routing session did not report. It rips those nets up piece by piece and
# leaves them open (runs route3 and eco1). Guides of every net that is not
# to be routed are therefore taken off for the detailed route and put back
# afterwards, and the router keeps the wires of nets without guides.
proc take_guides {keep} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $keep [$net getName]]} {
      continue
    }
    foreach guide [$net getGuides] {
      lappend held [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
  }
  return $held
}

proc give_guides {held} {
  foreach entry $held {
    lassign $entry net layer via_layer box congested jumper term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $term
  }
}

# Router markers as {type sources layer}
proc read_markers {file} {
  if {![file exists $file]} {
    error "no marker report from the detailed router: $file"
  }
  set handle [open $file]
  set markers {}
  set type ""
  set sources {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> found]} {
      set sources [string trim $found]
    } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
      lappend markers [list $type $sources $layer]
    } elseif {[string trim $line] ne ""} {
      close $handle
      error "unread line in $file: $line"
    }
  }
  close $handle
  return $markers
}

# Markers that name a routed net or a changed cell belong to the ECO. The
# rest lie between held wires.
proc eco_markers {markers routed cells} {
  set found {}
  foreach marker $markers {
    foreach source [split [lindex $marker 1] " "] {
      if {([string match net:* $source] && [dict exists $routed [string range $source 4 end]]) ||
          ([string match inst:* $source] && [dict exists $cells [string range $source 5 end]])} {
        lappend found $marker
        break
      }
    }
  }
  return $found
}

proc route_nets {names iterations} {
  global drt_args
  set held [take_guides [name_set $names]]
  puts "ECO: [llength $held] guides held off, [llength $names] nets to route"
  detailed_route {*}$drt_args -droute_end_iter $iterations
  give_guides $held
}

# Held nets named in a marker with a routed net or an ECO cell. A clock
# leaf net without the trunk rule is released too: held, it was shorted on
# Metal2 by a rerouted signal net in runs eco1 and eco3. Trunk nets are
# never released.
proc blocking_nets {markers routed cells} {
  set block [ord::get_db_block]
  set blockers {}
  foreach marker [eco_markers $markers $routed $cells] {
    foreach source [split [lindex $marker 1] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL" || [dict exists $routed $name] || [$net getSigType] in {POWER GROUND} ||
          [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      lappend blockers $name
    }
  }
  return [lsort -unique $blockers]
}

proc name_set {names} {
  set found [dict create]
  foreach name $names {
    dict set found $name 1
  }
  return $found
}

proc write_list {file names} {
  set handle [open $file w]
  puts $handle [join $names \n]
  close $handle
}

proc read_list {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}

set drt_args [list -output_drc $out/reports/${stage}_drc.rpt -output_maze $out/logs/${stage}_maze.log \
  -verbose 1]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Margins over the limits, for the change from this extraction to sign-off's
set eco_slew_margin 20
set eco_cap_margin  20
set eco_hold_margin 0.03
# A route of two iterations finds the held nets that block the new wiring.
# They are released in a new session, because a second detailed_route in
# one session still holds the wires that the first one read (run eco1).
set eco_probe_iterations 1
set eco_route_iterations 8
# The weakest buffer left 0.32 pF on a routed ECO net in the first trial
set eco_dont_use    {sg13g2_buf_1}
set eco_antenna_margin 0
set_dont_use [concat $dont_use $eco_dont_use]

# Early clock branches. The tree stage balances core_clk on the placement
# estimate, and routing moved single branches by up to 0.1 ns: release-1.4's
# registers lay from 1.991 to 2.699 ns on the routed layout, 0.708 ns
# against the 0.6 ns skew limit, with 244 registers under 2.10 ns. A leaf
# net (no trunk rule, so its wires may be redone) whose registers all lie
# more than eco_pad_need under the floor, the latest register less
# eco_pad_window, gets one buffer among its loads for each eco_pad_step of
# the shortfall, at most eco_pad_most, as long as its own latest register
# stays under the ceiling, the latest less eco_pad_margin. The highest such
# net is padded first. Trunk nets keep their wires.
# The net that feeds a tree net's driver, or empty at a root mux or where
# the driver is no tree cell
proc tree_parent {net} {
  global gate_cell
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![is_tree_cell [$inst getMaster]] || [string match sg13g2_mux2_* $master]} {
    return ""
  }
  set input [$inst findITerm [expr {$master eq $gate_cell ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# Earliest and latest register latency below each tree net, by net id
proc branch_bounds {latencies} {
  set bounds [dict create]
  dict for {pin ns} $latencies {
    set sta_pin [sta::find_pin $pin]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    set net [[$inst findITerm [get_name [$sta_pin port]]] getNet]
    while {$net ne "" && $net ne "NULL"} {
      set id [$net getId]
      if {[dict exists $bounds $id]} {
        lassign [dict get $bounds $id] low high
        dict set bounds $id [list [expr {min($low, $ns)}] [expr {max($high, $ns)}]]
      } else {
        dict set bounds $id [list $ns $ns]
      }
      set net [tree_parent $net]
    }
  }
  return $bounds
}

set eco_pad_clock  core_clk
set eco_pad_window 0.55
set eco_pad_margin 0.03
set eco_pad_need   0.02
set eco_pad_step   0.09
set eco_pad_most   2
set eco_pad_cell   sg13g2_buf_8

proc pad_early_branches {} {
  global eco_pad_clock eco_pad_window eco_pad_margin eco_pad_need eco_pad_step eco_pad_most eco_pad_cell
  set latencies [dict get [register_latencies slow] $eco_pad_clock]
  lassign [spread [dict values $latencies]] low mean high
  set floor [expr {$high - $eco_pad_window}]
  set ceiling [expr {$high - $eco_pad_margin}]
  set bounds [branch_bounds $latencies]
  set chosen {}
  set covered [dict create]
  foreach net [clock_nets] {
    set id [$net getId]
    if {![dict exists $bounds $id]} {
      continue
    }
    set parent [tree_parent $net]
    if {$parent ne "" && [dict exists $covered [$parent getId]]} {
      dict set covered $id 1
      continue
    }
    if {[$net getNonDefaultRule] ne "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [dict get $bounds $id] branch_low branch_high
    set need [expr {$floor - $branch_low}]
    if {$need < $eco_pad_need} {
      continue
    }
    set count [expr {min($eco_pad_most, int(ceil($need / $eco_pad_step)))}]
    while {$count > 0 && $branch_high + $count * $eco_pad_step > $ceiling} {
      incr count -1
    }
    if {$count} {
      lappend chosen $net $count
      dict set covered $id 1
    }
  }
  set names {}
  foreach {net count} $chosen {
    set loads [input_iterms $net]
    lassign [centre_of [lmap iterm $loads {iterm_point $iterm}]] x y
    for {set index 0} {$index < $count} {incr index} {
      set name clockpad_[llength $names]
      set buffer [insert_ahead $loads $eco_pad_cell $name $x $y]
      lappend names $name
      set loads [list [$buffer findITerm A]]
    }
  }
  puts [format "Early branches: %s from %.3f to %.3f ns, floor %.3f; %d nets padded with %d buffers" \
    $eco_pad_clock $low $high $floor [expr {[llength $chosen] / 2}] [llength $names]]
  return [list [expr {[llength $chosen] / 2}] [llength $names]]
}

# Late clock branches. The tree builder balances on its own estimate and
# routing adds to single branches: run release6 left core_clk's latest
# registers at 2.699 ns, 0.4 ns above the mean, on leaves 12 to 13 levels
# from the mux behind the tree builder's delay buffers, and scan_clk, which
# reaches them 0.087 ns later through the mux, at 2.786 ns. Taken from the
# root down, a buffer-driven branch whose latest register lies above the
# ceiling (the latest less eco_lift_drop) moves to an earlier trunk net of
# the same gating (the same root mux and clock gates above it, no macro
# branch) with room under the fanout limit. The new wire joins that net
# where it passes nearest, within eco_lift_reach, at eco_lift_wire ns a
# millimetre, and the branch's registers must end at least eco_lift_margin
# under the ceiling and no more than eco_lift_span under it. The earliest
# such net is taken. A net left without loads goes with its driver.
# Branches move only when the latest register lies above eco_lift_above:
# the insertion limit of 2.7 ns less 0.1 ns, since scan_clk reaches the
# same registers up to 0.09 ns later through the mux. On run release10's
# routed layout (latest 2.508 ns, spread 0.507) the move of 13 leaves
# widened the spread to 0.655 ns (run release11) against the limit of 0.6.
set eco_lift_clock  core_clk
set eco_lift_above  2.6
set eco_lift_drop   0.16
set eco_lift_margin 0.02
set eco_lift_span   0.40
set eco_lift_reach  200.0
set eco_lift_wire   0.3

# The clock gates and the root mux above a tree net, or empty off the
# register trees
proc gating_of {net} {
  global gate_cell
  set gates {}
  set inst ""
  while {$net ne "" && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match macro_clock_* $name]} {
      return ""
    }
    if {[[$inst getMaster] getName] eq $gate_cell} {
      lappend gates $name
    }
    set net [tree_parent $net]
  }
  if {$inst eq "" || ![string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
    return ""
  }
  return [list [$inst getName] {*}$gates]
}

# Whether a tree net lies below another
proc below {net other} {
  while {$net ne "" && $net ne "NULL"} {
    if {$net eq $other} {
      return 1
    }
    set net [tree_parent $net]
  }
  return 0
}

proc output_arrival_of {net clock} {
  set driver [$net getFirstOutput]
  set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set found [pin_latencies $pin slow]
  return [expr {[dict exists $found $clock] ? [dict get $found $clock] : ""}]
}

proc lift_late_branches {} {
  global eco_lift_clock eco_lift_drop eco_lift_margin eco_lift_span eco_lift_reach eco_lift_wire \
    eco_lift_above cts_max_fanout
  set latencies [dict get [register_latencies slow] $eco_lift_clock]
  lassign [spread [dict values $latencies]] low mean high
  if {$high <= $eco_lift_above} {
    puts [format "Late branches: %s up to %.3f ns, at most %.3f; none moved" \
      $eco_lift_clock $high $eco_lift_above]
    return [list 0 0]
  }
  set ceiling [expr {$high - $eco_lift_drop}]
  set bounds [branch_bounds $latencies]

  # Earlier trunk nets by gating, each with its pins' places and arrivals:
  # a new load joins the wire where it passes nearest
  set sources [dict create]
  set loads_of [dict create]
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ||
        ![is_trunk $net]} {
      continue
    }
    set gating [gating_of $net]
    set arrival [output_arrival_of $net $eco_lift_clock]
    if {$gating eq "" || $arrival eq ""} {
      continue
    }
    set points [list [list {*}[iterm_point $driver] $arrival]]
    foreach iterm [input_iterms $net] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set found [pin_latencies $pin slow]
      if {[dict exists $found $eco_lift_clock]} {
        lappend points [list {*}[iterm_point $iterm] [dict get $found $eco_lift_clock]]
      }
    }
    dict set loads_of [$net getId] [llength [input_iterms $net]]
    dict lappend sources $gating [list $net $points]
  }

  # Nets are taken from the root down, and a net below a moved one stays
  set moves {}
  set covered [dict create]
  foreach net [clock_nets] {
    set id [$net getId]
    if {![dict exists $bounds $id]} {
      continue
    }
    set parent [tree_parent $net]
    if {$parent ne "" && [dict exists $covered [$parent getId]]} {
      dict set covered $id 1
      continue
    }
    lassign [dict get $bounds $id] branch_low branch_high
    if {$branch_high <= $ceiling} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # A net above a chosen source stays, or that source would move too
    set feeds 0
    foreach move $moves {
      incr feeds [below [lindex $move 2] $net]
    }
    if {$feeds} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set gating [gating_of $parent]
    if {$gating eq "" || ![dict exists $sources $gating]} {
      continue
    }
    set pin [sta::find_pin [[$driver getInst] getName]/A]
    set at_input [dict get [pin_latencies $pin slow] $eco_lift_clock]
    lassign [iterm_point $input] x y
    set best ""
    set best_gain 1e9
    foreach entry [dict get $sources $gating] {
      lassign $entry source points
      if {$source eq $parent || [dict get $loads_of [$source getId]] >= $cts_max_fanout ||
          [dict exists $covered [$source getId]] || [below $source $net]} {
        continue
      }
      foreach point $points {
        lassign $point sx sy arrival
        set reach [expr {(abs($sx - $x) + abs($sy - $y)) / double([dbu 1.0])}]
        if {$reach > $eco_lift_reach} {
          continue
        }
        set gain [expr {$at_input - $arrival - $reach / 1000.0 * $eco_lift_wire}]
        if {$branch_high - $gain > $ceiling - $eco_lift_margin ||
            $branch_low - $gain < $ceiling - $eco_lift_span} {
          continue
        }
        if {$gain < $best_gain} {
          set best $source
          set best_gain $gain
        }
      }
    }
    if {$best ne ""} {
      lappend moves [list $input $parent $best $best_gain $branch_high]
      dict incr loads_of [$best getId]
      dict set covered $id 1
    }
  }

  foreach move $moves {
    lassign $move input parent source
    $input disconnect
    $input connect $source
  }
  # A net left without loads goes with its driver, up the chain
  set block [ord::get_db_block]
  set removed 0
  foreach name [lsort -unique [lmap move $moves {[lindex $move 1] getName}]] {
    set net [$block findNet $name]
    while {$net ne "NULL" && ![llength [input_iterms $net]] && ![llength [$net getBTerms]]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set up [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $up
    }
  }
  puts [format "Late branches: %s up to %.3f ns, ceiling %.3f; %d leaves moved to earlier nets, %d buffers removed" \
    $eco_lift_clock $high $ceiling [llength $moves] $removed]
  return [list [llength $moves] $removed]
}

if {$step eq "repair"} {
  # --------------------------------------------------------------------------
  # Repair and trial route
  # --------------------------------------------------------------------------
  set eco_log [open $out/reports/${stage}_steps.txt w]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_before_electrical.txt
  report_clock_slack $out/reports/${stage}_before_slack.txt slow
  report_clock_slack $out/reports/${stage}_before_slack_fast.txt fast
  log_summary before [timing_summary]

  set cells [cell_snapshot]
  set pins [pin_signatures]
  global_route -start_incremental
  lassign [lift_late_branches] lifted_nets removed_cells
  log_summary lifting [list nets $lifted_nets removed $removed_cells]
  lassign [pad_early_branches] padded_nets padded_cells
  log_summary padding [list nets $padded_nets buffers $padded_cells]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_util \
    -allow_setup_violations
  # A repair buffer ahead of an SRAM pin or a gate that an SRAM drives
  # leaves that pin on a new net, which gets a diode unless its driver
  # covers it (diode_cover.tcl)
  lassign [eco_macro_diodes] eco_diodes held_diodes
  set changed [place_changed $cells]
  report_uncovered_macro_targets $out/reports/${stage}_macro_diodes_missing.txt
  check_dont_use $changed $eco_dont_use
  set touched [differing $pins [pin_signatures]]
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt
  write_new_cells $out/reports/${stage}_cells.txt $changed
  write_list $out/reports/${stage}_touched.txt $touched
  write_db $out/${stage}_repair.odb

  # A layout with nothing to repair passes through unrouted
  set markers {}
  set own {}
  set blockers {}
  if {[llength $touched]} {
    route_nets $touched $eco_probe_iterations
    set markers [read_markers $out/reports/${stage}_drc.rpt]
    set own [eco_markers $markers [name_set $touched] [name_set $changed]]
    set blockers [blocking_nets $markers [name_set $touched] [name_set $changed]]
    file rename -force $out/reports/${stage}_drc.rpt $out/reports/${stage}_trial_drc.rpt
  }
  write_list $out/reports/${stage}_blockers.txt $blockers
  log_summary repair [list placed [llength $changed] diodes [llength $eco_diodes] held_diodes [llength $held_diodes] touched [llength $touched] \
    trial_markers [llength $own] held_markers [expr {[llength $markers] - [llength $own]}] \
    blockers [llength $blockers]]
  close $eco_log
} else {
  set eco_log [open $out/reports/${stage}_steps.txt a]
  set changed [lmap line [read_list $out/reports/${stage}_cells.txt] {lindex $line 0}]
  if {$step eq "route"} {
    # ------------------------------------------------------------------------
    # Route of touched and blocking nets
    # ------------------------------------------------------------------------
    set routed [read_list $out/reports/${stage}_touched.txt]
    set wires [wire_signatures]
    if {[file size $out/reports/${stage}_blockers.txt] > 1} {
      set blockers [read_list $out/reports/${stage}_blockers.txt]
      foreach name $blockers {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      lappend routed {*}$blockers
    }
    set to_route $routed
  } else {
    # ------------------------------------------------------------------------
    # Route of the nets that took diodes
    # ------------------------------------------------------------------------
    set routed [read_list $out/reports/${stage}_rerouted.txt]
    set to_route [read_list $out/reports/${stage}_antenna_nets.txt]
    lappend changed {*}[lmap line [read_list $out/reports/${stage}_antenna_cells.txt] {lindex $line 0}]
    lappend routed {*}$to_route
    set wires [wire_signatures]
  }
  set markers {}
  if {[llength $to_route]} {
    route_nets $to_route $eco_route_iterations
    set markers [read_markers $out/reports/${stage}_drc.rpt]
  }

  # Nets outside the routed set must keep their wires exactly
  set routed_set [name_set $routed]
  set moved [differing $wires [wire_signatures]]
  set stray {}
  foreach name $moved {
    if {![dict exists $routed_set $name]} {
      lappend stray $name
    }
  }
  # The antenna step's session reads the route step's wires from disk and,
  # like every new session, reports spacing inside single clock nets of the
  # double-width rule (the note at take_guides). On nets that the route step
  # moved under that rule these are not the antenna step's: run release10
  # stopped on 50 of them, each naming one core_clk trunk net that the late
  # branch lifting had given new loads and that the route step's own session
  # had left without markers. The route step's result stands on its own
  # session's markers, so the antenna step counts the markers that name a
  # net it routes itself or an ECO cell.
  set own [eco_markers $markers [name_set $to_route] [name_set $changed]]
  set antennas [check_antennas -report_file $out/reports/${stage}_antennas.txt]
  set routed_ok [design_is_routed -verbose]
  write_list $out/reports/${stage}_rerouted.txt $routed

  # --------------------------------------------------------------------------
  # Diodes on the route's own antenna nets
  # --------------------------------------------------------------------------
  # The route step gives each net that it leaves over the antenna ratio a
  # diode, with every other cell locked, and hands the nets to the antenna
  # step, whose new session routes them: a second detailed_route in one
  # session still holds the wires that the first one read (run eco1).
  # Run route12 stopped on one such net. The antenna step does not repeat.
  # The repair has no list of nets; with no ratio margin it finds the same
  # nets as check_antennas, where the routing stage's 30% would also give
  # diodes to held nets under the ratio. On detailed routes the tool takes
  # one iteration (GRT-0121).
  set diode_nets {}
  if {$step eq "route" && $antennas && ![llength $stray] && ![llength $own] && $routed_ok} {
    set cells [cell_snapshot]
    set pins [pin_signatures]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set wired {}
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        lappend wired $net
      }
    }
    global_route -start_incremental
    repair_antennas $antenna_cell -diode_only -iterations 1 -ratio_margin $eco_antenna_margin
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    set diodes [place_changed $cells]
    foreach name $diodes {
      if {[[[$block findInst $name] getMaster] getName] ne $antenna_cell} {
        error "antenna repair placed a cell other than a diode: $name"
      }
    }
    set diode_nets [differing $pins [pin_signatures]]
    foreach name $diode_nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
        error "antenna repair changed a clock trunk or removed a net: $name"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $out/reports/${stage}_antenna_congestion.rpt
    # Nets with pins beside a diode lose their wires in this step, without a
    # message (nine around one diode in run ant1): they are routed again
    # with the diode nets. A clock trunk among them (run release8) is routed
    # again too, under its own rule; the final stage's reports and the
    # clock check measure the tree after it.
    set unwired {}
    set trunks {}
    foreach net $wired {
      if {[$net getWire] eq "NULL" && [$net getName] ni $diode_nets} {
        if {[$net getNonDefaultRule] ne "NULL"} {
          lappend trunks [$net getName]
        }
        lappend unwired [$net getName]
      }
    }
    write_new_cells $out/reports/${stage}_antenna_cells.txt $diodes
    write_list $out/reports/${stage}_antenna_trunks.txt $trunks
    log_summary diodes [list antennas $antennas diodes [llength $diodes] nets [llength $diode_nets] \
      unwired [llength $unwired] trunks [llength $trunks]]
    lappend diode_nets {*}$unwired
  }
  if {$step eq "route"} {
    write_list $out/reports/${stage}_antenna_nets.txt $diode_nets
  }
  if {[llength $diode_nets]} {
    write_db $out/${stage}_antenna.odb
    close $eco_log
  } else {
    save_stage $stage $from

    # ------------------------------------------------------------------------
    # Reports after the ECO
    # ------------------------------------------------------------------------
    # Extraction reorders wires, so it follows the checkpoint
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/${stage}_check.spef
    read_corner_spefs $out/${stage}_check.spef
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
    report_clock_slack $out/reports/${stage}_slack.txt slow
    report_clock_slack $out/reports/${stage}_slack_fast.txt fast
    set opens [spef_opens $out/${stage}_check.spef]
    log_summary [expr {$step eq "route" ? "after" : "after_diodes"}] \
      [concat [list rerouted [llength $routed] rewired [llength $moved] stray [llength $stray] \
      markers [llength $own] held_markers [expr {[llength $markers] - [llength $own]}] \
      antennas $antennas opens [llength $opens]] [timing_summary]]
    close $eco_log

    set failures {}
    if {[llength $stray]} {
      lappend failures "[llength $stray] held nets changed ([lrange $stray 0 9])"
    }
    if {[llength $own]} {
      lappend failures "[llength $own] router markers on rerouted nets"
    }
    if {$antennas} {
      lappend failures "$antennas antenna nets"
    }
    if {!$routed_ok} {
      lappend failures "unrouted nets"
    }
    if {[llength $opens]} {
      lappend failures "[llength $opens] nets open in extraction ([lrange $opens 0 9])"
    }
    if {[llength $failures]} {
      error "$stage: [join $failures {, }]"
    }
  }
}
