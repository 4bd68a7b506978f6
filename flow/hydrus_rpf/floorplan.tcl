source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/pins.tcl
set start [clock seconds]
file delete $report_dir/runtime.txt

set target_utilization 0.54
set aspect_ratio 1.6
set site_width 0.054
set row_height 0.27
set core_margin 1.08
set macro_pin_channel 9.72
# the read channel between the bank rows is the two halos and nothing more, so it holds no rows and carries
# routing only; at 8.64 um the scoreboard's array in the strip below the banks kept 367 router markers after 18
# passes (run 48b), and the 6.48 um that the strip gains routed globally with 2.6% less wire (run 48a)
set bank_read_channel 2.16
set edge_margin 2.16
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer M5

read_kit
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints $::env(SDC)

# die from the synthesized area at the target utilization
set std_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
# the height is the grid step nearest the aspect ratio and the width the largest grid step that keeps the utilization
# at or above the target, so the die never grows past the area that the target gives
set die_area [expr {($macro_area + $std_area) / $target_utilization}]
set height [expr {round(sqrt($die_area / $aspect_ratio) / $row_height / 4) * $row_height * 4}]
set width [expr {floor($die_area / $height / $site_width / 20) * $site_width * 20}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" $std_area $macro_area $width $height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

source [file dirname [info script]]/macros.tcl
check_macros $site_width $row_height

# keep-outs around the macros, rows cut to the halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/grid.tcl
check_supplies

set handle [open $report_dir/floorplan.txt w]
puts $handle [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ndie_width_um %.3f\ndie_height_um %.3f" \
  $std_area $macro_area $width $height]
close $handle

save_stage floorplan
stage_time floorplan $start
