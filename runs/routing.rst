Routing
=======

Runs 13 and 14 went on from the clock tree to routing with
``flow/hydrus_rpf/route.tcl``: run 14 on the RTL of commit f2b6279 with
eight threads, and run 13 on the RTL of commit 0e64094 with six, side by
side and beside other work. Runs 15 to 18, on the RTL of 0e64094, are at
the end.

Overflow check
--------------

The first global route of run 14 stopped the flow with an overflow of -1.
The router prints its final congestion table only when it is verbose, so
the script found no table. The route now runs with ``-verbose``, and a
table that cannot be read still stops the flow. The next attempt routed
with no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              843377        277100           32.86%             0 /  0 /  0
    M3             1072290        315673           29.44%             0 /  0 /  0
    M4              824975        211083           25.59%             0 /  0 /  0
    M5              968840         82840            8.55%             0 /  0 /  0
    M6              926028        144469           15.60%             0 /  0 /  0
    M7              878006          4587            0.52%             0 /  0 /  0
    Total          5513516       1035752           18.79%             0 /  0 /  0

Hold repair on clk_cfg
----------------------

Repair at global route then took ``clk_core`` setup from -11.7 ps to
-297.4 ps (4,010 endpoints) and ``clk_cfg`` to -181.5 ps, so detailed
routing was skipped. Hold repair had strung up to 30 ``BUFx2`` cells on
paths from ``clk_core`` registers to ``clk_cfg`` registers, such as
``u_regs.start_seen`` to ``u_regs.frame_count[14]``. Those hold misses
exist only in a session that loads both corners, where the divided clock
takes the slow corner's latency up to its divider at the fast corner too.
With the fast corner alone the same database had ``clk_cfg`` hold at
+10.0 ps. Hold repair in ``cts_repair.tcl`` and ``route.tcl`` now leaves
the ``clk_cfg`` endpoints out.

The trunk report of the rebuilt tree then gave ``clk_cfg`` 639.6 ps of
insertion at SS, against 413.4 ps before the tree's repair. Hold repair
had put eight buffers on the divider's output, whose net also feeds the
divider's input and the next flop of its scan chain. The divider's clock
nets are now kept from repair, and in run 13 its data loads hang on a
buffer of their own. Run 14 has only the first part of that fix, so the
scan flop after the divider keeps a hold miss of -161.3 ps at FF.

Results
-------

=====================  ===============  ===============
after repair at        run 13           run 14
global route
=====================  ===============  ===============
RTL                    0e64094          f2b6279
overflow               0                0
setup ``clk_core``     +17.4 ps         +11.5 ps
setup ``clk_cfg``      +531.6 ps        +467.2 ps
setup ``clk_pix``      +726.3 ps        +762.0 ps
hold ``clk_core``      +7.8 ps          -161.3 ps (1)
=====================  ===============  ===============

Hold is the flow's two-corner figure. ``clk_cfg`` hold, which that figure
misreads, is not given.

Detailed routing of run 14 left these violations after its first four
passes, which took 44, 32, 23 and 22 minutes with eight threads beside
other runs:

====  ==========
pass  violations
====  ==========
1     58,766
2     25,867
3     24,371
4     11,986
====  ==========

Most are on M2, where the rails and the cells' pins crowd the tracks::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    933      0    406      0
    EOL                  0   3855      0   1372      0    682      0     52
    Metal Spacing        8   1812      0   2199      0    982      0    108
    Short                0   9445    444   2995     59   2085     27    218
    eolKeepOut           0  16290      0   4441      0   3831      0    328

(first pass; the M6 and M7 columns hold under 250 together). The run was
still in its fifth pass when this record was written. Run 13 was stopped in its first pass to free the cores for
run 14 and for CI. The GDS, the extracted timing, the views and the whole
sign-off run have not been reached on either.

Track reserve and placement density (runs 15 to 18)
---------------------------------------------------

Global routing had kept no tracks back for the detailed router. Runs 15
and 16 routed run 13's clock-tree database again with a reserve: 0.5 of
M2's tracks, 0.4 of M3's, 0.3 of M4's and 0.2 above (run 15), and the kit
flow's 0.25 on every layer (run 16). Both were still removing overflow
after 13 and 14 extra rounds and were stopped. One round at 0.25 left
13,539 of overflow, all on the horizontal layers (M2 6,974, M4 4,248, M6
2,276), in the 20 um bins at x = 40 to 100 um and y = 0 to 80 um: the
strip below the lower row of banks and the channel beside bank 0, where
the placer had packed the scheduler's and walker's cells into bins of 59
to 64% cell area while the strip's east end stayed empty.

One round on run 17's placed database (target density 0.50, bins at most
49%) left an overflow of 3 with no reserve, 158 at 0.1, 1,038 at 0.15 and
10,347 at 0.25, still in the same place. With 20 rounds, 0.15 converged
to no overflow in 12 rounds (12.5 minutes) and 0.1 in 7. The flow keeps
0.15.

=====================  ======================  ======================
global route, 0.15     run 18 (density 0.62)   run 17 (density 0.50)
=====================  ======================  ======================
extra rounds           19                      18
overflow               0                       0
setup ``clk_core``     -254.2 ps, 71 ends      -216.9 ps, 28 ends
before repair
hold ``clk_core``      -139.8 ps, 578 ends     -102.8 ps, 579 ends
before repair
after setup repair     +12.2 ps                +13.3 ps
after hold repair      reroute failed with     setup -76.8 ps (17
                       congestion (GRT-0116)   ends), hold -21.0 ps
                                               (2 ends), 17 buffers
=====================  ======================  ======================

The slack before repair is on the global route's parasitics, after a
tree and repair that had met setup (+28.3 and +11.1 ps) and hold on the
placement estimate. Hold repair is allowed to cost setup, and in run 17
it did; detailed routing of run 17 was started with a limit of 100 ps.

Detailed routing of run 17
--------------------------

