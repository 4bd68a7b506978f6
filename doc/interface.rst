Hydrus-RPF interface
====================

``hydrus_rpf`` fetches one display plane through an AXI4 read master and
sends it to the blender through a pixel egress port. Software programs it
through an AXI4-Lite slave and is told of events by ``irq``. The block can
be verified from its pins with the ports, registers and outcomes given
here, and its design is described in the Hydrus-RPF specification.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

=============  =====  =====  =====================================================
port           dir    width  description
=============  =====  =====  =====================================================
clk_core       in     1      core clock, 900 MHz, from the SoC clock controller
rst_core_n     in     1      core reset, active low, asserted asynchronously
clk_pix        in     1      pixel clock, up to 350 MHz, asynchronous to clk_core
rst_pix_n      in     1      pixel reset, active low, asserted asynchronously
rst_cfg_n      in     1      configuration reset, active low, asserted asynchronously
cfg_phase      out    1      high in the clk_core cycle that ends with a clk_cfg rise
=============  =====  =====  =====================================================

``clk_cfg`` is ``clk_core`` divided by two inside the block. Its rising
edges coincide with the ``clk_core`` rising edges that end the cycles in
which ``cfg_phase`` is high. The AXI4-Lite port and ``irq`` are timed to
``clk_cfg``, so the SoC samples and drives them on those edges.
``cfg_phase`` is low while the core reset holds the divider, and the
divider starts again from its reset state when the core reset is
released.

