Valencia-WFP implementation plan
================================

Valencia-WFP is the weight fetch port of one core's matrix engine.  It
reads compressed weight rows from four cache slices, expands them to dense
64-byte rows and delivers one dense 1 KB tile of 16 rows to the engine
every 16 cycles at 1.125 GHz.  The design is one top level, ``wfp_top``,
and four copies of one hardened partition, ``wfp_part``.  Partition ``p``
expands the rows ``r`` with ``r mod 4 = p``.  It is implemented in ASAP7,
with setup signed off at SS (0.63 V, 100 C) and hold at SS and FF.  The
ports, registers and row formats are specified in "Valencia-WFP
interface", and the faults found in the plan and their fixes are listed in
"Design review".  This document gives the structure, the pipelines, the
budgets, the floorplan and the clocking that the RTL, the constraints and
the layout scripts follow.

Figures that come from a layout run name the run: p1 is the placement of
the partition and t1 the placement of the top.  Bench figures name the
testbench run by its plusarg (``test=NAME``).

Units
-----

==================== ======================== ==========================================================
level                unit (module)            function
==================== ======================== ==========================================================
top                  command queue            eight commands, ``cmd_ready`` from its registered level
                     (``wfp_cmd_queue``)
top                  walker (``wfp_walker``)  fetches row-pointer tables ahead, decodes rows, numbers and
                                              requests lines, sends each partition four row descriptors
                                              per tile
top                  pointer buffer           two ``fakeram7_256x32``, words interleaved by address
                     (``wfp_ptr_buffer``)     parity, 32 table slots of 16 words
top                  slice response buffer    two entries per slice input, ``rsp_ready`` from the
                     (``wfp_slice_rsp``)      registered fill level
top                  crossbar (``wfp_xbar``)  4 x 4 with multicast, destination masks from a copy of the
                                              walker's slot table, pointer beats to the walker
top                  merge (``wfp_merge``)    reads finished tiles from the partitions and drives the
                                              1,024-bit tile port
top                  APB slave and registers  APB4 in ``pclk``, registers in ``clk`` behind a
                     (``wfp_apb_slave``,      request and acknowledge handshake
                     ``wfp_regs``)
top                  BIST controller          March C- on all 26 macros, results over APB
                     (``wfp_bist_ctrl``)
partition            descriptor queue and     sixteen descriptors, a use count per line slot
                     slot counts
                     (``wfp_desc_queue``,
                     ``wfp_slot_count``)
partition            line reorder buffer      four ``fakeregfile_128x64`` side by side, 64 line slots
                     (``wfp_lrb``)            of two 256-bit beats, written in return order
partition            row assembly             collects each active row's bytes from the beat input or
                     (``wfp_row_assembly``)   the line buffer, stored from the row's first byte
partition            aligner and mask decode  presents ``W`` packed bytes a cycle at the packed-stream
                     (``wfp_aligner``,        pointer, decodes 2:4 indices into a mask
                     ``wfp_mask_decode``)
partition            expander                 places packed bytes by mask, ``W`` output bytes a cycle
                     (``wfp_expander``)
partition            expanded-row buffer      two ``fakeram7_64x256``, ping-pong by tile, addressed by
                     (``wfp_erb``)            row
partition            BIST (``wfp_part_bist``) March C- on the six local macros
==================== ======================== ==========================================================

``W``, the expander width in bytes, is 32 (see "Cell counts").  Every
macro sits behind a wrapper with a BIST port, and every clock gate is the
one ICG wrapper.

Data flow
---------

A command enters the eight-entry queue at the south edge.  The walker
looks ahead in the queue and fetches each command's row-pointer table (one
or two lines, ``tag[7] = 1``) into the pointer buffer, usually while the
previous command is still being decoded.  When the command reaches the
head of the queue, the walker reads its table back as word pairs, decodes
two rows per cycle, numbers the lines the rows need, sends each partition
its four row descriptors and then requests each line on the slice port
that serves it.

Response beats enter a two-entry buffer per slice port in the north strip.
The crossbar looks each beat up in its copy of the slot table and copies
it to every partition whose rows use that beat, or to the walker when it
is a pointer beat.  A partition writes every beat into its line buffer at
``{slot, half}`` and, in the same cycle, into the row registers of the rows
waiting for it.  A row whose beats are all present goes to the aligner,
which extracts and decodes its mask and presents ``W`` packed bytes a cycle.
The expander places them by mask, and the two 256-bit words of the dense
row are written into the expanded-row buffer at the row's own address.
When the four local rows of a tile are written, the partition announces
the tile on ``tile_done``.  Once all four partitions have announced a
tile, the merge reads its 32 words, builds the eight 1,024-bit beats and
sends them on the tile port.

Walker pipeline
~~~~~~~~~~~~~~~

===== ==========================================================================
stage work
===== ==========================================================================
F     takes the next command not yet fetched, gives it table slot ``t`` and
      queues its one or two pointer-line requests; a command with a bad row
      count passes with no table
P     holds up to two pointer beats and writes their table words, one even
      and one odd word a cycle
R     reads a complete table as word pairs (four pointers a read) into a
      16-entry pointer queue, in command order
D1    pops the command at the queue head and forms row pair ``j`` from
      ``ptr[2j]``, ``ptr[2j+1]`` and ``ptr[2j+2]``
D2    extents, malformed-row checks against the running maximum start, low
      17 bits of the row addresses
D3    fetch length (the extent, cut at 72 or 40 bytes), offset in the first
      line, span of up to two further lines
D4    same-line check against the previous fetching row, count of new lines
D5    slot numbering, descriptors against credits, line ring, tile
      information to the merge; the only stage that stalls
I     picks up to two lines a cycle on different slices (a pointer line
      first, then the two oldest closed weight lines) and notes them to the
      crossbar
S     two-entry output stage per slice port, placed near the north edge
===== ==========================================================================

The two rows of a pair always belong to two different partitions.  D5
fires a pair only when both partitions have a descriptor credit, the slots
held plus the pair's new lines are at most 64, and the eight-entry line
ring has room.  A pair that leaves D1 at cycle ``t`` fires at ``t + 3``,
its descriptors reach the partition pins at ``t + 4``, and a line it
closes is noted to the crossbar at ``t + 5`` and is on ``slc*_req_valid``
at ``t + 6`` at the earliest.  A 16-row command therefore takes eight
cycles of D5, half of the tile interval.

The same-line check compares only bits 16:6 of the 17-bit row addresses.
A fetching row starts after the previous fetching row's last byte and less
than 64 KB beyond it, so the two line numbers differ exactly when these
bits differ.

Partition pipeline
~~~~~~~~~~~~~~~~~~

Every partition input is captured in a pin register next to its pin, and
every output leaves from a register, both on an ungated clock branch.  A
descriptor enters the queue a cycle after its pin register, and the lines
it uses are counted in the slot use counts two cycles after it reaches the
pins.  A row register holds the row as the up to four raw beats that
contain it.  A beat that is already in the line buffer when the row
register is filled is read back, one read a cycle, and reaches its lane
two cycles after the read.  A beat that arrives later is taken straight
from the beat pin register as it is written to the line buffer, so one
beat can fill several rows at once.

The row offset is not removed by shifting the row.  The offset in the
first beat becomes the starting value of the packed-stream pointer
(offset plus 8, the first packed byte), and only the eight mask bytes pass
a small shifter when the aligner takes the row.  A full 72-byte shifter
would cost about 1,900 cells more.

