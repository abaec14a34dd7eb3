Valencia-WFP interface
======================

The weight fetch port ``wfp_top`` takes tile commands from the matrix
engine, reads row-pointer tables and compressed weight lines from four
cache slices, and returns one dense 1 KB tile per command on the tile port.
All links are valid/ready: a transfer happens in a cycle in which both
valid and ready are high on the rising edge of ``clk``.  A valid, once
raised, is held with its payload unchanged until the transfer.

Clocks and resets
-----------------

=========== ====== ===================================================
port        dir    description
=========== ====== ===================================================
clk         in     core clock, 1.125 GHz (888.889 ps); 100 MHz in scan shift
rst_n       in     core reset, low active, asynchronous assertion
pclk        in     APB clock, 100 MHz, asynchronous to ``clk``
presetn     in     APB reset, low active, asynchronous assertion
=========== ====== ===================================================

Both resets are taken through two-stage synchronizers.  A reset must be
held low for at least three cycles of its own clock.  The port readies
(``cmd_ready``, every ``slc*_rsp_ready``, ``apb_pready``) are low from the
first cycle in which the reset is low until the synchronized reset is
released, so no transfer is accepted while the logic behind a port is in
reset.

================= ==========================================================
reset             effect
================= ==========================================================
``rst_n`` alone   Clears the command queue, the walker, the pointer buffer
                  state, the crossbar, the partitions, the merge, the
                  registers, the error bits, the counters and the BIST
                  results.  Outputs ``slc*_req_valid`` and ``tile_valid`` go
                  low in the first cycle after the synchronized reset is
                  asserted, even in the middle of a transfer.  A pending APB
                  access ends with ``apb_pslverr`` high and ``apb_prdata``
                  zero.  So does an access pending at either of the first
                  two rising edges of ``pclk`` that sample ``rst_n`` high,
                  and a write then has no effect.  After ``rst_n`` rises,
                  ``cmd_ready`` and every ``slc*_rsp_ready`` are first high
                  at the fifth rising edge of ``clk`` after the edge that
                  first samples ``rst_n`` high.
``presetn`` alone Clears the APB slave and the ``pclk`` half of the
                  register handshake.  Fetching, the registers and the BIST
                  state are not affected.  A write whose request had already
                  reached the ``clk`` domain is completed there exactly
                  once.
================= ==========================================================

The slices must drop their response state for this port while ``rst_n`` is
low: a response to a request accepted before the reset is never returned
after it.  A response beat outside its tag's window (see "Slice ports") is
dropped (its ready is still given) and sets ``ERROR.protocol``.

Command port (south)
--------------------

=================== === ======= ==================================================
port                dir width   description
=================== === ======= ==================================================
cmd_valid           in  1
cmd_ready           out 1       low when the queue is full, while ``CTRL.enable`` is 0, during BIST and in reset
cmd_tile_base       in  48      byte address of the tile's compressed data
cmd_ptr_addr        in  48      byte address of the row-pointer table; bit 0 must be 0
cmd_format          in  2       bit 0: 1 for 2:4, 0 for mask; bit 1: 1 for FP8, 0 for INT8
cmd_rows            in  5       row count, 1 to 16
=================== === ======= ==================================================

The queue holds eight commands.  Every accepted command produces exactly one
tile, in command order.  A command with ``cmd_rows`` of 0 or above 16
fetches nothing and produces a zero tile with ``tile_error`` set and
``ERROR.row_count`` set, and no other error bit.  ``cmd_ptr_addr[0]`` is ignored (taken as 0).

Tile port (south)
-----------------

=================== === ======= ==================================================
port                dir width   description
=================== === ======= ==================================================
tile_valid          out 1
tile_ready          in  1       may be held low for any time; the port then stalls
tile_data           out 1024    beat ``k``: row ``2k`` in bits 511:0, row ``2k+1`` in bits 1023:512
tile_last           out 1       high on beat 7
tile_dtype          out 1       ``cmd_format[1]`` of the tile's command
tile_error          out 1       some row of the tile had an error; the same on all eight beats
=================== === ======= ==================================================

A tile is eight beats, beat 0 first.  Element ``j`` of a row is in bits
``8j+7:8j`` of the row's half.  Rows at or beyond the command's row count
are zero.  Beats of one tile are not interleaved with another tile's.