AXI4 read master (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port list is in the NoC port's order, which is also the pin order on
the south edge from west to east.

==================  =====  =====  ================================================
port                dir    width  description
==================  =====  =====  ================================================
m_axi_arid          out    10     bit 9 clear for a pixel burst, with its slot
                                  in bits 8:0, and set for a page-table read,
                                  with its tag in bits 1:0
m_axi_araddr        out    40     byte address
m_axi_arlen         out    8      3 for a pixel burst, 0 for a page-table read
m_axi_arsize        out    3      4 (16 bytes) for a pixel burst, 3 for a
                                  page-table read
m_axi_arburst       out    2      1 (INCR)
m_axi_arlock        out    1      0
m_axi_arcache       out    4      0b0010 (normal, non-cacheable, non-bufferable)
m_axi_arprot        out    3      0b010 (unprivileged, non-secure, data)
m_axi_arqos         out    4      QOS.normal, or QOS.urgent under the deadline
m_axi_arvalid       out    1
m_axi_arready       in     1
m_axi_rid           in     10
m_axi_rdata         in     128
m_axi_rresp         in     2      OKAY or EXOKAY are good, SLVERR and DECERR faults
m_axi_rlast         in     1
m_axi_rvalid        in     1
m_axi_rready        out    1
==================  =====  =====  ================================================

A pixel burst reads one 64-byte tile at a 64-byte aligned address in four
beats. A page-table read fetches one 8-byte entry. The entry is on
``m_axi_rdata[63:0]`` when address bit 3 is clear and on
``m_axi_rdata[127:64]`` when it is set.

Read data of different IDs may interleave. Beats of one ID arrive in
order. At most four page-table reads and at most 512 pixel bursts are
outstanding. ``m_axi_rready`` is high except while a page-table beat waits
for the translation region to take it.

Pixel egress (clk_pix)
~~~~~~~~~~~~~~~~~~~~~~

In the blender's order, which is the pin order on the south edge from west
to east.

=============  =====  =====  =====================================================
port           dir    width  description
=============  =====  =====  =====================================================
pix_vblank     in     1      vertical blanking, whose rising edge starts a frame
pix_ready      in     1      blender takes the pixel pair in this cycle
pix_valid      out    1      a pixel pair is presented
pix_sof        out    1      with the first pair of the frame
pix_eol        out    1      with the last pair of each output line
pix_data       out    80     [39:0] left pixel, [79:40] right pixel
=============  =====  =====  =====================================================

A pair moves when ``pix_valid`` and ``pix_ready`` are both high at a
``clk_pix`` rising edge. ``pix_data``, ``pix_sof`` and ``pix_eol`` hold while
``pix_valid`` is high and ``pix_ready`` low. Each pixel is {A, R, G, B} at
10 bits each, A in bits 39:30 of the pixel.

While ``pix_ready`` is held low the block buffers up to 34 pairs on the
egress side. The egress FIFO holds 32, the pair register that drives the
``pix_`` outputs holds one, and a skid register holds one more. The skid
register is loaded when a pair read from the FIFO arrives while the
output pair is presented and not taken, and it passes that pair to the
outputs when the blender takes the one in front of it.

The readout writes a tile's segment of a line into the FIFO only whole.
A segment is one pair at 90 and 270 degrees with ``TRANSPOSE_H`` 2 and
two with ``TRANSPOSE_H`` 4, two at 0 and 180 degrees, and four with
RGB565 at 0 and 180 degrees. With T pairs of
the frame taken before the stall, the block holds 34 - ((T + 2) mod
segment) pairs, so with RGB565 at 0 and 180 degrees it holds 32 under a
stall from the frame's first pair.

``pix_vblank`` must stay high, and low, for at least two ``clk_core``
periods and at least one ``clk_pix`` period. The pixel side counts its
rises, and the core reads that count through a synchronizer, which must
see it change by one step between two ``clk_core`` edges. The core also
samples the level itself for the blanking credit.

AXI4-Lite slave (clk_cfg) and interrupt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  =====  ================================================
port                dir    width  description
==================  =====  =====  ================================================
s_axil_awaddr       in     12
s_axil_awprot       in     3      ignored
s_axil_awvalid      in     1
s_axil_awready      out    1
s_axil_wdata        in     32
s_axil_wstrb        in     4      byte enables
s_axil_wvalid       in     1
s_axil_wready       out    1
s_axil_bresp        out    2
s_axil_bvalid       out    1
s_axil_bready       in     1
s_axil_araddr       in     12
s_axil_arprot       in     3      ignored
s_axil_arvalid      in     1
s_axil_arready      out    1
s_axil_rdata        out    32
s_axil_rresp        out    2
s_axil_rvalid       out    1
s_axil_rready       in     1
irq                 out    1      level, high while any enabled status bit is set
==================  =====  =====  ================================================

A write is accepted when address and data are both valid. ``awready`` and
``wready`` rise together for one cycle, in the ``clk_cfg`` cycle after the
one in which both valids are first seen high, so the ready outputs depend
on no input in the same cycle. The response follows in the next cycle. A
new write is accepted only after the previous response has been taken.
Reads work the same way with ``arready`` and the read response.

Scan (scan_clk)
~~~~~~~~~~~~~~~

=============  =====  =====  =====================================================
port           dir    width  description
=============  =====  =====  =====================================================
test_mode      in     1      selects scan_clk at every clock root, opens every gate
scan_en        in     1      shift enable
scan_clk       in     1      scan clock, 100 MHz, shift only
scan_in        in     16     chain inputs
scan_out       out    16     chain outputs
=============  =====  =====  =====================================================

In the RTL the scan inputs are unread and the outputs are tied low. The
flow stitches 16 chains and connects them to these ports. In functional
use ``test_mode`` and ``scan_en`` are held low.

Registers
---------

Offsets are in bytes. Registers are 32 bits wide, and unused bits read as
zero. The shadow set holds what software programs for the next frame. At
the start of a frame, if ``CTRL.commit`` is set, the shadow set is copied
to the active set, which the fetch uses, and ``commit`` clears. Reads return
the shadow set.

======  ==============  ======  =========================================================
offset  name            access  fields
======  ==============  ======  =========================================================
0x000   CTRL            RW      [0] enable, [1] commit (a 1 requests a copy and a 0
                                has no effect, and the bit clears when the copy is made)
0x004   STATUS          RO      [0] enable seen by the core, [1] frame running (from
                                its start to the next start or stop), [2] stopped
                                (drained and idle), [3] commit pending
0x008   IRQ_STATUS      W1C     [0] frame_done, [1] underrun, [2] translation_fault,
                                [3] read_error
0x00C   IRQ_ENABLE      RW      [3:0] enables for the IRQ_STATUS bits
0x010   SURF_BASE_LO    RW S    [31:12] virtual surface base bits 31:12, [11:0] read as 0
0x014   SURF_BASE_HI    RW S    [7:0] virtual surface base bits 39:32
0x018   PT_BASE_LO      RW S    [31:3] physical page-table base bits 31:3, [2:0] read as 0
0x01C   PT_BASE_HI      RW S    [7:0] physical page-table base bits 39:32
0x020   SURF_SIZE       RW S    [9:0] width in tiles minus 1, [25:16] height in tiles minus 1
0x024   FORMAT          RW S    [1:0] format (0 ARGB8888, 1 ARGB2101010, 2 RGB565),
                                [5:4] rotation (0, 90, 180, 270 degrees clockwise),
                                [8] mirror
0x028   QOS             RW S    [3:0] normal ARQOS, [7:4] urgent ARQOS
0x02C   DEADLINE        RW S    [15:0] underrun deadline in pixels
0x030   VBLANK_CREDIT   RW S    [15:0] blanking credit in pixels
0x034   FRAME_COUNT     RO      [15:0] frames whose fetch has started since the
                                configuration reset
0x038   ID              RO      0x5250_0110 (0x5250_0100 in release 1.0)
0x03C   FAULT_TILE      RO,     [9:0] tx, [25:16] ty, [28] translation fault,
                        W1C 31  [29] read error, [31] valid (write 1 to release)
======  ==============  ======  =========================================================

``S`` marks the shadow set. Every register resets to zero but ID, and
STATUS, which reads 0x4 once the core is out of reset. The active set is
not reset. The first enable after power-up must come with commit, and
after a configuration reset the active set is the one last copied. Release
1.0 has no FAULT_TILE, and 0x03C is unmapped there. Address
bits 1:0 are ignored, and ``WSTRB`` selects the bytes written. A read of
an unmapped offset returns zero with SLVERR, and a write there is dropped
with SLVERR. Writes to read-only registers are dropped with OKAY.

Format 3 is reserved and is fetched as ARGB8888. A surface whose output
line, its width at 0 and 180 degrees or its height at 90 and 270, exceeds
1440 pixels is outside the specification, and the fetch is then undefined
but ends at the next frame start.

Fault tile
~~~~~~~~~~

FAULT_TILE reports the first tile that faulted after the configuration
reset or after software last released the register, so that software can
find the surface address behind a ``translation_fault`` or ``read_error``
interrupt. tx and ty are the tile's surface coordinates in the address
formula below, whatever the rotation and mirror. Exactly one of bits 28
and 29 is set while valid is set, and the whole register reads zero while
valid is clear. Writing 1 to bit 31 releases it, and every other written
bit is ignored.

The capture is armed while valid is clear and no capture is in flight.
The first fault that finds it armed claims it in that fault's own core
cycle and disarms it. A fault that finds it disarmed changes nothing.

=================  ===========================================================
fault              claimed in the core cycle
=================  ===========================================================
read error         in which the beat lands, two core cycles after its R
                   handshake (SLVERR or DECERR on a pixel beat)
translation fault  after the tile's allocation, when its coordinate entry is
                   written (invalid page-table entry, or an error response to
                   the page-table read)
=================  ===========================================================

``IRQ_STATUS.read_error`` is raised in the cycle in which the beat lands,
and ``IRQ_STATUS.translation_fault`` in the cycle of the allocation. An
event raised in a core cycle sets its IRQ_STATUS bit at the first
``clk_cfg`` rise after the edge that ends that cycle, two core edges later
when that edge is itself a ``clk_cfg`` rise. When the fault claimed the capture,
valid is set at most 12 core cycles (six ``clk_cfg`` cycles) after its
IRQ_STATUS bit, unless a reset intervenes.


A tile is one 64-byte burst: 4 x 4 pixels at 32 bits per pixel, 8 x 4 at
16. Beat b of a tile holds pixel row b. Pixel p of a row lies at bytes
4p+3..4p at 32 bits per pixel and 2p+1..2p at 16, little-endian.

A 4 KB page holds 8 x 8 tiles. Pages are laid out row by row across the
surface, and tiles row by row within a page. The virtual address of tile
(tx, ty), with ``pages_per_row`` = ceil(width_tiles / 8), is::

    page   = (ty / 8) * pages_per_row + (tx / 8)
    va     = surface_base + page * 4096 + ((ty % 8) * 8 + (tx % 8)) * 64

``va`` is taken modulo 2^40, like the entry address below.
The page table is linear and indexed by the virtual page number. The entry
for virtual address ``va`` is the 64-bit word at physical address
``pt_base + (va >> 12) * 8``, taken modulo 2^40. Its bit 0 is valid and its
bits 39:12 are the physical page number. The tile's physical address is
``{ppn, va[11:0]}``.

Pixel formats
~~~~~~~~~~~~~

===========  ====================================  ===============================
format       memory word                           egress {A, R, G, B}
===========  ====================================  ===============================
ARGB8888     A[31:24] R[23:16] G[15:8] B[7:0]      each x widened to {x, x[7:6]}
ARGB2101010  A[31:30] R[29:20] G[19:10] B[9:0]     A widened to {a, a, a, a, a}
RGB565       R[15:11] G[10:5] B[4:0]               A = 0x3FF, R {r, r}, G {g, g[5:2]},
                                                   B {b, b}
===========  ====================================  ===============================

A tile whose page-table entry is invalid, or whose page-table read
returned an error response, is sent as transparent black: every component
zero. A beat that returns an error response (SLVERR or DECERR) is sent as
transparent black for the pixels that it carries, which is one pixel row
of the tile, and the tile's other beats are sent as fetched.

Output order
~~~~~~~~~~~~

With a surface of W x H pixels, the output is H pixels wide and W lines
tall at 90 and 270 degrees, and W x H otherwise. Output pixel (x, y) comes
from surface pixel (sx, sy). With mirror set, x is first replaced by
``out_width - 1 - x``.

========  ============  ============
rotation  sx            sy
========  ============  ============
0         x             y
90        y             H - 1 - x
180       W - 1 - x     H - 1 - y
270       W - 1 - y     x
========  ============  ============

Pixels leave in raster order, two at a time, left pixel first.
``pix_sof`` marks the frame's first pair and ``pix_eol`` the last pair of
every line.

Frames
------

A frame starts at each rising edge of ``pix_vblank`` while ``CTRL.enable``
is set. The rise is the ``clk_pix`` edge at which ``pix_vblank`` is first
sampled high, and the core acts on it about two ``clk_pix`` plus three
``clk_core`` cycles later. From that rise, in this order:

1. A frame still in progress is stopped and drained, as on a disable.
   If any of its pixels has not left the port, ``IRQ_STATUS.underrun`` is
   set. A pair taken at the ``clk_pix`` edge of the rise has left.
2. Pixels of earlier frames still in the egress FIFO are discarded by the
   pixel side. They never appear at the port.
3. Every translation cache entry is invalidated.
4. If ``CTRL.commit`` is set, the shadow set is copied and ``commit`` clears.
5. The walk starts at the frame's first tile.

A rise while an earlier frame start still waits for step 1 (the drain)
replaces that start, so one copy is made and FRAME_COUNT counts one. A
disable or a reset during the wait cancels the start. No copy is made and
FRAME_COUNT does not count it, and ``commit`` stays set unless the reset
is a configuration reset, which clears it.

A rise while ``rst_core_n`` or ``rst_pix_n`` is asserted may or may not
start a frame, and so may a rise within eight ``clk_core`` plus four
``clk_pix`` cycles after either reset is released, or within four
``clk_core`` plus two ``clk_pix`` cycles before the ``clk_cfg`` edge that
takes a write of ``CTRL.enable``. Every later rise with ``enable`` set
starts one, and the core and the pixel side always agree on which frame a
pair belongs to.

``IRQ_STATUS.frame_done`` is set when the frame's last pixel pair has been
written into the egress FIFO. Software must keep the page table and the
surface unchanged while a frame that uses them is being fetched.

A disable (``CTRL.enable`` cleared) stops the plane. The walk stops, the
AR handshake in progress completes, every outstanding read lands and is
dropped, every slot is freed and the plane becomes idle
(``STATUS.stopped``). The readout stops writing pairs at once, and the
pairs already on the egress side (at most 34) still leave, with the few
that the readout writes in the cycles that the disable takes to reach it. A
dropped read that returns an error response still sets ``read_error``,
and FAULT_TILE can capture it. A later enable takes effect at the next
frame start. A frame stopped by a disable or a reset is no longer in
progress, so its unsent pixels set no underrun.

Outcomes where requests meet
----------------------------

==========================================  ====================================================
case                                        outcome
==========================================  ====================================================
AXI4-Lite write and read in one cycle,      Both complete, and the read returns the value from
same register                               before the write.
write to a shadow register while commit     The write lands in the shadow set. This frame's copy
is pending                                  takes it when it lands at least one clk_cfg cycle
                                            before ``pix_vblank`` rises, and may or may not take
                                            it when it lands later.
write in the clk_cfg cycle of the copy      The copy takes the value from before the write, and
                                            the write stays in the shadow set.
commit written in the clk_cfg cycle of      The copy is made and ``commit`` stays set for the
the copy                                    next frame.
IRQ_STATUS bit set by hardware and cleared  The bit stays set.
by a write in one cycle
read error and translation fault claimed    The read error is kept, because its tile is earlier
in one core cycle                           in the walk.
fault while FAULT_TILE is valid or a        FAULT_TILE and the capture are unchanged, and the
capture is in flight                        IRQ_STATUS bit is set as usual.
FAULT_TILE release while valid is clear     Nothing changes. A capture in flight is loaded when
                                            it reaches the register.
FAULT_TILE release in the clk_cfg cycle in  They cannot meet, because a capture is loaded only
which a capture is loaded                   while valid is clear, where a release clears
                                            nothing. The capture is loaded.
FAULT_TILE read in the clk_cfg cycle in     The read returns the value from before the load.
which a capture is loaded
reorder bank written by a beat and read by  The write goes first. The readout reads the access's
the readout in one cycle                    other banks in that cycle and this one later.
slot freed by the readout and reissued      A slot is reissued no earlier than the cycle after
                                            its release, and its new beats never mix with old
                                            ones.
page-table fill and lookup of that page     The lookup sees the entry from the cycle after the
in one cycle                                fill.
page-table read outstanding at frame start  It lands and is dropped before the cache is
                                            invalidated.
pixel beat of a slot and its release        They cannot meet, because a slot is released only
                                            after its four beats have landed.
pix_vblank rising while a frame is sent     That frame is ended as an underrun (see Frames).
==========================================  ====================================================

Resets
------

Each reset is asserted asynchronously at its pin and reaches the logic
through a synchronizer in its own domain, on assertion and release alike,
so every register that it clears is cleared at a clock edge.

=============================  ==========================================================
reset alone                    outcome
=============================  ==========================================================
rst_core_n                     All core logic resets and outstanding reads are dropped
                               (the NoC port shares this reset). ``clk_cfg`` stops low
                               after a full high phase and restarts on release. The
                               registers keep their values. The egress FIFO is flushed on
                               both sides, and the plane restarts at the first frame
                               start after release. FAULT_TILE keeps its value. A
                               capture in flight is dropped and the capture is armed
                               again if valid is clear, so valid can stay clear while
                               an IRQ_STATUS fault bit is set: the tile is then unknown.
                               An IRQ event, the count of a frame start in FRAME_COUNT
                               or a ``pix_vblank`` rise in the last two core cycles
                               before the reset reaches the logic, or an event from an
                               R beat accepted in them, can be lost.
rst_cfg_n                      The registers reset, so ``enable`` clears and the plane
                               stops as on a disable. ``irq`` is low. An AXI4-Lite
                               response not yet taken when the reset reaches the logic
                               is dropped. FAULT_TILE clears
                               and the capture is armed. A capture in flight and any
                               fault claimed while the reset is asserted inside the
                               block are dropped, so no fault from before the reset's
                               end appears in FAULT_TILE.
rst_pix_n                      The pixel side resets and the egress FIFO is flushed on
                               both sides. The plane stops as on a disable and restarts
                               at the next frame start. A capture in flight completes.
=============================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. In a
core reset ``m_axi_arvalid`` is low from the third ``clk_core`` rising
edge after ``rst_core_n`` asserts, from any power-up state, until the third
edge after its release. ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are
low from the fifth ``clk_core`` edge after ``rst_core_n`` asserts, the edge
that stops ``clk_cfg``, until the first ``clk_cfg`` edge after ``clk_cfg``
restarts, which is the fifth ``clk_core`` edge after the release. While
``rst_cfg_n`` is asserted they are low from the first ``clk_cfg`` edge on
or after the third ``clk_core`` edge after it asserts, and they return the
same way after its release. A transfer accepted on the last ``clk_cfg``
edge before ``clk_cfg`` stops gets its response after the restart.
An AXI4-Lite transfer presented in the first ``clk_cfg`` cycle after a
reset ends is accepted in the next cycle, as at any other time, and the
first ``clk_pix`` edge after the pixel reset ends can take ``pix_ready``.

Either reset flushes both sides of the egress FIFO at any ratio of the
clocks. The side that was reset stays flushed for about two ``clk_core``
plus four ``clk_pix`` cycles after its reset ends, and the other side for a
similar time after it has seen the reset. ``pix_valid`` is low after a
flush until a frame that started after it sends its first pair, so pairs
written before a flush never leave.

The configuration reset must stay asserted for at least two ``clk_cfg``
edges, which needs a running ``clk_core`` outside a core reset. The core
reset must stay asserted for at least four ``clk_core`` edges, and the
pixel reset for at least four ``clk_pix`` edges.
