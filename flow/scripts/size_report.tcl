# ============================================================================
# size_report.tcl : placed cells by unit and by flow stage
# ============================================================================

source flow/settings.tcl
set out  $::env(SIZE_OUT)
set step $::env(SIZE_STEP)

# ----------------------------------------------------------------------------
# Units, in Yosys
# ----------------------------------------------------------------------------
# The flow's synthesis steps, with the hierarchy kept. Logic is optimized
# inside each module only, so the sum of the units comes out a little off
# the flat netlist. The layout step reports that difference.
if {$step eq "units"} {
  yosys -import
  set lanes   $::env(LANES)
  set sources $::env(RTL_FILES)
  set slow    [corner_libs slow]
  set cells   [lindex $slow 0]

  foreach lib $slow {
    read_liberty -lib $lib
  }
  read_slang --top $design --keep-hierarchy -G LANES=$lanes {*}$sources
  hierarchy -check -top $design

  synth -top $design -noabc
  chformal -remove
  opt_clean -purge
  splitnets

  set dont_use_args {}
  foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
  }
  dfflibmap -liberty $cells {*}$dont_use_args
  opt
  setundef -zero

  set constraints $out/abc.constr
  set handle [open $constraints w]
  puts $handle "set_driving_cell sg13g2_buf_4"
  puts $handle "set_load 6.0"
  close $handle
  abc -liberty $cells {*}$dont_use_args -constr $constraints -D $synth_period_ps \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c"

  splitnets
  opt_clean -purge
  hilomap -hicell {*}$tie_high -locell {*}$tie_low
  opt_clean -purge

  tee -o $out/units_check.txt check -mapped -assert
  tee -q -o $out/units_stat.json stat -json
  return
}

if {$step ne "layout"} {
  error "SIZE_STEP must be units or layout, not '$step'"
}

# ----------------------------------------------------------------------------
# Layout step, in OpenROAD
# ----------------------------------------------------------------------------
package require json
source flow/scripts/clock_tree.tcl
set flow_out $::env(FLOW_OUT)
set final    $::env(SIZE_FINAL)

