source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/clock_tree.tcl
source [file dirname [info script]]/../lib/clock_build.tcl
source [file dirname [info script]]/../lib/ports.tcl
set start [clock seconds]

open_stage resize
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
# the platform's clock wire estimate is 51 ohm/um, and M5, where most of the tree runs, has 19
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set delay_cell BUFx4f_ASAP7_75t_SL
set repeater_cell BUFx12f_ASAP7_75t_SL
set inverter_cell INVx4_ASAP7_75t_SL
set repeater_step 60.0
# regions whose gate sits halfway from their registers' centroid to their macros' centroid
set macro_tap_regions {rb}
set gate_cell ICGx8DC_ASAP7_75t_SL
set mux_cell AO22x2_ASAP7_75t_SL
set divider_cell SDFHx2_ASAP7_75t_SL
set tree_cells {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set gate_path u_clk_ctrl.u_gate_%s.u_gate
set divider {u_clk_ctrl.divide$_SDFF_PN0_}

# macro clock pins come off the tree here and go onto a leaf net after it
set macro_pins {}
foreach net_name {clk_core_g clk_core_wt clk_core_ss clk_core_rp clk_core_rb clk_core_ro clk_pix_g clk_cfg} {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $iterm $net_name]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $macro_pins] macro clock pins set aside"

# clock roots beside their pins
set core_row_y [[$block getCoreArea] yMin]
set core_xy [list [lindex [pin_xy clk_core] 0] $core_row_y]
set pix_xy [list [expr {[lindex [pin_xy clk_pix] 0] - round(4 * $dbu)}] $core_row_y]
move_inst [find_inst u_clk_ctrl.u_core_mux.u_mux] $core_xy
move_inst [find_inst u_clk_ctrl.u_core_mux.u_select_inv] [offset $core_xy 1.5 0]
move_inst [find_inst u_clk_ctrl.u_pix_mux.u_mux] $pix_xy
foreach mux {core pix cfg} { swap_cell [find_inst u_clk_ctrl.u_${mux}_mux.u_mux] $mux_cell }
# the clock ports meet their muxes through a buffer at the pin, as every switching port does
buffer_bare_ports $tap_cell {clk_core clk_pix}

# trunk root: the core mux drives one buffer, which drives the trunk taps
set root_net [$block findNet clk_core_g]
set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $loads { $iterm disconnect }
set trunk_xy [offset $core_xy 0 1.5]
set trunk [add_buffer clk_trunk_root $root_cell $root_net clk_core_trunk $trunk_xy]
# each run leaves the root through a buffer of its own beside it. With the runs on the root net itself, their first
# repeaters stood together 60 um up and the root drove them all over that shared wire: 98 ps from the root's input
# to a first repeater's output at SS on the tree stage's estimate (run 59's first tree), against 36 ps a stage further on
set trunk_fans 0
proc trunk_fan {name} {
  global trunk trunk_xy trunk_fans repeater_cell
  set xy [offset $trunk_xy [expr {$trunk_fans - 3.0}] 1.5]
  incr trunk_fans
  return [list [add_buffer clk_trunk_fan_$name $repeater_cell $trunk clk_trunk_fan_${name}_net $xy] $xy]
}

# sinks split in halves along their longer side, for regions too large for one tree
proc bisect {iterms levels} {
  if {$levels == 0 || [llength $iterms] < 2} { return [list $iterms] }
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap pair [lrange $sorted 0 [expr {$half - 1}]] {lindex $pair 0}]
  set high [lmap pair [lrange $sorted $half end] {lindex $pair 0}]
  return [concat [bisect $low [expr {$levels - 1}]] [bisect $high [expr {$levels - 1}]]]
}

