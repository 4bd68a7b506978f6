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
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set groups {}
foreach region [dict keys $clock_regions] { lappend groups $region clk_core [dict get $clock_regions $region net] }
lappend groups free clk_core clk_core_free cfg clk_cfg clk_cfg pix clk_pix clk_pix_g

puts "corner $corner, [file tail $::env(TRUNK_ODB)], register clock pins, rising edge, late arrival from the clock port"
puts [format "%-7s %-9s %6s %9s %9s %9s %8s" group clock sinks min_ps mean_ps max_ps skew_ps]
set failures 0
set domains {}
set gated 0
foreach {group clock net} $groups {
  lassign [group_latency $net] count low mean high
  puts [format "%-7s %-9s %6d %9.1f %9.1f %9.1f %8.1f" $group $clock $count $low $mean $high [expr {$high - $low}]]
  if {$count == 0} {
    puts "FAIL $group: $net reaches no register"
    incr failures
    continue
  }
  if {[dict exists $clock_regions $group]} { incr gated $count }
  if {![dict exists $domains $clock]} { dict set domains $clock [list $low $high $count] ; continue }
  lassign [dict get $domains $clock] domain_low domain_high domain_count
  dict set domains $clock [list [expr {min($low, $domain_low)}] [expr {max($high, $domain_high)}] \
    [expr {$count + $domain_count}]]
}

puts ""
puts [format "%-9s %6s %12s %10s %8s %10s" clock sinks insertion_ps limit_ps skew_ps limit_ps]
foreach clock [dict keys $max_latency] {
  if {![dict exists $domains $clock]} {
    puts "FAIL $clock: no group reaches a register"
    incr failures
    continue
  }
  lassign [dict get $domains $clock] low high count
  set limit [dict get $max_latency $clock]
  puts [format "%-9s %6d %12.1f %10.1f %8.1f %10.1f" $clock $count $high $limit [expr {$high - $low}] $max_skew]
  if {$high > $limit} {
    puts [format "FAIL %s insertion %.1f ps over %.1f ps" $clock $high $limit]
    incr failures
  }
  if {$high - $low > $max_skew} {
    puts [format "FAIL %s skew %.1f ps over %.1f ps" $clock [expr {$high - $low}] $max_skew]
    incr failures
  }
}

# clk_core flops behind one of the regional gates
puts ""
set core_count [expr {[dict exists $domains clk_core] ? [lindex [dict get $domains clk_core] 2] : 0}]
set share [expr {$core_count ? 100.0 * $gated / $core_count : 0.0}]
puts [format "gated clk_core %d of %d sinks, %.1f %%, limit %.1f %%" $gated $core_count $share $min_gated_share]
if {$share < $min_gated_share} {
  puts [format "FAIL gated share %.1f %% under %.1f %%" $share $min_gated_share]
  incr failures
}
puts [expr {$failures == 0 ? "CHECK PASS trunk $corner" : "CHECK FAIL trunk $corner, $failures failures"}]
exit [expr {$failures != 0}]
