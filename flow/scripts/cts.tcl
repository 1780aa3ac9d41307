# ============================================================================
# cts.tcl : clock trees, macro branch and repair after the tree
# ============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_tree.tcl
open_stage 5_place
set block [ord::get_db_block]
set core  [$block getCoreArea]
set_dont_use $dont_use
set_routing_layers -signal [lindex $signal_layers 0]-[lindex $signal_layers end] \
  -clock [lindex $clock_trunk_layers 0]-[lindex $clock_trunk_layers end]
set_wire_rc -clock {*}$clock_wire_rc

# ----------------------------------------------------------------------------
# Port buffers, root muxes and root buffers
# ----------------------------------------------------------------------------
# The placer pulls each root mux towards its registers and the tree builder
# moves it to the middle of its tree, so each mux is put at its own port
# and fixed there once legal. A port drives its mux directly: a port buffer
# added 0.12 ns to every latency of a tree in run route4. The scan_clk port
# drives the core_clk mux and one port buffer, which feeds the branches to
# the net_clk and ref_clk muxes. The mux is sized up, and a root buffer
# beside it drives the trunk, which a mux cannot.
set mux_master [[ord::get_db] findMaster $root_mux_cell]
set core_mux [$block findInst [dict get $clock_roots core_clk]]
foreach port $clock_ports {
  set pin_net [[$block findBTerm $port] getNet]
  puts "Buffers taken off $port: [strip_buffers $pin_net]"
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 10.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu $row_height])}]
  if {[dict exists $clock_roots $port]} {
    set mux [$block findInst [dict get $clock_roots $port]]
    $mux setLocation $x $y
    $mux swapMaster $mux_master
  } else {
    set loads {}
    foreach iterm [input_iterms $pin_net] {
      if {[$iterm getInst] ne $core_mux} {
        lappend loads $iterm
      }
    }
    insert_ahead $loads $port_buffer_cell ${port}_port $x $y
  }
}

# The macro clock pins leave the core_clk root here and get a branch of
# their own after the tree
set macro_pins {}
foreach iterm [input_iterms [root_net core_clk]] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the core_clk root: [llength $macro_pins]"

dict for {clock name} $clock_roots {
  lassign [[$block findInst $name] getLocation] x y
  insert_ahead [input_iterms [root_net $clock]] $cts_root_buffer ${clock}_root $x $y
}

# ----------------------------------------------------------------------------
# Clock gates split among their registers
# ----------------------------------------------------------------------------
# The release buffer's slot-field gates each clock 69 registers spread over
# up to 1.4 mm by 0.4 mm. Their subtrees needed three buffer levels on long
# arms below a weak gate, and set the pace of core_clk's whole tree. A gate
# whose registers spread wider than gate_split_span (width plus height) is
# copied, and its registers are halved along the longer side until each
# share fits, so that every copy sits among its own registers. A share of
# fewer than twice cts_cluster_size registers is not halved again, so that
# no copy clocks only a few outlying registers, which the far-register
# buffers serve instead.
set gate_split_span 800.0

# Width and height of the box around a set of pins
proc pin_box {iterms} {
  set xs [lmap iterm $iterms {lindex [iterm_point $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [iterm_point $iterm] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_registers {iterms} {
  global gate_split_span cts_cluster_size
  lassign [pin_box $iterms] width height
  if {[llength $iterms] < 2 * $cts_cluster_size || $width + $height <= [dbu $gate_split_span]} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [iterm_point $iterm] $axis]}]]
  set half [expr {[llength $order] / 2}]
  set lower [lmap entry [lrange $order 0 [expr {$half - 1}]] {lindex $entry 0}]
  set upper [lmap entry [lrange $order $half end] {lindex $entry 0}]
  return [concat [split_registers $lower] [split_registers $upper]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_cell} {
    lappend gates $inst
  }
}
set split_gates 0
set gate_copies 0
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set loads [input_iterms $gclk]
  set registers_only [llength $loads]
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[is_tree_cell $master] || [$master isBlock]} {
      set registers_only 0
    }
  }
  if {!$registers_only} {
    continue
  }
  set parts [split_registers $loads]
  if {[llength $parts] < 2} {
    continue
  }
  for {set index 1} {$index < [llength $parts]} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_part$index]
    foreach iterm [$gate getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        [$copy findITerm $pin] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block [$gclk getName]_part$index]
    $net setSigType [$gclk getSigType]
    [$copy findITerm GCLK] connect $net
    set share [lindex $parts $index]
    foreach iterm $share {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[centre_of [lmap iterm $share {iterm_point $iterm}]]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  incr split_gates
}
puts "Clock gates split among their registers: $split_gates, into $gate_copies copies"

