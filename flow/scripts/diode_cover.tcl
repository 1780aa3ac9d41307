# ============================================================================
# diode_cover.tcl : SRAM pins covered by a diode or by their driver
# ============================================================================
# The strict antenna count takes a cell's output diffusion like a diode's,
# from the metal that joins it. An SRAM input whose net's driver stands
# within the reach of diodes.tcl is therefore covered as well as by a diode
# of its own. The ECO repair step adds a diode only to a target covered by
# neither, and never where the diode would take its net over the fanout
# limit: on run release13's first ECO, diodes added after the repair left
# six nets of the time interleaver's bit masks at fanouts of 9 and 10.
# Needs diodes.tcl.

# The Liberty fanout limit of the kit's cells
set macro_diode_fanout_limit 8

# The net's driver, when it is a standard cell within the pin's reach
proc driver_in_reach {iterm} {
  lassign [macro_diode_reach pin $iterm] x y reach
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![$other isOutputSignal] || [is_macro $inst]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    if {$dx + $dy <= $reach} {
      return 1
    }
  }
  return 0
}

proc net_fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Targets with neither a diode of their own nor a driver in reach:
# {kind iterm distance}, distance as in macro_diode_assignment
proc uncovered_macro_targets {} {
  set uncovered {}
  foreach entry [macro_diode_assignment] {
    lassign $entry kind iterm diode distance
    if {$diode ne "" || ($kind eq "pin" && [driver_in_reach $iterm])} {
      continue
    }
    lappend uncovered [list $kind $iterm $distance]
  }
  return $uncovered
}

# Adds a diode to each uncovered target whose net has room under the fanout
# limit. Returns {added held}: the new diodes' names, and the targets left
# uncovered by the limit as {kind pin net fanout}.
proc eco_macro_diodes {} {
  global antenna_cell macro_diode_fanout_limit
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_cell]
  set added {}
  set held {}
  foreach entry [uncovered_macro_targets] {
    lassign $entry kind iterm
    set net [$iterm getNet]
    set fanout [net_fanout $net]
    if {$fanout >= $macro_diode_fanout_limit} {
      lappend held [list $kind [target_name $iterm] [$net getName] $fanout]
      continue
    }
    set base macro_diode_[regsub -all {[^A-Za-z0-9_]} [target_name $iterm] _]
    set name $base
    for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
      set name ${base}_$index
    }
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation {*}[macro_diode_site $kind $iterm [llength $added]]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $name
  }
  puts [format "SRAM diodes added: %d; held by the fanout limit: %d" [llength $added] [llength $held]]
  return [list $added $held]
}

# Writes the uncovered targets, one a line, and returns their count
proc report_uncovered_macro_targets {file} {
  set uncovered [uncovered_macro_targets]
  set handle [open $file w]
  foreach entry $uncovered {
    lassign $entry kind iterm distance
    if {$distance ne "none"} {
      set distance [format %.1f [microns $distance]]
    }
    puts $handle "$kind [target_name $iterm] [[$iterm getNet] getName] $distance"
  }
  close $handle
  puts "SRAM pins or gates with neither a diode nor a driver beside them: [llength $uncovered]"
  return [llength $uncovered]
}
