source [file dirname [info script]]/setup.tcl

set synth_corner ss
set synth_period_ps 1111
# DFFHQx4 has no scan twin, and the platform's own exclusions apply
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
# the synchronizer stays whole as well, or its last stage takes the name of the net that it drives outside
set synth_units {hydrus_regs hydrus_walk hydrus_xlat hydrus_sched hydrus_scoreboard hydrus_rpath hydrus_rob_banks
  hydrus_readout hydrus_egress_fifo hydrus_clk_ctrl hydrus_sync}

source [file dirname [info script]]/../lib/synth.tcl
