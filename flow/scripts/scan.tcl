# ============================================================================
# scan.tcl : every flop becomes a scan flop before the grid
# ============================================================================

source flow/scripts/load.tcl
open_stage 2_floorplan
set block [ord::get_db_block]

# The kit's scan_replace crashes once the power grid exists, so the swap is
# done here on the database. Each flop is rebuilt under its own name with
# the same connections, and its scan enable joins scan_en. The scan data
# inputs stay open until the chains are stitched after global placement.
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $synth_flop} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr replaced
}

set left 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $synth_flop} {
    incr left
  }
}
if {$left} {
  error "$left flops of $synth_flop were not replaced"
}

set handle [open $out/reports/scan_replace.txt w]
puts $handle [format "%-24s %8d" "flops replaced" $replaced]
puts $handle [format "%-24s %8s" "scan flop" $scan_flop]
close $handle
puts "Scan: $replaced flops replaced by $scan_flop"

save_stage 3_scan 2_floorplan
