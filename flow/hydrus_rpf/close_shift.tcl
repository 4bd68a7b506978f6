source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/timed_gates.tcl
source [file dirname [info script]]/close_state.tcl
set start [clock seconds]

# hold in shift mode, where every register is clocked by scan_clk and paths between the functional domains are timed
# (run 20: -51.7 ps on 210 endpoints at FF); the clock gates' views are read with their test-enable condition
# lifted (timed_gates.tcl), since with the stock views every register behind a gate was untimed in shift mode. The
# fast corner is loaded alone, as sign-off times it: with both corners the port budgets refer to another register
# than sign-off's, and run 36's first round read shift hold at +10.0 ps here against -27.9 ps at FF alone, on paths
# from m_axi_rvalid into the scoreboard
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set corners {ff}
set ::clock_tree_built 1
read_kit_timed_gates
read_db $build_dir/${name}_repair.odb
read_constraints $::env(SHIFT_SDC)
set_calibrated_rc
set_dont_use $dont_use_cells
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# the routed database's extracted parasitics; nets that the first session changed keep the old wires' values
read_spef -corner ff $build_dir/$source.spef
report_clock_slack $report_dir/${name}_shift_before.txt
eco_incremental_start

if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
  puts "eco shift: hold repair stopped: $message"
}
place_changed_cells $build_dir/${name}_before.state
eco_incremental_end ${name}_shift
save_stage ${name}_shift
stage_time ${name}_shift $start
report_clock_slack $report_dir/${name}_shift_slack.txt
