# ============================================================================
# check_physical.tcl : hold buffers, utilization, TopMetal2 and SRAM diodes
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/diodes.tcl
source flow/scripts/diode_cover.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set stage         [setting CHECK_STAGE 9_final]
set max_hold_pct  [setting MAX_HOLD_PCT 10.0]
set max_util_pct  [setting MAX_UTIL_PCT 70.0]
set chip_layer    [setting CHIP_LAYER TopMetal2]
set chip_cut      [setting CHIP_CUT TopVia2]
# Each repair stage up to the one checked must have left its list. The
# ECO lists every cell it added or resized, of which its hold cells are
# the ones named hold.
set hold_lists {}
foreach {repair list pattern} {6_cts hold_cells * 7_groute hold_cells * 7_groute port_hold_cells *
                               8_eco cells hold*} {
  if {[string range $stage 0 0] >= [string range $repair 0 0]} {
    lappend hold_lists [list $out/reports/${repair}_$list.txt $pattern]
  }
}
set failures 0

proc verdict {item passed detail} {
  global failures
  puts [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

foreach file [concat $out/$stage.odb [lmap entry $hold_lists {lindex $entry 0}]] {
  if {![file exists $file]} {
    puts "FAIL input $file is missing"
    exit 1
  }
}
read_kit
read_db $out/$stage.odb
set block [ord::get_db_block]

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Cell area and utilization
# ----------------------------------------------------------------------------
# Fill is not counted; macros count towards utilization as the floorplan did
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[$master getName] ni $fill_cells} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization <= $max_util_pct}] \
  [format "%.2f %%, limit %.1f (cells %.0f um2, macros %.0f um2)" $utilization $max_util_pct $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The repair steps list the cells they inserted; those still present count
set hold_area 0.0
set hold_count 0
foreach entry $hold_lists {
  lassign $entry file pattern
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set name [lindex $line 0]
    if {$name eq "" || ![string match $pattern $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set hold_area [expr {$hold_area + [area_of [$inst getMaster]]}]
      incr hold_count
    }
  }
  close $handle
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$hold_pct < $max_hold_pct}] \
  [format "%.2f %% of cell area, limit %.2f (%d cells, %.0f um2)" $hold_pct $max_hold_pct $hold_count $hold_area]

# ----------------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------------
# TopMetal2 belongs to the chip. Wires, vias, pins and obstructions of the
# block and every master's geometry are searched. Its spacing rule (TM2.bR)
# would only apply to shapes that must not exist, so any shape fails.
set tech [ord::get_db_tech]
set top [$tech findLayer $chip_layer]
set cut [$tech findLayer $chip_cut]
set found {}

# Vias that touch the layer, from the technology and the design's own
set bad_vias {}
foreach via [$tech getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] in [list $top $cut]} {
      lappend bad_vias [$via getName]
      break
    }
  }
}

# Routed wires are read back from a DEF of the database, since the wire
# encoding has no shape list in Tcl
set def_file $out/reports/check_physical_$stage.def
write_def $def_file
set handle [open $def_file]
set section ""
set layer_pattern "\\m($chip_layer|$chip_cut)\\M"
while {[gets $handle line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|PINS|BLOCKAGES|FILLS|VIAS)\M} $line -> name]} {
    set section $name
  } elseif {[regexp {^END } $line]} {
    set section ""
  } elseif {$section eq "VIAS"} {
    regexp {^\s*-\s+(\S+)} $line -> via
    if {[regexp $layer_pattern $line]} {
      lappend bad_vias $via
    }
  } elseif {$section ne ""} {
    set hit [regexp $layer_pattern $line]
    foreach word [regexp -all -inline {\S+} $line] {
      if {$word in $bad_vias} {
        set hit 1
      }
    }
    if {$hit} {
      lappend found "$section: [string range [string trim $line] 0 60]"
    }
  }
}
close $handle
file delete $def_file

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top} {
        lappend found "pin [$bterm getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top} {
    lappend found "obstruction"
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $top} {
      lappend found "obstruction of $name"
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $top} {
          lappend found "pin $name/[$mterm getName]"
        }
      }
    }
  }
}
verdict [string tolower $chip_layer] [expr {![llength $found]}] "[llength $found] shapes [lrange $found 0 2]"

# ----------------------------------------------------------------------------
# SRAM diodes
# ----------------------------------------------------------------------------
# Every SRAM input has a diode of its own or its net's driver beside it,
# and every gate that an SRAM output drives a diode of its own (diodes.tcl,
# diode_cover.tcl)
set targets [llength [macro_diode_targets]]
set missing [lmap entry [uncovered_macro_targets] {
  lassign $entry kind iterm distance
  list $kind [target_name $iterm] [[$iterm getNet] getName] $distance
}]
verdict sram_diodes [expr {$targets > 0 && ![llength $missing]}] \
  "[llength $missing] of $targets pins with neither a diode nor a driver beside them [lrange $missing 0 2]"

if {$failures} {
  puts "check_physical: $failures failed"
  exit 1
}
puts "check_physical: all passed"
