source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/close_state.tcl
set start [clock seconds]

# functional hold at the fast corner alone, as sign-off times it. With both corners in one session the fast corner
# takes the slow corner's latency up to clk_cfg's divider, and hold into clk_cfg's registers read about 100 ps worse
# than sign-off's (run 24: -107.5 ps on 24 endpoints against -11.1 ps on 5 with the fast corner alone)
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set corners {ff}
set ::clock_tree_built 1
open_stage ${name}_shift
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
read_spef -corner ff $build_dir/$source.spef
report_clock_slack $report_dir/${name}_fast_before.txt
eco_incremental_start

if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
  puts "eco fast: hold repair stopped: $message"
}
# the repairer's own figures; after legal placement below, the session's timing of the moved cells' nets reads
# far off (run 24: clk_core -60.0 ps here, against -5.8 ps from the saved database in a new session)
report_clock_slack $report_dir/${name}_fast_slack.txt
place_changed_cells $build_dir/${name}_before.state
eco_incremental_end ${name}_fast
save_stage ${name}_fast
stage_time ${name}_fast $start
