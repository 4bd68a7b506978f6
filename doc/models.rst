Hydrus-RPF models
=================

The reference model computes the egress stream of a frame from the
surface in memory, and the testbench's own reference follows the same
rules on the same synthetic surface. The message model and the pipeline
model are Murphi models of the reorder buffer, checked exhaustively with
Rumur. The message model covers requests, beats, slots and the stop and
drain as messages between units. The pipeline model follows the path from
the R port to the readout one ``clk_core`` edge at a time. All three run
with ``make -C model``, which is not part of CI. Rumur comes from the
Debian package ``rumur``, which ``make -C model tools`` installs.

Reference model
---------------

``model/hydrus_model.py`` needs only the Python standard library. The call
``egress(surface, memory, page_table, beat_error=None)`` returns one frame
as a list of ``(pixel0, pixel1, sof, eol)`` tuples in the order in which the
pairs leave the port. ``pixel0`` is the left pixel (``pix_data[39:0]``) and
each pixel is {A, R, G, B} at 10 bits, as in the Hydrus-RPF interface,
section Pixel formats.

==================  ==========================================================
``Surface`` field   meaning
==================  ==========================================================
width_tiles         width in tiles (``SURF_SIZE[9:0]`` plus one)
height_tiles        height in tiles (``SURF_SIZE[25:16]`` plus one)
format              ``FORMAT[1:0]``, where 3 is fetched as ARGB8888
rotation            0, 90, 180 or 270
mirror              ``FORMAT[8]``
surface_base        virtual surface base, bits 11:0 zero
pt_base             physical page-table base, bits 2:0 zero
==================  ==========================================================

``memory`` gives the byte at a physical address and ``page_table`` the
64-bit word at the physical address of a page-table entry. Each can be a
function or a dict. ``page_table`` returns ``None`` for an entry whose read
has an error response, and the optional ``beat_error`` returns true for a
beat, given by its 16-byte aligned physical address, that has one. A tile
whose entry is invalid or unreadable is sent as transparent black, and so
is the pixel row of a beat with an error response. The
model raises ``ValueError`` for an output line over 1440 pixels, where the
fetch is undefined. Virtual addresses wrap modulo 2^40 like physical ones,
which the specification does not state.

Synthetic surface
~~~~~~~~~~~~~~~~~

The testbench and the command line use a surface that needs no storage.
The product in the data byte is taken modulo 2^64.

===============================  ================================================
item                             value
===============================  ================================================
data byte at physical address a  ``(a * 0x9E3779B1 >> 13) & 0xFF``
page-table entry at address e    ``((vpn ^ 0x5A5A5) << 12) | 1``, with
                                 ``vpn = ((e - pt_base) mod 2^40) >> 3``
===============================  ================================================

The entry therefore maps virtual page vpn to physical page
``vpn ^ 0x5A5A5`` and is always valid. A few values for matching another
implementation:

==================  ==========
address             data byte
==================  ==========
0x00_0000_1000      0xD8
0x12_3456_789A      0x01
0xFF_FFFF_FFFF      0x44
==================  ==========

With ``pt_base`` = 0x4000_0000, the entry at 0x4000_0800 (vpn 0x100) is
0x5A4A_5001.

Command line
~~~~~~~~~~~~

``python3 model/hydrus_model.py`` prints the first pairs of a frame of the
synthetic surface, one a line: the index, ``pixel0`` and ``pixel1`` as ten
hex digits, then ``sof`` and ``eol``.

====================  ================  ==================================================
option                default           meaning
====================  ================  ==================================================
``--width-tiles``     4
``--height-tiles``    2
``--format``          argb8888          argb8888, argb2101010, rgb565 or the register value
``--rotation``        0                 degrees clockwise
``--mirror``          off
``--surface-base``    0x10_0000_0000    bits 11:0 are cleared
``--pt-base``         0x4000_0000       bits 2:0 are cleared
``--count``           16                pairs printed, 0 for the whole frame
``--check``                             runs the self-test instead
====================  ================  ==================================================

The defaults give::

         0 3d20ac6c28 2d1c5b5be7 1 0
         1 1c181a4ba3 0b13d93b63 0 0

Self-test
~~~~~~~~~

``--check`` builds each frame in two independent ways and compares the
streams pair by pair. ``egress`` maps every output pixel back to its
surface pixel with the table of the Hydrus-RPF interface, section Output
order. ``walk_egress`` walks bands, band lines and tiles with the tables of
the Hydrus-RPF specification, section Bands and slots. The frames cover
1 x 1, 3 x 2 and 10 x 9 tiles (the last crosses page boundaries both
ways), the four format codes, the four rotations, with and without mirror,
and two page tables. The second table gives an error response for every
entry with vpn mod 5 = 3, marks every entry with vpn mod 7 = 4 invalid,
and gives an error response on every beat whose address bits 9:4 are 0x15.
Three widening vectors with results worked out by hand check the format
conversion, which both paths share. The test prints ``N passed, N failed``
and exits with 1 on any mismatch.

