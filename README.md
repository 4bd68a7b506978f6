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

Release 1.2 is on main but is not laid out or signed off, so the last
finished layout and the hand-off are release 1.1's, commit 88b413e.
Release 1.1 has the faults below, found by simulations driven and checked
at its ports; each input is legal under the interface document. Their
mends are in rtl/ and tb/ on main (runs/rtl_changes.rst, Release 1.2),
each with its test in the testbench, and every case passes in simulation
at the 4x2, 8x2, 4x4 and 8x4 transpose sizes; none of them reaches the
hand-off until a release 1.2 layout is signed off.

| fault in release 1.1 | severity | mend |
|---|---|---|
| After CTRL.enable is written 0, or at a reset, the readout goes on through the drain, so pixels of a stopped or cut frame leave, some as a later frame's first pairs | serious | change 7 |
| After a reset, the core and pixel sides' frame parities can fall out of step for good, and then no pair of any later frame leaves; a second pix_vblank rise soon after the first can bring a pair of an old frame back | serious (the second case minor) | change 8 |
| A reset shorter than the other side's clock period is missed across the egress FIFO: stale pairs leave, or frames are lost | serious | change 9 |
| At TRANSPOSE_W 8 and TRANSPOSE_H 4 the egress starves at 90 and 270 degrees while R beats land back to back | serious at that size | change 12 |
| IRQ_STATUS.underrun stays clear when the frame's last one or two pairs wait on the pixel side | minor | change 10 |
| ARQOS is urgent with the buffered pixels well above DEADLINE: on the first three bursts after ss parks on a full ring, and for about four cycles after pix_vblank falls | minor | change 11 |
| BVALID, RVALID, irq and the AXI4-Lite readies are undefined through a power-on core reset, and ARVALID for its first edges | minor | changes 13 and 14 |
| The trunk report's skew figure leaves out the macro clock pins, which the clock flow feeds early through their own repeaters, so the skew target is not shown met with every sink | eased target | the trunk report measures every sink |

Change 14 also mends a fault that change 13 brought in, and that release
1.1 does not have: an AXI4-Lite response pending at a core reset was lost
when the master held BREADY or RREADY high. eco/ holds release 1.1's ECO,
which the release 1.2 layout does not need; it runs at commit 88b413e
(eco/eco.mk), outside the build and CI.

The release 1.2 layout is under way, and runs/routing.rst (Release 1.2)
holds its runs. The clock nets are routed globally on their own first,
so that congestion cannot send them round, and the signal nets then
with the clock nets' tracks taken. From an empty build folder, run 59
routed globally without overflow (setup -45.4 ps after repair) and in
detail to 7 markers in 83 minutes. On the routed database's extracted
parasitics the trunk report gives 334.8 ps of clk_core insertion at SS
and 75.6 ps of clk_core skew without the divider (limits 350 and
80 ps), and timing reads setup -105.1 ps at SS, hold -14.1 ps at FF,
shift hold -29.2 ps and 342 pins over the slew limit with its margin,
which the closure rounds are to take up. The closure rounds, the final
database, the views and the sign-off are still to come.
signoff/pending lists the clk_cfg divider's skew as a miss of the trunk
report (row trunk_clk_core_divider_skew): its clock pin is 160.9 ps
ahead of the latest clk_core register at SS on run 59's routed
database, because moving it within 80 ps would take clk_cfg over its
420 ps insertion limit. The targets below are release 1.1's.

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
| skew per domain, regions included | 80 ps | SS: 74.8 ps for clk_core, 3.4 for clk_pix, 14.7 for clk_cfg; FF: 53.4, 3.9, 14.8 ps, over register clock pins only | met for registers; macro clock pins not measured |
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
  the same order; run 59's first round, on a new layout of the same
  placement, stopped on the first of them again.
- Release 1.2: the signal nets are routed globally with the clock nets'
  tracks taken. On run 59's routed database 40 two-pin nets are over
  twice their HPWL plus 20 um (2,932 um more in all), and the worst
  setup path on its extraction runs through one of them (pins 33.7 um
  apart, 128.7 um of wire), whose guide goes 44 um north and back where
  a trial route of every net with the clock nets took it straight.
- Release 1.2: on run 59's routed database the clk_core skew without the
  divider is 75.6 ps at SS, 4.4 ps under the limit, so a closure round
  that moves clock sinks or splits a leaf net has little room.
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
