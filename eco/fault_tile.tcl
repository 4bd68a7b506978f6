source flow/hydrus_rpf/setup.tcl
source flow/lib/session.tcl
source flow/lib/report.tcl
source flow/lib/clock_tree.tcl
source flow/hydrus_rpf/close_state.tcl
source $::env(ECO_CONES)
set start [clock seconds]

# the release 1.0 final database, its parasitics at SS for the clock arrivals, and its scan chain order
set ::clock_tree_built 1
open_stage start
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
read_spef -corner ss $::env(START_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  require {$inst ne "NULL"} "eco: no cell $name"
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  require {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} "eco: [$inst getName]/$pin is not connected"
  return [$iterm getNet]
}

# where a port's net feeds only a port buffer, logic taps the buffer's output
proc inside_net {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength [$net getBTerms]] == 0 || [llength $loads] != 1} { return $net }
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} { return [$out getNet] }
  }
  return $net
}

# clock arrival of each leaf of a tree, the mean over its register pins at SS
proc leaf_arrivals {root} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach net [tree_leaf_nets $root] {
    set values {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set value [pin_latency $iterm]
      if {$value ne ""} { lappend values $value }
    }
    if {[llength $values]} { lappend arrivals [list $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] }
  }
  return [lsort -real -index 1 $arrivals]
}

set leaves [dict create]
foreach {domain root} {clk_core_ss clk_core_ss clk_cfg clk_cfg clk_core_g clk_core_free} {
  dict set leaves $domain [leaf_arrivals $root]
  require {[llength [dict get $leaves $domain]]} "eco: no leaf below $root"
}

# before the change, against which the routing session finds the changed nets; fillers leave later, only where
# the new cells go
eco_incremental_start
write_eco_state $build_dir/route_before.state

# new nets and cells
set net_count 0
set cell_count 0
proc new_net {unit} {
  global net_count
  set name $unit.eco_net_[incr net_count]
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell {unit master_name connections} {
  global cell_count new_cells
  set master [[ord::get_db] findMaster $master_name]
  require {$master ne "NULL"} "eco: no master $master_name"
  set inst [odb::dbInst_create [ord::get_db_block] $master $unit.eco_[incr cell_count]]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    require {$iterm ne "NULL"} "eco: $master_name has no pin $pin"
    $iterm connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc unit_of {name} {
  return [lindex [split $name .] 0]
}
set new_cells {}

# nets of the resynthesized netlist: leaves map to the database, the rest are new
set nets [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  switch $kind {
    register { dict set nets $net [pin_net [find_inst $name] QN] }
    macro { dict set nets $net [pin_net [find_inst $name] $pin] }
    port { dict set nets $net [inside_net [[$block findBTerm $name] getNet]] }
    net {
      set found [$block findNet $name]
      require {$found ne "NULL"} "eco: no net $name"
      dict set nets $net [inside_net $found]
    }
  }
}

proc cone_net {name} {
  global nets
  if {![dict exists $nets $name]} { dict set nets $name [new_net [unit_of $name]] }
  return [dict get $nets $name]
}

# the new registers, named as in the RTL, as scan flops; their scan pins are stitched below
set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set registers [dict create]
foreach entry $eco_registers {
  lassign $entry name master clock data output
  regexp {^([^_]+)(_ASAP7_75t_\w+)$} $master -> base flavour
  require {[dict exists $twins $base]} "eco: no scan twin for $master"
  set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $base]$flavour] [db_name $name]]
  [$flop findITerm QN] connect [cone_net $output]
  if {$data ne ""} { [$flop findITerm D] connect [cone_net $data] }
  lappend new_cells $flop
  dict set registers $name [list $flop $clock]
}

# their input logic, copied from the resynthesized netlist with its buffers
foreach entry $eco_gates {
  lassign $entry name master connections
  new_cell [unit_of $name] $master [concat {*}[lmap {pin net} $connections {list $pin [cone_net $net]}]]
}

# the true value of a register, whose flop drives QN only
proc register_value {name} {
  set flop [find_inst $name]
  set net [new_net [unit_of $name]]
  new_cell [unit_of $name] INVx1_ASAP7_75t_R [list A [pin_net $flop QN] Y $net]
  return $net
}

