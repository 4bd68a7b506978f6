Clock trunk and tree
====================

These runs built the ``clk_core`` trunk, the regional trees, ``clk_cfg`` and
``clk_pix`` with ``flow/hydrus_rpf/clock.tcl`` on the placed database of
08:00 (place.odb, setup WNS -373.7 ps at SS), in a build folder of their own
(``BUILD=/var/cache/hydrus/be``, eight threads on cores 7 to 14). Latencies
are those of ``scripts/trunk_report.tcl``: the late arrival of the rising
edge at every register clock pin, from the clock port, with the placement
estimate and clock wires at M5's resistance, one corner a session.

Trunk
-----

The core mux is placed at the ``clk_core`` pin and drives one BUFx16f, which
feeds a chain of BUFx12f repeaters to each tap, one every 60 um along an L
from the root. A tap is a BUFx12f at the centroid of its region's sinks, with
the region's ICG beside it. The scheduler and scoreboard region (3,916
sinks) is split in four quarters by bisection, each fed by a branch buffer
from the gate, so that no tree serves more than about 1,000 sinks. The
ungated sinks hang on their own tap (``clk_core_free``), and the divider has
a tap at the ``clk_cfg`` registers, with its inverter, buffer and mux beside
it. Trunk nets carry a double-width, double-spacing rule on M4 to M7.

Macro clock pins are taken off before the tree is built and put on the
nearest leaf net of their own tree afterwards. Balancing inserts BUFx4f
delay cells after the root of each ``clk_core`` tree whose mean is more than
12 ps early, until none is.

Cause and fix
-------------

The first tree, with every tap on one trunk net and one tree a region, had
the scheduler region at 386 to 443 ps and ``clk_cfg`` at 510 to 553 ps. With
the clock wire at M5's resistance, a single BUFx16f driving about 600 um of
trunk was most of it, and the scheduler's L-shaped region made one deep
tree. Repeaters on the trunk, the split of the scheduler region and SLVT
gates and muxes brought every tree under 375 ps before balancing. Moving the
divider to its registers and sizing up its inverter (an INVx1 that took
57 ps at SS) brought ``clk_cfg`` under its limit.

===========  ===================  ==================  ==================
figure, SS   one trunk net        repeaters, split    and divider moved
===========  ===================  ==================  ==================
ss region    386 to 443 ps        346 to 374 ps       346 to 374 ps
clk_cfg      510 to 553 ps        444 to 502 ps       339 to 394 ps
clk_pix      147 to 168 ps        139 to 160 ps       139 to 160 ps
===========  ===================  ==================  ==================

Result
------

On tree.odb, after balancing (the tool's own lines)::

    clock      sinks insertion_ps   limit_ps  skew_ps   limit_ps
    clk_core    6968        385.4      350.0     46.5       80.0
    FAIL clk_core insertion 385.4 ps over 350.0 ps
    clk_cfg      196        394.0      420.0     55.3       80.0
    clk_pix      203        160.3      350.0     21.3       80.0
    CHECK FAIL trunk ss, 1 failures

    clk_core    6968        264.3      350.0     38.3       80.0
    clk_cfg      196        271.2      420.0     51.5       80.0
    clk_pix      203         98.0      350.0     10.4       80.0
    CHECK PASS trunk ff

Skew meets 80 ps in every domain at both corners. ``clk_core`` misses its
insertion limit at SS by 35 ps. The balancing target is the latest tree's
mean, so the deepest trees (the scheduler's fourth quarter and the banks, up
to 375 ps before balancing) set it. The estimate counts the trunk at M5's
resistance, where the routed trunk on M6 and M7 at double width has about a
third of it, so a figure from extracted parasitics is still to be taken.

A trial with trees of about 500 sinks (eight scheduler quarters, two bank
halves) was worse: the eighth scheduler tree reached 418 ps, because each
branch adds its own repeater chain from the gate.

Gates and balancing (runs 17 and 18)
------------------------------------

The worst register of run 13's tree (``u_scoreboard.fault_flag[289]``,
377.5 ps at SS on the placement estimate) was clocked through::

    core mux AO22x2          23.4 ps   (slew 66 ps into the root)
    root BUFx16f             28.1
    trunk repeater BUFx12f   54.2
    tap BUFx12f              19.2
    gate ICGx4               62.6      (48.8 fF, 139 ps output slew)
    branch BUFx12f           44.2
    tree, four levels        32.5  48.6  28.5  34.5

