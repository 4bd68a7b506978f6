Hydrus-RPF physical design
==========================

``hydrus_rpf`` is implemented flat in ASAP7 by the project's own Yosys and
OpenROAD scripts under ``flow/``, driven by the top-level Makefile. Each
stage reads the database of the stage before it and writes its own under
``build/hydrus_rpf/``. A stage is run again when the content of one of its
inputs changes, not its date, because each stage depends on a stamp file
that ``scripts/stamp.sh`` rewrites only when a checksum differs.

==============  ==========================================  ===============================================
make target     result                                      contents
==============  ==========================================  ===============================================
``synth``       ``synth/hydrus_rpf.v``, ``cell_count.txt``  mapped netlist, cell count by kind and flavour
``floorplan``   ``floorplan.odb``                           die, macros, pins, taps, power grid
``place``       ``global.odb``, ``scan.odb``,               global placement, scan chains, repair and
                ``place.odb``                               legal placement, placed timing reports
``image``       ``runs/hydrus_rpf_placed.png``              picture of the placed block
``early``       ``build/signoff/hydrus_rpf.early``          sign-off's constraint and tap checks
``ci-flow``     all of the above but the picture            the flow's CI gate, with ``check-floorplan``
``ci``          the above                                   sign-off's function checks beside the flow
``resize``      ``resize.odb``                              scan enable buffering and setup repair
``tree``        ``tree.odb``                                clock trunk, regional trees, macro clocks
``scan-clock``  ``scan_clock.odb``                          scan clock feeds balanced in shift mode
``cts``         ``cts.odb``                                 setup and hold repair after the tree
``groute``      ``guides.odb``, ``repaired.odb``,           global route, clock nets first, repair, and
                ``groute.odb``                              global route of the repaired database
``route``       ``route.odb``                               detailed route, filler
``close``       ``route.spef``, ``closeN.odb``,             closure rounds on extracted parasitics, each
                ``closed.odb``                              rerouted, judged one corner at a time
``final``       ``final.odb``, ``final.gds``, ``final.v``   database, netlist, parasitics, GDS
``views``       ``views/``                                  Liberty per corner, LEF, netlist, SPEF, SDC
``signoff``     all of the above                            the whole sign-off run and the own checks
==============  ==========================================  ===============================================

Every OpenROAD stage uses 4 threads unless ``THREADS`` is given (runs 23
to 26 used 14). Reports go to ``build/hydrus_rpf/reports``.

Synthesis
---------

The RTL is read with ``read_slang`` in the order of ``design.json``.
Register arrays are not inferred as memories, because every memory of the
block is a macro and the scoreboard's slot array would otherwise be a
memory with 1536 write ports. The ten units of the specification and
``hydrus_sync`` keep their boundary through technology mapping and are
flattened afterwards, so every cell name starts with its unit's instance
path. Flattened earlier, the last stage of a synchronizer would take the
name of the net that it drives outside. The scan stitching and the
clock scripts find cells by these paths, together with
``synth/hierarchy.tsv``, which maps every instance path to its module.
Registers are renamed after the signal that they drive before
``dfflibmap``.

Flops and clock cells are LVT. Logic is mapped by ABC to LVT, RVT and
SLVT together, with the platform's excluded cells and ``DFFHQx4``, which
has no scan twin, left out. Constant outputs are tied with
``TIELOx1``/``TIEHIx1``, and pass-through nets are buffered.

Floorplan
---------

The die is a rectangle of 1.6:1 with the long side south. Its area is
(macro area + cell area) / 0.54, where both areas are summed from the
synthesized netlist by the floorplan script, and its sides are rounded up
to 20 placement sites and 4 rows. The core is inset by 1.08 um.

=========================  =====  ==============  ========================================
macro                      count  size (um)       place
=========================  =====  ==============  ========================================
``fakeram_256x64``         16     16.72 x 42.0    two rows of eight, flush with the north
                                                  and east core edges
``fakeram7_128x64``        2      16.72 x 21.6    north-west corner, stacked
``fakeram7_256x32``        2      8.36 x 42.0     west edge, below the translation ways
``fakeregfile_32x46``      2      6.08 x 16.8     south-east corner, stacked
=========================  =====  ==============  ========================================