proc gate {unit master args} {
  set net [new_net $unit]
  new_cell $unit $master [concat $args Y $net]
  return $net
}

proc register_named {pattern} {
  global registers
  set found [lsearch -all -inline -glob [dict keys $registers] $pattern]
  require {[llength $found] == 1} "eco: $pattern names [llength $found] new registers"
  return [lindex $found 0]
}

# capture request and read: the macro is free when its old enable is low, which already holds the allocation's
# write and the readout's read
set fetch [register_named {u_scoreboard.capture_fetch$*}]
set read [register_named {u_scoreboard.capture_read$*}]
set slot0 [register_named {u_scoreboard.capture_slot\[0\]$*}]
set busy [register_named {u_scoreboard.capture_busy$*}]
set held [register_named {u_regs.fault_held$*}]
set even [find_inst u_scoreboard.u_coord_even.u_macro]
set odd [find_inst u_scoreboard.u_coord_odd.u_macro]
set even_enable [pin_net $even ce_in]
set odd_enable [pin_net $odd ce_in]

set fetch_value [register_value $fetch]
set slot0_low [pin_net [find_inst $slot0] QN]
set slot0_value [register_value $slot0]
proc leaf_register {pattern} {
  global eco_leaves
  set found [lsearch -all -inline -glob [lmap leaf $eco_leaves {lindex $leaf 2}] $pattern]
  require {[llength $found] == 1} "eco: $pattern names [llength $found] registers"
  return [find_inst [lindex $found 0]]
}
set hit_faults [lmap bit {0 1 2 3} {pin_net [leaf_register "u_scoreboard.hit_fault\\\[$bit\\\]*"] QN}]
set claim_read_error [gate u_scoreboard NAND4xp25_ASAP7_75t_R A [lindex $hit_faults 0] B [lindex $hit_faults 1] \
  C [lindex $hit_faults 2] D [lindex $hit_faults 3]]
set claim_fault [gate u_scoreboard NOR2x1_ASAP7_75t_R A [pin_net [leaf_register {u_scoreboard.write_valid$*}] QN] \
  B [pin_net [leaf_register {u_scoreboard.array_fault$*}] QN]]
set armed [gate u_scoreboard AND2x2_ASAP7_75t_R A [pin_net [find_inst $held] QN] B [pin_net [find_inst $busy] QN]]
set claim_any [gate u_scoreboard OR2x2_ASAP7_75t_R A $claim_read_error B $claim_fault]
set capture_start [gate u_scoreboard AND2x2_ASAP7_75t_R A $armed B $claim_any]
set resets_off [gate u_scoreboard AND2x2_ASAP7_75t_R A [$block findNet rst_core_n_s] B [$block findNet rst_cfg_n_s]]
set macro_free [gate u_scoreboard AOI22xp5_ASAP7_75t_R A1 $slot0_value A2 $odd_enable B1 $slot0_low B2 $even_enable]
set capture_issue [gate u_scoreboard AND2x2_ASAP7_75t_R A $fetch_value B $macro_free]
set fetch_kept [gate u_scoreboard NOR3xp33_ASAP7_75t_R A $capture_start B [pin_net [find_inst $fetch] QN] C $macro_free]
set fetch_next [gate u_scoreboard AO21x1_ASAP7_75t_R A1 $capture_start A2 $claim_read_error B $fetch_kept]
[[find_inst $fetch] findITerm D] connect [gate u_scoreboard AND2x2_ASAP7_75t_R A $resets_off B $fetch_next]
[[find_inst $read] findITerm D] connect [gate u_scoreboard AND2x2_ASAP7_75t_R A $resets_off B $capture_issue]

