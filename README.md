# Hydrus-RPF

Hydrus-RPF is the rotating plane fetcher of a phone display controller. It
reads a tiled ARGB surface through a 128-bit AXI4 read master, rotates it by
0, 90, 180 or 270 degrees with an optional mirror, and sends it to the
blender as two 40-bit pixels per pixel clock. It is built flat in ASAP7 at
900 MHz as one level, `hydrus_rpf`, with 22 SRAM macros. The specification
is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst).

![placed hydrus_rpf](runs/hydrus_rpf_placed.png)

The design is **not signed off**. The flow reaches placement in CI and a
first clock trunk and tree outside it. Routing, GDS and the whole sign-off
run are still open, and `clk_core` misses its setup target.

## Targets

Figures come from a clean checkout of commit ee2076e taken through `make ci` (run 5), and from the runs named in
[runs/runs.rst](runs/runs.rst). Placement figures use the placer's
estimated parasitics; clock figures use the first clock tree on an earlier
placement of the same transpose size. The SRAM views are typical only, so
every figure that passes through a macro is an estimate.

| target | required | measured | source | state |
|---|---|---|---|---|
| clk_core | 900 MHz, setup at SS with 5% OCV and 33 ps | WNS -415.7 ps, TNS -7,978 ps placed (121 endpoints); -329.3 ps after the first tree and repair on run 2's placement | run 5; runs/clock_tree.rst | open |
| clk_cfg | 450 MHz, divided on the block, timed both ways | WNS +365.4 ps placed | run 5 | met at placement |
| clk_pix | 350 MHz, asynchronous | WNS +844.5 ps placed | run 5 | met at placement |
| scan_clk | 100 MHz, shift only | shift SDC read and checked early; not timed after the tree | CI early check | open |
| hold at SS and FF, 10 ps | no negative slack | -121.8 ps clk_core after the first hold repair | runs/clock_tree.rst | open |
| insertion delay | 350 ps clk_core and clk_pix, 420 ps clk_cfg | SS: 385.4, 160.1, 387.5 ps; FF: 264.3, 97.9, 268.1 ps | runs/clock_tree.rst | clk_core open |
| skew per domain, regions included | 80 ps | SS: 46.5, 21.1, 55.3 ps; FF: 38.3, 10.3, 51.5 ps | runs/clock_tree.rst | met on the first tree |
| port budgets | AXI 555 ps, egress 1.14 ns, AXI4-Lite 1.0 ns | in the SDC by `at_mean_arrival`; sign-off's sdc check passes | CI early check | constrained, not yet timed after routing |
| SLVT share | at most 35% of cells | 20.0% placed, 21.1% after the tree | scripts/clock_report.tcl | met |
| gated clk_core flops | at least 90% | 96.7% (5,981 of 6,183) placed | scripts/clock_report.tcl | met |
| outline | about 1.6:1, long side south, 54% | 240.84 x 150.12 um, 1.604, 53.8% | CI floorplan check | met |
| routing layers | M1 to M7 | signals limited to M2 to M7 by the flow | CI floorplan check | not routed yet |
| static IR drop | at most 3% per rail | not run | | open |
| egress rate | 2 pixels per pixel clock | 2.000 | bench `test=workload` | met |
| issue rate | one burst per 4 core cycles | 4.000 cycles per burst | bench `test=issue` | met |
| size | about 50,000 placed instances | 58,286 placed cells at 4x2, the smallest transpose size | run 5; runs/transpose_size.rst | above the estimate |
| hand-off | GDS, netlist, SDC, pin order, trunk report | SDC of both modes and the pin order; no GDS yet | | open |

The testbench passes all twelve runs. Sign-off's mutation check catches 25
of 30 mutants against a bar of 26 and 20 of 20 in control logic; the
survivors and their causes are listed in signoff/pending. Every check that needs the routed
layout is listed there too, because the flow does not yet route.

## Running

The project needs the machine's EDA tools on the PATH (Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog) and the sign-off tool
`signoff`, which is the project's sign-off and is not part of the
repository. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | sign-off's lock, design, bench and mutants checks, beside synthesis, floorplan and placement with sign-off's early checks, the floorplan and scan target check, the gated-flop and SLVT check, and the reference model's self-test; it ends with a line of passed and failed steps |
| `make tree cts route final gds views trunk-report signoff-full` | the back end after placement, from flow/backend.mk; only tree and cts have been run so far |
| `make synth`, `make floorplan`, `make place` | one flow stage each; a stage reruns when the content of its inputs changes |
| `make model` | the Murphi models and the reference model's self-test (outside CI; needs the Debian package rumur, which `make -C model tools` installs) |
| `signoff run signoff/hydrus_rpf.toml --only design,bench` | the testbench on the RTL |

Build results go to `build/`, which should be a link to a folder outside
the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' simulation models |
| tb/ | the self-checking top-level testbench |
| model/ | reference model and Murphi models |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Tcl flow library (flow/lib/) and the block's stage scripts (flow/hydrus_rpf/) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, models, integration notes |
| runs/ | run table, run records and the layout picture |
