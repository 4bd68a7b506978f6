Hydrus-RPF integration
======================

``hydrus_rpf`` is a hard block of the display controller, and six copies
are placed, one per hardware plane. Each copy reads a tiled ARGB surface
through its own AXI4 read master and sends two 40-bit pixels per pixel
clock to the blender. Software programs it through an AXI4-Lite slave.
The block is flat, uses M1 to M7 of ASAP7, and contains 22 SRAM macros.
Its ports, registers and outcomes are given in the Hydrus-RPF interface
document and its design in the Hydrus-RPF specification. This note
describes release 1.0 (commit a79fc68), and its section on release 1.1
what release 1.1 (commit 88b413e, run 44) changes. Every figure below is from
run 40 (RTL of 7fba973), a clean build of the closure flow whose views
are the committed ones, unless another run is named. Run 41, the release
run, rebuilt the block from a clean checkout of a79fc68 with the same
figures, and sign-off passed it with 30 checks and in its release
run.

Hand-off views
--------------

The views are written from the final database by ``make views`` into
``build/hydrus_rpf/views``. The text views are also committed in the
folder ``views/`` of the repository by ``make views-commit``, each with a
first line that says so, and every whole sign-off compares the committed
copies with the ones just built, since they are listed as rebuilt files
in the sign-off configuration (Liberty within 1% or 0.5 ps, the others
equal). GDS, netlist and SPEF are built and never committed. The views
in ``views/`` come from run 40's final database.

=====================  ==============================  ==========
view                   file                            committed
=====================  ==============================  ==========
GDS                    ``hydrus_rpf.gds``              no
abstract LEF           ``hydrus_rpf.lef``              yes
Liberty, SS, func      ``hydrus_rpf_ss.lib``           yes
Liberty, FF, func      ``hydrus_rpf_ff.lib``           yes
netlist                ``hydrus_rpf.v``                no
SPEF, SS and FF        ``hydrus_rpf_ss.spef``,         no
                       ``hydrus_rpf_ff.spef``
SDC, func mode         ``hydrus_rpf_func.sdc``         yes
SDC, shift mode        ``hydrus_rpf_shift.sdc``        yes
pin order              ``hydrus_rpf_pins.txt``         yes
clock trunk report     ``hydrus_rpf_trunk.txt``        yes
=====================  ==============================  ==========

Each view is written in its own OpenROAD session at one corner. A session
that loads several corners gives a fast view the slow corner's
clock-to-output times. The Liberty views model the functional mode only
and come from the functional SDC without its board driving cell, because
that cell would be counted into every arc. There is no TT view. The
netlist leaves out filler and tap cells. In the written SDCs every port
delay refers to the clock pin of one port register of its domain, which
the sign-off procedure ``at_mean_arrival`` picks near the mean arrival at
the SS corner. The SDCs read in a plain OpenSTA session with only the
view netlist and the kit's and macros' Liberty (``make views-sdc-check``;
``make views-sdc-check-fails`` shows the check failing on a copy that
sources a file and on one that names a missing port).

The pin order file lists every pin with its edge, layer and position, in
order along each edge. ``make views-pin-check`` checks it against the
port tables of the Hydrus-RPF interface document: the AXI4 read master
in table order on the west half of the south edge, the pixel egress on
the east half, and the north edge. ``make views-pin-check-fails`` shows
the check failing on a copy with two address bits swapped. The trunk
report gives insertion delay and skew per region and per domain at SS
and FF against the limits, and the share of ``clk_core`` flops behind a
regional gate, and is kept only when both corners pass.

Placement in the display controller
-----------------------------------

=====================  =======================================================
item                   value
=====================  =======================================================
outline                234.36 x 146.88 um (34,423 um2), origin at the
                       south-west corner, long side south
LEF class              ``BLOCK``, no symmetry statement
orientation            built, extracted and signed off in R0 only
routing layers         M1 to M7 inside the block
obstruction            M1 to M7 from x 1.08 to 233.28 um over the whole
                       height, so the parent routes over the block on M8
                       and above
