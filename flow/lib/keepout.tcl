# placement keep-outs below the M5 supply straps in the strip below the reorder banks' southern row, where the
# scoreboard's slot array sits: each strap meets the M2 rails at every row edge through stacked vias M2 to M5, whose
# M3 and M4 pads take the tracks there, and every router marker of runs 50 and 51 sat against such a stack of a VSS
# strap in that array (doc/physical.rst)
set strap_keepout_layer M5
# kept free beyond each strap pair's outer edges: two placement sites
set strap_keepout_margin_um 0.108
# the strip ends this far below the lowest reorder bank (its halo)
set strap_keepout_bank_master fakeram_256x64
set strap_keepout_bank_gap_um 1.08

# the straps of the core grid in the strip: M5 wires of VDD and VSS that cross standard-cell rows there
proc strap_keepout_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::strap_keepout_margin_um * $dbu)}]
  set strip_top {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::strap_keepout_bank_master} {
      set y [[$inst getBBox] yMin]
      if {$strip_top eq "" || $y < $strip_top} { set strip_top $y }
    }
  }
  require {$strip_top ne ""} "no $::strap_keepout_bank_master macro"
  set strip_top [expr {$strip_top - round($::strap_keepout_bank_gap_um * $dbu)}]
  set rows_y {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows_y [list [$box yMin] [$box yMax]]
  }
  set boxes {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    require {$net ne "NULL"} "no supply net $name"
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} { continue }
        set layer [$wire getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $::strap_keepout_layer} { continue }
        if {[$wire getDY] <= [$wire getDX]} { continue }
        set over_rows 0
        foreach span $rows_y {
          if {[lindex $span 0] < [$wire yMax] && [lindex $span 1] > [$wire yMin]} { set over_rows 1; break }
        }
        if {$over_rows && [$wire yMin] < $strip_top} {
          lappend boxes [list [expr {[$wire xMin] - $margin}] [$wire yMin] [expr {[$wire xMax] + $margin}] \
            [expr {min([$wire yMax], $strip_top)}]]
        }
      }
    }
  }
  return $boxes
}

# hard placement blockages over the boxes, cut round the fixed cells (the taps) that the floorplan put there, so
# that every cell stays legal; returns the count of blockages
proc create_strap_keepouts {} {
  set block [ord::get_db_block]
  set boxes [strap_keepout_boxes]
  require {[llength $boxes] > 0} "no $::strap_keepout_layer strap over the rows"
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![$inst isBlock]} { lappend fixed [$inst getBBox] }
  }
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    # fixed cells inside the box, by their lower edge
    set cuts {}
    foreach bbox $fixed {
      if {[$bbox xMin] < $x1 && [$bbox xMax] > $x0 && [$bbox yMin] < $y1 && [$bbox yMax] > $y0} {
        lappend cuts [list [$bbox yMin] [$bbox yMax] [$bbox xMin] [$bbox xMax]]
      }
    }
    set y $y0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cy0 cy1 cx0 cx1
      if {$cy0 > $y} { odb::dbBlockage_create $block $x0 $y $x1 $cy0; incr count }
      set top [expr {min($cy1, $y1)}]
      set bottom [expr {max($cy0, $y0)}]
      if {$cx0 > $x0} { odb::dbBlockage_create $block $x0 $bottom $cx0 $top; incr count }
      if {$cx1 < $x1} { odb::dbBlockage_create $block $cx1 $bottom $x1 $top; incr count }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y1} { odb::dbBlockage_create $block $x0 $y $x1 $y1; incr count }
  }
  return $count
}

# removes every placement blockage; returns their count
proc remove_strap_keepouts {} {
  set block [ord::get_db_block]
  set count 0
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr count
  }
  return $count
}
