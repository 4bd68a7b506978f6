# pin order from the port tables of the interface document
set tables [interface_ports doc/interface.rst]
set clock_ports [table_ports $tables "Clocks and resets"]
set axi [table_ports $tables "AXI4 read master*"]
set egress [table_ports $tables "Pixel egress*"]
set lite [table_ports $tables "AXI4-Lite slave*"]
set scan [table_ports $tables "Scan*"]

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set middle [expr {($core_x0 + $core_x1) / 2}]
set west_end [expr {$core_x0 + $edge_margin}]
set east_end [expr {$core_x1 - $edge_margin}]
set centre_gap 2.0

# south edge: read master west of the middle, core clock and reset in the middle, egress and pixel clock east of it
place_edge_pins [port_bits $axi] south $west_end [expr {$middle - $centre_gap}] $pin_layer
place_edge_pins [port_bits [select_ports $clock_ports {clk_core rst_core_n}]] south \
  [expr {$middle - $centre_gap}] [expr {$middle + $centre_gap}] $pin_layer
place_edge_pins [port_bits [concat $egress [select_ports $clock_ports {clk_pix rst_pix_n}]]] south \
  [expr {$middle + $centre_gap}] $east_end $pin_layer

# north edge: configuration, then scan
set north [concat $lite [select_ports $clock_ports {cfg_phase}] [drop_ports $scan scan_clk] \
  [select_ports $clock_ports {rst_cfg_n}] [select_ports $scan scan_clk]]
place_edge_pins [port_bits $north] north $west_end $east_end $pin_layer

# every port of the netlist has a row in the document
set documented [port_bits [concat {*}[dict values $tables]]]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  require {[lsearch -exact $documented [$bterm getName]] >= 0} "port [$bterm getName] is not in the interface document"
}
