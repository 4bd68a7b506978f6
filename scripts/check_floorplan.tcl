# settings come from the environment, so that a wrong one can be fed in to see a check fail
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set floorplan_odb [setting CHECK_FLOORPLAN build/hydrus_rpf/floorplan.odb]
set placed_odb [setting CHECK_PLACED build/hydrus_rpf/place.odb]
set hierarchy_file [setting CHECK_HIERARCHY build/hydrus_rpf/synth/hierarchy.tsv]
set interface_doc [setting CHECK_INTERFACE doc/interface.rst]
set target_utilization [setting CHECK_UTILIZATION 0.54]
set utilization_tolerance [setting CHECK_UTILIZATION_TOLERANCE 0.01]
set aspect_ratio [setting CHECK_ASPECT 1.6]
set aspect_tolerance [setting CHECK_ASPECT_TOLERANCE 0.03]
set halo [setting CHECK_HALO 1.08]
set chain_count [setting CHECK_CHAINS 16]
set top_layer [setting CHECK_TOP_LAYER M7]
set pin_layer [setting CHECK_PIN_LAYER M5]
set site_width [setting CHECK_SITE_WIDTH 0.054]
set row_height [setting CHECK_ROW_HEIGHT 0.27]
set parts [setting CHECK_PARTS floorplan]

set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# one database a run: openroad crashes reading a second one into the same session
proc open_odb {path} {
  read_db $path
}

# ports of the interface document by table, in document order (an own reading of the tables)
proc document_ports {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set tables {}
  set lines [split $text \n]
  for {set index 1} {$index < [llength $lines]} {incr index} {
    if {[regexp {^~~~+$} [lindex $lines $index]]} {
      set title [lindex $lines [expr {$index - 1}]]
      set rules 0
      for {set row [expr {$index + 1}]} {$row < [llength $lines] && $rules < 3} {incr row} {
        set line [lindex $lines $row]
        if {[regexp {^~~~+$} $line]} break
        if {[string match "====*" $line]} { incr rules; continue }
        if {$rules == 2 && [regexp {^(\w+)\s+(in|out)\s+(\d+)} $line -> port direction width]} {
          dict lappend tables $title [list $port $width]
        }
      }
    }
  }
  return $tables
}

proc expand {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name width
    if {$width == 1} { lappend bits $name } else { for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" } }
  }
  return $bits
}

proc table {tables prefix} {
  dict for {title ports} $tables {
    if {[string first $prefix $title] == 0} { return $ports }
  }
  error "no table '$prefix' in the interface document"
}

proc pick {ports names} {
  return [lmap name $names {lindex $ports [lsearch -index 0 $ports $name]}]
}

# floorplan, or its items on a later database of the same outline (layout), where the starting utilization is left
# to the floorplan database
if {"floorplan" in $parts || "layout" in $parts} {
open_odb [expr {"floorplan" in $parts ? $floorplan_odb : $placed_odb}]
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $die_area}]
if {"floorplan" in $parts} {
  verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "(cells %.0f + macros %.0f um2) / die %.0f um2 = %.3f, target %.2f" $cell_area $macro_area $die_area $utilization $target_utilization]
} else {
  puts [format "NOTE utilization not judged here: %.3f with fill, a starting figure judged on the floorplan database" $utilization]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $aspect_ratio) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, aspect %.3f, target %.2f with the long side south" [um [$die dx]] [um [$die dy]] $aspect $aspect_ratio]

# macros: inside the core, on the site and row grid, halo free of rows
set off_grid {}
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  set x [expr {[um [$box xMin]] - [um [$core xMin]]}]
  set y [expr {[um [$box yMin]] - [um [$core yMin]]}]
  if {abs($x / $site_width - round($x / $site_width)) > 1e-3 || abs($y / $row_height - round($y / $row_height)) > 1e-3} {
    lappend off_grid [$inst getName]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict macro_grid [expr {![llength $off_grid] && ![llength $outside]}] \
  "[llength $macros] macros, off the site and row grid: [llength $off_grid], outside the core: [llength $outside] [lrange [concat $off_grid $outside] 0 2]"

set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] - $halo_dbu + 1 && [$row_box xMin] < [$box xMax] + $halo_dbu - 1
        && [$row_box yMax] > [$box yMin] - $halo_dbu + 1 && [$row_box yMin] < [$box yMax] + $halo_dbu - 1} {
      incr intruding
    }
  }
}
verdict halo_rows [expr {$intruding == 0}] "rows reaching into a ${halo} um halo: $intruding"

