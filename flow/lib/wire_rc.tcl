# layer and wire RC for estimated parasitics: the platform's values, with capacitance raised to what run 35's
# extraction gave on the same nets against its global-route estimate (doc/physical.rst, wire calibration)
proc set_calibrated_rc {} {
  set handle [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
  set text [read $handle]
  close $handle
  set capacitance_scale {M2 1.10 M3 1.10 M4 1.20 M5 1.00 M6 1.20 M7 1.05 signal 1.15}
  set resistance_scale 1.05
  set applied 0
  foreach line [split $text \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
      if {[dict exists $capacitance_scale $layer]} {
        set_layer_rc -layer $layer -resistance [expr {$res * $resistance_scale}] \
          -capacitance [expr {$cap * [dict get $capacitance_scale $layer]}]
        incr applied
      } else {
        set_layer_rc -layer $layer -resistance $res -capacitance $cap
      }
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> res cap]} {
      set_wire_rc -signal -resistance [expr {$res * $resistance_scale}] \
        -capacitance [expr {$cap * [dict get $capacitance_scale signal]}]
      incr applied
    } elseif {[regexp {^set_(layer|wire)_rc } $line]} {
      eval $line
    }
  }
  require {$applied == 7} "the platform's RC file gave $applied of the 7 scaled values"
}
