Run top-i: the strips' rails reach M3 straps, and the global route's overflow falls from 58 tracks to 6
=======================================================================================================

Up to run top-h the rails of the top's strips and channels were stacked
from M1 straight up to M5 straps every 2.16 um.  Those stacks held 45 of
the 52 tracks of the route stage's first global-route overflow
(``top_f_route.rst``).  That record kept the grid, on the reading that the
top's worst rail already dropped 1.75% against its 2.0% bar.  Sign-off's
drop analysis of run top-h places that 1.75% at the partitions' supply
pins, which the M7 straps feed; the strips' own cells dropped at most
1.25%, on VDD beside the upper pointer macro.  The strips' grid therefore
had room, and what blocked the routes was the form of the stacks, not the
number of straps.

Cause
-----

Each stack from an M1 rail to an M5 strap has a pad on M2, M3 and M4 at
the rail.  On M2 and M4, the horizontal layers, each pad closes a track or
two across the strap, at every rail, at every strap.  The router counts
the pads where a gcell boundary meets a strap, and the busiest cut of the
north strip, west of the vertical channel's mouth, is crossed by 1,400 to
1,700 wires (``top_f_route.rst``), so those columns ran over.  Of the
route stage's first route in top-f, 40 of the 52 tracks over were on M4.

Change
------

Commit e781eef: the rails of the strips and channels now reach M3
straps (0.09 um wide, VDD and VSS pairs every 4.32 um) through stacks of
V1 and V2, whose pads lie on M2 alone.  M3 joins the M6 straps through
stacks of V3 to V5 with one row of cuts, so that M4 carries supply pads
only under the M6 straps, a track or two high.  M5 straps remain over the
pointer macros alone, for their M4 supply pins, and join the M6 straps.
M6 to M9 are unchanged, and so are the partitions.

The new grid's via between M4 and M5 over the pointer macros bears the
generated name of the partition's via between those layers, with another
M4 pad.  The GDS merge kept the top's cell of that name, so the partition
was drawn with the top's via: a first sign-off of the trial build failed
DRC with M4 width, bend and spacing faults inside the partitions, and LVS
stopped on a partition not drawn as in its library.  Commit 557f118 has
the merge rename each partition cell whose shapes differ from the top's
cell of that name.  The partition in the merged GDS then equals its own
GDS on every layer, and a second sign-off of the trial build passed DRC
and LVS.

Trials
------

By hand, the grid of top-f's clock-stage database was removed and built
again with other settings, and the first global route was run as the
route stage sets it up.  The script was not committed.  Rebuilt with
top-f's own settings, the grid gave 47 tracks where the route stage's own
first route gave 52, so these figures carry some 5 tracks of their own.

============================================================== ==========
grid of the strips, on top-f's placement                       overflow
============================================================== ==========
top-f's settings, rebuilt                                      47 t
M5 straps every 4.32 um                                        49 t
M6 straps every 8.64 um                                        37 t
both of these                                                  32 t
rails to M3 straps (0.09 um, every 2.16 um), full M3-M6 vias   43 t
the same with two rows of cuts from M3 to M6                   19 t
the same with one row of cuts                                  15 t
M3 straps 0.018 um wide, full M3-M6 vias                       61 t
M3 straps every 4.32 um, one row of cuts (adopted)             5 t
the same with M6 straps every 8.64 um                          7 t
the same with the M3 straps 2.16 um further east               11 t
============================================================== ==========

The full M3-M6 vias put a pad 0.288 um high on M4 under each M6 strap,
which is why the row of cuts matters more than the pitch.

Whole builds, each placed anew, at the route stage's first route and at
its route after the repairs:

========================================================= ======= ==========
build                                                     first   repaired
========================================================= ======= ==========
top-f, as released                                        52 t    58 t
M5 straps every 4.32 um                                   155 t   308 t
M5 straps every 4.32 um, M6 every 8.64 um                 37 t    64 t
rails to M3 straps, M6 every 8.64 um                      12 t    9 t
rails to M3 straps, M6 every 4.32 um (commit e781eef)     4 t     6 t
========================================================= ======= ==========

With the M5 straps alone at 4.32 um, one strap column fell on a gcell
boundary at x = 176.1 um, the busiest cut of the north strip, and 69
tracks ran over there; the count follows where the columns meet the
gcell grid.  The M3 grid removes the pads from M4 at the rails, so that
no column is short of M4 wherever it falls.

What is left
------------

The route stage's route after the repairs (top-i) leaves 6 tracks over
the adjusted capacity on 6 gcell edges, all within the free tracks there.

.. image:: ../doc/images/wfp_top_congestion_top_i.png
   :width: 320

Overflow of top-i's route stage after its repairs, on the scale of
``doc/images/wfp_top_congestion_top_f.png``: a few edges at partition 0's
north-west corner and in the north strip near x = 81 to 85 um.

