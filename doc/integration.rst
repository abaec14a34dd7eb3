Valencia-WFP integration notes
==============================

``wfp_top`` is placed once per core, between the core's matrix engine on its
south edge and the channel to the core's four cache slices on its north edge.
It is a hard block in ASAP7 with one supply pair, and it holds four copies of
the hardened partition ``wfp_part`` and 26 SRAM macros.  Its ports, registers
and formats are specified in "Valencia-WFP interface", and its views in
"Valencia-WFP views for integration".

The figures below come from the layouts signed off last, run top-b for the top
and runs s8 and s9 for the partition, and each names its run.  The next run
keeps the outline, the side and layer of every pin and the supply, so only
figures that name a run are to be renewed.

Block
-----

========================== ==========================================================
item                       as built
========================== ==========================================================
``wfp_top`` die            322.272 x 343.44 um, 110,681 um2, core 317.952 x 339.12 um
                           (run top-b)
``wfp_part`` die           129.168 x 127.44 um, 16,461 um2 (run s8)
partitions                 2 x 2 array in the north-east, vertical channel 11.688 um,
                           horizontal channel 10.8 um
north strip, 47.52 um high slice response buffers and crossbar
south strip, 25.92 um high merge, and the command and tile ports
west strip, 47.52 um wide  walker, command queue, APB slave and registers, BIST
                           controller, reset synchronizers and the two pointer macros
SRAM macros                four ``fakeregfile_128x64`` and two ``fakeram7_64x256`` in
                           each partition, two ``fakeram7_256x32`` at the top
cells                      65,789 placed at the top level (run top-b)
========================== ==========================================================

================================= =============== =========== ==========
instance                          origin (um)     orientation place
================================= =============== =========== ==========
``u_part0``                       49.68, 166.32   R0          north-west
``u_part1``                       190.536, 166.32 MY          north-east
``u_part2``                       49.68, 28.08    R0          south-west
``u_part3``                       190.536, 28.08  MY          south-east
``u_ptr_buffer.u_ptr_even.u_mem`` 38.88, 116.64   R0          west strip
``u_ptr_buffer.u_ptr_odd.u_mem``  38.88, 162.0    R0          west strip
================================= =============== =========== ==========

The east column is mirrored so that all four partition clock pins face the
vertical channel.  Sign-off times the ``func``, ``bist`` and ``shift`` modes
at three corners, with 5% on-chip variation on cells and nets, 10% on the
macros, whose kit views are typical only, and an uncertainty of 25 ps for
setup and 8 ps for hold.

================ ============= ======================== ====================
corner           conditions    setup WNS, func and bist hold WNS, every mode
================ ============= ======================== ====================
SS (``slow``)    0.63 V, 100 C +8.5 ps                  +31.7 ps
TT (``typical``) 0.70 V, 25 C  +127.9 ps                +18.3 ps
FF (``fast``)    0.77 V, 0 C   +195.2 ps                +9.2 ps
================ ============= ======================== ====================

The slacks are those of sign-off in run top-b.

Pins
----

Signal pins are 0.024 x 0.084 um shapes on M5 on the north and south edges and
0.084 x 0.024 um shapes on M4 on the west edge, each with its centre 0.042 um
inside the die.  The east edge has no pins.  The M4 and M5 tracks are 0.048 um
apart, and the pins keep at least one free track between them.

===== ===== ===== ========== ============ ============================================
edge  pins  layer extent     spacing,     ports
                  (um)       least and
                             mean (um)
===== ===== ===== ========== ============ ============================================
north 1,300 M5    x 86.028   0.096, 0.152 ``slc0_*`` to ``slc3_*``
                  to 283.308
south 1,135 M5    x 2.220 to 0.096, 0.251 ``cmd_*`` at x 2.220 to 49.644,
                  287.340                 ``tile_data[511:0]`` at 49.836 to 127.212,
                                          the tile controls at 164.748 to 165.132,
                                          ``clk``, ``tile_data[1023:512]`` at 210.540
                                          to 287.340