Swapping only the scheduler's gate on run 13's cts.odb gave its latest
register at 367.5 ps with ``ICGx5``, 349.7 ps with ``ICGx6p67DC`` and
344.2 ps with ``ICGx8DC``, which has the same clock-gating function. All
five gates are now ``ICGx8DC``.

With the larger gates the first balancing step overshot: a delay buffer
after the banks' gate drove the whole root net, macro feeds included,
and moved that tree from 307.3 to 357.6 ps in one step, so every other
tree was then delayed to it. The delay cells now go on the driver's clock
input, where each drives one pin (about 16 ps at SS). With a target that
followed the latest mean, each overshoot raised the target again, since a
step is longer than the 12 ps tolerance, and the means crept from 341.5
to 365.9 ps in ten rounds; the target is now the latest mean before
balancing, held fixed. The ungated registers, one tree over the whole die
with a 38 ps spread, are split in four by location.

==================  =====================  =====================
SS, estimate        run 18 (density 0.62)  run 17 (density 0.50)
==================  =====================  =====================
latest tree mean    321.3 ps               341.5 ps
before balancing
tree means after    313.6 to 327.3 ps      334.0 to 349.3 ps
latest register     343.1 ps               370.8 ps
==================  =====================  =====================

Both are on the tree stage's own estimate (``clock.log``). Run 17's
placement spreads the scheduler's registers further, and its fourth
quarter and the readout tree have 36 and 50 ps of spread inside
themselves.

Scan clock in shift mode
------------------------

Timed in shift mode on run 13's cts.odb at FF alone, hold failed by up to
208.2 ps (TNS -5,023 ps): ``scan_clk`` reached the ``clk_cfg`` registers
at 164 ps and the core's at 448 ps, since the ``clk_cfg`` and ``clk_pix``
muxes drive small trees of their own, and the pin drove its three muxes
over 77 fF of wire. ``scan_clock.tcl`` (run 18) buffers the pin, feeds
each mux through repeaters and delays the ``clk_cfg`` and ``clk_pix``
feeds, which gave means of 510.8 ps for the core, 505.8 ps for
``clk_cfg`` and 509.7 ps for ``clk_pix`` at SS. Hold in shift mode, both
corners in the session, was then -179.3 ps on 386 endpoints, mostly the
tester's inputs into late registers and ``D`` inputs between trees, and
+10.0 ps after repair with 258 buffers; setup in shift mode kept
6,973.8 ps.

Repair after the tree
---------------------

``flow/hydrus_rpf/cts_repair.tcl`` reads tree.odb, sources the SDC again with
the tree built, and repairs at both corners. Setup repair is bounded to 20
passes on the worst endpoint, because placement left 3,314 failing
endpoints. Hold repair stopped at its budget of 10% of the instances::

    final |       0 |    6794 |            0 |    +2.3% | -121.953 | -30673.131 | u_rob_banks.g_bank[10].u_bank.u_macro/wd_in[57]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

===================  ============  ============  ============
slack, both corners  placed        tree          cts.odb
===================  ============  ============  ============
setup clk_core WNS   -373.7 ps     -543.6 ps     -329.3 ps
setup clk_cfg WNS    -561.1 ps     -692.9 ps     -512.5 ps
setup clk_pix WNS    +893.8 ps     +889.9 ps     +908.1 ps
hold clk_core WNS    -10.7 ps      -208.7 ps     -121.8 ps
hold clk_cfg WNS     +18.3 ps      -60.0 ps      -17.4 ps
hold clk_pix WNS     +17.0 ps      -6.0 ps       +16.9 ps
failing setup, core  3,314         4,859         3,537
failing hold, core   934           1,436         667
===================  ============  ============  ============

