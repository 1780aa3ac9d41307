# ============================================================================
# scan_stitch.tcl : chains by clock tree and location
# ============================================================================

# The functional clock root above a register clock pin: clock gates,
# buffers and inverters are passed, and the root mux's functional input
# names the tree. A clock net has thousands of pins, so each net is walked
# once and remembered.
set clock_roots [dict create]
proc clock_root {iterm} {
  global scan_roots clock_roots
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getId]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $scan_roots} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set inst [$candidate getInst]
      set master [[$inst getMaster] getName]
      if {[string match *mux2* $master]} {
        set root [clock_root [$inst findITerm A0]]
      } elseif {[string match *lgcp* $master]} {
        set root [clock_root [$inst findITerm CLK]]
      } elseif {[string match *buf* $master] || [string match *inv* $master]} {
        set root [clock_root [$inst findITerm A]]
      }
    }
  }
  dict set clock_roots $key $root
  return $root
}

# The register that a synchronizer's first stage feeds
proc second_stage {inst} {
  global scan_flop
  set net [[$inst findITerm Q] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] eq $scan_flop} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $found] registers"
  }
  return [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A placed buffer of the port buffers' kind at a location
proc add_buffer {block name x y} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc stitch_scan_chains {report} {
  global scan_flop scan_chains scan_roots scan_trees sync_first
  set block [ord::get_db_block]

  # Registers by clock tree. A synchronizer's first stage travels with
  # its second stage, so that in every chain it feeds that stage alone.
  set units [dict create]
  set partners [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop && [string match $sync_first [$inst getName]]} {
      dict set partners [[second_stage $inst] getName] $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop || [string match $sync_first [$inst getName]]} {
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "register [$inst getName] reaches no functional clock root"
    }
    set members [list $inst]
    if {[dict exists $partners [$inst getName]]} {
      set members [list [dict get $partners [$inst getName]] $inst]
    }
    dict lappend units $root [list {*}[center $inst] $members]
  }

  # Chains per tree as the settings give them
  set shares [dict create]
  foreach root $scan_trees {
    dict incr shares $root
  }
  dict for {root list} $units {
    if {![dict exists $shares $root]} {
      error "registers on $root, which no chain serves"
    }
  }

  # Each tree is cut into vertical slabs by x, one per chain, and each slab
  # is walked in columns of alternating direction
  set column [dbu 60.0]
  set built [dict create]
  foreach root $scan_roots {
    if {![dict exists $units $root]} {
      continue
    }
    set sorted [lsort -integer -index 0 [dict get $units $root]]
    set count [dict get $shares $root]
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set slab [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set keyed {}
      foreach unit $slab {
        lassign $unit x y members
        set band [expr {$x / $column}]
        set key [expr {$band % 2 ? -$y : $y}]
        lappend keyed [list $band $key $members]
      }
      set order {}
      foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $unit 2]
      }
      dict lappend built $root $order
    }
  }
  set chains {}
  foreach root $scan_trees {
    set orders [dict get $built $root]
    lappend chains [list $root [lindex $orders 0]]
    dict set built $root [lrange $orders 1 end]
  }

  # Stitch: scan_in, through SCD and Q, to scan_out, with a buffer at each
  # scan port as at every other port
  set handle [open $report w]
  puts $handle [format "%-6s %-10s %8s %-40s %-40s" chain tree length first last]
  set index 0
  foreach chain $chains {
    lassign $chain root order
    set port_in  [$block findBTerm "scan_in\[$index\]"]
    set port_out [$block findBTerm "scan_out\[$index\]"]

    # Input side
    set in_net [$port_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$index"]
      $port_in connect $in_net
    }
    set loads [lmap iterm [$in_net getITerms] { set iterm }]
    if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
    } else {
      lassign [center [lindex $order 0]] x y
      set buffer [add_buffer $block "scan_in_buffer_$index" $x $y]
      [$buffer findITerm A] connect $in_net
    }
    set previous [net_of $block [$buffer findITerm X] "scan_in_buffered_$index"]

    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [net_of $block [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    # Output side: the tie that held scan_out low is removed
    set out_net [$port_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [string match *buf* [[[$driver getInst] getMaster] getName]]} {
      set target [[$driver getInst] findITerm A]
    } else {
      if {$driver ne ""} {
        odb::dbInst_destroy [$driver getInst]
      }
      lassign [center [lindex $order end]] x y
      set buffer [add_buffer $block "scan_out_buffer_$index" $x $y]
      [$buffer findITerm X] connect $out_net
      set target [$buffer findITerm A]
    }
    set old [$target getNet]
    $target connect $previous
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match *tielo* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }

    puts $handle [format "%-6d %-10s %8d %-40s %-40s" $index $root [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
  }
  close $handle
}
