Hydrus-RPF specification
========================

Hydrus-RPF is the rotating plane fetcher of a display controller. One
instance fetches one hardware plane. It reads a tiled ARGB surface through
an AXI4 read master, rotates it by 0, 90, 180 or 270 degrees with an
optional horizontal mirror, and sends it to the blender in raster order as
two 40-bit pixels per pixel clock. The ports, registers, memory layout,
output order and reset outcomes are in the Hydrus-RPF interface document,
which this page does not repeat. The block is built flat as one level,
``hydrus_rpf``, in ASAP7, with 22 SRAM macros.

Data flow
---------

The walk generator produces the frame's tiles in output order. The
translation prefetcher runs ahead of it through the same order at page
granularity and fills the translation cache from page-table reads. The
request scheduler takes each translated tile, allocates the next slot of
the reorder buffer and issues a 64-byte burst with the slot as its ID.
Returned beats are written into the reorder banks. The readout walks the
output lines of each band, reads the tiles' beats from the banks, turns
them into output order in the transpose block, unpacks them, and writes
pixel pairs into the egress FIFO, which crosses to ``clk_pix``.

=========================  ===================  ======  =========================================
unit                       module               region  job
=========================  ===================  ======  =========================================
registers                  hydrus_regs          cfg     AXI4-Lite slave, shadow set, IRQ status
walk generator             hydrus_walk          wt      tiles in output order and their addresses
translation                hydrus_xlat          wt      prefetch, page-table reads, cache, lookup
request scheduler          hydrus_sched         ss      frame control, issue decision, AR port
scoreboard                 hydrus_scoreboard    ss      slot ring, beat counts, fault flags, tile
                                                        coordinates
return path                hydrus_rpath         rp      R port registers, slot and beat decode
reorder banks              hydrus_rob_banks     rb      16 banks and their distribution registers
readout                    hydrus_readout       ro      band and line order, transpose, unpack
egress FIFO                hydrus_egress_fifo   ro/pix  two-clock FIFO of pixel pairs
clock and reset control    hydrus_clk_ctrl      none    divider, clock muxes, regional gates,
                                                        reset and event synchronizers
=========================  ===================  ======  =========================================

Bands and slots
---------------

The output is produced in bands. A band is the set of output lines covered
by one row of tiles in output order. Its height is 4 lines, or 8 for
RGB565 at 90 and 270 degrees. Its width in tiles, N, is the output width
divided by the tile's extent along the output line: 4 pixels, or 8 for
RGB565 at 0 and 180 degrees.

=============  ===========  ==========  ============  =================
rotation       out width    band lines  N             bands
=============  ===========  ==========  ============  =================
0, 180         W            4           width_tiles   height_tiles
90, 270        H            tile width  height_tiles  width_tiles
=============  ===========  ==========  ============  =================

Tile k of band j in output order is surface tile (tx, ty):

========  ====================  ====================  ====================  ====================
rotation  tx                    ty                    tx, mirror            ty, mirror
========  ====================  ====================  ====================  ====================
0         k                     j                     wt - 1 - k            j
90        j                     ht - 1 - k            j                     k
180       wt - 1 - k            ht - 1 - j            k                     ht - 1 - j
270       wt - 1 - j            k                     wt - 1 - j            ht - 1 - k
========  ====================  ====================  ====================  ====================

Within a tile, output pixel u of band line v comes from tile column c and
row r (tile width tw, 4 or 8):

========  =============  ==========  ==============  ==========
rotation  c              r           c, mirror       r, mirror
========  =============  ==========  ==============  ==========
0         u              v           tw - 1 - u      v
90        v              3 - u       v               u
180       tw - 1 - u     3 - v       u               3 - v
270       tw - 1 - v     u           tw - 1 - v      3 - u
========  =============  ==========  ==============  ==========

Each tile in walk order takes the next of 512 slots in ring order, so slot
s holds tile number s modulo 512 of the frame. A band of 1440 pixels needs
at most 360 slots, which leaves 152 slots to fetch the next band while the
current one is read out. A band's slots are freed, in ring order, when
the readout has read the band's last line.

Reorder banks
~~~~~~~~~~~~~

Slot s, beat b and half h (the 64-bit halves of a beat) are stored in bank
{s[0], b, h} at address s[8:1]. One slot's tile therefore lies in eight
banks, and two consecutive slots in all sixteen. Each bank is a
``fakeram_256x64`` single-port macro behind ``hydrus_sram_256x64``. A bank
takes a write or a read in a cycle. A beat's write goes first. A readout
access reads in each cycle those of its banks that no beat writes, and
the rest in later cycles, so it completes within one cycle plus the run of
beats that land back to back on the banks still to be read. That is two
cycles when each burst's beats land together and in order, and at most 257
cycles under any order that the interface allows.

