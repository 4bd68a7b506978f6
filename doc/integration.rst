Integration notes
=================

Hydrus-RPF is delivered as one hard block, ``hydrus_rpf``, with its GDS,
LEF, Liberty for the slow and fast corners, netlist, SPEF, the SDC of both
modes and the pin order. The display controller places six copies, one
per hardware plane.

Clocks
------

``clk_core`` must come from the SoC clock controller at 900 MHz at most and
``clk_pix`` from the display PLL at 350 MHz at most. The two are
asynchronous. ``clk_cfg`` is made inside the block by dividing ``clk_core``
by two, so the AXI4-Lite interconnect that drives the block must run on a
clock in phase with it. ``cfg_phase`` is high in the ``clk_core`` cycle
that ends with a ``clk_cfg`` rising edge, and can be used to align the
interconnect's own divider. ``scan_clk`` is used only in shift mode, with
``test_mode`` high.

Resets
------

Each reset can be asserted at any time and is synchronized inside the
block in its own domain. The clock of a domain must run while its reset is
asserted. The configuration reset must cover at least two ``clk_cfg``
edges, which only come while ``clk_core`` runs and the core reset is
released. A core reset alone keeps the registers, and a configuration
reset alone keeps the fetch state, but stops the plane. The NoC port must
share ``rst_core_n`` with the AXI4 read master, because reads outstanding
at a core reset are dropped on both sides.

Software sequence
-----------------

1. Write the surface base, page-table base, size, format, QoS, deadline
   and blanking credit.
2. Write ``CTRL`` with ``enable`` and ``commit`` set.
3. The first frame starts at the next rising edge of ``pix_vblank``.
4. For a new surface, write the shadow registers, then ``commit``. The
   whole set takes effect at the next frame start after ``commit`` is
   set. ``STATUS.commit`` shows that a copy is still pending.
5. Keep the page table and the surface unchanged while a frame that uses
   them is being fetched.

Port timing
-----------

========================  ==========  ======================  ===================
interface                 clock       input and output delay  pins
========================  ==========  ======================  ===================
AXI4 read master          clk_core    555 ps                  south, west half
pixel egress              clk_pix     1.14 ns                 south, east half
AXI4-Lite, irq            clk_cfg     1.0 ns                  north
cfg_phase                 clk_core    20% of the period       north
scan                      scan_clk    20% of the period       north
========================  ==========  ======================  ===================

Budgets count from the mean clock arrival at the port registers. Every
input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output
to drive 10 fF.