west  109   M4    y 2.220 to 0.096, 3.139 ``apb_*``, ``pclk``, ``presetn``, ``rst_n``,
                  341.196                 ``scan_*``, ``test_mode``
===== ===== ===== ========== ============ ============================================

The table is read from the final DEF of run top-b.  The tile halves lie under
the partition columns that fill them, partitions 0 and 2 filling bits 511:0
and partitions 1 and 3 bits 1023:512.

=================================== ===== ===== ====================
port                                edge  layer position (um)
=================================== ===== ===== ====================
``clk``                             south M5    x 184.236
``pclk``                            west  M4    y 278.124
``presetn``                         west  M4    y 297.708
``rst_n``                           west  M4    y 299.532
``scan_en``                         west  M4    y 161.580
``test_mode``                       west  M4    y 219.756
``scan_in[3:0]``, ``scan_out[3:0]`` west  M4    y 230.220 to 231.276
``scan_in[7:4]``, ``scan_out[7:4]`` west  M4    y 91.980 to 93.036
=================================== ===== ===== ====================

Each slice has a quarter of the partition array's width on the north edge,
67.5 um, slice 0 in the west.  From the next run on, the floorplan script
(``flow/wfp_top/floorplan.tcl``) spreads each slice's 325 ports evenly over
its quarter, west to east, request first and then response, and each bus in
bit order from bit 0.  The order within a quarter is ``req_valid``,
``req_ready``, ``req_tag``, ``req_addr``, ``rsp_valid``, ``rsp_ready``,
``rsp_last``, ``rsp_tag`` and ``rsp_data``.  The step is 0.208 um, and each
pin is moved to the nearest M5 track, so neighbours stand 0.192 or 0.240 um
apart.

Run top-b still has the crowded placement that the pin placer chose, with bits
out of order.  Slices 0, 2 and 3 lie in 31.1 um of their quarters at the least
spacing, and slice 1 spans its quarter with most of its data pins in the 25 um
at its east end.  The slice ports' positions in the abstract of run top-b are
therefore not the final ones.

===== ================== ================== ====================== =======================
slice quarter, x (um)    run top-b, x (um)  next run, request (um) next run, response (um)
===== ================== ================== ====================== =======================
0     49.680 to 117.180  86.028 to 117.132  49.788 to 61.644       61.836 to 117.084
1     117.180 to 184.680 117.228 to 184.620 117.276 to 129.132     129.324 to 184.572
2     184.680 to 252.180 184.716 to 215.820 184.764 to 196.620     196.812 to 252.060
3     252.180 to 319.680 252.204 to 283.308 252.300 to 264.108     264.348 to 319.596
===== ================== ================== ====================== =======================

The next run's columns are worked out from the script's rule on the same
outline.  The positions that count are those in that run's abstract.

Clock entry
-----------

``clk`` enters on the south edge at the foot of the vertical channel.  Its
trunk runs up the channel to the crossing of the two channels at y = 160.9 um
and branches there to the four partition clock pins, the three strips and the
pointer macros.  ``pclk`` enters on the west edge, and its tree is delayed at
its root toward the mean arrival of the ``clk`` registers, because the tester
drives both clocks from one source in shift.  ``clk`` runs at 888.889 ps
(1.125 GHz) and ``pclk`` at 10 ns or slower, asynchronous to ``clk``.  In
``shift`` both run at 10 ns.

Every port budget counts from the mean clock arrival at the top's own
registers, the partitions left out.  Sign-off's constraints name the register
whose arrival is nearest that mean in each corner and give every port delay
relative to its clock pin.  In run top-b that register's arrival equals the
mean over the top's 15,160 ``clk`` registers to within 0.1 ps.

====== ============= ============== =============== ============== ========
corner ``clk`` mean, ``clk`` range, ``clk``, every  ``clk`` skew,  ``pclk``
       top registers top registers  flop and macro, every flop and mean
                                    latest          macro
====== ============= ============== =============== ============== ========
SS     517.3         495.7 to 554.2 567.3           83.8           490.2
TT     395.4         376.3 to 422.4 434.3           66.7           346.6
FF     326.1         308.1 to 347.9 358.6           57.2           266.6
====== ============= ============== =============== ============== ========