signal pins            459, on M5, 0.024 um wide and 0.084 um deep, on the
                       south and north edges
rows                   start 1.08 um inside the outline (the core inset)
=====================  =======================================================

The west and east edges carry no pin. The pins on each edge are spread
evenly over their span and placed on the M5 tracks, bit 0 of a bus first,
west to east.

======  ========================  ======================================================  =====  ==========
edge    span (x, um)              pins, west to east                                      count  pitch (um)
======  ========================  ======================================================  =====  ==========
south   3.24 to 115.18            AXI4 read master in the NoC port's order                220    0.51
south   115.18 to 119.18          ``clk_core`` (x 116.16), ``rst_core_n`` (x 118.18)      2      2.0
south   119.18 to 231.12          pixel egress in the blender's order, then ``clk_pix``   87     1.29
                                  (x 229.20) and ``rst_pix_n`` (x 230.45)
north   3.24 to 231.12            AXI4-Lite slave and ``irq``, ``cfg_phase``,             150    1.52
                                  ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
                                  ``rst_cfg_n``, ``scan_clk`` (x 230.35)
======  ========================  ======================================================  =====  ==========

The block is designed with the NoC and the blender to the south and the
configuration interconnect to the north. This project has set no halo
for the parent. The parent must keep room to reach the pins on M5 outside
the south and north edges, and the south edge is the denser one.

Power
~~~~~

The supply pins are the block's M7 straps. The parent's grid must connect
every strap, for example with M8 straps across them.

=====  =====  ======  ==========  ==========  ===================  ==============
pin    layer  straps  width (um)  pitch (um)  first strap, x (um)  extent, y (um)
=====  =====  ======  ==========  ==========  ===================  ==============
VSS    M7     23      0.544       10.8        3.808                1.071 to 145.809
VDD    M7     23      0.544       10.8        4.544                1.071 to 145.809
=====  =====  ======  ==========  ==========  ===================  ==============

Inside the block the grid has rails on M1 and M2 along the rows and
straps on M5 (5.4 um pitch), M6 and M7 (10.8 um pitch). The macros' M4
supply bars reach a grid of M5 straps of their own.

Sign-off's power check gives 103.7 mW in functional mode with the activity
of the testbench's workload run, so the six copies take about 622 mW at
that load. Its IR check gives a static drop of 1.94% (13.6 mV, VSS) with the
supply held at the M7 pins, against a limit of 3% per rail. The drop that
the parent's grid adds up to those pins comes on top of this figure.

Clocks
------

========  ==================  ==========  ============================  ==============  ==============
clock     entry               period      source                        SS (ps)         FF (ps)
========  ==================  ==========  ============================  ==============  ==============
clk_core  south, x 116.16 um  1.1111 ns   SoC clock controller,         267.1 to 341.9  181.9 to 235.3
                                          900 MHz at most
clk_cfg   none                2.2222 ns   ``clk_core`` divided by two   367.4 to 381.5  240.1 to 253.6
                                          inside the block
clk_pix   south, x 229.20 um  2.857 ns    display PLL, 350 MHz at most  130.5 to 133.9  81.4 to 85.3
scan_clk  north, x 230.35 um  10 ns       tester, shift mode only       not reported    not reported
========  ==================  ==========  ============================  ==============  ==============

The SS and FF columns give the earliest and the latest arrival at the
registers' clock pins, from the clock port, on the extracted parasitics
of the final database. ``clk_cfg`` is measured from the ``clk_core`` pin.
The latest arrival is the insertion delay that the parent balances
against. The skew within a domain is 74.8 ps (``clk_core``), 14.1 ps
(``clk_cfg``) and 3.4 ps (``clk_pix``) at SS, and 53.4, 13.5 and 3.9 ps
at FF. The trunk report judges them against 350 ps of insertion for
``clk_core`` and ``clk_pix``, 420 ps for ``clk_cfg`` and 80 ps of skew,
and passes at both corners. Its mean arrival per clock region is in the
report.

