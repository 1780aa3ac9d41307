# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of the placed design
# ============================================================================

source flow/scripts/load.tcl
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_place"}]
set mode  $::env(CHECK_MODE)
set sdc   $::env(CHECK_SDC)
set failures 0

proc verdict {item passed detail} {
  global failures
  puts [format "%s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every name or pattern in an SDC query must find something. The timer only
# warns when one of several finds nothing, so each query is wrapped while
# the files are read and asked again pattern by pattern.
set empty {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::sta::$command ::sta::${command}_checked
  proc ::sta::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set at 0} {$at < [llength $args]} {incr at} {
      set word [lindex $args $at]
      if {$word in {-filter -of_objects}} {
        lappend flags $word [lindex $args [incr at]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::sta::COMMAND_checked -quiet {*}$flags $pattern]]} {
        lappend ::empty "COMMAND $pattern"
      }
    }
    return [::sta::COMMAND_checked {*}$args]
  }]
  if {[info commands ::$command] ne ""} {
    rename ::$command ""
  }
  interp alias {} ::$command {} ::sta::$command
}

read_kit
read_db $out/$stage.odb
foreach file $sdc {
  read_sdc $file
}
source $platform_dir/setRC.tcl
verdict $mode/sdc_matches [expr {![llength $empty]}] "[llength $empty] empty queries [lrange $empty 0 3]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other setup faults
# ----------------------------------------------------------------------------
# Endpoints that one mode leaves free by case analysis or by a false path
# (the scan ports in func) must be timed in the other, so the lists of the
# two modes are compared and only an endpoint free in both fails.
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set faults {}
set free {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} {
    set section endpoints
  } elseif {[regexp {^Warning:} $line]} {
    set section other
    lappend faults $line
  } elseif {$section eq "endpoints" && [string trim $line] ne ""} {
    lappend free [string trim $line]
  } elseif {$section eq "other" && [string trim $line] ne ""} {
    lappend faults [string trim $line]
  }
}
verdict $mode/check_setup [expr {![llength $faults]}] "[llength $faults] lines of clock, loop or generated clock faults [lrange $faults 0 1]"

set handle [open $out/reports/unconstrained_$mode.txt w]
puts $handle [join $free "\n"]
close $handle
if {[info exists ::env(CHECK_OTHER)]} {
  set handle [open $::env(CHECK_OTHER) r]
  set other [split [string trim [read $handle]] "\n"]
  close $handle
  set both [lmap name $free { if {$name in $other} { set name } else { continue } }]
  verdict modes/unconstrained [expr {![llength $both]}] \
    "[llength $both] endpoints unconstrained in every mode [lrange $both 0 3]"
}

if {!$::env(CHECK_LAYOUT)} {
  puts "ci_checks $mode: $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
set placed [expr {![catch {check_placement -verbose} message]}]
verdict place/legal $placed [expr {$placed ? "check_placement is clean" : $message}]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [dbu 0.005]
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || \
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || \
      [$box xMin] % $grid || [$box yMin] % $grid || \
      [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad [$inst getName]
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock] || [$other getName] <= [$inst getName]} {
      continue
    }
    set b [$other getBBox]
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      lappend bad "[$inst getName] over [$other getName]"
    }
  }
}
verdict place/macros [expr {![llength $bad]}] "[llength $bad] macros off the grid, outside the core, movable or overlapping [lrange $bad 0 2]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply/pins [expr {![llength $loose]}] "[llength $loose] supply pins on no net [lrange $loose 0 2]"

foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net -error_file $out/reports/ci_$net.rpt} message]}]
  verdict supply/$net $connected [expr {$connected ? "every shape and instance reaches the grid" : $message}]
}

puts "ci_checks $mode: $failures failed"
if {$failures} {
  exit 1
}
