Runs s11 and top-e, the clock tree's spread, and runs s12 and top-f
===================================================================

Release run at commit eed3c54
-----------------------------

Both levels were built from an empty build folder at commit eed3c54, with
the flow's threads pinned at 4, and judged with ``make signoff
SIGNOFF_FLAGS=--release`` at ``-j 8``.  The build took about 10 minutes,
3 for the partition and 7 for the top.  Both sign-off runs passed in every
mode, with the release bars and the record check against
``runs/signoff.csv``.

========== ====================================== ============ ===========
level      verdict                                checks       wall time
========== ====================================== ============ ===========
wfp_part   SIGNOFF PASS (run s11)                 30 passed    818 s
wfp_top    SIGNOFF PASS (run top-e)               31 passed    3,515 s
========== ====================================== ============ ===========

The layouts are those of runs s10 and top-d.  The final DEFs and every view
are byte-equal to theirs, and the figures equal top-d's (setup +25.7 ps,
hold +4.2 ps at FF, 954,790 um of wire, 198.3 mW).  The GDS files differ
in their time stamps alone.

The project's checks on these netlists gave top-d's two misses again.
Flat hold in shift at FF was -16.9 ps at ``scan_out[3]`` and -11.8 ps at
``scan_out[2]``, and flat clock skew at SS was 102.4 ps.

Clock skew
----------

Top-e's tree was read at SS on the flow's own extraction, register by
register, with each register's clock gate.  The top's registers spanned
477.1 to 553.2 ps.  Two causes made most of that spread:

- The tree builder clocked the merge's gates ``g_part[2].g_hi[0]`` and
  ``g_part[2].g_hi[1]`` from a buffer at x = 48 um, 94 um west of them.
  Their clock arrived at 439 ps, against 399 ps at the gates beside them,
  and their registers were the latest of the die (up to 553.2 ps).
- Some leaves ended early: the merge's ``g_part[3]`` and ``g_part[1]``
  gates and a few ungated leaves, down to 477.1 ps.

The clock stage now moves a gate to the clock net of a gate within 20 um
when both its clock and its registers trail that gate's by 20 ps.  It
then delays every leaf whose earliest register leads the latest register
of the top by more than 50 ps, one BUFx4 ahead of the leaf's driver per
round, for three rounds at most.  On the same placement, three gates
moved, 133, 25 and 4 leaves were delayed in the three rounds, and the
top's registers spanned 499.9 to 550.9 ps.

A first version moved every gate whose clock alone trailed a nearby
gate's.  It moved gates of the command queue, the merge, the slice
response buffers and the walker whose registers were not late, since the
tree builder had given those a shallower branch below the gate.  It was
stopped at the route stage.

Hold at the scan outputs
------------------------

The path to ``scan_out[3]`` starts at a ``pclk`` register,
``u_apb_slave.prdata_reg[30]``, the last flop of its chain.  In shift it
is timed against the ``clk`` reference register.  The ``pclk`` tree is
delayed at its root until its registers meet the ``clk`` registers at SS.
With RVT delay cells under an LVT tree, the two trees did not track over
the corners, and at FF the ``pclk`` register was clocked at 236.5 ps
against 318.9 ps at the reference register.

The flow's own constraints give the crossings between the two clocks a
minimum delay without the clock latencies, so the flow never saw this.
The ``pclk`` delay chain now uses LVT cells, as the ``clk`` tree does.  It
takes 14 cells in place of 10.

Slew in the ECO
---------------

With the two clock changes (trial c2), sign-off's timing failed slew at
one pin, ``remap26542/A`` at 378 ps.  That pin ends a 190 um net from
partition 1's ``bist_addr[4]`` to the BIST controller.  The ECO had put a
BUFx4 beside the partition's pin and so weakened the net, and its last
resize was not checked again.  The next trials brought out three more
faults of the slew repair:

- It dropped an output port over the bar, since it looked up the driver
  through a pin of the port's name.  ``slc2_req_addr[39]`` read 333.8 ps in
  the flow's final check of trial c3.
- Port buffers are kept as they are, so the buffer that the placer had
  pulled 143 um from ``slc2_req_addr[39]`` could be neither resized nor
  helped (trials c4 and c5).
- A cell at its largest size got a second buffer beside it, which cures
  nothing.  In trial c6 a BUFx24 and the BUFx4 beside it drove a 135 um
  net to the BIST controller at 396.9 ps.

A driver that cannot be made stronger, a block's pin, a port's buffer or
a cell at its largest size, now gets its buffer half way to the centre of
its loads and ports.  The repair finds an output port's driver through
the port's net, and it names any pin whose driver it cannot find.  The
ECO checks slew again up to four times in place of two.  Trial c7 ended
the ECO with no pin over 320 ps in the flow's check.

Trials
------

Each trial was built from the floorplan on the same synthesis, with the
threads at 4.  "ECO" is the flow's slack after the ECO stage, "sign-off"
the slack of ``signoff run --only parasitics,slack,electrical`` on the
trial's final layout, and "flat skew" the project's flat clock check at
SS.  Overflow is that of the route stage after its repairs, in tracks (t)
and gcell edges (e).

===== ======================================= ============ ================= ============ ============
trial change                                  ECO setup,   sign-off setup,   flat skew    overflow
                                              hold at FF   hold, slew        at SS
