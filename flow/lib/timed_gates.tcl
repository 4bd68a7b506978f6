# The kit's clock gates pass the clock only "when ENA + !ENA * SE", so under case analysis that holds SE at 1 (shift
# mode) the timer passes no rising edge through them and leaves every register behind a gate untimed. Sessions that
# time shift mode read a run-time copy of the sequential Liberty, written under the build folder, without that
# condition on the arc; every other line of the kit's file is kept.
proc timed_gate_liberty {file} {
  global build_dir
  set name [file tail $file]
  set copy $build_dir/liberty/$name
  file mkdir [file dirname $copy]
  set handle [open $file]
  set text [read $handle]
  close $handle
  # the condition on the gate's clock-to-output arc; the same condition on its internal power stays
  set kept "timing_type : combinational_fall;"
  set arc "$kept\n        when : \"(ENA) + (!ENA * SE)\";"
  set length [string length $text]
  set text [string map [list $arc $kept] $text]
  set count [expr {($length - [string length $text]) / ([string length $arc] - [string length $kept])}]
  require {$count > 0} "$file has no clock gate condition to lift"
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# read_kit, with the sequential views replaced by their copies
proc read_kit_timed_gates {} {
  global corners lib_dir macros
  foreach lef [kit_lef] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty $corner] {
      if {[string match *_SEQ_* [file tail $lib]]} { set lib [timed_gate_liberty $lib] }
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}