``clk_core`` and ``clk_pix`` are asynchronous. Every path between
``clk_pix`` and the core clocks goes through a synchronizer or a Gray
pointer, and the SDC bounds it to one core period without clock latency.
``clk_cfg`` is synchronous to ``clk_core`` and timed both ways.

The AXI4-Lite port and ``irq`` are timed on ``clk_cfg``, so the parent's
AXI4-Lite interconnect must run on half the ``clk_core`` frequency, with
its rising edges on the ``clk_core`` rising edges that end the cycles in
which ``cfg_phase`` is high. ``cfg_phase`` is a gate on the divider's
register, so it agrees with ``clk_cfg`` from any power-up state. It is
low while a core reset holds the divider. The divider restarts from its
reset state when the core reset is released, so the parent's divider
must align to ``cfg_phase`` again after every core reset. The output
budget of ``cfg_phase`` is 20% of the ``clk_core`` period (222.2 ps),
timed from the divider's own clock arrival, which is ahead of the
regional trees so that ``clk_cfg`` meets its insertion limit.

In shift mode ``test_mode`` selects ``scan_clk`` at the root of every
domain, ``clk_cfg`` included. With ``clk_core`` stopped and ``test_mode``
high, the AXI4-Lite port runs on ``scan_clk`` (``test=commit``).

Resets
------

=============  ==========  ==================  =========================================
reset          domain      pin                 shortest assertion
=============  ==========  ==================  =========================================
rst_core_n     clk_core    south, x 118.18 um  4 ``clk_core`` edges
rst_cfg_n      clk_cfg     north, x 228.82 um  2 ``clk_cfg`` edges, with ``clk_core``
                                               running and the core reset released
rst_pix_n      clk_pix     south, x 230.45 um  4 ``clk_pix`` edges
=============  ==========  ==================  =========================================

Every reset is active low. It can be asserted at any time and is passed
through a two-stage synchronizer in its own domain on assertion and on
release, so the parent needs no timing on either edge. The SDC bounds
the wire from each reset pin to its synchronizer by one period of the
domain and checks no hold on it. The clock of a domain must run while its
reset is asserted.

A core reset alone keeps the registers and drops the outstanding reads,
and the NoC port must share ``rst_core_n`` with the AXI4 read master,
because reads outstanding at a core reset are dropped on both sides. A
configuration reset alone keeps the fetch state but clears ``enable``,
which stops the plane. A pixel reset alone stops the plane as a disable
does. A reset of either side of the egress FIFO flushes both sides, and
the block presents no pixel pair until the first rising edge of
``pix_vblank`` after both sides are out of reset. The outcome of each
reset is tabled in the Hydrus-RPF interface document, section Resets.

Scan
----

The flow replaces every flop by its scan twin after global placement and
stitches 16 chains. ``scan_in[i]`` drives the first scan input of chain
``i`` and the last ``QN`` drives ``scan_out[i]``. ASAP7 scan flops have
``QN`` only, so the data is inverted at every stage, and a chain of odd
length inverts the stream.

============  ======================================================
port          use
============  ======================================================
test_mode     high in shift mode, selects ``scan_clk`` at every clock
              root and opens every clock gate
scan_en       high in shift mode, drives the ``SE`` pin of every scan
              flop through a buffer tree
scan_clk      shift clock, 100 MHz
scan_in       16 chain inputs
scan_out      16 chain outputs
============  ======================================================

In functional mode ``test_mode``, ``scan_en``, ``scan_clk`` and
``scan_in`` must be held low. Each chain keeps to one clock domain, and
the chains are numbered by the position of their heads from west to east.
The stages of each synchronizer stay together and in order. A ``DLLx1``
lockup latch is inserted only where there are more clock domains than
chains. Run 40 has eight domains and no lockup latch.