The path from an R beat at the port to the readout's read of it takes five
core clock edges without contention:

====  =============================================================
edge  action
====  =============================================================
1     R port registers take the beat
2     the beat count of its slot is read and the beat number
      registered, and the landing registers take the beat
3     the slot's beat count increments, the distribution registers,
      which drive the bank's pins, take the beat, and the readout
      registers the count with the beat added
4     the bank writes the beat, and the readout, which saw the count
      in the cycle before, registers the read address at the bank
5     the bank reads, and its data is valid after this edge
====  =============================================================

The beat number at edge 2 is the slot's count plus one when a beat of the
same slot is in the landing registers, so back-to-back beats of one slot
go to consecutive rows. The count of a slot is its landed state, and beat
b is readable once the count exceeds b. The bank is written one edge before the
earliest read that the count allows. It is chosen from the landing
registers, because the banks are spread over the block and the beat count
lookup does not fit in the same cycle as the wire to them.

After the read, the transpose block takes the bank data at edge 6, the
pair register takes the first pixel pair at edge 7, and the egress FIFO
writes it at edge 8. On the pixel side the pair then passes the three
stages of the write pointer's synchronizer, the FIFO macro is read from
the third stage, and the output register presents it on ``pix_data``.
The skid register is not on this path, because the output register of a
waiting readout is empty.
From the core edge that takes the last needed beat to the pixel edge at
which the blender first samples the pair, a waiting readout therefore
takes at most seven core periods and six pixel periods.

The scoreboard keeps its own copy of the R port and landing registers
beside the slot array, with the landing slot decoded as one of 32 groups
and one of 16 entries. The beat number lookup and the update of the beat
counts and fault flags therefore start from local registers. The readout
keeps a copy of the banks' write enables on ungated ``clk_core``, so that
its issue decision does not wait for the banks' stall across the block.

Scoreboard
~~~~~~~~~~

The scoreboard holds the ring: the head (next slot to allocate), the tail
(next slot to free) and the count of allocated slots. For each slot it
keeps a three-bit beat count (0 to 4) and four fault flags, one per beat,
in registers, and
the tile's coordinate entry in two ``fakeram7_256x32`` macros, even slots
in one and odd slots in the other at address s[8:1].

The coordinate entry is {end of frame [31], end of band [30], tile x
[25:16], tile y [9:0]}. The readout reads it to find where each band ends.
Its request is registered in the scoreboard before it reaches the macros,
and the result is held with its slot until the next read, so the readout
scans one slot every four cycles. An allocation's write goes first at a
coordinate macro, and a readout read that meets it waits one cycle.

The head, the tail and the count of allocated slots change on the edge of
the allocation. The beat count and fault flags of the new slot are written
one cycle later, and so is the clear of all slots when the ring is reset,
so that the issue decision does not drive the 512-slot decode. No beat of
the slot can land in that cycle, and the landed frontier does not step onto
a slot whose write is still pending.

An allocation without a read (a translation fault) sets the slot's count
to 4 and all four fault flags. A beat with an error response sets the
fault flag of its own beat, in the same cycle as the count increments, so
a flag is always settled before the readout can read that beat. The
readout sends the pixels of a faulted beat as transparent black. A flag
per beat keeps the outcome independent of when the readout reads the
tile's other beats.

Fault capture
~~~~~~~~~~~~~

Release 1.1 reads the coordinate entries for FAULT_TILE (see the
Hydrus-RPF interface for the register and its outcomes). The capture runs
in the scoreboard on ``clk_core_ss``. It is claimed by a read error when
the beat lands, from the landing registers, or by a translation fault when
the faulted allocation's coordinate entry is written. The claim needs
FAULT_TILE clear and no capture in flight, and it sets the capture busy in
the same cycle, so no later fault can displace it while its coordinates
are read or handed over. A translation fault takes tx and ty from the
entry being written. A read error takes the landing slot and reads its
entry from the coordinate macro of its parity, in the first cycle in which
neither the allocation's write nor the readout's read takes that macro.
Each read is tagged with its requester. The readout's held result loads
only on the readout's read, and the capture's tx and ty only on the
capture's read, so a capture read between two readout reads cannot change
the readout's result.

