source flow/hydrus_rpf/setup.tcl
source flow/lib/libs.tcl
set sdc $::env(CHECK_SDC)
set failures 0
proc verdict {name ok detail} {
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr ::failures }
}

# the text alone: nothing that reaches outside the hand-off
set handle [open $sdc]
set lines [split [read $handle] \n]
close $handle
set outside {}
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {(^|[\s;\[\x7b])source\s} $line]} { lappend outside "line $number sources a file" }
  if {[regexp {(^|[\s\[\x7b"])~?/[\w.-]} $line]} { lappend outside "line $number holds an absolute path" }
  if {[regexp {\$(::)?env\(|\$\{?(FLOW_HOME|PDK_ROOT|HOME|BUILD)\M|\mgetenv\M} $line]} {
    lappend outside "line $number refers to the environment"
  }
}
verdict self_contained [expr {![llength $outside]}] "[file tail $sdc]: [llength $outside] lines [lrange $outside 0 2]"

# a plain session: the kit's slow Liberty, the macros' Liberty and the view netlist
foreach lib [kit_liberty ss] { read_liberty $lib }
foreach macro $macros { read_liberty $lib_dir/$macro.lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
if {$failed} { append text "\n$message" }
set complaints [regexp -all -line {^(Warning|Error)\M.*$} $text]
verdict reads [expr {!$failed && $complaints == 0}] \
  "[file tail $sdc]: [expr {$failed ? "stopped" : "read"}], $complaints warnings or errors [string range [string trim $text] 0 300]"
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
verdict clocks [expr {[llength $clocks] > 0}] "[llength $clocks] clocks: $clocks"

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