=====  ================  ======  =====  ================  ======
chain  domain            length  chain  domain            length
=====  ================  ======  =====  ================  ======
0      clk_core_wt       532     8      clk_core_ro       292
1      clk_core_ss       577     9      clk_core_rp       283
2      clk_core_wt       533     10     clk_core_ss       578
3      clk_core_ss       577     11     ungated clk_core  328
4      clk_core_ss       578     12     clk_core_ss       577
5      clk_core_rb       280     13     clk_core_ss       578
6      clk_cfg           197     14     clk_pix           203
7      clk_core_ss       577     15     clk_core_ro       292
=====  ================  ======  =====  ================  ======

The chains hold 6,982 flops. The chain order file is
``build/hydrus_rpf/reports/scan_chains.tsv``, written at placement, with
one line per flop (chain, position, instance, clock net). ``make
scan-sim`` traced the 16 chains of run 40's final database against that
file and shifted a pseudo-random stream through all of them in 1,220
cycles. In shift mode the tester's inputs and outputs have 2.0 ns (20% of
the ``scan_clk`` period) of budget from the mean arrival of ``scan_clk``.

Port budgets
------------

Port delays count from the clock arrival at the port registers of each
domain. In sign-off every input is driven by a ``BUFx4_ASAP7_75t_L`` and
every output drives 10 fF.

======  ===================  ==========  ===========================  =========================  ===============
mode    interface            clock       ports                        input and output delay     share of period
======  ===================  ==========  ===========================  =========================  ===============
func    AXI4 read master     clk_core    ``m_axi_*``                  555 ps                     50%
func    AXI4-Lite and irq    clk_cfg     ``s_axil_*``, ``irq``        1,000 ps                   45%
func    pixel egress         clk_pix     ``pix_*``                    1,140 ps                   40%
func    phase and scan out   clk_core    ``cfg_phase``, ``scan_out``  222.2 ps                   20%
func    resets               own domain  ``rst_*_n``                  bounded by one period      \-
func    pix_vblank to core   clk_core    ``pix_vblank``               bounded by 1,140 ps plus   \-
                                                                      one core period
shift   tester               scan_clk    every port but the clocks,   2,000 ps                   20%
                                         ``test_mode`` and
                                         ``scan_en``
======  ===================  ==========  ===========================  =========================  ===============

The minimum input and output delay is 0 everywhere, and the remainder of
each period belongs to the block. Run 40's sign-off results on these
budgets are below.

==============  ========  ==========  ==========
check           SS (ps)   TT (ps)     FF (ps)
==============  ========  ==========  ==========
setup, func     +12.5     +142.2      +212.6
setup, shift    +7,042.6  \-          \-
hold, func      +33.0     +17.7       +10.1
hold, shift     +18.7     +17.7       +10.1
==============  ========  ==========  ==========

Sign-off's clocks check gives a port skew of 42.3 ps, with the divider
listed apart.

Data rates and buffering
------------------------

The block sends 2 pixels per pixel clock while its data keeps up
(``test=workload``) and issues a 64-byte burst at most every 4 core
cycles (``test=issue``). At most 512 pixel bursts and 4 page-table reads
are outstanding, and their IDs are 10 bits wide. Under a stall of the
blender the egress side holds up to 34 pixel pairs, 32 of them in the
FIFO's two ``fakeregfile_32x46`` macros. The count for each format and
rotation is given in the Hydrus-RPF interface, section Pixel egress.

A band's slots are freed only when the readout has read the band's last
line. At 1440-pixel lines a band takes 360 of the 512 slots, so the next
band's tiles from the 153rd on are requested only then, and reads must
return within about 835 core cycles for the egress to stay full at
350 MHz. With a fixed read latency of 825 core cycles it stays full, and
latencies of 850 and 875 leave about 5 and 15 empty pixel cycles a band.

Software sequence
-----------------

1. Write the surface base, page-table base, size, format, QoS, deadline
   and blanking credit.
2. Write ``CTRL`` with ``enable`` and ``commit`` set.
3. The first frame starts at the next rising edge of ``pix_vblank``.
4. For a new surface, write the shadow registers, then ``commit``. The
   whole set takes effect at the first frame start after ``commit`` is
   set, and ``STATUS.commit`` is high while a copy is pending.
