The last global-route overflow of top-f, read at its causes
===========================================================

Run top-f's route stage leaves 58 tracks of overflow on 56 gcell edges
after its repairs (``top_e.rst``).  Every such edge still has free tracks,
and the detailed router leaves no marker.  This record reads what is left
at its causes.

What was run
------------

``make route-probes``, as committed with this record, on a build from an
empty build folder whose final DEFs, netlists and views are byte-equal to
those of top-f and s12.  It runs the first global route four times on the
clock stage's database, with the route stage's layers and reserves:

- ``base``: as built;
- ``corner``: without the nets of partition 0's north pin groups that lead
  to the west strip;
- ``stacks``: without the supply vias from the M1 rails up to the M5
  straps;
- ``both``: without either.

The probe loads the slow corner alone, so its first route differs from
the route stage's (52 tracks).  Its four routes compare with one another.
``scripts/congestion_causes.py`` sorts each route's over-full edges by
place, and ``scripts/route_cut.py`` counts the route stage's wires across
the north strip.

========= ================ ============ ============== =======
probe     overflow         at the       on strap       other
                           corner       columns
========= ================ ============ ============== =======
base      72 t on 69 e     29 t         41 t (8)       2 t
corner    34 t on 34 e     8 t          23 t (8)       3 t
stacks    15 t on 14 e     6 t          2 t (1)        7 t
both      5 t on 5 e       0 t          0 t (0)        5 t
========= ================ ============ ============== =======

Tracks (t) and gcell edges (e) are as the router counts them.  "At the
corner" is within 3 um of partition 0's west edge and 18 um of its top.
"Strap columns" are edges whose boundary lies within 0.1 um of an M5
strap's centre, with the number of such columns in brackets.  The report
merges some edges, so its entries number 62, 32, 12 and 5.  The two
causes together account for 67 of the 72 tracks.

The corner
----------

The 108 nets removed in ``corner`` leave partition 0's north edge from
three pin groups: the 64 release-mask bits, the descriptor signals and the
BIST signals.  They join the partition to the walker and the BIST
controller at the north end of the west strip, at y = 271 to 293 um, just
below the partition's top edge at 293.76 um.  So each one's shortest path
turns round the partition's north-west corner, through the few gcells
above it.  The gcell at the corner keeps 13 tracks, since the partition
covers part of it, and 19 routes pass it in ``base``.  Without these nets
the corner falls from 29 tracks to 8.

Partitions 0 and 2 could take these groups on their west edge, which
faces the west strip.  Partitions 1 and 3, however, stand mirrored so that
their clock pins face the vertical channel.  The same pins would then lie
on the die's east edge, where only the 2.16 um core margin lies.

The strap columns
-----------------

Outside the corner, 41 of the 43 tracks over lie on the 18% of gcell
boundaries that meet an M5 strap.  Each strap is joined to every rail of
its net by a stack of vias from M1.  Its pads on M2 and M4 close a track
or two of each layer across the strap.

The stacks stand at every strap, 2.16 um apart.  The router's gcells are
0.57 um wide, so a gcell boundary meets a strap at about one strap in
five.  Those columns read the stacks on top of the 25% reserve; the
others do not see them.  Without the stacks, the columns clear (probe
``stacks``, 41 tracks to 2).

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

Each trial changed the probe's set-up by hand, at the first route of
``base``:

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
route stage is 33 tracks (trial g13); the release's is 58.  Neither cause
alone clears it: without the corner nets 34 tracks remain, without the
stacks 15, and without both 5.  Each cause is fixed by the design around
it:

- the corner, by the walker's place in the west strip and the one
  partition plan shared by mirrored copies;
- the strap columns, by the supply grid and the router's fixed gcells.

A coarser M5 pitch in the strips would halve the stacks, but it would
lengthen the M1 rails' runs to a strap, and the top's worst rail already
drops 1.75% against its 2.0% limit (top-f).  A pitch of 4.56 um, eight
gcells, would keep every stack off a gcell edge, but that hides the stacks
from the router rather than removing them.  Neither is taken.