# the signal pins of each macro face its logic: the pin side is not against the die edge; reorder banks face in pairs
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  return [expr {$mean < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
}
set facing_edge {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {($side eq "west" && [$box xMin] - [$core xMin] < $halo_dbu * 2) || ($side eq "east" && [$core xMax] - [$box xMax] < $halo_dbu * 2)} {
    lappend facing_edge [$inst getName]
  }
}
verdict macro_pins_inward [expr {![llength $facing_edge]}] "macros whose pins face the core edge: [llength $facing_edge] [lrange $facing_edge 0 3]"

set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]
set unpaired {}
foreach inst $banks {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set partner ""
  foreach other $banks {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} continue
    set gap [expr {$side eq "east" ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
    if {$gap > 0 && $gap < 20 * $dbu && [pin_side $other] ne $side} { set partner $other }
  }
  if {$partner eq ""} { lappend unpaired [$inst getName] }
}
verdict bank_pairs [expr {[llength $banks] == 16 && ![llength $unpaired]}] \
  "[llength $banks] banks, without a mirrored partner across a pin channel: [llength $unpaired]"

# pins: sides and order from the interface document
set tables [document_ports $interface_doc]
set clocks [table $tables "Clocks and resets"]
set scan [table $tables "Scan"]
set expected_south [concat [expand [table $tables "AXI4 read master"]] [expand [pick $clocks {clk_core rst_core_n}]] \
  [expand [table $tables "Pixel egress"]] [expand [pick $clocks {clk_pix rst_pix_n}]]]
set expected_north [concat [expand [table $tables "AXI4-Lite slave"]] [expand [pick $clocks cfg_phase]] \
  [expand [lmap port $scan {expr {[lindex $port 0] eq "scan_clk" ? [continue] : $port}}]] \
  [expand [pick $clocks rst_cfg_n]] [expand [pick $scan scan_clk]]]
set south {}
set north {}
set wrong_layer {}
set elsewhere {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layers [lmap bpin [$bterm getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]
  if {[lsort -unique $layers] ne $pin_layer} { lappend wrong_layer [$bterm getName] }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    lappend south [list $x [$bterm getName]]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend north [list $x [$bterm getName]]
  } else {
    lappend elsewhere [$bterm getName]
  }
}
set south [lmap pair [lsort -integer -index 0 $south] {lindex $pair 1}]
set north [lmap pair [lsort -integer -index 0 $north] {lindex $pair 1}]
verdict pins_south [expr {$south eq $expected_south}] "[llength $south] pins west to east, [llength $expected_south] expected in document order"
verdict pins_north [expr {$north eq $expected_north}] "[llength $north] pins west to east, [llength $expected_north] expected in document order"
verdict pins_placed [expr {![llength $elsewhere]}] "pins on the east or west edge or inside: [llength $elsewhere]"
verdict pin_layer [expr {![llength $wrong_layer]}] "pins off $pin_layer: [llength $wrong_layer]"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
foreach name [expand [table $tables "AXI4 read master"]] {
  set box [[$block findBTerm $name] getBBox]
  if {[$box xMax] > $middle} { lappend misplaced $name }
}
foreach name [concat [expand [table $tables "Pixel egress"]] clk_pix rst_pix_n] {
  set box [[$block findBTerm $name] getBBox]
  if {[$box xMin] < $middle} { lappend misplaced $name }
}
foreach name {clk_core rst_core_n} {
  set box [[$block findBTerm $name] getBBox]
  if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} { lappend misplaced $name }
}
verdict pin_halves [expr {![llength $misplaced]}] "read master west, egress east, core clock in the middle; misplaced: [llength $misplaced] [lrange $misplaced 0 3]"

# supply and signal layers stay at or below the top layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} { lappend above [$net getName]/[$layer getName] }
    }
  }
}
set pin_levels {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend pin_levels [$bterm getName] }
    }
  }
}
set grid_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set grid_top [expr {max($grid_top, [[$wire getTechLayer] getRoutingLevel])}]
    }
  }
}
verdict routing_layers [expr {![llength $above] && ![llength $pin_levels] && $grid_top == $top_level}] \
  "supply wires above $top_layer: [llength [lsort -unique $above]], pins above it: [llength $pin_levels], grid reaches level $grid_top of $top_level"

}

# placed design
if {"placed" in $parts} {
open_odb $placed_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_dbu [expr {round($halo * $dbu)}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set intruding {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $halo_dbu && [$box xMin] < [$mbox xMax] + $halo_dbu
        && [$box yMax] > [$mbox yMin] - $halo_dbu && [$box yMin] < [$mbox yMax] + $halo_dbu} {
      lappend intruding [$inst getName]
    }
  }
}
verdict halo_cells [expr {![llength $intruding]}] "placed cells inside a macro or its halo: [llength $intruding] [lrange $intruding 0 3]"