5. Keep the page table and the surface unchanged while a frame that uses
   them is fetched.

Release 1.1
-----------

Release 1.1 adds the FAULT_TILE register at 0x03C and changes ID to
0x5250_0110. Software that takes a ``translation_fault`` or
``read_error`` interrupt reads the first faulted tile's surface
coordinates there, and releases the register by writing 1 to bit 31.
The register and its outcomes are given in the Hydrus-RPF interface
document.

Release 1.1 is an ECO on release 1.0's final database. Its pins, pin
order, outline and every cell of release 1.0 stay where they are, and
sign-off's frozen check holds the ECO's final database to release 1.0's.
For integration this means the following.

==============================  ============================================================
view                            release 1.1 against release 1.0
==============================  ============================================================
LEF                             equal (the committed 1.0 view, compared by sign-off)
pin order                       equal (compared by sign-off)
SDC of both modes               equal (compared by sign-off)
Liberty at SS and FF            its own (``views/eco/``), since new paths end at registers
                                behind the ports
trunk report                    its own (``views/eco/``)
GDS, netlist, SPEF              rebuilt by ``make eco-views`` into ``build/hydrus_rpf_eco``
==============================  ============================================================

The parent's floorplan, pin assignment and constraints need no change.
Its timing must read the 1.1 Liberty views, and its netlist and GDS
take the 1.1 block. In run 42, the ECO on run 41's database, and in
runs 43 and 44 on clean checkouts of 88b413e, sign-off
read setup +52.8 ps at SS (the closure round swapped the threshold of
one cell on the return-path input that bound release 1.0 at +12.5 ps),
hold +10.0 ps at FF in
functional mode and +9.2 ps in shift mode, and ``clk_cfg`` insertion
384.8 ps at SS. ``clk_core`` insertion and skew are release 1.0's
(341.9 ps and 74.8 ps at SS), and 95.0% of its flops stay behind a
regional gate.

SRAM figures
------------

The four macros (``fakeram_256x64``, ``fakeram7_128x64``,
``fakeram7_256x32`` and ``fakeregfile_32x46``) are the kit's example
macros. They have a typical Liberty view only, which both corners read,
and the SDC derates their cell delays by 10% early and late. Every timing
figure through a macro and the macros' share of the power are therefore
estimates. The macros have no layout, so they are empty cells in the GDS
and must be replaced by real memories before the GDS is merged.

Open items and weak points
--------------------------

The setup margin at SS is +12.5 ps, on the path from ``m_axi_rvalid``
into ``u_rpath.pt_data[100]``, where shift-mode hold and functional setup
bind the same input. Hold at FF has +10.1 ps in both modes, which is the
margin left for the parent's flat timing of the block's internal paths.

Sign-off's mutation check catches 27 of 30 mutants and all 20 in control
logic. The three survivors change no output that a test can see, and
their equivalence proofs did not finish within the check's time limit.

======  ==================================  =========================================================
mutant  change                              why no run sees it
======  ==================================  =========================================================
8       ``free_seen`` stuck at 1 in the     ss and ro then close only when the plane stops, which
        clock control                       costs power and changes no output
11, 14  a reorder bank's or a coordinate    every macro input comes from a register, so the falling
        macro's clock inverted              edge samples what the next rising edge would, and one
                                            macro is never read on consecutive cycles at the 4x2
                                            transpose size
======  ==================================  =========================================================

The following points are open as well.

* In release 1.0 the scoreboard writes each tile's x and y into its
  coordinate macros, but no output depends on them, so a fault in those
  fields is not seen by any test. Release 1.1 reads them in FAULT_TILE.
* Only the shift mode of scan is constrained. There is no capture-mode
  SDC and no test pattern or fault coverage figure.
* The block has been placed, extracted and signed off alone, in R0. Six
  copies together, other orientations and a halo for the parent have not
  been analysed.
* The SRAM figures are estimates, and the GDS holds no memory layout.