All figures are in ps from the clock port, for a rising edge.  The first two
columns and ``pclk`` are from the timing folders of sign-off of run top-b, the
same in every mode.  The reference registers there are
``u_walker.u_decode.d3_base_next[35]`` at SS,
``u_merge.g_part[3].g_lo[1].word[85]`` at TT and
``u_merge.g_part[0].g_lo[1].word[39]`` at FF.  The latest arrival and the skew
over all 44,194 ``clk`` sinks of both levels are those of
``make check-clock-tree`` on run top-b, against limits of 595 ps and 100 ps.
The skew between the top's port registers is 36.3 ps at SS in sign-off of run
top-b, against a limit of 44.4 ps.

The engine and the slices must clock their interface registers at the mean
arrival of the same corner, within the same skew, or the port budgets below no
longer hold.  The timing models carry the insertion inside the block in every
arc, as "Valencia-WFP views for integration", section "Timing models",
describes.

Port drivers, loads and budgets
-------------------------------

Sign-off and the constraints assume that every input is driven by
``BUFx4_ASAP7_75t_R`` and that every output drives 10 fF.  The driving side
must not be weaker and the load must not be heavier.  Each budget below is the
delay that the outside world takes, counted from the mean clock arrival.  An
input budget is the latest time after it at which the input is stable at the
pin, and an output budget is the time that the receiver needs after the pin,
its own setup included.  The minimum delay is 0 on every port, so the engine
and the slices give their own hold margin at the boundary.  The budgets are
also given in "Valencia-WFP interface", section "Port timing".

============================================ ===== ======== =========== ============ ==========
ports                                        edge  clock    inputs (ps) outputs (ps) modes
============================================ ===== ======== =========== ============ ==========
``slc*_req_ready``, ``slc*_rsp_valid``,      north ``clk``  400         400          every mode
``slc*_rsp_data``, ``slc*_rsp_tag``,
``slc*_rsp_last`` in; ``slc*_req_valid``,
``slc*_req_addr``, ``slc*_req_tag``,
``slc*_rsp_ready`` out
``cmd_*``, ``tile_ready`` in; ``cmd_ready``, south ``clk``  330         330          every mode
``tile_*`` out
``apb_*``                                    west  ``pclk`` 4,000       4,000        every mode
``scan_in``, ``scan_out``                    west  ``clk``  400         400          ``func``,
                                                                                     ``bist``
``scan_in``, ``scan_out``                    west  ``clk``  4,000       4,000        ``shift``
============================================ ===== ======== =========== ============ ==========

The scan ports keep the slice ports' budget in ``func`` and ``bist``, because
the partitions' timing models check their scan inputs in every mode.
``scan_en`` and ``test_mode`` are held constant in each mode and have no
budget.  ``rst_n`` and ``presetn`` are bounded by one ``clk`` period (10 ns in
``shift``) to every register, with no hold check.  The crossings between
``clk`` and ``pclk`` are bounded by one ``clk`` period in ``func`` and
``bist`` and are timed as one clock in ``shift``.

Supply and bumps
----------------

The block has one supply pair, VDD and VSS.  Its supply pins are the M9
straps, which run north to south over the whole height, from y = 2.151 to
341.289 um.  VDD and VSS alternate, so each net has a strap every 6.4 um.  M8
and M9 carry no signals, and the abstract obstructs M1 to M9 over the whole
block, so no chip routing passes over it.

===== ====================== ========== ==================== =========================
layer where                  width (um) pitch of a pair (um) joins
===== ====================== ========== ==================== =========================
M5    strips and channels    0.120      2.16                 M1 rails, M6
M6    strips and channels    0.288      4.32                 M5, M7
M7    whole die              0.544      10.8                 M6, partition M6 pins, M8
M8    whole die              2.0        6.4                  M7, M9
M9    whole die, supply pins 2.0        6.4                  M8, bumps
===== ====================== ========== ==================== =========================

