Sign-off runs
=============

Sign-off checks on run 26
-------------------------

``signoff run signoff/hydrus_rpf.toml --only
slack,parasitics,routing,drc,lvs,electrical,clocks -j 10`` on run 26's
final database and GDS, from a copy of the checkout whose build folder
held run 26 (``build/signoff_r26``, 16 minutes). The copy still had the
pending rows of run 22, so parasitics failed on the stale row for the
open net, as in run 25; no net is open. The other checks were not run
on run 26.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
slack          open        setup func SS -113.0 ps on 51 endpoints, the same
                           readout-to-scoreboard lookup; hold func FF -3.9 ps
                           on 1; hold shift SS -4.6 ps on 1, TT -6.4 ps on 2,
                           FF -13.2 ps on 17
electrical     open        slew over 320 ps on 80 pins at SS, 18 at TT, 10 at
                           FF, worst 0.655 ns on the same scan input
clocks         open        port registers 144.4 ps from the mean at SS (the
                           ``clk_cfg`` divider), 2 of 234
routing        open        705 markers in the check's tiles (run 25: 800):
                           291 end-of-line keep-out, 227 shorts, 72 metal
                           spacing, 69 end-of-line spacing, 36 cut spacing,
                           10 cut shorts, 628 of them between x 80 and 110 um
drc            open        36 violations (run 25: 56), none on the trunk:
                           M4.S.2 16, M4.S.1 10, M4.AUX.3 8, V4 spacing 2
lvs            open        102 shorts (run 25: 136); no open
=============  ==========  =====================================================

The router's own count fell from 4,846 to 702 markers, while the check's
tiles and lvs find three quarters of run 25's shorts, in the same part
of the scoreboard between x 80 and 110 um. Why the check counts more
markers there than the router does was not looked into.

Sign-off of run 35
------------------

Run 35 is the RTL of 7fba973 taken from a clean clone through four ECO
rounds and the hold patch to a final database and GDS (runs.rst). One
whole ``signoff run signoff/hydrus_rpf.toml --record -j 10`` (sign-off
1.6d, 12 minutes on 15 cores, in the clone, whose checkout was e7c3ac3)
judged it with no pending row but the trunk's own and wrote
runs/signoff.csv: SIGNOFF PASS, 27 passed; lock and record were not
applicable there, since the clone had no locked limits beside it and
the run recorded. A second whole run on the main checkout (2ef8392,
with that record, -j 10, 12 minutes) gives SIGNOFF PASS, 29 passed,
lock and record among them; frozen, antenna, rebuilt, levels and faults
have nothing to judge. Its check lines are in signoff_r35.txt; the
figures below are the same in both.

=============  ==========  =====================================================
check          result      figures
=============  ==========  =====================================================
slack          pass        setup +1.6, +154.1 and +227.8 ps at SS, TT and FF
                           (func), +7,036.6 ps at SS (shift); hold +32.9,
                           +17.7 and +3.7 ps (func), +14.6, +17.7 and +3.7 ps
                           (shift)
clocks         pass        16 of 16; port skew 41.9 ps, clock pin slew 32.0 ps;
                           the ``clk_cfg`` divider is listed under
                           ``[[timing.offset]]`` and not held to the mean
electrical     pass        13 of 13: no slew, capacitance or port miss
gatesim        pass        24 of 24: every test on the synthesized and the final
                           netlist from seeds 1 to 3 and all ones
routing, drc,  pass        0 router markers, 0 drc violations, no short or open
lvs
power, ir      pass        103.7 mW; 2.06% (14.4 mV) static drop
mutants        pass        27 of 30 (90%), control 20 of 20; survivors 8, 11, 14
coverage       pass        99.9% of lines, 99.4% of branches
size           pass        52,773 placed cells, 7,208.5 um2 of cells
=============  ==========  =====================================================

Against run 34 (RTL of 217f3e3, final from the second round: 24 passed,
hold -1.1 ps at FF, slew on 34 pins, gatesim failed on RTL change 6),
the gate of ``cfg_phase`` is back, the divider is listed as clocked
apart, and the fourth round's slew repair at a margin and the hold patch
took the last misses. Setup at SS is +1.6 ps, the thinnest margin of
the run; the third round's final database had +16.0 ps before the
fourth round's 861 slew buffers.

