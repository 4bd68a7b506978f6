# Hydrus-RPF

Hydrus-RPF is the rotating plane fetcher of a phone display controller. It
reads a tiled ARGB surface through a 128-bit AXI4 read master, rotates it by
0, 90, 180 or 270 degrees with an optional mirror, and sends it to the
blender as two 40-bit pixels per pixel clock. It is built flat in ASAP7 at
900 MHz as one level, `hydrus_rpf`, with 22 SRAM macros. With one level
there is no hierarchy to time across, so the block's own timing is its flat
timing and the IR-drop limit is not shared out. The specification
is in [doc/specification.rst](doc/specification.rst), the ports and
registers in [doc/interface.rst](doc/interface.rst).

![final hydrus_rpf, run 20](runs/hydrus_rpf_final.png)

The design is **not signed off**. CI takes the block through synthesis,
floorplan and placement. Outside CI, run 20 took the RTL of this commit
from run 17's placement through the clock tree, global routing and five
passes of detailed routing, which left 2,654 router markers, to a final
database and GDS. The whole `signoff run --record` on it ends SIGNOFF
OPEN: 21 checks pass, and rtl, routing, drc, lvs, slack, clocks and
electrical are open with the figures in signoff/pending (see
[runs/signoff_run.rst](runs/signoff_run.rst)). `clk_core` misses its
insertion delay and skew limits and its setup at SS. The timing ECO on
run 20's routed database (run 21) took setup from -123.7 to -27.4 ps on
its own estimate, but its detailed routing stopped in the third pass on
a pin without an access point, so no final database comes from it yet.

## Targets

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). Run
20 is this commit's RTL and flow (RTL frozen at 0e64094) through the
final database and GDS, started from run 17's placement at the resize
stage; runs 17 and 19 are the earlier flow. Final figures are on parasitics extracted with the kit's rules;
the flow's own timing reports load both corners in one session, while
sign-off times one corner a session. CI figures are from `.ci/run` on a
clean checkout of commit 8d9bf97 with an empty HOME (6 passed, 0 failed,
17 minutes on the idle machine). The
SRAM views are typical only, so every figure that passes through a
macro is an estimate.