The packed-stream pointer loop stays in one cycle.  The popcounts of all
``64/W`` chunks are taken from the mask when the row is taken, so the loop
is a 7-bit add of a held popcount, and the pointer drives the byte shifter
that forms the window for the expander.  Each output lane takes window
byte ``prefix(i)`` when its element mask bit is set and the byte lies
inside the fetched length, and zero otherwise.  A 2:4 group with bad
indices keeps its two bits in the stream mask, so the pointer still steps
over its value bytes, and gets no bits in the element mask, so its four
elements are zero.

Cycle 0 below is the cycle in which a row's last beat is at the partition
pins.

===== ================================================================================
cycle step
===== ================================================================================
0     beat at the pins, captured in the pin register
1     beat written to the line buffer and captured in the row's lane, row chosen
2     aligner takes the row: lanes held, mask cut and decoded, slot counts decremented
3     chunk 0 aligned at the pointer, chunk popcounts held
4     chunk 0 expanded, chunk 1 aligned, ``rel_mask`` of freed slots at the pins
5     word 0 written, chunk 1 expanded
6     word 1 written, tile announced
7     ``tile_done`` at the pins
===== ================================================================================

Each half of the expanded-row buffer belongs to one tile from its
allocation to the eighth read.  Writes go only to a tile that is not yet
announced and reads only to an announced one, so the two never meet in one
macro.  ``rd_valid`` and ``rd_data`` follow ``rd_req`` at the pins by three
cycles.

Crossbar and merge
~~~~~~~~~~~~~~~~~~

A beat accepted at a slice port at edge ``m`` is looked up, granted and
loaded into a crossbar output register at ``m + 1``, and is captured in the
partition pin register at ``m + 2``.  Each partition output has its own
round-robin arbiter over the four slice inputs, so four beats pass in one
cycle when their destinations differ.  A multicast beat stays at the head
of its buffer until its last destination is granted.

Each tag's response window opens when its request is taken at a slice port
and closes when a beat with ``rsp_last`` and the tag is taken.  The windows
are kept for the 128 tags that a request can carry, ``{tag[7], tag[5:0]}``.
No request sets bit 6, so a beat with bit 6 set belongs to no window.  It is
dropped and changes no window or mark.  The verdict
on a beat is made from the pins as the beat enters its slice buffer, from
the window and a bit that marks the window's beat 0 as taken, and it travels
with the beat.  A beat taken after its line's last beat is therefore dropped
whatever the buffers still hold, and a copy of a beat already taken is
dropped too, so each destination is sent each beat of a line once.  A
dropped beat leaves its buffer at once and sets the protocol error.

The merge starts a tile when all four partitions have announced it, its
information from the walker is queued and fewer than two started tiles are
still loading.  It requests partitions 0 and 1 at the start and 2 and 3 a
cycle later, because even beats come from partitions 0 and 1 and odd beats
from 2 and 3.  A word requested at edge ``i`` reaches the merge at
``i + 4``.  Word 0 of a row waits in one of three ``lo`` entries and word 1
in one of two ``hi`` entries per partition, which is the fewest that keep
one word a cycle flowing, and a read is requested only when its entry is
free, so nothing is lost while ``tile_ready`` is low.  A beat is loaded into
the tile register in the cycle its last word arrives.  Back-to-back tiles
start nine cycles apart.

Line slots and release
----------------------

The walker numbers every line it requests in one global sequence.  A
line's slot is its number modulo 64 and its tag is the slot.  Each line is
requested once within a command, in increasing address order, and only
after every row of the command that can use it has been decoded.  Lines
are never shared between commands.  For each of the line's two beats the
walker records the set of partitions whose rows overlap that beat, gives
the crossbar that mask when the request is issued, and sets a pending bit
for every partition in either mask.

A partition may hold up to four rows that use one slot, and it expands
them in the order in which their bytes become complete.  It keeps a use
count per slot, incremented for every descriptor that uses the slot and
decremented when such a row has taken all its bytes.  When the count
returns to zero the partition clears the slot's two valid bits and
releases the slot on ``rel_mask``.  The valid bits also clear whenever a
descriptor is counted in the slot, which comes before any beat of the
slot's next line can arrive, so a beat written into a free slot is never
read back.  The count is complete before the first
beat of the line can arrive, because the walker sends every descriptor
that uses a line before it requests the line.  A per-row "last user" flag
fixed in row order is not enough, because a later row can finish first and
release a line that an earlier row still needs.

A slot is numbered again only when every pending bit is clear and the
crossbar has reported that the second beat of the slot's last line has
left its slice buffer.  The second condition covers a line whose second
beat no row uses.  Its partitions may finish and release the slot while
that beat is still on its way, and a new line with the same tag would then
be steered by the new mask.  A beat whose mask is empty is dropped at the
head of its buffer, and a dropped second beat still reports the line done,
so the reuse rule cannot wait on a beat that no partition takes.