# synchronizer first stages, from the hierarchy map and the netlist
set sync_prefixes {}
set handle [open $hierarchy_file]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] path module
  if {$module eq "hydrus_sync"} { lappend sync_prefixes $path. }
}
close $handle
proc prefix_of {name prefixes} {
  set name [string map {\\ {}} $name]
  foreach prefix $prefixes { if {[string first $prefix $name] == 0} { return $prefix } }
  return ""
}
proc fanin_registers {net} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[$driver findITerm CLK] ne "NULL"} { lappend found $driver; continue }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next_nets [$input getNet] }
        }
      }
    }
    set nets $next_nets
  }
  return $found
}
# a synchronizer's stages share its path and clock; the first is the one that no other stage drives
set scan_flops {}
set plain_flops {}
set stages {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} { lappend scan_flops $inst }
  if {[string match DFF* $master]} { lappend plain_flops $inst }
  set prefix [prefix_of [$inst getName] $sync_prefixes]
  if {$prefix ne "" && [$inst findITerm CLK] ne "NULL"} {
    dict lappend stages "$prefix [[[$inst findITerm CLK] getNet] getName]" $inst
  }
}
set first_stages {}
dict for {key members} $stages {
  if {[llength $members] < 2} continue
  foreach inst $members {
    set inside [lmap source [fanin_registers [[$inst findITerm D] getNet]] {expr {$source in $members ? $source : [continue]}}]
    if {![llength $inside]} { dict set first_stages $inst 1 }
  }
}
verdict scan_replaced [expr {![llength $plain_flops] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops left without scan"

# trace each chain from its input port through SI and QN, across lockup latches and repair buffers, to an output port
proc scan_sink {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} { return [list cell [$iterm getInst]] }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next_nets [$out getNet] }
          }
        }
      }
    }
    set nets $next_nets
  }
  return {}
}
set chains {}
set seen {}
set broken {}
for {set index 0} {$index < 64} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} break
  set net [$bterm getNet]
  set chain {}
  set ended ""
  while {$net ne "NULL"} {
    lassign [scan_sink $net] kind sink
    if {$kind eq "port"} { set ended $sink; break }
    if {$kind eq ""} break
    if {[dict exists $seen $sink]} { lappend broken "loop at [$sink getName]"; break }
    dict set seen $sink 1
    lappend chain $sink
    set net [[$sink findITerm [expr {[string match DLL* [[$sink getMaster] getName]] ? "Q" : "QN"}]] getNet]
  }
  if {$ended ne "scan_out\[$index\]"} { lappend broken "scan_in\[$index\] ends at '$ended'" }
  lappend chains $chain
}
set stitched [llength [lmap inst $scan_flops {expr {[dict exists $seen $inst] ? $inst : [continue]}}]]
verdict scan_chains [expr {[llength $chains] == $chain_count && ![llength $broken] && $stitched == [llength $scan_flops]}] \
  "[llength $chains] chains of $chain_count, [llength $broken] broken [lrange $broken 0 1], $stitched of [llength $scan_flops] scan flops on a chain"

# a net reached from the port through buffers only
proc from_port {net port} {
  for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set lengths [lmap chain $chains {llength $chain}]
set mixed {}
set bad_end {}
set unenabled 0
foreach chain $chains index [lsearch -all $chains *] {
  set clock ""
  foreach inst $chain {
    if {[string match DLL* [[$inst getMaster] getName]]} { set clock ""; continue }
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$clock ne "" && $net ne $clock} { lappend mixed "chain $index at [$inst getName]" }
    set clock $net
    if {![from_port [[$inst findITerm SE] getNet] scan_en]} { incr unenabled }
  }
  if {[llength $chain] && [dict exists $first_stages [lindex $chain end]]} { lappend bad_end $index }
}
verdict scan_domains [expr {![llength $mixed]}] "clock changes inside a chain without a lockup latch: [llength $mixed] [lrange $mixed 0 1]"
verdict scan_ends [expr {![llength $bad_end] && [dict size $first_stages]}] \
  "[dict size $first_stages] synchronizer first stages, chains ending on one: [llength $bad_end]"
verdict scan_enable [expr {$unenabled == 0}] "scan flops whose SE is not on the scan enable: $unenabled"
puts "chain lengths: $lengths"
}

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
