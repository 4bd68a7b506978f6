source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/keepout.tcl
source [file dirname [info script]]/../lib/ports.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl
source [file dirname [info script]]/../lib/clock_build.tcl
source [file dirname [info script]]/close_state.tcl
set start [clock seconds]

# functional repair of a closure round, timed on the extracted parasitics of the round's source
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set ::clock_tree_built 1
open_stage $source
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# parasitics extracted from the routed wires (extract.tcl) at both corners; the resizer estimates the nets that
# it changes
foreach corner $corners { read_spef -corner $corner $build_dir/$source.spef }
report_clock_slack $report_dir/${name}_slack_before.txt

# with ECO_WIRES=incremental the global router follows the session's changes from the guides stored with the
# database, and routes the nets that they touch again against the guides of every other net
eco_incremental_start

# cells and nets before the round, against which close_route.tcl finds what changed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
write_eco_state $build_dir/${name}_before.state

# cells at the source's router markers whose outlines lie below an M5 strap pair move out to the nearest free sites,
# every other cell held (keepout.tcl): run 51's third round kept two markers, each against the stacked vias of a
# strap pair above two such cells, that three rounds had routed again in place
set marker_report [expr {$source eq "route" ? "$report_dir/route_drc.rpt" : "$report_dir/${source}_drc.rpt"}]
set moved [move_out_of_straps [marker_strap_cells [read_markers $marker_report]]]
puts "eco: [llength $moved] cells at the markers moved out from below the straps: [lmap inst $moved {$inst getName}]"
# their nets get new guides before the repair, which crashed on the moves' pending routes in run 51's fourth round
if {[llength $moved] > 0} {
  eco_incremental_end ${name}_move
  eco_incremental_start
}
file delete -force $report_dir/${name}_access_pins.txt

# clock nets whose register pins see more than 50 ps of slew at SS (the limit is 60 ps at TT, where these wires
# give about the same): the far half of the pins gets a copy of the net's driver beside it (run 20: two BUFx12f
# nets of the ungated readout tree, 13 and 17 pins, up to 105 ps)
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
  }
  require {$driver ne "NULL" && [llength $sinks] >= 2} "eco: clock net [$net getName] has no driver or one pin"
  set driver_inst [$driver getInst]
  set input [$driver_inst findITerm A]
  require {$input ne "NULL" && [$input getNet] ne "NULL"} "eco: clock driver [$driver_inst getName] is not a buffer"
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sinks [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set here [lindex [$driver_inst getLocation] $axis]
  set far [expr {abs([lindex [centroid $low] $axis] - $here) > abs([lindex [centroid $high] $axis] - $here) ? $low : $high}]
  # a name of its own: a net split in an earlier round may need it again (run 24, the second round, stopped on the
  # first round's name)
  set name [$driver_inst getName]_split
  set net_name [$net getName]_split
  set count 1
  while {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    incr count
    set name [$driver_inst getName]_split$count
    set net_name [$net getName]_split$count
  }
  set output [add_buffer $name [[$driver_inst getMaster] getName] [$input getNet] $net_name [centroid $far]]
  $output setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  puts "eco: [$net getName] split, [llength $far] of [llength $sinks] pins to $name"
}
set slow_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
    set pin [sta_pin $iterm]
    if {[get_property $pin slew_max] > 50.0} { dict set slow_nets [[$iterm getNet] getName] [$iterm getNet] }
  }
}
foreach net [dict values $slow_nets] { split_clock_net $net }

# a tie of its own beside each load, only where a tie still drives more than one (run 21 replaced 166 ties that
# were already split)
if {[tie_fanout_max] > 1} { split_ties {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} }

# test_mode, scan_en and the scan inputs are held by case analysis, so repair_design sees no slew on their nets
# (run 20: 0.879 ns on test_mode's net at SS, from one port buffer to every clock gate's test enable and clock mux
# select; run 32: up to 0.527 ns on the chain heads' SI pins, driven across the die from the scan_in port buffers,
# where repair_design in shift mode on run 32's final database found these nets and buffered them); the case
# analysis is lifted for this repair, then the SDC is read again
unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
repair_design
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
# with its last gasp: without it (run 22's first attempt) three endpoints of the readout-to-scoreboard lookup were
# left at -27.5 ps, and a session with it took the same database to +5.1 ps on ten more resized cells
# the margin covers the gap between the estimate of the nets that a round changes and their extraction once routed
# (run 37's second round: +11.1 ps repaired, -13.3 ps extracted on one register of the return path)
repair_timing -setup -setup_margin 20 -max_passes 80
# with both corners in one session, clk_cfg hold reads about 200 ps worse than with the fast corner alone, which is
# how sign-off times it; those endpoints are left out here as in the earlier repairs
set_false_path -hold -to [get_clocks clk_cfg]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  puts "eco: hold repair stopped: $message"
}
unset_path_exceptions -hold -to [get_clocks clk_cfg]
buffer_bare_ports BUFx2_ASAP7_75t_R

place_changed_cells $build_dir/${name}_before.state
eco_incremental_end ${name}_repair
save_stage ${name}_repair
stage_time ${name}_repair $start
report_clock_slack $report_dir/${name}_repair_slack.txt
