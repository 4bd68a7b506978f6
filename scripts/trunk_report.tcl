# usage: TRUNK_ODB=... TRUNK_CORNER=ss|ff [TRUNK_SPEF=...] [MAX_LATENCY_CORE=350 MAX_LATENCY_CFG=420 MAX_LATENCY_PIX=350
# MAX_SKEW=80] openroad -exit scripts/trunk_report.tcl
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
set domains {}
foreach {group clock net} $groups {
  lassign [group_latency $net] count low mean high
  puts [format "%-7s %-9s %6d %9.1f %9.1f %9.1f %8.1f" $group $clock $count $low $mean $high [expr {$high - $low}]]
  if {$count == 0} { dict lappend domains $clock {} ; continue }
  if {![dict exists $domains $clock]} { dict set domains $clock [list $low $high $count] ; continue }
  lassign [dict get $domains $clock] domain_low domain_high domain_count
  dict set domains $clock [list [expr {min($low, $domain_low)}] [expr {max($high, $domain_high)}] \
    [expr {$count + $domain_count}]]
}

puts ""
puts [format "%-9s %6s %12s %10s %8s %10s" clock sinks insertion_ps limit_ps skew_ps limit_ps]
set failures 0
dict for {clock values} $domains {
  if {[llength $values] < 3} {
    puts "FAIL $clock: a group reaches no register"
    incr failures
    continue
  }
  lassign $values low high count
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
puts [expr {$failures == 0 ? "CHECK PASS trunk $corner" : "CHECK FAIL trunk $corner, $failures failures"}]
exit [expr {$failures != 0}]
