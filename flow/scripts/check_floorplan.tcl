# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl
set out $::env(FLOW_OUT)
set placed_file    [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$out/5_place.odb"}]
set failures 0

proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS %-28s %s" $item $detail]
  } else {
    puts [format "FAIL %-28s %s" $item $detail]
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization 0.52
set target_tolerance   0.01
set target_aspect      1.5
set target_die         {3987.36 2657.34}
set target_core        {3917.28 2581.74}
set target_halo        40.0
set target_signal      {Metal2 Metal3 Metal4 Metal5}
set target_supply      {Metal1 Metal5 TopMetal1}
set target_chains      8
set target_orients     {north R0 south MX}

verdict settings/utilization [expr {$utilization == $target_utilization && $utilization_tol <= $target_tolerance}] \
  "$utilization +/- $utilization_tol"
verdict settings/halo [expr {$halo >= $target_halo}] "$halo um"
verdict settings/signal_layers [expr {$signal_layers eq $target_signal}] $signal_layers
verdict settings/supply_layers [expr {$supply_layers eq $target_supply}] $supply_layers
verdict settings/scan_chains [expr {$scan_chains == $target_chains}] $scan_chains
verdict settings/orientations [expr {$north_orient eq [dict get $target_orients north] && \
  $south_orient eq [dict get $target_orients south]}] "north $north_orient, south $south_orient"

# ----------------------------------------------------------------------------
# Placed utilization and the frozen outline
# ----------------------------------------------------------------------------
# The outline was frozen around the placed cell area, so the placed cells
# and macros must fill 52% of the core
if {![file exists $placed_file]} {
  verdict files 0 "$placed_file is missing"
  exit 1
}
read_db $placed_file
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set used [expr {$used + double([$box getDX]) * [$box getDY] / $unit / $unit}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
set fraction [expr {$used / $core_area}]
verdict placed/utilization [expr {abs($fraction - $target_utilization) <= $target_tolerance}] \
  [format "%.2f %% of %.0f um2" [expr {100.0 * $fraction}] $core_area]

set die_um  [list [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]]
set core_um [list [expr {double([$core dx]) / $unit}] [expr {double([$core dy]) / $unit}]]
set frozen 1
foreach value [concat $die_um $core_um] expected [concat $target_die $target_core] {
  if {abs($value - $expected) > 0.005} {
    set frozen 0
  }
}
verdict outline/frozen $frozen [format "die %.2f x %.2f um, core %.2f x %.2f um" {*}$die_um {*}$core_um]

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline/aspect [expr {abs($aspect - $target_aspect) <= 0.01 * $target_aspect}] [format "%.4f" $aspect]

proc um {value} {
  global unit
  return [format "%.2f" [expr {double($value) / $unit}]]
}

# Macros: legal, on the grid, apart, oriented with pins toward the channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macros/count [expr {[llength $macros] == 9}] "[llength $macros] macros"

set grid [expr {round(0.005 * $unit)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && \
                    [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict macro/legal [expr {$inside && $on_grid && $fixed}] \
    "$name at [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]"

  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set shape [$iterm getBBox]
    set pin_y [expr {$pin_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
    incr pins
  }
  set pin_y [expr {$pin_y / $pins}]
  set center [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set pins_down [expr {$pin_y < $center}]
  set above [expr {$center > $middle}]
  set orient [$inst getOrient]
  set expected [expr {$above ? [dict get $target_orients north] : [dict get $target_orients south]}]
  verdict macro/orientation [expr {$orient eq $expected && $pins_down == $above}] \
    "$name $orient, pins [expr {$pins_down ? "south" : "north"}]"
}

set overlaps {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName]/[$second getName]"
    }
  }
}
verdict macros/overlap [expr {![llength $overlaps]}] "[llength $overlaps] overlapping pairs"

# Halos: no row and no cell within the keep-out around a macro
set keep [expr {round($target_halo * $unit) - $grid}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $keep && [$box xMin] < [$m xMax] + $keep && \
        [$box yMax] > [$m yMin] - $keep && [$box yMin] < [$m yMax] + $keep} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict halo/cells [expr {![llength $intruders]}] "[llength $intruders] cells within $target_halo um of a macro [lrange $intruders 0 2]"

set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $keep && [$box xMin] < [$m xMax] + $keep && \
        [$box yMax] > [$m yMin] - $keep && [$box yMin] < [$m yMax] + $keep} {
      incr rows_in
      break
    }
  }
}
verdict halo/rows [expr {$rows_in == 0}] "$rows_in rows within the halos"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The channel lies between the macro rows and the slot between RB2 and TI2,
# each found from the placed macros
set north_bottom [$core yMax]
set south_top    [$core yMin]
set slot_west    [$core xMin]
set slot_east    [$core xMax]
foreach inst $macros {
  set box [$inst getBBox]
  set height [expr {[$box getDY] / double($unit)}]
  if {$height < 500.0} {
    continue
  }
  if {[$box yMin] > $middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set south_boxes [lsort -integer -index 0 [lmap inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] > $middle || [$box getDY] < 500 * $unit} { continue }
  list [$box xMin] [$box xMax]
}]]
for {set i 0} {$i < [llength $south_boxes] - 1} {incr i} {
  set gap [expr {[lindex $south_boxes $i+1 0] - [lindex $south_boxes $i 1]}]
  if {$gap > $slot_east - $slot_west || $slot_west == [$core xMin]} {
    set slot_west [lindex $south_boxes $i 1]
    set slot_east [lindex $south_boxes $i+1 0]
    if {$gap > 500 * $unit} {
      break
    }
  }
}

