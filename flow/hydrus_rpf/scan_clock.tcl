source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl
source [file dirname [info script]]/../lib/clock_build.tcl
set start [clock seconds]

# In shift mode scan_clk reaches every register through the test input of its domain's clock mux. The core mux
# drives the trunk and the regional trees, while the clk_cfg and clk_pix muxes drive small trees of their own, so
# unbalanced their registers are clocked about 280 ps before the core's, and every path between the domains misses
# hold in shift mode. This stage feeds the three muxes from a buffer at the scan_clk pin through repeaters, and
# delays the clk_cfg and clk_pix feeds until their registers' mean arrival meets the core's. scan_clk is held at 0
# in functional mode, so nothing here changes functional timing.
read_kit
read_db $build_dir/tree.odb
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
set_calibrated_rc
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_cell BUFx12f_ASAP7_75t_SL
set delay_cell BUFx4f_ASAP7_75t_SL
set repeater_step 60.0
set muxes {core u_clk_ctrl.u_core_mux.u_mux cfg u_clk_ctrl.u_cfg_mux.u_mux pix u_clk_ctrl.u_pix_mux.u_mux}

# the scan_clk port net loads the three muxes and nothing else
set port_net [[$block findBTerm scan_clk] getNet]
set mux_pins {}
foreach iterm [$port_net getITerms] {
  set inst_name [[$iterm getInst] getName]
  require {$inst_name in [dict values $muxes]} "scan_clk drives $inst_name, which is not a clock mux"
  dict set mux_pins $inst_name $iterm
}
require {[dict size $mux_pins] == 3} "scan_clk drives [dict size $mux_pins] clock muxes, not 3"
foreach iterm [dict values $mux_pins] { $iterm disconnect }

# a root buffer inside the core below the pin, then a repeater chain and a buffer at each mux
set core_area [$block getCoreArea]
lassign [pin_xy scan_clk] pin_x pin_y
set root_xy [list [expr {max([$core_area xMin], min([$core_area xMax], $pin_x))}] \
  [expr {max([$core_area yMin], min([$core_area yMax] - round(2 * $dbu), $pin_y))}]]
set root_net [add_buffer scan_clk_root $repeater_cell $port_net scan_clk_root_net $root_xy]
set feeds {}
foreach {domain mux_name} $muxes {
  set mux [find_inst $mux_name]
  set mux_xy [offset [$mux getLocation] -2 0]
  set feed [repeater_chain $root_net scan_clk_${domain}_repeater $root_xy $mux_xy $repeater_step]
  set feed [add_buffer scan_clk_$domain $repeater_cell $feed scan_clk_${domain}_net $mux_xy]
  [dict get $mux_pins $mux_name] connect $feed
  dict set feeds $domain $feed
}
create_ndr -name scan_clock_trunk -spacing {M4:M5 *2 M6:M7 *3} -width {M4:M5 *1 M6:M7 *3}
foreach net [$block getNets] {
  if {[regexp {^scan_clk_(root|.*_repeater_\d+|core|cfg|pix)_net$} [$net getName]]} {
    assign_ndr -ndr scan_clock_trunk -net [$net getName]
  }
}

# registers of each domain in shift mode; the core's are those below every clk_core tree
proc domain_mean {domain} {
  global clock_regions
  if {$domain eq "cfg"} { set nets clk_cfg } elseif {$domain eq "pix"} { set nets clk_pix_g } else {
    set nets [list clk_core_free]
    foreach region [dict keys $clock_regions] { lappend nets [dict get $clock_regions $region net] }
  }
  set count 0
  set sum 0.0
  foreach net $nets {
    lassign [group_latency $net] n low mean high
    set count [expr {$count + $n}]
    set sum [expr {$sum + $n * $mean}]
  }
  require {$count > 0} "no registers found below the $domain clock"
  return [expr {$sum / $count}]
}

# delay buffers on the clk_cfg and clk_pix mux inputs, a few at a time, until each domain is within the tolerance
set tolerance 10.0
set step_delay 13.0
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set core [domain_mean core]
  set changed 0
  foreach domain {cfg pix} {
    set mean [domain_mean $domain]
    puts [format "scan balance %d: core %.1f ps, %s %.1f ps" $round $core $domain $mean]
    set gap [expr {$core - $mean}]
    if {$gap <= $tolerance} continue
    set mux [find_inst [dict get $muxes $domain]]
    set pin [dict get $mux_pins [$mux getName]]
    set pin_name [$mux getName]/[[$pin getMTerm] getName]
    lassign [$mux getLocation] x y
    for {set index 0} {$index < min(6, max(1, int($gap / $step_delay)))} {incr index} {
      insert_buffer -net [[$pin getNet] getName] -load_pins [get_pins $pin_name] -buffer_cell $delay_cell \
        -location [list [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] -buffer_name scan_clk_delay_${domain}_
    }
    incr changed
  }
  if {$changed == 0} break
}
estimate_parasitics -placement
puts [format "scan clock: core %.1f ps, cfg %.1f ps, pix %.1f ps" [domain_mean core] [domain_mean cfg] [domain_mean pix]]
report_clock_slack $report_dir/scan_clock_balanced.txt

# what balance leaves is ordinary hold in shift mode: tester inputs timed from the mean arrival into registers
# clocked up to 80 ps after it, and D inputs between trees; shift setup has about 7 ns to spare, and the functional
# repair after this stage sees every buffer added here
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 3} message]} {
  puts "scan clock: hold repair stopped: $message"
}

detailed_placement
check_placement -verbose
global_connect
save_stage scan_clock
stage_time scan_clock $start

report_clock_slack $report_dir/scan_clock_slack.txt