The first detailed route from run 17's global-route database (14 threads)
left 40,595 violations after its first pass, 17 minutes in, against
58,766 in run 14, and was stopped in its second pass so that a bounded
run could reach a complete layout. Started again with seven passes on 15
threads, it gave:

====  ==========  =======
pass  violations  minutes
====  ==========  =======
1     40,595      13
2     16,752      16
3     15,404      14
4     4,093       about 19
5     2,298       for passes
6     1,596       4 to 7
7     1,170
====  ==========  =======

(pin access before the first pass took about 6 minutes). The script then
stopped in ``filler_placement``: the kit's rows take a filler of the
gap's own threshold flavour, and only the L fillers were offered
(DPL-0050, no filler for RVTN). The routing was not saved, and the next
``make final`` ran the route stage again with the default limit, which
skipped detailed routing and overwrote the log; the figures above were
read from the log before that. ``route.tcl`` now writes ``droute.odb``
before the fill and offers the fillers of all three flavours, and the
Makefile's defaults are the bounds of the runs that follow
(``ROUTE_WNS_LIMIT`` 100 ps, ``ROUTE_END_ITER`` 4, that is five passes).
Run 19 is that route from the same global-route database, on 12 threads.

Run 19 routed run 17's global-route database in five passes on 12
threads (started 20:24, done 21:46, beside the sign-off function
checks): 40,595, 16,752, 15,404, 4,093 and 2,298 violations, the same
figures as run 17's first five passes. The markers left::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     80      0     41      0      2      0
    EOL                  0    103      0     60      0     45      0      8      0      0
    Metal Spacing       24     73      0     90      0     44      0      5      0      0
    Rect Only            0      0      0      0      0     42      0     60      0      0
    Short                0    374     29    158      4    119      0     10      1      3
    eolKeepOut           0    447      0    210      0    224      0     39      0      3

The routed database has 56,380 cells without fill (7,130.8 um2, 59.2%
of the core with the macros) and 707,559 um of signal wire.

Timing ECO trial on run 19 (run 20a)
------------------------------------

``eco.tcl`` ran on run 19's routed database (7 threads), timed on the
parasitics that ``extract.tcl`` wrote from it. It gave each of the 166
constant loads a tie of its own, repaired slew on 250 nets (247
buffers), took setup from -153.6 to +5.0 ps on its estimate of the
changed nets (167 cells resized), put in 98 hold buffers, and buffered
216 ports: the flow counts an inverter at a port as logic, though
sign-off counts it as a buffer and flagged only 47. Of 867 changed cells,
1,606 nets lost their wires. The detailed router's first pass then went
over the whole block again (45,850 markers), and the next two left
20,582 and 18,011. The run was stopped there to free the cores for run
20's ECO, so it reached no database; the ECO's routing is now bounded at
five passes like the first route.

Run 20
------

Run 20 started from run 17's placement at the resize stage, with split
ties, port buffers and the new clock runs. Global routing removed its
overflow in 18 extra rounds. Repair at global route read +17.3 ps of
setup before the changed nets were routed again, and -106.2 ps on 44
endpoints after (readout to scoreboard fault paths, where wires of 24 fF
on ``OAI22x1`` outputs slowed the last gates); hold read -43.6 ps on 15.
Detailed routing therefore started under a limit of 150 ps and ran five
passes on 8 threads in 98 minutes: 40,633, 16,623, 15,240, 4,308 and
2,654 markers. The markers left::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     80      0     37      0      4      0      4
    EOL                  0    147      0     84      0     53      0      5      0      5      0
    Metal Spacing       30     94      0    104      0     38      0      5      0      7      0
    Recheck              0      4      0      2      0      0      0      0      0      0      0
    Rect Only            0      0      0      0      0     27      0     72      0      3      0
    Short                0    375     19    157      0    109      4     22      1     13      0
    eolKeepOut           0    525      0    276      0    279      0     45      0     24      0

The routed database has 56,068 cells without fill (7,102.2 um2, 59.1%
of the core with the macros) and 706,122 um of signal wire.

Timing ECO on run 20 (run 21)
-----------------------------

``make eco``'s two scripts ran on a copy of run 20's routed database (8
threads). On the extracted parasitics repair fixed slew on 228 nets (246
buffers) and one capacitance miss, took setup from -123.7 ps to -27.4 ps
on its estimate of the changed nets (141 cells resized; three endpoints
of the readout-to-scoreboard lookup left) and put in 17 hold buffers. It
also replaced the 166 ties that resize had already split, since
``repair_tie_fanout`` gives every load a new tie whatever its fan-out;
no port needed a buffer. Of 546 changed cells, 983 nets lost their
wires. Detailed routing's first pass went over the whole block again
(31,185 markers), the second left 10,178, and the third stopped at once
with DRT-1231: the pin ``u_scoreboard.fault_flag[1170]$_SDFFE_PP0P_/D``
had no access point. The run reached no database. The first attempt of
this ECO had been killed for memory beside the sign-off. Not yet done:
on DRT-1231, remove the wires of the named pin's net as well and route
again.

Timing ECO on run 20 in three sessions (run 22)
-----------------------------------------------