# taps: one at each region's sink centroid, its gate beside it; a large region gets a branch buffer for each part
set sinks_per_tree [expr {[info exists ::env(SINKS_PER_TREE)] ? $::env(SINKS_PER_TREE) : 1000}]
set tree_nets {}
foreach region [dict keys $clock_regions] {
  set gated_name [dict get $clock_regions $region net]
  set gated_net [$block findNet $gated_name]
  set gate [find_inst [format $gate_path $region]]
  swap_cell $gate $gate_cell
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xy [centroid $sinks]
  # every macro run starts at the gate; the reorder banks span the die, and with the gate at their registers'
  # centroid, which lay at x 95 um in run 49, the runs to the east banks came out 78 ps later than the west ones at
  # global route, over the insertion limit
  if {$region in $macro_tap_regions} {
    set region_macros [lmap pair $macro_pins {expr {[lindex $pair 1] eq $gated_name ? [lindex $pair 0] : [continue]}}]
    set macro_xy [centroid $region_macros]
    set xy [list [expr {([lindex $xy 0] + [lindex $macro_xy 0]) / 2}] [expr {([lindex $xy 1] + [lindex $macro_xy 1]) / 2}]]
  }
  move_inst $gate $xy
  lassign [trunk_fan $region] fan_net fan_xy
  set feed [repeater_chain $fan_net clk_trunk_$region $fan_xy $xy $repeater_step]
  # the run's last repeater drives the gate: a tap buffer between them took 17 ps at SS (run 59's first tree)
  [$gate findITerm CLK] connect $feed
  set levels [expr {max(0, round(log(double([llength $sinks]) / $sinks_per_tree) / log(2)))}]
  if {$levels == 0} {
    lappend tree_nets $gated_name
  } else {
    # each part's run starts at a buffer of its own beside the gate: the gate drove the four runs itself in run 19,
    # about 320 um of wire, which added 84 to 122 ps in the extracted timing over the placement estimate
    set part 0
    foreach group [bisect $sinks $levels] {
      foreach iterm $group { $iterm disconnect }
      set branch_xy [centroid $group]
      set fan [add_buffer clk_fan_${region}_$part $tap_cell $gated_net clk_fan_${region}_${part}_net \
        [offset $xy 0 [expr {1.0 + $part}]]]
      set feed [repeater_chain $fan clk_branch_${region}_${part}_repeater $xy $branch_xy $repeater_step]
      set branch [add_buffer clk_branch_${region}_$part $tap_cell $feed ${gated_name}_$part $branch_xy]
      foreach iterm $group { $iterm connect $branch }
      lappend tree_nets ${gated_name}_$part
      incr part
    }
  }
  puts [format "clock: tap %s at %.1f %.1f for %d sinks in %d trees" $region {*}[lmap v $xy {expr {$v / double($dbu)}}] \
    [llength $sinks] [expr {1 << $levels}]]
}