The placed figures are with ideal clocks. The worst ``clk_core`` setup path
after the tree starts at the ungated enable register ``u_clk_ctrl.en_wt``,
whose QN drives an INVx1 (170 ps at SS) into the scheduler and scoreboard.
The worst ``clk_cfg`` path is ``s_axil_wready``, launched by the core reset
synchronizer on ``clk_core``. cts.odb has 74,704 cells, 60.2% core
utilization, and 21.1% SLVT cells (``scripts/clock_report.tcl``: gated
share 97.1%, CHECK PASS). The trunk report gives the same latencies on
cts.odb as on tree.odb.

Not checked
-----------

Latency is from the placement estimate only; no routed or extracted figure
exists yet. Macro clock pins are left out of the insertion and skew figures.
The trunk keeps to the clock layers M4 to M7, not to M6 and M7 alone, since
the router takes no layer range for one net.

Macro clocks
------------

The tree of run 10 (on run 6's resized placement) hung each macro clock
pin on the leaf net nearest to the macro's origin. The bank tree has 280
registers, so its leaves are few, and up to six banks shared one leaf net
across 118 um. The last bank's clock then had a slew of 925 ps at SS, and
its pins missed hold by up to 359 ps at FF::

    0.0    0.0   clock clk_core (rise edge)
  637.2  637.2   clock network delay (propagated)
               ^ u_rob_banks.g_bank[15].u_bank.u_macro/clk (fakeram_256x64)
   50.0  689.8   library hold time
 -359.0          slack (VIOLATED)

Hold repair then stopped at its budget (RSZ-0060, 6,503 buffers) and
left setup at -612.9 ps. In run 11 (on run 9's placement) each macro got
a buffer of its own at its clock pin, still fed from the nearest leaf.
The macros then followed the registers, and their 50 ps of hold needed
4,058 buffers, some of them on the bank ``write`` registers, whose nets
also carry the readout's stall path. Setup went from +11.3 ps after
setup repair to -238.2 ps after hold repair.

The macro pins are now fed from their region's gated net, at the gate,
through repeaters every 60 um to the buffer at the pin (run 12). They are
clocked ahead of the registers, so the registered inputs beside them meet
hold without buffers, and read data leaves them earlier.

==================  ============  ============  ============
after cts repair    run 10        run 11        run 12
==================  ============  ============  ============
macro clock from    leaf net      leaf, buffer  root, repeaters
hold buffers        6,503         4,058         1,220
setup clk_core      -612.9 ps     -238.2 ps     +11.3 ps
hold clk_core       -248.1 ps     -2.6 ps       +10.0 ps
==================  ============  ============  ============

The flow's own reports load both corners in one session. There,
``clk_cfg`` hold reads -211.8 ps after repair in run 12, because the
divided clock takes the slow corner's latency up to its divider at the
fast corner too. Read with the fast corner alone, the same database
gives::

    check  clock          wns_ps       tns_ps  failing endpoints
    setup  clk_core        305.6          0.0        0     13937
    setup  clk_pix         925.2          0.0        0       506
    setup  clk_cfg         774.2          0.0        0       433
    hold   clk_cfg          10.0          0.0        0       432
    hold   clk_core         10.0          0.0        0     13927
    hold   clk_pix          10.7          0.0        0       498

Before balancing, the trees of run 12 had these mean latencies at SS on
the placement estimate: wt 331.9 ps, the four scheduler quarters 336.6,
376.6, 330.5 and 349.6 ps, rp 211.3 ps, rb 351.1 ps, ro 309.7 ps and the
ungated registers 307.8 ps. Balancing brings every tree to the latest
one, so ``clk_core`` reaches about 380 ps on this estimate, over its
350 ps limit. Without the region guides the scheduler's registers spread
further, and its second quarter sets the figure.

Insertion delay on the new RTL
------------------------------

On run 13's placement the trees before balancing had these mean
latencies at SS: wt 327.5 ps, scheduler quarters 330.8, 354.3, 323.9 and
351.2 ps, rp 277.1 ps, rb 345.5 ps, ro 291.6 ps and the ungated
registers 282.6 ps. After balancing and repair, ``make trunk-report``
gives 377.5 ps at SS (ss region, skew 42.4 ps) and 264.5 ps at FF, so
``clk_core`` still misses 350 ps at SS by 27.5 ps on the placement
estimate. A trial that let the tree builder use ``BUFx16f`` and
``BUFx24`` as well made the two latest quarters later (358.4 and
358.9 ps), so the buffer list was kept. The figure from extracted
parasitics, where the trunk runs on M6 and M7 at double width, is still
to be taken.

Extracted latency of run 19
---------------------------

On run 19's final database, with its extracted parasitics at SS, the
scheduler's four trees had mean latencies of 391.6, 368.8, 443.2 and
449.9 ps, the banks' tree 397.6 ps, and the tree stage's estimate for
the same trees was 319.8 to 333.3 ps. The extra delay lay in a few
nets, compared stage by stage along the latest register's clock path
in both timings:

========================  =========  ==========  =======================
net                       estimate   extracted   what drives what
========================  =========  ==========  =======================
``clk_core_ss``           11 ps      122 ps      the scheduler's gate
                                                 (ICGx8DC) drives four
                                                 runs to its branch
                                                 buffers, 320 um of wire
                                                 and 60 fF
``clk_core_rb``           12 ps      94 ps       the banks' gate drives
                                                 its tree and a run to
                                                 each of the banks'
                                                 macro clock pins, 17
                                                 loads
``clk_core_free``         12 ps      35 ps       the ungated tap drives
                                                 four runs
========================  =========  ==========  =======================

Cell delays agreed within a few picoseconds. The gates drove their runs
directly, and the estimate misjudged those long nets with many pins. The
tree stage now starts each run at a BUFx12f of its own beside the gate
or tap, and puts the macros of a root net in groups of up to four, each
on one buffer beside the root's driver and a run to a buffer at the
group's centroid (run 20).

Run 20: buffered runs, extracted
--------------------------------

With a buffer at the start of every run, run 20's tree read 368.5 ps of
``clk_core`` insertion and 55.0 ps of skew at SS on the tree stage's
estimate (``make trunk-report`` on cts.odb; 265.1 and 44.2 ps at FF).
On the final database's extracted parasitics ``make trunk-report
TRUNK_STAGE=final`` gives:

========  ===================  ===================
corner    clk_core insertion   clk_core skew
========  ===================  ===================
SS        421.4 ps             134.8 ps
FF        303.8 ps             107.9 ps
========  ===================  ===================

against 492.7 and 207.5 ps at SS in run 19. ``clk_cfg`` (399.2 ps at SS)
and ``clk_pix`` (139.0 ps) meet their limits, with skews of 15.2 and 6.2
ps. The wt, rp, rb, ro and ungated trees lie between 286.7 and
353.4 ps at SS; the scheduler's third and fourth quarters set the figure
(means 403.0 and 359.3 ps, latest 421.4 ps). The same stage-by-stage
comparison finds the rest in routed length:

* the run from the scheduler's gate to its third quarter's branch spans
  59 um and was routed in 180 um (109 um of it on M5, around the
  congestion below the banks): 60 ps extracted against 7 ps estimated;
* the tree builder's upper nets in the same quarters took 25 and 31 ps
  against 10 and 11 ps estimated.

Cell delays again agreed within a few picoseconds. The repeater step is
60 um, so a run of up to 60 um has no repeater however it is routed.
Not yet tried: repeaters every 30 um, the trunk's double-width rule on
the branch runs, and balancing the trees on extracted parasitics in the
ECO stage. ``clk_core`` insertion and skew stay open with these figures.
