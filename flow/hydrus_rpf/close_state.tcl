# cells and nets of a database as the timing ECO's sessions compare them

# each cell's master, place and orientation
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

proc write_eco_state {file} {
  set handle [open $file w]
  puts $handle [list [cell_state] [net_state]]
  close $handle
}

proc read_eco_state {file} {
  set handle [open $file]
  set state [read $handle]
  close $handle
  require {[llength $state] == 2} "$file is not a state written by write_eco_state"
  return $state
}

# the most pins that one tie cell drives
proc tie_fanout_max {} {
  set most 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      set most [expr {max($most, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
    }
  }
  return $most
}

# cells that are new, resized or moved since the state in FILE
proc changed_cells {file} {
  lassign [read_eco_state $file] before
  set changed {}
  dict for {name value} [cell_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $value} { lappend changed $name }
  }
  return $changed
}

# only new and resized cells move into legal places: every cell unchanged since FILE is locked meanwhile. The cells
# in SPREAD stay free too, with SITES of padding on each side while they are legalized, and the boxes in KEEP_OUT
# (database units) are placement blockages meanwhile (spread_marker_cells)
proc place_changed_cells {file {spread {}} {sites 0} {keep_out {}}} {
  lassign [read_eco_state $file] before
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {$inst in $spread} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # the placer's own command for the padding of one cell takes database cells (set_placement_padding wants STA ones)
  foreach inst $spread { dpl::set_padding_inst $inst $sites $sites }
  set blockages [lmap box $keep_out {odb::dbBlockage_create [ord::get_db_block] {*}$box}]
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach inst $spread { dpl::set_padding_inst $inst 0 0 }
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# run 50's routing and its first closure round left their router markers in the scoreboard's array below banks 1
# and 2, four of nine and five of seven round x 89 um and y 16 to 19 um, beside the stacked vias of a VSS stripe,
# whose M3 and M4 pads close the tracks next to the cells' pins; the cells there fill 19 to 54% of each row (x 84 to
# 94 um, y 14.6 to 21 um of the round's database) but crowd the column below the stripes, where the cells at those
# markers have their pins, and the second round's routing left four of its five markers on the same nets. Returns
# the signal cells within MARGIN um of a marker in REPORT, other than those on a clock net, to be legalized with
# padding so that they move apart into the free sites round them, and a keep-out box for each marker within 0.6 um
# of an M5 supply stripe: the column below the stripes there, 0.1 um wider on each side, over 1 um above and below
# the marker, from which those cells move out (on the first round's database the columns moved the cells at the
# markers by up to 1.1 um)
proc spread_marker_cells {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  require {[file exists $report]} "eco: no marker report $report"
  set handle [open $report]
  set text [read $handle]
  close $handle
  set m5 [[ord::get_db_tech] findLayer M5]
  set stripes {}
  foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} { lappend stripes $box }
      }
    }
  }
  require {[llength $stripes] > 0} "eco: no M5 supply stripe"
  set boxes {}
  set keep_out {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]] {expr {round($value * $dbu)}}]
    set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set near [expr {round(0.6 * $dbu)}]
    set low {}
    set high {}
    foreach stripe $stripes {
      if {[$stripe yMin] > $y || [$stripe yMax] < $y || [$stripe xMax] < $x - $near || [$stripe xMin] > $x + $near} continue
      lappend low [$stripe xMin]
      lappend high [$stripe xMax]
    }
    if {[llength $low] == 0} continue
    set side [expr {round(0.1 * $dbu)}]
    lappend keep_out [list [expr {[tcl::mathfunc::min {*}$low] - $side}] [expr {$y - $dbu}] \
      [expr {[tcl::mathfunc::max {*}$high] + $side}] [expr {$y + $dbu}]]
  }
  require {[llength $boxes] == [regexp -all {violation type:} $text]} "eco: a marker of $report has no box"
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set box [$inst getBBox]
    foreach marker [concat $boxes $keep_out] {
      lassign $marker x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend cells $inst
        break
      }
    }
  }
  puts "eco: [llength $cells] cells within $margin um of [llength $boxes] markers are spread, [llength $keep_out]\
    columns below supply stripes kept free"
  return [list $cells $keep_out]
}

# signal nets on every cell changed since FILE, and every net whose pins changed, such as a tie's or a port's whose
# cells may have gone
proc changed_nets {file} {
  lassign [read_eco_state $file] before_cells before_nets
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [changed_cells $file] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name pins} [net_state] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set nets $name [$block findNet $name]
    }
  }
  return $nets
}

# ECO_WIRES=incremental: the global router reads the guides stored with the database, follows the cells and nets
# that the session changes, and at its end routes those nets again against every other net's guides, which it
# stores in their place (run 22 routed the changed nets in a new session instead, where the router counted the kept
# wires as used tracks and sent nets of about 120 um round 510 um detours). The other mode routes in close_route.tcl.
proc eco_incremental {} {
  set wires $::env(ECO_WIRES)
  require {$wires in {all incremental}} "eco: ECO_WIRES is all or incremental, not $wires"
  return [expr {$wires eq "incremental"}]
}

proc eco_incremental_start {} {
  if {![eco_incremental]} return
  set_route_reserve
  global_route -start_incremental
}

proc eco_incremental_end {session} {
  global report_dir
  if {![eco_incremental]} return
  # the router writes the report only where congestion is left
  set report $report_dir/${session}_congestion.rpt
  file delete -force $report
  global_route -end_incremental -congestion_report_file $report
  require {![file exists $report] || [file size $report] == 0} "eco: the incremental global route of $session left congestion ($report)"
}

# loads still over the slew limit after repair_design lie at the far end of a long wire, which the repair sizes
# from its driver's end (run 37's second round: a BUFx6f 122 um from two NOR2 inputs, 380 ps at their pins). The
# far loads of each such net get a buffer halfway between the driver and their centroid; returns the count
proc buffer_far_loads {buffer_cell} {
  global report_dir
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set far [dict create]
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set net [get_nets -of_objects $pin]
    dict lappend far [get_full_name $net] $pin
  }
  set count 0
  dict for {net_name pins} $far {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    set driver_xy [[[sta::sta_to_db_pin $driver] getInst] getLocation]
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round(([tcl::mathop::+ {*}$xs] / double([llength $xs]) + [lindex $driver_xy 0]) / 2)}]
    set y [expr {round(([tcl::mathop::+ {*}$ys] / double([llength $ys]) + [lindex $driver_xy 1]) / 2)}]
    set name far_load_buffer_[incr count]
    while {[$block findInst $name] ne "NULL"} { set name far_load_buffer_[incr count] }
    set load [sta::sta_to_db_pin [lindex $pins 0]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins -buffer_name $name -net_name ${name}_net
    set inst NULL
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    require {$inst ne "NULL" && [[$inst getMaster] getName] eq $buffer_cell} "eco slew: no buffer ahead of [$load getName]"
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $count
}