A row whose end pointer is below its start, or whose start is below an
earlier row's start, fetches nothing and reads as zero with the row-length
error.  Without that rule a decreasing pointer makes a row reach back into
lines that were already requested for other partitions, and the tile never
completes.  The line-completion rule ("the first row starting at or beyond
the line's end") uses the running maximum of row starts, so a malformed row
neither reopens a line nor delays one.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check this protocol (``make model``, outside CI).  The
message model lets the walker, slices, crossbar and partitions exchange
requests, beats, descriptors, releases and line-done signals in any order,
and treats a message that the receiving state does not expect as an error.
The cycle model holds every register stage of the pipelines above as a
state variable, one rule firing per clock cycle, with no bypass.  Both
check ownership (a row's slots hold its lines, no tag is noted while
outstanding, no beat overwrites a valid entry), data (every beat carries
the command and line it was requested for), order (descriptors in row
order, tiles in command order) and deadlock.  The cycle model also checks
that no beat reaches a slot whose count is still zero, or is written in the
cycle its slot is released.

====================== =================== ===================
item                   message model       cycle model
====================== =================== ===================
partitions             2                   2
slice ports            2                   1
slots                  3                   3
commands               2                   2
rows per command       4                   4
credits per partition  3                   3
states, result         7,244,958, pass     2,521,597, pass
====================== =================== ===================

Addresses are counted in 16-byte units and a row fetches at most four
units, so a row spans at most two lines.  Three slots is the smallest ring
that does not deadlock.  The walker allocates a row's slots when it decodes
the row, and a row spanning ``m`` lines can wait for a slot whose line is
held by a row that also needs an unrequested line, so the ring needs at
least ``2m - 1`` slots.  A 72-byte row spans up to 3 lines, which needs 5,
and the design has 64.

Each rule that the review replaced is kept as a switch in both models, and
``make model`` requires each to fail.  Their counterexamples are covered by
bench tiles.

================================ ============================ ================================
old rule                         first failure                bench tiles
================================ ============================ ================================
release by the last user in row  a row names a released slot  ``test=formats`` (shared lines
order (R2-1)                                                  returned in reverse)
reuse when pending bits clear    a tag noted while            ``test=stalls`` (pauses between
(R2-2)                           outstanding                  beats)
unsigned extents (R2-4)          a row names a released slot  ``test=errors``
                                 (cycle model: deadlock)
request before the last user is  a row names a released slot  ``test=formats`` (nine rows on a
decoded (DR4)                    (cycle model: deadlock)      line)
pending bits for all partitions  deadlock                     ``test=workload``
(DR3)
================================ ============================ ================================

The models fixed three rules.  The partition must count a descriptor's
slots within two cycles of ``desc_valid`` at its pins, and the walker must
not load a line's request before the descriptor of the line's last user.
In the RTL a line reaches ``slc*_req_valid`` two cycles after the
descriptors of its last users reach the partition pins, and its first beat
needs at least three more cycles to reach those pins, so the counts are
complete with cycles to spare.  The
walker reads a row's pointers before it waits for a slot, because a walker
that could pick another row while waiting hid the DR3 deadlock.  A
partition's pending bit may be set when its row is decoded or when the
line is noted, because no beat can arrive before the note.

The models leave out the pointer tables and pointer lines, row formats, the
expander and expanded-row buffer, tile-port back-pressure, BIST, resets,
``CTRL.enable``, stray responses and request back-pressure.  The cycle
model has one slice port, so crossbar contention and multicast from two
inputs in one cycle are covered only by the bench.  The models return a
descriptor credit when the row has taken its bytes, while the RTL returns
it when the row leaves the descriptor queue for a row register.  The RTL's
queue can therefore hold more rows than the models allow, and that case is
not model-checked.

Throughput and latency
----------------------

Throughput
~~~~~~~~~~

The budget below is for one tile every 16 cycles at 75% density, with
56-byte mask rows stored back to back (about 15 weight lines and up to two
pointer lines a tile).

============================== ============================== ==============================
resource                       need per tile                  capacity in 16 cycles
============================== ============================== ==============================
walker decode (D5)             8 pair cycles                  16
slice requests                 at most 17 lines               32 (two a cycle)
slice response beats           34, about 9 per port           16 per port
crossbar output per partition  at most 12 beats (16 with      16
                               72-byte rows)
line buffer writes and reads   one per beat, at most 16 reads 16 each (own ports)
aligner and expander           4 rows x ``64/W`` = 8          16
expanded-row buffer            8 writes in one half, 8 reads  16 each
                               in the other
pointer buffer                 5 write and 5 read cycles, on  16 per macro
                               both macros
descriptors                    4 per partition                16
merge and tile port            8 beats, tiles 9 cycles apart  16
============================== ============================== ==============================

The limit is the line-slot ring.  A slot is held from numbering to
reclaim, which at a 40-cycle slice round trip took 57 cycles in the
walker's unit testbench: 3.5 to the note, 1 to acceptance, 42 to the line's
second beat leaving the crossbar, 8 to release and 3 to renumbering.  A
tile needs ``15 x 57 / 64 = 13.4`` cycles of ring, which matches the 13.3 to
14.0 cycles per command measured there.  Each further cycle of round trip
adds ``15 / 64`` of a cycle per tile, so the ring alone sustains 16 cycles a
tile up to a round trip of about 51 cycles.  With equal round trips of up
to 40 cycles this keeps the rest as margin for late releases.

Round trips that differ between slices are not covered by that budget.
The interval is the lines of a tile times the mean hold, divided by the
slots in use on average, which stay near 60 of the 64.  A slot is released
only when every row that uses it has all its bytes in a row register and
has been picked, so a row whose lines come from a fast and a slow slice
keeps the fast line's slot until the slow line arrives.  With round trips
of 40, 40, 20 and 20 cycles on slices 0 to 3, a probe that timed every slot
at commit 51478b9 measured a mean hold of 72 cycles, against 60 with every
slice at 40, and most of the difference lay between the line's second beat
and its release.  Contention in the crossbar and the port buffers added
about one cycle (``runs/rate.rst``).

Meeting the budget for any round trips up to 40 cycles needs room for the
lines that wait: more line-buffer slots than the 64 that the four 128x64
macros hold, or row registers for about ten rows a partition.  The
partition's outline, which the 54% starting utilization and the die-area
goal fix to within 4 um2 of cells, leaves no room for the second, and the
requirements fix the macros.  Granting the oldest slot first at the
crossbar shortens the wait, but in the rate run it still took 16.06 cycles
a tile in one segment, and its trial layouts of the top missed setup.  The
design therefore keeps the round-robin grant and misses full rate with
unequal round trips.

``make check-rate`` plays ``test=rate`` (200 tiles of sixteen 56-byte
rows, rate over the last 160) with the rows starting at each of 32 offsets,
in 8-byte steps over four lines, from the first line after the tables.  The
offset moves the lines between slices and the rows between lines, and the
interval with it.  At commit d145b90 it measured, in cycles a tile:

============================= ============= =============
round trips, slices 0 to 3    best offset   worst offset
============================= ============= =============
40, 40, 20, 20                15.27         17.42
40, 30, 40, 30                14.49         15.99
10, 40, 40, 40                15.05         16.16
drawn from 2 to 39 per line   15.67         16.34
============================= ============= =============

These are the offsets measured, not a bound.  Other row lengths, tables
or response orders can miss by more.

The sustained run (``test=workload``) streams 40 tiles with every slice
round trip drawn up to 40 cycles.  With an eight-entry descriptor queue in
each partition it measured 663 cycles over 39 intervals, 17.0 cycles a
tile.  The walker then waited 318 cycles for descriptor credits and one for
slots, because a partition frees a credit only when a row leaves its queue
for a row register, so eight credits cover two tiles while a 40-cycle round
trip needs about three ahead.  The queue was deepened to sixteen entries
(four tiles) with sixteen credits, about 450 cells a partition, and the
same run measured 619 cycles over 39 intervals, 15.9 cycles a tile.  The
interval depends on the round trips drawn: with the bench's seeds 1 to 200
the run is over 16 cycles a tile at 124 of them (``runs/rate.rst``).

Latency
~~~~~~~

Latency runs from the acceptance of a tile's last line beat at a slice
port (edge 0) to the acceptance of its last tile-port beat, with
``tile_ready`` held high, no other traffic, and no beat of the tile waiting
in a slice buffer for a partition, which takes one beat a cycle.  The limit
is 28 cycles.  In the base case only one row still waits for the last
beat.

========== ============================================================= ==========
edge       event                                                         unit
========== ============================================================= ==========
0          last line beat accepted into the slice buffer                 slice port
1          looked up, granted, crossbar output register loaded           crossbar
2          partition pin register                                        partition
3          line buffer write and lane capture, row chosen                partition
4          aligner takes the row                                         partition
5          chunk 0 window                                                partition
6          chunk 0 expanded, chunk 1 window                              partition
7          word 0 written                                                partition
8          word 1 written, ``tile_done`` register set                    partition
9          tile started, reads to partitions 0 and 1                     merge
10         reads to partitions 2 and 3                                   merge
13         word 0 of partitions 0 and 1 stored                           merge
14         word 1 arrives, beat 0 loaded into the tile register          merge
15 to 22   beats 0 to 7 accepted                                         tile port
========== ============================================================= ==========

The base case is therefore 22 cycles.  The aligner takes one row every
``64/W = 2`` cycles, so a local row that becomes complete while it is busy
with another row of the tile waits, and every cycle that the tile's last
row waits moves ``tile_done`` and everything after it.

=============================================================== ======= ========
case                                                            extra   total
=============================================================== ======= ========
one row waits for the last beat                                 0       22
four local rows complete on four consecutive beats              3       25
two pairs of local rows, each pair on one beat, on consecutive  5       27
beats
four local rows complete on one beat                            6       28
=============================================================== ======= ========

Four rows of one partition can complete on one beat only when the eleven
rows between the first and the last lie inside 32 bytes.  Such rows are
shorter than their mask needs, so the tile has the row-length error.  By
the same count the worst case of well-formed rows is 27 cycles, from 8-byte
rows with empty masks.  With no beat waiting for a partition, the worst
case uses the whole 28-cycle limit, so no stage may gain a cycle.  At
``W`` = 24 each waiting row costs 3 cycles, which takes even the
consecutive-beat case past 28.

The latency run (``test=latency``) measured 28 cycles on its worst tile,
the sixteen 2-byte rows that all lie in beat 1 of one line, so that every
partition completes its four rows on that beat.  Its line-aligned 56-byte
tile, whose partition 1 rows complete within five cycles, took 24.

SRAM access budgets
-------------------

=========================== ============ ======================================== ========================
macro                       ports        accesses per tile                        rule
=========================== ============ ======================================== ========================
line buffer, 4 x            1R1W         at most 16 writes and 16 reads           reads and writes on
``fakeregfile_128x64``                                                            separate ports
expanded-row buffer, 2 x    1RW          8 writes to one half, 8 reads from the   never written and read
``fakeram7_64x256``                      other                                    in one cycle
pointer buffer, 2 x         1RW          at most 5 write and 5 read cycles per    writes before reads
``fakeram7_256x32``                      table, each on both macros
=========================== ============ ======================================== ========================

A macro's read data is valid only in the cycle after the read, and no unit
uses it at any other time.  The line buffer's data goes to a row lane, the
expanded-row buffer's to the ``rd_data`` register and the pointer buffer's
into the pointer queue, each in that cycle.  A 17-entry table of 16-bit
pointers fills 9 words, which is why the pointers are 16 bits.  With 32-bit
pointers the two single-port macros would need 34 accesses a tile against
the 32 that 16 cycles give.

Clocks, resets and modes
------------------------

``clk`` clocks everything except the APB slave, which runs on ``pclk``.
The two are asynchronous.  The clock and reset ports are specified in
"Valencia-WFP interface", section "Clocks and resets".

Reset distribution
~~~~~~~~~~~~~~~~~~

Eight two-stage reset synchronizers assert asynchronously and release
synchronously.  They are the only flops with an asynchronous reset, and
``test_mode`` bypasses each one with its reset pin.  Every other flop uses
a synchronous reset, because the kit's scan flops have no reset pin.

================================= ========== =========== ===============================================
synchronizer                      clock      input       drives
================================= ========== =========== ===============================================
``u_core_reset_sync``             ``clk``    ``rst_n``   ``rst_sync_n`` for the registers and the BIST
                                                         controller, and through ``fetch_rst_n`` the
                                                         walker, the crossbar and the partitions
``g_slice_reset[k].u_reset_sync`` ``clk``    ``rst_n``   first cycle of reset at slice buffer ``k``
                                                         (four copies)
``u_south_reset_sync``            ``clk``    ``rst_n``   first cycle of reset at the command queue and
                                                         the merge
``u_apb_reset_sync``              ``pclk``   ``presetn`` APB slave
``u_core_reset_pclk_sync``        ``pclk``   ``rst_n``   ``pclk`` half of the register handshake
================================= ========== =========== ===============================================

``fetch_rst_n`` is a register of ``rst_sync_n`` and the BIST clear, ANDed
with ``rst_sync_n``.  Each slice buffer's reset and the south reset are a
further register of ``fetch_rst_n``, ANDed with their own synchronizer.
The AND makes each reset fall in the first cycle of ``rst_n``, so the
readies gated by it fall at once.  Each slice port's synchronizer is placed
beside its buffer and the south one in the south strip, so that this
combinational path does not cross the die.  With one synchronizer for the
whole north edge the slice readies missed by 77 ps at placement (run t2).
On release the registers come out first, the walker, crossbar and
partitions one cycle later, and the slice buffers, command queue and merge
one cycle after that.  The readies are registers cleared by these resets,
so ``cmd_ready`` and ``slc*_rsp_ready`` rise three cycles after
``rst_sync_n``.  ``slc*_req_valid`` is gated by ``fetch_rst_n``, which
comes from the west strip like the walker's issue registers that drive it.

A partition registers its ``rst_n`` on the ungated clock, and the
registered reset forces every clock gate enable on, so the whole partition
is clocked while in reset.  Data registers have no reset.

A core reset alone clears all fetch state, the registers and the BIST
results.  The ``pclk`` half sees it through its own synchronizer, so even a
reset shorter than one ``pclk`` period ends a pending access with
``apb_pslverr`` and zero data.  After reset the ``clk`` half acts on a
request only once it has seen the request low, so an access from before
the reset is never performed.  An APB reset alone clears the slave and its
half of the handshake and leaves fetching, the registers and BIST running.
A request that had already reached the ``clk`` half is completed there
once and its acknowledge is discarded.

Register handshake
~~~~~~~~~~~~~~~~~~

The slave captures the access at the end of the setup phase, holds the
payload in ``pclk`` registers and raises ``req``.  The ``clk`` half sees
``req`` through a two-flop synchronizer, performs the access in one cycle,
holds the read data and error in ``clk`` registers and raises ``ack``.  The
slave sees ``ack`` through its own synchronizer, lowers ``req`` and
registers ``apb_prdata``, ``apb_pslverr`` and ``apb_pready`` for one cycle.
``ack`` falls only after ``req`` has been seen low, and the next request
waits for ``ack`` low.  A BIST start keeps the ``CTRL.enable`` strobe and
bit from the cycle that takes the request and applies them at the grant,
because an APB reset may clear the payload registers in between.  Each payload is stable at least two cycles of the
receiving clock before it is sampled, so the payload paths are bounded by
one ``clk`` period and need no synchronizer.  An access takes five or six
``pclk`` cycles including the setup phase.

BIST sequence
~~~~~~~~~~~~~

A write of ``CTRL.bist_start`` closes the command port at once and watches
``STATUS.idle`` for eight cycles, which catches a command accepted in the
cycle before the port closed.  If the port stayed idle the start is
granted.

====== ========== ========================================================================
cycles state      action
====== ========== ========================================================================
8      check      ``cmd_ready`` low, ``STATUS.idle`` must stay 1, else refused
1      prepare    ``bist_run`` high, results cleared, pointer engines started
5,122  run        ``bist_start`` to the partitions, wait for every ``bist_done``
1      collect    ``bist_run`` low, results captured
1      clear      fetch state cleared through ``fetch_rst_n``
2      release    command port reopened, ``STATUS.bist_done`` set
====== ========== ========================================================================

The pointer macros set the run time (256 words).  The partitions' engines
finish 2,564 cycles after ``bist_start`` reaches their pins.  From the
start request to ``STATUS.bist_done`` takes 5,136 cycles, 4.57 us at
1.125 GHz.  The results are captured before the clear, because the clear
also resets the partitions' own results.

Modes
~~~~~

====== =========== ============= ========== =========================================
mode   ``scan_en`` ``test_mode`` ``clk``    timed
====== =========== ============= ========== =========================================
func   0           0             888.889 ps functional paths, BIST select held off
bist   0           0             888.889 ps BIST engines to the macros and back
shift  1           1             10 ns      scan chains, ``pclk`` also at 10 ns
====== =========== ============= ========== =========================================

Floorplan and clocking
----------------------

Partition
~~~~~~~~~

The outline is a rectangle at 54% starting utilization, the synthesized
cell area plus the macro area over the core area.  The figures are those
of run s8.

==================================== ======================== =============
item                                 size (um)                area (um2)
==================================== ======================== =============
standard cells, 25,718 synthesized                            4,073
line buffer, ``fakeregfile_128x64``  4 x 8.36 x 33.6          1,124
expanded rows, ``fakeram7_64x256``   2 x 33.25 x 46.8         3,112
total                                                         8,309
core at 54%                          8,309 / 0.54             15,387
core as built                        124.848 x 123.12         15,371 (54.1%)
die, 2.16 um margin                  129.168 x 127.44         16,461
==================================== ======================== =============

The core's height is rounded to the nearest 2.16 um and its width then to
the nearest 0.432 um, so macros and pins stay on the routing tracks when
the top mirrors the partition and the core area stays within 0.1 point of
the target.  The four line-buffer macros stand along the north edge, one at
the east end of each quarter of the width, next to the beat pins of their
64 bits.  A quarter is 31.2 um, which leaves ``31.2 - 8.36 - 2 x 2.0 =
18.8`` um beside each macro for its pin channel, above the 14 um below
which rows beside a macro get no taps.  The two expanded-row macros stand
in the south corners with their pins facing a ``124.848 - 2 x 33.25 - 2 x
2.0 = 54.3`` um output channel.  The band between the macro rows, ``123.12
- 33.6 - 46.8 - 2 x 2.0 = 38.7`` um tall, holds the row assembly, aligner
and expander.  Every macro has a 2 um halo.  In run p1, placement raised
the utilization to 58.8% with scan flops, repair and taps.

========= ===== ===== ===================================================================
edge      pins  layer ports
========= ===== ===== ===================================================================
north     372   M5    ``beat_*`` above their line-buffer quarters, ``desc_*``, ``rel_mask``,
                      ``bist_*``
south     261   M5    ``rd_*``, ``tile_done``, ``tile_error``, between the expanded-row macros
east      12    M4    ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
                      ``scan_out``, between the corner macros
========= ===== ===== ===================================================================

Every partition port is registered next to its pin, and the top drives and
samples it from its own registers across up to 300 um of M7 with
repeaters.  The period less the setup uncertainty, 863.9 ps, is split as
follows.  The top's side was timed at SS on RVT cells (scan flop clock to
output 174 ps, ``BUFx4`` 78 ps driving 100 um of M7, 11 ps of wire per
100 um) with the 5% derate.

