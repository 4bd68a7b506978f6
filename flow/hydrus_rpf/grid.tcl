# straps in um
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.5}
set grid_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set grid_m7 {width 0.544 spacing 0.192 pitch 10.8 offset 3.0}
set grid_macro_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set grid_v6_cut_pitch {0.34 0.08}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7, pins on M7
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7} {
  set strap [set grid_[string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 arrays at the default pitch break the kit's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $grid_v6_cut_pitch

# macros: their M4 supply bars reach the core grid through M5 straps
define_pdn_grid -macro -cells $macros -name macro -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macro -layer M5 -width [dict get $grid_macro_m5 width] -spacing [dict get $grid_macro_m5 spacing] \
  -pitch [dict get $grid_macro_m5 pitch] -offset [dict get $grid_macro_m5 offset]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen
