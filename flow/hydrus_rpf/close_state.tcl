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

# only new and resized cells move into legal places: every cell unchanged since FILE is locked meanwhile
proc place_changed_cells {file} {
  lassign [read_eco_state $file] before
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose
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
