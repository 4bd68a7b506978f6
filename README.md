# Hydrus-RPF

Hydrus-RPF is the rotating plane fetcher of a phone display controller. It
reads a tiled ARGB surface through a 128-bit AXI4 read master, rotates it by
0, 90, 180 or 270 degrees with an optional mirror, and sends it to the
blender as two 40-bit pixels per pixel clock. It is built flat in ASAP7 at
900 MHz as one level, `hydrus_rpf`, with 22 SRAM macros. The specification
is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst), the physical design in
[doc/physical.rst](doc/physical.rst) and the hand-off in
[doc/integration.rst](doc/integration.rst).

![final hydrus_rpf, run 40](runs/hydrus_rpf_final.png)

Release 1.0 is commit a79fc68. Run 41 signs it off: `make signoff
THREADS=12` on a clean checkout of a79fc68 with an empty build folder gave
SIGNOFF PASS with 30 checks passed and every own step passing, and
`signoff run signoff/hydrus_rpf.toml --release` on the same build passed
(runs/release.rst).

Release 1.1 adds the FAULT_TILE register (0x03C), which holds the surface
tile coordinates of the first tile that faulted, and changes ID to
0x5250_0110. It is an ECO on release 1.0's final database: rtl/, tb/,
the constraints and the flow stay at release 1.0, the RTL and testbench
change is [eco/fault_tile.patch](eco/fault_tile.patch), applied to a
copy, and [eco/fault_tile.tcl](eco/fault_tile.tcl) adds the new cells to
the 1.0 layout with its pins, outline and cells in place. It has its own
sign-off configuration, signoff/hydrus_rpf_eco.toml, with the same
limits and a frozen table. The ECO is described in
[runs/eco.rst](runs/eco.rst). Run 42 built the ECO on run 41's 1.0
build at 12 threads, and `signoff run signoff/hydrus_rpf_eco.toml`
gave SIGNOFF PASS with 30 checks passed; the release run of 1.1 is
recorded in runs/release.rst.

## Targets

Figures are from run 41's `make signoff` (clean checkout of a79fc68, 12
threads) unless the row says otherwise. Sign-off times one corner a session on parasitics extracted
with the kit's rules. The SRAM views are typical only, so every figure
that passes through a macro is an estimate. Earlier runs are in
[runs/runs.rst](runs/runs.rst) and [runs/history.md](runs/history.md).

| target | required | run 41 | state |
|---|---|---|---|
| clk_core | 900 MHz, setup at SS with 5% OCV and 33 ps | +12.5 ps at SS, +142.2 at TT, +212.6 at FF; worst path `m_axi_rvalid` into `u_rpath.pt_data[100]` | met |
| clk_cfg | 450 MHz, divided on the block, timed both ways | met in sign-off's slack check at every corner | met |
| clk_pix | 350 MHz, asynchronous | met in sign-off at every corner | met |
| scan_clk | 100 MHz, shift only | setup +7,042.6 ps at SS in sign-off's shift mode | met |
| hold at SS, TT and FF | no negative slack, 10 ps uncertainty | func +33.0, +17.7, +10.1 ps; shift +18.7, +17.7, +10.1 ps | met |
| insertion delay | 350 ps clk_core and clk_pix, 420 ps clk_cfg | SS: 341.9, 133.9, 381.5 ps; FF: 235.3, 85.3, 253.6 ps (trunk report) | met |
| skew per domain, regions included | 80 ps | SS: 74.8 ps for clk_core, 3.4 for clk_pix, 14.1 for clk_cfg; FF: 53.4, 3.9, 13.5 ps | met |
| port budgets | AXI 555 ps, egress 1.14 ns, AXI4-Lite 1.0 ns | in the SDC of both modes; met in sign-off's slack and clocks checks | met |
| SLVT share | at most 35% of cells | 21.9% (11,588 of 52,880) | met |
| gated clk_core flops | at least 90% | 95.0% (6,254 of 6,581 register clock pins) | met |
| outline | about 1.6:1, long side south, 54%; die at most 34,600 um2, aspect 1.55 to 1.65 | 234.36 x 146.88 um, 34,422.8 um2, aspect 1.596, 54.0% at the floorplan | met |
| routing layers | M1 to M7 for signals | signals on M2 to M7, grid to M7, global route overflow 0, 0 router markers, sign-off's routing check passed | met |
| static IR drop | at most 3% per rail | 1.94% (13.6 mV, VSS), 1.74% (VDD) at 103.7 mW | met |
| egress rate | 2 pixels per pixel clock | 2.000 (bench, test=workload) | met |
| issue rate | one burst per 4 core cycles | 4.000 cycles per burst (bench, test=issue) | met |
| size | about 50,000 placed instances | 53,045 placed cells by sign-off's count (50,930 at placement in run 35) | 6.1% over the estimate |
| scan shift | every chain shifts | 16 chains, 1,220 shift cycles (`make scan-sim` on the final database) | met |
| reset | no control output unknown after reset | 600 core cycles checked (`make fourstate`) | met |
| hand-off | GDS, netlist, SDC of both modes, pin order, trunk report | `make views` builds GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF, both SDCs, the pin order and the trunk report; the SDC and pin order checks pass; text views in views/ from run 40, compared with run 41's by sign-off | released |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; `--release` passed | met |

