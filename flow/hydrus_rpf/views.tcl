source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corners [list $corner]
source [file dirname [info script]]/../lib/session.tcl

# one corner a session: with several loaded, a fast view takes the slow corner's clock-to-output
set view_dir $build_dir/views
file mkdir $view_dir
read_kit
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
read_spef $build_dir/final_$corner.spef
write_sdc $view_dir/${design}_${mode}_$corner.sdc

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
  file copy -force $build_dir/final_$corner.spef $view_dir/${design}_$corner.spef
}
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $view_dir/$design.v
}