====== ======================================== ========= =====================================
path   top's side                               budget    partition's side
====== ======================================== ========= =====================================
input  launch 174, repeaters and wire 270,      560 ps    304 ps for the port buffer, wire and
       derate 20: 465 ps                        input     pin register setup (about 100 ps)
                                                delay
output repeaters and wire 270, setup 55,        520 ps    344 ps for clock to output and drive
       derate 15: 340 ps                        output    (about 220 ps)
                                                delay
hold   fastest launch at FF, about 75 ps        60 ps     input delay minimum 60 ps
====== ======================================== ========= =====================================

Signals use M2 to M6.  The partition grid has M1 and M2 rails on every
row, M5 straps (0.12 um wide, 2.16 um pitch) and M6 straps (0.288 um wide,
4.32 um pitch), with the supply pins on M6.  The macros' M4 supply pins join
the M5 straps.  With M1 rails alone, the worst static drop was 0.48% of VSS
at a clock buffer in the s8 floorplan, over the partition's 0.4% share; the
M2 rails bring it to 0.23% (run s8).

Top
~~~

``wfp_top`` is 320.544 x 347.76 um in run top-p.  The partitions form a 2 x 2 array in
its north-east corner with one plain channel each way.  ``u_part0`` is
north-west, ``u_part1`` north-east, ``u_part2`` south-west and ``u_part3``
south-east.  The west column is in R0 and the east column in MY, so all
four clock pins face the vertical channel.  The horizontal channel is
10.8 um high, five row groups.  The vertical channel is 11.664 um wide, the
widest on the 0.432 um grid under the 12 um limit, because at 10.8 um its
global routes ran up to 38% over capacity where it meets the north strip
(run top-s2).  Both widths grow by part of an M5 pitch once the mirrored
column is moved onto the top's tracks.  They carry soft
blockages and hold only the clock trunk and repeaters.

