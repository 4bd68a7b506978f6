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

![final hydrus_rpf, run 22](runs/hydrus_rpf_final.png)

The design is **not signed off**. CI takes the block through synthesis,
floorplan and placement. Outside CI, run 20 took the RTL from run 17's
placement through the clock tree, global routing and five passes of
detailed routing to a final database and GDS (2,654 router markers,
setup -206.9 ps at SS in sign-off). Run 22 is the timing ECO on run 20's
routed database, in three sessions: functional repair on the extracted
parasitics (clock-net splits, a buffer tree on `test_mode`, setup and
hold), hold repair in shift mode on Liberty copies that time the clock
gates under its case analysis, and routing of the changed nets. Its
repairs met setup and hold on their own estimates, but its routing kept
the other nets' wires and the changed nets took long detours around them,
so extracted setup fell to -607.1 ps, and one trunk net was left open.
Its whole `signoff run --record` ends SIGNOFF FAIL: 20 checks pass,
parasitics fails on that open net, and rtl, routing, drc, lvs, slack,
clocks and electrical are open with the figures in signoff/pending (see
[runs/signoff_run.rst](runs/signoff_run.rst) and
[runs/routing.rst](runs/routing.rst)). The ECO now routes every net again
(`ECO_WIRES=all`): run 23 did so on run 22's repaired database, in a
folder of its own, and the detours are gone (702,309 um of wire; 1,301
router markers after seven passes), but the repairs, made on run 20's
wires, do not carry over to the new ones: the flow's extracted report
gives setup -182.3 ps on 48 endpoints (TNS -1,444 ps against run 20's
-10,121 ps) and hold -44.5 ps. Run 23 has had no whole sign-off; its
slack, parasitics and electrical checks (runs/signoff_run.rst) give setup
-182.3 ps at SS on 40 endpoints, hold down to -44.5 ps in func and -91.5
ps in shift mode at FF, no open net, and slew over the limit on 502 pins.

## Targets

Figures come from the runs named in [runs/runs.rst](runs/runs.rst). Run
20 took the frozen RTL (0e64094; the synthesized netlist of this commit's
RTL is the same, runs/rtl_changes.rst) from run 17's placement to a final
database and GDS; run 22 is the timing ECO on its routed database, with
the flow of 4de1802 (the ECO's routing then kept the unchanged nets'
wires; it now routes every net again). Final figures are on parasitics
extracted with the kit's rules; the flow's own timing reports load both
corners in one session, while sign-off times one corner a session. CI
figures are from `.ci/run` on a clean checkout of commit 285b0d7 with an
empty HOME (6 passed, 0 failed, 14 minutes beside the flow's clock-tree
stages on 14 threads). The
SRAM views are typical only, so every figure that passes through a macro
is an estimate.