The result reaches ``clk_cfg`` as the interrupt events do. It is offered
at a ``clk_core`` edge where ``clk_cfg`` falls, stays offered across
exactly one ``clk_cfg`` rise, which loads FAULT_TILE while valid is clear,
and the capture is free again at the next edge where ``clk_cfg`` falls.
From the claim until then the capture is an event into ss. The busy flag,
and a faulted allocation's write until it is taken, reach the ss enable
through a ``clk_core`` register in the clock control, so that ss opens
within three edges and stays open while the capture is busy, even with
the plane stopped, the reorder buffer full or the readout in blanking.
A core reset or a configuration reset clears the capture. The claim reads
FAULT_TILE's valid bit and the synchronized configuration reset, both
``clk_cfg`` registers timed into ``clk_core``.

The bound of 12 core cycles from the IRQ_STATUS bit to valid covers two
gated ss edges after the claim, three cycles in which the macro is taken
by writes and the readout, the macro read, and the wait for an edge where
``clk_cfg`` falls and for the next rise.

Translation
~~~~~~~~~~~

The cache has 256 entries in two ways of 128 sets. Each way is a
``fakeram7_128x64`` macro at the set's address, holding {fault [58],
virtual page number [55:28], physical page number [27:0]}. The valid bits
are 256 registers beside the macros, so that a frame start clears them in
one cycle.

The set of a page is its position along the output line, modulo 128. That
is the page column (tx / 8) at 0 and 180 degrees and the page row (ty / 8)
at 90 and 270. An output line crosses at most 45 pages, so the pages of one band
never share a set, and those of two consecutive bands share at most two
to a set. A set keeps one bit that names the way the walk used last, and a
fill replaces the other way. A page can be read twice in a frame when two
pages of one set are filled before the walk uses either.

The prefetcher steps through the frame's walk order one page at a time and
stays at most one band ahead of the walk. For each page it looks up the
cache and, on a miss, issues a page-table read with one of four tags, and
fills the entry when the data returns. An entry whose valid bit is clear,
or whose read returned an error, is filled as a fault. The walk looks up
each tile's page. A miss stalls the walk until the fill.

Request scheduler
~~~~~~~~~~~~~~~~~

The scheduler issues a pixel burst when the walk presents a translated
tile, the scoreboard has a free slot, the AR register is free, and at
least four cycles have passed since the previous pixel burst. The decision
is made in one core cycle from registered inputs. A page-table read takes
the AR register in a cycle in which no pixel burst is issued. A faulted
tile takes its slot without a read, and costs no AR cycle. A run of
faulted tiles delays the next pixel burst by about two core cycles per
tile, because the translation passes at most one tile every two cycles.

ARQOS is QOS.urgent while the buffered pixels are below DEADLINE, and
QOS.normal otherwise. The buffered pixels are the pixels in output order
from the readout position up to the first tile that has not fully landed,
plus the pixel pairs in the egress FIFO times two, plus VBLANK_CREDIT
from the cycle after the synchronized ``pix_vblank`` rise to the eighth
core cycle after its fall. The credit is held those eight cycles because
a beat takes two registers at the R port and a step of the landed
frontier six more to reach the count, and the band's next line must be
counted before the credit drops. The landed
frontier moves one tile per cycle at most, and the sum is registered on
ungated ``clk_core``, so ARQOS follows it with a delay of a few cycles. The frontier is counted in whole tiles, which can understate
the buffered pixels by part of a tile but never overstates them.

Frame control
~~~~~~~~~~~~~

The frame controller sits in the scheduler. Its states are STOPPED,
DRAINING, STARTING and RUNNING. A frame start request (a change of the
pixel side's frame count, seen in the core with ``enable`` set, see Egress
FIFO) moves the controller from STOPPED to STARTING,
and from RUNNING to DRAINING first. A disable, a configuration reset or a pixel reset
also goes to DRAINING, and from there to STOPPED. DRAINING waits until no
AR request is presented and no read is outstanding, then frees every slot
and returns the ring pointers and beat counts to zero. STARTING
invalidates the cache, copies the shadow set if commit is set, and starts
the walk, the prefetcher and the readout at the frame's first tile. The
readout stops as soon as the controller leaves RUNNING. Its position and
its read, capture and emission state are cleared in DRAINING and STARTING,
so a stopped frame writes no further pairs into the egress FIFO.

Readout
~~~~~~~

The readout holds its position as the band's first slot, the band line and
the slot within the line. For each slot of each line it waits until the
tile's beats that the line needs have landed, reads them from the banks
into the transpose block, picks the line's pixels in output order, unpacks
them and writes pixel pairs into the egress FIFO. At the end of the band's
last line it frees the band's slots and moves to the next band.