# coordinate macros: the capture takes a macro where its old enable is low, at the capture's slot
foreach {macro enable parity} [list $even $even_enable $slot0_low $odd $odd_enable $slot0_value] {
  set wanted [gate u_scoreboard AND2x2_ASAP7_75t_R A $fetch_value B $parity]
  [$macro findITerm ce_in] connect [gate u_scoreboard OR2x2_ASAP7_75t_R A $enable B $wanted]
  set enable [gate u_scoreboard BUFx4f_ASAP7_75t_R A $enable]
  for {set bit 0} {$bit < 8} {incr bit} {
    set slot_low [pin_net [find_inst [register_named "u_scoreboard.capture_slot\\\[[expr {$bit + 1}]\\\]*"]] QN]
    set old_address [pin_net $macro addr_in\[$bit\]]
    set capture_address [gate u_scoreboard NOR2x1_ASAP7_75t_R A $enable B $slot_low]
    [$macro findITerm addr_in\[$bit\]] connect \
      [gate u_scoreboard AO21x1_ASAP7_75t_R A1 $enable A2 $old_address B $capture_address]
  }
}

# ss stays open while a capture is busy
set seen [register_named {u_clk_ctrl.capture_seen$*}]
set enable_flop [find_inst {u_clk_ctrl.en_ss$_SDFF_PN1_}]
[$enable_flop findITerm D] connect [gate u_clk_ctrl OR2x2_ASAP7_75t_R A [pin_net $enable_flop D] \
  B [register_value $seen]]

# FAULT_TILE at 0x03C, ID 0x5250_0110: the read data, RRESP and BRESP registers keep their old input logic, and a
# read or write of 0x03C and a read of ID add to it
proc port_value {name} {
  return [inside_net [[[ord::get_db_block] findBTerm $name] getNet]]
}
proc word_select {prefix low_bits} {
  set upper [gate u_regs NOR3xp33_ASAP7_75t_R A [port_value ${prefix}\[6\]] B [port_value ${prefix}\[7\]] \
    C [port_value ${prefix}\[8\]]]
  set upper [gate u_regs AND4x1_ASAP7_75t_R A $upper B [gate u_regs NOR3xp33_ASAP7_75t_R A [port_value ${prefix}\[9\]] \
    B [port_value ${prefix}\[10\]] C [port_value ${prefix}\[11\]]] C [port_value ${prefix}\[5\]] \
    D [port_value ${prefix}\[4\]]]
  set bit3 [port_value ${prefix}\[3\]]
  set bit2 [port_value ${prefix}\[2\]]
  if {$low_bits == 3} { return [gate u_regs AND3x1_ASAP7_75t_R A $upper B $bit3 C $bit2] }
  return [gate u_regs AND3x1_ASAP7_75t_R A $upper B $bit3 C [gate u_regs INVx1_ASAP7_75t_R A $bit2]]
}
set reset_clear [gate u_regs AND2x2_ASAP7_75t_R A [$block findNet rst_cfg_n_s] \
  B [register_value {u_regs.core_running$_DFF_P_}]]
set read_fire [gate u_regs AND3x1_ASAP7_75t_R A [register_value {u_regs.read_ready$_SDFF_PN0_}] \
  B [port_value s_axil_arvalid] C $reset_clear]
set write_fire [gate u_regs AND4x1_ASAP7_75t_R A [register_value {u_regs.write_ready$_SDFF_PN0_}] \
  B [port_value s_axil_awvalid] C [port_value s_axil_wvalid] D $reset_clear]
set read_fault_tile [gate u_regs AND2x2_ASAP7_75t_R A $read_fire B [word_select s_axil_araddr 3]]
set read_id [gate u_regs AND2x2_ASAP7_75t_R A $read_fire B [word_select s_axil_araddr 2]]
set write_fault_tile [gate u_regs AND2x2_ASAP7_75t_R A $write_fire B [word_select s_axil_awaddr 3]]