| target | required | measured | source | state |
|---|---|---|---|---|
| clk_core | 900 MHz, setup at SS with 5% OCV and 33 ps | +45.5 ps placed (run 17); +23.0 ps after the tree and its repair; -106.2 ps at global route; -206.9 ps on 109 endpoints in sign-off's timing (run 20); the ECO's repair reached +6.2 ps on its estimate, then its routing's detours gave -607.1 ps on 387 endpoints in sign-off (run 22); every net routed again: -182.3 ps on 48 endpoints in the flow's extracted report (run 23) | runs 20, 22, 23 | open |
| clk_cfg | 450 MHz, divided on the block, timed both ways | +515.1 ps extracted | run 22 | met in the flow's report |
| clk_pix | 350 MHz, asynchronous | +847.3 ps extracted | run 22 | met in the flow's report |
| scan_clk | 100 MHz, shift only | sign-off's shift mode: setup +7,170.3 ps at SS; hold in the next row | run 22 | setup met |
| hold at SS and FF, 10 ps | no negative slack | sign-off: func +4.0 ps at SS, -7.7 ps at TT on 6 endpoints, -16.5 ps at FF on 16; shift -15.2 ps at SS on 2, -20.2 ps at TT on 14, -59.1 ps at FF on 94 (run 20: func FF -35.5 ps on 23, shift FF -51.7 ps on 210) | run 22 | open |
| insertion delay | 350 ps clk_core and clk_pix, 420 ps clk_cfg | SS: 434.3, 136.8, 397.6 ps; FF: 316.0, 87.2, 265.6 ps (run 20: clk_core 421.4 at SS, 303.8 at FF) | run 22, `make trunk-report TRUNK_STAGE=final` | clk_core open at SS |
| skew per domain, regions included | 80 ps | SS: 150.7, 6.2, 15.3 ps; FF: 121.3, 6.3, 14.2 ps (run 20: clk_core 134.8 and 107.9) | run 22, `make trunk-report TRUNK_STAGE=final` | clk_core open |
| port budgets | AXI 555 ps, egress 1.14 ns, AXI4-Lite 1.0 ns | in the SDC by `at_mean_arrival` | CI | see runs/signoff_run.rst |
| SLVT share | at most 35% of cells | 22.0% of the final cells | `scripts/clock_report.tcl`, run 22 | met |
| gated clk_core flops | at least 90% | 95.0% (6,174 of 6,502) | `scripts/clock_report.tcl`, run 22 | met |
| outline | about 1.6:1, long side south, 54% | 235.44 x 146.88 um, 1.603, 53.8% | CI floorplan check | met |
| routing layers | M1 to M7 | signals on M2 to M7, grid to M7; global route overflow 0; 83 router markers after the ECO's nine passes (2,654 after run 20's five); sign-off: one open net, 18 shorts | run 22 | open |
| static IR drop | at most 3% per rail | 2.63% (18.4 mV) at 103.7 mW, fed over the M7 pins | sign-off's ir, run 22 | met |
| egress rate | 2 pixels per pixel clock | 2.000 | bench `test=workload` | met |
| issue rate | one burst per 4 core cycles | 4.000 cycles per burst | bench `test=issue` | met |
| size | about 50,000 placed instances | 51,043 placed cells at 4x2, the size nearest the estimate; 56,068 after the tree and repairs (run 20), 57,129 after the ECO (run 22) | CI, runs 20 and 22 | 2.1% over the estimate at placement |
| scan shift | every chain shifts | 16 chains pass on the placed database (CI) and on run 22's final database | `make scan-sim` | met |
| reset | no control output unknown after reset | 600 core cycles checked | `make fourstate`, CI | met on the synthesized netlist |
| hand-off | GDS, netlist, SDC, pin order, trunk report | GDS, netlist and SPEF of run 22 by `make final`; Liberty at SS and FF (one session a corner, from the SDC without the board's driving cell), abstract LEF, netlist, SPEF and the SDC of both modes, written by `views.tcl` from run 22's final database; the trunk report | run 22 | built |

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

Run 22's whole sign-off (`signoff run signoff/hydrus_rpf.toml -j 10
--record`, on 14 cores, 23 minutes) passes lock, design, bench, coverage,
mutants, size, structure, equiv, crossings, gatesim, placement, macros,
grid, power (103.7 mW), ir (2.63% drop), corners, sdc, constrained,
exceptions and goals; antenna (the kit has no antenna rules), frozen,
rebuilt, levels and faults have nothing to judge. It fails parasitics:
the ECO's routing left `clk_trunk_ss_1_net` open. Open: slack (setup
-607.1 ps at SS after the detours; hold in both modes), clocks (port
registers up to 139.7 ps from the mean against 55.6 ps; clock pin slew
60.7 ps at TT on 3 pins, against 60 ps, down from 29 pins at 103.4 ps in
run 20), electrical (slew on 724 pins at SS, most on the detoured
scoreboard nets; `test_mode`'s net, the worst in run 20, now has a buffer
tree), routing (the open, 18 shorts and rule markers), drc (89
violations, most on the trunk's double-width wires) and lvs (15 shorts
and the open). The rtl check cannot read this RTL: its reader maps the
register arrays as memories, and its yosys was killed again (-9); the
flow reads the arrays as registers. Details are in
[runs/signoff_run.rst](runs/signoff_run.rst).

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
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, beside synthesis, floorplan and placement with sign-off's early checks, the floorplan and scan target check, the gated-flop and SLVT check, the four-state and scan shift simulations and the reference model's self-test; it ends with a line of passed and failed steps (14 minutes on a clean checkout of 285b0d7, beside the flow's clock-tree stages) |
| `make resize tree scan-clock cts groute route final gds views trunk-report` | the back end after placement, from flow/backend.mk; `ROUTE_WNS_LIMIT` and `ROUTE_END_ITER` bound detailed routing |
| `make eco`, `make eco2`, `make final` | the timing ECO in two rounds, each on the extracted parasitics of the database before it: the first on the routed database (functional repair, shift-mode hold, then every net routed again, in `ECO_END_ITER` + 1 passes; `ECO_WIRES=changed` routes only the changed nets), the second on the first's (the same repairs, then functional hold at the fast corner alone, the changed nets routed along new incremental guides with every other wire kept, and the trunk on its legal rule, in `ECO2_END_ITER` + 1 passes); then the final database from the second round (`FINAL_FROM=eco` takes the first round's, `FINAL_FROM=route` the routed database as it is) |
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
