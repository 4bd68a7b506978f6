source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/close_state.tcl
set start [clock seconds]

# routing after a round's repairs. With ECO_WIRES=all every signal net loses its wires and the block is routed again
# from a fresh global route. With ECO_WIRES=incremental the repair sessions have already given the changed nets new
# guides against every other net's (close_state.tcl), and only the changed nets lose their wires. Routing only the
# changed nets around kept wires, with guides from a new global route in this session, sent nets of about 120 um
# round 510 um detours (run 22: -607.1 ps extracted against -27.5 ps on the estimate), so that mode is gone.
set source $::env(ECO_SOURCE)
set name $::env(ECO_NAME)
set ::clock_tree_built 1
open_stage [expr {$::env(ECO_FAST_HOLD) ? "${name}_fast" : "${name}_shift"}]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set block [ord::get_db_block]

set changed [changed_cells $build_dir/${name}_before.state]
set nets [changed_nets $build_dir/${name}_before.state]

# pins that the router found without an access point in an earlier attempt (DRT-1231): their cells' nets are
# routed again too
set access_file $report_dir/${name}_access_pins.txt
set access_pins {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  set access_pins [split [string trim [read $handle]] \n]
  close $handle
}

proc add_cell_nets {nets_name pin} {
  upvar 1 $nets_name nets
  set block [ord::get_db_block]
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  require {$inst ne "NULL"} "eco: no cell for pin $pin"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach pin $access_pins { add_cell_nets nets $pin }
if {[llength $access_pins] > 0} { puts "eco: [llength $access_pins] pins without an access point in earlier attempts" }

# the nets at the markers that the source's routing left are routed again too (run 38's second round kept one M2
# marker beside a bank's pin, which sign-off's routing check then failed)
set marker_report [expr {$source eq "route" ? "$report_dir/route_drc.rpt" : "$report_dir/${source}_drc.rpt"}]
require {[file exists $marker_report]} "eco: no marker report $marker_report"
set handle [open $marker_report]
foreach {- net_name} [regexp -all -inline {net:(\S+)} [read $handle]] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { dict set nets $net_name $net }
}
close $handle

proc destroy_wires {nets} {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
set incremental [eco_incremental]
if {$::env(ECO_WIRES) eq "all"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
# a round that keeps the other wires (incremental) can meet a pin without an access point on a cell that it did not
# change, whose nets it did not touch, and then another in the next attempt (run 35's second round: a scan flop's
# SE pin in each of four attempts; run 50's first round: the SE pin of u_scoreboard.beat_count[219]$_SDFFE_PP0P_,
# with no changed cell within 3 um, 3.5 minutes into the session). Each attempt adds the nets of the cells of every
# pin met so far, which then lose their wires and are routed again, as the sign-off tool's notes on closing advise.
# Only the last of ECO_ATTEMPTS attempts routes every signal net again along the guides stored with the database,
# which the repair sessions' incremental global routes kept up to date: that takes about as long as the route stage
# (run 50: 145 minutes), where an attempt that stops on a pin costs its pin access analysis, about four minutes
set attempt_number [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]
set attempt_limit [expr {[info exists ::env(ECO_ATTEMPTS)] ? $::env(ECO_ATTEMPTS) : 1}]
if {$incremental && $attempt_number >= 2 && $attempt_number >= $attempt_limit} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
  puts "eco: attempt $attempt_number of $attempt_limit, every signal net is routed again along its stored guide"
}
destroy_wires $nets
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"

# a global route of every net, with the reserve of the first route, gives the guides of the nets without wires. It
# must end without overflow: run 22's first full ECO stopped after 20 rounds with congestion, and the rerouted nets
# then took detours (one of 123 um went to 515 um, 258 um of it on M7), which cost 250 ps of setup once extracted
proc route_overflow {text} {
  set overflow -1
  foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} { set overflow $value }
  }
  return $overflow
}
if {!$incremental} {
  set_route_reserve
  utl::teeStringBegin
  global_route -congestion_iterations 100 -allow_congestion -verbose -congestion_report_file $report_dir/${name}_congestion.rpt
  set overflow [route_overflow [utl::teeStringEnd]]
  puts "eco: global overflow $overflow"
  require {$overflow == 0} "eco: global routing left an overflow of $overflow"
}

# the router's first pass goes over the whole block again (run 20a: 36,921 markers at 80% of it), so the ECO is
# bounded like the first route. A pin without an access point (DRT-1231) stops the router on nets that were not
# touched (run 21, in its third pass): the pin goes into the access file, and the session ends with code 3, so that
# the make recipe starts it again (at most three times), with the wires of that pin's cell's nets removed from the
# start. Run 25 started the router again in the same session instead and ended with 4,846 markers after nine
# passes, where run 24, started again as a new session on the same database, ended with 702
# the router reads a kept wire of a net with a non-default rule at its layer's default width, and keeps the rule's
# spacing from that width's edge rather than from the drawn one. Run 39's rounds so left 16 signal wires on M6
# 0.064 um from the 0.096 um trunk wires (the rule asks 0.096 um, the LEF's table 0.072 um), all 0.128 um from the
# trunk's centre, with the router's count at 0; the full route, which draws the trunk itself, left none. Rerouted
# on run 39's closed database with the rule's spacing raised by half the width's excess, the same nets lay 0.128 um
# from the drawn edge, with 0 markers. The spacing is so raised while the changed nets are routed, and restored
# before the database is saved
proc raise_rule_spacing {} {
  set restore {}
  foreach rule [[ord::get_db_block] getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set excess [expr {[$layer_rule getWidth] - [$layer getWidth]}]
      if {$excess <= 0} continue
      lappend restore [list $layer_rule [$layer_rule getSpacing]]
      $layer_rule setSpacing [expr {[$layer_rule getSpacing] + ($excess + 1) / 2}]
      puts "eco: rule [$rule getName] on [$layer getName]: spacing [$layer_rule getSpacing] while routing"
    }
  }
  return $restore
}
set rule_spacing [raise_rule_spacing]

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter $::env(ECO_END_ITER) -verbose 1
} message]
set text [utl::teeStringEnd]
foreach entry $rule_spacing {
  lassign $entry layer_rule spacing
  $layer_rule setSpacing $spacing
}
if {$failed} {
  # the router prints the database's names, whose brackets keep their backslashes (run 24 stopped on a name
  # without them)
  set pins [lmap {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
  require {[llength $pins] > 0} "eco: detailed routing stopped: $message"
  set handle [open $access_file a]
  foreach pin $pins { puts $handle $pin }
  close $handle
  puts "eco: no access point on [join $pins {, }]: the session stops, to start again with their cells' nets"
  exit 3
}
set attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) - 1 : 0}]
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} $text] end]
set handle [open $report_dir/${name}_violations.txt w]
puts $handle "changed_cells [llength $changed]"
puts $handle "rerouted_nets [dict size $nets]"
puts $handle "route_attempts [expr {$attempt + 1}]"
puts $handle "violations $violations"
close $handle

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage $name
stage_time $name $start

estimate_parasitics -placement
report_clock_slack $report_dir/${name}_slack.txt
