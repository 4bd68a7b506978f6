source [file dirname [info script]]/setup.tcl
set corner $::env(JUDGE_CORNER)
set mode $::env(JUDGE_MODE)
set corners [list $corner]
source [file dirname [info script]]/../lib/session.tcl
source [file dirname [info script]]/../lib/report.tcl
source [file dirname [info script]]/../lib/timed_gates.tcl

# a closure round's database on its own extracted parasitics, one corner and mode a session as sign-off times them:
# setup and slew at SS, hold at FF
set stage $::env(JUDGE_STAGE)
set ::clock_tree_built 1
if {$mode eq "shift"} { read_kit_timed_gates } else { read_kit }
read_db $build_dir/$stage.odb
read_constraints [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(SDC)}]
read_spef $build_dir/$stage.spef

set check [expr {$corner eq "ss" ? "max" : "min"}]
set worst 1e9
dict for {clock values} [slack_by_clock $check] {
  if {$clock ne "unclocked"} { set worst [expr {min($worst, [lindex $values 0])}] }
}
require {$worst < 1e9} "judge: no clocked endpoint in $mode mode"
set results [list "${mode}_[expr {$check eq "max" ? "setup" : "hold"}]_ps [format %.1f [sta::time_sta_ui $worst]]"]

# the scan ports' case analysis hides their nets from the check, so it is lifted
if {$corner eq "ss" && $mode eq "func"} {
  unset_case_analysis [get_ports {test_mode scan_en scan_in*}]
  foreach kind {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -digits 1
    set text [sta::redirect_string_end]
    lappend results "${kind}_pins [llength [regexp -all -inline {\(VIOLATED\)} $text]]"
  }
}
set handle [open $report_dir/${stage}_judge_${mode}_$corner.txt w]
puts $handle [join $results \n]
close $handle
puts "judge $stage $mode $corner: [join $results {, }]"
