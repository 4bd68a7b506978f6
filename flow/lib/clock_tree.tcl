# clock groups: the register clock pins below each group's root net, and their latency

proc is_clock_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# sink pins below a net, through clock buffers and inverters
proc tree_sinks {root_name} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} { return {} }
  set sinks {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && [is_clock_buffer $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# leaf nets of a tree: nets below the root that drive at least one sink directly
proc tree_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [is_clock_buffer $master]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } else {
        set leaf 1
      }
    }
    if {$leaf} { lappend leaves $net }
  }
  return $leaves
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# late arrival of the rising clock edge at a pin, in ps, at the worst loaded corner
proc pin_latency {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} { return "" }
  return [sta::time_sta_ui [$path arrival]]
}

# {count min mean max} of the latencies of a group's register pins; macros and gates are left out
proc group_latency {root_name} {
  sta::worst_slack_cmd max
  set values {}
  foreach iterm [tree_sinks $root_name] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set latency [pin_latency $iterm]
    if {$latency ne ""} { lappend values $latency }
  }
  if {[llength $values] == 0} { return {0 0 0 0} }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}
