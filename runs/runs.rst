Runs
====

Every run below was made on this repository's scripts, at the slow corner
for setup, with the commit of its RTL. Placement figures use the placer's
estimated parasitics and ideal clocks. Stages that a run did not reach are
marked with a dash.

====  ==========  =========  ===========  ==========  ============  ==========  ========  =====  ============  ===========================
run   RTL         size       stage        WNS (ps)    TNS (ps)      hold (ps)   overflow  DRC    cell area     record
====  ==========  =========  ===========  ==========  ============  ==========  ========  =====  ============  ===========================
1     6f1c9b7     4x4        placement    -491.9      -368,121      -13.1       \-        \-     8,171 um2     placement (first timing)
2     4282129     4x2        placement    -373.7      -305,407      -10.7       \-        \-     \-            placement
3     4282129     4x2        repair       -69.0       -14,804       \-          \-        \-     \-            placement (repair_timing
                             experiment                                                                        outside the flow)
4     398820a     4x2        placement    -372.9      -144,498      -11.5       \-        \-     7,454 um2     placement
5     27b05c3     4x2        placement    -415.7      -7,978        -11.6       \-        \-     7,511 um2     placement (CI of ee2076e)
6     f2b6279     4x2        resize       -87.8       -268          -11.0       \-        \-     \-            placement (without region
                                                                                                               guides)
7     f2b6279     4x2        resize       -102.6      -292          -11.5       \-        \-     \-            placement (without region
                                                                                                               guides)
8     f2b6279     4x2        global       \-          \-            \-          \-        \-     \-            placement (without region
                             placement                                                                         guides)
9     f2b6279     4x2        resize       +18.8       0             -10.4       \-        \-     \-            placement (without region
                                                                                                               guides)
10    f2b6279     4x2        cts repair   -612.9      -80,933       -248.1      \-        \-     \-            clock_tree (macro clocks)
11    f2b6279     4x2        cts repair   -238.2      -19,695       -2.6        \-        \-     \-            clock_tree (macro clocks)
12    f2b6279     4x2        cts repair   +11.3       0             +10.0       \-        \-     \-            clock_tree (macro clocks)
13    0e64094     4x2        global       +17.4       0             +7.8        0         \-     6,868 um2     routing (this session's
                             route                                                                             passes)
14    f2b6279     4x2        detailed     +11.5       0             -161.3      0         \-     7,759 um2     routing (this session's
                             route                                                                             passes)
15    0e64094     4x2        global       \-          \-            \-          stopped   \-     \-            routing (reserve)
16    0e64094     4x2        global       \-          \-            \-          stopped   \-     \-            routing (reserve)
17    0e64094     4x2        global       -76.8       -687          -21.0       0         1,170  \-            routing (density 0.50)
                             route                                                        lost
18    0e64094     4x2        global       -254.2      -2,266        -139.8      0, then   \-     \-            routing (density 0.50)
                             route                                              failed
19    0e64094     4x2        final        -165.1      -4,578        -25.4       0         2,298  7,131 um2     routing, signoff_run
20a   0e64094     4x2        ECO trial    \-          \-            \-          \-        \-     \-            routing (ECO on run 19)
                             stopped
20    0e64094     4x2        final        -206.9      -10,121       -35.5       0         2,654  7,102 um2     clock_tree, routing,
                                                                                                               signoff_run
21    0e64094     4x2        ECO, failed  \-          \-            \-          \-        \-     \-            routing (ECO on run 20)
22    0e64094     4x2        ECO, final   -607.1      -58,323       -16.5       0         83     7,184 um2     routing, signoff_run
                                                                                                               (ECO on run 20)
23    0e64094     4x2        ECO, final   -182.3      -1,444        -44.5       0         1,301  7,184 um2     routing (run 22's repairs,
                                                                                                               every net routed again)
