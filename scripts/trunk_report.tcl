source flow/hydrus_rpf/setup.tcl
set corner $::env(TRUNK_CORNER)
set corners [list $corner]
source flow/lib/session.tcl
source flow/lib/clock_tree.tcl

proc limit {name default} {
  return [expr {[info exists ::env($name)] ? double($::env($name)) : $default}]
}
set max_latency [dict create clk_core [limit MAX_LATENCY_CORE 350] clk_cfg [limit MAX_LATENCY_CFG 420] \
  clk_pix [limit MAX_LATENCY_PIX 350]]
set max_skew [limit MAX_SKEW 80]
set min_gated_share [limit MIN_GATED_SHARE 90]

# one corner in this session, so a generated clock's latency is that corner's alone
read_kit
read_db $::env(TRUNK_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TRUNK_SPEF)]} {
  read_spef $::env(TRUNK_SPEF)
} else {
  # a globally routed database is timed on its guides, because a clock net that global routing sent round a detour
  # shows only there (run 55: 341.3 ps of clk_core insertion on the placement estimate, 425.9 ps on the guides)
  set_wire_rc -clock -layer M5
  set estimate [expr {[info exists ::env(TRUNK_ESTIMATE)] ? $::env(TRUNK_ESTIMATE) : "placement"}]
  if {$estimate ni {placement global_routing}} {
    puts "CHECK FAIL unknown estimate $estimate"
    exit 1
  }
  estimate_parasitics -$estimate
}

# every clock pin below a domain's root, through buffers, inverters and clock gates; a sink takes the group of the
# last named net above it, and the register that divides clk_core into clk_cfg is a group of its own
proc domain_sinks {root_name group names divider} {
  set block [ord::get_db_block]
  set sinks {}
  set pending [list [list [$block findNet $root_name] $group]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isBlock] && ([is_clock_buffer $master] || [string match ICG* [$master getName]])} {
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          set next [[$out getNet] getName]
          lappend pending [list [$out getNet] [expr {[dict exists $names $next] ? [dict get $names $next] : $group}]]
        }
      } elseif {[$master isBlock]} {
        lappend sinks [list $iterm $group macro]
      } elseif {$inst eq $divider} {
        lappend sinks [list $iterm divider register]
      } else {
        lappend sinks [list $iterm $group register]
      }
    }
  }
  return $sinks
}

# the divider drives the clk_cfg buffer through inverters only
set block [ord::get_db_block]
set divider [[[[$block findInst u_clk_ctrl.u_cfg_buf] findITerm A] getNet] getFirstOutput]
while {[is_clock_buffer [[$divider getInst] getMaster]]} {
  set divider [[[[$divider getInst] findITerm A] getNet] getFirstOutput]
}
set divider [$divider getInst]

set names [dict create clk_core_free free]
foreach region [dict keys $clock_regions] { dict set names [dict get $clock_regions $region net] $region }
set roots {clk_core clk_core_g trunk clk_cfg clk_cfg cfg clk_pix clk_pix_g pix}

# rows of signoff/pending that this report answers
set pending_rows {}
if {[file exists signoff/pending]} {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(trunk_\S+)} $line -> key]} { lappend pending_rows $key }
  }
  close $stream
}