Slice ports (north)
-------------------

For ``k`` = 0 to 3:

====================== === ===== ============================================
port                   dir width description
====================== === ===== ============================================
slc{k}_req_valid       out 1
slc{k}_req_ready       in  1
slc{k}_req_addr        out 48    line address, bits 5:0 zero, bits 7:6 equal ``k``
slc{k}_req_tag         out 8     see below
slc{k}_rsp_valid       in  1
slc{k}_rsp_ready       out 1     from the registered fill level of a two-entry buffer
slc{k}_rsp_data        in  256   beat 0: bytes 31:0 of the line; beat 1: bytes 63:32
slc{k}_rsp_tag         in  8     the request's tag
slc{k}_rsp_last        in  1     high on beat 1
====================== === ===== ============================================

A line is 64 bytes, returned as two beats on the port that accepted the
request, beat 0 first.  The slice may pause between the two beats, and it
returns lines in any order, but it does not interleave the beats of two
lines on one port.  Slice ``k`` serves the lines whose address bits 7:6
equal ``k``.  The port may issue requests on two slice ports in one cycle.

======== ============ ====================================================
tag[7]   tag[6:0]     line
======== ============ ====================================================
0        {0, slot}    weight line; ``slot`` (6 bits) is the line-buffer slot
1        {0, half,    pointer-table line; ``table`` (5 bits) is the pointer
         table}       buffer slot, ``half`` the first or second line of the table
======== ============ ====================================================

Each tag has a response window.  It opens at the rising edge of ``clk`` that
accepts a request with the tag, and it closes at the edge that accepts a
beat with ``slc{k}_rsp_last`` high and the tag, on any slice port.  Inside
the window the first beat without ``rsp_last`` is taken as the line's beat
0 and the first beat with it as beat 1.  Every other beat is dropped (its
ready is still given) and sets ``ERROR.protocol``: a beat outside the
window, a second beat 0 inside it, and of two beats of one tag and kind
accepted at one edge the one on the higher port.  A tag is not reused until
both beats of its line have been accepted.

Full rate (one tile every 16 cycles at 75% density) holds while every
slice's round trip, from request accepted to the second beat, is at most 40
cycles.  A longer round trip lowers the rate in proportion.  The design
meets this while the four slices' round trips are equal.  When they differ
it misses it, by an amount that depends on where the rows fall in lines
and slices, and no bound is derived (plan, "Throughput").

Row formats
-----------

A row is 64 one-byte elements.  The element type does not change the data
path.

======== ======================================================= ==============
format   stored row                                              length
======== ======================================================= ==============
mask     8-byte nonzero mask, little-endian (bit ``j`` of the    8 + popcount,
         64-bit word set when element ``j`` is nonzero), then    8 to 72 bytes
         the nonzero bytes in element order
2:4      8 bytes of indices, then 32 value bytes.  Index byte    40 bytes
         ``g/2`` holds group ``g`` in bits ``4(g mod 2)+3:4(g
         mod 2)``: the lower element index in the low two bits,
         the higher in the high two bits.  Group ``g`` covers
         elements ``4g`` to ``4g+3`` and takes value bytes
         ``2g`` and ``2g+1``.
======== ======================================================= ==============

In a 2:4 group whose two indices are not strictly increasing, the group's
four elements are zero, the tile has ``tile_error`` set and
``ERROR.format`` is set.

The row-pointer table at ``cmd_ptr_addr`` holds ``n + 1`` little-endian
16-bit byte offsets from ``cmd_tile_base``, where ``n`` is ``cmd_rows``.
Row ``i`` occupies ``[base + ptr[i], base + ptr[i+1])``; its extent is
``ptr[i+1] - ptr[i]``.  Addresses are computed modulo 2^48.  Rows are
fetched up to 72 bytes (mask) or 40 bytes (2:4) from their start, and an
extent beyond that is not an error.  Bytes that a row needs beyond its
extent read as zero, and the row then has the row-length error.

A row is malformed when ``ptr[i+1] < ptr[i]``, or when ``ptr[i]`` is below
``ptr[m]`` for some earlier row ``m < i``.  A malformed row fetches
nothing, reads as zero and has the row-length error.  This keeps every
line's users contiguous, so each line is still requested once per command.

