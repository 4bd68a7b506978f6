# slack of every endpoint's worst path, grouped by the capturing clock; {clock {wns tns failing}}
proc slack_by_clock {side} {
  set summary {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$path target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [$path slack]
    if {![dict exists $summary $name]} { dict set summary $name [list $slack 0.0 0 0] }
    lassign [dict get $summary $name] wns tns failing endpoints
    if {$slack < $wns} { set wns $slack }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    dict set summary $name [list $wns $tns $failing [incr endpoints]]
  }
  return $summary
}

proc report_clock_slack {file} {
  set handle [open $file w]
  puts $handle [format "%-6s %-10s %10s %12s %8s %9s" check clock wns_ps tns_ps failing endpoints]
  foreach side {max min} check {setup hold} {
    dict for {clock values} [slack_by_clock $side] {
      lassign $values wns tns failing endpoints
      puts $handle [format "%-6s %-10s %10.1f %12.1f %8d %9d" $check $clock \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $failing $endpoints]
    }
  }
  close $handle
  puts [read [set handle [open $file]]]
  close $handle
}

proc report_worst_paths {file count} {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout cap slew} -digits 1 > $file
}

# cells, macros and the core they fill
proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set handle [open $file w]
  puts $handle [format "cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_area_um2 %.1f\ndie_area_um2 %.1f" \
    $cells $cell_area $macro_area $core_area $die_area]
  puts $handle [format "utilization_core_pct %.1f\nutilization_die_pct %.1f" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * ($cell_area + $macro_area) / $die_area}]]
  close $handle
}

# worst setup slack and failing endpoints by unit, the first part of the endpoint's name
proc report_unit_slack {file} {
  set units {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    set name [get_full_name [$path pin]]
    set unit [lindex [split $name ./] 0]
    set slack [sta::time_sta_ui [$path slack]]
    set startpoint [get_full_name [[[$path path] start_path] pin]]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
      set count [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 1] : 0}]
      dict set units $unit [list $slack $count $startpoint $name]
    }
    dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
  }
  set handle [open $file w]
  puts $handle [format "%-16s %9s %8s  %s" unit wns_ps failing "worst path"]
  foreach entry [lsort -real -index 1 [lmap {unit values} $units {list $unit {*}$values}]] {
    lassign $entry unit slack count startpoint endpoint
    puts $handle [format "%-16s %9.1f %8d  %s -> %s" $unit $slack $count $startpoint $endpoint]
  }
  close $handle
}