Sign-off of run 32
------------------

Run 32 is run 31's folder taken on through a third ECO round to a new
final database and GDS (routing.rst). One whole ``signoff run
signoff/hydrus_rpf.toml -j 10 --record`` (sign-off 1.6d,
``build/signoff_r32``, 25 minutes on 15 cores) judged it against the
pending rows of run 31 and wrote runs/signoff.csv. Verdict: SIGNOFF
OPEN, 25 passed, none failed; slack, clocks and electrical are open in
signoff/pending, and the rows now give run 32's figures.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
every other    pass        as in run 31; routing, drc and lvs clean (0
check                      markers, 0 violations, no short or open); power
                           103.7 mW, ir 1.94%; 51,708 placed cells
slack          open        setup func SS -10.3 ps on 19 of 15,450 endpoints,
                           ``u_scoreboard.frontier_group[28]`` into the
                           enables of ``frontier_group``; TT +176.6 ps, FF
                           +228.1 ps. Hold passes in both modes at every
                           corner, worst +8.1 ps (shift, FF)
clocks         open        the ``clk_cfg`` divider's clock pin 141.2 ps from
                           the mean of 234 port registers at SS
electrical     open        slew over 320 ps on 12 pins at SS, 4 at TT, 3 at
                           FF (run 31: 38, 7, 6): the same eight on scan
                           inputs and 4 scoreboard gate inputs up to 14.2 ps
                           over
=============  ==========  =====================================================

The third round's 10 slew buffers cleared 26 of the scoreboard's slew
misses, and its setup repair, 30 ps optimistic on the 55 rerouted nets,
left 2.9 ps more of the frontier miss than the second round had.
``make trunk-report TRUNK_STAGE=final`` gives ``clk_core`` 350.1 ps of
insertion and 85.1 ps of skew at SS (run 31: 349.7 and 84.9 ps), so the
insertion limit is missed by 0.1 ps; ``clk_cfg`` 387.0 ps and
``clk_pix`` 135.2 ps pass, and every figure passes at FF.

Sign-off of run 31
------------------