The two ``fakeregfile_32x46`` macros hold the egress FIFO's 32 entries of
92 bits, 46 bits in each. The FIFO's output and skid registers on the
pixel side are standard cells, so the egress side holds 34 pixel pairs
under a stall.

The macros are found through the modules that instantiate them
(``hydrus_rob_banks``, ``hydrus_xlat``, ``hydrus_scoreboard`` and
``hydrus_egress_fifo``), so instance names in the RTL can change freely.
Every macro is placed on the site and row grid of the core. All signal
pins of these macros are on one side, and every macro is turned so that
this side faces the logic.

Bank ``{slot[0], beat, half}`` goes to the row of its slot parity (row 0,
the southern one, holds the even slots), and its beat gives the pair from
west to east. The two halves of a beat form a mirrored pair, half 0 in
``MY`` and half 1 in ``R0``, so that both pin sides face one 9.72 um pin
channel, which holds the pair's distribution registers. The backs of
neighbouring pairs are 2.16 um apart, twice the halo, so no rows remain
between them. The read channel between the two rows is 2.16 um, also
twice the halo, so it carries routing only and the strip below the
southern row keeps the height for the scoreboard's array.

A halo of 1.08 um surrounds every macro. Rows are cut to it by
``tapcell``, which also places ``TAPCELL_ASAP7_75t_L`` every 25 um.

Pins are placed on M5 at the south and north die edges, spread evenly
over their span. The order is read from the port tables of the Hydrus-RPF
interface document by the floorplan script, bit 0 of a bus first.

======  ===========================  =============================================================
edge    span                         pins, west to east
======  ===========================  =============================================================
south   west end to 2 um short of    AXI4 read master, in the table's order (the NoC port order)
        the middle
south   2 um either side of middle   ``clk_core``, ``rst_core_n``
south   middle to east end           pixel egress in the blender's order, then ``clk_pix``,
                                     ``rst_pix_n``
north   whole edge                   AXI4-Lite slave and ``irq``, ``cfg_phase``, ``test_mode``,
                                     ``scan_en``, ``scan_in``, ``scan_out``, ``rst_cfg_n``,
                                     ``scan_clk``
======  ===========================  =============================================================

Power grid
~~~~~~~~~~

=====  ==========  ==========  =========  =============================================
layer  direction   width (um)  pitch      use
=====  ==========  ==========  =========  =============================================
M1     horizontal  0.018       0.54       rails on the rows
M2     horizontal  0.018       0.54       rails on the rows
M5     vertical    0.12        5.4        core straps, and 2.16 um over macros to their M4 bars
M6     horizontal  0.288       10.8       core straps
M7     vertical    0.544       10.8       core straps and the block's supply pins
=====  ==========  ==========  =========  =============================================

The macros' supply bars on M4 reach M5 straps of a macro grid. The vias
between M6 and M7 use a cut pitch of 0.34 by 0.08 um, because the default
arrays break the kit's V6 spacing. The IR budget is 3% per rail, with
2 mW for each reorder bank and 1 mW for every other macro.

Placement
---------

Global placement is plain wire-length placement at a target density of
0.42, with the macros fixed and their halos kept out. The cells take a
third of the area that the macros leave. At 0.62 the scheduler's and
walker's cells were packed into bins of 59 to 64% below and beside the
banks, and global routing after the tree failed there (run 18). At 0.50
the strip below the banks filled to 50% from x 10 to 150 um while its
east end kept under 25%, and the router's markers of run 25 sat in that
strip above the R channel's pins. At 0.42 the strip takes 37% (run 28).
The clock regions are not held to placement guides. The placer keeps each region's cells
near its own macros and ports by connectivity alone, and the clock trunk
finds each region's gate at the centroid of its registers after
placement.

Timing is repaired in a stage of its own after legalization
(``resize``): ``repair_design`` with the scan enable's case analysis
lifted, so that its 6,600 loads get a buffer tree, then
``repair_timing`` at both corners with a setup margin of 20 ps to cover
the clock tree's skew. Before that, each load of a constant gets a tie
cell of its own beside it (``repair_tie_fanout``): synthesis maps every
constant to one tie cell, and in run 19 one ``TIEHI`` drove 106 pins
across the die with 8.98 ns of slew. The clock tree starts from that
database.

Scan
~~~~

After global placement every ``DFFHQN`` is replaced in place by the
``SDFH`` of the same drive and flavour, and ``SE`` is tied to
``scan_en``. ASAP7 scan flops have ``QN`` only, so every chain inverts at
each stage. The flops are then stitched into 16 chains:

* Flops are grouped by the net on their clock pin, so each chain keeps to
  one clock region or ungated domain. Each domain gets one chain, and the
  rest go to the domains with the longest chains.
* Within a domain the flops are split into vertical stripes of equal
  count and ordered in a serpentine through 5.4 um bands.
* The stages of each synchronizer (``hydrus_sync``) stay together in stage
  order, so no chain ends on a first stage and a first stage feeds only
  its second. The stage order is found from the registers in each stage's
  fan-in.
* Chain numbers follow the chain heads from west to east, like the scan
  pins. ``scan_in[i]`` drives the first ``SI``, and the last ``QN``
  drives ``scan_out[i]``.
* Only when there are more domains than chains is the smallest domain
  appended to the shortest chain behind a ``DLLx1`` lockup latch.
* The ``clk_cfg`` divider never ends a chain. At a chain's end it would
  be the register of a ``scan_out`` port, which the functional SDC times
  against ``clk_core``, so it changes places with the flop before it.

``build/hydrus_rpf/reports/scan_chains.tsv`` lists every chain position.
``make scan-sim`` flushes every chain of a database in simulation.

``repair_design`` and ``detailed_placement`` follow, and the placed
timing is reported at the slow corner with the estimated parasitics.

Clock tree
----------

``flow/hydrus_rpf/clock.tcl`` puts a ``BUFx12f`` between each clock port
and its mux, as every switching port needs a buffer, and builds the
``clk_core`` trunk by hand from the core clock mux at the south pin: one ``BUFx16f`` root, then for each run a
``BUFx12f`` beside the root and a chain of ``BUFx12f`` repeaters every
60 um along an L to the region's gate, at the centroid of its
registers. With the runs on the root net itself their first repeaters
stood together 60 um up, and the root's input to a first repeater's
output took 98 ps at SS on the tree stage's estimate, against 36 ps for
a later stage; and a tap buffer in front of each gate took 17 ps (run
59's trial trees; the latest ``clk_core`` register moved from 364.4 to
341.1 ps on the tree stage's estimate with both changes). The reorder
banks' gate sits halfway from that centroid to the banks' centroid
instead, because every bank's clock run starts at the gate and the banks
span the die: in run 49 the registers' centroid lay at x 95 um and the
east banks' runs arrived 78 ps after the west ones at global route. The gates are
``ICGx8DC``, the largest of the kit's clock gates with the same function
as ``ICGx4``: the scheduler's gate drives four branch feeds, and an
``ICGx4`` there took 63 ps with a 139 ps output slew. The scheduler
region is split in four by bisection, each quarter fed by a branch
buffer. Each branch's run starts at a ``BUFx12f`` of its own beside the
gate, since the gate driving the four runs itself (320 um of wire) added
84 to 122 ps over the estimate in run 19's extracted timing. The ungated
registers get a tap of their own and are split in
four by location in the same way, with a buffer for each run beside the
tap, and the divider sits at the
``clk_cfg`` registers on its own tap. Trunk nets carry a rule of double
width and spacing. The tree builder then builds a tree under each gate,
branch and tap with ``-clk_nets``, and separate trees for ``clk_cfg``
and ``clk_pix``.

Balancing then takes the latest ``clk_core`` register of any tree as its
target and puts ``BUFx4f`` delay cells (about 16 ps each at SS) in front
of the driver of every earlier tree, as many as keep the tree's latest
register at or before the target. Behind a gate the cells go after the
gate, in front of the tree's own loads, so that the macro feeds on the
gated net do not take them. A cell on the whole gated net added 50 ps to
the banks' tree in one step.

Macro clock pins are taken off before the tree is built. The macros of
each root net are then split by location into groups of up to four. Each
group hangs on a ``BUFx12f`` beside the root's driver, with repeaters to
a buffer at the group's centroid, and each macro is fed from there through
its own repeaters and a ``BUFx12f`` at the pin. The gate thus drives its
tree and one pin for each group (run 19's banks' gate drove 17 loads and
lost 94 ps in the extracted wire). After the registers are balanced, each
macro clock pin that arrives before the middle of its domain's register
span takes whole ``BUFx4f`` steps in front of its pin buffer up to that
middle. A macro that arrives later keeps its time. The nets from the divider to the ``clk_cfg`` buffer
are kept from repair from placement on (in run 29, repaired at placement
and resize, they kept three buffers on the clock path), and the divider's
data loads (its own input and the next flop of its scan chain) hang on a
buffer of their own. A port on those nets would have to move behind that
buffer as well, because the port buffering of global route cannot
disconnect it from a kept net (ODB-1106, run 30). The scan stitching
therefore never ends a chain on the divider, and in run 35 it sits inside
chain 11.

In shift mode ``scan_clk`` reaches every register through the test input
of its domain's clock mux. The core mux drives the trunk and the regional
trees, while the ``clk_cfg`` and ``clk_pix`` muxes drive small trees of
their own, so the registers of those domains were clocked about 280 ps
before the core's and every path between the domains missed hold in
shift mode. The ``scan_clk`` pin also drove its three muxes across the
die without a buffer (77 fF). ``scan_clock.tcl`` reads the tree with the
shift SDC, feeds the three muxes from a buffer at the pin through
repeaters, and puts ``BUFx4f`` delay cells in front of the ``clk_cfg``
and ``clk_pix`` muxes until the mean arrival of their registers is within
10 ps of the core's. It then repairs hold in shift mode, which leaves
the tester's inputs, timed from the mean arrival, into registers clocked
up to 80 ps after it. ``scan_clk`` is held at 0 in func mode, so none of
this changes functional timing. This stage still reads the kit's stock
views, under which the registers behind the clock gates are untimed in
shift mode (see the closure rounds below), so its hold repair cannot see them, and
its mean arrivals rest on the registers that the timer reaches (not
measured apart). The ECO's shift session repairs the hold that this
leaves, and the stage itself is to read the copied views at the next
rebuild from the tree.

After that, ``cts_repair.tcl`` reads the SDC with the tree built and
repairs setup and then hold at both corners. Hold repair leaves out the
endpoints of ``clk_cfg``: with both corners in one session, a divided
clock takes the slow corner's latency up to its divider at the fast
corner too, and those paths read about 200 ps worse than with one corner
loaded.

``make trunk-report`` gives insertion delay and skew one corner a
session, for every clock pin of a domain: the registers of each region,
the macro clock pins and the divider. Clock gates are not counted,
because they pass the clock on. The skew and the insertion delay of a
domain are taken over all of its sinks. The final database is timed on
its extracted parasitics, the global route on its guides, and earlier
stages on the placement estimate. Only the guides show a clock net that
global routing sent round congestion, which the placement estimate
took as straight (run 55: 425.9 ps of ``clk_core`` insertion on the
guides against 341.3 ps, and 444.9 ps once routed). On a trial build of commit
d5a1900 at the CTS stage (placement estimate) the report gives:

==============================  ==================  ==================
sinks, SS / FF                  before the macro    with the macro
                                balance             balance
==============================  ==================  ==================
``clk_core`` registers          314.5 to 387.5 ps   314.5 to 387.5 ps
                                / 221.7 to 282.2    / 221.7 to 282.2
``clk_core`` macros             263.4 to 455.7 ps   316.6 to 383.6 ps
                                / 181.9 to 321.6    / 216.5 to 280.7
divider                         196.9 / 147.8 ps    196.9 / 147.8 ps
``clk_core`` skew, all sinks    258.8 / 173.8 ps    190.5 / 134.4 ps
``clk_core`` skew, no divider   192.3 / 139.7 ps    73.0 / 65.7 ps
``clk_pix`` skew, all sinks     9.4 / 9.9 ps        16.4 / 12.4 ps
``clk_cfg`` skew, all sinks     17.6 / 14.9 ps      17.6 / 14.9 ps
==============================  ==================  ==================

The divider misses the 80 ps skew limit. It is clocked from a tap of its
own, ahead of the regional trees, so that ``clk_cfg`` meets its 420 ps
insertion limit. Its output reaches the ``clk_cfg`` registers about
220 ps after its clock pin at SS (196.9 ps at the pin, 417.7 ps at the
latest ``clk_cfg`` register). Within 80 ps of the latest ``clk_core``
register it would need at least 110 ps more, which would take
``clk_cfg`` to about 528 ps. The check therefore fails on ``clk_core``
skew at both corners. At SS it also fails on ``clk_core`` insertion
(387.5 ps, a register of the scheduler), with or without the macro
balance, on this estimate. At global route the same build reads
81.0 ps of ``clk_core`` skew at SS without the divider, from the
translation macros (295.8 ps) to the latest register (376.8 ps), and
78.0 ps over the registers alone. The tree stage times the macro runs
about 27 ps later than the report does, so the macros land in the lower
half of the register span rather than at its middle.

Routing and the final database
------------------------------

``guides.tcl`` routes globally on M2 to M7 (clock nets on M4 to M7) with
20% of the tracks of M2 and M3 and 10% of those of M4 to M7 kept for the
detailed router, and up to 20 congestion iterations, and stops on any
overflow. The clock nets, the trunk's nets among them, are routed first
on their own, with every other signal net held, and keep those routes.
Routed with the signal nets, some clock nets were sent round
congestion, and run 55's clock tree missed its insertion limit by 95 ps
once routed. The signal nets are then routed with the clock nets held
and their tracks taken: for that route only, each clock net's guide on
M4 to M7, away from its pins, carries an obstruction one track wide (two
on M4 and M5 and three on M6 and M7 for the trunk's rule), on a track of
the gcell row or column that no other such strip has taken. Run 58
instead routed every net and then gave the clock nets their own guides
back, so the signal nets' guides counted the clock nets' tracks on other
paths, and its detailed route left 61,243 markers after the first pass,
against run 50's 34,701. With 15% on every layer, run 45 overflowed by 64 along one
column of the scoreboard's array below the banks; with 10% on every
layer, run 46 routed globally but its detailed routing kept 6,481
markers in the same array, most on M2 to M4, and with 15% of M2 and M3
the router stalled at 367 markers there (run 48b). ``groute.tcl`` then
repairs setup, then hold without giving up setup, on the parasitics of
those guides, in a session of its own, and saves ``repaired.odb``. It
routes the changed nets again only for its own estimate. In a new
session the router's incremental route, started from the guides in the
database, gave 8,874 nets new guides in run 59's first global route,
with about 96,000 um less guide on M4 to M7 than the full route had
given them, and that detailed route left 65,223 markers after the first
pass (run 50: 34,701); why the incremental route moves so much was not
found. ``guides.tcl``
then routes the repaired database again from the start, clock nets
first, and saves ``groute.odb``, and ``groute_slack.tcl`` reports its
slack on the new guides.
Repair removes some of the port buffers that placement put in (47 ports
met logic directly in run 19), so a ``BUFx2`` goes at every port whose
input loads or output driver are not all buffers or hold cells
(``flow/lib/ports.tcl``). An inverter counts as logic there, though
sign-off counts it as a buffer. ``route.tcl``
starts detailed routing from that database only when the worst setup
slack is within ``ROUTE_WNS_LIMIT`` (250 ps unless given), stops it after
``ROUTE_END_ITER`` + 1 passes (30 unless given) or once no marker is
left, saves
``droute.odb``, and adds filler cells.

Closure rounds
--------------

``make close`` (``flow/hydrus_rpf/close.sh``) takes the routed database
to timing closure in rounds. It extracts the routed database in a
session of its own (``extract.tcl``, since extraction drops the router's
patches from the database that it reads) and judges it, then runs
rounds until the judge finds every figure met. Each round runs five
sessions on the extracted parasitics of the database before it:

- ``close_repair.tcl`` (functional mode, both corners) removes the
  filler and records every cell and every net's pins
  (``close_state.tcl``). It gives each clock net whose register pins see
  over 50 ps of slew at SS a copy of its driver beside the far half of
  its pins, and splits ties only where one still drives more than one
  pin. Each cell with a pin on a net of one of the source's router
  markers, within 1 um of that marker, whose outline lies below an M5
  strap pair or two placement sites beside it, moves out to the nearest
  free sites with every other cell locked (``flow/lib/keepout.tcl``).
  Such a strap meets the M2 rails at every row edge through stacked
  vias, whose M3 and M4 pads take the tracks there; run 51's third round
  left two markers, each against the stacked vias of a VSS strap above
  two cells of the marker's nets, which three rounds had routed again in
  place. It repairs slew, capacitance and fan-out with the case analysis
  on ``test_mode`` and ``scan_en`` lifted, because held nets show no slew
  (run 20 left 0.879 ns on ``test_mode``'s). It then repairs setup with
  the repair's last gasp (without it, run 22's first attempt left
  -27.5 ps) and hold with the ``clk_cfg`` endpoints left out. Finally it
  buffers ports as above and legalizes the new and resized cells with
  every other cell locked.
- ``close_shift.tcl`` (shift mode, fast corner alone) repairs hold. Under shift mode's case
  analysis every clock gate's test enable is held at 1, and the kit's
  gates pass the clock only "when ENA + !ENA * SE", so with the stock
  views the timer passes no edge through them and every register behind
  a gate is untimed (run 20's flow saw 1,453 shift endpoints where
  sign-off found 210 misses). This session reads a run-time copy of the
  sequential Liberty without that condition on the gates' clock arcs
  (``flow/lib/timed_gates.tcl``), and so times 15,507 endpoints. With
  both corners loaded, the port budgets refer to another register than
  sign-off's one-corner choice: run 36's first round read shift hold at
  +10.0 ps in this session and -27.9 ps at FF alone, from
  ``m_axi_rvalid`` into the scoreboard.
- ``close_fast.tcl`` repairs functional hold at the fast corner alone,
  as sign-off times it. With both corners in one session the fast corner
  takes the slow corner's latency up to ``clk_cfg``'s divider (run 24:
  -107.5 ps on 24 endpoints against -11.1 ps on 5 alone).
- ``close_slew.tcl`` repairs slew and capacitance again at
  ``CLOSE_SLEW_MARGIN`` percent (10) under the limits, with the test
  ports' case analysis lifted. The repairs time the nets that they
  change on the estimate, and routed wires come out longer.
- ``close_route.tcl`` routes the nets that changed, along the guides
  that the repair sessions' incremental global route gave them against
  every other net's, with every other wire kept, in at most
  ``CLOSE_END_ITER`` + 1 passes (30, fewer once no marker is left;
  run 46's rounds kept about 5,100 markers after nine). Run 36's first round routed
  every net again from a new global route instead, and the new wires
  undid its repairs (setup from +10.3 to -6.5 ps, slew from 81 to 78
  pins). Routing the changed nets alone around kept wires, from a
  global route of those nets only, sent nets of about 120 um round
  510 um detours in run 22 (extracted setup -607.1 ps).

A pin without an access point (DRT-1231) ends the routing session with
code 3, and the session starts again with the wires of the nets of every
such pin's cell removed too, at most ``CLOSE_ROUTE_ATTEMPTS`` times
(eight). Only the last attempt of a round that kept the other wires
removes every signal net's wires and routes the block along the guides
stored with the database, which takes about as long as the route stage.
Run 35 met such pins in three of its five rounds, and run 51's first
round met three in three attempts, each an SE or SI pin of a scan flop
that the round had not changed. The cells within 3 um of run 35's six
flops were the same before and after the round's repairs, and on run
51's first round pin access gave each pin of its three flops a
preferred access point before the routing, so the cause is still open.

The judge (``close_judge.tcl``) extracts each round and times it one
corner and mode a session, as sign-off does: setup at SS and slew and
capacitance at SS with the test ports' case analysis lifted, in
functional mode, and hold at FF in both modes. On run 35's third round
it read setup +16.0 ps and 37 pins over the slew limit, the figures that
sign-off gave for that database. The rounds stop when setup and both
holds are at least zero, no pin is over a slew or capacitance limit and
the round's routing left no marker, and ``closed.odb`` is then that
round's database. The nets at the markers that a round's source left
are routed again in the round. The rounds fail when a round improves
neither the worst timing miss nor the count of pins over a limit and
markers, or after ``CLOSE_ROUNDS`` rounds (four). A round that was
routed and judged is kept by a later ``make close`` when the stage's
inputs other than the number of rounds and the content of the database
that the round started from are unchanged (``close.sh`` keeps a key of
both in ``stamps/close_close1`` and on), so that a run that was cut off,
or that failed after its last round, goes on from the last kept round,
with more rounds if ``CLOSE_ROUNDS`` is raised.

The slew session also buffers the far loads of any net still over the
slew limit after ``repair_design``, halfway between the driver and their
centroid, because the repair sizes a long net from its driver's end (run
37: two NOR2 inputs at 380 ps, 122 um from a ``BUFx6f``, left in three
rounds). The functional repair asks for 20 ps of setup margin, the gap
that run 37's second round showed between a repaired estimate and its
extraction (+11.1 against -13.3 ps). Each round's figures
go to ``reports/close_rounds.txt``.

The clock trunk's rule is set in the tree stage: minimum width on M4 and
M5 with double spacing, and triple width on M6 and M7 with triple
spacing. The deck forbids even multiples of the minimum width on M4 to
M7, and the LEF asks 0.072 um beside any wire over 0.033 um wide, which
double spacing (0.064 um) missed in run 38 (22 markers beside the
reorder banks' trunk). The closure rounds' routing keeps the trunk's
wires, and the router reads a kept wire of a net with a non-default rule
at the layer's default width, keeping the rule's spacing from that
width's edge: run 39's rounds so left 16 signal wires 0.064 um from the
trunk on M6. While a round routes, each rule's spacing is raised by half
the excess of its width over the layer's (to 0.128 um on M6 and M7), and
restored before the database is saved.

Wire calibration
----------------

Every estimate before routing uses the platform's wire RC with
capacitance scaled up (``flow/lib/wire_rc.tcl``): by 1.10 on M2 and M3,
1.20 on M4 and M6, 1.05 on M7 and 1.15 on the placer's single wire
value, with resistance by 1.05. The scales come from run 35, whose
global-route estimate read setup +29.1 ps and whose extracted route read
-71.2 ps. The global route's estimate of each net, written as SPEF,
was compared with the extraction of the routed nets:

================================  ======  ==========  ==========  =====  =====
nets                              count   guide (um)  C est (fF)  C ext  R ext
                                                                  / est  / est
================================  ======  ==========  ==========  =====  =====
signal, under 10 um               31,968     125,905    10,707.9  0.660  0.680
signal, 10 to 40 um               10,972     236,691    28,318.8  1.050  0.925
signal, 40 to 120 um               5,624     372,719    52,950.0  1.090  0.965
signal, over 120 um                1,106     194,600    27,913.2  1.233  1.029
long, mostly on M4                 1,599     161,324    23,880.9  1.195  1.033
long, mostly on M6                 1,808     175,608    25,945.4  1.168  0.979
clock                              1,083      37,765     3,840.9  0.864  0.804
================================  ======  ==========  ==========  =====  =====

Long nets carry up to a quarter more capacitance once routed, mostly
coupling to dense neighbours on M4 and M6, while their resistance agrees
within 4%. Short nets are overestimated, which errs on the side of setup.
The clock wires are left on their own setting (``set_wire_rc -clock
-layer M5``), because routed clock wires came out faster than estimated.
With the scaled values, run 35's global-route database reads -46.7 ps
(worst endpoint ``u_readout.scan_count[0]``), and the path that was worst
once extracted (``u_scoreboard.fault_flag[488]``) reads -37.8 ps
against -71.2 ps: its data arrival is within 17 ps of the extracted one.

The worst extracted paths of run 35 ran through weak cells with large
slews (an ``INVx1`` at 298 ps and an ``AND3x1`` at 380 ps into 18 and
25 fF), which the repairs had sized on the lower estimate. Slew and
capacitance are therefore repaired at ``slew_margin`` percent (20) under
their limits at placement, in the resize stage, after the tree and at
global route, so that the closure rounds have little slew left. Run 35
had instead repaired slew at that margin in its fourth round, where 861
buffers took setup from +16.0 to +1.6 ps.

Final database and views
------------------------

``final.tcl`` starts from ``closed.odb``, or from ``route.odb`` with
``FINAL_FROM=route``. It gives
each port's net the port's name (``flow/lib/port_nets.tcl``), because a
port buffer leaves the port on a new net and the old net, named after
the port, inside, and a netlist written so shorts the buffer. Sign-off's
equivalence check found 171 such loops in run 20's first final netlist.
The stage then writes the final database, DEF and netlist, extracts
parasitics with the platform's rules into one SPEF per corner, and
reports the extracted timing. ``make gds`` streams the DEF with the
platform's layer map. The four fake macros have no layout and stay empty
cells in the GDS.

``make views`` writes the hand-off views, one corner a session, from an
SDC without the board's driving cell: Liberty at SS and FF, the SDC of
both modes, the SPEF, an abstract LEF and the netlist.

Constraints
-----------

``constraints/hydrus_rpf_func.sdc`` and ``constraints/hydrus_rpf_shift.sdc``
are in ps and fF. Both set 5% derates early and late on every cell and
net, 10% on the four macros, which have a typical view only, the driver
``BUFx4_ASAP7_75t_L`` on every input and 10 fF on every output. Port
delays count from the mean clock arrival at the registers
(``at_mean_arrival``).

======  ============  ===================================  ==========================
mode    clock         ports                                delay in and out (ps)
======  ============  ===================================  ==========================
func    ``clk_core``  ``m_axi_*``                          555
func    ``clk_core``  ``cfg_phase``, ``scan_out``          222.2 (20% of the period)
func    ``clk_cfg``   ``s_axil_*``, ``irq``                1000
func    ``clk_pix``   ``pix_*``                            1140
shift   ``scan_clk``  every port but the clocks and the    2000 (20% of the period)
                      case-analysis ports
======  ============  ===================================  ==========================

In func mode ``test_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are
held at 0. In shift mode ``test_mode`` and ``scan_en`` are held at 1 and
the functional clocks at 0. Each exception carries its reason in the SDC:
the resets are bounded from their pins by one period of their own domain,
every path between ``clk_pix`` and the core clocks is bounded to one core
period without clock latency and has no hold check, and ``pix_vblank``
into the core synchronizer is bounded by its input delay plus one core
period.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` once on the
floorplan database and once on the placed one (``CHECK_PARTS``). It
judges the utilization against 0.54 (within 0.01), the outline, the
macros' grid, orientation and pairing, the halos against rows and placed
cells, the pin edges and order against the interface document, the pin
layer, the top layer (M7), the scan replacement, the 16 chains traced from
port to port, the clock domain within each chain, the chain ends and the
scan enable. Its settings are environment variables, so a wrong one can
be fed in::

    CHECK_PARTS=floorplan CHECK_UTILIZATION=0.60 openroad -no_init -exit scripts/check_floorplan.tcl

``make check-floorplan-fails`` shows that every one of these checks fails
on a bad input, either a wrong setting or a copy of a database damaged by
``scripts/damage.tcl`` (a macro off the grid or turned to the core edge, a
bank without its partner, two pins swapped, a pin on the west edge, a
moved clock pin, a cell in a halo, a flop without scan, a chain that
changes clock or ends on a synchronizer's first stage, a cut scan
enable).

``make fourstate`` simulates the synthesized netlist in Icarus with no
initial values anywhere, releases the three resets, and fails when a
control output is X or Z on any edge of the next 600 core cycles
(Icarus cannot elaborate the RTL, so the netlist is used). ``make
scan-sim`` traces the 16 chains of a database, checks them against
``scan_chains.tsv``, and shifts a pseudo-random stream longer than each
chain through all of them in Verilator, with cell models written from the
kit's Liberty and an own model of the clock gates. ``make fourstate-fails``
and ``make scan-sim-fails`` show each failing on a bad input (a reset
removed from a copy of the RTL, two chain connections swapped).

The flow itself stops when the SDC names an object that matches nothing,
when ``check_setup`` is not clean in func mode, when a macro is outside
the core, off the grid, unfixed or overlapping another, and when a supply
pin is unconnected or a supply net fails ``check_power_grid``.