proc open_database {stage} {
  global flow_out
  set file $flow_out/$stage.odb
  if {![file exists $file]} {
    error "size report: no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

proc cell_area {db master} {
  set object [$db findMaster $master]
  if {$object eq "NULL" || $object eq ""} {
    error "size report: no master $master in the database"
  }
  set units [[$db getTech] getDbUnitsPerMicron]
  return [expr {double([$object getWidth]) * [$object getHeight] / $units / $units}]
}

proc master_area {master} {
  set units [[[$master getDb] getTech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Cell names to masters, without macros and fill
proc cell_masters {db} {
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] $master
  }
  return $cells
}

proc total {cells} {
  set area 0.0
  dict for {name master} $cells {
    set area [expr {$area + [master_area $master]}]
  }
  return [list [dict size $cells] $area]
}

set rows {}
proc add_row {stage item cells area} {
  global rows
  lappend rows [list $stage $item $cells $area]
}

# ----------------------------------------------------------------------------
# Units from the hierarchical synthesis
# ----------------------------------------------------------------------------
set stat_file $out/units_stat.json
if {![file exists $stat_file]} {
  error "size report: no unit statistics $stat_file"
}
set handle [open $stat_file]
set stat [json::json2dict [read $handle]]
close $handle
if {![dict exists $stat modules \\$design]} {
  error "size report: no module $design in $stat_file"
}

set flat_db [open_database 2_floorplan]
set separate [list [lindex $tie_high 0] [lindex $tie_low 0] $gate_cell {*}$macro_cells]

# A module name carries its instance path (type$design.u_unit.path), so
# each module has one instance, which is checked
set units [dict create]
set used [dict create]
set path_pattern [format {^[^$]+\$%s\.([^.]+)} $design]
dict for {module data} [dict get $stat modules] {
  if {![dict exists $data num_cells_by_type]} {
    error "size report: no cell counts for $module"
  }
  set module [string trimleft $module \\]
  if {$module eq $design} {
    set unit "top level"
  } elseif {![regexp $path_pattern $module -> unit]} {
    error "size report: module $module carries no instance path"
  }
  dict for {type count} [dict get $data num_cells_by_type] {
    if {[dict exists $stat modules \\$type]} {
      dict incr used $type $count
      continue
    }
    if {$type in $separate} {
      continue
    }
    set area [expr {$count * [cell_area $flat_db $type]}]
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0.0}
    }
    lassign [dict get $units $unit] cells unit_area
    dict set units $unit [list [expr {$cells + $count}] [expr {$unit_area + $area}]]
  }
}
dict for {type count} $used {
  if {$count != 1} {
    error "size report: module $type has $count instances"
  }
}

# Small instances (clock muxes, reset synchronizers) share one row with the
# top level's own cells
set small_limit 100
set small {0 0.0}
set unit_rows {}
dict for {unit figures} $units {
  lassign $figures cells area
  if {$unit eq "top level" || $cells < $small_limit} {
    lassign $small small_cells small_area
    set small [list [expr {$small_cells + $cells}] [expr {$small_area + $area}]]
  } else {
    lappend unit_rows [list $unit $cells $area]
  }
}
set unit_cells 0
set unit_area  0.0
foreach row [lsort -real -decreasing -index 2 $unit_rows] {
  lassign $row unit cells area
  add_row "unit synthesis" $unit $cells $area
  incr unit_cells $cells
  set unit_area [expr {$unit_area + $area}]
}
lassign $small cells area
add_row "unit synthesis" "top level and small instances" $cells $area
incr unit_cells $cells
set unit_area [expr {$unit_area + $area}]

# ----------------------------------------------------------------------------
# Flat synthesis
# ----------------------------------------------------------------------------
set synthesized [cell_masters $flat_db]
set flat_cells 0
set flat_area  0.0
dict for {name master} $synthesized {
  if {[$master getName] ni $separate} {
    incr flat_cells
    set flat_area [expr {$flat_area + [master_area $master]}]
  }
}
add_row "flat synthesis" "boundary optimization" [expr {$flat_cells - $unit_cells}] \
  [expr {$flat_area - $unit_area}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_db [open_database 5_place]
set placed [cell_masters $place_db]

set counts [dict create]
dict for {name master} $placed {
  dict incr counts [$master getName]
}
proc count_of {master} {
  global counts
  return [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
}
foreach master [list $scan_flop $synth_flop $gate_cell [lindex $tie_high 0] [lindex $tie_low 0]] {
  cell_area $place_db $master
}

# Scan flops replace plain flops one for one, so they add area only
set scan_count [count_of $scan_flop]
if {!$scan_count} {
  error "size report: no $scan_flop in 5_place"
}
add_row "5_place" "scan flops over plain flops" 0 \
  [expr {$scan_count * ([cell_area $place_db $scan_flop] - [cell_area $place_db $synth_flop])}]

set gates [count_of $gate_cell]
add_row "5_place" "clock gates ($gate_cell)" $gates [expr {$gates * [cell_area $place_db $gate_cell]}]

set tie_cells 0
set tie_area  0.0
foreach master [list [lindex $tie_high 0] [lindex $tie_low 0]] {
  incr tie_cells [count_of $master]
  set tie_area [expr {$tie_area + [count_of $master] * [cell_area $place_db $master]}]
}
add_row "5_place" "tie cells, shared" $tie_cells $tie_area

# Cells new to placement are the port, fanout and repair buffers. Repair
# also resizes synthesized cells, and tie sharing removes them.
set added {}
set resized_area 0.0
set removed 0
dict for {name master} $placed {
  if {![dict exists $synthesized $name]} {
    dict set added $name $master
    continue
  }
  set before [dict get $synthesized $name]
  if {[$before getName] ne [$master getName] && [$master getName] ne $scan_flop} {
    set resized_area [expr {$resized_area + [master_area $master] - [master_area $before]}]
  }
}
dict for {name master} $synthesized {
  if {![dict exists $placed $name] && [$master getName] ni $separate} {
    incr removed
    set resized_area [expr {$resized_area - [master_area $master]}]
  }
}
lassign [total $added] cells area
add_row "5_place" "port, fanout and repair buffers" $cells $area
add_row "5_place" "resized or removed in repair" [expr {-$removed}] $resized_area

# The rows must account for every placed cell
proc check_sum {stage cells} {
  global rows
  lassign [total $cells] want_cells want_area
  set sum_cells 0
  set sum_area  0.0
  foreach row $rows {
    if {[string match "* total" [lindex $row 0]]} {
      continue
    }
    incr sum_cells [lindex $row 2]
    set sum_area [expr {$sum_area + [lindex $row 3]}]
  }
  if {$sum_cells != $want_cells || abs($sum_area - $want_area) > 1.0} {
    error [format "size report: rows give %d cells and %.1f um2, %s holds %d and %.1f" \
             $sum_cells $sum_area $stage $want_cells $want_area]
  }
  add_row "$stage total" "standard cells" $want_cells $want_area
}
check_sum 5_place $placed

# ----------------------------------------------------------------------------
# Clock tree and repair after the tree
# ----------------------------------------------------------------------------
if {$final ne ""} {
  set file $flow_out/$final.odb
  if {![file exists $file]} {
    error "size report: no database $file"
  }
  read_db $file
  set final_db [ord::get_db]
  set finished [cell_masters $final_db]

  set clock_drivers [dict create]
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers [[$iterm getInst] getName] 1
      }
    }
  }
  if {![dict size $clock_drivers]} {
    error "size report: no clock network in $final"
  }

  set tree {}
  set repair {}
  set antennas {}
  set resized_area 0.0
  set removed 0
  dict for {name master} $finished {
    if {[dict exists $placed $name]} {
      set before [dict get $placed $name]
      if {[$before getName] ne [$master getName]} {
        set resized_area [expr {$resized_area + [master_area $master] - [master_area $before]}]
      }
    } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
      dict set antennas $name $master
    } elseif {[dict exists $clock_drivers $name]} {
      dict set tree $name $master
    } else {
      dict set repair $name $master
    }
  }
  dict for {name master} $placed {
    if {![dict exists $finished $name]} {
      incr removed
      set resized_area [expr {$resized_area - [master_area $master]}]
    }
  }
  lassign [total $tree] cells area
  add_row $final "clock tree cells" $cells $area
  lassign [total $repair] cells area
  add_row $final "setup, hold and slew repair cells" $cells $area
  lassign [total $antennas] cells area
  add_row $final "antenna diodes" $cells $area
  add_row $final "resized or removed after placement" [expr {-$removed}] $resized_area

  check_sum $final $finished
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc grouped {value} {
  set sign [expr {$value < 0 ? "-" : ""}]
  set digits [expr {abs(round($value))}]
  while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $sign$digits
}

set rule [format "   %s %s %s %s" [string repeat = 18] [string repeat = 38] [string repeat = 8] [string repeat = 11]]
set handle [open $out/size_report.rst w]
puts $handle ".. table:: Standard cells by unit and stage"
puts $handle ""
puts $handle $rule
puts $handle [format "   %-18s %-38s %8s %11s" Stage Item Cells "Area (um2)"]
puts $handle $rule
foreach row $rows {
  lassign $row stage item cells area
  puts $handle [format "   %-18s %-38s %8s %11s" $stage $item [grouped $cells] [grouped $area]]
}
puts $handle $rule
close $handle

set handle [open $out/size_report.rst]
puts [read $handle]
close $handle