The testbench passes all twelve runs, and the qos run also checks the
landed frontier at 90 and 270 degrees against ARQOS with no overstatement
allowed. Sign-off's coverage check gives
99.9% of lines and 99.4% of branches, and the mutation check catches 27
of 30 mutants (one set aside by its rule) and 20 of 20 in control logic
(one more proved equivalent), on the RTL of 7fba973 in run 41's sign-off. The survivors change no
output that a test can see:

| mutant | change | why no run sees it |
|---|---|---|
| 8 | `free_seen` stuck at 1 in the clock control | ss and ro then close only when the plane stops, which costs power and changes no output |
| 11, 14 | a bank's or a coordinate macro's clock inverted | every macro input comes from a register, so the falling edge samples what the next rising edge would; reads of one macro on consecutive cycles do not occur at the 4x2 size |


Known weaknesses:

- Only the shift mode of scan is constrained; there is no capture-mode
  SDC, test pattern or fault coverage figure.
- The routing sessions of a closure round can meet a pin without an
  access point on a scan flop that the round did not change (run 35,
  and run 36's second round); pin access finds points for every pin,
  and the cause is not found. The round then routes every net along its
  stored guides. Runs 37 to 41 met none.
- The router reads a kept wire of a net with a non-default rule at the
  layer's default width, so the closure rounds route with the trunk
  rules' spacing raised by the width's excess (runs/closure.rst); a
  later change to the trunk's rule must keep that in view.
- The SRAM views are typical only, so macro timing and power are
  estimates.

## Running

The project needs the machine's EDA tools on the PATH (Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog) and the sign-off tool
`signoff`, which is the project's sign-off and is not part of the
repository. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, beside synthesis, floorplan and placement with sign-off's early checks, the floorplan and scan target check, the gated-flop and SLVT check, the four-state and scan shift simulations and the reference model's self-test; it ends with a line of passed and failed steps (about 6 minutes on a clean checkout of a79fc68 with an empty HOME; 6 passed, 0 failed) |
| `make resize tree scan-clock cts groute route close final views trunk-report` | the back end after placement (flow/backend.mk, flow/views.mk); `make close` runs the closure rounds on the routed database with their stop rule |
| `make image`, `make image-final` | the pictures of the placed and the final block in runs/ |
| `make signoff THREADS=12` | the whole 1.0 flow to the final database (about 100 minutes at 12 threads; the flow repeats exactly at a fixed thread count), then every step even after a failure: the views with their SDC and pin order checks, `signoff run`, the trunk report, the floorplan check, both simulations and the gated-flop and SLVT check; beside those checks the 1.1 ECO to its final database, then the same steps for it (`make eco-signoff`); it fails at the end if any step failed |
| `make eco-src`, `make eco-synth`, `make eco-final`, `make eco-views` | the 1.1 copy of rtl/ and tb/ with the patch applied, its synthesis, the ECO on the 1.0 final database through routing, closure and the final stage (eco/eco.mk), and its views |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation; `make fourstate-fails` and `make scan-sim-fails` show each failing on a bad input |
| `make synth`, `make floorplan`, `make place` | one flow stage each; a stage reruns when the content of its inputs changes |
| `make model` | the Murphi models and the reference model's self-test (outside CI; needs the Debian package rumur, which `make -C model tools` installs) |
| `signoff run signoff/hydrus_rpf.toml --only design,bench` | the testbench on the RTL; for release 1.1, `make eco-src` and then `signoff run signoff/hydrus_rpf_eco.toml --only design,bench` |

Build results go to `build/`, which should be a link to a folder outside
the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| views/ | text views for integration (LEF, Liberty, SDC, pin order, trunk report), generated by `make views-commit`; views/eco/ holds release 1.1's own, from `make eco-views-commit` |
| eco/ | release 1.1: the RTL and testbench patch, the ECO stage and its closure driver |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' simulation models |
| tb/ | the self-checking top-level testbench |
| model/ | reference model and Murphi models |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Tcl flow library (flow/lib/) and the block's stage scripts (flow/hydrus_rpf/) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, models, integration notes |
| runs/ | run table, run records and the layout picture |
