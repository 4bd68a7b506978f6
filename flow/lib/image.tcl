source [file dirname [info script]]/../hydrus_rpf/setup.tcl
source [file dirname [info script]]/libs.tcl
read_db $::env(IMAGE_ODB)
# cells and macros without the supply grid, which would hide them
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_PNG)
