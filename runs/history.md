# Run history to run 35

This was the project's summary before the closing run of the closure
flow; its figures name their runs and are kept as they were.

![final hydrus_rpf, run 35](hydrus_rpf_final_r35.png)

Run 35's final layout is signed off: a whole `signoff run
signoff/hydrus_rpf.toml` on it gives SIGNOFF PASS, 29 passed
(runs/signoff_r35.txt), with no pending row. CI takes the block through
synthesis, floorplan and placement. Outside CI, `make final` takes a
clean checkout through placement, the clock trunk and trees, global
routing, five passes of detailed routing, the timing ECO in four rounds,
each on the extracted parasitics of the database before it, and a hold
patch. The first round repairs setup and hold at both corners and hold
in shift mode, then routes every net again. The later rounds make the
same repairs on the round before's own wires, add functional hold at
the fast corner in a session of their own, and route the changed nets
along new guides from the incremental global router while every other
wire stays (every net along its stored guide where a pin has no access
point); the second puts the clock trunk on a rule of odd widths, which
the kit's deck allows, and the fourth repairs slew again at a margin of
20% under the limit. The hold patch repairs functional hold at the fast
corner alone.

The latest runs that reached a final layout and a whole `signoff run`:

| | run 32 | run 34 | run 35 |
|---|---|---|---|
| RTL | 9d526ff: the frontier lookup from one-hot registers | 217f3e3: 9d526ff's with `cfg_phase` from a register (change 6) | 7fba973: 9d526ff's (change 6 withdrawn) |
| ECO rounds | three | two | four and the hold patch |
| verdict | OPEN, 25 passed, none failed | FAIL, 24 passed (gatesim, and clocks on a stale row) | PASS, 29 passed |
| setup at SS | -10.3 ps on 19 endpoints | met | +1.6 ps |
| hold, worst | +8.1 ps (shift, FF) | -1.1 ps (FF, one scan input) | +3.7 ps (FF, both modes) |
| electrical slew | 12 pins | 34 pins | none |
| routing markers, lvs shorts, drc | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| insertion at SS (`clk_core`, `clk_cfg`), `clk_core` skew | 350.1, 387.0, 85.1 ps | trunk report passes (figures not kept) | 338.9, 385.4, 71.5 ps |

Run 35's setup margin at SS is thin: the third round's final database
had +16.0 ps before the fourth round's 861 slew buffers (see
[runs/signoff_run.rst](signoff_run.rst) and
[runs/runs.rst](runs.rst)).

## Targets

Figures come from the runs named in [runs/runs.rst](runs.rst). Run
25 took the frozen RTL (0e64094) from a clean checkout of 285b0d7 to a
final database and GDS with the flow of a2fe660. Run 31 took the RTL of
9d526ff on a clone of f2533b3, in an empty build folder given only that
RTL's synthesis, to a final database and GDS from the ECO's second round,
and run 32 took run 31's folder through a third round with the flow of
8c541a9. Run 35 took the RTL of 7fba973 from a clean clone to a final
database and GDS from the hold patch on the fourth round, with the flow
of a95f851 from the second round's last routing attempt on.
Final figures are on parasitics extracted with the kit's rules; the
flow's own timing reports load both corners in one session, while
sign-off times one corner a session. CI figures are from `.ci/run` on a
clean checkout of commit dcbc595 with an empty HOME (6 passed, 0 failed,
7 minutes). The SRAM views are typical only, so every figure that
passes through a macro is an estimate.

| target | required | measured | source | state |
|---|---|---|---|---|
| clk_core | 900 MHz, setup at SS with 5% OCV and 33 ps | run 25: sign-off -109.3 ps at SS on 49 endpoints. Run 32: sign-off -10.3 ps at SS on 19 endpoints, into the frontier's one-hot group register. Run 34: no setup miss in sign-off. Run 35: +63.2 ps placed, +29.1 ps on the routed estimate, -71.2 ps extracted before the ECO, +9.6 ps after the second round, +16.0 ps in the final stage's report after the third and +6.1 ps after the fourth and the hold patch; sign-off +1.6, +154.1 and +227.8 ps at SS, TT and FF | runs 25, 32, 34, 35 | met in run 35 |
| clk_cfg | 450 MHz, divided on the block, timed both ways | setup +505.4 ps (run 25), +311.5 ps (run 31), +333.5 ps (run 35) extracted | runs 25, 31, 35 | setup met in the flow's report and in sign-off |
| clk_pix | 350 MHz, asynchronous | +858.2 ps (run 25), +874.5 ps (run 31), +829.7 ps (run 35) extracted | runs 25, 31, 35 | met |
| scan_clk | 100 MHz, shift only | sign-off's shift mode: setup +7,012.6 ps at SS (run 31), +7,036.6 ps (run 35); hold in the next row | runs 31, 35 | met |
| hold at SS and FF, 10 ps | no negative slack | run 25 sign-off: shift -13.7 ps at FF on 19, from `scan_in`. Run 32: no miss. Run 34: -1.1 ps at FF on one scan input. Run 35 sign-off: no miss; func +32.9, +17.7 and +3.7 ps at SS, TT and FF, shift +14.6, +17.7 and +3.7 ps | runs 25, 32, 34, 35 | met in run 35 |
| insertion delay | 350 ps clk_core and clk_pix, 420 ps clk_cfg | run 25 at SS: 447.7, 137.4, 390.0 ps. Run 32 at SS: 350.1, 135.2, 387.0 ps. Run 35 at SS: 338.9, 134.6, 385.4 ps; at FF 232.1, 85.4, 259.7 ps | runs 25, 32, 35, `make trunk-report TRUNK_STAGE=final` | met in run 35 |
| skew per domain, regions included | 80 ps | run 25 at SS: 160.7, 6.7, 14.5 ps. Run 32 at SS: 85.1, 5.2, 16.4 ps (clk_core, clk_pix, clk_cfg). Run 35 at SS: 71.5, 3.9, 19.6 ps, at FF 49.5, 3.7, 18.3 ps | runs 25, 32, 35, `make trunk-report TRUNK_STAGE=final` | met in run 35 |
| port budgets | AXI 555 ps, egress 1.14 ns, AXI4-Lite 1.0 ns | in the SDC by `at_mean_arrival` | CI | see runs/signoff_run.rst |
| SLVT share | at most 35% of cells | 22.3% of run 35's final cells (11,750 of 52,607); run 32: 22.5%; run 25: 21.9% | `scripts/clock_report.tcl`, runs 25, 32, 35 | met |
| gated clk_core flops | at least 90% | 95.0% (6,254 of 6,582, runs 31, 32 and 35; run 25: 6,174 of 6,502) | `scripts/clock_report.tcl`, runs 25, 31, 32, 35 | met |
| outline | about 1.6:1, long side south, 54% | 234.36 x 146.88 um, 1.596, 54.0% on the RTL of 9d526ff (234.36 x 147.96 um on a0b36e9, 235.44 x 146.88 um at the freeze) | CI floorplan check | met |
| routing layers | M1 to M7 | signals on M2 to M7, grid to M7; global route overflow 0. Run 25: 4,846 router markers, 800 in sign-off's tiles, 136 lvs shorts, 56 drc violations. Runs 31, 32 and 35: 0 router markers, none in sign-off's tiles, no lvs short or open, 0 drc violations on the windows that sign-off draws | runs 25, 31, 32, 35 | met |
| static IR drop | at most 3% per rail | 2.47% at 103.6 mW (run 25), 1.94% (13.6 mV) at 103.7 mW (runs 31 and 32), 2.06% (14.4 mV) at 103.7 mW (run 35), fed over the M7 pins | sign-off's ir | met |
| egress rate | 2 pixels per pixel clock | 2.000 | bench `test=workload` | met |
| issue rate | one burst per 4 core cycles | 4.000 cycles per burst | bench `test=issue` | met |
| size | about 50,000 placed instances | 50,930 placed cells at 4x2, the size nearest the estimate, on the RTL of 9d526ff (51,655 on a0b36e9, 51,043 at the freeze); 52,908 in run 25's, 51,708 in run 32's and 52,773 in run 35's final database by sign-off's count | CI, runs 25, 32, 35 | 1.9% over the estimate at placement |
| scan shift | every chain shifts | 16 chains pass on the placed database (CI) and on the final databases of runs 25, 29, 31, 32 and 35 (1,220 shift cycles) | `make scan-sim` | met |
| reset | no control output unknown after reset | 600 core cycles checked | `make fourstate`, CI | met on the synthesized netlist |
| hand-off | GDS, netlist, SDC, pin order, trunk report | GDS, netlist and SPEF by `make final`; Liberty at SS and FF (one session a corner, from the SDC without the board's driving cell), abstract LEF, netlist, SPEF and the SDC of both modes, written by `make views` from the final database; the trunk report | runs 25, 29, 32 and 35 | built |

The testbench passes all twelve runs. Sign-off's coverage check gives
99.9% of lines and 99.4% of branches, and the mutation check catches 27
of 30 mutants (one set aside by its rule) and 20 of 20 in control logic
(one more proved equivalent), on the RTL of 7fba973 with the bench of 6c1381b (`signoff run --only
lock,design,bench,coverage,mutants,gatesim`, and run 35's whole sign-off; the same on 217f3e3 in run 34's). The survivors change no output
that a test can see:

| mutant | change | why no run sees it |
|---|---|---|
| 8 | `free_seen` stuck at 1 in the clock control | ss and ro then close only when the plane stops, which costs power and changes no output |
| 11, 14 | a bank's or a coordinate macro's clock inverted | every macro input comes from a register, so the falling edge samples what the next rising edge would; reads of one macro on consecutive cycles do not occur at the 4x2 size |

The RTL change of 4e1b860 renumbered the draw, which then drew mutant 7,
the egress FIFO's core-side pair count one pair high whenever the read
pointer is odd. It survived the qos test, whose ARQOS checks allow a
margin of 64 pixels. The qos test now adds two frames at 90 degrees with
the mirror in which only beats 0 and 1 of each tile return, so that the
FIFO empties after one pair and the blanking credit is all that is
buffered. With the deadline one pair above the credit every request must
be urgent, judged against the pairs whose beats have reached the port
with no margin, and with the deadline at the credit every request in
blanking must be normal. The changed copy of the RTL fails that test
with 200 errors at core periods of 0.9, 1.0, 1.25 and 1.5 ns. The exact
check depends on the 4x2 size, at which the readout writes a 90-degree
segment's first pair once its first two rows have landed.

Two weaknesses found while writing that test are listed here, neither
simulated. At 90 and 270 degrees the frontier counts a whole tile while
the first half of it may already be in the egress FIFO when the readout
waits on the second half for room, which would overstate the buffered
pixels by two against the specification's "never overstates them"; the
exact check is therefore limited to states with no tile landed whole.
The egress side holds 34 pairs under a stall (32 FIFO entries, the
output register and a skid register that no document names), one more
than the documents give.

The frontier registers of 9d526ff entered the control draw as mutant
106 and moved the later ones up by one, so the translator's `tile_x`
never loaded, which survived as mutant 110 on a0b36e9, is no longer
drawn. The weakness stands and is a listed miss. The scoreboard writes
the whole coordinate record to its coordinate macros but reads back only
the band and frame end bits, so no output depends on a tile's x or y. A
bench check on the records written into the macros failed on that mutant
in all twelve runs, but sign-off's design check forbids a bench to reach
inside the design, and the mutants check simulates a flat netlist where
that check does not build, so it was not kept.

Mutant 10 (an address bit of a translation way inverted at the macro) is
set aside by the check's rule, and mutant 90 (the egress skid entry
loaded while empty) is now proved equivalent; both survived before the
RTL changes of runs/rtl_changes.rst.

Sign-off's equivalence proofs of the survivors did not finish within its
time limit, so none is set aside as proved.

Run 35's whole sign-off (RTL of 7fba973, final database from the hold
patch, `signoff run -j 10` on the main checkout, 12 minutes) gives
SIGNOFF PASS: 29 passed, no pending row; frozen, antenna, rebuilt,
levels and faults have nothing to judge. An earlier `--record` run in
the run's clone, which wrote runs/signoff.csv, passed the same 27 checks
with lock and record not applicable there.
Setup +1.6 ps at SS, hold +3.7 ps at FF, no slew or capacitance miss,
gatesim 24 of 24, 103.7 mW, 2.06% drop. The `clk_cfg` divider is listed
under `[[timing.offset]]` in the sign-off configuration: it is clocked
from a tap ahead of the regional trees so that `clk_cfg` meets its
insertion limit, and `cfg_phase` is a gate on it, so it is not held to
the port registers' mean arrival. Details in
[runs/signoff_run.rst](signoff_run.rst) and
[runs/signoff_r35.txt](signoff_r35.txt).

Run 34's whole sign-off (RTL of 217f3e3, `make signoff-full`, -j 10,
12 minutes) gave SIGNOFF FAIL: 24 passed; gatesim failed, since
`cfg_phase`'s register (RTL change 6, since withdrawn) started apart
from the divider from all ones; clocks failed only on its stale pending
row; open: slack (hold -1.1 ps at FF on one scan input) and electrical
(slew on 34 pins at SS, worst 0.459 ns on scoreboard gate inputs).

Run 32's whole sign-off (`signoff run signoff/hydrus_rpf.toml -j 10
--record`, 25 minutes on 15 cores) passes lock, design, bench, coverage,
mutants, rtl, size, structure, equiv, crossings, gatesim, placement,
macros, grid, parasitics, routing, drc, lvs, power (103.7 mW), ir (1.94%
drop), corners, sdc, constrained and exceptions; antenna (the kit has no
antenna rules), frozen, rebuilt, levels and faults have nothing to judge.
Open: slack (setup -10.3 ps at SS on 19 endpoints; no hold miss), clocks
(the `clk_cfg` divider's clock pin 141.2 ps from the mean arrival of the
port registers, against 55.6 ps) and electrical (slew on 12 pins at SS,
eight of them on scan inputs). Run 31's, from the second round, failed
routing, drc and lvs only on their stale pending rows and had setup at
-7.4 ps on 8 endpoints and slew on 38 pins. Details are in
[runs/signoff_run.rst](signoff_run.rst).

## RTL freeze

The RTL is frozen at commit 0e64094. Coverage runs in CI from this
commit on. At 54% starting utilization the outline is 235.44 x 146.88 um
(34,581 um2). A later RTL change needs a reason from a report, a review
or a failing test, recorded in runs/. Four have been made since, each
with its report in [runs/rtl_changes.rst](rtl_changes.rst): a
function's result in the register file (no change to the netlist), the
scoreboard's group lookup selecting from one-hot registers kept in the
readout (run 25's setup miss), packed register arrays (sign-off's rtl
reader), and the scoreboard's frontier lookup selecting from one-hot
registers of its own (run 29's setup miss, commit 9d526ff). Two more
were made and withdrawn: a registered landed row for the frontier
(change 5, withdrawn at 217f3e3 after runs 33 to 33d failed global
route), and `cfg_phase` from a register of the core tree (change 6,
withdrawn at 7fba973, since the register can start apart from the
divider and gatesim failed on it from all ones). Runs 28 to 30 are on
the RTL of a0b36e9, runs 31 and 32 on that of 9d526ff, run 34 on
217f3e3 and run 35 on 7fba973, whose RTL differs from 9d526ff's only
in a comment.