The beat count and fault flags of the readout's slot are looked up in two
levels, because the slot array is in the west column and the readout in
the south-east. The scoreboard registers the 16 entries of the group of
the readout's slot (slot bits 8:4) every cycle, with the group as a tag.
The readout registers its own slot's entry out of that group. A beat that
lands in a cycle is added at both levels, so neither register misses it.
An allocation's write is not added, because the readout reaches a slot
only after reading its coordinate entry, several cycles after the write.

The readout uses the registered value only while the slot and the tag
that it was registered with still match the readout's slot. A move within
a group therefore costs one cycle, and a move to another group two. A beat for the slot where the readout waits is read
on the fifth edge if the readout was at that slot when the R port
registers took the beat.

The transpose block is a register array of ``TRANSPOSE_W`` x
``TRANSPOSE_H`` 32-bit words. ``TRANSPOSE_H`` is the number of tile rows
read in one bank access (2 or 4) and ``TRANSPOSE_W`` the number of words
across (4, one tile, or 8, two consecutive slots, which lie in disjoint
banks). A line's segment of a tile needs one access when the block holds
the rows that it uses, and two otherwise. Every size reads far faster than
egress drains, so throughput is the same at every size.

Egress FIFO
~~~~~~~~~~~

The FIFO has 32 entries of 92 bits, split over two ``fakeregfile_32x46``
macros. An entry holds the two pixels, ``sof``, ``eol`` and the frame
count (bits 86:82) in its low 87 bits, and the rest are written as zero. The write
side runs on ``clk_core_ro`` and the read side on ``clk_pix``. The
pointers are 6 bits wide and cross in Gray code, the write pointer
through three stages and the read pointer through two. The core side
counts the entries against its synchronized copy of the read pointer and
is full at 32. The readout writes a tile's pairs only when they fit in
that count, and ARQOS adds the same count, doubled, to the buffered
pixels.

The read side has two pair registers behind the macros, the output
register, which drives the ``pix_`` outputs, and a skid register. A macro
read takes one ``clk_pix`` cycle, so a read is issued before it is known
whether the blender takes the pair in the output register. A read is
issued while the output register, the skid register and the read in
flight hold at most one pair between them, counting a pair that the
blender takes in that cycle as gone. The pair that a read returns goes
to the output register when that register is empty or is being taken.
Otherwise (``pix_valid`` high and ``pix_ready`` low) the skid register
is loaded with it, and it moves on to the output register when the
blender takes the pair in front of it. Under a stall the egress side
holds up to 34 pairs (the 32 entries in the macros, the skid register and
the output register), fewer when a tile's segment does not fit whole, as
given in the Hydrus-RPF interface, section Pixel egress.

Only the pixel side counts frames. Its frame count is five bits in Gray
code and steps one ``clk_pix`` cycle after each ``pix_vblank`` rise that it
samples (low at one ``clk_pix`` edge and high at the next) outside its own
flush. The core reads the count through a two-stage synchronizer, starts a
frame at each change that it sees, and writes that count into every entry
of the frame. Both sides therefore count the same rises. The pixel side
empties the output and skid registers at a rise and accepts only entries
whose count equals its own, dropping the others one per ``clk_pix`` cycle.
An earlier frame's entries would match again only after 32 rises, at least
64 ``clk_pix`` cycles, and they are all dropped within about 38, so pixels
of an earlier frame never leave. At each rise the pixel side also latches
whether it still held a pair (in the output or skid register, in a read in
flight, or as an entry that it can see), and the core adds that level to
its underrun decision when it sees the new count.

A reset of either side flushes both, at any ratio of the clocks. The reset
raises a request in its own domain, which is held until its copy has
crossed to the other side and back through two-stage synchronizers, and
each side stays flushed until that copy has dropped again. The core's
request is set an edge before its write pointer clears and crosses in two
stages against the pointer's three, so the pixel side is flushed before it
can see the cleared pointer. The pixel side clears its frame count only
once the core has seen its request, and the core ignores changes of the
count for two cycles after its flush, so the count that the core reads
after a reset is the one that the pixel side holds. After a flush no
entry is written until a frame starts. Pairs of a frame cut short by a
reset therefore never leave.

Clocks and gating
-----------------

========  =====================  ==========  ================  ================
clock     source                 period      uncertainty       domain
========  =====================  ==========  ================  ================
clk_core  south edge, middle     1.1111 ns   33 ps setup       fetch, readout
clk_cfg   clk_core / 2           2.2222 ns   67 ps setup       registers
clk_pix   south edge, east half  2.857 ns    86 ps setup       egress read side
scan_clk  north edge             10 ns       100 ps setup      shift mode only
========  =====================  ==========  ================  ================

