Closure flow, runs 36 and 37
============================

Run 35 reached SIGNOFF PASS only after four ECO rounds and a hold patch,
with setup at +1.6 ps at SS. Its global-route estimate read +29.1 ps and
its extracted route -71.2 ps, so the rounds had a large gap to close, and
the slew buffers of its fourth round took 14 ps of the margin back. The
closure flow changes three things before routing and one after it.

Wire calibration
----------------

The global route's estimate of run 35 was written as SPEF and compared,
net by net, with the extraction of the routed block (the physical design
document gives the table by net class). Long nets had 9 to 23% more
capacitance once routed, mostly on M4 and M6, and resistance within 4%.
Every estimate now scales the platform's layer capacitance by 1.10 (M2,
M3), 1.20 (M4, M6), 1.05 (M7) and 1.15 (the placer's wire), and
resistance by 1.05. On run 35's own global-route database the scaled
values read -46.7 ps where the platform's read +23.4 ps, against -71.2 ps
extracted.

Slew repaired early
-------------------

The worst extracted paths of run 35 went through an ``INVx1`` and an
``AND3x1`` at 298 and 380 ps of slew, sized on the low estimate. Slew and
capacitance are now repaired at 20% under the limits at placement, in the
resize stage, after the tree and at global route.

Run 36
------

Run 36 took commit 217255a from a clean clone (build folder empty,
12 threads) through routing and two closure rounds. It was stopped by
hand in the second round's routing, because the flow was changed.

=================  ===========  ===========
stage, SS setup    run 35 (ps)  run 36 (ps)
=================  ===========  ===========
placement          +63.2        +25.1
resize             +63.9        +25.2
after the tree     +26.2        +54.3
global route       +23.4        +28.0
routed, extracted  -71.2        +10.3
=================  ===========  ===========

The placement figures are lower because the estimate is now
pessimistic. Extracted, the routed block was 81 ps better than run 35's,
and 18 ps under its own global-route estimate. Global route had no
overflow and detailed routing ended at 52 markers (run 35: 149).

The closure stage judged the routed database on its extraction, one
corner and mode a session:

=======  ==========  =========  ==========  ==========  ===========
stage    setup SS    hold FF    shift hold  slew pins   cap pins
=======  ==========  =========  ==========  ==========  ===========
route    +10.3       -5.9       -33.4       81          1
close1   -6.5        +0.6       -27.9       78          0
=======  ==========  =========  ==========  ==========  ===========

Two faults showed. The first round routed every net again from a new
global route, and the new wires undid its repairs: setup fell by 17 ps
and 78 pins were over the slew limit again (the round's slew session had
left 9 on its estimate). Its shift-mode hold session loaded both corners,
where the port budgets refer to another register than sign-off's, and
read shift hold at +10.0 ps while FF alone gave -27.9 ps, on paths from
``m_axi_rvalid`` into the scoreboard's ``beat_slot`` registers. Commit
6084d1e routes only the changed nets in every round and repairs shift
hold at the fast corner alone.

The second round's routing met a pin without an access point
(``u_xlat.valid_way0[0]``, SE), the same flop as in run 35's second and
third rounds. Pin access itself found an access point for every pin
(``#stdCellPinNoAp = 0``). In run 35's rounds the six flops so named,
their SE or SI nets and the cells within 3 um of them were unchanged by
the round's repairs, so the failure comes later, in the routing of a net
that the router rips up. Its cause is not found.

Run 37
------

Run 37 took commit 6084d1e from a clean clone (build folder empty,
12 threads). Every stage through routing repeated run 36 exactly (global
route +28.0 ps, 52 router markers, the same extracted figures). All
three rounds routed only the changed nets, in one attempt each, with no
pin left without an access point:

=======  ==========  =========  ==========  ==========  ===========
stage    setup SS    hold FF    shift hold  slew pins   cap pins
=======  ==========  =========  ==========  ==========  ===========
route    +10.3       -5.9       -33.4       81          1
close1   -21.5       +7.4       -17.8       2           0
close2   -13.3       +7.2       +9.9        2           0
close3   +17.3       +7.2       +9.9        2           0
=======  ==========  =========  ==========  ==========  ===========

The stage stopped after three rounds on two NOR2 inputs in the
scoreboard at 380 ps of slew, 122 um from their ``BUFx6f`` driver, which
``repair_design`` left in every round. The setup misses of the first two
rounds were one register, ``u_rpath.pt_data[100]``, behind
``m_axi_rvalid``: the shift-hold repair, which cannot see functional
setup, put two buffers on that path, and the next round's setup repair
read +11.1 ps on its estimate where the extraction gave -13.3 ps. Commit
eb5ad55 buffers the far loads of any net still over the slew limit
after ``repair_design`` (halfway between the driver and their centroid)
and raises the rounds' setup margin from 5 to 20 ps.

Run 38
------

Run 38 is commit eb5ad55 in a clean clone whose build folder was given
run 37's databases up to routing. eb5ad55 changes none of those stages'
inputs, so their content stamps matched and ``make signoff THREADS=12``
started at the closure stage (54 minutes to the last check).

=======  ==========  =========  ==========  ==========  ===========
stage    setup SS    hold FF    shift hold  slew pins   cap pins
=======  ==========  =========  ==========  ==========  ===========
route    +10.3       -5.9       -33.4       81          1
close1   -22.4       +7.3       -17.3       0           0
close2   +3.3        +7.2       +9.5        0           0
=======  ==========  =========  ==========  ==========  ===========

The first round's slew session buffered four far-load nets. The rounds
met their stop rule after the second round (690 and 21 cells changed,
1,309 and 40 nets routed again, one attempt each, one router marker
left). Stage times at 12 threads:

======================  ==========  =====================================
stage                   run 37/38   run 35
======================  ==========  =====================================
floorplan               49 s        under 1 min
placement               2.1 min     1 min
resize                  1.5 min     1 min
tree and scan clock     2.0 min     1 min
repair after the tree   1.3 min     1 min
global route            3.1 min     3 min
detailed route          18.7 min    19 min
closure                 32.4 min    eco to eco5: 25, 40, 33, 39 and 9 min
final                   1.4 min     about 2 min
======================  ==========  =====================================

The first closure round ran beside run 37's third round, so its time is
longer than it would be alone.

Sign-off of run 38 (``signoff run`` inside ``make signoff``): SIGNOFF
FAIL, 27 passed, failed routing and record, with frozen, antenna,
rebuilt, levels and faults not applicable::

    PASS  slack        36 of 36 items passed, 152 s
    PASS  electrical   13 of 13 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 336 s
    PASS  ir           2 of 2 items passed, 453 s
    FAIL  routing      4 of 6 items passed, 670 s
        fail rules/Metal_Spacing/M2: 1 ... u_rob_banks.g_bank[10].u_bank.u_macro and net6106
        fail rules/Metal_Spacing/M6: 22 ... _01494_ and clk_trunk_rb_1_net at 100.737 63.648 um ...
    PASS  drc          3 of 3 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 736 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s

The M6 markers lie between a net that the first round routed again and
the reorder banks' trunk. The trunk runs 0.096 um wide on M6 (three
times the minimum, since the deck forbids even multiples), and the LEF's
spacing table asks 0.072 um beside any wire over 0.033 um. The trunk's
rule gave double spacing, 0.064 um, which the router kept to. The M2
marker is the one that the second round's routing left. Commit c444b64
gives the trunk three pitches of spacing on M6 and M7, reroutes the nets
at the source's router markers in every round, and counts the markers in
the stop rule. The record check fails because runs/signoff.csv still
holds run 35's figures. The other steps of ``make signoff`` passed: the
views with their SDC and pin order checks, the trunk report, the
floorplan check, the four-state simulation, the scan shift simulation
(16 chains, 1,220 shift cycles) and the gated-flop and SLVT check
(95.0% gated, SLVT 21.9% of 52,936 cells).

=============================  =================  =================
figure                         run 35             run 38
=============================  =================  =================
verdict                        PASS, 29 passed    FAIL, 27 passed
closure rounds                 4 and a patch      2
setup, SS, TT, FF (ps)         +1.6, +154.1,      +1.9, +131.3,
                               +227.8             +192.3
hold func, SS, TT, FF (ps)     +32.9, +17.7,      +30.4, +17.9,
                               +3.7               +7.2
hold shift, SS, TT, FF (ps)    +14.6, +17.7,      +8.1, +13.1,
                               +3.7               +9.5
slew and capacitance           met                met, worst 0.3185 ns
router markers (sign-off)      0                  23
drc, lvs                       pass               pass
placed cells, cell area        52,773, 7,208.5    53,102, 7,495.1 um2
                               um2
power, IR drop                 103.7 mW, 2.06%    103.7 mW, 1.94%
die, aspect                    34,422.8 um2,      34,422.8 um2,
                               1.596              1.596
clk_core insertion, skew, SS   338.9, 71.5 ps     335.3, 72.2 ps
clk_core insertion, skew, FF   232.1, 49.5 ps     232.3, 53.4 ps
=============================  =================  =================

Setup at SS is still thin. Its worst path is ``m_axi_rvalid`` into
``u_rpath.pt_data[100]``, which shift-mode hold and functional setup
both bind: the shift-hold sessions cannot see functional setup, and the
functional repair cannot see shift hold.

Trunk report of run 38's final database, by region, late arrival at the
register clock pins (``make views``, ``hydrus_rpf_trunk.txt``):

======  =========  =====  =============  =============  =============  =============
group   clock      sinks  SS mean (ps)   SS max / skew  FF mean (ps)   FF max / skew
======  =========  =====  =============  =============  =============  =============
wt      clk_core   1,065  304.1          308.0 / 8.0    211.4          214.6 / 6.8
ss      clk_core   4,042  318.3          335.0 / 39.2   217.1          232.3 / 31.7
rp      clk_core     283  299.6          318.9 / 26.5   202.3          219.0 / 24.4
rb      clk_core     280  310.7          317.6 / 15.5   210.9          217.0 / 13.5
ro      clk_core     584  281.5          303.4 / 40.3   196.4          218.2 / 39.3
free    clk_core     327  320.2          335.3 / 22.5   218.8          231.8 / 17.3
cfg     clk_cfg      197  366.2          375.8 / 17.1   242.5          251.7 / 16.3
pix     clk_pix      203  132.4          134.5 / 4.6    83.4           86.1 / 5.0
======  =========  =====  =============  =============  =============  =============

By domain at SS: ``clk_core`` 335.3 ps insertion and 72.2 ps skew,
``clk_cfg`` 375.8 and 17.1 ps, ``clk_pix`` 134.5 and 4.6 ps; at FF
232.3 and 53.4, 251.7 and 16.3, 86.1 and 5.0 ps. 6,254 of 6,581
``clk_core`` register clock pins (95.0%) are behind a regional gate.

Nothing in this record was run from a clean checkout of one commit from
synthesis to the last check with a passing verdict: run 37 ran clean and
stopped at the closure stage, and run 38 reused its databases through
routing.

Run 39
------

Run 39 is ``make signoff THREADS=12`` on a clean clone of commit c444b64
with an empty build folder, 94 minutes from synthesis to the last check.
The trunk's wider spacing changed routing: the routed block extracted at
+61.4 ps with 39 router markers.

=======  ==========  =========  ==========  ==========  ===========  =======
stage    setup SS    hold FF    shift hold  slew pins   cap pins     markers
=======  ==========  =========  ==========  ==========  ===========  =======
route    +61.4       -13.5      -28.0       32          0            39
close1   +5.8        +4.2       +4.0        0           0            22
close2   +15.7       +10.1      +9.9        0           0            0
=======  ==========  =========  ==========  ==========  ===========  =======

The first round met timing and slew but left 22 router markers; the
second routed their nets again (10 cells changed, 32 nets) and met the
stop rule. Sign-off: SIGNOFF FAIL, 27 passed, failed routing and record.
Setup +12.5, +141.9 and +212.6 ps at SS, TT and FF (worst path still
``m_axi_rvalid`` into ``u_rpath.pt_data[100]``), hold +33.0, +17.7 and
+10.1 ps in functional mode and +18.7, +17.7 and +10.1 ps in shift mode,
no slew or capacitance miss (worst 0.2877 ns), IR drop 1.94%, 103.7 mW,
53,046 placed cells, 7,493.4 um2. Every own step passed: trunk report
(``clk_core`` 341.9 ps insertion and 74.8 ps skew at SS, 235.3 and
53.4 ps at FF; ``clk_cfg`` 382.2 ps; ``clk_pix`` 133.9 ps), floorplan
check, four-state simulation, scan shift (16 chains), 95.0% gated and
21.9% SLVT of 52,880 cells::

    FAIL  routing      4 of 5 items passed, 630 s
        fail rules/Metal_Spacing/M6: 16 ... clk_trunk_ro_1_net and net5714 at 118.608 61.824 um,
        clk_trunk_rp_1_net and net5695 at 78.580 65.248 um, net5696 and scan_clk_cfg_repeater_2_net
        at 98.288 125.696 um and 13 more

The router's own count was 0, and the trunk rule now asks three pitches
of spacing (0.096 um) on M6, so the 16 markers are trunk wires closer
than 0.072 um to signal wires that the router held legal. Why the router
did so was found afterwards, on run 39's databases.

Trunk markers: cause
--------------------

Run 39's DEF of each stage, read at the marker points: the routed
database (``route.odb``) had no M6 wire of the five signal nets named
within 0.3 um of any of the 16 points; the first round's database (``close1.odb``) and the
final one had each marker's signal wire 0.128 um from the trunk wire's
centre, which is 0.064 um from the edge of the 0.096 um wide trunk
wire. For example, ``clk_trunk_rp_1_net`` runs on M6 at y = 65.168 um
from x = 73.452 to 118.668 um, and ``net5695`` at y = 65.296 um from
78.480 to 78.684 um. So the markers came from the rounds' routing, which
keeps the trunk's wires, and not from the full route, which draws them.

0.128 um from the centre is what the router asks when it reads the kept
trunk wire at the layer's default width (0.032 um) and keeps the rule's
spacing (0.096 um) from that width's edge: 0.016 + 0.096 + 0.016. A
test on run 39's closed database removed the wires of the five signal
nets at the markers (``net5714``, ``net5695``, ``net5696``, ``net5698``,
``net5997``) and routed them again (``detailed_route``, 6 threads), once
with the trunk rules' M6 and M7 spacing raised to 0.128 um and once with
thin routing obstructions 0.072 um outside each wide trunk wire. With
the raised spacing the router ended at 0 markers and every rerouted wire
near the trunks lay 0.128 um or more from the drawn edge (``net5695`` at
y = 65.360 um, ``net5696`` at 125.968 um beside
``scan_clk_cfg_repeater_2_net`` at 125.776 um); the obstructions left 2
markers. The rounds' routing (``close_route.tcl``) now raises each
non-default rule's spacing by half the excess of its width over the
layer's default width while it routes (0.128 um on M6 and M7), and
restores it before the database is saved. The full route keeps the rule
as it is.

Run 40
------

Run 40 is ``make signoff THREADS=12`` on a clean clone of commit
ce1e1c6 (the rounds' routing with the raised rule spacing) with an
empty build folder, 97 minutes from synthesis to the last check. Every
stage up to routing gave run 39's figures (global route +24.5 ps, routed
+61.4 ps with 39 router markers), so the flow repeats at 12 threads.

=======  ==========  =========  ==========  ==========  ===========  =======
stage    setup SS    hold FF    shift hold  slew pins   cap pins     markers
=======  ==========  =========  ==========  ==========  ===========  =======
route    +61.4       -13.5      -28.0       32          0            39
close1   +5.8        +4.2       +5.3        0           0            22
close2   +15.7       +10.1      +10.1       0           0            0
=======  ==========  =========  ==========  ==========  ===========  =======

The rounds printed the raised spacing (0.128 um on M6 and M7 for both
trunk rules). Sign-off: SIGNOFF FAIL, 27 passed. Routing passed all its
items, with 0 router markers in sign-off's count, and failed only on the
pending row for the trunk markers, which nothing failed under any more;
record stayed open (runs/signoff.csv still held run 35's figures). Setup
+12.5, +142.2 and +212.6 ps at SS, TT and FF (worst path
``m_axi_rvalid`` into ``u_rpath.pt_data[100]``), hold +33.0, +17.7 and
+10.1 ps in functional mode and +18.7, +17.7 and +10.1 ps in shift mode,
IR drop 1.94%, 103.7 mW, 53,045 placed cells, 7,493.3 um2, die
34,422.8 um2 at an aspect of 1.596. Every own step passed (trunk report:
``clk_core`` 341.9 ps insertion and 74.8 ps skew at SS; ``clk_cfg``
381.5 ps; ``clk_pix`` 133.9 ps; 95.0% gated)::

    FAIL  routing      5 of 6 items passed, 593 s
            fail pending/*: nothing fails under the pending row hydrus_rpf:routing: remove the row
    OPEN  record       15 of 17 items passed, 0 s
    SIGNOFF FAIL hydrus_rpf (not signed off): 27 passed; failed: routing; open: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Both pending rows were then removed, and ``signoff run
signoff/hydrus_rpf.toml --record`` on run 40's build wrote
runs/signoff.csv and ended ``SIGNOFF PASS hydrus_rpf: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The
views of run 40 were committed with ``make views-commit``, and the
configuration names them under ``[[rebuilt]]``.

Run 41: the release run
-----------------------

Run 41 is ``make signoff THREADS=12`` on a clean clone of commit a79fc68
(run 40's flow, with runs/signoff.csv recorded from run 40, run 40's
views committed under ``[[rebuilt]]`` and no pending row) with an empty
build folder, 101 minutes from synthesis to the last check. Every stage
and every figure of sign-off equalled run 40's (only the RTL
simulation's run time differed), and the closure rounds gave the same
table:

=======  ==========  =========  ==========  ==========  ===========  =======
stage    setup SS    hold FF    shift hold  slew pins   cap pins     markers
=======  ==========  =========  ==========  ==========  ===========  =======
route    +61.4       -13.5      -28.0       32          0            39
close1   +5.8        +4.2       +5.3        0           0            22
close2   +15.7       +10.1      +10.1       0           0            0
=======  ==========  =========  ==========  ==========  ===========  =======

``make signoff`` ended with ``signoff steps: all passed``; sign-off's
verdict was ``SIGNOFF PASS hydrus_rpf: 30 passed; not applicable:
frozen, antenna, levels, faults``, with rebuilt (7 of 7 views) and
record (18 of 18 items) among the passed checks. The release run on the
same build is in runs/release.rst.