| target | required | measured | source | state |
|---|---|---|---|---|
| clk_core | 900 MHz, setup at SS with 5% OCV and 33 ps | +45.5 ps placed (run 17); +23.0 ps after the tree and its repair; -106.2 ps at global route; -206.9 ps on 109 endpoints in sign-off's timing | run 20 | open |
| clk_cfg | 450 MHz, divided on the block, timed both ways | +513.8 ps extracted | run 20 | met in the flow's report |
| clk_pix | 350 MHz, asynchronous | +847.5 ps extracted | run 20 | met in the flow's report |
| scan_clk | 100 MHz, shift only | sign-off's shift mode: setup +7,230.0 ps at SS; hold in the next row | run 20 | setup met |
| hold at SS and FF, 10 ps | no negative slack | sign-off: func -21.9 ps at SS on 6 endpoints, -35.5 ps at FF on 23; shift -19.4 ps at SS on 6, -51.7 ps at FF on 210 | run 20 | open |
| insertion delay | 350 ps clk_core and clk_pix, 420 ps clk_cfg | SS: 421.4, 139.0, 399.2 ps; FF: 303.8, 87.9, 265.0 ps | run 20, `make trunk-report TRUNK_STAGE=final` | clk_core open at SS |
| skew per domain, regions included | 80 ps | SS: 134.8, 6.2, 15.2 ps; FF: 107.9, 6.2, 14.1 ps | run 20, `make trunk-report TRUNK_STAGE=final` | clk_core open |
| port budgets | AXI 555 ps, egress 1.14 ns, AXI4-Lite 1.0 ns | in the SDC by `at_mean_arrival` | CI | see runs/signoff_run.rst |
| SLVT share | at most 35% of cells | 22.1% of the final cells | `scripts/clock_report.tcl`, run 20 | met |
| gated clk_core flops | at least 90% | 95.0% (6,174 of 6,502) | `scripts/clock_report.tcl`, run 20 | met |
| outline | about 1.6:1, long side south, 54% | 235.44 x 146.88 um, 1.603, 53.8% | CI floorplan check | met |
| routing layers | M1 to M7 | signals on M2 to M7, grid to M7; global route overflow 0; 2,654 router markers after five passes | run 20 | open |
| static IR drop | at most 3% per rail | 2.24% (15.7 mV) at 103.6 mW, fed over the M7 pins | sign-off's ir, run 20 | met |
| egress rate | 2 pixels per pixel clock | 2.000 | bench `test=workload` | met |
| issue rate | one burst per 4 core cycles | 4.000 cycles per burst | bench `test=issue` | met |
| size | about 50,000 placed instances | 51,043 placed cells at 4x2, the size nearest the estimate; 56,068 after the tree and repairs | CI, run 20 | 2.1% over the estimate at placement |
| scan shift | every chain shifts | 16 chains pass on the placed database (CI) and on run 20's final database | `make scan-sim` | met |
| reset | no control output unknown after reset | 600 core cycles checked | `make fourstate`, CI | met on the synthesized netlist |
| hand-off | GDS, netlist, SDC, pin order, trunk report | GDS, netlist and SPEF of run 20 by `make final`; `make views`: Liberty at SS and FF (one session a corner, from the SDC without the board's driving cell), abstract LEF, netlist, SPEF and the SDC of both modes; the trunk report | run 20 | built |

The testbench passes all twelve runs. Sign-off's coverage check gives
99.9% of lines and 99.4% of branches, and the mutation check catches 26
of 30 mutants (bar 26) and 19 of 20 in control logic. The survivors
change no output that a test can see:

| mutant | change | why no run sees it |
|---|---|---|
| 8 | `free_seen` stuck at 1 in the clock control | ss and ro then close only when the plane stops, which costs power and changes no output |
| 10 | one address bit of a translation way inverted at the macro | reads and writes pass the same pin, so only the sets are renumbered |
| 11, 14 | a bank's or a coordinate macro's clock inverted | every macro input comes from a register, so the falling edge samples what the next rising edge would; reads of one macro on consecutive cycles do not occur at the 4x2 size |
| 90 | the egress skid entry also loaded while empty | the entry is read only while it is valid, and every load that sets valid is unchanged |

Sign-off's equivalence proofs of the survivors did not finish within its
time limit, so none is set aside as proved.

Run 20's whole sign-off (`signoff run signoff/hydrus_rpf.toml --record`,
on 7 cores, 37 minutes) passes lock, design, bench, coverage, mutants,
size, structure, equiv, crossings, gatesim, placement, macros, grid,
power, ir (2.24% drop), corners, parasitics, sdc, constrained,
exceptions and goals; antenna (the kit has no antenna rules), frozen,
rebuilt, levels and faults have nothing to judge. Open: slack (setup
-206.9 ps at SS, hold in both modes), clocks (port registers up to
141.3 ps from the mean against 55.6 ps; clock pin slew 103.4 ps at TT
against 60 ps), electrical (slew on 1,099 pins at SS, most on
`test_mode`'s net and the scoreboard's fault flags), routing (2,649
markers), drc (256 violations) and lvs (257 shorts where routing
stopped). The rtl check cannot read this RTL: its reader maps the
register arrays as memories, which alone took 32 minutes and a 4.6 GB
netlist in run 19, and in run 20 its process grew to 17.8 GB beside the
other checks and was killed for memory; the flow reads the arrays as
registers. Details are in [runs/signoff_run.rst](runs/signoff_run.rst).

## RTL freeze

The RTL is frozen at commit 0e64094. Coverage runs in CI from this
commit on. At 54% starting utilization the outline is 235.44 x 146.88 um
(34,581 um2). A later RTL change needs a reason from a report, a review
or a failing test, recorded in runs/.

## Running

The project needs the machine's EDA tools on the PATH (Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog) and the sign-off tool
`signoff`, which is the project's sign-off and is not part of the
repository. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, beside synthesis, floorplan and placement with sign-off's early checks, the floorplan and scan target check, the gated-flop and SLVT check, the four-state and scan shift simulations and the reference model's self-test; it ends with a line of passed and failed steps (17 minutes on a clean checkout of 8d9bf97) |
| `make resize tree scan-clock cts groute route final gds views trunk-report` | the back end after placement, from flow/backend.mk; `ROUTE_WNS_LIMIT` and `ROUTE_END_ITER` bound detailed routing |
| `make eco`, `make final` | timing repair on the routed database's extracted parasitics (functional repair, shift-mode hold, then routing of the changed nets), and the final database from it (`FINAL_FROM=route` takes the routed database as it is) |
| `make image`, `make image-final` | the pictures of the placed and the final block in runs/ |
| `make signoff` | the whole flow to GDS and the views, `signoff run`, the trunk report, the floorplan check, both simulations on the final netlist and database, and the gated-flop and SLVT check |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation; `make fourstate-fails` and `make scan-sim-fails` show each failing on a bad input |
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
