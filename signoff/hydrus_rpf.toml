include = "signoff/hydrus_rpf.limits.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/hydrus_rpf/synth/hydrus_rpf.v"
odb = "build/hydrus_rpf/$stage.odb"
gds = "build/hydrus_rpf/$stage.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/hydrus_rpf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hydrus_rpf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches 16 chains after global placement; the RTL leaves scan_in unread and scan_out low"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_arlen[2]", "m_axi_arlen[3]",
  "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the interface document fixes these AR fields, ARLEN is 3 or 0, and the AXI4-Lite responses are OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
  "s_axil_awprot", "s_axil_arprot"]
reason = "registers are word aligned, the protection fields are ignored, and OKAY and EXOKAY differ only in RRESP[0]"

[[timing.offset]]
name = ["u_clk_ctrl.divide$_SDFF_PN0_"]
reason = """the clk_cfg divider is clocked from a tap of its own ahead of the regional trees, so that clk_cfg meets its \
insertion limit of 420 ps; cfg_phase is a gate on this register and divider_hold_n[1], so that it agrees with clk_cfg from \
any power-up state, and its output budget is timed from the divider's own clock arrival"""

[power]
mode = "func"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out shows the last flop of a chain, which only the tester samples, and only in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["pix_vblank"]
to = ["u_clk_ctrl.u_vblank_sync.stage"]
reason = "pix_vblank is timed on clk_pix at the pins and enters the core through a two-stage synchronizer, for the blanking credit and the readout's parking only"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.frame_gray"]
reason = "the pixel side's frame count crosses in Gray code through two stages, and the core starts a frame at each change it sees"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.frame_left"]
reason = "a level latched at each counted rise, a pixel clock before the count steps, so the core sees it no later than the new count"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.read_gray", "u_egress_fifo.write_gray"]
gated_by = ["u_clk_ctrl.core_request", "u_clk_ctrl.u_rst_core_back_sync.q", "u_clk_ctrl.u_rst_pix_in_core_sync.q",
  "u_clk_ctrl.pix_request", "u_clk_ctrl.u_rst_pix_back_sync.q", "u_clk_ctrl.u_rst_core_in_pix_sync.q"]
reason = "the egress FIFO pointers cross in Gray code, the write pointer through three stages and the read pointer through two, and each side clears its synchronizers while its half is flushed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_pix_n"]
to = ["u_clk_ctrl.u_rst_core_sync.stage", "u_clk_ctrl.u_rst_cfg_sync.stage", "u_clk_ctrl.u_rst_pix_sync.stage",
  "u_rst_cfg_in_core_sync.stage"]
modes = ["func"]
reason = """each reset is asserted asynchronously at its pin and synchronized in its own domain on assertion and release; \
the configuration reset is also synchronized on clk_core, which masks the AXI4-Lite outputs while clk_cfg is stopped"""

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_ctrl.core_request", "u_clk_ctrl.pix_request", "u_clk_ctrl.u_rst_core_in_pix_sync.q", "u_clk_ctrl.u_rst_pix_in_core_sync.q"]
reason = "a reset of either side of the egress FIFO sets a request that is held until its copy returns through the other domain's two-stage synchronizer, and each side stays flushed until the returned copy drops, so both sides flush whatever the reset's length and the clock ratio"

# committed views equal the ones that make views builds from the final database

[[rebuilt]]
committed = "views/hydrus_rpf.lef"
built = "build/hydrus_rpf/views/hydrus_rpf.lef"

[[rebuilt]]
committed = "views/hydrus_rpf_ss.lib"
built = "build/hydrus_rpf/views/hydrus_rpf_ss.lib"

[[rebuilt]]
committed = "views/hydrus_rpf_ff.lib"
built = "build/hydrus_rpf/views/hydrus_rpf_ff.lib"

[[rebuilt]]
committed = "views/hydrus_rpf_func.sdc"
built = "build/hydrus_rpf/views/hydrus_rpf_func.sdc"

[[rebuilt]]
committed = "views/hydrus_rpf_shift.sdc"
built = "build/hydrus_rpf/views/hydrus_rpf_shift.sdc"

[[rebuilt]]
committed = "views/hydrus_rpf_pins.txt"
built = "build/hydrus_rpf/views/hydrus_rpf_pins.txt"

[[rebuilt]]
committed = "views/hydrus_rpf_trunk.txt"
built = "build/hydrus_rpf/views/hydrus_rpf_trunk.txt"
