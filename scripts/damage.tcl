read_db $::env(DAMAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fixed instances refuse to move, so the one found is released first
proc first {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
      return $inst
    }
  }
  error "no instance of $pattern"
}

switch $::env(DAMAGE) {
  macro_off_grid {
    set inst [first fakeram7_128x64]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 7}] $y
  }
  macro_facing_edge {
    set inst [first fakeram7_256x32]
    set before [[$inst getBBox] xMin]
    $inst setOrient R0
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $before - [[$inst getBBox] xMin]}] $y
  }
  bank_unpaired {
    set inst [first fakeram_256x64]
    $inst setOrient [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
  }
  pin_swap {
    foreach name {m_axi_arid[0] m_axi_arid[1]} { set pins($name) [lindex [[$block findBTerm $name] getBPins] 0] }
    set box0 [lindex [$pins(m_axi_arid\[0\]) getBoxes] 0]
    set box1 [lindex [$pins(m_axi_arid\[1\]) getBoxes] 0]
    set layer [$box0 getTechLayer]
    set rect0 [list [$box0 xMin] [$box0 yMin] [$box0 xMax] [$box0 yMax]]
    set rect1 [list [$box1 xMin] [$box1 yMin] [$box1 xMax] [$box1 yMax]]
    odb::dbBox_destroy $box0
    odb::dbBox_destroy $box1
    odb::dbBox_create $pins(m_axi_arid\[0\]) $layer {*}$rect1
    odb::dbBox_create $pins(m_axi_arid\[1\]) $layer {*}$rect0
  }
  clock_pin_moved {
    set bpin [lindex [[$block findBTerm clk_core] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] - 40 * $dbu}] [$box yMin] [expr {[$box xMax] - 40 * $dbu}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$rect
  }
  pin_on_west_edge {
    set bpin [lindex [[$block findBTerm irq] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set die [$block getDieArea]
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] $y [expr {[$die xMin] + $dbu / 2}] [expr {$y + 24}]
  }
  cell_in_halo {
    set macro [first fakeram_256x64]
    set box [$macro getBBox]
    set inst [first SDFH*]
    $inst setLocation [expr {[$box xMax] + $dbu / 4}] [$box yMin]
  }
  flop_without_scan {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] damage_plain_flop]
    $inst setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
    $inst setPlacementStatus PLACED
  }
  chain_clock_mixed {
    set chain_flop ""
    foreach iterm [[[$block findBTerm {scan_in[0]}] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set chain_flop [$iterm getInst] }
    }
    set other [[[$block findBTerm clk_pix] getNet] getName]
    set clock [[$chain_flop findITerm CLK] getNet]
    foreach net [$block getNets] {
      if {[$net getName] ne [$clock getName] && [string match clk_core_* [$net getName]]} { set other $net; break }
    }
    [$chain_flop findITerm CLK] connect $other
  }
  chain_ends_on_first_stage {
    set sync ""
    foreach inst [$block getInsts] {
      if {[string match *rst_core_sync.stage*0* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} { set sync $inst }
    }
    set out [$block findBTerm {scan_out[0]}]
    $out disconnect
    $out connect [[$sync findITerm QN] getNet]
  }
  enable_cut {
    set inst [first SDFH*]
    [$inst findITerm SE] connect [odb::dbNet_create $block damage_enable]
  }
  default { error "unknown damage $::env(DAMAGE)" }
}
write_db $::env(DAMAGE_OUT)
