# ============================================================================
# check_clocks.tcl : insertion delay, skew, schedule and clock slew
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_tree.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set stage         [setting CHECK_STAGE 9_final]
set mode          [setting CHECK_MODE func]
set sdc           [setting CHECK_SDC constraints/${design}_$mode.sdc]
set max_insertion [setting MAX_INSERTION_NS 2.7]
set max_skew      [setting MAX_SKEW_NS 0.6]
set schedule_file [setting SKEW_SCHEDULE $skew_schedule]
set failures 0

proc verdict {item passed detail} {
  global failures
  puts [format "%s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
  if {!$passed} {
    incr failures
  }
}

foreach file [list $out/$stage.odb $sdc $schedule_file] {
  if {![file exists $file]} {
    puts "FAIL input $file is missing"
    exit 1
  }
}
set schedule [read_schedule $schedule_file]

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
# Routed stages are extracted with the platform's rules; earlier ones are
# estimated from global routes or placement
read_kit
read_db $out/$stage.odb
source flow/scripts/rc.tcl
set_wire_rc -clock {*}$clock_wire_rc
if {[regexp {^(8|9)_} $stage]} {
  # Each corner's capacitance carries sign-off's factor
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/check_clocks_$mode.spef
  read_corner_spefs $out/check_clocks_$mode.spef
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics placement
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "Stage $stage, mode $mode, parasitics from $parasitics, slow corner"

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Latency is the late arrival of the rising edge from the clock port at
# each register clock pin. Pins of a scheduled group are measured apart.
set registers [register_latencies slow]
set macros [macro_latencies slow]
if {![dict size $registers]} {
  puts "FAIL no register is reached by a propagated clock"
  exit 1
}
dict for {clock pins} $registers {
  lassign [spread [dict values $pins]] low mean high
  set all_high $high
  if {[dict exists $macros $clock]} {
    set all_high [expr {max($high, [lindex [spread [dict values [dict get $macros $clock]]] 2])}]
  }
  verdict $mode/$clock/insertion [expr {$all_high <= $max_insertion}] \
    [format "%.3f ns, limit %.3f (%d registers, mean %.3f)" $all_high $max_insertion [dict size $pins] $mean]
  verdict $mode/$clock/skew [expr {$high - $low <= $max_skew}] \
    [format "%.3f ns, limit %.3f (%.3f to %.3f)" [expr {$high - $low}] $max_skew $low $high]
}

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------
# Each group's pins must lie within its tolerance of the mean latency of
# its clock's registers plus the scheduled offset
dict for {name group} $schedule {
  set clock [dict get $group clock]
  if {![dict exists $registers $clock]} {
    puts "SKIP schedule/$name: $clock is not active in $mode"
    continue
  }
  if {![dict exists $macros $clock]} {
    verdict $mode/schedule/$name 0 "no pin of the group is reached by $clock"
    continue
  }
  set mean [lindex [spread [dict values [dict get $registers $clock]]] 1]
  set target [expr {$mean + [dict get $group offset_ns]}]
  set worst 0.0
  foreach {pin ns} [dict get $macros $clock] {
    if {abs($ns - $target) > abs($worst)} {
      set worst [expr {$ns - $target}]
    }
  }
  lassign [spread [dict values [dict get $macros $clock]]] low group_mean high
  verdict $mode/schedule/$name [expr {abs($worst) <= [dict get $group tolerance_ns]}] \
    [format "%.3f to %.3f ns against %.3f (offset %+.3f from %.3f), worst %+.3f, tolerance %.3f" \
      $low $high $target [dict get $group offset_ns] $mean $worst [dict get $group tolerance_ns]]
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------
# Judged only where the SDC sets a clock-path transition limit, on every
# pin of the clock nets at each corner
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+.*-clock_path} $text -> limit] ||
    [regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> limit]} {
  foreach corner $corners {
    set worst 0.0
    set worst_pin ""
    foreach net [clock_nets] {
      foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property -corner $corner $pin $property]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
        }
      }
    }
    verdict $mode/clock_slew/$corner [expr {$worst <= $limit}] \
      [format "%.3f ns at %s, limit %.3f" $worst $worst_pin $limit]
  }
} else {
  puts "SKIP clock_slew: the SDC sets no clock-path transition limit"
}

if {$failures} {
  puts "check_clocks: $failures failed"
  exit 1
}
puts "check_clocks: all passed"