proc pin_place {bterm} {
  global die
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  return [list $edge $x $y [lsort -unique $layers]]
}

set spans [dict create channel [list $south_top $north_bottom] slot [list $slot_west $slot_east]]
set grouped {}
foreach {edge span patterns} $pin_groups {
  lassign [dict get $spans $span] low high
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      lappend grouped [$bterm getName]
      lassign [pin_place $bterm] found x y layers
      set along [expr {$edge eq "south" ? $x : $y}]
      set layer_ok [expr {[llength $layers] && [llength [lmap layer $layers {
        if {$layer in $target_signal} { continue } ; set layer }]] == 0}]
      verdict pin/[$bterm getName] [expr {$found eq $edge && $along >= $low && $along <= $high && $layer_ok}] \
        "$found at [um $x] [um $y] on $layers"
    }
  }
}

set clock_pin [$block findBTerm core_clk]
lassign [pin_place $clock_pin] found x y layers
verdict pin/core_clk [expr {$found eq $core_clk_side && abs($x / double($unit) - $core_clk_x) <= $core_clk_tol}] \
  "$found at [um $x] on $layers"

set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $grouped && [$bterm getName] ne "core_clk"} {
    lappend stray [$bterm getName]
  }
}
verdict pins/assigned [expr {![llength $stray]}] "[llength $stray] ports in no group [lrange $stray 0 3]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set supply_used {}
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_used [[$shape getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_pins [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_used [lsort -unique $supply_used]
set supply_pins [lsort -unique $supply_pins]
verdict supply/layers [expr {[llength $supply_used] && [llength [lmap layer $supply_used {
  if {$layer in $target_supply} { continue } ; set layer }]] == 0}] $supply_used
verdict supply/pins [expr {$supply_pins eq "TopMetal1"}] $supply_pins

verdict settings/routing_range [expr {[lindex $signal_layers 0] eq "Metal2" && [lindex $signal_layers end] eq "Metal5"}] \
  "[lindex $signal_layers 0] to [lindex $signal_layers end]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $scan_flop} {
    lappend flops $inst
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    if {![string match *slgcp* $master] && ![string match *lgcp* $master]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
}
verdict scan/replaced [expr {![llength $plain]}] "[llength $flops] scan flops, [llength $plain] others [lrange $plain 0 2]"

# The functional root above a clock pin, remembered per net: a clock net
# has thousands of pins, so each is walked once
set roots_seen [dict create]
proc root_of {iterm} {
  global scan_roots roots_seen
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set key [$net getId]
  if {[dict exists $roots_seen $key]} { return [dict get $roots_seen $key] }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $scan_roots} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} { continue }
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      foreach {pattern pin} {*mux2* A0 *lgcp* CLK *buf* A *inv* A} {
        if {[string match $pattern $master]} {
          set root [root_of [$inst findITerm $pin]]
          break
        }
      }
    }
  }
  dict set roots_seen $key $root
  return $root
}

# Follow a net through buffers to the scan inputs or the port it reaches
proc sinks_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *buf* $master] || [string match *dlygate* $master]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} { lappend found {*}[sinks_of $next] }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list SCD $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list PORT [$bterm getName]]
  }
  return $found
}

set visited [dict create]
set chains 0
for {set index 0} {$index < $target_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict scan/chain_$index 0 "scan_in\[$index\] drives nothing"
    continue
  }
  set next [lsearch -all -inline -index 0 [sinks_of [$port getNet]] SCD]
  set length 0
  set roots {}
  set problems {}
  set ended ""
  while {[llength $next] == 1} {
    set inst [lindex $next 0 1]
    if {[dict exists $visited [$inst getName]]} {
      lappend problems "[$inst getName] twice"
      break
    }
    dict set visited [$inst getName] $index
    incr length
    lappend roots [root_of [$inst findITerm CLK]]
    set q [[$inst findITerm Q] getNet]
    set reached [sinks_of $q]
    if {[string match $sync_first [$inst getName]]} {
      set feeds [lmap iterm [$q getITerms] {
        if {[$iterm isOutputSignal]} { continue } ; [$iterm getInst] getName }]
      if {[llength [lsort -unique $feeds]] != 1} {
        lappend problems "[$inst getName] feeds [llength [lsort -unique $feeds]] cells"
      }
    }
    set ports [lsearch -all -inline -index 0 $reached PORT]
    if {[llength $ports]} {
      set ended [lindex $ports 0 1]
    }
    set next [lsearch -all -inline -index 0 $reached SCD]
  }
  if {[llength $next] > 1} {
    lappend problems "a Q reaches [llength $next] scan inputs"
  }
  set trees [lsort -unique $roots]
  set whole [expr {$ended eq "scan_out\[$index\]" && [llength $trees] == 1 && \
                   [lindex $trees 0] eq [lindex $scan_trees $index] && ![llength $problems]}]
  if {$whole} {
    incr chains
  }
  verdict scan/chain_$index $whole "$length flops, tree $trees, ends at $ended [lrange $problems 0 2]"
}
set loose [expr {[llength $flops] - [dict size $visited]}]
verdict scan/coverage [expr {$loose == 0}] "[dict size $visited] of [llength $flops] flops in chains"
verdict scan/chains [expr {$chains == $target_chains}] "$chains whole chains"

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