Message model
-------------

``model/rob_messages.m`` is asynchronous. Each rule is one message or one
step of one unit, and Rumur tries the rules in every order. The units are
the environment (enable, disable, ``pix_vblank``, pixel reset), the frame
controller, the prefetcher and cache fill, the walk and the issue, the
memory behind the AR and R channels, the return path, the readout, the
slot release and the blender. Every beat, bank cell and slot carries the
tile number and a frame bit, so a beat of another tile or of an earlier
frame is caught where it lands or where it is read. Fields that hold
nothing (a free slot, an idle read, an empty register) are undefined so
that they do not multiply the states.

=============  =====  ================================================================
constant       value  reason
=============  =====  ================================================================
SLOTS          3      the second band wraps the ring, and the fourth tile reuses slot 0
BAND           2      tiles per band, so a band never fills the ring
BANDS          2      bands per frame, four tiles in all
LINES          2      lines per band
BEATS          2      beats of two slots can interleave, and each beat has its own row
TAGS           2      two page-table reads can be outstanding beside pixel reads
FIFO_DEPTH     1      egress pairs, enough to close ro in blanking
=============  =====  ================================================================

This is the smallest size at which every collision in the specification
can happen: two IDs interleaving on R, a page-table beat holding back
pixel beats, a slot reissued within a frame, a full ring, and a stop with
reads, a handshake or releases in flight. The memory returns a beat of any
outstanding ID in any order, keeps the beats of one ID in order, and may
answer any beat or page-table read with an error. Each tile lies in a page
of its own, so every tile takes a page-table read. The readout either
needs beat v on line v, as at 0 degrees, or every beat on every line, as at
90 and 270 degrees.

The regions open and close as below. The model evaluates each enable on
the current state, without the one-cycle delay of the enable register.

======  ==========================================  =========================================
region  closed when                                 also open while
======  ==========================================  =========================================
wt      stopped or ring full, and wt idle           a page-table beat is held
ss      stopped or ring full, and ss idle           DRAINING, a release is held, a frame
                                                    start or stop request is pending
rp, rb  stopped
ro      stopped, or ``pix_vblank`` high with the    DRAINING or STARTING
        FIFO full
======  ==========================================  =========================================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - what it catches
   * - slot allocated while it has an owner
     - a second owner for a slot
   * - slot id reused while outstanding
     - a second AR with an ID whose read is outstanding
   * - page-table tag reused while outstanding
     - the same for a tag
   * - beat lands in a slot that another tile owns
     - a beat written for the wrong tile or frame
   * - beat lands in another beat row
     - a beat in a row other than its number
   * - readout reads a beat that is not its own
     - a read of a row that holds another beat
   * - readout finds another tile in its slot
     - tiles read out of ring order
   * - slot freed out of ring order
     - releases out of ring order
   * - slot freed before its beats landed
     - a release with beats to come
   * - tile allocated out of ring order
     - tile k not in slot k mod SLOTS
   * - ring holds consecutive tiles from the tail
     - the ring pointers and the allocated set disagree
   * - a stopped plane holds no slot and no read
     - an incomplete drain
   * - ring clear sent into a closed ro, frame start sent into a closed ro, ar handshake at a closed ss, beat at a closed return path
     - a pulse lost at a closed region
   * - page-table beat for a free tag, page-table beat of an earlier frame reaches the cache
     - a stale or stray translation
   * - the plane settles once the environment is quiet
     - from every state, once the environment stops acting, the frame completes or the plane stops (liveness)
   * - deadlock
     - a state with no move once the environment is quiet and the plane has not settled

Eleven cover properties must each be reached, or the run fails. They show
that beats of two slots interleave, a slot is reissued within a frame, a
page-table beat holds back pixel beats, a faulted tile holds a slot, the
ring fills, the readout waits for the release of its slot, a stop happens
with reads and releases in flight, and that ss, wt and ro each close.

Pipeline model
--------------

``model/rob_pipeline.m`` is synchronous. Its one rule is a rising edge of
``clk_core``, and the rule's parameters are the inputs of that cycle: which
R beat the memory presents, whether the scheduler issues a pixel burst or
a page-table read, ``m_axi_arready``, and whether wt takes a held
page-table beat. Every register takes its next value from the values
before the edge, so a beat passes the R port, landing and distribution
registers at the edges given in the Hydrus-RPF specification, section
Reorder banks. Six start states combine three row orders of the readout
with two layouts of the lookup groups. The row orders are rows ascending
(0 degrees), rows descending (180 degrees) and all rows in one access (90
and 270 degrees).