# the divider is a clock generation point on a tap of its own at the clk_cfg registers, with its buffer and mux, so
# the trunk carries clk_core to them and clk_cfg leaves start early
set divider_inst [find_inst $divider]
set cfg_sinks [lmap iterm [[$block findNet clk_cfg] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set cfg_xy [centroid $cfg_sinks]
swap_cell $divider_inst $divider_cell
swap_cell [find_inst u_clk_ctrl.u_cfg_buf] $tap_cell
# the divider has only QN, and synthesis left a small inverter between it and the clk_cfg buffer
set divider_inverter [[[[find_inst u_clk_ctrl.u_cfg_buf] findITerm A] getNet] getFirstOutput]
if {[string match INV* [[[$divider_inverter getInst] getMaster] getName]]} {
  swap_cell [$divider_inverter getInst] $inverter_cell
  move_inst [$divider_inverter getInst] [offset $cfg_xy 1.5 0]
}
move_inst $divider_inst $cfg_xy
move_inst [find_inst u_clk_ctrl.u_cfg_buf] [offset $cfg_xy 3 0]

# the nets from the divider to its clock buffer carry clk_cfg; repair would take them for data, since the divider's
# output also feeds its own input and a scan chain, and its hold buffers there once delayed clk_cfg by 226 ps; the
# data loads move behind a buffer of their own, where repair is free, and the clock nets are kept from it
set clock_path [list [$divider_inverter getInst] [find_inst u_clk_ctrl.u_cfg_buf]]
set side_index 0
foreach iterm [list [$divider_inst findITerm QN] [[find_inst u_clk_ctrl.u_cfg_buf] findITerm A]] {
  set net [$iterm getNet]
  # placement kept these nets from repair, and odb refuses to disconnect a pin of such a net
  $net setDoNotTouch 0
  set side_loads [lmap load [$net getITerms] {
    expr {[$load isInputSignal] && [$load getInst] ni $clock_path ? $load : [continue]}
  }]
  # the divider can end a scan chain, and the later port buffering cannot touch a port on a kept net
  set side_ports [$net getBTerms]
  if {[llength $side_loads] || [llength $side_ports]} {
    foreach load $side_loads { $load disconnect }
    foreach port $side_ports { $port disconnect }
    set side_net [add_buffer clk_divider_side_$side_index BUFx2_ASAP7_75t_R $net clk_divider_side_${side_index}_net \
      [offset $cfg_xy 1.5 [expr {1.5 + $side_index}]]]
    foreach load $side_loads { $load connect $side_net }
    foreach port $side_ports { $port connect $side_net }
    incr side_index
  }
  $net setDoNotTouch 1
}
[[[find_inst u_clk_ctrl.u_cfg_buf] findITerm Y] getNet] setDoNotTouch 1
move_inst [find_inst u_clk_ctrl.u_cfg_mux.u_mux] [offset $cfg_xy 6 0]
move_inst [find_inst u_clk_ctrl.u_cfg_mux.u_select_inv] [offset $cfg_xy 6 1]
lassign [trunk_fan cfg] fan_net fan_xy
set feed [repeater_chain $fan_net clk_trunk_cfg $fan_xy $cfg_xy $repeater_step]
set divider_net [add_buffer clk_tap_divider $tap_cell $feed clk_tap_divider_net [offset $cfg_xy -3 0]]
[$divider_inst findITerm CLK] connect $divider_net

# ungated sinks: enable registers, synchronizers and the rest, on a leaf net from their own tap
set free_sinks {}
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || $inst eq $divider_inst} continue
  lappend free_sinks $iterm
}
set free_xy [centroid $free_sinks]
lassign [trunk_fan free] fan_net fan_xy
set feed [repeater_chain $fan_net clk_trunk_free $fan_xy $free_xy $repeater_step]
set free_net [add_buffer clk_tap_free $tap_cell $feed clk_core_free $free_xy]
# the ungated sinks lie all over the die, and one tree over them spread by 38 ps (307 to 345 ps at SS, 12/20
# trial): they are split in four by location, each part on a branch buffer at its centroid, balanced apart
set part 0
foreach group [bisect $free_sinks 2] {
  set branch_xy [centroid $group]
  set fan [add_buffer clk_fan_free_$part $tap_cell $free_net clk_fan_free_${part}_net [offset $free_xy 0 [expr {1.0 + $part}]]]
  set feed [repeater_chain $fan clk_branch_free_${part}_repeater $free_xy $branch_xy $repeater_step]
  set branch [add_buffer clk_branch_free_$part $tap_cell $feed clk_core_free_$part $branch_xy]
  foreach iterm $group { $iterm connect $branch }
  lappend tree_nets clk_core_free_$part
  incr part
}
puts "clock: [llength $free_sinks] ungated sinks on clk_core_free, in $part parts"

# triple width on M6 and M7, since the deck forbids even multiples of the minimum width on M4 to M7 (run 22's
# sign-off: 89 violations on a double-width trunk). A wire over 0.033 um wide needs 0.072 um to its neighbours on
# those layers, which double spacing (0.064) misses (run 38: 22 markers beside the reorder banks' trunk on M6)
create_ndr -name clock_trunk -spacing {M4:M5 *2 M6:M7 *3} -width {M4:M5 *1 M6:M7 *3}
foreach net [$block getNets] {
  if {[regexp {^clk_(core_trunk|trunk_.*|tap_.*)$} [$net getName]]} { assign_ndr -ndr clock_trunk -net [$net getName] }
}

