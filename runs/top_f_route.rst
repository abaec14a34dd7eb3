The last global-route overflow of top-f, read at its causes
===========================================================

Run top-f's route stage leaves 58 tracks of overflow on 56 gcell edges
after its repairs (``top_e.rst``).  Every such edge still has free tracks,
and the detailed router leaves no marker.  This record reads what is left
at its causes.

What was run
------------

``make route-probes`` at commit f04df59, on a build whose final DEFs,
netlists and views are byte-equal to those of top-f and s12.  It runs the
first global route four times on the clock stage's database, set up as the
route stage sets it up (``global_route_setup``):

- ``base``: as built;
- ``corner``: without the nets of partition 0's north pin groups that lead
  to the west strip;
- ``stacks``: without the supply vias from the M1 rails up to the M5
  straps;
- ``both``: without either.

Its ``base`` route equals the route stage's first route of top-f, 52
tracks on 50 edges.  ``scripts/congestion_causes.py`` sorts each route's
over-full edges by place, and ``scripts/route_cut.py`` counts the route
stage's wires across the north strip.

========= ================ ============ ============== =======
probe     overflow         at the       on strap       other
                           corner       columns
========= ================ ============ ============== =======
base      52 t on 50 e     17 t         33 t (4)       2 t
corner    62 t on 61 e     14 t         47 t (10)      1 t
stacks    7 t on 6 e       5 t          2 t (1)        0 t
both      4 t on 4 e       3 t          0 t (0)        1 t
========= ================ ============ ============== =======

Tracks (t) and gcell edges (e) are as the router counts them.  "At the
corner" is within 3 um of partition 0's west edge and 18 um of its top.
"Strap columns" are edges whose boundary lies within 0.1 um of an M5
strap's centre, with the number of such columns in brackets.  The report
merges some edges, so its entries number 46, 57, 4 and 3.

A first version of the probe loaded the slow corner alone and left the
clocks ideal.  Its routes read 72, 34, 15 and 5 tracks, and showed the
corner nets as a cause, which the probe as the route stage sets it up does
not.

The corner
----------

The gcell at partition 0's north-west corner keeps 13 tracks, since the
partition covers part of it, and 18 routes pass it in ``base``.  Routes
between the north strip and the west strip turn round this corner.  The
108 nets removed in ``corner`` are the ones that leave partition 0's north
edge for the west strip: the 64 release-mask bits, the descriptor signals
and the BIST signals.  Without them the corner still reads 14 tracks, and
the whole route 62, so they are not shown to be its cause.  A few tracks
stay at the corner in every probe, 3 even without both causes.

The strap columns
-----------------

Outside the corner, 33 of the 35 tracks over lie on the 18% of gcell
boundaries that meet an M5 strap.  Each strap is joined to every rail of
its net by a stack of vias from M1.  Its pads on M2 and M4 close a track
or two of each layer across the strap.

The stacks stand at every strap, 2.16 um apart.  The router's gcells are
0.57 um wide, so a gcell boundary meets a strap at about one strap in
five.  Those columns read the stacks on top of the 25% reserve; the
others do not see them.  Without the stacks, the columns clear (probe
``stacks``, 33 tracks to 2), and the whole route falls from 52 tracks to
7.

The gcell grid cannot be moved.  With ``-grid_origin`` given, and with a
gcell grid of 0.54 um written into the database before routing, the
router kept its 0.57 um grid from the die's origin, and the overflow was
unchanged.

The columns lie west of the vertical channel's mouth, where the north
strip carries most.  These are the wires of the route stage across the
north strip (y = 293.8 to 341.2 um):

========= ===== ===== ===== =====
x (um)    M2    M4    M6    total
========= ===== ===== ===== =====
49.3      511   498   316   1,325
100.0     279   428   349   1,056
140.0     367   557   416   1,340
165.0     564   636   476   1,676
176.0     419   570   449   1,438
200.0     258   454   371   1,083
250.0     92    178   342   612
========= ===== ===== ===== =====

In that height the strip has 1,230 M2, 988 M4 and 741 M6 tracks.  After
the reserves and the M6 straps, that is about 2,200 tracks, so the
busiest cut, at x = 165 um, fills about three quarters.

Trials at the same first route
------------------------------

Each trial changed the first version of the probe's set-up by hand (the
slow corner alone, ideal clocks), at the first route of its ``base``,
which read 72 tracks:

===== ================================================ ==========
trial change                                           overflow
===== ================================================ ==========
g15   M4 reserve 0.20 in place of 0.25                 30 t
g16   M4 reserve 0.15                                  34 t
g17   M8 open to signals at a 10% reserve (as g14)     56 t
g18   g17 and M4 reserve 0.20                          19 t
g19   g17 and M4 reserve 0.15                          39 t
g20   150 rounds of rip-up in place of 50              72 t
g21   the nets on over-full edges marked for an        72 t
      incremental route, three times
===== ================================================ ==========

A smaller M4 reserve gave less overflow at 0.20 than at 0.15 (g15 and
g16, g18 and g19), so the figure moves by more than any one of these
changes.  None of them is adopted.  With 150 rounds allowed, the router
stopped after 21, some rounds after no edge was short of tracks, as it
did with 50 (g20).  In g21 an input pin of each net on an over-full edge
was disconnected and connected again between the start and the end of an
incremental route.  The overflow did not move, and whether those nets
were routed again is not known.

Where this leaves the target
----------------------------

No overflow before detailed routing is not met.  The best figure of a full
route stage is 33 tracks (trial g13); the release's is 58.  The supply
stacks under the M5 straps account for 45 of the route stage's 52
first-route tracks; without them 7 remain, 5 of them at partition 0's
corner.  The stacks are fixed by the supply grid and the router's fixed
gcells.

A coarser M5 pitch in the strips would halve the stacks, but it would
lengthen the M1 rails' runs to a strap, and the top's worst rail already
drops 1.75% against its 2.0% limit (top-f).  A pitch of 4.56 um, eight
gcells, would keep every stack off a gcell edge, but that hides the stacks
from the router rather than removing them.  Neither is taken.

After this record
-----------------

Read against the sign-off's drop analysis of run top-h, the 1.75% above is
the drop at the partitions' supply pins, which the M7 straps feed; the
strips' own cells dropped at most 1.25% there (VDD, beside the upper
pointer macro).  So the strips' grid had room, and run top-i changes how
the rails reach it: they now stop at M3 straps every 4.32 um, and M3
joins the M6 straps through one row of cuts, so the stacks no longer put
pads on M2 and M4 beside every rail at every strap
(``runs/top_i.rst``).