Three of the tracks are on the edge at x = 49.59 um between y = 293.55
and 294.12 um.  Partition 0's top edge, at y = 293.76 um, covers the
lower 0.21 um of the gcell east of that edge, so the router gives it 13
tracks, and 16 routes pass it: the descriptor, release-mask and BIST
nets between the west strip and the partition's north pins, and nets
that climb over partition 0 on M7 and turn west there.  The first route
also crossed two edges over partition 2 that have no tracks, which the
route after the repairs does not.  ``make route-probes`` on this build
reads 4 tracks as built, 10 without the 108 north-pin nets of partition
0, 14 without the supply vias below M5, and 9 without both, so on this
placement neither removal lowers what is left.

The detailed router left no marker, and the ECO stage set out at +9.0 ps
of setup at SS and +7.8 ps of hold at FF in the flow's extraction
(top-f: +21.2 ps and +9.8 ps).

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit 557f118, from an empty
build folder (``/var/cache`` link, flow threads 4, sign-off at ``-j 8``).
The top's final DEF and netlist are byte-equal to those of the trial
build, and the partition's to run s14's.  Both levels passed, and their
figures are now in ``signoff.csv``:

========== ================================ ===================================================
level      sign-off with ``--record``       figures
========== ================================ ===================================================
wfp_part   SIGNOFF PASS, 29 checks (s15)    setup +54.0 ps, hold +11.5 ps, drop 0.23%, 42.8 mW
wfp_top    SIGNOFF PASS, 30 checks (top-i)  setup +10.2 ps at SS, hold +2.9 ps at FF (top-h:
                                            +24.8 and +3.2), drop VSS 1.75% and VDD 1.64%,
                                            198.6 mW, wire 955,980 um (+2.1%), clock skew
                                            64.9 ps, port-register skew 40.8 ps, 0 router
                                            and DRC markers
========== ================================ ===================================================

The worst drop of each rail: VSS 1.75% at partition 3's pins, as in top-h;
VDD 1.64% at the cells of the west strip beside the upper pointer macro
(x = 37 um, y = 191 um), where top-h read 1.25%.  The M3 straps stand
half as often as the M5 straps did, so each rail runs up to twice as far
to a strap.
That is 0.36 points of the bar left at those cells, and the top's worst
rail is unchanged.  Setup at SS fell from +24.8 ps to +10.2 ps with the
new placement; the flow reacts strongly to small changes, as
``doc/release.rst`` records.

Wall time: build 9 minutes, the partition's sign-off 11, the top's 53.
The project's checks ran after them in the same ``make signoff``, for
54 minutes.  All passed but one:

================================ ============================================================
check                            result on the netlists of top-i and s15
================================ ============================================================
``make check-scan``              PASS
``make check-reset``             PASS
``make check-figures``           PASS
``make check-flat-timing``       **FAIL**: setup -13.2 ps at SS in ``func`` and ``bist``;
                                 hold +2.9 ps at FF, ``shift`` and the other corners pass
``make check-clock-tree``        PASS, insertion 564.6 ps and skew 88.9 ps at SS, skew
                                 81.3 ps at TT and 75.7 ps at FF
``make check-timing-model``      PASS
``make check-ir``                PASS, VSS 2.47% and VDD 2.34% at 1.25 x full load
                                 (limit 3%)
``make check-power``             PASS, idle 7.1% and quarter load 24.6% of full load
``make check-bist``              PASS, 4 runs
``make check-proofs``            PASS
================================ ============================================================

The flat miss is at the output ``slc3_req_tag[0]``, launched by
``u_walker.u_issue.g_slice[3].read_ptr`` at 564.5 ps of clock and
captured against the budget's reference register,
``u_merge.g_part[3].stored[0]``, at 475.4 ps, flat; the path's own cells
and wires take 397.9 ps, 110 ps of it in one repeater.  Sign-off's
timing session for ``func`` at SS, run again by hand with a report of this
one port added, times the same path at +49.9 ps: the launch clock arrives
at 564.6 ps there too, but the reference register's clock at 548.0 ps.
So the 63 ps between the two readings lie in the arrival of that
reference register, whose clock path runs through the top's tree alone,
72.6 ps later in sign-off than flat.  Why the two timers part there was
not read in this session.  The miss stands in ``signoff/pending``, and top-f,
whose flat and sign-off setup were both +24.8 ps, had none.

``runs/power.rst`` was written by this run's ``check-power``, and names
the commit as ``557f118-dirty``: while the checks ran, the work tree held
edits to documents that are no input of any check.

The trial build's first sign-off, before the merge's fix, failed DRC and
LVS as described above.  Its second, at the same layout, failed only
sign-off's level check, because its build folder held no sign-off run of
the partition, and for that reason also counted each partition at its
Liberty's power alone; those figures were not recorded.