Run 22 ran ``make eco``'s three sessions on a copy of run 20's routed
database and its extracted SPEF (8 threads for the first two attempts'
repairs and routing, 14 for the third attempt's routing).

Functional repair (``eco.tcl``), as in the final attempt: four clock nets
whose pins saw over 50 ps of slew at SS got a copy of their driver beside
the far half of their pins (``clknet_3_3_0_clk_core_free_2``, 8 of 17
pins; ``clknet_3_2_0_clk_core_free_2``, 7 of 13; two leaf nets of the
banks' and the scheduler's trees); with the case analysis on ``test_mode``
and ``scan_en`` lifted, repair_design put 262 buffers on 236 nets and
resized 7 cells; setup went from -123.8 ps to +6.2 ps on the estimate of
the changed nets (146 cells resized, 3 pins swapped), and hold from
-36.5 ps to +5.1 ps (54 buffers). No tie needed splitting and no port a
buffer. The first attempt, with the repair's last gasp left out, stopped
at -27.5 ps on three endpoints; a session on its database took them to
+5.1 ps with the last gasp, so the flow now keeps it.

Shift-mode hold (``eco_shift.tcl``): with the Liberty copies that time
the clock gates under shift mode's case analysis, the timer saw 15,507
shift endpoints (1,453 with the kit's views, where this session first
found only -4.6 ps on one endpoint), and hold at -30.4 ps on 199 of them;
741 buffers (+0.3% area) took it to +10.0 ps.

Routing (``eco_route.tcl``), 1,183 changed cells, 2,325 nets unwired:

==========  ===========================  ==================================
attempt     global route                 detailed passes (markers)
==========  ===========================  ==================================
first       20 rounds, ended congested   24,494, 3,832, 3,078, 629, 283,
                                         75, 59, 59; stopped in the ninth
                                         pass (each stubborn-tile pass
                                         took about 16 minutes)
second      20 rounds, ended congested   24,847, 3,795, 2,983, 770, 344,
                                         169, 76, 67, 56
third       overflow 0 after 38 rounds   22,348, 3,803, 2,984, 1,009,
                                         474, 263, 134, 89, 83
==========  ===========================  ==================================

The second and third attempts went to a final database. Their extracted
timing was far worse than the estimate: setup -455.5 ps on 397 endpoints
(second) and -607.1 ps on 398 (third) in the flow's report, against
-206.9 ps before the ECO. The paths run through the scoreboard's fan-out
buffers, whose nets the ECO had rerouted: ``_28844_``
(``u_scoreboard.g14154_``, 11 pins in a box of 87 x 11 um) had 123 um of
wire in run 20 and 509 um after the third attempt, 210 um of it on M7;
``u_scoreboard.g582_``'s net went from 119 to 513 um, while its
neighbour ``g581_``'s, not rerouted, kept 106 um. The global router's
log gives the cause: it routed only the 2,325 nets without wires
(``Routed nets: 2325``, 100,925 um), around the kept wires, which it
counts as used tracks, so in the crowded scoreboard the changed nets
found room only far away; letting it remove its overflow (third attempt)
made no difference. The ECO now removes every signal net's wires by
default (``ECO_WIRES=all``), so that the global router routes the whole
block afresh as in the route stage, and the detailed router starts from
that; the kept-wire route stays available as ``ECO_WIRES=changed``.

Every net routed again after the ECO's repairs (run 23)
--------------------------------------------------------

Run 23 started from run 22's shift-repaired database (the same 1,183
changed cells) and ran ``eco_route.tcl`` with ``ECO_WIRES=all`` and
``ECO_END_ITER=6`` on 14 threads, in a folder of its own. The global
router routed all 53,205 nets and removed its overflow in 18 extra rounds
(run 22: 2,325 nets around the kept wires). Seven detailed passes took 58
minutes: 38,131, 15,601, 14,617, 4,098, 2,373, 1,693 and 1,301 markers,
with 702,309 um of wire (run 20: 706,122; run 22: 737,962), so the
detours are gone. The flow's extracted report (both corners in one
session) gives ``clk_core`` setup -182.3 ps on 48 endpoints, TNS -1,444
ps (run 20: -206.9 ps on 138, -10,121 ps), on the same readout-to-
scoreboard lookup, where long nets on ``OA22x2`` and ``AND4x1`` outputs
(36 and 20 fF) slow the last gates; ``clk_core`` hold -44.5 ps on 78
endpoints. The trunk report (``scripts/trunk_report.tcl`` on its final
database and SPEF, one corner a session) gives ``clk_core`` 447.3 ps of
insertion and 163.0 ps of skew at SS and 331.2 / 135.1 ps at FF, worse
than run 20's 421.4 / 134.8 ps: the clock nets were routed again as
well, and the scheduler region spreads from 319.4 to 447.3 ps; ``clk_cfg``
387.9 ps and ``clk_pix`` 137.4 ps meet theirs. The repairs were made on run 20's extracted wires and the
whole block was then routed anew, so their estimate (+6.2 ps setup, +5.1
ps hold) does not carry over: the next step is a second repair round on
run 23's own extracted parasitics.

A second repair round on the first round's parasitics (run 24)
---------------------------------------------------------------

Run 24 is the ECO's second round (``make eco2``, flow of a2fe660) on run
23's database, in a folder of its own, on 14 threads. Its sessions:

- Extraction of run 23's routed database (``extract.tcl``), then
  functional repair at both corners on those parasitics: before it, setup
  -182.3 ps on 48 endpoints and ``clk_core`` hold -44.5 ps on 78. Two
  clock nets were split (``clknet_3_2_0`` and ``clknet_3_3_0`` of the
  free-running core clock), repair_design put 129 buffers on 139 nets and
  resized 43 cells, and hold repair added 180 buffers; its estimate after
  repair was setup +7.1 ps and ``clk_core`` hold +5.1 ps. A first attempt
  stopped when the second split reused the first one's net name; split
  nets now take unique names.
- Shift-mode hold repair: -55.2 ps on 9 of 15,507 timed endpoints before,
  134 buffers, +10.0 ps after.
- Functional hold at the fast corner alone (``eco_fast.tcl``, new in this
  round): with both corners loaded the fast corner's hold figures are not
  the ones that a session of its own gives (``clk_cfg`` read -107.5 ps on
  24 endpoints there, -11.1 ps on 5 alone), so this session loads FF only;
  before it ``clk_core`` hold was -5.8 ps on 15 endpoints
  (``m_axi_rdata`` into ``u_rpath.pt_data``), 58 buffers took it to +5.1
  ps and ``clk_cfg`` to +6.0 ps.
- Routing of the changed nets along new guides: the database carries the
  global router's guides for all 53,205 nets, so the incremental global
  router (``global_route -start_incremental`` / ``-end_incremental``) gives
  the 1,064 nets of the 532 changed cells new guides and keeps every
  other wire, instead of routing them around the kept wires without
  guides as in run 22. The 78 trunk nets took a new rule,
  ``clock_trunk_odd``: widths of one minimum on M4 and M5 and three on M6
  and M7, spacing doubled, since the kit's deck forbids even multiples of
  the minimum width on M4 to M7 (run 22's DRC: M4.W.3, M5.W.3 and the
  AUX rules on the double-width trunk). A first attempt stopped on a pin
  without an access point whose name the script wrote without escaping
  its brackets.

