# ============================================================================
# diodes.tcl : a diode beside every SRAM input and every gate an SRAM drives
# ============================================================================
# check_antennas reads an SRAM pin only through its LEF values, while the
# strict antenna count on the GDS (make check-antennas) takes the metal and
# gates inside the SRAM as well, and counts a driver or a diode only from
# the metal that joins it. An SRAM's own wiring takes up to 41% of the
# technology LEF's cumulative ratio of 200, and a net that reaches an SRAM
# pin from a higher metal than its driver's lacks the driver below that
# metal. So every SRAM input gets an sg13g2_antennanp on its net beside the
# pin, just outside the halo, and every gate on a net that an SRAM output
# drives gets one beside the gate.
#
# macro_diodes adds the diodes that are missing and returns their names;
# the caller legalizes them. missing_macro_diodes lists the pins without
# one, for the checks.

# A diode counts as beside an SRAM pin within the halo plus
# macro_diode_pin_reach of the pin, and beside a gate within
# macro_diode_gate_reach of the gate (um). Some 290 diodes line each
# SRAM's pin edge among the logic there: on run diode1's global route the
# legalizer left pin diodes up to 72.5 um beyond the halo, most of them
# at FS1 in the channel, and gate diodes up to 49.1 um from the gate.
set macro_diode_pin_reach  90.0
set macro_diode_gate_reach 60.0

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Pins that need a diode: {kind iterm} with kind pin (an SRAM input) or
# gate (an input that an SRAM output drives)
proc macro_diode_targets {} {
  global antenna_cell
  set targets {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                  [[ord::get_db_block] getInsts]] {
    if {![is_macro $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets [list pin $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![is_macro [$load getInst]] && [$master getName] ne $antenna_cell} {
            lappend targets [list gate $load]
          }
        }
      }
    }
  }
  return $targets
}

# Where a target's diode goes: beside a gate at the gate's cell, beside an
# SRAM pin outside the halo, straight out from the SRAM edge nearest the
# pin, in the first, second or third row by the running count, so that the
# diodes of neighbouring pins share the rows
proc macro_diode_site {kind iterm count} {
  global halo row_height
  set inst [$iterm getInst]
  if {$kind eq "gate"} {
    return [$inst getLocation]
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$inst getBBox]
  set out [dbu [expr {$halo + $row_height * (1 + $count % 3)}]]
  set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                 [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  switch $side {
    west  { return [list [expr {[$box xMin] - $out}] $y] }
    east  { return [list [expr {[$box xMax] + $out}] $y] }
    south { return [list $x [expr {[$box yMin] - $out}]] }
    north { return [list $x [expr {[$box yMax] + $out}]] }
  }
}

# The reference point of a target and the distance within which its diode
# must lie (database units)
proc macro_diode_reach {kind iterm} {
  global halo macro_diode_pin_reach macro_diode_gate_reach
  if {$kind eq "gate"} {
    lassign [[$iterm getInst] getLocation] x y
    return [list $x $y [dbu $macro_diode_gate_reach]]
  }
  set pin [$iterm getBBox]
  return [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
               [dbu [expr {$halo + $macro_diode_pin_reach}]]]
}

# Each target takes a diode of its own: the nearest one on its net that no
# earlier target took. Returns {kind iterm diode distance} for every target,
# with an empty diode where none lies in reach, and then the distance of
# the nearest free one on the net (database units) or none.
proc macro_diode_assignment {} {
  global antenna_cell
  set taken [dict create]
  set assignment {}
  foreach target [macro_diode_targets] {
    lassign $target kind iterm
    lassign [macro_diode_reach $kind $iterm] x y reach
    set best {}
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {[[$inst getMaster] getName] ne $antenna_cell || [dict exists $taken [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      set distance [expr {$dx + $dy}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance [$inst getName]]
      }
    }
    if {[llength $best] && [lindex $best 0] <= $reach} {
      dict set taken [lindex $best 1] 1
      lappend assignment [list $kind $iterm [lindex $best 1] [lindex $best 0]]
    } elseif {[llength $best]} {
      lappend assignment [list $kind $iterm {} [lindex $best 0]]
    } else {
      lappend assignment [list $kind $iterm {} none]
    }
  }
  return $assignment
}

proc target_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Targets without a diode of their own in reach: {kind pin net distance},
# with the distance in um to the nearest free diode on the net, or none
proc missing_macro_diodes {} {
  set missing {}
  foreach entry [macro_diode_assignment] {
    lassign $entry kind iterm diode distance
    if {$diode eq ""} {
      if {$distance ne "none"} {
        set distance [format %.1f [microns $distance]]
      }
      lappend missing [list $kind [target_name $iterm] [[$iterm getNet] getName] $distance]
    }
  }
  return $missing
}

proc macro_diodes {} {
  global antenna_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $antenna_cell]
  set added {}
  set counts [dict create pin 0 gate 0]
  foreach entry [macro_diode_assignment] {
    lassign $entry kind iterm diode
    if {$diode ne ""} {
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
    [$diode findITerm A] connect [$iterm getNet]
    lappend added $name
    dict incr counts $kind
  }
  puts [format "SRAM diodes added: %d beside SRAM inputs, %d beside gates that SRAMs drive" \
          [dict get $counts pin] [dict get $counts gate]]
  return $added
}

# Writes the targets without a diode in reach, one a line, and returns
# their count
proc report_missing_macro_diodes {file} {
  set missing [missing_macro_diodes]
  set handle [open $file w]
  foreach line $missing {
    puts $handle [join $line " "]
  }
  close $handle
  puts "SRAM pins or gates without a diode beside them: [llength $missing]"
  return [llength $missing]
}