=============  ===========  ================================================================
constant       value        reason
=============  ===========  ================================================================
SLOTS          4            slots 0 and 2 share banks at two addresses, so a read and a write
                            meet on one bank, and bands alternate between two slot pairs
GROUP          2            slots per lookup group in the paired layout
BAND           2            tiles per band
LINES          2            lines per band
BEATS          2            beats per burst, with a bank for each beat row
READS          SLOTS + 1    reads the memory holds at once, so no limit here
=============  ===========  ================================================================

In the paired layout the groups are {0, 1} and {2, 3}, so every move
inside a band stays in its group and every move to the next band changes
group. In the single layout each slot is a group of its own, and every move
changes group. With two tiles in a band no one layout has both kinds of
move inside a band, and a fault in the group tag shows only in the single
layout.

The state holds the registers and tables below. A bank is {s[0], row} at
address s[1], and the two 64-bit halves of a beat are one bank here.

==========  =================================================================================
clock       registers and tables
==========  =================================================================================
ss          ring, AR register, outstanding count, beat count of every slot, the allocation
            write one edge late, the coordinate entry of every slot, the coordinate request,
            read and result registers, the copies of the R port and landing registers, and
            the beat number
rp          R port registers, landing registers with ``rd_last``
rb          distribution registers, bank cells
ungated     first level of the lookup (the group's counts and its tag), the readout's copy
            of the bank write enables, ``free_seen``, the ss enable register, the scheduler's
            buffered-pixel sum and blanking credit
ro          second level of the lookup (the slot's count, the slot and the tag match), the
            read-address register, the readout's position, band scan and release point
==========  =================================================================================

The ss enable register takes at each edge the enable computed from the
state before it, and gates the next edge. Every ss register, including the
scoreboard's copies, changes only at an edge that ss passes. A release or
a coordinate request of the readout is registered in ``free_seen`` first,
so it opens ss one edge later than the other events. The rp, rb and ro
regions are always open.

The readout scans its band one coordinate read at a time, and reaches a
tile only after that tile's read has returned. The read is registered in
the scoreboard, waits for an allocation write at the same macro, and needs
the slot to be allocated, as in the RTL. The beat count of a slot is
written one edge after its allocation and is not cleared when the slot is
freed. Neither lookup level adds the allocation write, so only the band
scan keeps the readout from the old count of a reissued slot. The release
point moves after the bank read of a band's last access, and ss takes one
release at each open edge, as the RTL does with its release pointer. The
readout does not wait for the releases of the previous band.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - what it catches
   * - beat written to another slot or row, beat number beyond the tile
     - a wrong beat number or landing bypass
   * - read sees a beat before it is written
     - a read of a cell that does not yet hold the beat of the slot's current owner
   * - readout finds another tile in its slot
     - a read of a slot before its allocation or after its release
   * - slot reissued under a pending read
     - old and new beats mixed by a reissue
   * - coordinate read sees an old entry
     - a coordinate read ahead of the allocation write
   * - beat lands in the cycle of its slot's allocation write
     - a count increment lost to the allocation write
   * - the scoreboard's copy differs from the return path
     - copies of the R port and landing registers that miss a beat at a closed ss
   * - the readout's copy of the bank writes differs from the banks
     - a read issued into a bank that is written in the same cycle
   * - slot released with a beat in flight, slot released out of ring order, slot reissued before it is free, release point laps the tail
     - a release too early or out of order
   * - beat count update at a closed ss, read issue or completion at a closed ss
     - an event lost at the ss gate
   * - read address not registered at the fourth edge, beat not read at the fifth edge
     - the five-edge latency (below)
   * - a free slot has no read or beat in flight, the ring holds the slots from the tail
     - ring state
   * - the readout can always register another read
     - the readout can always go on (liveness)

The five-edge check follows one beat at a time. It starts when a pixel
beat enters the R port registers while the readout is at the beat's slot,
the slot's coordinate read has returned, the beat is the last one that the
readout's next access needs, and no earlier read of the readout is held by
a write. Counting that edge as the first, the read address must be
registered at the fourth edge and the bank read at the fifth. Only a write
to one of the read's banks at the fifth edge may delay it. The check
includes a readout that moves to the slot at the first edge from another
group.

Twelve cover properties show that beats interleave, back-to-back beats
take the landing bypass, a read meets a write at its bank, a watched beat
is read at the fifth edge (also after a move into another group) and
another is delayed by a write, a page-table beat holds the R port, ss
closes on a full ring and while the readout waits for a coordinate read,
a coordinate read waits for the allocation write, the last beat lands just
before ss closes, and a slot is reissued while the next band is read.

A readout that decides from the first lookup level and the landing beat,
one edge earlier than the second level allows, still passes, because its
read meets the write of its own beat and waits. A readout that decides two
edges early reads the bank before the write.

Decisions
---------

Where the specification leaves a point open, the models decide it as
below. The decisions with a number in the last column were found by
running the literal reading, and each has a counterexample in the next
section.

.. list-table::
   :header-rows: 1
   :widths: 30 28 34 8

   * - question
     - the specification says
     - the models assume
     - case
   * - does ro take the ring clear and the frame start while it is closed for a full FIFO in blanking
     - nothing, its event table sends the frame start and stop request into ss only
     - clock control holds ro open in DRAINING and STARTING
     - 1
   * - when is a page-table read no longer outstanding for the drain
     - the outcome (the read lands and is dropped before the cache is invalidated), not the mechanism
     - while its beat is held by the return path it still counts, so the drain waits for it
     - 2
   * - may the readout read the next band while its releases are still held
     - nothing
     - yes, but never a slot whose release is still held, and at most one band of releases is held
     - 3
   * - does ss close in DRAINING on a full, idle ring
     - its closing rule says yes, and the drain is not mentioned
     - no, clock control holds ss open until the drain completes
     - 4
   * - does a request issued at the edge where ss closes count as busy
     - nothing, idle counts only a request already presented
     - yes, the enable counts the issue decision of that cycle as busy
     - 5
   * - when is a slot's beat count cleared
     - it is written one cycle after the allocation
     - the pipeline model writes it one edge after the allocation, and the message model, which has no edges, clears it when the slot is freed
     -
   * - does the readout run in DRAINING
     - implied, since only pixels already in the FIFO still leave
     - no, it stops and drops its position when the frame controller leaves RUNNING, and the ring clear drops its held releases
     -
   * - what happens to a pending frame start on a disable or pixel reset
     - nothing
     - it is cancelled, and the next ``pix_vblank`` rise with ``enable`` starts the frame
     -
   * - when does the readout release a band
     - after it has read the tiles for the band's last line
     - after the bank read of the band's last access, one slot per open ss edge
     -
   * - when does the outstanding count drop
     - nothing
     - at edge 3, from the landing registers, where the last beat's count increments
     -
   * - how does a read of several banks wait when one of them is written
     - a read that meets a write waits one cycle
     - the banks that no beat writes are read in that cycle and the written ones later
     - the pipeline model keeps the earlier rule, in which the whole access waits

Counterexamples
---------------

Each case below failed under the literal reading and passes under the
decision above. Each is a case for the testbench. ``make -C model negative``
repeats them, along with seeded faults of the checks above, whose pipeline
part is described under Results.

1. **Ring clear or frame start lost at a closed ro.** A frame is running
   and the egress FIFO is full. ``pix_vblank`` rises, which closes ro, and
   a frame start (or a disable or pixel reset) sends the plane to DRAINING.
   The drain completes and clears the ring, but the readout does not see
   the pulse and keeps its position and held releases into the next frame.
   Testbench: hold ``pix_ready`` low until the FIFO is full, raise
   ``pix_vblank`` with ``enable`` set, and check that the next frame starts
   with ``pix_sof`` on its own first pixels and matches the reference
   model. Repeat with ``enable`` cleared and with a pixel reset while
   ``pix_vblank`` is high.

2. **Stale translation from a held page-table beat.** A page-table read is
   outstanding when ``pix_vblank`` rises. Its beat enters the R port, which
   ends the read for the outstanding count, but wt has not taken it. The
   drain completes, the next frame invalidates the cache, and wt then fills
   the new frame's cache with the old frame's entry. Testbench: delay the R
   beat of a page-table read until just after a ``pix_vblank`` rise, and
   make that page's entry invalid for the next frame, whose tiles in that
   page must then be transparent black.

3. **Readout reads a slot whose release is held.** The readout finishes a
   band and moves on while ss has not yet taken all the band's releases.
   In the next band it reaches a slot of the old band, whose count still
   shows four landed beats, and reads the old tile. This needs more than
   256 tiles in a band (an output line over 1024 pixels at 4 pixels per
   tile). Testbench: ARGB8888 at 0 degrees with a 1440-pixel output line
   over several bands, checked pixel by pixel. In the RTL the egress rate
   throttles the readout, so the bench may not reach the race. The band
   scan also guards it. The readout scans one coordinate every four
   cycles, while ss, which a held release keeps open, takes one release a
   cycle, so the releases of a band run ahead of the scan of the next.

4. **Drain that never completes.** The ring is full and every read has
   landed, so ss is idle and, under the closing rule alone, closed. A
   disable sends the plane to DRAINING, but the drain runs in ss and the
   readout, which has stopped, frees no slot to reopen it. Testbench: hold
   ``pix_ready`` low until the ring is full (512 tiles allocated) and every
   read has landed, clear ``enable``, and check that ``STATUS.stopped``
   rises while ``pix_ready`` stays low.

5. **Duplicate AR from the last open ss edge.** ss computes its enable from
   a state in which the ring is full and nothing is outstanding, and closes
   one edge later. At the edge between, the scheduler issues a page-table
   read. ``m_axi_arvalid`` is then high at a closed ss, which cannot see the
   handshake, keeps the request and presents it again once it reopens.
   Testbench: fill the ring with ``pix_ready`` low while the prefetcher
   still runs ahead (a surface whose next band starts a new page row), and
   let the memory model fail on an AR whose ID is already outstanding.

The pipeline model also shows a margin that the testbench should keep.
The outstanding count drops at edge 3, and the model still passes with the
drop one edge earlier. If it dropped at edge 1, where the R port takes the
last beat, ss could close before that beat's count lands, and the slot
would never show four beats. Case: a full ring whose last outstanding burst
is the one that completes it, after which the frame must complete.

Left out
--------

The message model leaves out pixel values, the transpose block and
unpacking, the FIFO's frame count and pointers, and its size. In the RTL
the 32 FIFO entries, the skid register and the output register hold 34
pairs under a stall, while the model's FIFO is an occupancy of
``FIFO_DEPTH`` pairs. It also leaves out ARQOS and the deadline, the four-cycle issue spacing, the cache's sets and
ways, the coordinate macros, the 180 degree row order, the configuration
and core resets (a configuration reset acts as a disable), and the enable
register's delay. Without that delay, the message model cannot show
whether a pulse reaches a region that opens one cycle late.

The pipeline model leaves out frame control and the stop and drain, the
ring clear, the rp, rb and ro gates (rp and rb are open, and ro never
closes), faulted allocations and the fault flags, page-table contents, the
end-of-band flags of the coordinate entries (every band has two tiles), the
landed frontier, the readout beyond its bank reads (the transpose block,
FIFO room and the split access of the 4x2 transpose size at 90 and 270
degrees), the second lookup side of the two-tile access, an R beat
presented while ``m_axi_rready`` is low, the four-cycle issue spacing (the
scheduler may issue at every edge, which includes every spaced pattern),
and the liveness of the memory (it may withhold beats for ever, so only
the possibility of progress is checked). The readout may issue its next
access at the edge at which the previous one reads, which is earlier than
the transpose block allows.

Both models run at far below the real sizes of 512 slots, four beats and
bands of up to 360 tiles. ``make -C model pipeline-wide`` runs the pipeline
model with four beats and four lines. To finish in five minutes, its
memory holds at most two reads at once (READS is 2), so at most two
bursts, or a burst and a page-table read, are in flight.

Results
-------

The runs below used three threads on the shared 15-core machine while
other jobs kept about ten cores busy, with Rumur 2025.02.02 and the
verifier built with ``gcc -O2 -mcx16``. The times are the wall times that
the Makefile prints.

=========================================  =================  =========  ==========  ========  ========
command                                    run                states     rules       time (s)  result
=========================================  =================  =========  ==========  ========  ========
``make -C model THREADS=3``                rob_messages       6,573,424  36,474,120  123       no error
``make -C model pipeline THREADS=3``       rob_pipeline       2,106,406  11,136,040  172       no error
``make -C model pipeline-wide THREADS=3``  rob_pipeline_wide  1,911,876  7,291,930   122       no error
=========================================  =================  =========  ==========  ========  ========

The search itself takes under a minute in every run, and the rest goes to
the liveness proof. The reference self-test passed 195 comparisons.

``make -C model negative`` holds 24 seeded faults of the pipeline model,
written for the current pipeline as sed edits. Each was run on one thread
with the same edits outside ``negative.sh`` and failed with its expected
message, but ``negative.sh`` itself has not been run with them. Between them
every check in the pipeline table fails, except "release point laps the
tail", which no seeded fault reaches before another check. The slowest,
which keeps every request from opening ss and fails the liveness
property, took 273 s, so each mutant now has ten minutes.
The message model's and the reference model's mutants were not run again.
