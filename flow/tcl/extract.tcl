# ============================================================================
# extract.tcl       Parasitics of a routed stage, in a session of its own
# ============================================================================

# extract_parasitics drops the router's patches from the database that it
# runs on, so a stage that routes again or saves its database extracts in
# this separate session and reads the SPEF back.

source [file join [file dirname [info script]] common.tcl]

set name $::env(EXTRACT_STAGE)
read_db $flow_dir/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$name.spef.partial
file rename -force $flow_dir/$name.spef.partial $flow_dir/$name.spef
