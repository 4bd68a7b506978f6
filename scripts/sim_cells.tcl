source [file dirname [info script]]/../flow/hydrus_rpf/setup.tcl
source [file dirname [info script]]/../flow/lib/libs.tcl
yosys -import

# cell functions from the typical Liberty of every flavour
# the clock gates have no function there and are modelled in tb/clock_gate_model.v
foreach lib [kit_liberty tt] {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(SIM_CELLS)
