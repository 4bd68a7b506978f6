source [file dirname [info script]]/libs.tcl
source [file dirname [info script]]/wire_rc.tcl
source [file dirname [info script]]/hierarchy.tcl

set build_dir $::env(BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# the platform's exclusions, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# reads an SDC and stops on any name in it that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set missing [regexp -all -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $text]
  require {$missing == 0} "$sdc names $missing objects that match nothing"
}

# stops on unconstrained endpoints or ports without a delay
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set text [utl::teeStringEnd]
  set handle [open $report w]
  puts $handle $text
  close $handle
  require {![regexp {Warning: There (are|is) \d+} $text]} "check_setup is not clean, see $report"
}

proc open_stage {stage} {
  global build_dir dont_use_cells
  read_kit
  read_db $build_dir/$stage.odb
  read_constraints $::env(SDC)
  set_calibrated_rc
  set_dont_use $dont_use_cells
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

proc stage_time {stage start} {
  global report_dir
  set seconds [expr {[clock seconds] - $start}]
  set handle [open $report_dir/runtime.txt a]
  puts $handle "$stage $seconds"
  close $handle
}

# stops the flow when the condition fails
proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    puts "FLOW ERROR: $message"
    exit 1
  }
}

# every supply pin on its net, and each net's grid in one piece
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
  }
  require {$open == 0} "$open supply pins are unconnected"
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    require {!$failed} "the $net grid fails check_power_grid: $message"
  }
}

# macros inside the core, on the site and row grid, apart from each other
proc check_macros {site_width row_height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr {round($site_width * [$block getDbUnitsPerMicron])}]
  set row [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    require {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
      "macro $name lies outside the core"
    require {([$box xMin] - [$core xMin]) % $site == 0 && ([$box yMin] - [$core yMin]) % $row == 0} "macro $name is off the placement grid"
    require {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $name is not fixed"
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      require {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin] || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]} \
        "macros $name and [$other getName] overlap"
    }
  }
}
