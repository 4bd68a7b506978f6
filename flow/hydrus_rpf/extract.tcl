source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl

# parasitics of a routed stage in a session of its own, since extraction drops the router's patches from the
# database that it reads; the kit has one set of rules, which serves every corner
set stage $::env(EXTRACT_STAGE)
read_kit
read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef
