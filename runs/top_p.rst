Runs s19, top-p and top-q: the crossbar's window decode laid out
================================================================

The crossbar's response windows now decode each beat's tag to one entry,
and a beat with tag bit 6 set to none (commit cc9bd48).  Only the top's
RTL changed.  Both levels were built from an empty build folder and
judged with ``signoff run --record``.  The partition's layout equals run
s18's byte for byte, and it passed as run s19.  The top needed two flow
changes before it routed clean, each found on a trial build that did not
reach sign-off, and a third after its first sign-off run, top-p, whose
placement failed the project's floorplan check.

Trial top-p1: strip cells left outside their strips
---------------------------------------------------

Built at cc9bd48.  The new synthesis counted 1,438 signals leaving the west
strip, against 1,464, and the strip came out 0.432 um narrower (45.792 um;
die 320.544 x 347.76 um).  The stitch placement then left 477 glue cells
and 7 unit registers with their origins one or two database units outside
their strip's region, for example at y = 299.158 um against the north
strip's 299.160 um and at x = 2.158 um against the west strip's 2.160 um.
The strip assignment read a placed cell by its origin, took those cells for
repeaters, and the timing-driven placement spread them into the channels.

=================================================== =================== ===================
figure                                              top-n               top-p1
=================================================== =================== ===================
cells left free before placement                    0                   484
clock stage, setup at SS                            +3.6 ps             -312.5 ps
clock tree wire                                     33,271 um           79,562 um
latest register, slew at a register                 523.4 ps, 66.2 ps   787.9 ps, 393.8 ps
route stage, global route after its repairs         29 tracks over      1,278 tracks on
                                                                        825 edges
=================================================== =================== ===================

Every over-full edge lay in the channels.  The run was stopped in detailed
routing.  The assignment now reads a placed cell by the centre of its box
(commit 48def41).

Trial top-p2: the west strip's tree across the partitions
---------------------------------------------------------

Built at 48def41.  No cell was left free and the clock stage met timing at SS, but
the tree builder fed the west strip from the vertical channel by two wires
of about 140 um across partitions 0 and 2 (``clkbuf_2_1_0`` at x = 180.6
um to ``clkbuf_3_3_0`` at x = 46.1 um, and one from the south strip).  At
SS the tree had 100.6 ps of skew and the latest register at 561.7 ps, and
236 leaves were delayed.  At FF the wires weigh more than the cells, and
the registers behind them trailed the south strip's by 133 ps.  The output
budgets' reference register, the one nearest the mean arrival at every
corner, was ``u_slice_rsp3.entry0_data[101]``, 401.7 ps at FF against
268.5 ps at the tile register of ``tile_data[27]``:

.. code-block:: text

   125.69  230.96 ^ clkbuf_3_3_0_trunk_foot28911/Y (BUFx8_ASAP7_75t_L)
   ...
     1.84  401.65 ^ u_slice_rsp3.entry0_data[101]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -53.93   slack (VIOLATED)   tile_data[27], hold at FF

At global route 1,035 outputs missed hold, by up to 53.9 ps.  The route
stage added 13,055 hold buffers, against 3,549 in top-n, ten of them on
``tile_data[92]``.  The outputs then missed setup by up to 44.1 ps on the
open extraction, the ECO stage's output sizing resized 8,065 buffers, and
its legalizer moved 5,899 repaired cells by more than 10 um, up to
43.6 um.  The stop on far legalizer moves ended the run there.

The clock stage now hangs the west strip's sinks on a fixed trunk buffer of
their own at the west end of the horizontal channel, fed from the crossing
along the channel (commit e4d69fc).  On top-p2's placement the tree then
had 39.4 ps of skew and the latest register at 492.0 ps with no leaf
delayed, and at global route the worst hold was +2.1 ps at FF with no
output missing it.

Run top-p
---------

Built at e4d69fc in a build folder that started empty, with the partition
of s19, and judged at commit 52c0336.

=================================================== =====================================
figure                                              top-p
=================================================== =====================================
clock stage, setup at SS                            +3.4 ps
clock tree                                          latest register 492.0 ps, no leaf
                                                    delayed