Three strips hold the top's logic.  The north strip holds the slice ports,
the slice buffers and the crossbar, the south strip the merge and the tile
and command ports, and the west strip the walker, the command queue, the
APB slave and registers, the BIST controller, the reset synchronizers of
the core and APB and the two pointer macros.  Each strip is sized for its
cells or for the wires that run along it, whichever needs more.  Cells are
counted at their scan-flop size at 50% utilization.  For wires, half of the
signals leaving a strip must run along it, and M2 to M7 give 64.2 tracks
per um each way, of which 33% are taken as theirs, 21.2 per um; the
strip's own nets take the rest.

====== ======= ========= ========== ============ ========== =====================
strip  cells   cell area for cells  signals out  for wires  size with 1.08 um halo
                         (um)                    (um)       (um)
====== ======= ========= ========== ============ ========== =====================
north  15,831  2,907 um2 21.5       1,922        45.3       47.52 high
south  11,677  2,883 um2 21.4       1,182        27.9       30.24 high
west   16,545  2,912 um2 19.7       1,438        44.4       45.792 wide
====== ======= ========= ========== ============ ========== =====================

The figures are those of the synthesis of run top-p.  The west
strip's wire width includes the pointer macros and their halos, which
close M1 to M4.  Heights are rounded up to 2.16 um and widths to 0.432 um.
The die is ``2.16 + 45.792 + 2 x 129.168 + 11.664 + 0.432 + 2.16 = 320.544``
um wide and ``2.16 + 30.24 + 2 x 127.44 + 10.8 + 47.52 + 2.16 = 347.76`` um
high, 111,472 um2, under the 111,800 um2 goal.  The share was 40% up to
run top-m.  There the north strip came out 41.04 um high, and the route
stage's global route ended 139 tracks over the adjusted capacity on 113
gcell edges, every one of them in the north strip, whose cells the
crossbar's response windows had grown by 11%.  The synthesis of runs
top-s3 to top-k had counted 2,309 signals leaving the north strip and
1,826 leaving the west, for strips 47.52 um high and wide, and its route
stage ended 6 tracks over.  At 33% the route stage of top-p ends 29 tracks
over on 29 edges (``runs/top_p.rst``).  Strips sized for cells alone left
a global-routing overflow of 195,000 tracks, nearly all along the north and
south strips.  Sized as above, t1 left 17,730 (0.9% of the die over
capacity).

No wire can cross a partition along a row, because M2, M4 and M6 are
obstructed there and M8 carries only the grid.  Beats for the south row and
row words from the north row cross the other row's partition on M7, and
every horizontal wire runs in a strip or the horizontal channel.  These
1,050 crossing nets get no repeater from the placement's repairs, since a
repeater cannot stand over a partition and legalization would move it into
a channel (130 um of M7 is about 1.6 kOhm and 19 fF, within a flop's
drive).  The tree's hold repair is the first to buffer them, beside the
partition pin at the channel.  Global routing keeps 25% of M2 to M5 free
for the detailed router and 10% of M6 and M7, which hold no cell pins.
Up to top-f the rails of the strips were stacked straight up to M5
straps every 2.16 um, and the route stage's global route ended 58 tracks
over that reserve, 45 of its first route's 52 on gcell columns that meet
those stacks (``runs/top_f_route.rst``).  With the rails stopping at M3
straps (below), the route stage of top-i ends 6 tracks over the reserve,
3 of them at partition 0's north-west corner (``runs/top_i.rst``).

