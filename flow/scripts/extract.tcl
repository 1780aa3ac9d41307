# ============================================================================
# extract.tcl : parasitics of a routed stage
# ============================================================================

# Extraction reorders the wires of the database it reads, and the detailed
# router cannot read some of the reordered wires again (DRT-1010). A stage
# that routes after repair therefore reads parasitics from this session.
source flow/scripts/load.tcl
set stage $::env(EXTRACT_STAGE)
read_kit
read_db $out/$stage.odb
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$stage.spef
