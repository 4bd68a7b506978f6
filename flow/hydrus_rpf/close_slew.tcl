source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/close_state.tcl
set start [clock seconds]

# slew and capacitance repaired with a margin on the round's extracted parasitics, after the hold sessions. The
# repairs time the nets that they change on the placer's estimate, and routed wires come out longer, so the margin
# keeps the rerouted nets under the limit (run 35's fourth round: 584 pins over at a 20% margin)
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set margin $::env(ECO_SLEW_MARGIN)
require {[string is double -strict $margin] && $margin >= 0 && $margin < 50} "eco slew: ECO_SLEW_MARGIN is $margin"
set ::clock_tree_built 1
open_stage ${name}_fast
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
foreach corner $corners { read_spef -corner $corner $build_dir/$source.spef }

proc slew_violators {file} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set handle [open $file w]
  puts $handle $text
  close $handle
  return [llength [regexp -all -inline {\(VIOLATED\)} $text]]
}
# test_mode, scan_en and the scan inputs are held by case analysis, so their nets are seen only with it lifted
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
puts "eco slew: [slew_violators $report_dir/${name}_slew_before.txt] pins over the slew limit before"
eco_incremental_start
repair_design -slew_margin $margin -cap_margin $margin
puts "eco slew: [buffer_far_loads BUFx4f_ASAP7_75t_R] far-load buffers"
puts "eco slew: [slew_violators $report_dir/${name}_slew_after.txt] pins over the slew limit after, on the estimate"
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
place_changed_cells $build_dir/${name}_before.state
eco_incremental_end ${name}_slew
save_stage ${name}_fast
stage_time ${name}_slew $start
report_clock_slack $report_dir/${name}_slew_slack.txt
