set odb $::env(CHECK_ODB)
set min_gated_pct [expr {[info exists ::env(MIN_GATED_PCT)] ? $::env(MIN_GATED_PCT) : 90.0}]
set max_slvt_pct [expr {[info exists ::env(MAX_SLVT_PCT)] ? $::env(MAX_SLVT_PCT) : 35.0}]
read_db $odb
set block [ord::get_db_block]

# walks a clock pin back through buffers and inverters to the gate or root that drives it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "none" }
    if {[$net getBTerms] ne "" && [llength [$net getBTerms]] > 0} {
      return "port:[[lindex [$net getBTerms] 0] getName]"
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "undriven:[$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return "gate:[$inst getName]" }
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set input ""
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} { set input $term }
      }
      set net [$input getNet]
      continue
    }
    return "cell:[$inst getName]"
  }
  return "deep"
}

set counts [dict create]
set total_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  incr total_cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt_cells }
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { continue }
  set clock_pin ""
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {CLK}} { set clock_pin $term }
  }
  if {$clock_pin eq ""} { continue }
  set source [clock_source $clock_pin]
  dict incr counts $source
}

set gated 0
set ungated 0
foreach {source count} $counts {
  puts [format "clock_source %-40s %6d" $source $count]
  if {[string match gate:*u_clk_ctrl* $source]} {
    incr gated $count
  } elseif {[regexp {core_mux|mux_core} $source]} {
    incr ungated $count
  }
}
set core_flops [expr {$gated + $ungated}]
if {$core_flops == 0} {
  puts "CHECK FAIL no clk_core flop found"
  exit 1
}
set gated_pct [expr {100.0 * $gated / $core_flops}]
set slvt_pct [expr {100.0 * $slvt_cells / $total_cells}]
puts [format "clk_core_flops %d gated %d ungated %d gated_pct %.1f" $core_flops $gated $ungated $gated_pct]
puts [format "cells %d slvt %d slvt_pct %.1f" $total_cells $slvt_cells $slvt_pct]
set ok 1
if {$gated_pct < $min_gated_pct} {
  puts [format "FAIL gated share %.1f%% is below %.1f%%" $gated_pct $min_gated_pct]
  set ok 0
}
if {$slvt_pct > $max_slvt_pct} {
  puts [format "FAIL SLVT share %.1f%% is above %.1f%%" $slvt_pct $max_slvt_pct]
  set ok 0
}
puts [expr {$ok ? "CHECK PASS" : "CHECK FAIL"}]
exit [expr {!$ok}]
