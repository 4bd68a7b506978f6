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