Lines are never shared between commands, so two commands whose rows lie in
one line fetch that line twice.

APB registers (west)
--------------------

APB4 slave in the ``pclk`` domain: ``apb_psel``, ``apb_penable``,
``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
``apb_pstrb[3:0]``, ``apb_pprot[2:0]`` in, ``apb_prdata[31:0]``,
``apb_pready``, ``apb_pslverr`` out.  Every access takes wait states while
the request crosses to the ``clk`` domain and back, usually 4 to 6 ``pclk``
cycles.  ``apb_pprot`` is ignored.  Writes honour ``apb_pstrb``.
Addresses are byte addresses, bits 1:0 ignored.

========= ============ ===== ==========================================================
offset    name         type  fields
========= ============ ===== ==========================================================
0x000     ID           RO    32'h5746_5031
0x004     CTRL         RW    [0] enable, reset 1: commands are accepted.
                             [8] bist_start, write 1 to start BIST, reads 0
0x008     STATUS       RO    [0] idle: queue empty, every slot released, tile port drained.
                             [1] bist_busy.  [2] bist_done.  [3] bist_pass.
                             [11:8] commands accepted and not yet taken for decode
0x00C     ERROR        W1C   [0] protocol: a response beat that was dropped.
                             [1] row_length.  [2] format.  [3] row_count
0x010     TILES        RO    tiles whose last beat was accepted, modulo 2^32
0x014     COMMANDS     RO    commands accepted, modulo 2^32
0x020     BIST_FAIL    RO    [25:0] one bit per macro, set when that macro failed
0x024     BIST_FIRST   RO    [31] a failure was seen.  [20:16] first failing macro.
                             [7:0] first failing address in that macro
========= ============ ===== ==========================================================

Reads and writes of any other offset return zero with ``apb_pslverr`` high,
and a write there has no effect.  Writes to RO registers are ignored without
an error.  Bits that the table does not list read as zero, and writes to
them are ignored.  Error bits are set when the tile's last beat is
accepted, or when the response beat that carries the error leaves its slice
buffer, and a set and a clear in one cycle leave the bit set.

BIST
----

A write of 1 to ``CTRL.bist_start`` while ``STATUS.idle`` is 1 starts BIST.
At any other time, or while BIST runs, the write is refused with
``apb_pslverr`` and has no effect (the other CTRL bits of that write are
not applied either).  During BIST ``cmd_ready`` is low.  BIST runs March
C- on all 26 macros at once, first with a solid background (0 then 1) and
then with an alternating-bit background (``0101...`` then ``1010...``).
When it ends, ``STATUS.bist_done`` is set, ``STATUS.bist_pass`` is set if no
macro failed, and the fetch state is cleared as a core reset clears it,
while the registers, ``ERROR``, ``TILES`` and ``COMMANDS`` among them, and
the BIST results stay.

Macros are numbered ``6p`` to ``6p+5`` for partition ``p``: the four line
buffer macros (bits 63:0 to 255:192) first, then the two expanded-row
macros.  The pointer buffer macros are 24 (even words) and 25 (odd words).
The first failing macro is the lowest-numbered macro that failed, and its
address is the first address at which it failed.

Test
----

======================= === ===== ===============================================
port                    dir width description
======================= === ===== ===============================================
scan_en                 in  1     shift enable
test_mode               in  1     held high in scan: bypasses the reset synchronizers and opens every clock gate's test enable
scan_in                 in  8     chain inputs
scan_out                out 8     chain outputs
======================= === ===== ===============================================

Chain ``c`` of the top runs through chain ``c mod 4`` of partition 0 then 1
(``c`` < 4) or 2 then 3 (``c`` >= 4), then through a segment of the top's
own flops.  In functional mode both ``scan_en`` and ``test_mode`` are 0.

Ordering where requests meet
----------------------------

===================================== =================================================================
case                                  outcome
===================================== =================================================================
two slices return beats for one       Each partition output arbitrates round-robin between the slice
partition in one cycle                inputs, one beat per cycle.  The order is free; data is unaffected.
a beat used by rows of two partitions The beat stays in its slice buffer until every destination has
(multicast)                           taken it.  Each destination writes it once.
a slot that is still in use           The walker waits: a slot is reused only when every partition that
                                      was sent its beats has finished with it and both beats of its
                                      line have been accepted at the slice port.
