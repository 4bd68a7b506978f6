# connections of an instance, {mterm net}
proc inst_connections {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  return $connections
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# replaces each flop of the map's masters by its scan twin at the same place and under the same name
proc scan_replace {twins enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set replaced {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([^_]+)(_ASAP7_75t_\w+)$} $master -> base flavour]} continue
    if {![dict exists $twins $base]} continue
    set twin [$db findMaster [dict get $twins $base]$flavour]
    if {$twin eq "NULL"} { error "no scan twin for $master" }

    set name [$inst getName]
    set connections [inst_connections $inst]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $enable
    $scan setLocation $x $y
    $scan setOrient $orientation
    $scan setPlacementStatus $status
    lappend replaced $scan
  }
  return $replaced
}

# registers in the fan-in of a net, through a few levels of logic
proc fanin_registers {net {depth 4}} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver findITerm CLK] ne "NULL"} {
          lappend found $driver
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next_nets [$input getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return [lsort -unique $found]
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain items: a synchronizer's stages stay together in stage order, so that no chain ends on a first stage
# and a first stage's output reaches only the next stage
proc scan_items {flops sync_prefixes} {
  set items {}
  set grouped {}
  foreach prefix $sync_prefixes {
    set members [lmap flop $flops {expr {[string first $prefix [string map {\\ {}} [$flop getName]]] == 0 ? $flop : [continue]}}]
    # a register that only drives the synchronizer's input can carry its name, so one flop alone is no synchronizer
    if {[llength $members] < 2} continue
    set ordered {}
    set remaining $members
    # the first stage is the member whose D comes from outside the synchronizer
    while {[llength $remaining]} {
      set next ""
      foreach flop $remaining {
        set sources [fanin_registers [[$flop findITerm D] getNet]]
        set previous [expr {[llength $ordered] ? [lindex $ordered end] : ""}]
        set inside [llength [lmap source $sources {expr {$source in $members ? $source : [continue]}}]]
        if {($previous eq "" && !$inside) || ($previous ne "" && $previous in $sources)} {
          set next $flop
          break
        }
      }
      if {$next eq ""} { error "synchronizer $prefix has no stage order" }
      lappend ordered $next
      set remaining [lsearch -all -inline -not -exact $remaining $next]
    }
    lappend items $ordered
    foreach flop $ordered { dict set grouped $flop 1 }
  }
  foreach flop $flops {
    if {![dict exists $grouped $flop]} { lappend items [list $flop] }
  }
  return $items
}

proc item_flops {items} {
  return [concat {*}$items]
}

# serpentine through bands of the given height, west to east and back
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign [inst_xy [lindex $item 0]] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# chains for one clock domain, split into vertical stripes of equal flop count
proc domain_chains {items count band} {
  set keyed [lsort -integer -index 0 [lmap item $items {list [lindex [inst_xy [lindex $item 0]] 0] $item}]]
  set total [llength [item_flops $items]]
  set chains {}
  set chain {}
  set size 0
  set done 0
  foreach entry $keyed {
    set item [lindex $entry 1]
    lappend chain $item
    incr size [llength $item]
    if {[llength $chains] < $count - 1 && $done + $size >= $total * ([llength $chains] + 1) / $count} {
      lappend chains [serpentine $chain $band]
      incr done $size
      set chain {}
      set size 0
    }
  }
  if {[llength $chain]} { lappend chains [serpentine $chain $band] }
  return $chains
}

# chains per domain: one each, the rest where they shorten the longest chain most
proc allocate_chains {sizes count} {
  set share {}
  dict for {domain size} $sizes { dict set share $domain 1 }
  for {set spare [expr {$count - [dict size $sizes]}]} {$spare > 0} {incr spare -1} {
    set worst ""
    dict for {domain size} $sizes {
      set length [expr {double($size) / [dict get $share $domain]}]
      if {$worst eq "" || $length > $worst_length} {
        set worst $domain
        set worst_length $length
      }
    }
    dict incr share $worst
  }
  return $share
}

proc clock_net_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# a latch that holds the data of a chain's earlier domain for the later one's half period
proc add_lockup {name master_name clock_net from_flop} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block $name.q]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect [[$from_flop findITerm QN] getNet]
  [$latch findITerm Q] connect $net
  lassign [$from_flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

# drops cells that drive nothing, such as the ties that held the scan outputs low
proc remove_dangling {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {![llength $outputs]} continue
      set used 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} { set used 1 }
      }
      if {$used} continue
      if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  return $removed
}

# stitches the scan flops into chains by location; returns {chain {flop ...}}
proc scan_stitch {flops chain_count sync_prefixes in_pattern out_pattern lockup_master band {inner_flops {}}} {
  set block [ord::get_db_block]
  set domains {}
  foreach flop $flops { dict lappend domains [clock_net_of $flop] $flop }
  set sizes [dict map {domain members} $domains {llength $members}]

  # more domains than chains: the smallest join other chains behind a lockup latch
  set merged {}
  while {[dict size $sizes] > $chain_count} {
    set smallest [lindex [lsort -integer -stride 2 -index 1 $sizes] 0]
    lappend merged $smallest
    set sizes [dict remove $sizes $smallest]
  }
  set shares [allocate_chains $sizes $chain_count]

  set chains {}
  dict for {domain members} $domains {
    if {$domain in $merged} continue
    set items [scan_items $members $sync_prefixes]
    set chains [concat $chains [domain_chains $items [dict get $shares $domain] $band]]
  }
  foreach domain $merged {
    set items [scan_items [dict get $domains $domain] $sync_prefixes]
    set shortest [lindex [lsort -integer -index 0 [lmap chain $chains index [lsearch -all $chains *] {
      list [llength [item_flops $chain]] $index
    }]] 0 1]
    lset chains $shortest [list {*}[lindex $chains $shortest] lockup:$domain {*}[serpentine $items $band]]
  }

  # chain numbers follow the heads from west to east, like the scan pins
  set chains [lmap entry [lsort -integer -index 0 [lmap chain $chains {
    list [lindex [inst_xy [lindex $chain 0 0]] 0] $chain
  }]] {lindex $entry 1}]

  # a flop that must not drive a scan output changes places with the item before it
  set chains [lmap chain $chains {
    set last [lindex $chain end]
    if {[llength $chain] >= 2 && ![string match lockup:* [lindex $chain end-1]] && [llength $last] == 1 \
        && [[lindex $last 0] getName] in $inner_flops} {
      set chain [list {*}[lrange $chain 0 end-2] $last [lindex $chain end-1]]
    }
    set chain
  }]

  set result {}
  set index 0
  foreach chain $chains {
    set previous [port_net [format $in_pattern $index]]
    set last_flop ""
    set flops_in_chain {}
    foreach item $chain {
      if {[string match lockup:* $item]} {
        set previous [add_lockup "scan_lockup_$index" $lockup_master [[$last_flop findITerm CLK] getNet] $last_flop]
        continue
      }
      foreach flop $item {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        set last_flop $flop
        lappend flops_in_chain $flop
      }
    }
    set out [$block findBTerm [format $out_pattern $index]]
    $out disconnect
    $out connect $previous
    dict set result $index $flops_in_chain
    incr index
  }
  return $result
}
