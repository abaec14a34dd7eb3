Run top-c: the top's global route at its causes, one ECO stage, both levels from a clean build
==============================================================================================

Global route
------------

Run top-a's route stage left 4,272 tracks of global-route overflow on 2,659
gcell edges, and the detailed router, the ECO and seven tries of a fix
stage cleared the markers that followed (``top_b.rst``).  Its congestion
report and the nets in it gave three causes.

.. image:: ../doc/images/wfp_top_congestion_top_a.png
   :width: 320

Overflow of run top-a's route stage, yellow for one track over and red for
five or more.  It lies at the top of the vertical channel, along the
channel, and where the channel crosses the horizontal one.

- **Repeaters in the channels.**  The placement's design repair buffered the
  1,050 nets that cross a partition row: the south row's beats from the
  crossbar, and the north row's row words to the merge.  A repeater cannot
  stand over a partition, so legalization moved about 1,700 of them into the
  channels (698 of them slew buffers in the vertical channel alone), and
  the router drew the nets through the channel mouths to reach them.  On M7
  over the partition such a net needs no repeater: 130 um of M7 is about
  1.6 kOhm and 19 fF.  The placement now holds these nets from buffering,
  and the tree's hold repair is the first to touch them.
- **Slice ports crowded to the middle.**  The pin placer sees no cells at
  the floorplan, so it put each slice's 325 ports into about 25 um of its
  67.5 um quarter, on the side nearer the die's middle (``slc1`` and
  ``slc2`` ended 5 um apart).  The four slices' response logic and the
  crossbar followed them into the middle of the north strip.  The ports
  are now spread evenly over their quarter, request first and then
  response, bits in order.
- **Reserve on the upper layers.**  M6 and M7 kept 25% of their tracks
  back, as the pin layers do.  In the north strip M4 overflowed while M6
  had room.  They now keep 10%, since they hold no cell pins.

The repaired netlist is also routed anew rather than incrementally: on the
same placement the incremental route after the repairs left 295 tracks, a
new route 75.

Trials, each on the same synthesis and floorplan unless the change says
otherwise.  "First" is the first global route, "repaired" the route after
the route stage's repairs, in tracks (t) or gcell edges (e).

===== ====================================================== ======= ================== ==============
trial change                                                 first   repaired           setup repaired
===== ====================================================== ======= ================== ==============
top-a as committed before                                    4,272 t not judged         -23.2 ps
g1    crossing nets held from buffering                      515 t   1,471 t (incr.)    -6.4 ps
g2    g1 and the slice ports spread                          71 t    343 t (incr.)      -16.0 ps
g3    g2 with routability-driven placement                   4,204 t not judged         -23.4 ps
g4    g2 and output ports' own buffers at placement          154 t   75 t, 67 e (new)   +7.1 ps
g5    g4 with a placement density of 0.5                     243 t   233 t, 181 e (new) -14.5 ps
g6    g4 with one site of padding on the crossbar and walker 93 t    185 t, 133 e (new) +5.5 ps
g7    g4, M6 and M7 at 10%                                   47 t    30 t, 26 e (new)   +5.6 ps
g8    g7 and M4, M5 at 20%                                   48 t    57 t, 50 e (new)   +3.1 ps
g10   g4, M6 and M7 at 5%                                    62 t    49 t, 43 e (new)   +3.9 ps
g11   g7 with the north strip 2.16 um taller                 76 t    83 t, 76 e (new)   +0.4 ps
g12   g7 with 40% density screens at the two hot spots       42 t    46 t, 42 e (new)   +4.0 ps
g13   g7 with 25% density screens                            42 t    147 t, 127 e (new) -5.2 ps
top-c g7 as committed, the route stage as it now runs        47 t    45 t, 39 e         +4.4 ps
===== ====================================================== ======= ================== ==============

.. image:: ../doc/images/wfp_top_congestion_top_c.png
   :width: 320

Overflow of run top-c's route stage after its repairs, on the same scale:
45 tracks on 39 gcell edges, at the junction of the west and north strips
and in the crossbar west of the vertical channel's mouth.

Trial g9 (g7 with 150 rounds of rip-up in place of 50) gave g7's figures.

The overflow is down from 4,272 tracks to 45, and every edge left over
the adjusted capacity still has free tracks.  The route stage's detailed
router then left no marker, in 272 s where top-a's took 656 s, and routed
setup read +13.9 ps at SS where top-a's read -11.6 ps.  What remains lies in two
places: the junction of the west and north strips (x = 48 um, y = 293 to
308 um), through which every signal between them passes north of
partition 0, and the crossbar in the north strip west of the vertical
channel's mouth (x = 160 to 178 um).  A taller north strip, density
screens and padding did not lower it, and routability-driven placement
raised the wire length by 37%.  The target of no overflow is not met; the
route stage records what is left and the detailed router clears it.

ECO stage
---------

The top's ECO and fix stages are one make stage, ``5_1_eco``.  It extracts
first and then reads the constraints, so that the port budgets count from
the extracted tree.  It repairs slew by driving pin, then setup by sizes
and hold, legalizes only the changed cells with all others held, and
routes only their nets.  Slew is checked again on the new wires, twice at
most.  The procedures it shares with the route stages are in
``flow/lib/routed.tcl``: the slew repair no longer buffers a partition's
first output in place of the pin that is over the bar, the changed cells
are scanned once, and ``close_routed_stage`` closes every routed stage of
both levels.  The route stage now repairs slew drivers on the global
routes, at 280 ps, before routing, and the output ports whose driver also
feeds logic get their buffer at placement.