Nine detailed passes went from 12,715 markers to 3,544, 2,177, 1,544,
1,149, 937, 779 and 702 in the last (run 23: 1,301 after seven passes of
a full route). The flow's estimate on the routed database gave setup -0.1
ps on one endpoint. The machine that held run 24's folder was replaced
before its final stage had written the extracted report, the GDS and
sign-off's record, so run 24 has no extracted or sign-off figure; its
flow is the committed one, and run 25 rebuilds from a clean checkout with
it.

The whole flow from a clean checkout (run 25)
---------------------------------------------

Run 25 is ``make final`` on a clean checkout of 285b0d7 (flow of
a2fe660) on a new machine, 14 threads, in an empty build folder: four
hours from synthesis to GDS. Every stage up to the ECO's first round gave
the figures of the runs that it repeats, to the picosecond and the
marker: placement +45.5 ps (run 17), global route -106.2 ps and 2,654
markers after the route's five passes (run 20), the first round's repair
from -206.9 to +6.2 ps and 1,301 markers after its seven passes (runs 22
and 23), and the second round's repair sessions as in run 24 (setup
+7.1 ps, 180, 134 and 58 hold buffers). Its routing session met the same
pin without an access point as run 24 (``u_scoreboard.beat_count[629]``'s
scan enable) in its first pass; the script removed that cell's five nets'
wires and started the router again in the same session, where run 24 had
been started again as a new session. The same 532 changed cells and 1,064
nets then went from 16,772 markers after the first pass to 8,409, 7,585,
6,172, 5,699, 5,356, 5,205, 4,929 and 4,846 after the ninth (run 24:
12,715 to 702), 699,428 um of wire. The final stage's extracted report
(both corners in one session) gives ``clk_core`` setup -109.3 ps on 69
endpoints, TNS -1,089 ps (run 23: -182.3 ps on 48), and hold -6.6 ps on
16. The whole sign-off of run 25 is in signoff_run.rst: setup -109.3 ps
at SS on 49 endpoints, hold down to -13.7 ps (shift, FF), and routing,
drc and lvs misses at the router's markers.

Run 26 took run 25's database after the second round's fast-corner
session and ran the routing session again as a new session, with the
pin's cell listed from the start, on 14 threads: its nine passes repeated
run 24's, 12,715, 4,356, 3,544, 2,177, 1,544, 1,149, 937, 779 and 702
markers, in 55 minutes beside run 25's sign-off. The final stage's
extracted report gives ``clk_core`` setup -113.0 ps on 73 endpoints, TNS
-1,119 ps, and hold -6.1 ps on 15: the timing is run 25's, within 4 ps,
and the markers fall from 4,846 to 702. The ECO's routing session now
ends with code 3 on a pin without an access point, and the make recipe
starts it again as a new session (at most three times), as in run 26.
Its first session was run once on a copy of run 25's folder with the
committed script (``ECO_ATTEMPT=1``): the router met the same pin in its
first pass, the session wrote the pin to the access file and ended with
code 3. The whole recipe, loop included, has not yet run under make.
Run 26's sign-off checks are in signoff_run.rst.

Registered select and density 0.42 (runs 28 and 29)
---------------------------------------------------

Run 28 is ``make final`` on a clone of f4d5c65 (the RTL's changes 2 and
3 in rtl_changes.rst: the scoreboard's lookup selects from one-hot
registers, and the register arrays are packed), 14 threads, in an empty
build folder, with placement at a density of 0.42 instead of 0.50. The
density follows run 25's markers: 2,566 of the route's 2,654 sat in x 60
to 110 um, y 0 to 60 um, the strip below the banks above the R channel's
143 pins, which the placer had filled to 50% in 10 um bins from x 10 to
150 um while its east end (x 160 to 230 um) kept under 25%. Global
placement alone on run 25's floorplan spread that strip to 37% at 0.42
(37% too with a padding of one site on every cell at 0.50; padding set
with ``set_placement_padding -instances`` on the scoreboard's cells left
global placement unchanged, and a partial blockage at 35% over the strip
emptied it to 15%).

=====================  ===============  ===============
stage                  run 25 (0.50)    run 28 (0.42)
=====================  ===============  ===============
synthesized cells      45,375           45,731
placed, ideal clocks   +45.5 ps         -106.1 ps
after resize           \-               +19.8 ps
after the tree repair  +23.0 ps         +43.2 ps
global route, before   -122.2 ps, 18    -187.3 ps, 143
repair                 endpoints        endpoints
global route, after    -106.2 ps        -308.3 ps
repair
wire at global route   1,201,568        1,306,034
(demand)
=====================  ===============  ===============

Placed, the worst paths were the readout's (``sideways`` to
``read_address_even``); the resize stage repaired them. At global route
the repair made setup worse, and the guard skipped detailed routing. A
session on run 28's global-route database with the placement estimate
put every miss in the readout (-116.9 ps on 120 endpoints), the worst
from ``u_regs.act_rotation[0]`` to ``u_readout.read_access[4]`` through
seven hold buffers (about 230 ps) that the hold repair, allowed to cost
setup, had strung after the register. The hold repair at global route no
longer may cost setup. Run 29 is run 28's folder with that change: make
started again from the global route stage on run 28's tree.

Run 29's global route gave the same figures before repair (-187.3 ps on
143 endpoints, hold -67.3 ps on 152), and after it setup -194.9 ps on 243
endpoints (TNS -26,060 ps) with hold at -20.9 ps on 3: without the hold
buffers the repair still ended worse than it began. Detailed routing now
starts within 250 ps of setup (it was 150), since run 25's first ECO
round had taken its routed database from -206.9 to +6.2 ps; make then
went on from run 28's folder to detailed routing and the ECO.