# legal places for the trunk, then held
detailed_placement
set trunk_insts [list clk_trunk_root clk_tap_divider clk_tap_free u_clk_ctrl.u_core_mux.u_mux u_clk_ctrl.u_pix_mux.u_mux]
foreach region [dict keys $clock_regions] { lappend trunk_insts [format $gate_path $region] }
foreach name $trunk_insts { [find_inst $name] setPlacementStatus FIRM }
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_branch_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# trees below the gates, the ungated leaf net, clk_cfg and clk_pix; the trunk above them is left as placed
lappend tree_nets clk_cfg clk_pix_g
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tap_cell -buf_list $tree_cells -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]

# the tree builder can leave a sink on a branch net beside the buffers below it, which clocks it a level early (run
# 32: u_readout.scan_count[0] on a third-level buffer at 265.0 ps at SS, against 288.4 to 325.4 ps for the rest of
# the readout's tree, which set clk_core's skew); each such sink moves to the nearest leaf net of its tree
set moved 0
foreach tree_net $tree_nets {
  set leaves {}
  set strays {}
  foreach net [tree_leaf_nets $tree_net] {
    set sinks {}
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![is_clock_buffer $master]} {
        lappend sinks $iterm
        continue
      }
      # the tree builder's dummy loads drive nothing
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { set branch 1 }
    }
    if {$branch} { lappend strays {*}$sinks } else { lappend leaves $net }
  }
  if {![llength $leaves]} continue
  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    foreach net $leaves {
      lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $net
        set nearest_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $nearest
    incr moved
  }
}
puts "clock: $moved sinks moved from branch nets to leaf nets"

# macro clock pins are fed from their tree's root, through repeaters to a buffer of their own at the pin, and are
# brought to their domain's registers after balancing
# In run 19 each macro's run left the root net itself, and the rob banks' gate drove 18 pins: 94 ps of extracted wire
# delay before its registers' tree, against 12 ps estimated. The macros on a root net now go in groups of up to four by
# location, each group on a buffer beside the root's driver and a run to a buffer at the group's centroid.
set macro_buffer_cell BUFx12f_ASAP7_75t_SL
set macro_index 0
set macro_groups [dict create]
foreach pair $macro_pins {
  lassign $pair iterm net_name
  dict lappend macro_groups $net_name $iterm
}
set group_index 0
dict for {net_name iterms} $macro_groups {
  set root [$block findNet $net_name]
  set root_xy [[[$root getFirstOutput] getInst] getLocation]
  set levels [expr {int(ceil(log(max(1.0, [llength $iterms] / 4.0)) / log(2)))}]
  foreach group [bisect $iterms $levels] {
    set group_xy [centroid $group]
    set fan [add_buffer clk_macro_fan_$group_index $repeater_cell $root clk_macro_fan_${group_index}_net \
      [offset $root_xy 0 [expr {-1.0 - ($group_index % 4)}]]]
    set feed [repeater_chain $fan clk_macro_group_${group_index}_repeater $root_xy $group_xy $repeater_step]
    set group_net [add_buffer clk_macro_group_$group_index $repeater_cell $feed clk_macro_group_${group_index}_net $group_xy]
    foreach iterm $group {
      lassign [$iterm getAvgXY] found mx my
      if {!$found} { lassign [[$iterm getInst] getLocation] mx my }
      set macro_box [[$iterm getInst] getBBox]
      set buffer_x [expr {$mx <= ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - round(($macro_halo + 1.0) * $dbu) \
        : [$macro_box xMax] + round(($macro_halo + 0.5) * $dbu)}]
      set feed [repeater_chain $group_net clk_macro_${macro_index}_repeater $group_xy [list $buffer_x $my] $repeater_step]
      set output [add_buffer clk_macro_$macro_index $macro_buffer_cell $feed clk_macro_${macro_index}_net [list $buffer_x $my]]
      $iterm connect $output
      incr macro_index
    }
    incr group_index
  }
}