Clean build
-----------

Both levels were built from an empty build folder with the threads pinned
(the flow at 4, sign-off at ``-j 8``).  The partition's layout, views and
sign-off (run s10) came from commit 4336537.  Its layout and views are
byte-equal to those of run s8, and its sign-off passed in every mode.  The
top's first two builds were judged and stopped early, each on a fault of
the new output-port buffers found by sign-off's structure checks:

- At commit 5f4ccd9 the buffer and its output net were both named
  ``port_output_N``.  The netlist then held a wire and an instance of one
  name, and sign-off's power and IR checks stopped when synthesis read it.
- At commit 7775a02 the net that the port left still bore the port's name.
  Written out again from the DEF, it became the port, so each buffer's input
  and output were one net: 35 loops and 35 ports with two drivers.  Moving
  the driver and logic to a new net instead gave another placement whose
  tree spread the strips' arrivals over 120 ps (routed setup -208 ps, hold
  -96 ps at FF), so that build was stopped at its route stage.  The net is
  now renamed, and the placement is the first build's.

The third build, commit adb859e, is run top-c.  Its stages up to the
stitch came from the first build, whose inputs they share.

============================ ==================== ======================
step                         wall time            notes
============================ ==================== ======================
partition, synthesis to      148 s                4 threads
views
partition sign-off (s10)     1,350 s              ``-j 8``
top floorplan to stitch      147 s                first build
top placement                168 s
top clock tree               82 s
top route                    222 s
top ECO                      234 s                three passes, no marker
top final and GDS            83 s
top views, three corners     50 s
============================ ==================== ======================

Sign-off of top-c
-----------------

The whole sign-off of top-c was stopped after 18 checks, once electrical
had failed: lock, rebuilt, size, placement, structure, design, grid,
equiv, rtl, bench, macros, crossings, coverage, parasitics, slack, corners
and lvs passed.  Slack passed in every mode and corner.  Slew failed on 46
of partition 3's inputs, all in every mode::

   fail slew/func/SS: 46 pins over; worst u_part3/beat_data[46] 0.9096 ns (at most 0.3198),
        u_part3/beat_data[42] 0.7763 ns (at most 0.3197)

They are 42 bits of the first slice of partition 3's beat (bits 0 to 63
lie at the east end of the mirrored partition), three bits of its slot,
its valid and its half.  The crossbar's registers for them sat above
partition 0, near the first slice's ports, 174 um west of their pins.  So
each net ran along the north strip and then 140 um down M7: 331 um and
73 fF on ``u_part3/beat_data[46]``, which reads 856 ps in the flow's
timer too.  The flow never repaired them, because the timer's slew check
passes over a block's input pins; the route stage only upsized the
driver, to ``BUFx24``.  Such an input now gets a repeater in the north
strip, straight above its pin, before routing and again after extraction
(commit 6266008), which makes each half of the net short.

Run top-d
---------

Run top-d is top-c's flow with the crossing repeaters (commits 6266008 and
the second repeater after it), built again from the floorplan in the same
build folder.  The route stage gave 70 of partition 3's inputs a repeater
above the pin, 67 of them a second one half way along the strip, and the
ECO 12 more after extraction.

=============================== ============== ==============
figure, flow's own timing       top-c          top-d
=============================== ============== ==============
global route after the repairs  45 t, 39 e     41 t, 36 e
routed setup, SS                +13.9 ps       +15.7 ps
after the ECO, setup SS         +17.9 ps       +18.6 ps
after the ECO, hold FF          +10.7 ps       +10.4 ps
router markers after the ECO    0              0
top flow, placement to GDS      749 s          600 s
=============================== ============== ==============

Its whole sign-off (commit cb2a2b5, ``-j 8``, with ``--record``) passed
every check, SIGNOFF PASS with 30 checks in 5,506 s.  Mutants took 3,416 s
of it on a loaded machine.

=============================== ============== ==============
figure, sign-off                top-b          top-d
=============================== ============== ==============
setup, SS                       +8.5 ps        +25.7 ps
hold, FF                        +9.2 ps        +4.2 ps
worst slew                      288.4 ps       292.1 ps
static drop, VSS and VDD        1.75%, 1.56%   1.75%, 1.56%
port-register skew              36.3 ps        36.9 ps
wire length                     1,007,880 um   954,790 um
mutants, all and control        27, 14         29, 16
=============================== ============== ==============

The project's own checks on its netlists (with s10's):

- scan shift through all eight chains, reset, the floorplan figures, the
  mutant proof, the timing model against flat timing, the added IR drop
  (VSS 2.46%, VDD 2.23% at 1.25 x) and the three power measurements
  passed, and the routed netlist was proved equal to the RTL;
- flat timing missed hold in shift at FF on ``scan_out[3]``, -16.9 ps,
  where sign-off reads +25.3 ps on the same output.  The flat session runs
  in the layout tool's timer, which takes the reference register's late
  arrival for an output's hold (``hold_probe.rst``);
- the flat clock tree check missed skew at SS by 2.4 ps: 102.4 ps from a
  merge register to ``u_regs``, against 100 ps (74.3 ps at FF).

Both misses stand in ``signoff/pending``.
