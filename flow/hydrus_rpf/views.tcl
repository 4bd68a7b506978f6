source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corners [list $corner]
source [file dirname [info script]]/../lib/session.tcl

# the first line of every committed view says where it comes from
proc mark_generated {path first_line} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set handle [open $path w]
  puts $handle $first_line
  puts -nonewline $handle $text
  close $handle
}
set origin $::env(VIEW_ORIGIN)

# one corner a session: with several loaded, a fast view takes the slow corner's clock-to-output
set view_dir $build_dir/views
file mkdir $view_dir
read_kit
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $build_dir/final_$corner.spef

# one SDC a mode, from the slow session, since the port delays take their reference register at the session's corner
if {$corner eq "ss"} {
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
  mark_generated $view_dir/${design}_$mode.sdc "# $origin"
}

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
  mark_generated $view_dir/${design}_$corner.lib "/* $origin */"
}

if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  mark_generated $view_dir/$design.lef "# $origin"
  write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$design.v

  # pin order: west to east along the south edge, then along the north edge
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMin] == [$die yMin]} {
          set edge south
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
        } elseif {[$box xMax] == [$die xMax]} {
          set edge east
        } else {
          set edge inside
        }
        set along [expr {$edge in {south north} ? $x : $y}]
        lappend pins [list [lsearch {south north west east inside} $edge] $along $edge [$bterm getName] \
          [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set handle [open $view_dir/${design}_pins.txt w]
  puts $handle "# $origin"
  puts $handle [format "die_um %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {$value / double($dbu)}}]]
  puts $handle [format "%-22s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
  foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin rank along edge name layer x y
    puts $handle [format "%-22s %-6s %-6s %10.3f %10.3f" $name $edge $layer [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
  close $handle
}
