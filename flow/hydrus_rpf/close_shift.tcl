source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/timed_gates.tcl
source [file dirname [info script]]/close_state.tcl
set start [clock seconds]

# hold in shift mode, where every register is clocked by scan_clk and paths between the functional domains are timed
# (run 20: -51.7 ps on 210 endpoints at FF); the clock gates' views are read with their test-enable condition
# lifted (timed_gates.tcl), since with the stock views every register behind a gate was untimed in shift mode
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set ::clock_tree_built 1
read_kit_timed_gates
read_db $build_dir/${name}_repair.odb
read_constraints $::env(SHIFT_SDC)
set_calibrated_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# the routed database's extracted parasitics; nets that the first session changed keep the old wires' values
foreach corner $corners { read_spef -corner $corner $build_dir/$source.spef }
report_clock_slack $report_dir/${name}_shift_before.txt
eco_incremental_start

# scan_in to the first flop of each chain: repaired here to +10.0 ps, it came to -13.7 ps at FF in run 25's sign-off.
# With both corners loaded, the port budget's reference is another register (u_scoreboard.beat_error, 352.4 ps at
# FF on run 25's final database) than in sign-off's one-corner timing (u_readout.pair_pixels[2], 309.4 ps), so
# this session saw those paths 43 ps better than sign-off. It asks the 16 ports for 60 ps more than the SDC, which
# adds delay only on paths that shift alone uses.
set_input_delay {*}$scan_reference -min -60 [get_ports scan_in*]
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
  puts "eco shift: hold repair stopped: $message"
}
place_changed_cells $build_dir/${name}_before.state
eco_incremental_end ${name}_shift
save_stage ${name}_shift
stage_time ${name}_shift $start
report_clock_slack $report_dir/${name}_shift_slack.txt
