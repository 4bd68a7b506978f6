source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
set start [clock seconds]

# GUIDES_FROM and GUIDES_TO name the stages read and saved: the tree (cts) before repair, and the repaired database
# after it (backend.mk)
set from_stage $::env(GUIDES_FROM)
set to_stage $::env(GUIDES_TO)
set ::clock_tree_built 1
open_stage $from_stage
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# total overflow from the router's final congestion table, which it prints only when verbose
proc route_overflow {text} {
  set overflow -1
  foreach line [split $text \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> value]} { set overflow $value }
  }
  return $overflow
}

# part of each layer's tracks is kept from global routing for the detailed router; with none, run 13 routed
# globally at 29% of M2 and 30% of M3, but detailed routing of run 14 left 58,766 violations after its first pass,
# mostly shorts and end-of-line keep-outs on M2 to M4. The kit flow's 0.25 overflowed the horizontal layers below
# and beside the banks and did not converge in 14 extra rounds (run 16); 0.15 converged in 12 (about 13 minutes).
# At 0.15 on every layer run 45 left an overflow of 64 along the column at x 94 um below the banks, in the
# scoreboard's array, and so did run 47 (101, with the flops swapped before global placement); at 0.10 on every
# layer run 46 routed globally with none, but its detailed routing kept 6,481 markers after five passes in the same
# array, 2,720 of them on M2, 1,436 on M3 and 1,567 on M4. So M2 and M3, where the cells' pins are reached, keep
# more for the detailed router, and the layers above, which take the long east-west wires, keep run 46's 10%
# (route_reserve in setup.tcl, which the closure rounds' global routes take too). At 15% of M2 and M3 the router
# still stalled at about 370 markers in the array (run 48b); with the taller strip of the 2.16 um read channel,
# 20% routed globally without overflow and the router's first passes left about 40% fewer markers (run 50)
set_route_reserve

# the clock nets are routed alone first, and keep those routes. Routed with the signal nets, global routing sent
# some round congestion (run 55: clknet_0_clk_core_ss_2 over 228.5 um for pins 56.1 um apart), which took clk_core
# to 444.9 ps of insertion once extracted. The trunk nets are signal nets by type, and named clk_
proc is_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clk_* [$net getName]]}]
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && ![is_clock_net $net]} {
    $net setSpecial
    lappend held $net
  }
}
global_route -congestion_iterations 20 -allow_congestion
set clock_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || ![is_clock_net $net]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  require {[llength $guides] > 0} "guides: clock net [$net getName] has no route"
  dict set clock_guides [$net getName] $guides
}
foreach net $held { $net clearSpecial }
puts "guides: [dict size $clock_guides] clock nets routed alone, [llength $held] signal nets held"

# the signal nets are then routed with the clock nets held and their tracks taken: a strip of the clock net's
# width in tracks (the trunk's rule: two on M4 and M5, three on M6 and M7) along each of its guides on the clock
# layers is an obstruction for this route only. Run 58 instead routed every net and gave the clock nets their own
# guides after it, so the signal nets' guides counted the clock nets' tracks on other paths, and its detailed route
# left 61,243 markers after the first pass against run 50's 34,701
set track_grids {}
foreach layer_name {M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  dict set track_grids [$layer getName] [list $horizontal [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set strips {}
set used {}
set strip_tracks 0
dict for {name guides} $clock_guides {
  set net [$block findNet $name]
  set on_trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
  foreach entry $guides {
    lassign $entry layer via_layer x_low y_low x_high y_high congested on_term jumper
    set layer_name [$layer getName]
    if {![dict exists $track_grids $layer_name] || $on_term} continue
    lassign [dict get $track_grids $layer_name] horizontal tracks
    set width [expr {!$on_trunk ? 1 : ($layer_name in {M6 M7} ? 3 : 2)}]
    # tracks across the guide, one gcell wide, each taken at most once by the strips of a gcell row or column
    set low [expr {$horizontal ? $y_low : $x_low}]
    set high [expr {$horizontal ? $y_high : $x_high}]
    set inside [lmap track $tracks {expr {$track >= $low && $track < $high ? $track : [continue]}}]
    if {[llength $inside] < $width + 1} continue
    set key "$layer_name $low"
    set first [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    if {$first + $width > [llength $inside]} continue
    dict set used $key [expr {$first + $width}]
    set pitch [expr {[lindex $inside 1] - [lindex $inside 0]}]
    set strip_low [expr {[lindex $inside $first] - $pitch / 2}]
    set strip_high [expr {[lindex $inside [expr {$first + $width - 1}]] + $pitch / 2}]
    if {$horizontal} {
      lappend strips [odb::dbObstruction_create $block $layer $x_low $strip_low $x_high $strip_high]
    } else {
      lappend strips [odb::dbObstruction_create $block $layer $strip_low $y_low $strip_high $y_high]
    }
    incr strip_tracks $width
  }
}
puts "guides: [llength $strips] strips over [llength [dict keys $used]] gcell rows and columns, $strip_tracks tracks"
require {[llength $strips] > 0} "guides: no clock net's tracks were taken"
set clock_nets [lmap name [dict keys $clock_guides] {$block findNet $name}]
foreach net $clock_nets { $net setSpecial }

# the signal nets
utl::teeStringBegin
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $report_dir/route_congestion.rpt
set overflow [route_overflow [utl::teeStringEnd]]
puts "route: global overflow $overflow"
set handle [open $report_dir/route_overflow.txt w]
puts $handle "overflow $overflow"
close $handle
require {$overflow == 0} "global routing left an overflow of $overflow"
foreach strip $strips { odb::dbObstruction_destroy $strip }
foreach net $clock_nets { $net clearSpecial }

# the clock nets get their own routes back; the later sessions read the guides from the database
dict for {name guides} $clock_guides {
  set net [$block findNet $name]
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach entry $guides {
    lassign $entry layer via_layer x_low y_low x_high y_high congested on_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_low $y_low $x_high $y_high] $congested]
    $guide setIsConnectedToTerm $on_term
    $guide setIsJumper $jumper
  }
}
save_stage $to_stage
stage_time $to_stage $start