The M9 straps of VDD are centred at x = 6.96 + 6.4k um (k = 0 to 48) and those
of VSS at x = 3.76 + 6.4k um (k = 0 to 49).

The block expects a 6 x 6 array of bumps on a 50 um pitch, 18 for each net in
a checkerboard, with pad centres at y = 45.64 + 50j um (j = 0 to 5) and near x
= 34 + 50i um (i = 0 to 5).  The bump at the south-west corner is VDD.  Each
16 um pad lands on the M9 straps of its own net, and sign-off feeds the rail
there at the pad's centre and 6 um north and south of it, at the points listed
in ``signoff/wfp_top.toml``.  At sign-off's full-load power of run top-b,
given under "Power", and 0.70 V, the bumps of each net carry 15.9 mA on
average.

=================== =============== =============== ===== ===================
figure              VDD             VSS             limit source
=================== =============== =============== ===== ===================
static drop at full 1.56% (10.9 mV) 1.75% (12.3 mV) 2.0%  sign-off, run top-b
load, ``wfp_top``
static drop at full 0.23%           0.22%           0.4%  sign-off, run s9
load, ``wfp_part``
both levels at 1.25 2.24%           2.47%           3%    ``make check-ir``,
times full load                                           runs top-b and s9
=================== =============== =============== ===== ===================

The drops are in percent of 0.70 V.  The worst points of the top are in
``u_part3``, at (255.12, 91.104) um for VDD and (255.12, 92.88) um for VSS.
``make check-ir`` adds the two levels' drops, because a partition's supply
pins sit at the end of the top's grid, and scales the sum by 1.25.  The
analysis takes each pad as an ideal source, so the drop in the bumps and the
package is not part of these figures.

Power
-----

``make check-power`` measures the block's power at TT with extracted
parasitics in three bench runs.  Full load (``test=workload``) streams
back-to-back tiles at 75% density with every slice port busy, idle
(``test=idle``) has the port enabled with no commands, and quarter load
(``test=quarter_load``) takes one tile every 64 cycles.  The three are being
run again on the netlists of the release run, whose figures replace those
below.

============ ============== ========================================== =====
measurement  standard cells share of full load                         limit
============ ============== ========================================== =====
full load    67.5 mW        reference, 125.9 mW with 58.4 mW of macros
idle         8.7 mW         6.9%                                       15%
quarter load 31.1 mW        24.7%                                      40%
============ ============== ========================================== =====

These figures are from the routed netlists of runs top-s3 and s8, and the
macro power is the budget given in "Valencia-WFP implementation plan", section
"Power".  ``make check-power`` was not run on the netlists of run top-b.
Sign-off's own analysis of run top-b gives 199.7 mW at full load, 180.1 mW of
it in the macros as their kit models give it, and the static drop above was
computed at that power.

BIST
----

Memory BIST runs March C- on all 26 macros at once, first with a solid
background and then with an alternating one (``0101...`` then ``1010...``).
It is started and read over APB.  ``clk`` and ``pclk`` run as in functional
operation, and the ``bist`` mode is timed at the functional period.  The
registers are specified in "Valencia-WFP interface", section "APB registers".

==== ====================== ========================================================
step access                 action
==== ====================== ========================================================
1    read ``STATUS``        Wait for ``idle`` (bit 0) to be 1.  The queue is then
     (0x008)                empty, every slot released and the tile port drained.
2    write ``CTRL`` (0x004) Sets ``bist_start`` (bit 8) and keeps ``enable`` (bit 0)
     with 0x0000_0101       at 1.  The access ends once the controller has watched
                            ``STATUS.idle`` for eight ``clk`` cycles.  It ends with
                            ``apb_pslverr`` if the port was not idle or BIST was
                            running, and then has no effect.
3    read ``STATUS``        Poll until ``bist_done`` (bit 2) is 1.  ``bist_busy``
                            (bit 1) is 1 during the run.
