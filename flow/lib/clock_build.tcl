# placing clock cells by hand: buffers, repeater chains and moves, shared by the clock stages
# they read the globals dbu and repeater_cell

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  require {$inst ne "NULL"} "no instance $name"
  return $inst
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc swap_cell {inst master_name} {
  require {[$inst swapMaster [[ord::get_db] findMaster $master_name]]} "cannot swap [$inst getName] to $master_name"
}

proc move_inst {inst xy} {
  $inst setLocation {*}$xy
  $inst setPlacementStatus PLACED
}

# a buffer from one net to a new one, placed at xy
proc add_buffer {name master_name input_net output_name xy} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  move_inst $inst $xy
  return $output
}

# repeaters every step um along an L from one point to another, the vertical leg first; returns the net at the far end
proc repeater_chain {input_net name from to step} {
  global dbu repeater_cell
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $step * $dbu}]
    set rise [expr {abs($y1 - $y0)}]
    if {$along <= $rise} {
      set xy [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * round($along)}]]
    } else {
      set xy [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * round($along - $rise)}] $y1]
    }
    set net [add_buffer ${name}_$index $repeater_cell $net ${name}_${index}_net $xy]
  }
  return $net
}

proc pin_xy {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc offset {xy dx dy} {
  global dbu
  lassign $xy x y
  return [list [expr {$x + round($dx * $dbu)}] [expr {$y + round($dy * $dbu)}]]
}