Hold uncertainty is 10 ps for every clock. ``clk_cfg`` is synchronous to
``clk_core`` and timed both ways. ``clk_pix`` is asynchronous to both.

``clk_core`` runs from its pin as a trunk to five regional gates:

======  ===========  =====================================================
region  gated net    closes when
======  ===========  =====================================================
wt      clk_core_wt  plane stopped, or reorder buffer full and landed to
                     its head with the fetch idle
ss      clk_core_ss  plane stopped, or reorder buffer full and landed to
                     its head with the fetch idle
rp      clk_core_rp  plane stopped
rb      clk_core_rb  plane stopped
ro      clk_core_ro  plane stopped, or ``pix_vblank`` high with the egress
                     FIFO full
======  ===========  =====================================================

The ring is landed to its head when the landed frontier has reached the
last allocated slot, so that ARQOS counts every landed tile while ss is
parked. The fetch is idle when the scheduler presents no AR request
(``m_axi_arvalid`` high counts), issues none in the current cycle and has
no read outstanding, and the translator has no page-table read
outstanding or waiting. wt, ss and ro are held open while the frame
controller is in DRAINING or STARTING and while a frame start or a stop
request is pending, and ro is also held open while the pixel side's reset
request is seen in the core, so that the egress FIFO's write side is
flushed.

Each gate is an ICG cell behind ``hydrus_icg``, whose enable is a register
in ``hydrus_clk_ctrl`` on ungated ``clk_core``. The enable computed in one
cycle passes or stops the next edge.

An event into a closed region is held by its sender, and the enable logic
opens the region the cycle after the event is pending. A slot release or
a coordinate request from the readout is first registered in the clock
control, because it crosses the block, and opens ss one cycle later.

==========================  ==========  =========================================
event                       into        held by
==========================  ==========  =========================================
slot release                ss          readout, until ss takes it
page-table beat             wt          return path, with ``m_axi_rready`` low
egress FIFO space           ro          the ungated read-pointer synchronizer
fault capture (1.1)         ss          scoreboard, until ``clk_cfg`` has taken it
frame start, stop request   wt, ss, ro  clock control
==========================  ==========  =========================================

Every regional enable resets to open and is held open while the core
reset is asserted inside the block, so every flop behind a gate sees its
synchronous reset. In shift mode ``test_mode`` opens every gate through its
test enable and selects ``scan_clk`` at each clock root. The ungated
``clk_core`` flops are the enable registers, the divider, the synchronizers,
the reset synchronizers and reset requests, the masks of the AXI outputs,
the scoreboard's first level of the readout's beat count lookup, the
readout's frontier count and copy of the bank writes, and the scheduler's
buffered-pixel sum with its blanking credit.

Floorplan
---------

The die is a rectangle of about 1.6:1 with the long side south. Its area
is the synthesized cell area plus the macro area, divided by the starting
utilization of 0.54. The height is the row grid step (1.08 um) nearest
1.6:1, and the width the largest site grid step (1.08 um) that keeps the
utilization at or above 0.54. At the 4x2 transpose size the cells take
5,792 um2 and the 22 macros 12,865 um2, which gives 234.36 x 146.88 um
(34,423 um2, 54.2%). Every wide interface is on
the south edge. The AXI4 read master is on the west half in the NoC port's
order, ``clk_core`` and ``rst_core_n`` are in the middle, and the egress
port, ``clk_pix`` and ``rst_pix_n`` are on the east half in the blender's
order. AXI4-Lite, ``irq``,
``cfg_phase``, the scan ports and ``rst_cfg_n`` are on the north edge.

The sixteen reorder banks stand in two rows of eight across the middle and
east, even slots in the southern row, each bank pair mirrored about a pin
channel that holds its distribution registers. The translation ways are in
the north-west corner, the coordinate macros on the west edge below them,
and the egress FIFO macros in the south-east corner beside the egress pins.
The placement, the power grid and the flow are described in the Hydrus-RPF
physical design document.

Resets
------

Each domain has its own reset, asserted asynchronously at its pin and
passed through a two-stage synchronizer in its own domain on assertion and
release. All logic behind a synchronizer uses synchronous resets, because
no ASAP7 scan flop has an asynchronous one. The divider is held by the
synchronized core reset alone, so ``clk_cfg`` stops low after a full high
phase during a core reset and runs during a configuration reset.

The AXI4-Lite ready outputs are masked while the core or configuration
reset is asserted inside the block. A configuration reset clears the
enable, and the plane stops as on a disable. A pixel reset stops the plane
in the same way, so that the walk, scoreboard and readout restart together
at the next frame.