route stage, global route after its repairs         29 gcell edges over capacity
route stage, routed (flow's extraction)             setup +11.5 ps SS, hold +6.5 ps FF
ECO stage, first open extraction                    setup +14.7 ps SS, hold +7.9 ps FF
ECO stage, cells legalized in its one pass          832, largest move 0.0 um
ECO stage, end (open extraction)                    setup +21.3 ps SS, hold +9.5 ps FF,
                                                    no pin over 300 ps
=================================================== =====================================

Top-p passed every check of sign-off (``excerpts/top_p_wfp_top.txt``):
setup +21.7 ps at SS in ``func`` and ``bist`` (+100.5 ps at the outputs),
hold +9.5 ps at FF, port-register skew 23.6 ps, drop 1.65% on VDD and
1.41% on VSS, and 199.5 mW at full load.  ``make check-floorplan-top``
then failed on its placement:

.. code-block:: text

   FAIL: cell _072870_ (TIELOx1_ASAP7_75t_L) in a channel is not a buffer or inverter
   floorplan check of 3_place.def: FAIL

Repair had cloned the tie cell beside its six loads at the north strip's
lower edge, and legalization put it in the top row of the vertical
channel, at y = 298.89 um.  The strip assignment took every placed cell of
no unit in a channel for a repeater, so the tie cell stayed there.  Only
buffers and inverters now count as repeaters there, and any other cell
joins its neighbours' strip (commit 2a87676).

Run top-q
---------

Built at 2a87676 in the same way, and judged at commit ad90f7e with its
views.  No cell of no unit but buffers and inverters stands in a channel,
and ``make check-floorplan-top`` passes on its placement.

=================================================== =====================================
figure                                              top-q
=================================================== =====================================
clock tree                                          skew 36.4 ps, latest register
                                                    486.8 ps, no leaf delayed
route stage, global route after its repairs         38 gcell edges over capacity
route stage, routed (flow's extraction)             setup +14.0 ps SS, hold +8.3 ps FF
ECO stage, first open extraction                    setup +21.7 ps SS, hold +3.7 ps FF
ECO stage, cells legalized                          1,162 in pass 0, 4 in pass 1, largest
                                                    move 1.6 um
ECO stage, end (open extraction)                    setup +21.7 ps SS, hold +9.8 ps FF,
                                                    no pin over 300 ps
router markers after the ECO                        0
=================================================== =====================================

Sign-off
--------

Both levels passed every check (excerpts ``excerpts/s19_wfp_part.txt``,
``excerpts/top_p_wfp_top.txt`` and ``excerpts/top_q_wfp_top.txt``).

=============================== ================= ====================== ======================
figure                          s19               top-p                  top-q
=============================== ================= ====================== ======================
setup at SS, ``func``           +49.4 ps          +21.7 ps (+100.5 ps    +22.5 ps (+95.9 ps at
                                                  at the outputs)        the outputs)
setup at SS, ``shift``          +5,788.9 ps       0 ps, the scan output  0 ps, the scan output
                                                  latch borrows          latch borrows
hold at FF                      +11.4 ps          +9.5 ps                +9.8 ps
worst slew at SS                194.3 ps          298.8 ps               296.9 ps
port-register skew              9.4 ps            23.6 ps (bar 44.4 ps)  19.1 ps (bar 44.4 ps)
static drop                     0.23%             VDD 1.65%, VSS 1.41%   VDD 1.65%, VSS 1.40%
power at full load, TT          42.9 mW           199.5 mW               198.8 mW
tile interval, latency          --                15.87 cycles, 28       15.87 cycles, 28
die                             16,461 um2        111,472 um2            111,472 um2
router and sign-off DRC         0                 0                      0
=============================== ================= ====================== ======================

The worst slew of both top runs is at a partition 2 input on a crossing
net from the north strip (``u_part2/beat_data[80]`` in top-p and
``beat_data[114]`` in top-q).  The worst drop is again at the partitions'
supply pins: 11.5 mV on VDD at
``u_part0`` and 9.8 mV on VSS at ``u_part2``.  The mutant check's survivors
are 8 of the ``all`` draw (the walker's decode, proved by ``make
check-proofs``) and 95, 96 and 105 of the control draw (``mutants.rst``).
The ``all`` survivor is the one that run top-n numbered 9.

Scan latches
------------

The integration notes' table of the lock-up latches' slacks ("Scan") was
read again on top-q with sign-off's own netlist, parasitics and effective
constraints of each corner in ``shift``, by ``report_checks`` from
``scan_lockup_3_0``, to ``scan_out_lockup_3/D`` and from
``scan_out_lockup_3`` to ``scan_out[3]``.  The least slack that a late
``pclk`` uses up is the scan output latch's borrow left at SS, 4,615.4 ps,
and the least that an early ``pclk`` uses up is the first latch's setup at
SS, 4,717.8 ps, so 4.6 ns each way stays allowed.  The same reading on
top-o's sign-off outputs gives the table's earlier figures but for the
last row: 5,526.3 ps at SS, where the table had given 5,818.2 ps for the
port path's setup.  That row bounds neither direction.

Project checks
--------------

The project's checks ran on the netlists of top-q and s19 at commit
ad90f7e: ``make -k check-scan check-reset check-figures``,
``check-flat-timing check-clock-tree check-timing-model``, and ``check-ir
check-power check-bist check-rate``.  ``check-proofs`` had passed on the
same RTL at commit 52c0336.  All passed but ``check-rate``, whose figures
are unchanged (``rate.rst``).  ``make check-floorplan-top`` passed on
top-q's placement and ``make equivalence-top`` proved its routed netlist
equal to the RTL.

=================================== =====================================
check                               top-q and s19
=================================== =====================================
flat timing, SS and FF              setup +21.7 ps, hold +9.8 ps at FF
clock tree, flat                    insertion 480.1 ps at SS, skew 75.7,
                                    64.1 and 62.1 ps at SS, TT and FF
timing model against flat           8.6 ps at most (``apb_*`` setup at SS)
added drop at 1.25 x full load      VDD 2.34%, VSS 2.03%
power, standard cells               idle 7.3% and quarter load 24.8% of
                                    123.3 mW at full load
memory BIST on both final netlists  4 runs passed
scan shift                          8 chains of 5,546 or 5,547 at the top,
                                    4 of 1,812 in the partition, also with
                                    ``pclk`` 4.6 ns late and early
=================================== =====================================

``make check-faults`` was not run again: its faults are made from the
same checks, and the one new check, the rate's tabulation, was seen to
fail on its own bad inputs (``checks.rst``).
