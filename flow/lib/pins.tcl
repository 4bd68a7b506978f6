# {section {port direction width} ...} for every port table of the interface document
proc interface_ports {rst} {
  set handle [open $rst]
  set lines [split [read $handle] \n]
  close $handle

  set tables {}
  set section ""
  set rules 0
  set previous ""
  foreach line $lines {
    if {[regexp {^~+$} $line] && $previous ne ""} {
      set section [string trim $previous]
      set rules 0
    } elseif {[regexp {^=+(\s+=+)+$} $line]} {
      incr rules
    } elseif {$section ne "" && $rules == 2 && [regexp {^([a-z_][a-z0-9_]*)\s+(in|out)\s+(\d+)} $line -> port direction width]} {
      dict lappend tables $section [list $port $direction $width]
    }
    set previous $line
  }
  return $tables
}

# every bit of the ports, least significant bit first
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction width
    if {$width == 1} {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    }
  }
  return $bits
}

proc table_ports {tables pattern} {
  set found {}
  dict for {section ports} $tables {
    if {[string match $pattern $section]} { set found [concat $found $ports] }
  }
  if {![llength $found]} { error "no port table matches '$pattern'" }
  return $found
}

proc select_ports {ports names} {
  set found {}
  foreach name $names {
    set index [lsearch -index 0 $ports $name]
    if {$index < 0} { error "port $name is not in the interface document" }
    lappend found [lindex $ports $index]
  }
  return $found
}

proc drop_ports {ports names} {
  return [lmap port $ports {expr {[lindex $port 0] in $names ? [continue] : $port}}]
}

# pins spread evenly from x0 to x1 on one horizontal edge, in the order given, centred on the layer's tracks
proc place_edge_pins {bits edge x0 x1 layer} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]

  set grid [$block findTrackGrid $tech_layer]
  set tracks [$grid getGridX]
  set count [llength $bits]
  set step [expr {($x1 - $x0) / double($count)}]
  set placed {}
  set index 0
  foreach bit $bits {
    set x [expr {$x0 + ($index + 0.5) * $step}]
    set x [snap_to_track $tracks [expr {round($x * $dbu)}]]
    if {[dict exists $placed $x]} { error "pins $bit and [dict get $placed $x] share a track on the $edge edge" }
    dict set placed $x $bit
    place_pin -pin_name $bit -layer $layer -location [list [expr {$x / double($dbu)}] $y] -force_to_die_boundary
    incr index
  }
}

proc snap_to_track {tracks x} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $x) < abs($best - $x)} { set best $track }
  }
  return $best
}
