source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/eco_state.tcl
set start [clock seconds]

# Timing ECO, fourth round only: a session after the fast corner's hold repair that repairs slew again with a
# margin, on the round's extracted parasitics. The rounds' own repair_design times the nets that it changes on the
# placer's estimate (0.173 fF/um along a Steiner tree), and their routed wires then come out longer: on run 35's
# first round, the nets left over 320 ps at SS were buffers of the scoreboard driving ten pins across 140 um, with
# 43 fF of extracted wire. The margin asks the estimate for ECO_SLEW_MARGIN percent less than the limit, so that the
# routed nets of this last round keep under it. It writes its database over the fast session's, which the routing
# session then reads.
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
puts "eco slew: [slew_violators $report_dir/${name}_slew_after.txt] pins over the slew limit after, on the estimate"
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
place_changed_cells $build_dir/${name}_before.state
eco_incremental_end ${name}_slew
save_stage ${name}_fast
stage_time ${name}_slew $start
report_clock_slack $report_dir/${name}_slew_slack.txt