proc rdata_flop {bit} {
  global eco_leaves
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_regs.s_axil_rdata\\\\\\\[$bit\\\\\\\]\$*" [$inst getName]]} { return $inst }
  }
  error "eco: no read data register for bit $bit"
}
proc add_to_data {flop term} {
  set old [pin_net $flop D]
  [$flop findITerm D] connect [gate u_regs OR2x2_ASAP7_75t_R A $old B $term]
}
set valid_value [register_value $held]
set fields {}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set fields $bit [register_value [register_named "u_regs.fault_x\\\[$bit\\\]*"]]
  dict set fields [expr {$bit + 16}] [register_value [register_named "u_regs.fault_y\\\[$bit\\\]*"]]
}
set read_error_flop [find_inst [register_named {u_regs.fault_read_error$*}]]
dict set fields 28 [pin_net $read_error_flop QN]
dict set fields 29 [register_value [register_named {u_regs.fault_read_error$*}]]
set read_valid [gate u_regs BUFx4f_ASAP7_75t_R A [gate u_regs AND2x2_ASAP7_75t_R A $read_fault_tile B $valid_value]]
dict for {bit value} $fields {
  set term [gate u_regs AND2x2_ASAP7_75t_R A $read_valid B $value]
  if {$bit == 4} { set term [gate u_regs OR2x2_ASAP7_75t_R A $term B $read_id] }
  add_to_data [rdata_flop $bit] $term
}
add_to_data [rdata_flop 31] $read_valid

foreach {flop term} [list [find_inst {u_regs.s_axil_rresp[1]$_SDFFE_PN0P_}] $read_fault_tile \
  [find_inst {u_regs.s_axil_bresp[1]$_SDFFE_PN0P_}] $write_fault_tile] {
  set old [pin_net $flop D]
  [$flop findITerm D] connect [gate u_regs AND2x2_ASAP7_75t_R A $old B [gate u_regs INVx1_ASAP7_75t_R A $term]]
}
puts "eco: [dict size $registers] registers and [expr {[llength $new_cells] - [dict size $registers]}] gates added"

# places: each new cell starts at the mean of the cells on its nets, settled over a few passes
proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_names [dict create]
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set where [dict create]
foreach pass {1 2 3 4 5 6 7 8 9 10 11 12} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new_names [$other_inst getName]]} {
          if {![dict exists $where [$other_inst getName]]} continue
          lassign [dict get $where [$other_inst getName]] x y
        } elseif {[[$other_inst getMaster] isBlock]} {
          lassign [$other getAvgXY] ok x y
          if {!$ok} continue
        } else {
          lassign [cell_center $other_inst] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set where [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  require {[dict exists $where [$inst getName]]} "eco: [$inst getName] connects to no placed cell"
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the reset and phase nets are tapped from the copy in their buffer tree nearest to each new load
proc tree_copies {root} {
  set copies [list $root]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend copies [$out getNet]
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $copies
}
proc driver_center {net} {
  global new_names
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $new_names [[$iterm getInst] getName]]} {
      return [cell_center [$iterm getInst]]
    }
  }
  return ""
}
set retapped 0
foreach root [list [$block findNet rst_core_n_s] [$block findNet rst_cfg_n_s] [inside_net [$block findNet cfg_phase]]] {
  set copies [lmap net [tree_copies $root] {list $net [driver_center $net]}]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $new_names [$inst getName]]} continue
    set best ""
    foreach copy $copies {
      lassign $copy net place
      if {$place eq ""} continue
      set far [distance $place [dict get $where [$inst getName]]]
      if {$best eq "" || $far < $best_far} {
        set best $net
        set best_far $far
      }
    }
    if {$best ne $root} {
      $iterm connect $best
      incr retapped
    }
  }
}
puts "eco: $retapped reset and phase loads tapped from a nearer copy"