====== ====== =========================================================== ============
edge   pins   ports                                                       mean pitch
====== ====== =========================================================== ============
north  1,300  ``slc0_*`` to ``slc3_*``, each slice spread evenly          0.208 um
              over its own quarter of the array's width, west to
              east, request first and then response, bits in order
south  1,135  ``tile_data[511:0]`` under the west column and              0.251 um
              ``[1023:512]`` under the east column, the tile controls
              within 20 um of ``clk``, ``cmd_*`` under the west strip
west   109    ``apb_*``, ``pclk``, ``presetn``, ``rst_n``, scan and test  3.1 um
====== ====== =========================================================== ============

The tile halves follow the partition columns, because partitions 0 and 2
fill bits 511:0 of every beat and partitions 1 and 3 bits 1023:512.

Clock entry and insertion budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge at the centre line of the vertical
channel, x = 184.24 um.  The trunk runs 161 um up the channel to the
crossing of the two channels at y = 160.9 um and branches there to the four
partition clock pins, which lie 63 to 75 um from the crossing between each
partition's corner macros, and to the three strips and the pointer macros.
Insertion to every flop and macro clock pin must stay under 595 ps, with
skew under 100 ps, measured flat at every corner.

================================== ==================== ====================
segment                            length               budget
================================== ==================== ====================
port to channel crossing           161 um, 2 buffers    175 ps
crossing to partition pin          up to 75 um, 1       85 ps
                                   buffer
partition pin to flops and macros  partition tree       211 ps (197 to 211
                                                        ps in p1)
total to partition flops                                471 ps
margin under 595 ps                                     124 ps
================================== ==================== ====================

The segment budgets use the buffer and wire delays of the port budget.
Within a partition the spread was 14 ps in p1.  The four branches are
balanced against the insertion delay in the partitions' timing models, and
the top's own flops, which lie up to about 350 um from the crossing in the
west strip, are balanced to the partitions' mean, so the skew budget is 14
ps inside a partition and at most 80 ps between branches.

The west strip's sinks hang on a trunk buffer of their own at the west end
of the horizontal channel, fed from the crossing along the channel, so that
their tree starts beside them.  Left to itself, the tree builder fed the
west strip from the vertical channel by wires of about 140 um across
partitions 0 and 2 in trial top-p2, and at FF the registers behind them
trailed the south strip's by 133 ps (``runs/top_p.rst``).

The tree builder does not hold gated branches to that budget.  In run
top-d it clocked two of the merge's gates from a buffer 94 um away, and
the top's own registers spread over 76 ps at SS, which gave 102.4 ps of
flat skew.  Two steps after the tree bound that spread:

- A clock gate whose clock and registers both trail those of a gate within
  20 um by 20 ps is moved to that gate's clock net.
- A leaf whose earliest register leads the top's latest register by more
  than 50 ps gets a delay buffer ahead of its driver, for up to three
  rounds.

The ``pclk`` tree is delayed at its root to meet the ``clk`` registers'
mean, because both clocks come from one source in shift.  Its delay cells
are LVT, as the ``clk`` tree's are, so that the two trees stay together at
every corner.  With RVT cells balanced at SS, the ``pclk`` registers led
by about 80 ps at FF (``runs/top_e.rst``).

Repairs and margins
~~~~~~~~~~~~~~~~~~~

Each repair of the top aims past sign-off's bar by a margin that covers a
measured difference between the flow's timing and sign-off's.  The
differences were read on run top-b's final layout, the same netlist timed
by the flow on its own extraction and by sign-off on its own.

============================= ================ ================ ==================
figure, top-b final layout    flow             sign-off         difference
============================= ================ ================ ==================
setup, ``cmd_valid`` path, SS +9.5 ps          +8.5 ps          1.0 ps optimistic
worst hold, FF                +10.5 ps         +9.2 ps          1.3 ps optimistic
worst slew pin, SS            279.6 ps         288.4 ps         8.8 ps (3%)
                                                                optimistic
clock buffers, FF             2 to 5 ps slower each             either sign on a
                                                                path
============================= ================ ================ ==================

================ ============================================ ============================================
stage            repair and aim                               what the margin covers
================ ============================================ ============================================
clock            setup by upsizing; hold to +10 ps            the clock buffers' difference, up to 5 ps on
                                                              each of a launch and a capture branch that
                                                              share no buffer below the crossing
route (global    slew drivers to 280 ps; setup by sizes;      the global routes read long nets' slew low:
routes)          hold to +10 ps                               after this repair the ECO's extraction still
                                                              found 89 pins over 300 ps in run top-c
ECO (extracted)  slew drivers to 300 ps; setup by sizes to    slew twice the 8.8 ps measured; setup and
                 +10 ps; hold to +10 ps                       hold the 1 ps extraction difference and the
                                                              clock buffers' difference, as above
ECO, outputs     the buffers on an output's path sized, and   the budget's reference register and the long
                 setup by sizes, to +45 ps                    port wires, 42.1 ps at ``slc3_req_tag[0]``
                                                              in run top-i, as below
================ ============================================ ============================================

A driver that the repairs may not resize, a partition's output pin or a
port's buffer, gets its slew buffer half way to the centre of its loads,
because a buffer beside it would weaken the net.  The ECO checks slew again
after each reroute, four times at most.

An output's budget counts from a reference register, the register nearest
the tree's mean arrival, and each timer picks its own.  The flow's timer,
and the one that the project's flat timing runs in, take that register's
early arrival, with credit only for the clock path that it shares with the
launching register.  Sign-off's own timer takes the late arrival, with no
such credit.  In run top-i the flat check, on sign-off's reference
register, put ``slc3_req_tag[0]`` at -13.2 ps, where sign-off read
+49.9 ps: that register shared only the trunk with the launching one, and
its early arrival lay 72.6 ps before its late one.  The flow's own
reference shared more of the tree, and gave that budget 27.0 ps more;
sign-off's extraction read the port's long wire 15.1 ps slower.  So the
ECO moves every output budget 35 ps earlier while it repairs setup, which
with the ordinary 10 ps puts the outputs' aim 45 ps past the bar, over the
42.1 ps measured.  The flow cannot know sign-off's reference register
before sign-off, so the margin stands for it.

The placer leaves some port buffers far from their ports, where they drive
the port's wire, directly or through the route stage's slew repeaters;
the repairs had kept them at the port buffer's size, BUFx4.  Where an
output misses the aim, the ECO gives each buffer between it and its logic
the size, from BUFx4 to BUFx16f in its own threshold voltage, that gives
its driving cell the best slack, and checks again after each reroute.  A
port buffer behind which the route stage put a repeater no longer drives
its port, and the repairs may size it too.

The port budgets count from the tree's mean arrival, so the ECO reads its
constraints after extraction.  Read before it, in run top-a, they named a
register 28 ps earlier than sign-off's, and one input path read 20 ps
better than at sign-off.  The partition repairs hold to +15 ps, since flat
timing at the top reads hold inside it 4 to 6 ps worse than the partition
alone, and routing moves it a few more.

Power grid
~~~~~~~~~~

===== ============================ ========== ========== ===========================
layer where                        width (um) pitch (um) joins
===== ============================ ========== ========== ===========================
M3    strips and channels          0.090      4.32       M1 rails, M6
M5    over the pointer macros      0.120      2.16       macro M4 pins, M6
M6    strips and channels          0.288      4.32       M3, M5, M7
M7    whole die                    0.544      10.8       M6, partition M6 pins, M8
M8    whole die                    2.0        6.4        M7, M9
M9    whole die, top supply pins   2.0        6.4        M8, bumps
===== ============================ ========== ========== ===========================

