# times in ps and loads in fF, the units of the kit's Liberty

# clk_core
create_clock -name clk_core -period 1111.1 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_cfg, defined on the buffer after the divider flop because a generated clock on the flop itself stops the tree builder
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_pins u_clk_ctrl.u_cfg_buf/Y]
set_clock_uncertainty -setup 67 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# clk_pix
create_clock -name clk_pix -period 2857 [get_ports clk_pix]
set_clock_uncertainty -setup 86 [get_clocks clk_pix]
set_clock_uncertainty -hold 10 [get_clocks clk_pix]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have a typical view only
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# functional mode holds the scan controls low and stops the scan clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4 read master
set core_reference [at_mean_arrival clk_core]
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_reference -max 555 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 555 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# cfg_phase
set_output_delay {*}$core_reference -max [expr {0.2 * 1111.1}] [get_ports cfg_phase]
set_output_delay {*}$core_reference -min 0 [get_ports cfg_phase]

# AXI4-Lite slave and interrupt
set cfg_reference [at_mean_arrival clk_cfg]
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg_reference -max 1000 $axil_inputs
set_input_delay {*}$cfg_reference -min 0 $axil_inputs
set_output_delay {*}$cfg_reference -max 1000 $axil_outputs
set_output_delay {*}$cfg_reference -min 0 $axil_outputs

# the reset mask of the AXI4-Lite outputs is a clk_core register that changes only at the core edges that are clk_cfg
# edges, or where clk_cfg stops, so its paths to these outputs have a whole clk_cfg period (an assertion in hydrus_rpf
# holds the register to those edges)
set axil_masked [get_ports {s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid irq}]
set_multicycle_path -setup -start 2 -from [get_cells axil_open*] -to $axil_masked
set_multicycle_path -hold -start 1 -from [get_cells axil_open*] -to $axil_masked

# pixel egress
set pix_reference [at_mean_arrival clk_pix]
set pix_inputs [get_ports -filter "direction == input" pix_*]
set pix_outputs [get_ports -filter "direction == output" pix_*]
set_input_delay {*}$pix_reference -max 1140 $pix_inputs
set_input_delay {*}$pix_reference -min 0 $pix_inputs
set_output_delay {*}$pix_reference -max 1140 $pix_outputs
set_output_delay {*}$pix_reference -min 0 $pix_outputs

# resets are asserted asynchronously and reach the logic only through two-stage synchronizers in their own domain, so
# the wire to the first stage is bounded by a period instead of timed
set_input_delay {*}$core_reference 0 [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1111.1 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay {*}$cfg_reference 0 [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency 2222.2 -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
set_input_delay {*}$pix_reference 0 [get_ports rst_pix_n]
set_max_delay -ignore_clock_latency 2857 -from [get_ports rst_pix_n]
set_false_path -hold -from [get_ports rst_pix_n]

# clk_pix is asynchronous to the core clocks, and every crossing goes through a synchronizer or a Gray pointer, so its skew
# is bounded to one core period instead of being timed
set_max_delay -ignore_clock_latency 1111.1 -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks {clk_core clk_cfg}]
set_max_delay -ignore_clock_latency 1111.1 -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_pix]

# pix_vblank reaches the core through a synchronizer, after the blender's own output delay, so its bound is that delay
# plus one core period
set_max_delay -ignore_clock_latency [expr {1140 + 1111.1}] -from [get_ports pix_vblank] -to [get_clocks clk_core]

# scan outputs, driven by the last flop of each chain
set_output_delay {*}$core_reference -max [expr {0.2 * 1111.1}] [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