Run 31 is the frontier change of 9d526ff taken by the flow of f2533b3
through both ECO rounds to a final database and GDS (routing.rst). One
whole ``signoff run signoff/hydrus_rpf.toml -j 10 --record`` (sign-off
1.6d, ``build/signoff_r31``, 25 minutes on 15 cores) judged it and wrote
runs/signoff.csv. Verdict: SIGNOFF FAIL, 22 passed. routing, drc and lvs
failed only because their pending rows had nothing left under them (no
marker in the check's tiles, no violation, no short or open), so the rows
are removed.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
lock, design,  pass        bench 17 of 17; coverage 99.9% of lines, 99.4% of
bench,                     branches; mutants 90% (27 of 30), 100% in control
coverage,                  logic; survivors 8, 11 and 14 (README)
mutants, rtl
size           pass        44,788 synthesized cells, 40,666 of them logic;
                           51,682 placed cells in the final database
structure,     pass
equiv,
crossings,
gatesim,
placement,
macros, grid,
parasitics
power          pass        103.7 mW, 90.3 mW of it in the macros
ir             pass        1.94% (13.6 mV)
corners, sdc,  pass
constrained,
exceptions
routing, drc,  fail        only the stale pending rows; 0 markers, 0
lvs                        violations (72 of 360 windows), no short or open
slack          open        setup func SS -7.4 ps on 8 of 15,450 endpoints,
                           ``u_scoreboard.frontier_group[21]`` into the
                           enables of ``frontier_group[5]`` to ``[9]``; TT
                           +175.8 ps, FF +228.4 ps. Hold passes in both
                           modes at every corner, worst +6.8 ps (shift, FF)
clocks         open        the ``clk_cfg`` divider's clock pin 141.1 ps from
                           the mean of 234 port registers at SS (108.2 ps at
                           TT, 90.6 ps at FF); clock pin slew passes
electrical     open        slew over 320 ps on 38 pins at SS, 7 at TT, 6 at
                           FF, worst 0.527 ns on a scan chain's first flop
                           (eight on scan inputs, 30 scoreboard gate inputs
                           up to 69.5 ps over)
frozen,        not         nothing listed to judge; the kit has no antenna
antenna,       applicable  rules
rebuilt,
levels, faults
=============  ==========  =====================================================

Against run 29, setup went from -233.5 ps on 154 endpoints to -7.4 ps on
8, every hold miss is gone, slew misses fell from 1,085 pins to 38, and
routing, drc and lvs are clean. The second round's fast-corner session
repaired the ``clk_cfg`` hold, and with the divider's nets kept from
repair ``clk_cfg`` took 387.0 ps of insertion at SS (run 29: 650.8 ps).
``make trunk-report TRUNK_STAGE=final`` gives ``clk_core`` 349.7 ps of
insertion and 84.9 ps of skew at SS (the readout region from 264.8 to
325.2 ps), and 244.8 and 63.0 ps at FF. Three of the scan inputs over
the slew limit are the BUFx2 port buffers at ``scan_in[1]``, ``[3]`` and
``[4]`` on the north edge, each driving a chain's first flop near the
south edge. The divider's port skew is the price of clocking it early
from a tap of its own so that ``clk_cfg`` meets its insertion limit; it
stays open in signoff/pending.

Sign-off of run 29
------------------

Run 29 is the changed RTL of a0b36e9 (rtl_changes.rst) placed at a
density of 0.42, routed, repaired in the ECO's first round and taken to
a final database and GDS from that round (routing.rst); the second round
was not run. One whole ``signoff run signoff/hydrus_rpf.toml -j 10
--record`` (sign-off 1.6d, ``build/signoff_r29``, 27 minutes on 15
cores) judged it and wrote runs/signoff.csv. Verdict: SIGNOFF FAIL, 21
passed. rtl failed only because its pending row had nothing left under
it: with the packed arrays the check read the RTL and matched it to the
final netlist, and the row is removed.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
lock, design,  pass        bench 17 of 17; coverage 99.9% of lines, 99.4% of
bench,                     branches; mutants 90% (27 of 30), 95% in control
coverage,                  logic; survivors 8, 11, 14 and 110 (README)
mutants
size           pass        45,731 synthesized cells, 41,727 of them logic;
                           53,585 placed cells in the final database
structure,     pass
equiv,
crossings,
gatesim,
placement,
macros, grid,
parasitics
power          pass        104.2 mW, 90.3 mW of it in the macros
ir             pass        2.63% (18.4 mV)
corners, sdc,  pass
constrained,
exceptions
rtl            fail        only the stale pending row; 7 of 8 items pass, 3 of
                           25,477 compare points rest on 20,000 random cycles
slack          open        setup func SS -233.5 ps on 154 of 15,354 endpoints,
                           ``u_scoreboard.frontier`` into ``sb_landed_ahead``
                           and ``u_regs.act_rotation`` into the readout's
                           ``read_address`` and ``read_access``; the
                           readout-to-scoreboard lookup no longer misses.
                           Hold func SS -202.9 ps on 27, TT -141.7 ps on 30,
                           FF -111.0 ps on 74, ``clk_core`` registers into
                           ``clk_cfg`` registers in ``u_regs``; hold shift SS
                           -11.4 ps on 8, TT -14.2 ps on 6, FF -21.7 ps on 51
                           between scan neighbours, ``scan_in`` at +43.2 ps
clocks         open        the ``clk_cfg`` divider's clock pin 162.9 ps from
                           the mean of 233 port registers at SS; clock pin
                           slew over 60 ps on 9 pins at TT (109.5 ps)
electrical     open        slew over 320 ps on 1,085 pins at SS, 278 at TT,
                           115 at FF, worst 0.713 ns in the scoreboard's
                           lookup gates; one capacitance miss (48.1 fF)
routing        open        490 markers in the check's tiles: 172 end-of-line
                           keep-out, 140 shorts, 63 rect-only, 55 metal
                           spacing, 46 end-of-line spacing, 13 cut spacing,
                           1 cut short; no open
drc            open        33 violations: M4.W.3 11, M4.AUX.3 7, M5.AUX.3 6,
                           M4.S.1 4, M5.W.3 3, M4.S.2 2
lvs            open        92 shorts, at the router's markers; no open
frozen,        not         nothing listed to judge; the kit has no antenna
antenna,       applicable  rules
rebuilt,
levels, faults
=============  ==========  =====================================================

Against run 25, routing, drc and lvs fell (800, 56 and 136) and the rtl
check passes, while setup, hold and slew are worse. The hold misses into
``clk_cfg`` are those that the first round leaves to the second round's
fast-corner session, and they are larger here because ``clk_cfg`` took
650.8 ps of insertion at SS (run 25: 390.0 ps; ``make trunk-report
TRUNK_STAGE=final``), already visible after the tree in the flow's
two-corner hold figure (-425.7 ps against -138.4 ps). The trunk report
gives ``clk_core`` 409.9 ps of insertion and 125.8 ps of skew at SS (run
25: 447.7 and 160.7 ps). The double-width trunk wires (rect-only markers,
M4.W.3 and M5.W.3) are those that the second round would put on the odd
rule. In sign-off's worst hold path at SS, the ``clk_cfg`` clock leaves
the divider's ``QN`` at 214 ps and reaches the inverter ahead of
``u_cfg_buf`` at 499 ps, through ``clk_divider_side_0`` and three
buffers that repair_design put on that net (``wire1348``,
``load_slew1347``, ``load_slew1168``, 19 to 26 fF each): the divider
stands at its own tap beside the trunk, and at the lower density the
clock's root cells were placed farther from it. ``load_slew1168`` is in
the placed database (the placement stage's repair_design), and
``wire1348`` and ``load_slew1347`` first appear after the resize stage's
repair_design, ahead of the tree, which keeps only the divider's clock
nets from repair. The placement stage now keeps the divider's output and
the clock buffer's input from repair as well. Placed, resized and given
its tree again from run 28's floorplan (8 threads, in a scratch folder),
the divider's output drives only the inverter, and on the placement
estimate at SS ``clk_cfg`` reaches ``u_regs.irq_status[1]`` at 463.2 ps
against 712.1 ps on run 28's tree (the clock buffer's output at 347.9
against 596.8 ps). That flow has not been routed.

Sign-off of run 25
------------------

Run 25 rebuilt the block from a clean checkout (flow of a2fe660) through
the ECO's two rounds to a final database and GDS (routing.rst). Its
final database, GDS and the synthesized netlist were judged by one whole
``signoff run signoff/hydrus_rpf.toml -j 10 --record`` (sign-off 1.6d,
``build/signoff_r25``, 34 minutes on 15 cores, beside a routing session
on 14 threads for most of it), which wrote runs/signoff.csv. Verdict:
SIGNOFF FAIL, 20 passed; parasitics failed only because its pending row
(run 22's open trunk net) had nothing left under it: every loaded net has
parasitics, and the row is removed.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
lock, design,  pass        bench 17 of 17; coverage 99.9% of lines, 99.4% of
bench,                     branches; mutants 86.7% (26 of 30), 95.0% in
coverage,                  control logic (the survivors' equivalence proof
mutants                    had not finished after 15 minutes, and the search
                           for differences that no output uses was killed,
                           -9)
size           pass        45,375 synthesized cells, 41,433 of them logic;
                           52,908 placed cells in the final database
structure,     pass
equiv,
crossings,
gatesim,
placement,
macros, grid
power          pass        103.6 mW, 90.3 mW of it in the macros
ir             pass        2.47% (17.3 mV)
corners, sdc,  pass
constrained,
exceptions,
goals
parasitics     fail        nothing fails under the pending row for run 22's
                           open net; no net is open
slack          open        setup func SS -109.3 ps on 49 of 15,290 endpoints
                           (TNS -0.97 ns), ``u_readout.tile_slot[7]`` into
                           ``u_scoreboard.tile_faults[30]``; TT +177.8 ps and
                           FF +234.7 ps; hold func FF -4.4 ps on 1 (a scan
                           path between fault flags), SS +9.3 ps, TT +0.8 ps;
                           hold shift SS -4.3 ps on 2, TT -6.7 ps on 2, FF
                           -13.7 ps on 19 (``scan_in`` into the first flop of
                           a chain)
clocks         open        ``clk_core`` port registers: the ``clk_cfg``
                           divider's clock pin at 173.2 ps against a mean of
                           317.1 ps at SS (143.9 ps against 55.6 ps), 2 of 234;
                           clock pin slew passes (41.1 ps at most)
electrical     open        slew over 320 ps on 88 pins at SS, 22 at TT, 14 at
                           FF in both modes, worst 0.655 ns on
                           ``u_scoreboard.beat_slot[4]``'s scan input; no
                           capacitance miss
routing        open        800 markers in the check's own tiles: 319 end-of-
                           line keep-out, 272 shorts, 81 metal spacing, 75
                           end-of-line spacing, 45 cut spacing, 8 cut shorts,
                           713 of them between x 80 and 110 um, in the
                           scoreboard; no open
drc            open        56 violations in the 72 windows that the deck ran
                           on, none on the trunk (run 22: 89, most on the
                           trunk's double-width wires): M4.S.2 18, M4.AUX.3
                           10, M4.S.1 10, V4 spacing 5, M5.S.2 4, M6.S.2 4,
                           M3.W.1 2, V6 spacing 2, V3.S.2 1
lvs            open        136 shorts, at the router's markers; no open
rtl            open        the reader's yosys was killed (-9); read_verilog
                           stops at the first concurrent assertion
frozen,        not         nothing listed to judge; the kit has no antenna
antenna,       applicable  rules
rebuilt,
levels, faults
=============  ==========  =====================================================

The router's 4,846 markers after the second round's nine passes
(routing.rst) are the cause of the routing, drc and lvs misses. The
trunk report on run 25's final database (``make trunk-report
TRUNK_STAGE=final``) gives ``clk_core`` 447.7 ps of insertion and 160.7
ps of skew at SS against 350 and 80 ps, set by the scheduler region (320.0
to 447.7 ps); ``clk_cfg`` 390.0 ps and ``clk_pix`` 137.4 ps meet theirs.

Sign-off checks on run 23
-------------------------

``signoff run signoff/hydrus_rpf.toml --only slack,parasitics,electrical
-j 10`` on run 23's final database in its own folder
(``-D stage=../../run23/hydrus_rpf/final``, ``build/signoff_r23``, 5
minutes): SIGNOFF FAIL for the partial run. parasitics: every loaded net
now has parasitics (run 22's open net is gone), and the check fails only
because the pending row for run 22's open net has nothing left under it
on this database. slack: setup func SS -182.3 ps on 40 endpoints (the
readout-to-scoreboard lookup); hold func SS -11.4 ps on 3, TT -32.6 ps on
15, FF -44.5 ps on 67 (scan paths between fault flags); hold shift SS
-11.4 ps on 5, TT -56.2 ps on 27, FF -91.5 ps on 123 (``clk_cfg``
registers into the scheduler region's). electrical: no capacitance miss;
slew over 320 ps on 502 pins at SS (59 at TT, 27 at FF), worst 0.658 ns
on scan inputs in the scoreboard. The other checks were not run on run
23.

Sign-off of run 22
------------------

Run 22's final database (the ECO on run 20, third attempt: see
routing.rst), its GDS and the synthesized netlist were judged by one
whole ``signoff run signoff/hydrus_rpf.toml -j 10 --record`` on 14 cores
(``build/signoff_r22``, 23 minutes, sign-off 1.6d), which wrote
runs/signoff.csv. Verdict: SIGNOFF FAIL, 20 passed; parasitics failed,
which is not on the pending list: the ECO's routing left one open net.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
lock, design,  pass        bench 17 of 17; coverage 99.9% of lines, 99.4% of
bench,                     branches; mutants 86.7% (26 of 30), 95.0% in
coverage,                  control logic (the survivors' equivalence proof was
mutants                    killed, -9, while memory was short)
size           pass        45,375 synthesized cells, 41,433 of them logic
structure,     pass
equiv,
crossings,
gatesim,
placement,
macros, grid
power          pass        103.7 mW
ir             pass        2.63% (18.4 mV)
corners, sdc,  pass
constrained,
exceptions,
goals
parasitics     fail        ``clk_trunk_ss_1_net`` has no or partial parasitics
                           at every corner: it is open (below)
slack          open        setup func SS -607.1 ps on 387 endpoints (TT
                           -248.0 ps on 45, FF -80.6 ps on 6), through the
                           scoreboard's rerouted fan-out nets; hold func SS
                           +4.0 ps, TT -7.7 ps on 6, FF -16.5 ps on 16 (scan
                           paths between fault flags); hold shift SS -15.2 ps
                           on 2, TT -20.2 ps on 14, FF -59.1 ps on 94
                           (``clk_cfg`` registers into the scheduler region's)
clocks         open        port registers up to 139.7 ps from the mean at SS,
                           13 of 234, the divider earliest; clock pin slew at
                           TT 60.7 ps against 60 ps on 3 of 6,902 pins (29 pins
                           up to 103.4 ps in run 20)
electrical     open        slew over 320 ps on 724 pins at SS, worst 1.376 ns
                           on the rerouted scoreboard nets (``test_mode``'s net
                           is no longer among them); capacitance on 5 pins,
                           worst 55.2 fF on a fault flag's QN
routing        open        one open (``clk_trunk_ss_1_net``), 18 shorts, and
                           rule markers: 195 M4 and 118 M5 spacing, 102
                           rect-only on the trunk's double-width wires, the
                           rest a few dozen, most around x 80 to 95 um, y 11
                           to 39 um in the scoreboard
drc            open        89 violations (256 in run 20), most on the trunk's
                           double-width wires (even width, bends on M4, M5,
                           M7), beside 44,076 markers counted as the stock
                           cells'
lvs            open        15 shorts (257 in run 20) and the one open
rtl            open        its read_slang reader's yosys was killed (-9)
                           again; read_verilog now stops at the first
                           concurrent assertion (hydrus_rob_banks.sv:65)
antenna,       N/A         the kit has no antenna rules; nothing is frozen,
frozen,                    rebuilt, hardened or listed
rebuilt,
levels,
faults
record         N/A         15 figures written to runs/signoff.csv
=============  ==========  =====================================================

The shift-mode hold that the ECO's second session left (-59.1 ps at FF
against +10.0 ps in its own two-corner session) is not yet explained;
the ECO read the routed database's SPEF there, while the rerouted nets
and the split clock nets changed after it.


Sign-off of run 20
------------------

Run 20's final database, GDS and synthesized netlist were judged by one
whole ``signoff run signoff/hydrus_rpf.toml -j 7`` on cores of their own
(``build/signoff_r20``, 40 minutes), beside run 21's ECO. The first
attempt was stopped when its equivalence check found 171 loops in the
final netlist: the port buffers had left each buffered port on a new net
and the old net, with the port's name, inside, so that the written
netlist shorted each buffer. ``final.tcl`` now names each port's net
after its port, and the final database was written again before this
run. Verdict: SIGNOFF FAIL, 21 passed; record failed because the run was
made without ``--record``; the rest below. The same run again with
``--record`` (``build/signoff_r20rec``, 37 minutes) gave the same
results for every check, wrote runs/signoff.csv, and ended SIGNOFF OPEN:
every failure is on the pending list. Its rtl check's yosys was again
killed for memory (18.2 GB), while the ECO beside it was kept.

=============  ==========  =====================================================
check          result      figure or cause
=============  ==========  =====================================================
lock           pass
design         pass
bench          pass        17 of 17 items
coverage       pass
mutants        pass        86.7% (26 of 30), 95.0% in control logic; the
                           survivors' equivalence proofs did not finish
size           pass        41,433 logic cells
structure      pass
equiv          pass        compared with scan_en = 0
crossings      pass
gatesim        pass        24 of 24 items
placement      pass
macros         pass
grid           pass
power          pass        103.6 mW, 90.3 mW of it the macros' stated power
ir             pass        2.24% (15.7 mV), fed over the M7 pins
corners        pass
parasitics     pass
sdc            pass
constrained    pass
exceptions     pass
goals          pass
antenna        N/A         the kit has no antenna rules
frozen,        N/A         nothing is frozen, rebuilt, hardened or listed
rebuilt,
levels,
faults
slack          open        setup func SS -206.9 ps on 109 endpoints (TT +116.4,
                           FF +176.1); hold func -21.9/-22.3/-35.5 ps at
                           SS/TT/FF; hold shift -19.4/-21.8/-51.7 ps
clocks         open        port registers up to 141.3 ps from the mean at SS
                           (limit 55.6 ps), 12 of 234, the earliest the
                           clk_cfg divider; clock pin slew 103.4 ps at TT
                           (limit 60 ps) on 29 of 6,902 pins
electrical     open        slew over 320 ps on 1,099 pins at SS, worst 0.879 ns
                           on test_mode's net (held by case analysis, so
                           repair leaves it); one pin at 51.1 fF against
                           46.08 fF; every port has a buffer
routing        open        2,649 router markers
drc            open        256 violations, among them the clock trunk's
                           double-width wires (M4 to M7 widths may not be an
                           even multiple of the minimum)
lvs            open        257 shorts where routing stopped
rtl            open        its yosys grew to 17.8 GB and was killed for
                           memory; see signoff/pending
record         fail        the run was made without ``--record``; N/A in the
                           recording run, which wrote the figures
=============  ==========  =====================================================

On the same final database ``make scan-sim
SCAN_ODB=build/hydrus_rpf/final.odb`` passes (16 chains, 1,168 shift
cycles), ``scripts/clock_report.tcl`` gives 95.0% gated ``clk_core``
flops and 22.1% SLVT cells, and ``make views`` wrote the Liberty views at
SS and FF (one session a corner), the abstract LEF, the netlist, the
SPEF and the SDC of both modes.

The first attempt at run 21's ECO, which ran beside this sign-off, was
killed for memory (14.2 GB) a few minutes before the rtl check's yosys,
and was started again.

Sign-off of run 19
------------------

Run 19's final database (``build/hydrus_rpf/final.odb``, its GDS and the
synthesized netlist) was judged by ``signoff run signoff/hydrus_rpf.toml``
in parts, each with ``--only`` and an output folder of its own, so that
the parts could run beside detailed routing and beside each other:

* function: ``lock,design,bench,coverage,mutants`` (with ``--record``),
  run while detailed routing went on;
* netlist: ``size,structure,crossings,equiv,gatesim``;
* timing: ``corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``;
* layout: ``placement,macros,grid,routing,antenna,frozen,rebuilt,levels,goals,faults``;
* power: ``power,ir``;
* decks: ``drc,lvs``;
* rtl: ``rtl``.

A check that fails only on its own pending row ("nothing fails under the
pending row") passed, and its row has been removed.

==========  ==========  =====================================================
check       result      figure or cause
==========  ==========  =====================================================
lock        pass
design      pass
bench       pass        17 of 17 items
coverage    pass
mutants     pass        26 of 30; survivors 8, 10, 11, 14, 90; their
                        equivalence proofs did not finish within the limit
record      pass        runs/signoff.csv holds the two bench figures
size        pass        41,433 cells without buffers and ties
structure   pass
equiv       pass        compared with scan_en = 0
crossings   pass        shift mode is not searched
placement   pass
grid        pass
antenna     pass        the kit has no antenna rules
frozen      N/A         nothing is frozen
rebuilt     N/A         no view is listed
lvs         open        256 shorts, where detailed routing stopped with
                        2,298 markers
power       pass        activity from the workload run on the final netlist
gatesim     pass        every run on the synthesized and the final netlist
corners     pass        one set of RC rules serves both corners
parasitics  pass
slack       open        setup func SS -165.1 ps on 144 endpoints; hold func
                        FF -11.2 ps on 19; hold shift SS -107.1 ps on 11,
                        FF -77.4 ps on 152 (``scan_in[13]`` into a chain
                        head); output hold shift FF -3.9 ps on 3
electrical  open        slew over the limit on 1,174 pins at SS, worst
                        8.98 ns on the pixel reset's path; 47 ports meet
                        logic without a buffer
macros,     running     still running when this record was written, with
                        constrained and exceptions
routing,
clocks,
sdc,
levels,
goals,
faults
ir          pass        2.42% (17.0 mV) static drop, fed over the M7 pins;
                        103.7 mW, 90.3 mW of it the macros' stated power
drc         running     still running
rtl         open        its reader maps the register arrays as memories;
                        run alone, the read took 32 minutes (4.6 GB netlist)
==========  ==========  =====================================================

The flow's own extracted report of the same database (``final.tcl``,
both corners in one session) gives ``clk_core`` setup -165.1 ps on 82
endpoints and hold -25.4 ps on 30, ``clk_cfg`` setup +117.6 ps and
``clk_pix`` +822.7 ps. The worst setup paths run from
``u_readout.tile_slot`` into the scoreboard's ``tile_faults`` through
``BUFx2`` fan-out chains at 174 to 359 ps of slew. ``make scan-sim`` on
the final database passes (16 chains), and ``scripts/clock_report.tcl``
gives 95.0% gated ``clk_core`` flops and 21.9% SLVT cells.
