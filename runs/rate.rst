Rate with unequal slice round trips
===================================

``make check-rate`` plays 200 tiles of sixteen 56-byte mask rows, stored
back to back, with every slice answering each line after an exact round
trip of its own, and takes the rate over the last 160 tiles.  At commit
816b0f4 it fails three of its four segments:

================================ ================ ========
round trips, slices 0 to 3       cycles a tile    verdict
================================ ================ ========
40, 40, 20, 20                   17.26            miss
40, 30, 40, 30                   14.78            pass
10, 40, 40, 40                   16.16            miss
drawn from 2 to 39 for each line 16.15            miss
================================ ================ ========

Cause
-----

A probe build of the same bench (counters on the walker's admission, the
slot ring and partition 0's row registers, not committed) read the
40, 40, 20, 20 segment at 816b0f4.  The walker waited for a free slot in
1,810 of 3,638 cycles.  A slot was held 71.2 cycles on average from
numbering to reclaim, against 60.9 cycles when the same tiles ran with all
four round trips at 40 (14.55 cycles a tile).  The line's last beat left
the crossbar 43.5 cycles after numbering, but the partitions released the
slot 23 cycles later.  In partition 0 the descriptor queue had a row at its
head and no free row register in 74% of cycles, and on average 2.3 of the
four registers held rows whose lines had not yet arrived.  Rows whose lines
came from the fast slices waited behind them with their slots held.

The four row registers, filled in descriptor order, are the partition's
only reorder window.  The plan's budget ("Throughput") derives the window
that unequal round trips need, about ten rows a partition.

Attempts
--------

Each change was built into a scratch copy of the RTL and run through the
same segments.  None meets 16 in every segment, and none was kept.

========================================= ===== ===== ===== ===== ==========================
change                                    40,40 40,30 10,40 drawn reason it falls short
                                          20,20 40,30 40,40
========================================= ===== ===== ===== ===== ==========================
none (816b0f4)                            17.26 14.78 16.16 16.15
release a row's slots as soon as its      17.26 15.63 15.31 15.82 the registers stay full
lanes hold every byte, not when the                               of rows waiting for data
aligner takes it
reclaim from the walker's next free       17.87 15.01 15.37 15.87 one cycle of a 71-cycle
vector, one register fewer                                        hold
128 tags, with a line buffer slot shared  18.70 15.63 15.94 15.59 the partitions, not the
by two tags and held per partition                                ring, hold the slots
eight row registers (outline not          17.33 14.32 15.41 15.66 probe only: about 3,300
allowed)                                                          cells a partition
========================================= ===== ===== ===== ===== ==========================

The rates move by several percent with small changes of timing, so a
change has to beat 16 by a margin in every segment before it counts.
Meeting the budget needs a reorder window of about ten rows, which no
change above gives within the partition's outline.  The item stays open.

Row layouts
-----------

The interval depends on where the rows fall.  ``make check-rate`` now
repeats the run with the rows starting at each of 32 offsets from the first
line after the tables (64 to 312 bytes in 8-byte steps), each with inputs
of its own from ``model/gen_cases.py --rate-row-start``.  The committed
inputs start at 88 bytes, the offset of the table at the top.  At commit
d145b90, in cycles a tile:

============================= ============== ============== ===============
round trips, slices 0 to 3    offset 88      best offset    worst offset
============================= ============== ============== ===============
40, 40, 20, 20                17.26          15.27 (144)    17.42 (104)
40, 30, 40, 30                14.78          14.49 (80)     15.99 (128)
10, 40, 40, 40                16.16          15.05 (176)    16.16 (88)
drawn from 2 to 39 per line   16.15          15.67 (128)    16.34 (208)
============================= ============== ============== ===============

With round trips of 40, 40, 20 and 20, eleven of the 32 offsets take over
17 cycles a tile.  The worst figure is a sample of these offsets, not a
bound: no other row length, table placement or response order was run.

Where the hold goes
-------------------

Probe builds of the bench at commit 51478b9 (counters bound into the
bench, not committed) timed every slot of the 40, 40, 20, 20 segment at
offsets 104 and 88, and of the same traffic with every slice at 40.  The
mean hold was 72.0 cycles against 60.1, and 23.7 of the 72 lay between the
line's second beat leaving the crossbar and the slot's release.  In a
build with four tile frames in the expanded-row buffer the split was:

===================================== ============== ============== ==========
cycles a slot, offset 104             40, 40, 20, 20 all 40         difference
===================================== ============== ============== ==========
numbering to request accepted         4.5            4.2            0.3
request accepted to second beat out   40.4           45.5           -5.1
of the crossbar
of which ``rsp_ready`` held low       1.5            0.9            0.6
second beat out to slot released      20.3           6.9            13.4
of which waiting for the row's other  12.8           3.0            9.8
lines
released to reclaimed                 5.1            1.9            3.2
total                                 70.3           58.5           11.8
===================================== ============== ============== ==========

A line from a fast slice waits in its partition for the row's line from a
slow one.  Port contention and the two-entry port buffers cost about one
cycle.  The interval is the lines of a tile times the mean hold divided by
the slots in use, which stay near 60 (13.53 x 70.9 / 60.0 = 15.99 at the
worst 40, 30, 40, 30 offset).

Attempts after 51478b9
----------------------

Each change was built into a probe copy of the RTL and run at the 32
offsets by a script that repeats the loop of ``make check-rate``, and
``test=workload`` was run with the bench's seeds 1 to 200.  Worst offsets,
in cycles a tile:

========================================= ===== ===== ===== ===== ======== ==========================
change                                    40,40 40,30 10,40 drawn workload reason it falls short
                                          20,20 40,30 40,40       seeds
                                                                  over 16
========================================= ===== ===== ===== ===== ======== ==========================
none (51478b9)                            17.42 15.99 16.16 16.34 124
four tile frames in the expanded-row      17.42 15.53 15.66 16.15 89       rows then hold their
buffer, a read waiting for a write to                                      registers waiting for
its macro (+20.6 um2)                                                      lines
rows take a register out of descriptor    18.22 15.87 15.86 16.20 95       the wait for slow lines
order, from the first eight entries                                        stays; +485 um2 grows
                                                                           the outline
port buffers of four or eight entries     17.42 15.99 16.16 16.34 128, 143 the head beats reach the
                                                                           crossbar in the same
                                                                           order
a slot free once its line is done, as if  16.69 16.33 16.08 16.07 122      a bound, not a design
partitions released at no cost
oldest slot first at each crossbar        14.97 15.99 15.99 16.06 88       ``rsp_ready`` low up to
output, urgent after four cycles                                           seven cycles by the
                                                                           bound
oldest slot first, urgent after three     15.96 15.99 15.96 16.06 83       still over 16; two trial
cycles                                                                     layouts missed setup
========================================= ===== ===== ===== ===== ======== ==========================

Granting the oldest slot first brings a row's lines out of the crossbar
together and shortens the wait.  A head that has stood ``W`` cycles goes
first in round robin, and at most three other urgent heads come before it,
so ``rsp_ready`` stays low at most ``W + 3`` cycles.  The bench fails a
port held low over six cycles with only weight beats buffered, so ``W`` is
3.  With ``W`` of 5, 6 and 8 that check fired.  The change is in the top
alone.

The change with ``W`` of 3 misses 16 in the drawn segment by 0.06 cycles
and leaves two segments at 15.96 to 15.99, with no margin.  In its run at
offset 112 the bench's slice model answered one line of the drawn segment
after 41 cycles, which the rate test counts as an error of the run: the
model plans each line at a fixed cycle, and once ``rsp_ready`` has held the
port, lines planned earlier queue ahead of it.  Two changes to the model
gave 42 to 46 cycles and were not kept.  With ``W`` of 4, the five failing
workload seeds that were traced lost 43 to 72 cycles before the second
tile, where a table line came 80 cycles after its request.

The top was laid out twice with the change, from synthesis on, at
``FLOW_THREADS=4``:

======= ======================================== ============ ========================================
trial   change                                   ECO setup,   worst paths
                                                 SS (ps)
======= ======================================== ============ ========================================
top-t1  oldest first, urgent heads' round robin  -2.6         crossbar output data registers
        and a select after the requests                       (``u_xbar.g_output[3].data_reg[70]``)
top-t2  the order of each pair of heads from     -29.4 after  slice 3's port paths: ``slc3_rsp_valid``
        flops, each grant one and-or stage after two of its   to its entry gates, the walker's issue
        the requests (the same rate table to the three passes registers to ``slc3_req_addr``
        cycle)
======= ======================================== ============ ========================================

In top-q, which sign-off passed, the clock stage's worst path also ended at
slice 3's entry gate, and its ECO ended at +21.7 ps.  In top-t2 the placer put slice 3's response control
(``ready_reg`` and its entry gates) about 25 um further west, 165 um from
its port, and the ECO stopped improving after its first pass.  Neither
trial went on to sign-off, and the RTL keeps the round-robin arbiter.
Adopting the change needs slice 3's port logic held near its quarter of
the north edge first.

Full rate for any round trips up to 40 cycles needs room for the lines
that wait: more line-buffer slots than the 64 that the four 128x64 macros
hold, or row registers for about ten rows a partition.  The item stays
open.