# ----------------------------------------------------------------------------
# Clock gates among their registers
# ----------------------------------------------------------------------------
# The placer leaves some gates nearer their enable logic than their
# registers. Each is moved to the middle of its registers, so that its leaf
# net stays short.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $gate_cell} {
    continue
  }
  set centre [sink_centre [[$inst findITerm GCLK] getNet]]
  if {![llength $centre]} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign $centre cx cy
  if {abs($cx - $x) + abs($cy - $y) > [dbu $gate_reach]} {
    $inst setLocation $cx $cy
    incr moved
  }
}
puts "Clock gates moved to their registers: $moved"

global_connect
detailed_placement
[$block findInst scan_clk_port] setPlacementStatus FIRM
dict for {clock name} $clock_roots {
  [$block findInst $name] setPlacementStatus FIRM
  [$block findInst ${clock}_root] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The trees are built in functional mode, so that scan_clk does not claim
# the roots a second time
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_span \
  -distance_between_buffers $cts_buffer_step -apply_ndr none -repair_clock_nets
unset_case_analysis [get_ports test_mode]

# The tree builder delays every faster branch to its own estimate of the
# slowest, and overshoots it. Its delay buffers are taken out here, and the
# early branches are padded later from the timer's latencies.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_core_clk [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
foreach name [lsort -dictionary $delay_buffers] {
  set inst [$block findInst $name]
  set inner [[output_iterm $inst] getNet]
  set loads [input_iterms $inner]
  set source [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $source
  }
  odb::dbNet_destroy $inner
}
puts "Tree builder delay buffers taken out: [llength $delay_buffers]"

# The tree builder merges levels into nets of up to 16 loads, past
# Liberty's fanout limit. Such a net is split among buffers of eight loads.
set split 0
foreach net [clock_nets] {
  set loads [input_iterms $net]
  if {[llength $loads] <= $cts_max_fanout} {
    continue
  }
  set loads [lsort -command by_position $loads]
  set groups [expr {int(ceil([llength $loads] / double($cts_max_fanout)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    lassign [centre_of [lmap iterm $group {iterm_point $iterm}]] x y
    insert_ahead $group [lindex $cts_buffers end] clksplit_${split}_$index $x $y
  }
  incr split
}
puts "Clock nets split to the fanout limit: $split"

# A tree buffer whose loads lie far to one side leaves a long, slow arm.
# Such a buffer moves to the middle of its loads.
set centred 0
foreach net [clock_nets] {
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getPlacementStatus] eq "FIRM" ||
      ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [iterm_point $driver] x y
  set reach 0
  foreach iterm [input_iterms $net] {
    lassign [iterm_point $iterm] lx ly
    set reach [expr {max($reach, abs($lx - $x) + abs($ly - $y))}]
  }
  if {$reach > [dbu $cts_arm_limit]} {
    [$driver getInst] setLocation {*}[centre_of [lmap iterm [input_iterms $net] {iterm_point $iterm}]]
    incr centred
  }
}
puts "Tree buffers moved to the middle of their loads: $centred"

# The tree builder sometimes hangs a leaf buffer on a driver far across the
# die while a buffer of the same level stands beside it (run place-04: 880 um,
# 0.3 ns late). Such a buffer moves to the nearest driver of its level in
# the same buffer chain that has room.
set level [dict create]
set chain [dict create]
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  set parent [expr {$input eq "NULL" ? "NULL" : [$input getFirstOutput]}]
  if {$parent ne "NULL" && [dict exists $level [[$parent getInst] getName]]} {
    dict set level [$inst getName] [expr {[dict get $level [[$parent getInst] getName]] + 1}]
    dict set chain [$inst getName] [dict get $chain [[$parent getInst] getName]]
  } else {
    dict set level [$inst getName] 0
    dict set chain [$inst getName] [$inst getName]
  }
}
proc distance {first second} {
  lassign [iterm_point $first] x1 y1
  lassign [iterm_point $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set rehung 0
dict for {name depth} $level {
  set driver [output_iterm [$block findInst $name]]
  foreach load [input_iterms [$driver getNet]] {
    if {![dict exists $level [[$load getInst] getName]]} {
      continue
    }
    set reach [distance $driver $load]
    if {$reach <= [dbu $cts_arm_limit]} {
      continue
    }
    set best ""
    set best_reach [expr {$reach / 2}]
    dict for {other other_depth} $level {
      if {$other eq $name || $other_depth != $depth ||
          [dict get $chain $other] ne [dict get $chain $name]} {
        continue
      }
      set candidate [output_iterm [$block findInst $other]]
      if {[llength [input_iterms [$candidate getNet]]] >= $cts_max_fanout} {
        continue
      }
      set candidate_reach [distance $candidate $load]
      if {$candidate_reach < $best_reach} {
        set best $candidate
        set best_reach $candidate_reach
      }
    }
    if {$best ne ""} {
      $load disconnect
      $load connect [$best getNet]
      incr rehung
    }
  }
}
puts "Leaf buffers moved to a nearer driver of their level: $rehung"

# ----------------------------------------------------------------------------
# Far registers
# ----------------------------------------------------------------------------
# In release 1.0 eight register clock pins broke the 150 ps slew limit at
# the typical corner, 355 to 650 um from the leaf buffer that drove them
# (the release buffer's slot fields). A register farther than
# clock_sink_reach from its driver gets a buffer beside it, shared with the
# other far registers of its net within clock_sink_group of it. The buffers
# go in ahead of the padding below, which must time every leaf as built.
set far_buffers 0
set far_registers 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set far {}
  foreach iterm [input_iterms $net] {
    set master [[$iterm getInst] getMaster]
    if {[is_tree_cell $master] || [$master isBlock]} {
      continue
    }
    if {[distance $driver $iterm] > [dbu $clock_sink_reach]} {
      lappend far $iterm
    }
  }
  while {[llength $far]} {
    set first [lindex $far 0]
    set group {}
    set rest {}
    foreach iterm $far {
      if {[distance $first $iterm] <= [dbu $clock_sink_group]} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lassign [centre_of [lmap iterm $group {iterm_point $iterm}]] x y
    insert_ahead $group $far_sink_cell clockfar_$far_buffers $x $y
    incr far_buffers
    incr far_registers [llength $group]
    set far $rest
  }
}
puts "Far registers given a buffer of their own: $far_registers, on $far_buffers buffers"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Early branches
# ----------------------------------------------------------------------------
# Each core_clk branch whose registers all lie under the floor (the latest
# register less pad_window) gets pad_cell buffers beside its driver, as many
# as keep its own latest register under the ceiling (the latest less
# pad_margin). The highest such net is padded first. Where a net's late
# loads leave no room, its early registers get buffers of their own among
# them. A round counts pad_step ns a buffer and rounds the count down
# against the ceiling, and the rounds repeat on fresh estimates until none
# is left.
set pad_window 0.40
set pad_margin 0.03
set pad_step   0.12
set pad_cell   sg13g2_buf_8

# The net that feeds a tree net's driver, or empty at a root mux or where
# the driver is no tree cell
proc branch_parent {net} {
  global gate_cell
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![is_tree_cell [$inst getMaster]] || [string match sg13g2_mux2_* $master]} {
    return ""
  }
  set input [$inst findITerm [expr {$master eq $gate_cell ? "CLK" : "A"}]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return [$input getNet]
}

# Earliest and latest register latency below each tree net, by net id
proc branch_bounds {latencies} {
  set bounds [dict create]
  dict for {pin ns} $latencies {
    set sta_pin [sta::find_pin $pin]
    set inst [sta::sta_to_db_inst [$sta_pin instance]]
    set net [[$inst findITerm [get_name [$sta_pin port]]] getNet]
    while {$net ne "" && $net ne "NULL"} {
      set id [$net getId]
      if {[dict exists $bounds $id]} {
        lassign [dict get $bounds $id] low high
        dict set bounds $id [list [expr {min($low, $ns)}] [expr {max($high, $ns)}]]
      } else {
        dict set bounds $id [list $ns $ns]
      }
      set net [branch_parent $net]
    }
  }
  return $bounds
}

# Buffers that bring a branch's earliest register up to the floor, as far
# as its latest stays under the ceiling
proc pad_count {branch_low branch_high floor ceiling} {
  global pad_step
  return [expr {min(int(ceil(($floor - $branch_low) / $pad_step)),
                    int(floor(($ceiling - $branch_high) / $pad_step)))}]
}

set pads 0
for {set round 0} {$round < $balance_steps} {incr round} {
  estimate_parasitics -placement
  set latencies [dict get [register_latencies slow] core_clk]
  lassign [spread [dict values $latencies]] low mean high
  set floor [expr {$high - $pad_window}]
  set ceiling [expr {$high - $pad_margin}]
  set bounds [branch_bounds $latencies]
  set chosen {}
  set covered [dict create]
  foreach net [clock_nets] {
    set id [$net getId]
    if {![dict exists $bounds $id] || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set parent [branch_parent $net]
    if {$parent ne "" && [dict exists $covered [$parent getId]]} {
      dict set covered $id 1
      continue
    }
    lassign [dict get $bounds $id] branch_low branch_high
    if {$branch_low >= $floor} {
      continue
    }
    set count [pad_count $branch_low $branch_high $floor $ceiling]
    if {$count > 0} {
      lappend chosen [list [input_iterms $net] [[[$net getFirstOutput] getInst] getLocation] $count]
      dict set covered $id 1
      continue
    }

    # A net whose late loads leave no room pads its early registers alone
    set early {}
    set values {}
    foreach iterm [input_iterms $net] {
      set master [[$iterm getInst] getMaster]
      if {[is_tree_cell $master] || [$master isBlock]} {
        continue
      }
      set pin [sta::get_full_name [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      if {[dict exists $latencies $pin] && [dict get $latencies $pin] < $floor} {
        lappend early $iterm
        lappend values [dict get $latencies $pin]
      }
    }
    if {[llength $early]} {
      set count [pad_count [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $floor $ceiling]
      if {$count > 0} {
        lappend chosen [list $early [centre_of [lmap iterm $early {iterm_point $iterm}]] $count]
      }
    }
  }
  puts [format "core_clk %.3f to %.3f ns (mean %.3f), floor %.3f: %d branches to pad" \
    $low $high $mean $floor [llength $chosen]]
  if {![llength $chosen]} {
    break
  }
  foreach entry $chosen {
    lassign $entry loads place count
    lassign $place x y
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_ahead $loads $pad_cell latencypad_$pads $x $y]
      set loads [list [$buffer findITerm A]]
      incr pads
    }
  }
}
puts "Early branches padded: $pads buffers"
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Late leaves and ungated attachments
# ----------------------------------------------------------------------------
# A leaf whose registers trail their tree's mean by more than trim_limit is
# moved to a buffer of its own chain that is earlier by about that excess,
# stands within the arm limit and has room, or else one level up. In place-04 the west end of the
# fragment store sat 0.26 ns above core_clk's mean, and net_clk registers
# by the west edge 0.4 ns above net_clk's, on arms of over 1 mm.
proc buffer_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return $driver
}

proc output_arrival {inst clock} {
  set pin [sta::find_pin [$inst getName]/X]
  set found [pin_latencies $pin slow]
  return [expr {[dict exists $found $clock] ? [dict get $found $clock] : ""}]
}

estimate_parasitics -placement
set latencies [register_latencies slow]
set trimmed 0
set moves {}
foreach clock {core_clk net_clk ref_clk} {
  set pins [dict get $latencies $clock]
  set mean [lindex [spread [dict values $pins]] 1]
  set leaves [dict create]
  dict for {pin ns} $pins {
    if {$ns > $mean + $trim_limit} {
      set inst [sta::sta_to_db_inst [[sta::find_pin $pin] instance]]
      set leaf [buffer_driver [$inst findITerm CLK]]
      if {$leaf ne "" && [dict exists $level [[$leaf getInst] getName]]} {
        set name [[$leaf getInst] getName]
        if {![dict exists $leaves $name] || [dict get $leaves $name] < $ns} {
          dict set leaves $name $ns
        }
      }
    }
  }
  set arrivals [dict create]
  dict for {name depth} $level {
    set arrival [output_arrival [$block findInst $name] $clock]
    if {$arrival ne ""} {
      dict set arrivals $name $arrival
    }
  }
  dict for {name latest} $leaves {
    set leaf [$block findInst $name]
    set input [$leaf findITerm A]
    set parent [buffer_driver $input]
    if {$parent eq "" || ![dict exists $arrivals [[$parent getInst] getName]]} {
      continue
    }
    set target [expr {[dict get $arrivals [[$parent getInst] getName]] - ($latest - $mean)}]
    set best ""
    set best_error 1e9
    dict for {other arrival} $arrivals {
      if {$other eq $name || [dict get $chain $other] ne [dict get $chain $name] ||
          abs($arrival - $target) > $trim_limit / 2} {
        continue
      }
      set candidate [output_iterm [$block findInst $other]]
      if {[llength [input_iterms [$candidate getNet]]] >= $cts_max_fanout ||
          [distance $candidate $input] > [dbu $cts_arm_limit]} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best $candidate
        set best_error $error
      }
    }
    # Otherwise the leaf goes one level up, to its parent's driver
    if {$best eq ""} {
      set grandparent [buffer_driver [[$parent getInst] findITerm A]]
      if {$grandparent ne "" && [llength [input_iterms [$grandparent getNet]]] < $cts_max_fanout} {
        set best $grandparent
      }
    }
    if {$best ne ""} {
      lappend moves $clock $name [$input getNet]
      $input disconnect
      $input connect [$best getNet]
      incr trimmed
    }
  }
}

# A move that left its registers more than trim_limit under the mean, once
# the long arm is gone, is taken back
estimate_parasitics -placement
set latencies [register_latencies slow]
set undone 0
foreach {clock name old_net} $moves {
  set pins [dict get $latencies $clock]
  set mean [lindex [spread [dict values $pins]] 1]
  set leaf [$block findInst $name]
  set earliest 1e9
  foreach iterm [input_iterms [[output_iterm $leaf] getNet]] {
    set pin [sta::get_full_name [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {[dict exists $pins $pin]} {
      set earliest [expr {min($earliest, [dict get $pins $pin])}]
    }
  }
  if {$earliest < $mean - $trim_limit} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $old_net
    incr undone
  }
}
puts "Late leaves moved to an earlier buffer: [expr {$trimmed - $undone}] ($undone taken back)"

# The tree builder hangs a clock's ungated registers on a register tree of
# their own, attached at leaves of the tree that feeds the clock gates. In
# run route5 they came 0.13 ns after the gated registers on average
# (core_clk at global route, 2.532 against 2.405 ns) and held the latest
# register. Where they trail by more than half a buffer level, each
# attachment moves one level up.
proc gated_means {clock} {
  global gate_cell
  set block [ord::get_db_block]
  set sums {0.0 0 0.0 0}
  dict for {pin ns} [dict get [register_latencies slow] $clock] {
    set inst [sta::sta_to_db_inst [[sta::find_pin $pin] instance]]
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set source [[$net getFirstOutput] getInst]
      set master [[$source getMaster] getName]
      if {$master eq $gate_cell} {
        set gated 1
      }
      if {![string match sg13g2_buf_* $master]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    set index [expr {$gated ? 0 : 2}]
    lset sums $index [expr {[lindex $sums $index] + $ns}]
    lset sums [expr {$index + 1}] [expr {[lindex $sums [expr {$index + 1}]] + 1}]
  }
  lassign $sums gated_sum gated_count free_sum free_count
  if {!$gated_count || !$free_count} {
    return {}
  }
  return [list [expr {$gated_sum / $gated_count}] [expr {$free_sum / $free_count}]]
}

set lifted 0
foreach clock {core_clk net_clk ref_clk} {
  estimate_parasitics -placement
  set means [gated_means $clock]
  if {![llength $means]} {
    continue
  }
  lassign $means gated_mean free_mean
  puts [format "%s: gated registers %.3f ns, ungated %.3f ns on average" $clock $gated_mean $free_mean]
  if {$free_mean - $gated_mean < $level_step / 2} {
    continue
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *${clock}_root_regs $name]} {
      continue
    }
    set parent [buffer_driver [$inst findITerm A]]
    if {$parent eq "" || [string match *_regs [[$parent getInst] getName]]} {
      continue
    }
    set grandparent [buffer_driver [[$parent getInst] findITerm A]]
    if {$grandparent eq "" || [llength [input_iterms [$grandparent getNet]]] >= $cts_max_fanout} {
      continue
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect [$grandparent getNet]
    incr lifted
  }
}
puts "Register tree attachments moved one level up: $lifted"

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------
# The branch leaves the core_clk mux ahead of the register levels. One
# buffer on the mux feeds a root buffer for each group of macros along x,
# which drives the long wire to one buffer among the group's clock pins.
set mux [$block findInst [dict get $clock_roots core_clk]]
lassign [$mux getLocation] mux_x mux_y
set branch [insert_ahead {} $macro_branch_cell macro_clock_root $mux_x $mux_y]
[$branch findITerm A] connect [root_net core_clk]

# Groups split at the widest gaps along x
set order [lsort -integer -index 1 [lmap iterm $macro_pins {list $iterm [lindex [iterm_point $iterm] 0]}]]
set gaps {}
for {set index 1} {$index < [llength $order]} {incr index} {
  lappend gaps [list $index [expr {[lindex $order $index 1] - [lindex $order [expr {$index - 1}] 1]}]]
}
set cuts [lrange [lsort -integer -decreasing -index 1 $gaps] 0 [expr {$macro_branch_groups - 2}]]
set cuts [lsort -integer [lmap gap $cuts {lindex $gap 0}]]
set groups {}
set start 0
foreach cut [concat $cuts [llength $order]] {
  lappend groups [lmap entry [lrange $order $start [expr {$cut - 1}]] {lindex $entry 0}]
  set start $cut
}

# A group whose buffer would reach a pin only around another macro, as
# between the fragment stores, gives each of its macros a group of its own
set blocked_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked_boxes [list [$inst getName] [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
      [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
  }
}
proc crosses_macro {from to owner} {
  global blocked_boxes
  lassign $from x1 y1
  lassign $to x2 y2
  foreach entry $blocked_boxes {
    lassign $entry name left bottom right top
    if {$name eq $owner} {
      continue
    }
    if {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}
set split_groups {}
foreach group $groups {
  set centre [centre_of [lmap iterm $group {iterm_point $iterm}]]
  set blocked 0
  foreach iterm $group {
    incr blocked [crosses_macro $centre [iterm_point $iterm] [[$iterm getInst] getName]]
  }
  if {$blocked && [llength $group] > 1} {
    foreach iterm $group {
      lappend split_groups [list $iterm]
    }
  } else {
    lappend split_groups $group
  }
}
if {[llength $split_groups] > $cts_max_fanout} {
  error "macro branch needs [llength $split_groups] groups, more than the fanout limit"
}

set group_index 0
foreach group $split_groups {
  lassign [centre_of [lmap iterm $group {iterm_point $iterm}]] x y
  set buffer [insert_ahead $group $macro_branch_cell macro_clock_group$group_index $x $y]
  set root [insert_ahead [list [$buffer findITerm A]] $macro_branch_cell macro_clock_root$group_index \
    $mux_x $mux_y]
  [$root findITerm A] connect [[$branch findITerm X] getNet]
  incr group_index
}
puts "Macro branch groups: $group_index"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan clock to the three roots
# ----------------------------------------------------------------------------
# The core_clk and ref_clk muxes stand beside the scan_clk port and the
# net_clk mux on the west edge. The net_clk and ref_clk muxes get a scan_clk
# branch of their own, whose delay later balances the trees in shift, where
# functional paths between them are timed on scan_clk. The tree builder's
# wire repair buffers the long scan_clk net first, and those buffers go.
set scan_origin [[$block findInst scan_clk_port] getLocation]
set port_net [[$block findBTerm scan_clk] getNet]
puts "Buffers taken off scan_clk: [strip_buffers $port_net]"
set loads {}
foreach iterm [input_iterms $port_net] {
  if {[$iterm getInst] ne $core_mux} {
    lappend loads $iterm
  }
}
set scan_net [[output_iterm [insert_ahead $loads $port_buffer_cell scan_clk_port {*}$scan_origin]] getNet]
foreach iterm [input_iterms $scan_net] {
  set clock [dict get [lreverse $clock_roots] [[$iterm getInst] getName]]
  if {$clock ne "core_clk"} {
    insert_ahead [list $iterm] $macro_branch_cell scan_clk_$clock {*}$scan_origin
  }
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Skew schedule and balance
# ----------------------------------------------------------------------------
# The macro group must lead the core_clk registers by the schedule's offset,
# so delay goes in ahead of the register trunk until it does. The net_clk
# and ref_clk trees then get delay on their scan_clk branches until each
# lies within the window of core_clk in shift.
set schedule [read_schedule $skew_schedule]
set lead [expr {-[dict get $schedule macros offset_ns]}]
set tolerance [dict get $schedule macros tolerance_ns]

# Delay cells go in a few at a time: one to learn the step, then as many
# as fit in the remaining gap. Rounding down keeps a tree from overshooting,
# which in route2 left net_clk 0.08 ns above core_clk in shift.
proc balance {name gap_of insert_at window {step 0.0}} {
  global balance_steps
  set inserted 0
  for {set round 0} {$round < $balance_steps} {incr round} {
    estimate_parasitics -placement
    set gap [uplevel #0 $gap_of]
    puts [format "%s: %.3f ns to go after %d delay cells" $name $gap $inserted]
    if {$gap < $window} {
      return
    }
    if {$step > 0.0} {
      set count [expr {int(floor($gap / $step))}]
      if {!$count} {
        return
      }
    } else {
      set count 1
    }
    set first $gap
    for {set cell 0} {$cell < $count} {incr cell} {
      uplevel #0 [list {*}$insert_at ${name}_delay$inserted]
      incr inserted
    }
    if {$round == 0 && $inserted == $count && $count == 1} {
      estimate_parasitics -placement
      set step [expr {$first - [uplevel #0 $gap_of]}]
      puts [format "%s: %.3f ns a cell" $name $step]
    }
  }
}

proc delay_ahead {iterm master name} {
  lassign [[$iterm getInst] getLocation] x y
  insert_ahead [list $iterm] $master $name $x $y
}

# The latest macro pin must lead the register mean by the schedule's offset
# less its tolerance. Each cell of delay also lengthens every register's
# insertion, so a shortfall within lead_margin is left: routing has so far
# added to the lead, not taken from it.
proc macro_gap {} {
  global lead tolerance
  set means [tree_means slow]
  set latest [lindex [spread [dict values [dict get [macro_latencies slow] core_clk]]] 2]
  return [expr {$latest + $lead - $tolerance - [dict get $means core_clk core_clk]}]
}

# Mean latency of one macro group's pins, and how far it trails the latest
proc group_mean {index} {
  set block [ord::get_db_block]
  set macros [dict get [macro_latencies slow] core_clk]
  set values {}
  foreach iterm [input_iterms [[output_iterm [$block findInst macro_clock_group$index]] getNet]] {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    lappend values [dict get $macros [sta::get_full_name $pin]]
  }
  return [lindex [spread $values] 1]
}

proc group_gap {index count} {
  set latest 0.0
  for {set other 0} {$other < $count} {incr other} {
    set latest [expr {max($latest, [group_mean $other])}]
  }
  return [expr {$latest - [group_mean $index]}]
}

# In shift a tree is brought to core_clk's mean, but never past its latest
# register, so that scan_clk stays within the insertion limit
proc shift_gap {clock} {
  set means [tree_means slow]
  set mean_gap [expr {[dict get $means core_clk scan_clk] - [dict get $means $clock scan_clk]}]
  set late_gap [expr {[dict get $means core_clk scan_clk_max] - [dict get $means $clock scan_clk_max]}]
  return [expr {min($mean_gap, $late_gap)}]
}

# Early macro groups are first brought up to the latest one
for {set index 0} {$index < $group_index} {incr index} {
  balance macro_clock_group$index [list group_gap $index $group_index] \
    [list delay_ahead [[$block findInst macro_clock_group$index] findITerm A] $lead_cell] $macro_window
}
balance core_clk macro_gap [list delay_ahead [[$block findInst core_clk_root] findITerm A] $lead_cell] \
  $lead_margin
foreach clock {net_clk ref_clk} {
  set mux [$block findInst [dict get $clock_roots $clock]]
  balance scan_clk_$clock [list shift_gap $clock] [list delay_ahead [$mux findITerm A1] $balance_cell] \
    $balance_window
  balance scan_clk_${clock}_fine [list shift_gap $clock] [list delay_ahead [$mux findITerm A1] $fine_cell] \
    $fine_window $fine_step
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------
# Nets that drive only tree cells are trunk: they take the wide rule and
# route on Metal4 and Metal5. Leaf nets keep the default rule.
set range [lindex $clock_ndr_layers 0]:[lindex $clock_ndr_layers end]
create_ndr -name $clock_ndr -width [list $range $clock_ndr_width] -spacing [list $range $clock_ndr_space]
set trunks 0
foreach net [clock_nets] {
  if {[is_trunk $net]} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
    incr trunks
  }
}
puts "Trunk nets on $clock_ndr: $trunks"
check_placement -verbose

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets follow the built tree, so the SDC is read again once the
# clocks are propagated
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $out/5_place.sdc
estimate_parasitics -placement
report_tree $out/reports/6_cts_tree.txt
report_clock_slack $out/reports/6_cts_pre_repair_slack.txt slow

# ----------------------------------------------------------------------------
# Setup and hold repair, both corners
# ----------------------------------------------------------------------------
repair_design
if {$setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_tns_percent \
    -max_passes $setup_passes -max_utilization $repair_max_util
}
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util \
  -allow_setup_violations
set hold_cells {}
foreach name [dict keys [instance_names]] {
  if {![dict exists $before $name]} {
    lappend hold_cells $name
  }
}
write_new_cells $out/reports/6_cts_hold_cells.txt $hold_cells

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_slack $out/reports/6_cts_slack.txt slow
report_clock_slack $out/reports/6_cts_slack_fast.txt fast
report_tree $out/reports/6_cts_tree_final.txt
save_stage 6_cts 5_place
