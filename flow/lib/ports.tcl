# ties and port buffers, shared by the resize, tree, global-route and ECO stages

proc is_buffer_master {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# synthesis maps each constant to one tie cell for the whole design (hilomap -singleton); each load gets a tie of its
# own beside it, so that no tie net crosses the die (run 19: one TIEHI drove 106 pins, with 8.98 ns of slew)
proc split_ties {cells} {
  foreach {cell port} $cells {
    set lib [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $lib/$cell/$port
  }
}

# true when a port meets only buffers: an input drives buffers alone, an output is driven by one
proc port_buffered {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return 1 }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} { return 1 }
  foreach iterm $iterms {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      if {[[[$iterm getInst] getMaster] isBlock] || ![is_buffer_master [[$iterm getInst] getMaster]]} { return 0 }
    }
  }
  return 1
}

# puts a buffer between each signal port and the logic that it meets directly, placed at the pin; the signoff rule
# wants a buffer or pad at every port that switches. Returns the names of the nets whose pins changed
proc buffer_port {bterm master_name} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set name [$bterm getName]
  set safe [regsub -all {[^A-Za-z0-9_]} $name _]
  set port_net [odb::dbNet_create $block port_${safe}_net]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] port_${safe}_buf]
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
  } else {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 300)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list [$net getName] [$port_net getName]]
}

proc buffer_bare_ports {master_name {names {}}} {
  set changed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ni {INPUT OUTPUT}} continue
    if {[llength $names] && [$bterm getName] ni $names} continue
    if {[port_buffered $bterm]} continue
    lappend changed {*}[buffer_port $bterm $master_name]
  }
  puts "ports: [expr {[llength $changed] / 2}] ports buffered"
  return $changed
}
