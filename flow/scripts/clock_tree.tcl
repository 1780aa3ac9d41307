# ============================================================================
# clock_tree.tcl : tree walks and clock latencies shared by stages
# ============================================================================

# The net that a root mux drives
proc root_net {clock} {
  global clock_roots
  set block [ord::get_db_block]
  return [[[$block findInst [dict get $clock_roots $clock]] findITerm X] getNet]
}

proc is_tree_cell {master} {
  global gate_cell
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
                [string match sg13g2_dlygate* $name] || $name eq $gate_cell ||
                [string match sg13g2_mux2_* $name]}]
}

proc input_iterms {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Middle of a net's loads, in database units; empty for a net without loads
proc sink_centre {net} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [input_iterms $net] {
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$count} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Every net of the clock network, from the clock ports down to the leaves.
# The walk passes buffers, inverters, delay cells, muxes and clock gates,
# and stops at registers and macros.
proc clock_nets {} {
  global clock_ports
  set block [ord::get_db_block]
  set queue {}
  foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    lappend nets $net
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {![is_tree_cell [$inst getMaster]]} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && $name eq "S"} {
        continue
      }
      if {[[$inst getMaster] getName] eq $::gate_cell && $name ne "CLK"} {
        continue
      }
      set output [output_iterm $inst]
      if {$output ne ""} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

# A trunk net drives tree cells only; a leaf net reaches a register or macro
proc is_trunk {net} {
  if {[llength [$net getBTerms]] && ![llength [input_iterms $net]]} {
    return 0
  }
  foreach iterm [input_iterms $net] {
    if {![is_tree_cell [[$iterm getInst] getMaster]]} {
      return 0
    }
  }
  return 1
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------
# The late latency of the rising edge at a clock pin, by clock, at one
# corner, in ns. The edges are the timer's own clock paths.
proc pin_latencies {pin corner} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock key_corner edge
    if {$key_corner eq $corner && $edge eq "rise"} {
      dict set found $clock [expr {$seconds * 1e9}]
    }
  }
  return $found
}

# {clock {pin ns}} for register clock pins, clock gates left out
proc register_latencies {corner} {
  global gate_cell macro_cells
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if {$cell eq $gate_cell || $cell in $macro_cells} {
      continue
    }
    dict for {clock ns} [pin_latencies $pin $corner] {
      dict set found $clock [sta::get_full_name $pin] $ns
    }
  }
  return $found
}

# {clock {pin ns}} for the macro clock pins
proc macro_latencies {corner} {
  global macro_clock_pin
  sta::worst_slack_cmd max
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/$macro_clock_pin]
    dict for {clock ns} [pin_latencies $pin $corner] {
      dict set found $clock [sta::get_full_name $pin] $ns
    }
  }
  return $found
}

proc spread {values} {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# Latency, skew and fanout of every tree at one corner
proc report_tree {file {corner slow}} {
  set handle [open $file w]
  puts $handle [format "%-10s %-9s %7s %9s %9s %9s %9s" clock group pins min_ns mean_ns max_ns spread_ns]
  set registers [register_latencies $corner]
  set macros [macro_latencies $corner]
  foreach clock [lsort [dict keys $registers]] {
    lassign [spread [dict values [dict get $registers $clock]]] low mean high
    puts $handle [format "%-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f" $clock registers \
      [dict size [dict get $registers $clock]] $low $mean $high [expr {$high - $low}]]
    if {[dict exists $macros $clock]} {
      lassign [spread [dict values [dict get $macros $clock]]] mlow mmean mhigh
      puts $handle [format "%-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f  lead %.3f" $clock macros \
        [dict size [dict get $macros $clock]] $mlow $mmean $mhigh [expr {$mhigh - $mlow}] \
        [expr {$low - $mhigh}]]
    }
  }
  if {[dict exists $registers scan_clk]} {
    foreach clock {core_clk net_clk ref_clk} {
      if {![dict exists $registers $clock]} {
        continue
      }
      set shift {}
      foreach pin [dict keys [dict get $registers $clock]] {
        if {[dict exists $registers scan_clk $pin]} {
          lappend shift [dict get $registers scan_clk $pin]
        }
      }
      if {[llength $shift]} {
        lassign [spread $shift] low mean high
        puts $handle [format "%-10s %-9s %7d %9.3f %9.3f %9.3f %9.3f" scan_clk $clock \
          [llength $shift] $low $mean $high [expr {$high - $low}]]
      }
    }
  }
  set widest 0
  set trunks 0
  set nets [clock_nets]
  foreach net $nets {
    set fanout [llength [input_iterms $net]]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net [$net getName]
    }
    incr trunks [is_trunk $net]
  }
  puts $handle [format "%-20s %d" "clock nets" [llength $nets]]
  puts $handle [format "%-20s %d" "trunk nets" $trunks]
  puts $handle [format "%-20s %d (%s)" "widest clock fanout" $widest $widest_net]
  close $handle
  puts [read [open $file]]
}