sta::worst_slack_cmd max
set failures 0
set opens 0
set rows [dict create]
set domains [dict create]
foreach {clock root group} $roots {
  foreach sink [domain_sinks $root $group $names $divider] {
    lassign $sink iterm group kind
    set latency [pin_latency $iterm]
    if {$latency eq ""} {
      puts "FAIL $clock: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr failures
      continue
    }
    dict lappend rows [list $group $clock $kind] $latency
    dict lappend domains $clock [list $latency [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $kind $group]
  }
}

puts "corner $corner, [file tail $::env(TRUNK_ODB)], every clock pin of registers and macros, rising edge, late arrival from the clock port"
puts [format "%-7s %-9s %-8s %6s %9s %9s %9s %9s" group clock kind sinks min_ps mean_ps max_ps spread_ps]
set gated 0
set core_registers 0
set order {}
foreach group [concat [dict keys $clock_regions] free divider trunk cfg pix] {
  foreach kind {register macro} {
    lappend order {*}[lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 2 [dict keys $rows] $kind] $group]
  }
}
foreach key $order {
  lassign $key group clock kind
  set values [dict get $rows $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $values]}]
  puts [format "%-7s %-9s %-8s %6d %9.1f %9.1f %9.1f %9.1f" $group $clock $kind [llength $values] $low $mean $high \
    [expr {$high - $low}]]
  if {$clock eq "clk_core" && $kind eq "register"} {
    incr core_registers [llength $values]
    if {[dict exists $clock_regions $group]} { incr gated [llength $values] }
  }
}
foreach group [concat [dict keys $clock_regions] free cfg pix] {
  if {[lsearch -exact -index 0 [lsearch -all -inline -exact -index 2 [dict keys $rows] register] $group] < 0} {
    puts "FAIL $group: its net reaches no register"
    incr failures
  }
}

puts ""
puts [format "%-9s %6s %12s %10s %8s %10s  %s" clock sinks insertion_ps limit_ps skew_ps limit_ps "earliest and latest sink"]
foreach clock [dict keys $max_latency] {
  if {![dict exists $domains $clock]} {
    puts "FAIL $clock: no clock pin reached"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $domains $clock]]
  lassign [lindex $sorted 0] low first
  lassign [lindex $sorted end] high last
  set limit [dict get $max_latency $clock]
  puts [format "%-9s %6d %12.1f %10.1f %8.1f %10.1f  %s, %s" $clock [llength $sorted] $high $limit [expr {$high - $low}] \
    $max_skew $first $last]
  if {$high > $limit} {
    puts [format "FAIL %s insertion %.1f ps over %.1f ps at %s" $clock $high $limit $last]
    incr failures
  }
  # a skew miss that only the divider makes is open while signoff/pending lists it; the rest must still meet the limit
  set rest [lsort -real -index 0 [lsearch -all -inline -not -exact -index 3 $sorted divider]]
  set rest_skew [expr {[lindex $rest end 0] - [lindex $rest 0 0]}]
  set row "trunk_${clock}_divider_skew"
  set listed [expr {[lsearch -exact $pending_rows $row] >= 0}]
  if {$high - $low > $max_skew && $listed && $rest_skew <= $max_skew} {
    puts [format "OPEN %s skew %.1f ps over %.1f ps, %s to %s; %.1f ps without the divider (signoff/pending)" $clock \
      [expr {$high - $low}] $max_skew $first $last $rest_skew]
    incr opens
  } elseif {$high - $low > $max_skew} {
    puts [format "FAIL %s skew %.1f ps over %.1f ps, %s to %s" $clock [expr {$high - $low}] $max_skew $first $last]
    incr failures
  } elseif {$listed} {
    puts "FAIL $row is listed in signoff/pending, but $clock meets its skew limit"
    incr failures
  }
}

# clk_core flops behind one of the regional gates
puts ""
set share [expr {$core_registers ? 100.0 * $gated / $core_registers : 0.0}]
puts [format "gated clk_core %d of %d registers, %.1f %%, limit %.1f %%" $gated $core_registers $share $min_gated_share]
if {$share < $min_gated_share} {
  puts [format "FAIL gated share %.1f %% under %.1f %%" $share $min_gated_share]
  incr failures
}
if {$failures > 0} {
  puts "CHECK FAIL trunk $corner, $failures failures"
} elseif {$opens > 0} {
  puts "CHECK OPEN trunk $corner, $opens open in signoff/pending"
} else {
  puts "CHECK PASS trunk $corner"
}
exit [expr {$failures != 0}]