The pitch is that of one VDD and VSS pair, so M8 and M9 are 62% covered by
metal.  They carry no signals, so they take their widest straps, which
brought the VSS drop of run top-s3 (2.10%) under the bar.  The grid is fed from bumps on a 50 um pitch with VDD and VSS in a
checkerboard, and the drop analysis feeds each rail at every bump's pad
footprint on M9.  The cuts between M6 and M7 are pitched 0.078 um and those
between M8 and M9 0.114 um, because the default via arrays break the kit's
cut spacing.  

The rails reach the M3 straps through stacks of V1 and V2, and M3
reaches the M6 straps through stacks of V3 to V5 with one row of cuts, so
that M4 carries supply pads only under the M6 straps, a track or two high.
Stacked straight up to M5 straps every 2.16 um, as the partition's rails
are, the rails put pads on M2 and M4 beside every rail at every strap,
across the strips' horizontal routes, and those stacks held most of the
top's global-route overflow up to top-f.  The strips' cells dropped at most
1.25% in run top-h and 1.64% in run top-i, both on VDD beside the upper
pointer macro, against the 2.0% bar.  The top's worst drop, 1.75% on VSS,
lies at the partitions' pins, which the M7 straps feed; the M3 straps
leave that path as it was.

Power
-----

Clock gating
~~~~~~~~~~~~

Each partition has a root gate for all logic except its pin and output
registers, enabled by the registered reset, the registered valids of
``beat_valid``, ``desc_valid``, ``rd_req`` and ``bist_run``, and a busy
term.  Leaf gates hang from the ungated clock beside the root gate, so no
register sits behind two gates.  They serve each of the 16 row lanes, the
held row, the chunk window, each expander staging word, the read data
register and the BIST engines, 23 gates in all.  At the top, gates serve
each command queue entry, the walker's pipeline, pointer and line-ring
registers, each slice stage and slice buffer entry, each crossbar output,
the slot table, each merge store entry, the tile register and the BIST
controller.  Every enable is forced on while the registered reset is low,
and every gate takes ``test_mode`` on its test enable.

The partition's pin registers stay on the ungated branch, so an idle
partition still captures the first beat of a burst and opens its root gate
from the registered valid.  These are about 370 flops per partition and,
with the clock trunk, set the idle floor.

============================================ ================= ===================
measurement                                  target            result
============================================ ================= ===================
idle, enabled, no commands (``test=idle``)   15% of full load  7.1%, 8.7 mW
quarter load, one tile every 64 cycles       40% of full load  24.6%, 30.3 mW
(``test=quarter_load``)
full load (``test=workload``)                reference         122.9 mW, 64.5 mW of it in
                                                               standard cells
============================================ ================= ===================

The targets are for standard-cell power.  Full load is back-to-back 75%
tiles of random weights with all slice ports busy, plus 2.0 mW for each
128x64, 3.0 mW for each 64x256 and 1.2 mW for each 256x32 macro, 58.4 mW
of macros in all.  The bench runs print their start and end times as
figures for the power windows.

The results are from ``make check-power`` on the routed netlists of runs
top-f and s12, at TT with sign-off's extracted parasitics.  Against
full-load standard-cell power alone, idle is 13.5% and quarter load 46.9%.
The generated *Power measurements* record in ``runs/`` gives each
workload's window and traffic, the power of the top's own cells and of each
partition, and the macros that each workload enables.  Quarter load enables every macro, so with its macros counted at
these figures it would reach 72.1% of full load.

IR drop
~~~~~~~

Static drop must stay under 3% per rail at 1.25 times full-load power.
Static drop scales with current, so this is 3% / 1.25 = 2.4% at full
load.  The drops of the two levels add, because a partition's supply pins
sit at the end of the top's grid.  A partition's short M5 and M6 straps
were estimated at about 0.2% (see "Design review", DR12), so it is given
0.4%.  The top is given the other 2.0%, from the bumps to the partition
pins and the top's cells.  The top needs most of the budget because each
rail's bumps are 70.7 um apart on the checkerboard and carry about 14 mA
each at 1.25 times full load, which a stock grid would turn into 3.2% to
6.7% of drop.  This is why M8 and M9 carry only wide, dense grid straps.
Sign-off measured a static drop at full load of 0.23% in the partition
(run s10), and of 1.75% on VSS and 1.56% on VDD at the top (run top-d).

Test
----

Scan
~~~~

Every flop except the reset synchronizers is replaced by a scan flop of
the same threshold voltage after the floorplan, and the chains are
stitched by location after a first global placement.  The kit's scan flop
has only an inverted output, so each chain inverts at every flop.

Each partition has four chains.  Its flops are cut by height into four
bands of equal count, chain 0 the northernmost, and each band is walked in
strips from the east edge out and back, so that the chain starts and ends
at the east pins.  In p1 the chains held 1,759, 1,759, 1,759 and 1,760 of
7,037 flops.

The top has eight chains.  Chain ``c`` runs through partition chain
``c mod 4`` of ``u_part0`` and then ``u_part1`` for ``c`` < 4, or of
``u_part2`` and then ``u_part3`` for ``c`` >= 4, and ends in a segment of
the top's own flops.  The segments are cut by height into eight bands and
walked from east to west toward ``scan_out`` on the west edge, and in t1
each held 1,898 flops.  A chain is therefore 5,416 flops long (5,418 for
chains 3 and 7), and one load takes 54.2 us at 100 MHz.  The ``pclk``
flops are kept at the end of their segment, so each chain crosses between
the clocks once.  Where a segment holds ``pclk`` flops, its last ``clk``
flop feeds the first ``pclk`` flop through a lock-up latch open while
``clk`` is low, and its last ``pclk`` flop feeds ``scan_out`` through a
lock-up latch open while ``clk`` is high.  The two clock pins may then be
skewed in shift by as much as "Valencia-WFP integration notes" allows
under "Scan".  No segment ends on the first stage of a synchronizer,
and no lock-up latch follows one.  The partitions have no synchronizers.

BIST
~~~~

Each macro has its own March engine, six in each partition and two for
the pointer macros, so all 26 run at once.  An engine runs March C- at one
operation a cycle, first with the solid background (``d`` all zeros) and
then with the alternating background (``d`` = ``0101...``, ``32'h5555_5555``
on a 32-bit macro), and compares read data only in the cycle after the
read.  The six elements, each applied to every word in address order
(up) or in reverse (down), are:

==== ===== =================================
step order operations per word
==== ===== =================================
M0   up    write ``d``
M1   up    read ``d``, write ``~d``
M2   up    read ``~d``, write ``d``
M3   down  read ``d``, write ``~d``
M4   down  read ``~d``, write ``d``
M5   up    read ``d``
==== ===== =================================

This is 10 operations per word and background.  A run takes
``20 x words + 2`` cycles: 2,562 for a 128x64, 1,282 for a 64x256 and
5,122 for a 256x32.  The first failing read of each macro is recorded.

March C- at the full word width with the ``0101`` and ``1010`` patterns
follows "RAM test algorithm for high-safety electronic equipment",
section 3, which adds the alternating patterns to catch coupling between
adjacent bits of a word that a solid background cannot sensitize.  The up
and down elements cover the stuck-at and transition faults of SRAM cells
described in "Memory fundamentals: structures, cells and fault models",
sections 2.1 and 2.4.  Data retention is not tested.

