# macros found through the modules that instantiate them
proc unit_macros {modules master count} {
  set found [lmap inst [module_insts $modules] {
    expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}
  }]
  set named [lsort -dictionary -index 0 [lmap inst $found {list [$inst getName] $inst}]]
  require {[llength $named] == $count} "expected $count $master under $modules, found [llength $named]"
  return [lmap pair $named {lindex $pair 1}]
}

proc core_box {} {
  set core [ord::get_db_core]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
}

# lower-left corner on the site and row grid of the core, moved by whole rows until the macro's M4 pins, which sit
# on the track pitch from its origin, also fall on the M4 tracks
proc place_on_grid {inst x y orientation} {
  global site_width row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [expr {round($site_width * $dbu)}]
  set row [expr {round($row_height * $dbu)}]
  set pitch [[[ord::get_db_tech] findLayer M4] getPitch]
  set x [expr {[$core xMin] + int(floor((round($x * $dbu) - [$core xMin]) / double($site))) * $site}]
  set y [expr {[$core yMin] + int(floor((round($y * $dbu) - [$core yMin]) / double($row))) * $row}]
  set start $y
  while {$y % $pitch != 0 && $y - $row >= [$core yMin]} { incr y -$row }
  if {$y % $pitch != 0} {
    set y $start
    while {$y % $pitch != 0} { incr y $row }
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orientation
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set gap [expr {2 * $macro_halo}]

# reorder banks {slot[0], beat, half}: a row for each slot parity, beats west to east, and the two halves of a beat
# mirrored about the pin channel that holds their distribution registers
set banks [unit_macros hydrus_rob_banks fakeram_256x64 16]
lassign [master_size [lindex $banks 0]] bank_width bank_height
set pair_width [expr {2 * $bank_width + $macro_pin_channel}]
set rows_width [expr {4 * $pair_width + 3 * $gap}]
set bank_x0 [expr {$core_x1 - $rows_width}]
set row_y [list [expr {$core_y1 - 2 * $bank_height - $bank_read_channel}] [expr {$core_y1 - $bank_height}]]
foreach bank $banks index [lsearch -all $banks *] {
  set row [expr {$index / 8}]
  set pair [expr {($index % 8) / 2}]
  set half [expr {$index % 2}]
  set x [expr {$bank_x0 + $pair * ($pair_width + $gap) + $half * ($bank_width + $macro_pin_channel)}]
  place_on_grid $bank $x [lindex $row_y $row] [expr {$half ? "R0" : "MY"}]
}

# translation ways in the north-west corner, coordinate memories below them, pins facing east
set ways [unit_macros hydrus_xlat fakeram7_128x64 2]
set coordinates [unit_macros hydrus_scoreboard fakeram7_256x32 2]
set y $core_y1
foreach inst [concat $ways $coordinates] {
  lassign [master_size $inst] macro_width macro_height
  set y [expr {$y - $macro_height}]
  place_on_grid $inst $core_x0 $y MY
  set y [expr {$y - $gap}]
}
set west_x1 [expr {$core_x0 + $bank_width}]
set ways_y0 [expr {$core_y1 - 2 * [lindex [master_size [lindex $ways 0]] 1] - $gap}]

# egress FIFO in the south-east corner, pins facing west
set fifo [unit_macros hydrus_egress_fifo fakeregfile_32x46 2]
set y $core_y0
foreach inst $fifo {
  lassign [master_size $inst] macro_width macro_height
  place_on_grid $inst [expr {$core_x1 - $macro_width}] $y R0
  set y [expr {$y + $macro_height + $gap}]
}
