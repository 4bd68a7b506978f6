read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# flops of each chain in the flow's order
set listed {}
set handle [open $::env(SCAN_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] chain position instance
  dict lappend listed $chain $instance
}
close $handle

# the chain elements that a net reaches through buffers and inverters, each with the inverters on its way
proc chain_sinks {net} {
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversions] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          lappend found [list cell $inst $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set step [string match INV* $master]
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$inversions + $step}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# trace every chain from its scan_in port and hold it to the flow's list
set table {}
set errors 0
dict for {chain names} $listed {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set traced {}
  set lockups 0
  set inverters 0
  set end ""
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      puts "ERROR chain $chain: [llength $sinks] chain sinks after [llength $traced] flops"
      incr errors
      break
    }
    lassign [lindex $sinks 0] kind sink inversions
    incr inverters $inversions
    if {$kind eq "port"} {
      set end $sink
      break
    }
    if {[string match DLL* [[$sink getMaster] getName]]} {
      incr lockups
      set net [[$sink findITerm Q] getNet]
    } else {
      lappend traced [$sink getName]
      set net [[$sink findITerm QN] getNet]
    }
    if {[llength $traced] > [llength $names]} {
      puts "ERROR chain $chain: longer than its [llength $names] listed flops"
      incr errors
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "ERROR chain $chain: ends at '$end'"
    incr errors
  }
  if {$traced ne $names} {
    set position 0
    while {[lindex $traced $position] eq [lindex $names $position]} { incr position }
    puts "ERROR chain $chain: the netlist differs from the chain list at position $position\
      ([lindex $traced $position] against [lindex $names $position])"
    incr errors
  }
  lappend table "$chain [llength $names] $lockups $inverters"
  puts "chain $chain: [llength $traced] flops, $lockups lockup latches, $inverters inverters"
}
if {$errors} {
  puts "SCAN TRACE FAIL ($errors)"
  exit 1
}

set handle [open $::env(SCAN_TABLE) w]
puts $handle [join $table \n]
close $handle

# a bad input: the SI connections of two flops in different chains swapped, after the table is written
if {[info exists ::env(SCAN_SWAP)]} {
  set pins {}
  foreach chain $::env(SCAN_SWAP) {
    set names [dict get $listed $chain]
    set name [lindex $names [expr {[llength $names] / 2}]]
    lappend pins [[$block findInst $name] findITerm SI]
    puts "swap: SI of $name, chain $chain"
  }
  lassign $pins first second
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

# an instance and a net of one name make the Verilog illegal
set instance_names {}
foreach inst [$block getInsts] { dict set instance_names [$inst getName] 1 }
set clashes [lmap net [$block getNets] {expr {[dict exists $instance_names [$net getName]] ? [$net getName] : [continue]}}]
if {[llength $clashes]} {
  puts "ERROR [llength $clashes] nets share their name with an instance: [lrange $clashes 0 4]"
  puts "SCAN TRACE FAIL (netlist)"
  exit 1
}

# the netlist without physical-only cells, which have no model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
    if {![llength $signals]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST) without [llength $physical] physical-only masters"
