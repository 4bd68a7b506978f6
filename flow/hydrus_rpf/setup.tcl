set design hydrus_rpf
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold flavours, flops and clock cells from the first
set vt_list {L R SL}
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}
set corners {ss ff}
set corner_tag {ss SS ff FF tt TT}
set macro_halo 1.08
set routing_layers {M2 M7}
set clock_routing_layers {M4 M7}
# share of each layer's tracks that global routing keeps for the detailed router, used by every global route
# (groute.tcl gives the reasons)
set route_reserve {M2-M3 0.20 M4-M7 0.10}
proc set_route_reserve {} {
  foreach {layers share} $::route_reserve { set_global_routing_layer_adjustment $layers $share }
}

# clock regions: gated net and the modules whose flops it clocks
set clock_regions {
  wt {net clk_core_wt modules {hydrus_walk hydrus_xlat}}
  ss {net clk_core_ss modules {hydrus_sched hydrus_scoreboard}}
  rp {net clk_core_rp modules {hydrus_rpath}}
  rb {net clk_core_rb modules {hydrus_rob_banks}}
  ro {net clk_core_ro modules {hydrus_readout hydrus_egress_fifo}}
}

# slew and capacitance are repaired to this many percent under their limits at every stage before routing, on the
# calibrated wire RC, so that the routed rounds have little left (run 35's last round added 861 slew buffers)
set slew_margin 20
