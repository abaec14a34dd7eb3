Runs s18 and top-n: the top's slew, drop and short read at their causes
=======================================================================

Run top-m failed three of the top's sign-off checks (``top_m.rst``): slew
at seven pins, static drop on both rails, and one M6 short.  Each was read
at its cause on top-m's own layout and sign-off outputs, and the fixes went
into one rebuild of both levels from an empty build folder at commit
6f4ee37, judged with ``signoff run --record`` at commit 3d26a1d, which adds
only the views and the pending list.  Both levels passed.

Causes
------

**Slew at five merge registers.**  Partition 0's output ``rd_data[222]``
drives five merge registers and one gate in the south strip, about 160 um
away.  Read with the flow's own extraction on top-m's final database, its
wire was 45.6 fF and the registers' slew 280.4 ps, under the ECO stage's
bar of 300 ps, so the stage left the net alone.  Sign-off's extraction of
the same wires gave 47.0 fF and 348.2 ps.  The two extractions' total
resistance on that net agreed within 1% (2,962 and 2,980 ohm), but they
split the net's resistance and capacitance differently, and the flow's
timer, given sign-off's SPEF, read 348.2 ps too.  The open extractor run
on the flow's DEF, with the kit's pattern rules and the platform's via
resistances (``flow/lib/extract.tcl``), gave 348.2 ps, 444.5 ps and
343.6 ps at the three pins that sign-off named, equal to sign-off's.

**Slew at ``_059824_/B`` and the short.**  The ECO stage's fourth slew
pass put a buffer half way along a long net in the west strip, where no
site was free, and the legalizer moved it 65.8 um into the channel east of
partition 0.  Its net ran round the partition and touched its M6 edge.

**The strips.**  The top's floorplan sizes each strip for its cells or for
half of the signals that leave it, at a share of 40% of M2 to M7's tracks.
The response windows grew the north strip's cells by 11%, and the same
synthesis counted 1,943 signals leaving the north strip and 1,464 leaving
the west, where release 1.1's had counted 2,309 and 1,826.  The strips came
out 41.04 and 40.176 um against release 1.1's 47.52, and the route stage's
global route ended 139 tracks over the adjusted capacity on 113 gcell
edges, every one of them in the north strip (y from 293.0 to 336.3 um), and
the west strip had no free site near the buffer above.

**The drop.**  In the top's analysis each partition draws its own 42.9 mW
at its M6 supply pins, and those pins were the worst nodes of both rails
(14.5 mV on VDD and 15.1 mV on VSS at the partitions' centres), the strips'
cells next at 10.7 mV.  The narrower west strip had moved the partitions
7.3 um west of their release 1.1 places under the same bump array, which
sign-off's ``power.sources`` fix on the die.  Top-n moved them back
to within 1.3 um west and 4.3 um north of those places, and its drop is
under the bar; the move was not tried apart from the other changes.

Changes
-------

- The ECO stage reads its parasitics from the open extractor, on a DEF of
  its database, at its start, after each pass and at its end (commit
  5c18921).
- The route and ECO stages aim each buffer that a slew repair adds at a
  free gap within 20 um of its place, found row by row from the placed
  cells, and a repaired cell that legalization still moves more than
  10 um stops the flow (same commit).
- The strips' wires take a share of 33% of the tracks (commit 6f4ee37).
  On the same netlist the north strip is 47.52 um high, the south 30.24 um
  and the west 46.224 um wide, and the die 320.976 x 347.76 um
  (111,623 um2, under the die-area goal of 111,800 um2).

A build of the top on these commits with the partition of run s17, and
``signoff run --only ir,electrical,routing`` on it, passed all three before
the clean build (drop 1.41% VDD and 1.22% VSS in that run, which did not
run the power check with it).  The clean build's top equals that build's
byte for byte, and its partition equals run s17's.

Flow figures of top-n
---------------------

=================================================== =====================================
figure                                              top-n
=================================================== =====================================
route stage, global route after its repairs         29 tracks over on 29 gcell edges
route stage, routed (flow's extraction)             setup +5.1 ps SS, hold +6.3 ps FF
ECO stage, first open extraction                    setup -1.3 ps SS at ``slc3_req_addr[21]``,
                                                    hold +4.0 ps FF
ECO stage, cells legalized in its one pass          1,243, largest move 0.0 um
ECO stage, end (open extraction)                    setup +11.3 ps SS, hold +9.2 ps FF,
                                                    no pin over 300 ps
router markers after the ECO                        0
=================================================== =====================================

Sign-off
--------

Both levels passed every check (excerpts ``excerpts/s18_wfp_part.txt`` and
``excerpts/top_n_wfp_top.txt``).

=============================== ================= ===================================
figure                          s18               top-n
=============================== ================= ===================================
setup at SS, ``func``           +49.4 ps          +13.2 ps (+86.8 ps at the outputs)
setup at SS, ``shift``          +5,788.9 ps       0 ps, the scan output latch borrows
hold at FF                      +11.4 ps          +9.2 ps
worst slew at SS                194.3 ps          289.9 ps at ``rebuffer27594/A``
port-register skew, SS          9.4 ps            33.7 ps (bar 44.4 ps)
static drop                     0.23%             VDD 1.54%, VSS 1.39%
power at full load, TT          42.9 mW           198.8 mW
tile interval, latency          --                15.87 cycles, 28 cycles
die                             16,461 um2        111,623 um2
router and sign-off DRC         0                 0
=============================== ================= ===================================

The worst drop is again at the partitions' supply pins: 10.8 mV on VDD at
``u_part0`` and 9.8 mV on VSS at ``u_part3``.  The mutant check's survivors
are 9 of the ``all`` draw (proved by ``make check-proofs``) and 95, 96 and
105 of the control draw, the same as in run top-m (``mutants.rst``).

Scan latches
------------

The integration notes' table of the lock-up latches' slacks ("Scan") was
read again on top-n with sign-off's own netlist, parasitics and effective
constraints of each corner in ``shift``.  The least slack that a late
``pclk`` uses up is the scan output latch's borrow left at SS, 4,604.2 ps,
and the least that an early ``pclk`` uses up is the first latch's setup at
SS, 4,684.1 ps, so the allowed skew stays 4.6 ns each way.

Project checks and the timing models
------------------------------------

``make -k checks`` ran on the netlists of top-n and s18 at commit d0df2cb.
All passed but two: ``check-rate``, whose figures are unchanged
(``rate.rst``), and ``check-timing-model``.  The top's slow model put the
setup of ``slc3_rsp_data[19]`` at -225.3 ps and flat timing on sign-off's
extraction at -258.7 ps, 33.4 ps apart against the bar of 30 ps, and
``slc3_rsp_data[20]`` 30.4 ps apart.  Flat timing on the views' own
parasitics equalled the model, so the difference lay in the two
extractions, as it had for the ECO stage's slew.  The top's views are now
written on the open extractor's SPEF of the final DEF (commit e3ce576), and
on the same layout the check passed with 5.8 ps at most between model and
flat timing (commit 75d79e8).  ``make equivalence-top`` proved top-n's
routed netlist equal to the RTL.

The new views change the files that sign-off's ``rebuilt`` check compares,
so the top was judged again, whole, at commit 75d79e8 with the same
layout: run top-o.  It passed every check with the figures of top-n
(excerpt ``excerpts/top_o_wfp_top.txt``), its ``rebuilt`` check on the new
views included.
