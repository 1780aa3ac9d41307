# ============================================================================
# view_pins.tcl : pin and clock tables of the integration notes
# ============================================================================

# Rewrites the generated tables of DOC in place, from the final database,
# the hand-off SDC of the slow corner and the timing models.
source flow/settings.tcl
set out  $::env(FLOW_OUT)
set dir  $out/views
set doc  $::env(DOC)
set run  $::env(RUN_NAME)
read_db $out/9_final.odb
foreach lib [corner_libs slow] {
  read_liberty $lib
}
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Budgets as the SDC sets them
# ----------------------------------------------------------------------------
# The port commands are recorded and not applied; the rest of the SDC runs
proc record_delay {kind args} {
  set clock ""
  set reference ""
  set side both
  set value ""
  set ports [lindex $args end]
  for {set i 0} {$i < [llength $args] - 1} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock         { set clock [lindex $args [incr i]] }
      -reference_pin { set reference [lindex $args [incr i]] }
      -max           { set side max }
      -min           { set side min }
      -add_delay     {}
      default        { set value $word }
    }
  }
  foreach port [get_ports $ports] {
    dict set ::budgets [get_full_name $port] $kind $side $value
    dict set ::budgets [get_full_name $port] clock $clock
    dict set ::budgets [get_full_name $port] reference [expr {$reference eq "" ? "port" : "mean"}]
  }
}

proc record_max_delay {value args} {
  set at [lsearch $args -from]
  if {$at < 0 || [sta::object_type [lindex $args $at+1 0]] ne "Port"} {
    return
  }
  foreach port [lindex $args $at+1] {
    dict set ::budgets [get_full_name $port] async $value
  }
}

proc record_case {value ports} {
  foreach port [get_ports $ports] {
    dict set ::budgets [get_full_name $port] held $value
  }
}

set budgets [dict create]
rename set_input_delay  sdc_input_delay
rename set_output_delay sdc_output_delay
rename set_max_delay    sdc_max_delay
rename set_case_analysis sdc_case_analysis
proc set_input_delay {args} { record_delay input {*}$args }
proc set_output_delay {args} { record_delay output {*}$args }
proc set_max_delay {args} { record_max_delay {*}$args }
proc set_case_analysis {args} { record_case {*}$args }
source $dir/${design}_func_slow.sdc

# ----------------------------------------------------------------------------
# Pin table
# ----------------------------------------------------------------------------
proc edge_of {box} {
  global block
  set die [$block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

proc port_key {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %03d" $base $bit]
  }
  return "$name 000"
}

set rows {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "view_pins: $name has [llength $pins] pins"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [edge_of $box]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  if {$edge in {west east}} {
    set position [format "y %.2f" $y]
    set width [expr {([$box yMax] - [$box yMin]) / double($unit)}]
  } else {
    set position [format "x %.2f" $x]
    set width [expr {([$box xMax] - [$box xMin]) / double($unit)}]
  }
  set direction [string tolower [$bterm getIoType]]
  set clock ""
  set budget ""
  set reference ""
  if {$name in $clock_ports} {
    set clock "(clock)"
  } elseif {[dict exists $budgets $name held]} {
    set budget "held at [dict get $budgets $name held]"
  } elseif {[dict exists $budgets $name async]} {
    set clock "async"
    set budget "[dict get $budgets $name async] max"
  } elseif {[dict exists $budgets $name clock]} {
    set clock [dict get $budgets $name clock]
    set kind [expr {[dict exists $budgets $name input] ? "input" : "output"}]
    set budget "[dict get $budgets $name $kind max] / [dict get $budgets $name $kind min]"
    set reference [dict get $budgets $name reference]
  }
  lappend rows [list [port_key $name] $name $direction $edge [[$box getTechLayer] getName] \
    $position [format %.2f $width] $clock $budget $reference]
}

set columns {{Port 12} {Dir 6} {Edge 5} {Layer 6} {Position 9} {Width 5} {Clock 8} {Budget 11} {Reference 9}}
proc rst_table {title columns rows} {
  set rule ""
  set head ""
  foreach column $columns {
    lassign $column label width
    append rule [string repeat = $width] " "
    append head [format "%-${width}s " $label]
  }
  set lines [list ".. table:: $title" "" "   [string trimright $rule]" "   [string trimright $head]" \
    "   [string trimright $rule]"]
  foreach row $rows {
    set line ""
    foreach value $row column $columns {
      append line [format "%-[lindex $column 1]s " $value]
    }
    lappend lines "   [string trimright $line]"
  }
  lappend lines "   [string trimright $rule]"
  return [join $lines \n]
}

set sorted [lmap row [lsort -index 0 $rows] {lrange $row 1 end}]
set widths [lrepeat [llength $columns] 0]
foreach row [concat [list [lmap column $columns {lindex $column 0}]] $sorted] {
  set widths [lmap value $row width $widths {expr {max($width, [string length $value])}}]
}
set columns [lmap column $columns width $widths {list [lindex $column 0] $width}]
set pin_table [rst_table "Signal pins" $columns $sorted]

# ----------------------------------------------------------------------------
# Clock tables
# ----------------------------------------------------------------------------
# Insertion delay at each clock port from the timing models, without derate
set clock_rows {}
foreach mode {func shift} {
  foreach corner $corners {
    set handle [open $dir/${design}_${mode}_$corner.lib]
    set text [read $handle]
    close $handle
    foreach port $clock_ports {
      set latency [dict create]
      set start [string first "pin(\"$port\")" $text]
      if {$start >= 0} {
        set end [string first "    pin(" $text [expr {$start + 1}]]
        set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        foreach side {min max} {
          if {[regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" $body -> value]} {
            dict set latency $side $value
          }
        }
      }
      if {[dict size $latency] == 2} {
        lappend clock_rows [list $port $mode $corner [format %.3f [dict get $latency min]] \
          [format %.3f [dict get $latency max]]]
      }
    }
  }
}
set clock_table [rst_table "Clock insertion delay" \
  {{Clock 8} {Mode 5} {Corner 6} {{Min (ns)} 8} {{Max (ns)} 8}} $clock_rows]

set reference_rows {}
foreach mode {func shift} {
  foreach corner $corners {
    set handle [open $out/reports/views_reference_${mode}_$corner.txt]
    foreach line [split [string trim [read $handle]] \n] {
      lassign $line clock line_mode line_corner mean pin_ns pin
      lappend reference_rows [list $clock $mode $corner $mean $pin_ns $pin]
    }
    close $handle
  }
}
set reference_width [tcl::mathfunc::max {*}[lmap row $reference_rows {string length [lindex $row 5]}]]
set reference_table [rst_table "Port budget references" \
  [list {Clock 8} {Mode 5} {Corner 6} {{Mean (ns)} 9} {{Pin (ns)} 8} [list {Register clock pin} $reference_width]] \
  $reference_rows]

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
set handle [open $doc]
set text [read $handle]
close $handle
foreach {name table} [list pins $pin_table clocks $clock_table references $reference_table] {
  set begin ".. begin generated $name table"
  set end   ".. end generated $name table"
  set first [string first $begin $text]
  set last  [string first $end $text]
  if {$first < 0 || $last < $first} {
    error "view_pins: $doc has no place for the $name table"
  }
  set note "$begin (flow/scripts/view_pins.tcl, run $run)\n\n$table\n\n"
  set text [string replace $text $first [expr {$last - 1}] $note]
}
set handle [open $doc w]
puts -nonewline $handle $text
close $handle
puts "view_pins: [llength $rows] pins, [llength $clock_rows] clock rows written to $doc"
