source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/port_nets.tcl
set start [clock seconds]

set ::clock_tree_built 1
# the database of the closure rounds (FINAL_FROM=closed), or the routed one as it is (FINAL_FROM=route)
open_stage $::env(FINAL_FROM)
name_port_nets

# database, DEF and netlist go out before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# one set of extraction rules in the kit, written once for each corner's name
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build_dir/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
report_clock_slack $report_dir/final_slack.txt
report_worst_paths $report_dir/final_paths.txt 20
report_utilization $report_dir/final_utilization.txt
stage_time final $start