a tile port held not ready            The tile is held.  The partitions keep two finished tiles each,
                                      then the walker stops, then the command queue fills and
                                      ``cmd_ready`` falls.  Nothing is dropped.
a BIST start during traffic           Refused with ``apb_pslverr``; traffic continues unchanged.
an APB access during a core reset     Ends with ``apb_pslverr`` and zero data.  A write may or may not
                                      have taken effect before the reset; after the reset the register
                                      holds its reset value.
an APB access just after a core reset An access pending at either of the first two rising edges of
                                      ``pclk`` that sample ``rst_n`` high ends with ``apb_pslverr`` and
                                      zero data, and a write then has no effect.
an APB reset during an access         The access is dropped by the APB side; a write that had reached
                                      the ``clk`` domain is done once.
a response beat outside its window,   Dropped, ``ERROR.protocol`` set.  No later line reads it.
or a repeated beat inside it
===================================== =================================================================

Port timing
-----------

================ ================== ======================= =====================
interface        input delay (ps)   output delay (ps)       driver and load
================ ================== ======================= =====================
slice, north     400                400                     BUFx4, 10 fF
command, tile,   330                330                     BUFx4, 10 fF
south
APB, west        4000 (``pclk``)    4000 (``pclk``)         BUFx4, 10 fF
test, west       4000 (shift)       4000 (shift)            BUFx4, 10 fF
================ ================== ======================= =====================

Delays count from the mean clock arrival at the port registers.

Partition ``wfp_part``
----------------------

The four partitions are identical.  Partition ``p`` expands rows ``r`` with
``r mod 4 = p``.  Every input is registered next to its pin on an ungated
clock branch, and every output comes from a register.  ``rst_n`` is the
synchronized core reset, used as a synchronous reset.

==================== === ===== ======================================================
port                 dir width description
==================== === ===== ======================================================
clk                  in  1
rst_n                in  1     synchronized core reset, low active
scan_en, test_mode   in  1
scan_in, scan_out    -   4     chains
beat_valid           in  1     a line beat; always accepted
beat_slot            in  6     the line's slot
beat_half            in  1     0: bytes 31:0 of the line, 1: bytes 63:32
beat_data            in  256
desc_valid           in  1     a row descriptor; sent only against a credit
desc_row             in  4     row index in the tile
desc_zero            in  1     row at or beyond the row count, or any row of a command with a bad row count: a zero row, no error
desc_error           in  1     malformed row: a zero row with the row-length error
desc_format          in  1     1: 2:4
desc_slot            in  6     slot of the row's first line
desc_offset          in  6     the row's first byte within that line
desc_length          in  7     bytes fetched, 0 to 72
desc_credit          out 1     one descriptor left the sixteen-entry queue
rel_mask             out 64    slots this partition has finished with, set for one cycle
tile_done            out 1     the oldest unannounced tile is in the expanded-row buffer
tile_error           out 2     with ``tile_done``: [0] row length, [1] format
rd_req               in  1     read the next word of the oldest announced tile
rd_valid             out 1
rd_data              out 256
bist_run             in  1     BIST owns the macros
bist_start           in  1     start March C- on the six macros
bist_done            out 1     high from the end of the run to the next start
bist_fail            out 6     one bit per local macro
bist_addr            out 7     first failing address of the lowest failing macro
==================== === ===== ======================================================

The walker sends each partition exactly four descriptors per tile, rows
``p``, ``p+4``, ``p+8``, ``p+12`` in that order, and starts with sixteen
credits per partition.  A partition counts, for each slot, the queued and
active descriptors that use it, and sets the slot's bit in ``rel_mask``
when that count returns to zero, after the last of those rows has taken
its bytes.  The walker sends every descriptor that uses a line before it
requests the line, so the count is complete before the first beat can
arrive.

Words of a tile are read in the order row 0 word 0, row 0 word 1, row 1
word 0 and so on, where row ``j`` is local row ``j`` (tile row ``4j+p``) and
word 0 holds elements 0 to 31.  The merge sends at most eight read
requests per announced tile.  Read data returns in request order.