# balance the clk_core trees: delay buffers ahead of a tree's driver, or behind a gate ahead of the tree's own loads,
# so that each adds a known step and the macro feeds on the gated net keep their time; one buffer on the whole gated
# net added 50 ps to the banks' tree in a single step
estimate_parasitics -placement
# the target is the latest register of any tree before balancing, held fixed, and a tree takes only the whole steps
# (about 16 ps at SS) that keep its own latest register at or before it. Balanced by their means instead, trees with
# a wide spread ended up to 16 ps past the latest unbalanced tree (run 33's first tree: 356.2 ps against the
# walk's 343.5 ps), which set clk_core's insertion (run 32: 350.1 ps at SS)
set step_delay 16.0
set core_trees [lsearch -all -inline -not -regexp $tree_nets {^clk_(cfg|pix_g)$}]
set target ""
for {set round 0} {$round < 12} {incr round} {
  set latest {}
  foreach net $core_trees {
    lassign [group_latency $net] count low mean high
    dict set latest $net $high
    puts [format "balance %d: %-16s %5d sinks %6.1f %6.1f %6.1f ps" $round $net $count $low $mean $high]
  }
  if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $latest]] }
  set changed 0
  foreach net $core_trees {
    set steps [expr {min(4, int(floor(($target - [dict get $latest $net]) / $step_delay)))}]
    if {$steps <= 0} continue
    set driver [[[$block findNet $net] getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set tree_loads [lmap iterm [[$block findNet $net] getITerms] {
        expr {[$iterm isInputSignal] && ![string match clk_macro_fan_* [[$iterm getInst] getName]] ? $iterm : [continue]}
      }]
      set load_pins [lmap iterm $tree_loads {sta_pin $iterm}]
      for {set index 0} {$index < $steps} {incr index} {
        insert_buffer -net [[[lindex $tree_loads 0] getNet] getName] -load_pins $load_pins -buffer_cell $delay_cell \
          -location $location -buffer_name clk_balance_${round}_
      }
    } else {
      set clock_input [$driver findITerm A]
      set pin_name [$driver getName]/A
      for {set index 0} {$index < $steps} {incr index} {
        insert_buffer -net [[$clock_input getNet] getName] -load_pins [get_pins $pin_name] -buffer_cell $delay_cell \
          -location $location -buffer_name clk_balance_${round}_
      }
    }
    incr changed
  }
  estimate_parasitics -placement
  if {$changed == 0} break
}
foreach net {clk_cfg clk_pix_g} {
  puts [format "tree %-16s %5d sinks %6.1f %6.1f %6.1f ps" $net {*}[group_latency $net]]
}

# macro clocks: delay steps ahead of each macro's pin buffer bring it to the middle of its domain's register arrivals,
# and no further, since the skew check counts the macros and their runs can land either side of the registers
set spans [dict create clk_pix [list {*}[group_latency clk_pix_g]]]
set core_spans [lmap net $core_trees {group_latency $net}]
dict set spans clk_core [list 0 [tcl::mathfunc::min {*}[lmap span $core_spans {lindex $span 1}]] 0 \
  [tcl::mathfunc::max {*}[lmap span $core_spans {lindex $span 3}]]]
set macro_steps {}
foreach pair $macro_pins {
  lassign $pair iterm net_name
  lassign [dict get $spans [expr {$net_name eq "clk_pix_g" ? "clk_pix" : "clk_core"}]] count low mean high
  set latency [pin_latency $iterm]
  set steps [expr {max(0, min(8, int(floor((($low + $high) / 2.0 - $latency) / $step_delay))))}]
  lappend macro_steps $iterm $steps
  puts [format "macro %-40s %6.1f ps, %d steps toward %.1f ps" [[$iterm getInst] getName] $latency $steps \
    [expr {($low + $high) / 2.0}]]
}
foreach {iterm steps} $macro_steps {
  set pin_buffer [[[$iterm getNet] getFirstOutput] getInst]
  lassign [$pin_buffer getLocation] x y
  for {set index 0} {$index < $steps} {incr index} {
    insert_buffer -net [[[$pin_buffer findITerm A] getNet] getName] -load_pins [get_pins [$pin_buffer getName]/A] \
      -buffer_cell $delay_cell -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
      -buffer_name clk_macro_delay_
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {iterm steps} $macro_steps {
  puts [format "macro %-40s %6.1f ps" [[$iterm getInst] getName] [pin_latency $iterm]]
}
detailed_placement
save_stage tree
stage_time clock_tree $start
