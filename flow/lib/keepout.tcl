# cells below the M5 supply straps at the router's markers. Each strap of the core grid meets the M2 rails at every
# row edge through stacked vias M2 to M5, whose M3 and M4 pads take the tracks there; the markers that run 50's
# routing and run 51's closure rounds kept lay against such stacks, each beside a cell whose pins sat below the
# strap pair (doc/physical.rst)
set strap_layer M5
# kept free beyond each strap pair's outer edges: two placement sites
set strap_margin_um 0.108
# a cell counts for a marker when its outline comes this near the marker's box
set marker_reach_um 1.0

# the straps of the core grid over the rows: M5 wires of VDD and VSS, each widened by the margin
proc strap_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::strap_margin_um * $dbu)}]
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
        if {$layer eq "NULL" || [$layer getName] ne $::strap_layer || [$wire getDY] <= [$wire getDX]} { continue }
        foreach span $rows_y {
          if {[lindex $span 0] < [$wire yMax] && [lindex $span 1] > [$wire yMin]} {
            lappend boxes [list [expr {[$wire xMin] - $margin}] [$wire yMin] [expr {[$wire xMax] + $margin}] [$wire yMax]]
            break
          }
        }
      }
    }
  }
  require {[llength $boxes] > 0} "no $::strap_layer strap over the rows"
  return $boxes
}

proc boxes_meet {a b {reach 0}} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 - $reach < $bx1 && $ax1 + $reach > $bx0 && $ay0 - $reach < $by1 && $ay1 + $reach > $by0}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the router's markers in a report of detailed_route -output_drc: a list of {nets box}, the box in database units;
# stops on a report that it cannot read
proc read_markers {file} {
  require {[file exists $file]} "no marker report $file"
  set handle [open $file]
  set text [read $handle]
  close $handle
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set count [regexp -all {violation type:} $text]
  foreach {- srcs x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set nets [lmap {- name} [regexp -all -inline {net:(\S+)} $srcs] {set name}]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    lappend markers [list $nets $box]
  }
  require {[llength $markers] == $count} "$file: read [llength $markers] of $count markers"
  return $markers
}

# placed signal cells that have a pin on a signal net of a marker, come within the reach of that marker, and sit
# below a strap pair
proc marker_strap_cells {markers} {
  set block [ord::get_db_block]
  set reach [expr {round($::marker_reach_um * [$block getDbUnitsPerMicron])}]
  set straps [strap_boxes]
  set cells [dict create]
  foreach marker $markers {
    lassign $marker nets box
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} { continue }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} { continue }
        set cell [inst_box $inst]
        if {![boxes_meet $cell $box $reach]} { continue }
        foreach strap $straps {
          if {[boxes_meet $cell $strap]} { dict set cells [$inst getName] $inst; break }
        }
      }
    }
  }
  return [dict values $cells]
}

# moves CELLS out from below the straps into the nearest free sites, every other cell held where it is; the
# blockages over the straps last only for this legalization; returns the cells that moved
proc move_out_of_straps {cells} {
  if {[llength $cells] == 0} { return {} }
  set block [ord::get_db_block]
  set blockages {}
  foreach strap [strap_boxes] {
    foreach inst $cells {
      if {[boxes_meet [inst_box $inst] $strap]} { lappend blockages [odb::dbBlockage_create $block {*}$strap]; break }
    }
  }
  set before [dict create]
  foreach inst $cells { dict set before [$inst getName] [$inst getLocation] }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  set moved {}
  foreach inst $cells {
    foreach strap [strap_boxes] {
      require {![boxes_meet [inst_box $inst] $strap]} "[$inst getName] is still below a strap"
    }
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} { lappend moved $inst }
  }
  return $moved
}
