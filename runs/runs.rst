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
signoff_run.rst     the sign-offs of runs 19, 20, 22, 25, 29, 31 and 32
==================  ==========================================================
