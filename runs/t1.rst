t1 to t3: the top placed
========================

The top was synthesized with the partition as a black box (42,038 cells,
15,190 registers) and placed on a 316.224 x 341.280 um die around four
partitions from the placed partition's abstract (run p1), with 10.8 um
channels and north, south and west strips of 45.36, 25.92 and 44.928 um.

Run t1 missed by 3.5 ns on eight paths from ``scan_in`` into the
partitions.  The func and bist SDCs gave ``scan_in`` a 4 ns input delay,
as in shift, but the partition's timing view checks setup on its scan
inputs whatever ``scan_en`` holds.  They also put a false path on
``scan_out``, which left eight endpoints unconstrained.  Both test ports now
take 400 ps in func and bist, as the flow's own SDC does.

Without those paths t1 missed by 49.8 ps on ``slc3_rsp_ready``.  The port
readies are gated in the first cycle of a core reset by the synchronized
reset, and that flop sat in the west strip, 300 um from the slice ports.
Run t2 gave the north and south edges a synchronizer each, which still
drove four slice ports 300 um apart::

   u_north_reset_sync -> port                    2     -77.2
   u_walker -> u_walker                          3     -53.5
   port -> u_part0                               1     -35.0

Run t3 gave each slice port its own synchronizer and a copy of
``fetch_rst_n`` that releases it a cycle after the fetch logic::

   wns -4.4 ps
   tns -4.4 ps
     u_slice_rsp1 -> u_slice_rsp3                  1      -4.4

===== ============= ============= ====================================
run   WNS (ps)      TNS (ps)      change
===== ============= ============= ====================================
t1    -3,538.1      -28,006.8     first placement
t2    -77.2         -248.3        scan-port budgets, edge synchronizers
t3    -4.4          -4.4          a synchronizer for each slice port
===== ============= ============= ====================================

The walker's paths in t2 (-53.5 ps) met in t3 without a change of their
own, so they lie within the run-to-run spread of about 40 ps that the
placer showed.  A trial global route of t1, outside the flow, overflowed by
17,730 tracks (0.9% of the die, worst 140% at the north-east corner of
``u_part0``).  The clock tree, hold, routing and shift-mode timing were not
run.  The layout picture is ``doc/images/wfp_top_place.png``.
