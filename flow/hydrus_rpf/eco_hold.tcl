source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/eco_state.tcl
set start [clock seconds]

# Hold patch on the fourth round's database: functional hold at the fast corner alone, as sign-off times it, with
# nothing else changed, so that the slew repair of the fourth round stands. Run 35's fourth round left one endpoint
# at -14.2 ps in sign-off (FF, both modes: a register of the reorder banks into an SRAM's write data pin), after its
# slew session had buffered 561 nets and the block was routed again. Setup is not seen in this session; sign-off
# times it afterwards. The routing session (eco_route.tcl) then routes the changed nets.
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set corners {ff}
set ::clock_tree_built 1
open_stage $source
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
read_spef -corner ff $build_dir/$source.spef
report_clock_slack $report_dir/${name}_slack_before.txt
eco_incremental_start
remove_fillers
write_eco_state $build_dir/${name}_before.state
file delete -force $report_dir/${name}_access_pins.txt
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
  puts "eco hold: hold repair stopped: $message"
}
report_clock_slack $report_dir/${name}_repair_slack.txt
place_changed_cells $build_dir/${name}_before.state
eco_incremental_end ${name}_fast
save_stage ${name}_fast
stage_time ${name}_fast $start
