source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/scan.tcl
source [file dirname [info script]]/../lib/report.tcl
set start [clock seconds]

open_stage floorplan
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# plain global placement; the placer's timing mode and the region guides both cost wire length and slack here, so
# timing is repaired in the resize stage (runs/placement.rst)
# a target density of 0.62 packed the scheduler and walker logic below and beside the banks into bins of 59 to 64%
# cell area, and their east-west wires overflowed M2, M4 and M6 there at global routing (run 16), while a third of
# the strip below the banks stayed empty; the cells take 33% of the area that the macros leave
# at 0.50 the strip below the banks filled to 50% in 10 um bins from x 10 to 150 um while x 160 to 230 um kept
# under 25%, and the router's markers of run 25 sat in that strip above the R channel's pins (143 pins at x 43 to
# 115 um on the south edge): 2,566 of 2,654 after routing in x 60 to 110 um, y 0 to 60 um; at 0.42 the strip takes
# 37% and reaches x 200 um (global placement alone on run 25's floorplan)
set place_density 0.42
global_placement -density $place_density
save_stage global
stage_time global_placement $start

# scan: swap, then stitch by location into chains that each keep to one clock domain
set start [clock seconds]
set scan_chains 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_cell DLLx1_ASAP7_75t_L
set chain_band_um 5.4
set flops [scan_replace $scan_twins scan_en]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
# the clk_cfg divider is clocked ahead of the regional trees; at a chain's end it would be the register of a
# scan_out port, which the functional SDC times against clk_core (run 33's first placement ended chain 10 on it)
set chains [scan_stitch $flops $scan_chains [module_prefixes hydrus_sync] "scan_in\[%d\]" "scan_out\[%d\]" \
  $lockup_cell [expr {round($chain_band_um * $dbu)}] [list {u_clk_ctrl.divide$_SDFF_PN0_}]]
puts "scan: [llength $flops] flops in [dict size $chains] chains, [remove_dangling] dangling cells removed"
global_connect

set handle [open $report_dir/scan_chains.tsv w]
puts $handle "chain\tposition\tinstance\tclock_net"
dict for {chain members} $chains {
  foreach flop $members position [lsearch -all $members *] {
    puts $handle "$chain\t$position\t[$flop getName]\t[clock_net_of $flop]"
  }
}
close $handle
save_stage scan
stage_time scan $start

# electrical repair and legal placement
# the divider's output and its inverter carry clk_cfg to the clock buffer, which the tree stage places beside them;
# repaired here and in the resize stage, they took three buffers that stayed on the clock path (run 29: 285 ps from
# the divider's QN to the clk_cfg buffer, 650.8 ps of clk_cfg insertion at SS)
set divider_output [[[[ord::get_db_block] findInst {u_clk_ctrl.divide$_SDFF_PN0_}] findITerm QN] getNet]
set cfg_input [[[[ord::get_db_block] findInst u_clk_ctrl.u_cfg_buf] findITerm A] getNet]
foreach net [list $divider_output $cfg_input] { $net setDoNotTouch 1 }
set start [clock seconds]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
stage_time repair_design $start

set start [clock seconds]
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect
check_supplies
save_stage place
stage_time detailed_placement $start

# placed timing with ideal clocks, setup worst at the slow corner and hold at the fast one
estimate_parasitics -placement
report_clock_slack $report_dir/place_slack.txt
report_worst_paths $report_dir/place_paths.txt 20
report_unit_slack $report_dir/place_units.txt
report_utilization $report_dir/place_utilization.txt
check_constraints $report_dir/place_check_setup.txt

# the shift constraints must name only what exists
read_constraints $::env(SHIFT_SDC)