4    read ``STATUS``,       ``bist_pass`` (bit 3) is 1 when no macro failed.
     ``BIST_FAIL`` (0x020), ``BIST_FAIL[25:0]`` has one bit per failing macro.
     ``BIST_FIRST`` (0x024) ``BIST_FIRST[31]`` is set on a failure, ``[20:16]``
                            gives the lowest failing macro and ``[7:0]`` its first
                            failing address.
==== ====================== ========================================================

A granted start also writes ``CTRL.enable`` from bit 0 when ``apb_pstrb[0]``
is set, so a write of 0x100 with all strobes leaves the command port closed
after the run.  From the start to ``STATUS.bist_done`` takes 5,136 ``clk``
cycles, 4.57 us at 1.125 GHz, and ``cmd_ready`` is low meanwhile.  The run
ends by clearing the fetch state as a core reset does, while the registers and
the results stay, so the engine may send commands again as soon as
``cmd_ready`` rises.  A core reset clears the results.

========== ========================================= ===== ============
macro      instance                                  words address bits
========== ========================================= ===== ============
6p to 6p+3 line buffer ``u_lrb.g_macro[0..3]`` of    128   6:0
           partition p, bits 63:0 to 255:192
6p+4, 6p+5 expanded rows ``u_erb.g_macro[0..1]`` of  64    5:0
           partition p
24         ``u_ptr_buffer.u_ptr_even``, even pointer 256   7:0
           words
25         ``u_ptr_buffer.u_ptr_odd``, odd pointer   256   7:0
           words
========== ========================================= ===== ============

For example, with faults in macros 3, 8, 16 and 23, the first at address 37,
``BIST_FAIL`` reads 0x0081_0108 and ``BIST_FIRST`` reads 0x8003_0025.  The
bench's ``test=bist`` (refused in traffic, refused while a tile is held, then
run when idle) and its two ``test=bist_fault`` runs (faults in four macros
each) show the sequence, in ``tb/wfp_tb_tests.svh``.  Sign-off's gate-level
simulation ran all three on the routed netlist of run top-b, and they passed
from three random start states and from all ones.

Scan
----

The block has eight scan chains from ``scan_in[c]`` to ``scan_out[c]``,
shifted while ``scan_en`` is 1.  ``test_mode`` must be 1 for the whole of
scan.  It opens the test enable of every clock gate and bypasses the reset
synchronizers, so ``rst_n`` and ``presetn`` reach the synchronous resets
straight from their pins, and the tester drives them and holds them steady
while it shifts.  In functional operation ``scan_en`` and ``test_mode`` are
tied to 0.

======= =================================== ===== ==================
chains  path                                flops at ``scan_out``
======= =================================== ===== ==================
0, 1, 3 chain c of ``u_part0``, then of     5,524 the bit shifted in
        ``u_part1``, then a top segment
2       as above                            5,525 its complement
4, 6    chain c - 4 of ``u_part2``, then of 5,524 the bit shifted in
        ``u_part3``, then a top segment
5, 7    as above                            5,525 its complement
======= =================================== ===== ==================

The lengths are those of run top-b, where ``make check-scan`` shifted through
all eight chains.  The kit's scan flop has only an inverted output, so a chain
of an odd number of flops inverts.  A load takes 5,525 cycles, 55.25 us at 100
MHz.

The ``shift`` constraints run ``clk`` and ``pclk`` at 10 ns and hold
``scan_en`` and ``test_mode`` at 1.  Two of the top's segments end on ``pclk``
flops, and the two clocks are timed as one in ``shift``, hold included, so the
tester pulses ``clk`` and ``pclk`` from one source on the same edge.  In run
top-b sign-off gives ``shift`` +5,566.6 ps of setup at SS and +59.9 ps of hold
at the scan outputs at FF.

Reset
-----

``rst_n`` is the core reset and ``presetn`` the APB reset, both active low.
Each is asserted asynchronously and must be held low for at least three cycles
of its own clock, with that clock running, because every register behind the
synchronizers has a synchronous reset.  They may be released in any order and
asynchronously to the clocks.  Eight two-stage synchronizers release them.