# clocks: the earliest leaves of each register's tree, at most three new registers to a leaf, the nearest first
# (the trunk has 8.1 ps of insertion and 5.2 ps of skew headroom at SS; a late leaf would spend it)
set per_leaf 3
set leaf_use [dict create]
set clock_table {}
proc leaf_center {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [cell_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
dict for {name entry} $registers {
  lassign $entry flop domain
  require {[dict exists $leaves $domain]} "eco: $name is clocked by $domain, which has no tree here"
  set arrivals [dict get $leaves $domain]
  set wanted [expr {int(ceil([llength [lsearch -all -index 1 [dict values $registers] $domain]] / double($per_leaf)))}]
  set earliest [lrange $arrivals 0 [expr {max(2 * $wanted, 4) - 1}]]
  set best ""
  foreach candidate $earliest {
    lassign $candidate net arrival
    if {[dict exists $leaf_use [$net getName]] && [dict get $leaf_use [$net getName]] >= $per_leaf} continue
    set far [distance [leaf_center $net] [dict get $where [$flop getName]]]
    if {$best eq "" || $far < $best_far} {
      set best $net
      set best_far $far
      set best_arrival $arrival
    }
  }
  require {$best ne ""} "eco: no free leaf for $name"
  dict incr leaf_use [$best getName]
  [$flop findITerm CLK] connect $best
  lappend clock_table [format "%-48s %-36s %7.1f %7.1f" $name [$best getName] $best_arrival [expr {$best_far / double($dbu)}]]
}
set handle [open $report_dir/eco_clocks.txt w]
puts $handle [format "%-48s %-36s %7s %7s" register leaf_net arrival distance_um]
puts $handle [join $clock_table \n]
close $handle

# scan: each new flop goes into the chain of its clock ahead of the nearest flop there, synchronizer stages aside
set chain_rows {}
set handle [open $::env(START_CHAINS)]
gets $handle header
while {[gets $handle line] >= 0} { lappend chain_rows [split $line \t] }
close $handle
set stitched {}
dict for {name entry} $registers {
  lassign $entry flop domain
  set best ""
  foreach row $chain_rows {
    lassign $row chain position instance clock_net
    if {$clock_net ne $domain || [string match *_sync.* $instance]} continue
    set other [$block findInst $instance]
    require {$other ne "NULL"} "eco: chain cell $instance is missing"
    set far [distance [cell_center $other] [dict get $where [$flop getName]]]
    if {$best eq "" || $far < $best_far} {
      set best $row
      set best_far $far
    }
  }
  require {$best ne ""} "eco: no chain of $domain for $name"
  lassign $best chain position instance
  set next [$block findInst $instance]
  [$flop findITerm SI] connect [pin_net $next SI]
  [$flop findITerm SE] connect [pin_net $next SE]
  [$next findITerm SI] connect [pin_net $flop QN]
  set index [lsearch -exact $chain_rows $best]
  set chain_rows [linsert $chain_rows $index [list $chain $position [$flop getName] $domain]]
  lappend stitched $name
}
set handle [open $report_dir/scan_chains.tsv w]
puts $handle $header
set positions [dict create]
foreach row $chain_rows {
  lassign $row chain - instance clock_net
  dict incr positions $chain
  puts $handle [join [list $chain [expr {[dict get $positions $chain] - 1}] $instance $clock_net] \t]
}
close $handle

# fillers leave only where the new cells go: all are lifted for the legalization, with every start cell locked, and
# each one that no new cell overlaps is put back under its own name
set fillers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lappend fillers [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  odb::dbInst_destroy $inst
}
foreach inst $new_cells {
  lassign [dict get $where [$inst getName]] x y
  $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] [expr {round($y - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
place_changed_cells $build_dir/route_before.state

set boxes [dict create]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend boxes [expr {[$box yMin] / $row_height}] [list [$box xMin] [$box xMax]]
}
set freed 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set width [$master getWidth]
  set covered 0
  set row [expr {$y / $row_height}]
  if {[dict exists $boxes $row]} {
    foreach span [dict get $boxes $row] {
      if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    incr freed
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
eco_incremental_end eco

set moved 0
foreach inst $new_cells {
  lassign [cell_center $inst] x y
  lassign [dict get $where [$inst getName]] wanted_x wanted_y
  set moved [expr {max($moved, abs($x - $wanted_x) + abs($y - $wanted_y))}]
}
set handle [open $report_dir/eco_cells.txt w]
puts $handle "registers_added [dict size $registers]"
puts $handle "gates_added [expr {[llength $new_cells] - [dict size $registers]}]"
puts $handle "fillers_removed $freed"
puts $handle "largest_legalization_move_um [format %.2f [expr {$moved / double($dbu)}]]"
puts $handle "scan_flops_stitched [llength $stitched]"
close $handle
puts [read [set handle [open $report_dir/eco_cells.txt]]]
close $handle

save_stage eco_placed
stage_time eco_placed $start
