# times in ps and loads in fF, the units of the kit's Liberty

# scan_clk reaches every clock root through the test muxes
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# shift mode selects scan_clk at the roots, opens the gates and shifts the chains, with the functional clocks stopped
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_ports clk_pix]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# the tester drives and samples every other pin on scan_clk as well
set scan_reference [at_mean_arrival scan_clk]
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core clk_pix scan_clk test_mode scan_en}} { lappend tester_inputs $port }
}
set_input_delay {*}$scan_reference -max 2000 $tester_inputs
set_input_delay {*}$scan_reference -min 0 $tester_inputs
set_output_delay {*}$scan_reference -max 2000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]
