# ============================================================================
# rc.tcl : wire parasitics of the flow's estimates and extraction
# ============================================================================

source $::platform_dir/setRC.tcl

# The sign-off extraction is the flow's, with capacitance times 1.12 at the
# slow corner and 0.88 at the fast one (its SPEF capacitance units). One
# path read -0.988 ns there against -0.114 ns in the flow in release 1.0.
# The flow's estimates take the same factors for every layer and for
# signal wires, so that repair times each corner as sign-off does.
set handle [open $::platform_dir/setRC.tcl]
foreach line [split [read $handle] \n] {
  foreach corner $::corners {
    set scale [dict get $::corner_cap_scale $corner]
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
      set_wire_rc -signal -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}
close $handle

# An extracted SPEF is read once for each corner, from a copy whose
# capacitance unit carries that corner's factor
proc read_corner_spefs {spef} {
  foreach corner $::corners {
    set scale [dict get $::corner_cap_scale $corner]
    set copy [file rootname $spef]_$corner.spef
    set in [open $spef]
    set out [open $copy w]
    set found 0
    while {[gets $in line] >= 0} {
      if {!$found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set found 1
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$found} {
      error "$spef has no *C_UNIT line"
    }
    read_spef -corner $corner $copy
  }
}
