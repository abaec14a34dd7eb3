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