The engines were checked against the project's macro models with a
stuck-at cell at the first, last and a middle address and at the lowest,
highest and a middle bit, for both values on all three macro types.  Each
run reported exactly the faulty macro and address.  The bench covers BIST
with ``test=bist`` and two ``test=bist_fault`` runs.  ``test=bist`` ends
with two stuck cells in one macro, whose first failing address
``BIST_FIRST`` must give.  In one of the top's fault runs the lowest
failing macro is in partition 3, and in the matching run of the
partition's bench it is in partition 0, so that each bench reads the
address that its own draw can change.
In every fault run each macro must see exactly the reads and writes of
March C-.  ``make check-bist`` runs the bench's four BIST runs on the final
netlists of both levels together, in the power bench's build of them,
since sign-off simulates one level's netlist at a time.

Constraints by mode
-------------------

Each level has a flow constraint file, which synthesis and placement read,
and one file per mode for sign-off.  Port delays count from the mean clock
arrival at the port registers.  Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF.  Cells and nets
are derated 5% early and late, and the macros 10%, because they have only
a typical view.

======================== ===========================================================================
file                     contents
======================== ===========================================================================
``wfp_part.sdc``         ``clk`` at 888.889 ps, ``scan_en`` and ``test_mode`` free, so that shift
                         paths also get hold repair
``wfp_part.func.sdc``    test pins at 0, BIST select held inactive, inputs 560 ps (minimum 60),
                         outputs 520 ps (minimum 0)
``wfp_part.bist.sdc``    as func with the BIST select held active
``wfp_part.shift.sdc``   ``clk`` at 10 ns, test pins at 1, every port 4 ns
``wfp_top.sdc``          ``clk`` at 888.889 ps and ``pclk`` at 10 ns, test pins free
``wfp_top.func.sdc``     test pins at 0, BIST select held inactive, slice ports 400 ps, command and
                         tile ports 330 ps, APB 4 ns on ``pclk``, scan ports 400 ps
``wfp_top.bist.sdc``     as func with the BIST select held active
``wfp_top.shift.sdc``    both clocks at 10 ns, test pins at 1, scan ports 4 ns, the other ports as
                         in func
======================== ===========================================================================

The BIST select is held at the output of the register that ``bist_run``
feeds, found by query from the port, and an inverted output takes the
complement.  In the top's func and bist modes the scan ports keep the slice
ports' 400 ps, because the partitions' timing models check their scan
inputs in every mode.  With 4 ns there, t1 missed by about 3.5 ns on the
eight ``scan_in`` paths.

================================================ ===========================================================
exception                                        reason
================================================ ===========================================================
``pclk`` to ``clk`` and back: maximum delay of   the ``req`` and ``ack`` signals pass two-flop
one ``clk`` period (one shift period in shift),  synchronizers, and their payloads are held until the
no hold check                                    other side answers
``rst_n`` and ``presetn`` to all registers:      asserted asynchronously into the synchronizers, and in
maximum delay of one period, no hold check       ``test_mode`` passed straight to the synchronous resets
================================================ ===========================================================

Cell counts
-----------

Partition
~~~~~~~~~

The partition was synthesized at each accepted width at SS with the LVT
and RVT libraries, registers kept, before scan and with buffers left to
layout.  The latency column is the partition's share, from the beat at its
pins to ``tile_done`` at its pins, for four local rows completing on four
consecutive beats.

===== ====== ========= ================ ===============
``W`` cells  registers latency (cycles) clock estimate
===== ====== ========= ================ ===============
24    23,174 6,899     14               met
32    25,909 7,005     10               met
40    28,522 7,125     10               met
48    31,762 7,245     10               met
===== ====== ========= ================ ===============

``W`` = 32 is chosen.  ``W`` = 24 is nearest the planned 22,000 cells, but
its three chunks a row raise the latency beyond the 28-cycle limit (see
"Latency").  ``W`` = 32 is the narrowest width that meets it.  Wider
expanders add cells and gain no latency, because line delivery sets the
tile time.  In p1 the partition synthesized to 24,905 cells (2,884 LVT,
22,021 RVT, no SLVT) with 7,037 flops and 23 clock gates, and placed at
26,747 cells, 11.0% of them LVT.

Top
~~~

The top was planned at 15,000 cells of its own logic, and its limits set
30,000, of which the synthesized netlist may hold 1.5 times (45,000).  It
synthesized to 42,038 cells with 15,190 registers and placed at 49,592 in
t1, so it is within the limit but 2.8 times the plan.

================================= ======== ========== ======================
unit                              cells    registers  strip
================================= ======== ========== ======================
slice buffers and crossbar        14,788   4,170      north
merge                             12,075   6,330      south
walker                            12,035   3,443      west
command queue                     1,463    828        west
APB, registers, BIST controller,  about    -          west
synchronizers                     1,700
================================= ======== ========== ======================

The unit figures come from synthesis of each unit alone.  Most registers
hold data: 2,048 in the slice buffers, 1,024 in the crossbar outputs, 640
in the slot table, 264 in the pointer port, 5,120 in the merge's word store
and 1,024 in the tile register.  Each flop costs about two cells, because
the kit's flop has only an inverted output.  The plan's figure did not
count the registered 256-bit and 1,024-bit paths that the timing across
the channels and the fill-level readies require.  A word store of two rows
per partition would save about 1,600 cells but adds two cycles of latency,
which the 28-cycle worst case cannot absorb.

After placement the north strip held 15,976 cells, the south 12,559, the
west 18,692, and 2,365 repeaters stood in the channels.  The whole design is
``4 x 24,905 + 42,038 = 141,658`` cells after synthesis, against about
103,000 planned.

Layout status
-------------

Release 1.0 is commit 685d069 (runs s12 and top-f) and release 1.1 commit
63fdf29 (runs s16 and top-k), each signed off from an empty build folder
with the release bars.  The layout now in ``views/`` carries the mends of
the defects found in release 1.1 and of one in the first of those mends,
and both levels passed sign-off on it: the partition in run s19, on a
layout byte-equal to run s17's, and the top in run top-q
(``runs/top_p.rst``).

============================ ============================== ==============================
figure                       s19, partition                 top-q, top
============================ ============================== ==============================
die                          129.168 x 127.44 um, 16,461    320.544 x 347.76 um, 111,472
                             um2                            um2
setup WNS, SS                +49.4 ps                       +22.5 ps
hold, worst corner           +11.4 ps                       +9.8 ps at FF
router markers               0                              0
static drop, worst rail      0.23%                          1.65% (VDD)
power at full load           42.9 mW                        198.8 mW
flat clock skew, SS          75.7 ps over both levels
equivalence to RTL           proved, placed netlist         proved, routed netlist
============================ ============================== ==============================

The die outlines above come from the 54% starting utilization of the
partition and the strip and channel sizing of the top; the limits' die
area goals, 16,500 and 111,800 um2, were set at the RTL freeze.

The RTL was frozen at the state that top-b signed off, and the last change
before release 1.0, the fetch unit's zero-based offsets (commit bf25ce5),
came from the register comparison.  Since release 1.1 it has changed for
three of the four defects: the crossbar's response windows, the line
buffer's clear of a slot's valid bits when a row counts the slot, and the
registers' BIST start that keeps its enable bit.  The windows' update then
changed again so that a beat with tag bit 6 set changes no window.  The fourth, the rate
with unequal slice round trips, needs a reorder window that the
partition's outline leaves no room for, and stays open ("Throughput").
The top's mutants that survive are listed in ``runs/mutants.rst``.
