# ============================================================================
# floorplan.tcl : outline, macro rows, channel and pins
# ============================================================================

source flow/scripts/load.tcl

read_kit
read_verilog $out/1_synth.v
link_design $design
read_sdc $out/1_synth.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is frozen (settings). The synthesized area is only reported
# against it.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $core_size core_width core_height
set margin_x [expr {ceil($core_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2.0 * $margin_x}]
set die_height  [expr {$core_height + 2.0 * $margin_y}]
foreach {name value} [list "die width" $die_width "die height" $die_height] expected $die_size {
  if {abs($value - $expected) > 0.005} {
    error "$name $value um does not match the frozen $expected um"
  }
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macros by unit
# ----------------------------------------------------------------------------
# Instances of each unit's macro, in name order, become FS0, FS1, RB0 and so on
set macros [dict create]
dict for {unit spec} $macro_units {
  lassign $spec pattern master_name
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  set index 0
  foreach name [lsort -dictionary $found] {
    dict set macros $unit$index $name
    incr index
  }
}
puts "Macros: $macros"
if {[dict size $macros] != 9} {
  error "expected nine macros by unit, found [dict size $macros]"
}

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [master_size [lindex [dict get $macro_units RB] 1]] big_width big_height
set small_height [lindex [master_size [lindex [dict get $macro_units FS] 1]] 1]

# North row flush with the top, pins facing south; south row flush with the
# bottom, pins facing north. TI0 and TI1 keep east_gap to the east edge.
set north_y  [expr {$core_y0 + [snap [expr {$core_height - $big_height}] $row_height]}]
set south_y  $core_y0
set west_x   $core_x0
set east_x   [snap [expr {$core_x1 - $east_gap - 2 * $big_width - $pair_gap}] $site_width]
set columns  [dict create \
               RB0 $west_x \
               RB1 [snap [expr {$west_x + $big_width + $pair_gap}] $site_width] \
               TI0 $east_x \
               TI1 [snap [expr {$east_x + $big_width + $pair_gap}] $site_width] \
               RB2 $west_x \
               TI2 $east_x \
               TI3 [snap [expr {$east_x + $big_width + $pair_gap}] $site_width]]

foreach name $north_row {
  place_macro -macro_name [dict get $macros $name] -location [list [dict get $columns $name] $north_y] \
    -orientation $north_orient
}
foreach name $south_row {
  place_macro -macro_name [dict get $macros $name] -location [list [dict get $columns $name] $south_y] \
    -orientation $south_orient
}

# Fragment stores in the channel's west end, pins facing each other
set channel_y0  [expr {$south_y + $big_height}]
set channel_y1  $north_y
set store_side  [expr {($channel_y1 - $channel_y0 - 2 * $small_height - $store_pin_gap) / 2.0}]
set store_x     [snap [expr {$core_x0 + $store_west_gap}] $site_width]
set fs1_y       [snap [expr {$channel_y0 + $store_side}] $row_height]
set fs0_y       [snap [expr {$fs1_y + $small_height + $store_pin_gap}] $row_height]
place_macro -macro_name [dict get $macros FS0] -location [list $store_x $fs0_y] -orientation $north_orient
place_macro -macro_name [dict get $macros FS1] -location [list $store_x $fs1_y] -orientation $south_orient

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Rows cut around the halos
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West and east pins stay within the channel, south pins within the slot
# between RB2 and TI2, each span clear of the halos. The slot's pins keep
# west of core_clk, whose own place the pin placer would otherwise take.
set spans [dict create \
            channel [list [expr {$channel_y0 + $halo}] [expr {$channel_y1 - $halo}]] \
            slot    [list [expr {$west_x + $big_width + $halo}] \
                      [expr {min($east_x - $halo, $core_clk_x - $core_clk_tol)}]]]
set edges [dict create west left east right south bottom]

foreach {edge span patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  lassign [dict get $spans $span] low high
  set_io_pin_constraint -pin_names $names -region [dict get $edges $edge]:$low-$high -group -order
}

# core_clk enters the south edge near the middle of the die, under the trunk
set_io_pin_constraint -pin_names core_clk \
  -region bottom:[expr {$core_clk_x - 2.0}]-[expr {$core_clk_x + 2.0}]

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2.0 -corner_avoidance 0

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set handle [open $out/reports/floorplan.txt w]
puts $handle [format "%-22s %12.1f um2" "cell area"   $cell_area]
puts $handle [format "%-22s %12.1f um2" "macro area"  $macro_area]
puts $handle [format "%-22s %9.2f x %7.2f um" "die"  $die_width $die_height]
puts $handle [format "%-22s %9.2f x %7.2f um" "core" $core_width $core_height]
puts $handle [format "%-22s %12.2f %%" "synthesized utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "%-22s %9.2f to %7.2f um" "channel" $channel_y0 $channel_y1]
dict for {name inst} $macros {
  set box [[$block findInst $inst] getBBox]
  puts $handle [format "%-4s %-44s %-3s %9.2f %9.2f" $name $inst \
    [[$block findInst $inst] getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
close $handle

save_stage 2_floorplan 1_synth
