Routing of the first clock tree
===============================

``flow/hydrus_rpf/route.tcl`` was started on cts.odb (see the run record
Clock trunk and tree) with eight threads on cores 7 to 14, in the build
folder ``/var/cache/hydrus/be``.

scan_en
-------

The placed database had ``scan_en`` as one net with 7,369 pins. Both modes
hold it by case analysis, so ``repair_design`` at placement never saw it,
and the global router warned::

    [WARNING GRT-0281] Net scan_en has a large fanout of 7369 terminals.

The routing script now lifts the case analysis on ``scan_en`` for one
``repair_design`` with a fanout limit of 32, then reads the SDC again::

    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 270 buffers in 1 nets.

The placement stage is the better place for this, because the chains'
shift timing then sees the buffers from the start.

Global routing
--------------

A trial global route of tree.odb, before the ``scan_en`` repair, was still
running extra iterations to remove overflow after six of them (about a
minute each) and was stopped. The script now allows 20 iterations, routes
with congestion allowed, and stops the run when the final congestion table
shows any overflow. Detailed routing is skipped unless the worst setup
slack is within 50 ps, since a routed database with setup 330 ps short would
only have to be routed again.

The run on cts.odb, after the ``scan_en`` repair, had been in global
routing for over 20 minutes when this record was written (maze routing, in
``grt::FastRouteCore::mazeRouteMSMD``). The overflow and the global-route
slack are not known yet. The script will stop on its own, at the overflow
check or at the slack limit before detailed routing.

Not run
-------

Detailed routing, filler, the final database, extraction, the GDS of a
routed block, the views and the full sign-off were not reached. The GDS
step (``make gds``) and the first half of ``final.tcl`` were run once on an
unrouted copy of tree.odb in a scratch folder, only to prove the commands:
klayout streamed the DEF with the platform's layer map and left the four
fake macros as empty cells, and extraction found no wires, as expected.