24    0e64094     4x2        ECO round 2  -0.1        \-            \-          0         702    \-            routing (second round on
                             routed                                                                            run 23's parasitics)
25    0e64094     4x2        final        -109.3      -1,089        -6.6        0         4,846  7,084 um2     routing, signoff_run (whole
                                                                                                               flow, clean checkout)
26    0e64094     4x2        final        -113.0      -1,119        -6.1        0         702    \-            routing, signoff_run (run
                                                                                                               25's second routing again)
28    a0b36e9     4x2        global       -308.3      -47,808       -17.0       0         \-     \-            routing (density 0.42)
                             route
29    a0b36e9     4x2        final from   -233.5      -12,114       -21.7       0         489    7,384 um2     routing, signoff_run (run
                             ECO round 1                                                                       28's tree, first round)
30    a0b36e9     4x2        global       -315.5      -23,085       -54.3       0         \-     \-            routing (port buffering
                             route,                                                                            stopped on a kept net)
                             stopped
31    9d526ff     4x2        final        -7.4        -41           +6.8        0         0      7,219 um2     routing, signoff_run
                                                                                                               (frontier change)
32    9d526ff     4x2        final from   -10.3       -84           +8.1        0         0      7,221 um2     routing, signoff_run (third
                             ECO round 3                                                                       round on run 31)
34    217f3e3     4x2        final from   +5.6        0             -1.1        0         0      \-            rtl_changes (change 5
                             ECO round 2                                                                       withdrawn), signoff_run
35    7fba973     4x2        final from   +6.1        0             +3.7        0         0      7,208 um2     rtl_changes (change 6
                             hold patch                                                                        withdrawn), signoff_run,
                             on round 4                                                                        signoff_r35.txt
36    7fba973     4x2        closure      -6.5        \-            +0.6        0         52     7,581 um2     closure (stopped by hand)
                             round 1
37    7fba973     4x2        closure      +17.3       \-            +7.2        0         1      \-            closure (three rounds, slew
                             round 3                                                                           left on 2 pins)
38    7fba973     4x2        final from   +1.9        0             +7.2        0         1      7,495 um2     closure (sign-off FAIL on
                             closure                                                                           routing spacing)
                             round 2
39    7fba973     4x2        final from   +12.5       0             +10.1       0         0      7,493 um2     closure (clean checkout;
                             closure                                                                           sign-off FAIL on trunk
                             round 2                                                                           spacing)
40    7fba973     4x2        final from   +12.5       0             +10.1       0         0      7,493 um2     closure (clean checkout;
                             closure                                                                           routing clean; record
                             round 2                                                                           open)
41    7fba973     4x2        final from   +12.5       0             +10.1       0         0      7,493 um2     closure, release (clean
                             closure                                                                           checkout of a79fc68;
                             round 2                                                                           SIGNOFF PASS, 30 passed)
42    ECO patch   4x2        ECO final    +52.8       0             +9.2        0         0      7,556 um2     eco (1.1 on run 41's
      of 7fba973             from                                                                              build, 7406a5e)
                             closure
                             round 1
43    ECO patch   4x2        ECO final    +52.8       0             +9.2        0         0      7,556 um2     eco, release 1.1 (clean
      of 7fba973             from                                                                              checkout of 88b413e;
                             closure                                                                           SIGNOFF PASS, 30 and 31;
                             round 1                                                                           --release lost)
44    ECO patch   4x2        ECO final    +52.8       0             +9.2        0         0      7,556 um2     eco, release 1.1 (clean
      of 7fba973             from                                                                              checkout of 88b413e;
                             closure                                                                           SIGNOFF PASS, 30 and 31;
                             round 1                                                                           --release passed)
45    fbbf4c5     4x2        global       \-          \-            \-          64,       \-     \-            routing (release 1.2, clean
                             route,                                             failed                         checkout)
                             failed
46    fbbf4c5     4x2        closure      +23.2       \-            +8.7        0         5,144  \-            routing (10% reserve, run
                             round 3                                                                           45's tree)
47    fbbf4c5     4x2        global       \-          \-            \-          101,      \-     \-            routing (flops swapped
                             route,                                             failed                         before placement, clean
                             failed                                                                            checkout of 7798e80)
47a   fbbf4c5     4x2        global       -67.1       -2,285        \-          0         \-     \-            routing (reserve trial on
                             route                                                                             run 46's tree)
47b   fbbf4c5     4x2        global       \-          \-            \-          0         \-     \-            routing (reserve trial on
                             route,                                                                            run 47's tree)
                             stopped
48    fbbf4c5     4x2        detailed     +10.4       0             \-          0         5,061  \-            routing (reserve by layer,
                             route                                                                             run 46's tree)
48a   fbbf4c5     4x2        global       -118.5      -4,176        \-          0         \-     \-            routing (read channel
                             route,                                                                            2.16 um, 3 threads)
                             failed
48b   fbbf4c5     4x2        detailed     +10.4       0             \-          0         367    \-            routing (run 48 with more
                             route,                                                                            passes)
                             stopped
49    bf5dea4     4x2        detailed     -72.9       -2,110.9      -35.2       0         700    \-            routing (read channel
                             route,                                                                            2.16 um, clean checkout
                             stopped                                                                           of 551aa97)
49a   bf5dea4     4x2        global       -142.5      -1,207.9      -46.9       0         \-     \-            routing (read channel
                             route                                                                             4.32 um)
50    bf5dea4     4x2        detailed     -20.8       -28.8         -35.2       0         9      7,616 um2     routing (banks' gate,
                             route                                                                             20% of M2 and M3)
51    bf5dea4     4x2        closure      -13.9       \-            +5.1        0         1      \-            routing (run 50's closure
                             round 4                                                                           rounds)
52    bf5dea4     4x2        global       \-          \-            \-          0         \-     \-            routing (keep-outs before
                             route,                                                                            global placement)
                             stopped
53    bf5dea4     4x2        global       +15.4       0             -48.8       0,        \-     \-            routing (keep-outs after
                             route,                                             failed                         global placement)
                             failed
54    bf5dea4     4x2        global       \-          \-            \-          \-        \-     \-            routing (keep-outs in the
                             route,                                                                            strip below the banks)
                             stopped
55    bf5dea4     4x2        detailed     -20.8       -28.8         -35.2       0         9      7,616 um2     routing (run 50 from an
                             route                                                                             empty build folder)
56    bf5dea4     4x2        closure      -89.5       \-            -51.0       0         9      \-            routing (run 55's closure
                             round 1,                                                                          rounds)
                             stopped
57    bf5dea4     4x2        closure      -72.2       \-            -33.7       0         7      \-            routing (run 55's first
                             round 1                                                                           round, clock detours)
58    bf5dea4     4x2        global       -9.8        -31.8         +9.0        0         \-     \-            routing (clock nets
                             route                                                                             routed first)
59    bf5dea4     4x2        detailed     -45.4       -1,248.3      +9.7        0         7      7,594 um2     routing (tree margin,
                             route                                                                             clock tracks taken)
33    4e1b860     4x2        global       \-          \-            \-          85,       \-     \-            rtl_changes (change 5,
                             route,                                             failed                         withdrawn)
                             failed
33a   4e1b860     4x2        global       -122.0      \-            \-          1,939     \-     \-            rtl_changes (change 5,
                             route,                                                                            withdrawn)
                             stopped
33b   4e1b860     4x2        global       -3.8        \-            \-          2,208     \-     \-            rtl_changes (change 5,
                             route,                                                                            withdrawn)
                             stopped
33c   217f3e3     4x2        placement    +31.1       \-            \-          \-        \-     \-            rtl_changes (change 5,
                                                                                                               withdrawn)
33d   4e1b860     4x2        placement    \-          \-            \-          \-        \-     \-            rtl_changes (change 5,
                                                                                                               withdrawn)
====  ==========  =========  ===========  ==========  ============  ==========  ========  =====  ============  ===========================

WNS and TNS are for ``clk_core``; ``clk_cfg`` and ``clk_pix`` met their
setup in runs 4 to 12 (+365 ps and +845 ps in run 5). Run 6 added the
``resize`` stage to run 5's flow, runs 7 to 9 changed the placement, and
runs 10 to 12 built the clock tree on runs 6 and 9. Runs 13 and 14 went
on to routing, and their figures are from repair at global route. Runs
15 and 16 started from run 13's clock-tree database and stopped in global
routing, which was still removing overflow after 13 and 14 extra rounds
with a reserve of 0.5 on M2 to 0.2 on M7 (run 15) and 0.25 on every layer
(run 16). Runs 17 and 18 have the new clock gates, balancing and scan
clock; run 17 is placed at a density of 0.50, run 18 is run 13's placement
at 0.62. Run 18's figures are before repair at global route, whose
reroute then failed with congestion. Run 17's detailed route (1,170
markers after seven passes) was lost at the fill; run 19 routed its
global-route database again in five passes and went on to the final
database, GDS and sign-off, and its figures are extracted. Run 20a was
the timing ECO on run 19's routed database, stopped in its third routing
pass (18,011 markers) to free the cores for run 20. Run 20 rebuilt run 17's placement from
the resize stage with split ties, port buffers and a buffer at the start
of every clock run; its figures are extracted from the routed database
before any ECO. Run 21 was the timing ECO on run 20's routed database;
its detailed routing stopped in the third pass on a pin without an
access point, so it reached no database. Run 22 was the ECO in its
three sessions on run 20's routed database (flow of 4de1802; RTL of
f08e1e3, whose synthesized netlist equals 0e64094's); its routing kept
the unchanged nets' wires, the changed nets took long detours around
them, and its extracted setup is far worse than before the ECO (see
routing.rst). Run 23 took run 22's repaired database and routed every
signal net again from a fresh global route (flow of 531a4b7, seven
passes on 14 threads, in its own folder); its figures are from the
flow's extracted report. Run 24 is the ECO's second round on run 23's
extracted parasitics (flow of a2fe660): its figures are the estimate on
the routed database after nine passes, since the machine that held its
folder was replaced before the final stage's extraction. Run 25 is the
whole flow, from synthesis to GDS, on a clean checkout of 285b0d7 (flow
of a2fe660); its figures are from the final stage's extracted report,
and its cell area from sign-off. Run 26 ran the second round's routing
session of run 25 again as a new session, then the final stage; its
figures are from the final stage's extracted report. Runs 28 and 29 are
on the changed RTL of a0b36e9 (rtl_changes.rst), placed at a density of
0.42: run 28 stopped at the guard before detailed routing, and run 29
went on from its tree with the global route's hold repair held to
setup, through detailed routing and the ECO's first round, to a final
database taken from that round (``FINAL_FROM=eco``), since the second
round was not run before this record; its figures are from the
final stage's extracted report and its cell area from the same report.
Run 30 (a0b36e9, the divider's nets kept from repair) stopped in global
route; its figures are global route's before repair. Run 31 is the
frontier change of 9d526ff with the flow of f2533b3 through both ECO
rounds; its WNS and TNS are the final stage's extracted report, its hold
the worst of sign-off's, and its DRC the router's markers after the
second round. Run 32 is a third ECO round on run 31's folder, with the
same kinds of figures. Runs 33 to 33d are change 5 (rtl_changes.rst),
with the flow of ab41a6c and 14 threads (33c: 12). Run 33 went through the tree
stage (+34.6 ps after its repair) and failed global route with an
overflow of 85 after 57 minutes. Runs 33a (routability-driven
placement) and 33b (placement density 0.38) were stopped in global
route; their WNS is placement's and their overflow that of the router's
second iteration. Run 33c placed 9d526ff's scoreboard with change 6 and
the same flow, the RTL that 217f3e3 commits, and run 33d change 5 in
9d526ff's die width; both were stopped after placement, run 33c when
the machine that held its folder was replaced. Placed wire length
(HPWL): run 33 594.5k um, 33a 590.5k, 33b 629.4k, 33c 576.7k, 33d
594.5k; run 31 576.3k. Run 34 is the whole flow on a clean checkout of
217f3e3 at 12 threads, to a final database from the second ECO round
(``FINAL_FROM=eco2``); its WNS and TNS are the final stage's extracted
report, its hold the worst of sign-off's (FF, func and shift) and its
DRC the router's markers after the second round. Its sign-off (-j 10):
24 passed; setup met at every corner (no setup row in slack); open:
slack (hold -1.1 ps at FF on 1 endpoint in func, 2 in shift, on
``u_readout.tiles_ahead``'s scan input), electrical (slew on 34 pins at
SS, worst 0.459 ns on scoreboard gate inputs); failed: clocks (only its
stale pending row; every clock item passed, the divider skew included)
and gatesim (cfg_phase without reset, rtl_changes.rst item 6). Trunk
report, floorplan check and scan shift simulation (16 chains) pass on
its final database; SLVT 22.3%, gated clk_core flops 95.0%.
Run 35 is the RTL of 7fba973 (change 6 withdrawn; its RTL differs from
9d526ff's only in a comment), from a clean clone at 12 threads with the
flow of 7fba973 to the second ECO round, then of 6d22e63 and a95f851
(each later change to the flow acts only on what followed it). Stage
times: synthesis 1 minute, floorplan under 1, placement 1, resize 1,
tree 1, scan clock under 1, tree repair 1, global route 3, detailed
route 19 (149 markers), first round 25, third 33, fourth 39, hold patch
9, final, GDS and views 2. Placed +63.2 ps; +29.1 ps on the routed
database's estimate, -71.2 ps extracted before the first round. The
second round's routing met a pin without an access point in each of
four attempts (each a scan flop's SE pin on a cell that the round had
not changed; attempts 1 to 3 by the recipe, the fourth by hand with the
same script); its fifth, by hand with the flow of 6d22e63, removed every signal
net's wires and routed the block along the stored guides, with 0
markers, and so did the third and fourth rounds' second attempts.
Extracted setup before the third round +9.6 ps; the final stage's
extracted report +16.0 ps from the third round, +6.1 ps from the
fourth and from the hold patch. Sign-off of the third round's final
database (-j 3, 28 minutes): 24 passed, setup +16.0 ps at SS, hold
+7.8 ps (shift, FF), gatesim 24 of 24 and clocks passing (the divider
listed under ``[[timing.offset]]``); slack and clocks failed only on
their stale pending rows and record on the changed setup figure;
electrical open with slew on 37 pins at SS, worst 0.342 ns on
scoreboard gate inputs. The fourth round's slew session found 7 pins
over the limit on its own timing and, at its 20% margin, 584 slew and 14
capacitance violations, which it repaired with 861 buffers in 561 nets
and 55 resized cells; sign-off's slack, electrical and clocks on its final
database: electrical passes, setup +1.6 ps at SS, and one hold miss,
-14.2 ps at FF in both modes, from
``u_rob_banks.g_bank[10].u_bank.write_data[18]`` into the write data
pin of bank 8's SRAM. The hold patch (``make eco5``) inserted 6 hold
buffers and routed 12 nets again in one attempt. Sign-off of its final
database: SIGNOFF PASS, 27 passed in the clone with ``--record``, and
29 passed on the main checkout (signoff_r35.txt, signoff_run.rst).
The trunk report, the scan shift simulation (16 chains, 1,220 shift
cycles) and the gated-flop and SLVT check pass on its final database, and
the floorplan check on its placed one. (While sign-off ran, a make
target in the clone, whose checkout still named the third round in
``FINAL_FROM``, wrote the final database again from the third round; it
was written again from the hold patch before the scan simulation, the
SLVT check and the picture were run once more, and sign-off on the main
checkout read it.) Figures: clk_core insertion 338.9 ps and skew 71.5 ps at SS (232.1 ps
and 49.5 ps at FF), clk_cfg 385.4 ps, clk_pix 134.6 ps; SLVT 22.3% of
52,607 cells, gated clk_core flops 95.0% (6,254 of 6,582).
Hold in runs 1 to 9
is the placed, ideal-clock figure, which the tree's repair takes up. In
runs 10 to 12 it is ``clk_core`` hold after that repair. Trial syntheses of the
transpose block sizes are in transpose_size.rst. The clock trunk and
tree runs, which started from the database of run 2, are in
clock_tree.rst.

Records
-------

==================  ==========================================================
record              what it decided
==================  ==========================================================
transpose_size.rst  the transpose block size, from four trial syntheses
placement.rst       the first placed timing, the RTL paths that set it, and
                    placement without region guides
clock_tree.rst      the clock trunk, the regional trees and the macro clocks,
                    the gates, balancing and the scan clock
routing.rst         the routing reserve, placement density and detailed routing
signoff_run.rst     the sign-offs of runs 19, 20, 22, 25, 29, 31, 32 and 35
eco.rst             release 1.1, the FAULT_TILE ECO on release 1.0's database
==================  ==========================================================

Runs 45 to 48 are release 1.2's RTL (fbbf4c5; the later commits leave
rtl/ unchanged), at 12 threads unless said otherwise; their records are
in routing.rst (Release 1.2). Run 45 is ``make signoff`` on a clean
checkout of fbbf4c5, stopped by global route's overflow; its setup after
the tree's repair was +10.7 ps. Run 46 routed run 45's tree with 10% of
every layer's tracks kept (556fb15) through three closure rounds, and its
WNS and hold are the last round's judge. Run 47 is ``make signoff`` on a
clean checkout of 7798e80 (flops swapped before global placement),
stopped by global route's overflow; its setup after the tree's repair
was +10.2 ps. Runs 47a and 47b are global routes of trees on 4 threads
with 15% of M2 and M3 and 5% of M4 to M7 kept; 47a's figures are after
its repair, and 47b was stopped in its repair. Run 48 is run 46's tree
routed globally (4 threads) with the reserve of 5116663 and then in
detailed passes at 12 threads; its WNS is global route's after repair,
and its DRC the router's markers after five passes. Run 48a is the
read-channel trial on a checkout of its own at 3 threads, whose global
route's repair failed; its WNS and TNS are global route's before
repair. Run 48b is run 48's global route routed again with up to 30
passes, stopped in the nineteenth; its DRC is the markers after the
eighteenth pass. Runs 49, 49a and 50 carry the AXI4-Lite response mend
(bf5dea4); their WNS, TNS and hold are global route's after repair.
Run 49 was stopped in its twelfth detailed pass, and its DRC is the
markers after the eleventh. Run 49a is global route alone. Run 50 is
run 49's placement with fdfd65e's tree and 85955f0's reserve (tree and
global route at 4 threads, detailed routing at 12), routed in 30 passes; its DRC is the markers after the last, and its cell area the
routed database's. Run 51 is the closure rounds on run 50's routed database
(rounds 1 and 2 by ``make close`` at 0bd0cce at 12 threads, round 3
by hand with 0bd0cce's scripts routing at 3 threads, round 4 by hand
with d8f83c6's at 12); its WNS
and hold are its fourth round's judge, and its DRC the router's markers
after that round. A fifth round was routing when the machine that held
run 51's build was replaced, and its build is lost. Runs 52 to 54 kept cells out
from below the M5 straps from placement on (14d1311 to 02bb8df; place,
resize, tree and global route at 12 threads, run 54's global route at
4), on run 50's synthesis and floorplan. Run 53's WNS and hold are its
global route's repair's own last figures, before the incremental global
route that failed on congestion; its overflow is the first global
route's.
Run 55 is ``make groute THREADS=4`` then ``make route THREADS=12`` on
1f30264 (up to the route stage, the flow of 0bd0cce, with only the
interface document's segment sentence changed among the floorplan's
inputs) in an empty build folder. Run 50's tree, global and detailed
routes ran at the same thread counts and its placement at 12; run 55
gave run 50's figures: setup -20.8 ps after the global route's repair
with 833,433 um of wire, the same markers after each of the 30 detailed
passes down to 9, and +16.4 ps on the routed database's placement
estimate, in 174 minutes of detailed routing.
Run 56 is the closure rounds on run 55 (``make close THREADS=12``,
056c21c's closure scripts), stopped in its first round's routing; its
WNS, hold and DRC are the judge of the routed database that it started
from. Run 57 is the same command again; its row is its first round's
judge, and it was stopped in the second round once the trunk report
showed the routed clock nets' detours. Run 58 is ``make groute`` with
the clock nets routed first; its hold is clk_core's, because the repair
at global route leaves clk_cfg's out (-115.7 ps with both corners in one
session).
Run 59 is an empty build folder on 52259e0 and c3078f2 (synthesis to
the global route at 8 threads, detailed routing at 12): the trunk with a
buffer for each run at the root and no tap before the gates, and the
global route repaired and then routed again from the start with the
clock tracks taken. Its WNS, TNS and hold are the second global route's
(clk_core hold), its DRC the markers after the detailed route's last
pass, and its cell area the routed database's. Its first global route,
with the repair's incremental route kept, left 65,223 markers after its
detailed route's first pass, and that route was stopped.

Runs 36 to 39 are the closure flow (runs/closure.rst), on the RTL of
7fba973, whose RTL the later commits leave unchanged. Run 36's WNS and
hold are its first closure round's judge; run 37's its third round's;
run 38's and 39's WNS and hold are sign-off's (SS setup, FF hold), its DRC the
router's markers after its last round, and its cell area sign-off's.

