s1: expander width
==================

The partition was synthesized at every accepted expander width ``W`` with
the SS LVT and RVT libraries, registers kept, at the 888.889 ps clock.  The
latency column is the simulated time from the last needed beat at the
partition's pins to ``tile_done`` when all four local rows of a tile become
complete in four consecutive cycles, which the plan allows 12 cycles.

===== ======= ========= ========================= =============
``W`` cells   registers latency (cycles)          clock
===== ======= ========= ========================= =============
24    23,174  6,899     14                        met
32    25,909  7,005     10                        met
40    28,522  7,125     10                        met
48    31,762  7,245     10                        met
===== ======= ========= ========================= =============

``W`` = 24 is the nearest to the planned 22,000 cells, but a row then takes
three aligner cycles and the latency case misses by two cycles.  ``W`` = 32
was chosen as the narrowest width that meets it, 18% over the plan and well
inside the 44,000 of the partition's limits.  The flow's own synthesis of
the same RTL (run p1) gave 24,905 cells, because it maps the partition's
clock gates and macros differently in its count.

The pointer loop (pointer through the add of the held chunk popcount) ends
with 138 ps to spare.  The worst path is the pointer driving the aligner's
byte shifter, met with no margin in synthesis because each pointer bit fans
out to about 120 selects.  Placement (run p1) buffers it.
