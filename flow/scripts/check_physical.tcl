# ============================================================================
# check_physical.tcl : hold buffers, utilization and TopMetal2
# ============================================================================

source flow/scripts/load.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set stage         [setting CHECK_STAGE 9_final]
set max_hold_pct  [setting MAX_HOLD_PCT 10.0]
set max_util_pct  [setting MAX_UTIL_PCT 70.0]
# Each repair stage up to the one checked must have left its list
set hold_lists {}
foreach repair {6_cts 7_groute} {
  if {[string range $stage 0 0] >= [string range $repair 0 0]} {
    lappend hold_lists $out/reports/${repair}_hold_cells.txt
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

foreach file [concat $out/$stage.odb $hold_lists] {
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
foreach file $hold_lists {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set name [lindex $line 0]
    if {$name eq ""} {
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
# would only apply to shapes that must not exist.
set tech [ord::get_db_tech]
set top [$tech findLayer TopMetal2]
set via [$tech findLayer TopVia2]
set found {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] in [list $top $via]} {
        lappend found "special wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] in [list $top $via]} {
        lappend found "wire of [$net getName]"
        break
      }
    }
  }
}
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
verdict topmetal2 [expr {![llength $found]}] "[llength $found] shapes [lrange $found 0 4]"

if {$failures} {
  puts "check_physical: $failures failed"
  exit 1
}
puts "check_physical: all passed"
