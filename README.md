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
[runs/eco.rst](runs/eco.rst). Release 1.1 is commit 88b413e. Run 44
signs it off: `make signoff THREADS=12` on a clean checkout of 88b413e
with an empty build folder rebuilt release 1.0 and gave SIGNOFF PASS for
it (30 passed), built the ECO on it and gave SIGNOFF PASS for the ECO's
configuration (31 passed), with every own step of both passing; then
`signoff run signoff/hydrus_rpf_eco.toml --release` on the same build
gave SIGNOFF PASS, 31 passed (runs/release.rst). Run 43, the same run on an earlier
machine, passed `make signoff` with the same figures, but that machine
stopped during its `--release` run and its build was lost. Later commits
change only documents and records, and add the `eco-image` target, which
drew the picture below from run 44's ECO database. No row stands in
signoff/pending.

Release 1.2 is on main but is not laid out or signed off. rtl/ and tb/
hold release 1.1's change (commit d5a1900) and the mends of
runs/rtl_changes.rst (Release 1.2): the readout stops on leaving RUNNING,
one frame count kept by the pixel side, reset requests held until the
other side of the egress FIFO has seen them, underrun with pairs held on
the pixel side, the park on a landed ring and the held blanking credit for
ARQOS, bank reads around landing writes at 8x4, the AXI outputs low in
reset, and AXI4-Lite handshakes and response clears taken from the mask as
the port showed it, so that a response pending at a core reset is not
lost. The trunk report measures every clock sink, macros and the clk_cfg
divider included. CI (`bash .ci/run` on a clean clone of 5a7ea1c with an empty HOME)
passed, 7 of 7 (design, bench, coverage and mutants among them), in 9
minutes. The mended RTL
gives a die of 234.36 x 146.88 um (34,422.8 um2, aspect 1.596) at 54.2%
utilization. The read channel between the bank rows is now 2.16 um, so the
strip below the banks, where the scoreboard's slot array sits, is 6.48 um
taller; the reorder banks' clock gate sits between their registers and the
banks; and global route keeps 20% of M2 and M3. The layout is open: the
closure rounds have not yet met timing with no router marker. Run 50 (run
49's placement of the mended RTL with the new gate and reserve) routed
globally without overflow and in detail to 9 markers after 30 passes;
run 55 repeated it from an empty build folder to the same figures,
pass for pass, and run 56, its closure rounds, was stopped in the first
round's routing. Run 57, the same closure run again, ended its first
round at setup -72.2 ps, hold -33.7 ps, 31 slew pins and 7 markers, and
was stopped in the second: the routed clock tree misses the trunk
report's limits (clk_core insertion 444.9 ps against 350 ps at SS, and
126.8 ps of spread in the scoreboard's gated group against 80 ps),
because global routing sent some clock nets round congestion
(`clknet_0_clk_core_ss_2` is routed over 228.5 um for pins 56.1 um
apart). Closure rounds, which route only the nets that they change,
cannot mend that. The global route now routes the clock nets alone
first and gives them those routes back after the route of every net
(flow/hydrus_rpf/guides.tcl), and the trunk report at global route times
the guides. On run 55's placement and tree (run 58) that gives no
overflow, setup -9.8 ps after repair, and 24.8 ps of spread in the
scoreboard's group against 96.9 ps, but 351.8 ps of clk_core insertion
on the guides, 1.8 ps over the limit; the tree has no margin before
routing (351.6 ps on the placement estimate). Run 58's detailed
routing left two to five times run 50's markers after each of its first
four passes (61,243, 32,869, 32,787 and 20,167), likely because the swapped clock
guides lie on tracks that the route of every net gave to signal nets
(where the markers lay was not read), and it was stopped unfinished. Run 51, the closure rounds on run 50, read setup
-89.5 ps, hold -51.0 ps and 198 slew pins on the routed database's
extracted parasitics; after the first round -18.7 ps, -33.9 ps, 18 pins
and 7 markers, after the second -158.1 ps (one rerouted net of the
scoreboard took a detour), -24.5 ps, 11 pins and 5 markers, and after
the fourth -13.9 ps, +5.1 ps, 14 pins and 1 marker. The markers stand
against the stacked vias of the M5 strap pairs above the scoreboard's
array, where cells of the markers' nets lie below the pair; each round
now moves such cells out first (flow/lib/keepout.tcl), which cleared
the two markers that three rounds had left in place. Keep-outs below the
straps from placement on (runs 52 to 54) spread the cells or congested
the global route after repair, and are withdrawn. A round's routing
takes one to three hours, and `make close` keeps the rounds already
judged on unchanged inputs, so that a closure run that was cut off goes
on from the last of them. The runs and what they showed are in
[runs/routing.rst](runs/routing.rst) (Release 1.2). No release 1.2
layout, views, picture or sign-off record exists.
signoff/pending lists the clk_cfg divider's skew as a miss of the trunk
report (row trunk_clk_core_divider_skew): its clock pin is about 190 ps
ahead of the latest clk_core register, because moving it within 80 ps
would take clk_cfg over its 420 ps insertion limit. The targets below are
release 1.1's.

![final hydrus_rpf of release 1.1, run 44](runs/hydrus_rpf_eco_final.png)

## Targets

Figures are from run 44, the release run of 1.1 (`make signoff
THREADS=12` on a clean checkout of 88b413e; runs 42 and 43 gave the same), unless the row says otherwise. Sign-off times one
corner a session on parasitics extracted with the kit's rules. The SRAM
views are typical only, so every figure that passes through a macro is an
estimate. Release 1.0's figures (run 41) are in runs/release.rst, and
earlier runs in [runs/runs.rst](runs/runs.rst) and
[runs/history.md](runs/history.md).

| target | required | release 1.1 | state |
|---|---|---|---|
| clk_core | 900 MHz, setup at SS with 5% OCV and 33 ps | +52.8 ps at SS, +165.2 at TT, +218.3 at FF; worst path `u_scoreboard.beat_slot[3]` into `u_scoreboard.land_beat[1]` | met |
| clk_cfg | 450 MHz, divided on the block, timed both ways | met in sign-off's slack check at every corner | met |
| clk_pix | 350 MHz, asynchronous | met in sign-off at every corner | met |
| scan_clk | 100 MHz, shift only | setup +6,990.7 ps at SS in sign-off's shift mode | met |
| hold at SS, TT and FF | no negative slack, 10 ps uncertainty | func +33.0, +17.7, +10.0 ps; shift +18.7, +17.7, +9.2 ps | met |
| insertion delay | 350 ps clk_core and clk_pix, 420 ps clk_cfg | SS: 341.9, 133.9, 384.8 ps; FF: 235.3, 85.3, 256.3 ps (trunk report) | met |
| skew per domain, regions included | 80 ps | SS: 74.8 ps for clk_core, 3.4 for clk_pix, 14.7 for clk_cfg; FF: 53.4, 3.9, 14.8 ps | met |
| port budgets | AXI 555 ps, egress 1.14 ns, AXI4-Lite 1.0 ns | in the SDC of both modes; met in sign-off's slack and clocks checks | met |
| SLVT share | at most 35% of cells | 21.8% (11,645 of 53,430) | met |
| gated clk_core flops | at least 90% | 95.0% (6,297 of 6,625 register clock pins) | met |
| outline | about 1.6:1, long side south, 54%; die at most 34,600 um2, aspect 1.55 to 1.65 | 234.36 x 146.88 um, 34,422.8 um2, aspect 1.596, 54.0% at the floorplan; pins, pin order and outline are release 1.0's (frozen check) | met |
| routing layers | M1 to M7 for signals | signals on M2 to M7, grid to M7, 0 router markers, sign-off's routing check passed | met |
| static IR drop | at most 3% per rail | 1.95% (13.6 mV) at 103.8 mW | met |
| egress rate | 2 pixels per pixel clock | 2.000 (bench, test=workload) | met |
| issue rate | one burst per 4 core cycles | 4.000 cycles per burst (bench, test=issue) | met |
| size | about 50,000 placed instances | 53,596 placed cells by sign-off's count | 7.2% over the estimate |
| ECO | 1.0's pins, pin order, outline and cells kept | 551 cells added, 0 removed, 0 moved, 1 resized (a threshold swap), 1,215 nets rerouted; LEF and pin order equal to release 1.0's | met |
| scan shift | every chain shifts | 16 chains, 1,282 shift cycles (`make scan-sim` on the ECO's final database) | met |
| reset | no control output unknown after reset | 600 core cycles checked, ID and FAULT_TILE read (`make fourstate` on the 1.1 copy) | met |
| hand-off | GDS, netlist, SDC of both modes, pin order, trunk report | `make eco-views` builds them for 1.1; its Liberty, SDC and trunk views in views/eco/, LEF and pin order as release 1.0's in views/, compared by sign-off | released |
| sign-off | SIGNOFF PASS | SIGNOFF PASS for release 1.0 (30 passed) and the ECO (31 passed), every own step passing; `--release` on the ECO's configuration: SIGNOFF PASS, 31 passed | met |

The 1.1 testbench passes all twelve runs of the patched copy (the 1.0
commit checks run inside test=powerup, and test=capture holds the
FAULT_TILE hand-off, claim-order and blanking cases). Sign-off's coverage
check gives 99.9% of lines and 99.5% of branches, and the mutation check
catches 28 of 30 mutants (one set aside by its rule) and 20 of 20 in
control logic, on the 1.1 copy in run 42's sign-off. The survivors change
no output that a test can see:

| mutant | change | why no run sees it |
|---|---|---|
| `hydrus_clk_ctrl.sv` line 187 | `free_seen` stuck at 1 in the clock control | ss and ro then close only when the plane stops, which costs power and changes no output |
| `hydrus_sram_256x64.sv` line 10 | a reorder bank's clock inverted | every bank input comes from a register, so the falling edge samples what the next rising edge would |

Known weaknesses:

- The testbench's ARQOS bound takes a faulted tile as landed 8 cycles
  after its page-table entry arrives; frames that open with a run of
  translation faults broke it in 1.1's tests, so those frames run with a
  deadline of 0 and ARQOS is not judged there.
- After a core reset alone, FAULT_TILE can stay clear while an IRQ_STATUS
  fault bit is set (the tile is unknown), as the interface states; the
  test accepts either outcome for resets in the capture's window.
- Sign-off's rtl check proves the final netlist against the RTL except
  at 3 compare points, `m_axi_araddr[0]` to `[2]`, which rest on 20,000
  random cycles in both configurations (run 44).
- Only the shift mode of scan is constrained; there is no capture-mode
  SDC, test pattern or fault coverage figure.
- The routing sessions of a closure round can meet a pin without an
  access point (DRT-1231) on a scan flop that the round did not change
  (run 35, run 36's second round, and run 51's first round, three flops
  in the first, third and eleventh pass of three attempts); pin access
  gives every such pin an access point before the routing, and the cause
  is not found. Each new attempt leaves the nets of those pins' cells
  unrouted, and only the eighth routes every net along its stored
  guides. Run 51's first round lost 45 minutes in its three stopped
  attempts, and run 56's first round, on the same routed database with
  736 cells changed against 725, stopped on the same first two pins in
  the same order.
- A closure round moves every cell with a pin on a net of a marker,
  within 1 um of it and below a strap pair, flops included, so it can
  move clock sinks by a few tenths of a micron; their clock nets are
  then routed again with the round's other changed nets (run 51's fifth
  round moved three scan flops).
- The router reads a kept wire of a net with a non-default rule at the
  layer's default width, so the closure rounds route with the trunk
  rules' spacing raised by the width's excess (runs/closure.rst); a
  later change to the trunk's rule must keep that in view.
- The SRAM views are typical only, so macro timing and power are
  estimates.
- Release 1.2: the 8x4 transpose size is checked only by `make
  bench-8x4`, outside sign-off, whose bench cannot set parameters; an
  8x4 frame of 12 x 199 tiles at 90 degrees with reads in order after
  100 core cycles showed no gap on release 1.1 in the bench, so the
  mend has no test of its own for that case.
- Release 1.2: some testbench bounds are the bench's own, not the
  specification's: ARQOS is judged over a 24-cycle history with a
  64-pixel margin, an empty pixel cycle counts as starvation once the
  tiles that it needs have been at the port 100 ns, and a disable or
  reset may let at most 34 pairs leave after a stop window of 12 to 32
  cycles.
- Release 1.2: the place stage's timing report, taken right after the
  scan swap, reads the AXI4-Lite outputs' two-period multicycle from
  `axil_open` as lost (clk_cfg -322.2 ps in run 47's placement); the
  resize stage's fresh session reads +537.5 ps for the same paths.
- Release 1.2: in the mutation check of CI on 133cbae, and again on
  215187d, 1f30264 and 9c0bb17, the one survivor
  is a reorder bank's clock inverted, as in the table above; two mutants
  were judged equivalent by the check and one set aside by its rule. No
  test can catch it: an inverted bank only shows a read made in the
  cycle in which the readout captures that bank's output, and `make
  prove-banks` proves that the readout never does that, at 4x2, 8x2 and
  8x4, with the scoreboard, landing and FIFO inputs left free. The proof
  takes the readout's gated clock as the core clock, which holds because
  a parked clock holds both the read and the capture registers; it
  covers no state from before the first reset.
- Release 1.2: in simulation a `clk_cfg` register sees what a `clk_core`
  register wrote on the same edge, and in gates the value from before
  it, because `clk_cfg` comes from a divider register. The AXI4-Lite
  handshakes take the mask through `axil_shown` for that reason, but
  `core_running` in the register file still samples the core reset's
  synchronizer that way, so in gates the readies can stay high one
  `clk_cfg` edge longer into a core reset than simulation shows. The
  port stays consistent, because the same register gates the readies
  and the handshakes. Test=resets therefore reaches a transfer on the
  last `clk_cfg` edge before the stop only when that edge is the third
  after the assertion, not the fourth.
- Release 1.2: the testbench's AXI4-Lite monitor leaves the first
  `clk_cfg` edge after a core reset's restart out of its response
  checks, where the responses are masked, so a response that changed
  across a restart is caught only by test=resets' own trials, which
  check their transfers' contents.

## Running

The project needs the machine's EDA tools on the PATH (Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog) and the sign-off tool
`signoff`, which is the project's sign-off and is not part of the
repository. The ASAP7 platform is taken from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks, beside synthesis, floorplan and placement with sign-off's early checks, the floorplan and scan target check, the gated-flop and SLVT check, the four-state and scan shift simulations and the reference model's self-test; it ends with a line of passed and failed steps (13 minutes for `bash .ci/run` on a clean checkout of 133cbae with an empty HOME; 7 passed, 0 failed) |
| `make resize tree scan-clock cts groute route close final views trunk-report` | the back end after placement (flow/backend.mk, flow/views.mk); `make close` runs the closure rounds on the routed database with their stop rule |
| `make image`, `make image-final` | the pictures of the placed and the final block in runs/ |
| `make signoff THREADS=12` | the whole flow to the final database, then every step even after a failure: the views with their SDC and pin order checks, `signoff run`, the trunk report, the floorplan check, both simulations and the gated-flop and SLVT check; it fails at the end if any step failed |
| `make eco-final` and the other eco targets | release 1.1's ECO (eco/eco.mk), at commit 88b413e only |
| `make bench-8x4`, `make bench-4x2` | the testbench's throughput run (`+test=throughput`, or the runs in `BENCH_TESTS`) built by Verilator with the design at that transpose size, which the sign-off bench cannot set; it ends with a line BENCH PASS or BENCH FAIL |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation; `make fourstate-fails` and `make scan-sim-fails` show each failing on a bad input |
| `make synth`, `make floorplan`, `make place` | one flow stage each; a stage reruns when the content of its inputs changes |
| `make prove-banks` | the proof that the readout never reads a reorder bank in the cycle that captures its output, at three transpose sizes (sby, outside CI); `make prove-banks-fails` shows it failing on a readout that starts the next access in that cycle |
| `make model` | the Murphi models and the reference model's self-test (outside CI; needs the Debian package rumur, which `make -C model tools` installs) |
| `signoff run signoff/hydrus_rpf.toml --only design,bench` | the testbench on the RTL |

Build results go to `build/`, which should be a link to a folder outside
the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| views/ | text views for integration (LEF, Liberty, SDC, pin order, trunk report), generated by `make views-commit`; views/eco/ holds release 1.1's own, from `make eco-views-commit` |
| eco/ | release 1.1: the RTL and testbench patch, the ECO stage and its closure driver |
| rtl/ | SystemVerilog, one module per file; rtl/models/ holds the macros' simulation models |
| tb/ | the self-checking top-level testbench, the four-state and scan shift benches, and in tb/formal/ the proof of the readout's bank reads |
| model/ | reference model and Murphi models |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | Tcl flow library (flow/lib/) and the block's stage scripts (flow/hydrus_rpf/) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review, models, integration notes |
| runs/ | run table, run records and the layout picture |