======================================= ======== =========== ===========================================
synchronizer                            clock    input       drives
======================================= ======== =========== ===========================================
``u_core_reset_sync``                   ``clk``  ``rst_n``   the registers, the BIST controller, and the
                                                             walker, crossbar and partitions
``g_slice_reset[k].u_reset_sync``, four ``clk``  ``rst_n``   slice buffer ``k``
``u_south_reset_sync``                  ``clk``  ``rst_n``   the command queue and the merge
``u_apb_reset_sync``                    ``pclk`` ``presetn`` the APB slave
``u_core_reset_pclk_sync``              ``pclk`` ``rst_n``   the ``pclk`` half of the register handshake
======================================= ======== =========== ===========================================

After ``rst_n`` rises, ``cmd_ready`` and every ``slc*_rsp_ready`` are first
high at the fifth rising edge of ``clk`` after the edge that first samples
``rst_n`` high.  A core reset is also a reset of the slices' response state
for this port.  While ``rst_n`` is low, each slice drops every response still
owed to the port and never returns one, after the reset, to a request accepted
before it.  The port drops a response whose tag is not outstanding and sets
``ERROR.protocol``, but it cannot tell an old response from a new one that
reuses its tag.  An APB reset alone leaves fetching, the registers and BIST
running.

Deliverables
------------

``make views`` builds both levels' views from their final layouts into
``build/views/wfp_top`` and ``build/views/wfp_part``, as "Valencia-WFP views
for integration" describes.  The release notes give the SHA-256 of each
delivered file.

====================== ======================================== =====================
file                   contents                                 built by
====================== ======================================== =====================
``LEVEL.gds``          final layout, the partitions merged into ``make finish-part``,
                       the top's                                ``make finish-top``
``LEVEL.lef``          abstract with outline, signal pins, M9   ``make views-part``,
                       (top) or M6 (partition) supply pins and  ``make views-top``
                       obstructions
``LEVEL_slow.lib``,    timing model of each corner              as the LEF
``LEVEL_typical.lib``,
``LEVEL_fast.lib``
``LEVEL_CORNER.spef``  parasitics of the routed metal, those    as the LEF
                       the models were written on
``LEVEL.v``            final netlist with scan, without taps    ``make views-part``,
                       and fill                                 ``make finish-top``
``LEVEL.func.sdc``,    constraints of each mode, and those the  copied from
``LEVEL.bist.sdc``,    models were written from                 ``constraints/``
``LEVEL.shift.sdc``,
``LEVEL.views.sdc``
====================== ======================================== =====================

The LEF and Liberty of both levels are also committed in ``views/``, and
sign-off checks that they equal the ones built from its layout.  The views
built so far come from the layouts of runs top-b and s8, and the release run's
replace them.

Limitations and open items
--------------------------

- Against sign-off's extraction, the top's timing model reads hold up to
  22.9 ps lower and early clock-to-output up to 16.2 ps lower than flat
  timing.  Keep about 23 ps of hold margin at the top's ports.  The typical
  models are not compared.
- The models' SDC gives no driving cell, load, derate, uncertainty or
  exception, and sets no case analysis, so integration brings its own and
  the arcs cover every mode.  The request address bits 5:0 of each slice
  port are constant and have no arcs.
- The mode SDCs source sign-off's SDC helper for ``at_mean_arrival``,
  which the receiving flow has to provide or replace.
- The ``fakeram7`` and ``fakeregfile`` macros have no layout and stay empty
  cells in both GDS files.  They have typical timing only, which every
  corner's model uses.
- The slice ports of run top-b are crowded and out of bit order, and they
  move in the next run as described under "Pins".
- The power figures come from the netlists of runs top-s3 and s8 and are
  being measured again.
- The flow's timer and sign-off's differ at FF in ``shift``.  On top-a's
  netlist the flow's timer read the capture clock of ``scan_out[2]`` 46.6 ps
  later than sign-off's.  In run top-b that path has a port buffer, and
  ``make check-flat-timing`` passes hold at FF with +9.2 ps.
- The ECO stage's slew pass still buffers a partition's first output at a
  place the tool picks, and the fix stage removes those buffers afterwards.