===== ======================================= ============ ================= ============ ============
top-e commit eed3c54                          +18.6, +10.4 +25.7, +4.2, pass 102.4 ps     41 t, 39 e
c1    gates moved, leaves delayed             +21.2, +9.6  not run           86.4 ps (1)  49 t, 48 e
g13   c1, each crossing repeater on its       not run      not run           not run      33 t, 31 e
      driver's row
c2    c1, LVT ``pclk`` delay cells            +18.8, +9.6  +18.0, +4.5,      not run      not read
                                                           1 pin over
c3    c2, a block pin's buffer half way       +18.8, +7.9  not run           not run      58 t, 55 e
c4    c3, output ports in the slew repair     +18.8, +7.9  not run           not run      58 t, 55 e
c5    c4, a port buffer's buffer half way     +18.8, +7.9  not run           not run      58 t, 55 e
c6    c5, the kept port buffer released for   -1.9, +8.2   not run           not run      not read
      the insertion
c7    c6, a cell at its largest size          +21.2, +9.8  +24.8, +3.2, pass 92.2 ps      58 t, 56 e
      buffered half way
===== ======================================= ============ ================= ============ ============

(1) With sign-off's extraction of the partition and the flow's estimate of
the top.  The other skews use sign-off's extraction of both levels.

In trial c5 the buffer was refused, since its driver was kept, and the
ECO's figures equalled c4's.  In trial c6 the slew repair at the route stage had
changed as well, and the ECO ended 1.9 ps short of setup with two pins over
the bar.  Trial c7 became commit 685d069.

Trial g13 placed each crossing net's repeater on its driver's row, where
that lies above the north strip's first row, so that the wires to the
repeaters would spread over the strip's height.  The drivers lie within a
few rows of the strip's foot, so most repeaters hardly moved.  Its 33
tracks lie within the spread of the other trials, from 41 to 58 tracks on
changes elsewhere, and it was not kept.  Every edge over the adjusted
capacity still has free tracks in all of them.

Trial g14 opened M8 to signals, with a 10% reserve, so that horizontal
traffic could pass over the partition rows.  It was judged at the first
global route on top-f's clock-stage database, against the same route with
signals up to M7: 56 tracks on 53 edges against 72 on 69.  The overflow
fell by a fifth and did not clear, and the new vias between M7 and M8 would
need the deck's checks, so M8 stays closed to signals.

Release run at commit 685d069
-----------------------------

The trial's flow, as commit 685d069, was built from an empty build folder
and judged with ``make signoff SIGNOFF_FLAGS=--release``, the threads as
before.  The build took about 11 minutes and equalled trial c7 byte for
byte.  The partition's layout and views equal those of s10.  A first
start of the run was stopped by hand two minutes in, before any check had
ended, and the run was started again from the same build.

========== ====================================== ============ ===========
level      verdict                                checks       wall time
========== ====================================== ============ ===========
wfp_part   SIGNOFF PASS (run s12)                 30 passed    473 s
wfp_top    SIGNOFF PASS (run top-f)               31 passed    3,091 s
========== ====================================== ============ ===========

Top-f's figures lie within the record check's 2% of top-d's, which stand in
``runs/signoff.csv``:

=============================== ============== ==============
figure                          top-d          top-f
=============================== ============== ==============
setup at SS                     +25.7 ps       +24.8 ps
hold, worst, at FF              +4.2 ps        +3.2 ps
worst slew                      292.1 ps       302.3 ps
port-register skew              36.9 ps        36.4 ps
static drop, VSS and VDD        1.75%, 1.56%   1.75%, 1.56%
wire length                     954,790 um     936,429 um
power, sign-off's analysis      198.3 mW       198.3 mW
DRC markers judged              0              0
mutants, all and control        29, 16         29, 16
=============================== ============== ==============

The project's checks ran in the same ``make signoff``:

================================ ============================================================
check                            result on the netlists of top-f and s12
================================ ============================================================
``make check-scan``              PASS, 8 chains of 5,524 or 5,525 flops at the top, 4 of
                                 1,812 in the partition
``make check-reset``             PASS
``make check-figures``           PASS, SLVT 0%, starting utilization 54.06%, channels
                                 11.688 and 10.8 um
``make check-flat-timing``       PASS, setup +24.8 ps at SS, hold +3.3 ps at FF
``make check-clock-tree``        PASS, insertion 542.2 ps and skew 92.2 ps at SS, skew
                                 75.9 ps at TT and 69.7 ps at FF
``make check-timing-model``      PASS, largest difference 31.4 ps (2.8%)
``make check-ir``                PASS, VSS 2.46% and VDD 2.24% at 1.25 x full load
``make check-power``             PASS, idle 7.1% and quarter load 24.6% of full load
``make check-proofs``            PASS
================================ ============================================================

The whole ``make signoff`` took 109 minutes after the build, 8 for the
partition's sign-off, 52 for the top's and 49 for the project's checks, of
which the power bench's netlist build took 33.  Both rows of
``signoff/pending`` were removed.  ``make equivalence-part`` and ``make
equivalence-top`` proved the partition's placed netlist and the top's
routed netlist equal to the RTL on the same build.

Recorded run
------------

Sign-off refuses ``--record`` with ``--release``, so the release runs were
judged against top-d's figures.  The release build was judged again with
``--record`` at commit 903d37e, whose changes after the release touch only
documents, the bench models and a reason text: the partition in run s13
(SIGNOFF PASS, 686 s) and the top in run top-g (SIGNOFF PASS,
2,869 s).  Their figures, those of s12 and top-f, now stand in
``runs/signoff.csv``.