Detailed routing of run 29 took five passes to 1,980 markers (run 25:
2,654), 1,443 of them still in x 60 to 120 um, y 0 to 60 um, and 281 of
the rest at x 100 to 120 um, y 60 to 120 um, at the channel between banks
2 and 3 where the readout's control sits.
On the route's extracted parasitics setup was -199.2 ps on 281 endpoints
(run 25: -206.9 ps on 138), and the ECO's first round repaired it to
+6.8 ps on its estimate with shift hold at +10.0 ps (from -77.8 ps on
113). It changed 1,263 cells and routed all 54,462 nets again in seven
passes: 34,969, 14,565, 13,924, 3,326, 1,495, 843 and 489 markers (run
25: 1,301). The estimate on that routed database read -45.9 ps, and the
final stage's extracted report -233.5 ps on 233 endpoints (TNS -12,114
ps). The second round, which repairs on the first round's extracted
parasitics and times ``clk_cfg`` hold at the fast corner in a session of
its own, was not run: make was stopped after the first round and the
final database taken from it (``make final FINAL_FROM=eco``). The trunk
therefore keeps its double-width rule. Run 29's sign-off is in
signoff_run.rst.

The frontier lookup and the divider's port (runs 30 and 31)
-----------------------------------------------------------

Run 30 is ``make final`` on a clone of 3dfc6d4 (the RTL of a0b36e9 with
the divider's nets kept from repair), 14 threads, starting from run 28's
synthesis and floorplan. Its placement repeated run 28's figures
(-106.1 ps placed, +43.2 ps after the tree's repair), and the tree
stage gave ``clk_cfg`` a mean of 462.3 ps in the flow's two-corner
session. Global route read -315.5 ps on 184 endpoints before repair,
and the stage stopped after the hold repair, in the port buffering:
``[ERROR ODB-1106] Attempt to disconnect bterm of dont_touch net
_00004_``. The divider ended scan chain 10 there, so ``scan_out[10]``
hung on its output, which placement now keeps from repair, and the port
had lost the buffer that the placement stage's repair used to give it.
The tree stage now moves a port on those nets behind the divider's side
buffer with the data loads (f2533b3); on run 30's resized database the
stage put ``scan_out[10]`` on ``clk_divider_side_0_net``, and the port
buffering then ran.

Run 31 is ``make final`` on a clone of f2533b3, which also carries the
frontier change of the scoreboard (rtl_changes.rst, item 4), 14 threads,
in an empty build folder into which only the synthesis of that RTL was
copied from a placement trial of the same scripts. The trial had placed
the RTL at two threads and taken it to global route at one, with the
flow of 3dfc6d4, beside run 30; run 31 repeated its figures to the tenth
of a picosecond up to that stage.

=====================  ===============  ===============
stage                  run 29           run 31
=====================  ===============  ===============
synthesized cells      45,731           44,788
placed, ideal clocks   -106.1 ps        +63.2 ps
after resize           +19.8 ps         +63.9 ps
after the tree repair  +43.2 ps         +42.1 ps
global route, before   -187.3 ps, 143   -11.9 ps, 19
repair                 endpoints        endpoints
global route, after    -194.9 ps        +26.2 ps
repair
global route wire      877,887 um       777,603 um
route markers          1,980            111
route, extracted       -199.2 ps, 281   -52.1 ps, 118
first round, estimate  +6.8 ps          +9.7 ps
first round markers    489              68
first round,           -233.5 ps        -141.1 ps, 51
extracted                               endpoints
second round,          \-               -141.1 ps before,
extracted                               +6.0 ps repaired
second round markers   \-               0
final, extracted       -233.5 ps, 233   -7.4 ps, 8
                       (first round)    endpoints
=====================  ===============  ===============

With the frontier selected from registers, the readout's ``sideways``
paths also left the placed report (their -106.1 ps came from that
placement), and global route began 300 ps better than run 30 on 11% less
wire. Detailed routing took five passes to 111 markers, and the first
round routed every net again in seven passes to 68. The first round's
estimate and its extracted timing still differ by 150 ps (+9.7 against
-141.1 ps), as in run 29. The second round repaired on the first round's
extracted parasitics (2 resized cells and a buffer for setup, 80 buffers
for slew), took shift hold from +1.3 to +10.0 ps and ``clk_cfg`` hold at
the fast corner alone from -12.1 to +5.0 ps, and routed its 398 changed
nets and the trunk's odd rule to no marker. The final stage's extracted
report reads -7.4 ps on 8 endpoints (TNS -41.2 ps), all into
``frontier_group`` from ``frontier_group[21]``; its two-corner hold
figure for ``clk_cfg`` (-82.8 ps) is the divided-clock reading that
sign-off's one-corner sessions do not share. Run 31's sign-off is in
signoff_run.rst.

Run 32 is a third ECO round on run 31's folder, with the flow of
8c541a9 (make went on from run 31's second round). The round repaired
on the second round's extracted parasitics: 10 buffers for slew and two
resized cells took setup from -7.4 to +22.0 ps on the session's
estimate, hold in shift mode and ``clk_cfg`` hold at the fast corner
were repaired to +10.0 and +8.3 ps, and the 55 nets of the 28 changed
cells were routed again to no marker. Once extracted, the final stage
read -10.3 ps on 19 endpoints (TNS -83.5 ps), all into
``frontier_group`` again, now from ``frontier_group[28]``, so the round
did not gain. The repair's estimate of the rerouted nets was 30 ps
better than their extracted wires. The round's first attempt stopped in
the routing session on creating the trunk's odd rule again (ODB-1005),
and the round now keeps the rule that the second round gave.

Release 1.2: the scoreboard's array (runs 45 to 48)
---------------------------------------------------

Run 45 took a clean checkout of fbbf4c5, the RTL of release 1.2, through
``make signoff THREADS=12``. The floorplan is 235.44 x 146.88 um. Setup
after the tree's repair was +10.7 ps, and global route, with 15% of
every layer's tracks kept, stopped with an overflow of 64, all of it
horizontal, in the gcells at x 94.05 to 94.62 um from y 0.5 to 51 um:
one track too few a gcell along one column of the strip below banks 1
and 2.

Run 46 routed run 45's tree again with 10% kept on every layer (556fb15).
Global route had no overflow, and setup after its repair was -56.9 ps at
SS, into ``u_scoreboard.frontier_group``. Five detailed passes left
44,763, 20,507, 20,987, 8,901 and 6,481 markers: 2,720 on M2, 1,567 on
M4 and 1,436 on M3, mostly end-of-line keep-outs and shorts, and 6,476
of the 6,481 within x 70 to 130 um and y 0 to 60 um. The three closure
rounds routed again to 5,322, 5,109 and 5,144 markers after nine passes
each, with the judged setup at -18.4, +18.6 and +23.2 ps and hold at
-17.1, -16.0 and +8.7 ps, and ``make close`` stopped with ``close: not
met after 3 rounds``.

The window holds the scoreboard's slot array: in run 46's placement
8,458 of its 9,455 cells are the scoreboard's, and 2,516 nets have pins
on both sides of x 94.3 um with one below y 52 um, 1,592 of them driven
by the scoreboard. It is not denser at placement than in release 1.0:
release 1.0's RTL, placed with a79fc68's flow for this comparison, put
1,457 um2 of cells in the window against run 46's 1,247 um2, and placed
wire grew 3.2% (586.8k to 605.4k um). The cells grow 12% between
placement and routing (6,892 to 7,745 um2), through repair, the tree
and the hold buffers.

Run 47 swapped the flops for their scan twins before global placement
(7798e80), so that the placer would spread them at their final size. On
a clean checkout at 12 threads it placed 632.7k um of wire (+4.5%),
setup was -168.7 ps placed, +16.6 ps after resize and +10.2 ps after the
tree, and global route, at 15% on every layer, stopped with an overflow
of 101 (M4 57, M2 21, M6 17), now at x 100 to 130 um, with 945k um of
wire against run 46's 855k. The swap went back to its place after global
placement (5116663).

Three global routes on finished trees, 4 threads each, tried the reserve
by layer, keeping 15% of M2 and M3, where the cells' pins are reached:

======  ===========  =================  ========  ============  ==========================
trial   tree         M4 to M7 reserve   overflow  wire (um)     setup before / after repair
======  ===========  =================  ========  ============  ==========================
47a     run 46       5%                 0         843,986       -113.2 / -67.1 ps
48      run 46       10%                0         862,346       -116.6 / +10.4 ps
47b     run 47       5%                 0         883,836       -589.9 ps / stopped
======  ===========  =================  ========  ============  ==========================

Run 48 took the second into the flow (the reserve is ``route_reserve`` in
setup.tcl, which the closure rounds' global routes take too) and routed
it in five passes at 12 threads: 40,754, 18,934, 19,119, 7,501 and 5,061
markers (M2 2,253, M4 1,155, M3 1,089), 5,010 of them in the same window.
Its closure rounds were not run. Run 48b routed the same global route
again with ``ROUTE_END_ITER=29`` (12 threads, in a folder of its own).
Its first five passes repeated run 48's exactly, and the next ones went
on down: 3,821, 3,136, 2,620, 2,177, 1,780, 1,195, 787, 475, 440, 402
and 368 markers, then 367 after the seventeenth and again after the
eighteenth pass, 8 to 12 minutes a pass. So the limit of five passes
stopped a routing that was still gaining, but more passes alone stall
at about 370 markers in the window. The flow now allows 30 passes
(``ROUTE_END_ITER`` 29; the router stops early once no marker is left),
and the markers that they leave still need more room for the array.
Run 48b was stopped in its nineteenth pass and saved no database; its
closure rounds were not run.

Run 48a tried the floorplan on the same RTL with 3 threads, in a
checkout of its own: the read channel between the bank rows at 2.16 um
(twice the halo) instead of 8.64 um, so that the strip below the banks,
where the array sits, is 6.48 um taller (bank row 0 from y 58.32 um).
It placed 599.1k um of wire (run 46: 605.4k), setup was -84.4 ps placed
and +13.6 ps after the tree's repair, and global route had no overflow
after 14 rounds, with 839,796 um of wire (run 48: 862,346) and -118.5
ps before repair. The repair then stopped in its incremental global
route on ``clk_core_trunk`` (GRT-0183, heap underflow during 3D maze
routing). A second try (nice 10, beside run 48b), with a full global
route after the repair in place of the incremental one, ended with no
overflow, 841,011 um of wire and setup -105.5 ps (run 48: +10.4 ps).
Without the incremental route, the repair timed the nets of its new
cells without global routes, which may account for the difference; that
was not checked. It was not routed in detail; run 49 took the floorplan up.

Two placement changes were tried and not taken. Padding every cell by
one site in detailed placement, on run 46's tree, moved the cells 0.1 um
on average: the rows there are half empty, so the cells already had the
room. Routability-driven global placement, on run 46's floorplan,
inflated the cells by 2.2% and stopped with its own congestion estimate
at 1.04, over its target of 1.

Release 1.2: runs 49 and 50
---------------------------

Run 49 took a clean checkout of 551aa97, with the AXI4-Lite response
mend in the RTL and the 2.16 um read channel, through ``make cts`` at 12
threads and global route at 6. The mended RTL synthesized to 5,792.1 um2,
so the die is 234.36 x 146.88 um. Global route had no overflow and 823,285
um of wire (run 48: 862,346), and its repair met the GRT-0183 failure of
run 48a no more. Setup after the tree's repair was +13.2 ps, and after
global route's repair -72.9 ps, into ``u_scoreboard.frontier_group``.
The 4.32 um read channel, tried beside it on the same synthesis (3
threads, a checkout of its own), routed globally without overflow with
848,217 um and setup -142.5 ps after repair. Before run 49, run 48a's
tree had been routed globally again with every clock net kept from
repair (``set_dont_touch``), and the repair stopped with GRT-0183 on
``clk_core_trunk`` before it changed any cell, so the failure was not
the repair's own work on the clock nets.

Run 49's detailed passes fell as run 48b's did, within about a tenth:

======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
run     0       1       2       3       4       5       6       7       8       9       10      11
======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
48b     40,754  18,934  19,119  7,501   5,061   3,821   3,136   2,620   2,177   1,780   1,195   787
49      39,168  17,236  17,967  7,169   4,700   3,441   2,767   2,490   2,323   1,856   1,192   700
======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Its clock was worse than run 48's. The trunk report on its global route
gave ``clk_core`` 362.6 ps of insertion (limit 350) at bank 15 and the
reorder banks' runs from 284.5 to 362.6 ps, rising from west to east
about 25 ps a bank pair. The banks' gate stood at the centroid of their
distribution registers, (95.4, 116.3) um, and every bank's run starts
at the gate. The 4.32 um trial, whose gate came out at (118.7, 115.1)
um, had the banks from 286.8 to 311.6 ps. Run 49 was stopped in its
twelfth pass.

Run 50 took run 49's placement with two changes. The banks' gate now
sits halfway from the registers' centroid to the banks' centroid
(fdfd65e), at (115.4, 98.6) um, and at the tree the banks' runs were
estimated at 277.6 to 351.9 ps against run 49's 323.5 to 416.6 ps, with
the ``clk_core`` spread without the divider at 56.6 ps. Global route kept
20% of M2 and M3 (85955f0) and had no overflow, with 833,433 um of wire
and setup -20.8 ps after repair (4 endpoints).

Run 50 was routed in detail at 12 threads, in 145 minutes, and its 30
passes left 34,701, 13,573, 14,425, 4,135, 2,665, 1,724, 1,403, 1,116,
977, 653, 379, 297, 196, 137, 134, 114, 93, 93, 65, 54, 49, 38, 37, 36,
34, 34, 34, 12, 12 and 9 markers. The nine are five metal spacings and
four shorts on M2 and M3, seven of them against a VSS or VDD stripe, at
x 88.9 to 99.9 um and y 16 to 49.4 um, inside the array's window. Setup
on the placement estimate of the routed database was +16.4 ps. The
closure rounds' judge of the routed database, on extracted parasitics, read setup
-89.5 ps at SS, hold -51.0 ps at FF in both modes, and 198 pins over the
slew limit with its margin. The first round changed 725 cells. Its
routing of the 1,411 nets that they touch stopped on DRT-1231 (no access
point on ``u_scoreboard.beat_count[219]$_SDFFE_PP0P_/SE``, a cell that
the round had not changed), and its second attempt, which routes every
signal net again along its stored guide, had left 37,343, 14,881, 14,910
and 4,802 markers after four passes when it was stopped. At the route
stage's pace that attempt alone takes over two hours, so a round that
meets DRT-1231 now costs a whole detailed route.

======  =========  ========  ============  ===========  ============  ========
run     channel    M2, M3    wire (um)     setup (ps)   banks' runs   markers
======  =========  ========  ============  ===========  ============  ========
48b     8.64 um    15%       862,346       +10.4        \-            367
49      2.16 um    15%       823,285       -72.9        284.5-362.6   700 (12)
49a     4.32 um    15%       848,217       -142.5       286.8-311.6   \-
50      2.16 um    20%       833,433       -20.8        278.0-305.4   9
======  =========  ========  ============  ===========  ============  ========

Wire and setup are global route's after repair, the banks' runs the
trunk report's at global route (SS), and the markers the router's after
the last pass (run 49: the eleventh of twelve started). At run 50's
global route the trunk report gave ``clk_core`` 341.3 ps of insertion
and 63.3 ps of spread without the divider (limits 350 and 80 ps), and
94.3% of the ``clk_core`` registers behind a regional gate.

Release 1.2: run 51, closure rounds on run 50
---------------------------------------------

Run 51 is ``make close THREADS=12`` on a clone of 0bd0cce with run 50's
build (stamps regenerated, so that only the closure rounds ran). 0bd0cce
starts a routing attempt that stops on DRT-1231 again with the nets of
every such pin's cell unrouted, and leaves the full routing to the last
of eight attempts. The judge of the routed database read what it had
read before: setup -89.5 ps at SS, hold -51.0 ps at FF in both modes,
198 pins over the slew limit with its margin, none over capacitance.

The first round changed 725 cells. Its routing stopped three times on a
scan flop's pin without an access point, each a cell that the round had
not changed: ``u_scoreboard.beat_count[219]$_SDFFE_PP0P_/SE`` in the
first pass (4.4 minutes), ``u_readout.count_slot[8]$_DFF_P_/SE`` in the
third (9.6 minutes) and ``u_scoreboard.fault_flag[403]$_SDFFE_PP0P_/SI``
in the eleventh (30.5 minutes). ``pin_access`` on the round's database
before routing gave every pin of the three flops one preferred access
point. The fourth attempt routed the 1,426 nets in 30 passes and 117
minutes, 162 minutes for the round's routing in all:

======  ======  ======  ======  ======  ======  ======  ======  ======  ======
1       2       3       4       5       6       7       8       9       10
======  ======  ======  ======  ======  ======  ======  ======  ======  ======
12,254  3,232   2,538   1,410   1,009   746     635     499     480     339
161     112     80      74      67      63      63      63      50      45
44      44      13      13      13      13      13      8       8       7
======  ======  ======  ======  ======  ======  ======  ======  ======  ======

The round's judge read setup -18.7 ps, hold -33.9 ps in both modes, 18
slew pins and none over capacitance. Five of its seven markers stood
round x 89 um, y 16.7 to 18.9 um, beside the VSS stripe's stacked vias
at x 88.9 um, as four of the route stage's nine had, one at (94.3,
35.1) um and one at (105.3, 26.0) um. The cells in the rows there fill
19 to 54% of each row from x 84 to 94 um.

The second round changed 36 cells, and its repair sessions' estimate
read setup +20.8 ps and hold +10.0 ps at FF. Its routing of 96 nets took
30 passes and 61 minutes: 2,632, 678, 505, 253, 188, 142, 130, 110, 91,
77, 68, 68, 9, 9, and 5 from the fifteenth pass on. Four of the five
markers are nets of the first round's markers at the same places
(``_20648_``, ``_21432_``, ``_22481_``, ``_35640_``), routed again in
both rounds. The judge read setup -158.1 ps, hold -24.5 ps in both
modes, 11 slew pins. The worst path runs from
``u_scoreboard.frontier_group[3]`` to ``frontier_group[14]``, through
net ``_30499_`` (``u_scoreboard.g14453_``, OR5x2, to ``g14496_``), whose
extracted capacitance rose from 20.4 fF after the first round to 39.6 fF
after the second, so the OR4x1 behind it took 237.7 ps: the round routed
that net again round a detour. The stage went on to a third round.

Two trials of the second round, each by hand with the closure scripts
on a copy of the first round's database, legalized the signal cells
near the first round's markers apart before routing. With three sites
of padding on each cell within 1 um of a marker (d440f71), the round
changed 63 cells and routed 181 nets in 30 passes: 5,060, 1,674, 1,321,
996, 785, 672, 598, 572, 559, 472, 288, 184, 156, 101, 91, 82, 82, 82,
104, 96, 88, 51, 42, 41, 40, 40, 40, 32, 32 and 27 markers, 19 of them
at x 89 um, y 16 to 18 um, where the round without it left three; its
judge read setup -77.9 ps, hold -24.4 ps in both modes and 17 slew pins.
With the column below the M5 stripes beside each marker kept free as
well (9e107a3; 85 cells, 240 nets), the routing had 137 markers after
15 passes, against the plain round's 9 after 13, when it was stopped.
Both changes are withdrawn from the
closure scripts. The third round of the plain stage (13 cells, 47 nets)
was stopped in its fourth pass, to leave memory for the trials.

Release 1.2: run 51's later rounds, and keep-outs below the straps (runs 52 to 54)
-----------------------------------------------------------------------------------

Run 51's third round ran again by hand with the closure scripts of
0bd0cce on a clone of the same build (``close_repair.tcl`` to
``close_judge.tcl`` as ``close.sh`` runs them, routing at 3 threads).
It changed 13 cells; its first routing attempt stopped on
``u_scoreboard.fault_flag[184]$_SDFFE_PP0P_/SE`` (DRT-1231, 2 minutes
in), and the second routed 52 nets in 103 minutes: 1,555, 399, 289,
151, 119, 98, 79, 75, then 14, 4, 3 and 2 markers from the seventeenth
pass on. Its judge read setup -3.2 ps at SS, hold +5.1 ps at FF, shift
hold +10.0 ps and 3 slew pins. The two markers were the nets of the
earlier rounds' at the same places: an M2 short of ``_20648_`` and
``net1820`` at (89.3, 18.1) um and an M3 short of ``_35640_`` with VSS
at (94.3, 35.1) um. Both lay against the stacked vias of a strap pair,
each above two cells of the marker's nets whose outlines lay below the
pair: ``u_scoreboard.g1904_`` and ``g1905_`` at x 88.9 to 89.4 um (VSS
strap at 88.92 to 89.04 um, VDD at 89.112 to 89.232 um), and
``g1066_`` and ``g1071_`` at x 94.0 to 94.6 um.

From 4be33fb each round first moves such cells out from below the
strap pair, every other cell locked (``flow/lib/keepout.tcl``); from
d8f83c6 their nets are routed globally again before the repair, because
the first try of the fourth round crashed in ``repair_design`` (signal
11) with the four moves still pending in the incremental global route.
The fourth round, by hand with d8f83c6's scripts at 12 threads, moved
the four cells by up to 0.4 um, changed 7 cells and routed 37 nets in
one attempt and 38 minutes: 1,363, 371, 244, 147, 104, 102, 96, 89, 89,
3, then 2, and 1 from the 25th pass on. Both markers were gone; the one
left is a new M2 short of ``_34578_`` and the clock leaf net
``clknet_leaf_121_clk_core_ss_2`` at (105.1, 2.0) um, beside the VSS
strap at x 105.12 um. Its judge read setup -13.9 ps (from
``u_scoreboard.beat_count[168]`` to ``frontier_group[14]``, through the
OR5x2 ``g14453_`` on the net that the second round had detoured, 22.5
fF), hold +5.1 ps, shift hold +10.0 ps and 14 slew pins, 5 of them at
451 to 455 ps against the 320 ps limit on the C pins that
``u_scoreboard.g1903_`` drives, one of them the moved ``g1904_``'s.

Three runs tried to keep cells out from below the straps from placement
on, each on run 50's synthesis and floorplan at 12 threads, and each is
withdrawn (commits 14d1311 to 02bb8df, taken out again in 4be33fb):

- Run 52 set hard placement blockages over every M5 strap pair of the
  core and two sites beside it before global placement (461 boxes). Its
  placed stage stopped in ``check_placement``, because the blockages
  covered 453 fixed tap cells. With the blockages cut round the taps
  (1,039), the placer spread the cells 12% further at the same target
  density (placed HPWL 627.5k against run 49's 560.1k um); global route
  had no overflow but needed 948,462 um of wire against run 50's
  833,433 um, and the run was stopped.
- Run 53 set the same blockages after global placement, so that
  legalization moved the cells out of them (total displacement 5,557 um
  after the repair, 0.1 um on average). Global route had no overflow at
  842,988 um, and its setup after repair was +15.4 ps, but the
  incremental global route after the repair (1,573 buffers, 8 hold
  buffers) stopped on congestion (GRT-0116, with a hint to lower the 10%
  reserve of M4 to M7 to 8%), where run 50's had passed. Where the
  congestion lay was not read.
- Run 54 kept the blockages to the strip below the reorder banks'
  southern row (118 strap boxes, 364 blockages). It was stopped in its
  global route to leave the cores to run 51's rounds.
