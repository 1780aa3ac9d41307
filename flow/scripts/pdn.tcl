# ============================================================================
# pdn.tcl : Metal1 rails, TopMetal1 straps, Metal5 over the macros
# ============================================================================

source flow/scripts/load.tcl
open_stage 3_scan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins, joined by the chip from
# TopMetal2. The block itself draws nothing on TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# Metal5 straps cross the Metal4 supply pins of each macro. The straps are
# placed from the pin edge, so that one also lands on the short VDD! pins
# beside the signal pins, and the grids differ by macro and orientation.
foreach master $macro_cells {
  foreach orient [list $north_orient $south_orient] {
    set height [microns [[[ord::get_db] findMaster $master] getHeight]]
    if {$orient eq $north_orient} {
      set offset $macro_strap_edge
    } else {
      set offset [expr {fmod($height - $macro_strap_edge, $macro_strap_pitch)}]
    }
    set name ${master}_$orient
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $master -orient $orient \
      -halo [list $halo $halo $halo $halo] -grid_over_boundary
    add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
      -offset $offset
    add_pdn_connect -grid $name -layers {Metal4 Metal5}
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  }
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/pdn_$net.rpt
}

save_stage 4_pdn 3_scan