# Cells that a repair step inserted, with their area
proc write_new_cells {file names} {
  set block [ord::get_db_block]
  set area 0.0
  set handle [open $file w]
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    puts $handle "$name [$master getName]"
  }
  close $handle
  puts [format "%s: %d cells, %.1f um2" [file tail $file] [llength $names] $area]
}

# ----------------------------------------------------------------------------
# Editing the tree
# ----------------------------------------------------------------------------
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc centre_of {points} {
  set xs 0
  set ys 0
  foreach point $points {
    incr xs [lindex $point 0]
    incr ys [lindex $point 1]
  }
  return [list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]]
}

proc by_position {first second} {
  lassign [iterm_point $first] x1 y1
  lassign [iterm_point $second] x2 y2
  if {$x1 != $x2} {
    return [expr {$x1 < $x2 ? -1 : 1}]
  }
  return [expr {$y1 < $y2 ? -1 : ($y1 > $y2 ? 1 : 0)}]
}

# A buffer of master at x y that takes over the loads. Its input joins the
# loads' old net; loads without a net leave the input for the caller. The
# new net must not share the cell's name, or SPEF readers take its nodes
# for the cell's pins.
proc insert_ahead {loads master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  set input ""
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      set input [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------
# The schedule file holds [[group]] tables of key = value lines. Each group
# becomes a dict under its name.
proc read_schedule {file} {
  if {![file exists $file]} {
    error "skew schedule $file is missing"
  }
  set groups [dict create]
  set current ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$line eq {[[group]]}} {
      set current [dict create]
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*?)\s*(#.*)?$} $line -> key value]} {
      error "skew schedule: cannot read '$line'"
    }
    if {[regexp {^"(.*)"$} $value -> text]} {
      set value $text
    }
    dict set current $key $value
    if {[dict exists $current name]} {
      dict set groups [dict get $current name] $current
    }
  }
  close $handle
  if {![dict size $groups]} {
    error "skew schedule $file holds no group"
  }
  return $groups
}

# Mean latencies of each functional tree's registers under its own clock
# and under scan_clk, and of the macro group, at one corner
proc tree_means {corner} {
  set registers [register_latencies $corner]
  set macros [macro_latencies $corner]
  set means [dict create]
  foreach clock {core_clk net_clk ref_clk} {
    if {![dict exists $registers $clock]} {
      continue
    }
    set pins [dict get $registers $clock]
    dict set means $clock $clock [lindex [spread [dict values $pins]] 1]
    set shift {}
    foreach pin [dict keys $pins] {
      if {[dict exists $registers scan_clk $pin]} {
        lappend shift [dict get $registers scan_clk $pin]
      }
    }
    if {[llength $shift]} {
      lassign [spread $shift] low mean high
      dict set means $clock scan_clk $mean
      dict set means $clock scan_clk_max $high
    }
  }
  if {[dict exists $macros core_clk]} {
    dict set means core_clk macros [lindex [spread [dict values [dict get $macros core_clk]]] 1]
  }
  return $means
}

# Buffers that repair or the tree builder left on a clock net are removed,
# and their loads join the net again. Dummy loads, whose outputs are open,
# go too.
proc strip_buffers {net} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      set inner [[output_iterm $inst] getNet]
      if {$inner eq "NULL"} {
        odb::dbInst_destroy $inst
        incr removed
        set again 1
        break
      }
      if {[string match sg13g2_inv_* $master]} {
        continue
      }
      set loads [input_iterms $inner]
      odb::dbInst_destroy $inst
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $inner
      incr removed
      set again 1
      break
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Stages after the tree
# ----------------------------------------------------------------------------
# The SDC is read once parasitics exist and the tree is marked built, so
# that the port budgets count from the propagated clocks.
proc open_built {stage parasitics} {
  global out platform_dir clock_wire_rc
  read_kit
  read_db $out/$stage.odb
  source flow/scripts/rc.tcl
  set_wire_rc -clock {*}$clock_wire_rc
  set ::clock_tree_built 1
  estimate_parasitics $parasitics
  read_sdc $out/$stage.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics $parasitics
}
