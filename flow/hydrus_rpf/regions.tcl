# region guides for the clock regions, sized from their cell area around their macros: translation and the scheduler
# share the west column, the scheduler continuing along the south edge to its AR port, then the return path, and the
# readout against the east edge; the placer keeps other cells off every guide, so the registers, clock control and
# top level take the rest of the south band
set guide_density 0.55
set min_width 10.0

proc box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc inst_box_um {insts} {
  set boxes [lmap inst $insts {box_um [$inst getBBox]}]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}

proc area_um2 {insts kind} {
  global macro_halo
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {$kind eq "cells" && ![$master isBlock]} { set area [expr {$area + $width * $height}] }
    if {$kind eq "macros" && [$master isBlock]} {
      set area [expr {$area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    }
  }
  return $area
}

proc region_guide {name boxes insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    lassign $box x0 y0 x1 y1
    set room [expr {$room + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    if {![[$inst getMaster] isBlock]} { $group addInst $inst }
  }
  set cells [area_um2 $insts cells]
  set free [expr {$room - [area_um2 $insts macros]}]
  puts [format "region %s: %s, cells %.0f um2 in %.0f um2, %.0f%%" $name [lmap box $boxes {lmap v $box {format %.1f $v}}] \
    $cells $free [expr {100 * $cells / $free}]]
}

proc add_guides {} {
  global clock_regions macro_halo guide_density min_width
  lassign [box_um [ord::get_db_core]] core_x0 core_y0 core_x1 core_y1
  set members {}
  set need {}
  foreach region [dict keys $clock_regions] {
    set insts [module_insts [dict get $clock_regions $region modules]]
    dict set members $region $insts
    dict set need $region [expr {[area_um2 $insts cells] / $guide_density + [area_um2 $insts macros]}]
  }

  # banks: their rows, pin channels and read channel
  set banks [lmap inst [dict get $members rb] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  lassign [inst_box_um $banks] bank_x0 bank_y0
  set bank_x0 [expr {$bank_x0 - $macro_halo}]
  set bank_y0 [expr {$bank_y0 - $macro_halo}]
  region_guide rb [list [list $bank_x0 $bank_y0 $core_x1 $core_y1]] [dict get $members rb]

  # west column: translation at the top, as tall as it needs
  set column [expr {$bank_x0 - $core_x0}]
  set split_y [expr {$core_y1 - [dict get $need wt] / $column}]
  region_guide wt [list [list $core_x0 $split_y $bank_x0 $core_y1]] [dict get $members wt]

  # scheduler and scoreboard: the rest of the column, then along the south edge
  set band [expr {$bank_y0 - $core_y0}]
  set ss_rest [expr {max(0.0, [dict get $need ss] - $column * ($split_y - $core_y0))}]
  set ss_x1 [expr {$bank_x0 + max($min_width, $ss_rest / $band)}]
  region_guide ss [list [list $core_x0 $core_y0 $bank_x0 $split_y] [list $bank_x0 $core_y0 $ss_x1 $bank_y0]] [dict get $members ss]

  # return path next to the scheduler, readout against the east edge
  set rp_x1 [expr {$ss_x1 + max($min_width, [dict get $need rp] / $band)}]
  set ro_x0 [expr {$core_x1 - max($min_width, [dict get $need ro] / $band)}]
  require {$ro_x0 > $rp_x1} "the south band is too short for the return path and the readout"
  region_guide rp [list [list $ss_x1 $core_y0 $rp_x1 $bank_y0]] [dict get $members rp]
  region_guide ro [list [list $ro_x0 $core_y0 $core_x1 $bank_y0]] [dict get $members ro]
}

# the guides shape global placement only; legalization and repair buffers are free of them
proc remove_guides {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  foreach region [$block getRegions] { odb::dbRegion_destroy $region }
}
