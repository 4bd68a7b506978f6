source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/ports.tcl
set start [clock seconds]

# Timing repair on the routed database, timed on parasitics extracted from its wires: cells are resized or
# buffered, placed legally, the wires of every net whose pins changed or moved are removed, and the router
# routes those nets again. Unchanged cells are held in place.
set ::clock_tree_built 1
open_stage route
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# parasitics extracted from the routed wires (extract.tcl) at both corners; the resizer estimates the nets that
# it changes
foreach corner $corners { read_spef -corner $corner $build_dir/route.spef }
report_clock_slack $report_dir/eco_slack_before.txt

set block [ord::get_db_block]
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# the pins on each signal net, so that every net whose connections change loses its wires
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# the incremental global router needs a global route of its own in this session, with the same reserve as before
remove_fillers
set_global_routing_layer_adjustment [join $routing_layers -] 0.15
global_route -congestion_iterations 20 -allow_congestion
set before [cell_state]
set nets_before [net_state]
global_route -start_incremental
# a tie of its own beside each load, then slew, capacitance and fan-out, then setup
split_ties {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L}
repair_design
repair_timing -setup -setup_margin 5 -max_passes 40 -skip_last_gasp
# with both corners in one session, clk_cfg hold reads about 200 ps worse than with the fast corner alone, which is
# how sign-off times it; those endpoints are left out here as in the earlier repairs
set_false_path -hold -to [get_clocks clk_cfg]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  puts "eco: hold repair stopped: $message"
}
unset_path_exceptions -hold -to [get_clocks clk_cfg]
buffer_bare_ports BUFx2_ASAP7_75t_R

# only new and resized cells move into legal places
set repaired [cell_state]
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $repaired $name] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }

# nets on every new, resized or moved cell lose their wires and are routed again
set after [cell_state]
set changed {}
dict for {name value} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $value} { lappend changed $name }
}
set nets {}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
# and every net whose pins changed, such as a tie's or a port's, whose cells may have gone
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set nets $name [$block findNet $name]
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"
global_route -end_incremental

# the router's first pass goes over the whole block again (run 20a: 36,921 markers at 80% of it), so the ECO is
# bounded like the first route
utl::teeStringBegin
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $::env(ECO_END_ITER) -verbose 1
set violations [lindex [regexp -all -inline {Number of violations = (\d+)} [utl::teeStringEnd]] end]
set handle [open $report_dir/eco_violations.txt w]
puts $handle "changed_cells [llength $changed]"
puts $handle "rerouted_nets [dict size $nets]"
puts $handle "violations $violations"
close $handle

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
save_stage eco
stage_time eco $start

estimate_parasitics -placement
report_clock_slack $report_dir/eco_slack.txt
