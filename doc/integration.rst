Valencia-WFP integration notes
==============================

``wfp_top`` is placed once per core, between the core's matrix engine on its
south edge and the channel to the core's four cache slices on its north edge.
It is a hard block in ASAP7 with one supply pair, and it contains four copies
of the hardened partition ``wfp_part`` and 26 SRAM macros.  ``clk`` runs at
1.125 GHz.  Its ports, registers and formats are specified in "Valencia-WFP
interface", and its views in "Valencia-WFP views for integration".

The layout described here is that of runs s19 and top-q, whose views
``views/`` holds.  Both levels were built in a build folder that started
empty, the top at commit 2a87676, and both passed sign-off
(``runs/top_p.rst``).  The partition's layout equals that of runs s17 and
s18.  The block's outline, partitions, macros, cell counts and pin
positions, and the clock, drop, power, scan and test figures below are
those of top-q and s19 unless a figure names another run.  Where a figure
differs from ``views/wfp_top.lef``, the abstract holds.  The runs are
listed in ``runs/README.rst``.

Block
-----

.. image:: images/wfp_top_route.png
   :width: 420

The top as routed in run top-q, and the partition in run s17 (equal to s18
and s19).

========================== ==========================================================
item                       as built
========================== ==========================================================
``wfp_top`` die            320.544 x 347.76 um, 111,472 um2, core 108,604 um2
``wfp_part`` die           129.168 x 127.44 um, 16,461 um2, core 15,371 um2
partitions                 2 x 2 array in the north-east, vertical channel 11.664 um,
                           horizontal channel 10.8 um
north strip, 47.52 um high slice response buffers and crossbar
south strip, 30.24 um high merge, and the command and tile ports
west strip, 45.792 um wide walker, command queue, APB slave and registers, BIST
                           controller, reset synchronizers and the two pointer macros
SRAM macros                four ``fakeregfile_128x64`` and two ``fakeram7_64x256`` in
                           each partition, two ``fakeram7_256x32`` at the top
cells, top level           44,053 after synthesis, cell area 10,486 um2, partitions
                           not counted
cells, partition           25,390 after synthesis, cell area 5,243.7 um2
========================== ==========================================================

================================= =============== =========== ==========
instance                          origin (um)     orientation place
================================= =============== =========== ==========
``u_part0``                       47.952, 170.64  R0          north-west
``u_part1``                       188.808, 170.64 MY          north-east
``u_part2``                       47.952, 32.4    R0          south-west
``u_part3``                       188.808, 32.4   MY          south-east
``u_ptr_buffer.u_ptr_even.u_mem`` 37.152, 120.96  R0          west strip
``u_ptr_buffer.u_ptr_odd.u_mem``  37.152, 166.32  R0          west strip
================================= =============== =========== ==========

The origins are those of the final DEF of run top-q.  The east column is
mirrored so that all four partition clock pins face the vertical channel.

Timing
------

Sign-off times the ``func``, ``bist`` and ``shift`` modes at three corners,
with 5% on-chip variation on cells and nets, 10% on the macros, whose kit
views are typical only, and a clock uncertainty of 25 ps for setup and 8 ps
for hold.

================ ============= ==============
corner           conditions    Liberty suffix
================ ============= ==============
SS (``slow``)    0.63 V, 100 C ``_slow``
TT (``typical``) 0.70 V, 25 C  ``_typical``
FF (``fast``)    0.77 V, 0 C   ``_fast``
================ ============= ==============

============================================ ===================== ====== ===========================
figure                                       result                limit  source
============================================ ===================== ====== ===========================
setup WNS at SS, ``wfp_top``                 +22.5 ps              0      sign-off, top-q
hold WNS, ``wfp_top``, any corner or mode    +9.8 ps at FF         0      sign-off, top-q
setup WNS at SS, ``wfp_part``                +49.4 ps              0      sign-off, s19
hold WNS, ``wfp_part``, any corner           +11.4 ps              0      sign-off, s19
worst slew, ``wfp_top``                      296.9 ps              320 ps sign-off, top-q
setup at SS, flat across both levels         +21.7 ps              0      ``make check-flat-timing``,
                                                                          top-q and s19
hold, flat across both levels                +9.8 ps at FF         0      ``make check-flat-timing``,
                                                                          top-q and s19
============================================ ===================== ====== ===========================

Flat timing reads the scan outputs' hold lower than sign-off does, as
described under "Limitations and open items".  Both pass.

Pins
----

Signal pins are 0.024 x 0.084 um shapes on M5 on the north and south edges
and 0.084 x 0.024 um shapes on M4 on the west edge.  Each shape touches the
die edge, with its centre 0.042 um inside.  The east edge has no pins.  The
M4 and M5 tracks are 0.048 um apart, and neighbouring pins keep at least one
free track between them.

===== ===== ===== ========== ============ ============================================
edge  pins  layer extent     spacing,     ports
                  (um)       least and
                             mean (um)
===== ===== ===== ========== ============ ============================================
north 1,300 M5    x 48.060   0.192, 0.208 ``slc0_*`` to ``slc3_*``
                  to 317.868
south 1,135 M5    x 2.220 to 0.096, 0.250 ``cmd_*`` at x 2.220 to 43.980,
                  285.804                 ``tile_data[511:0]`` at 59.820 to 127.020,
                                          the tile controls at 163.020 to 163.404,
                                          ``clk``, ``tile_data[1023:512]`` at 220.428
                                          to 285.804
west  109   M4    y 2.220 to 0.096, 3.179 ``apb_*``, ``pclk``, ``presetn``, ``rst_n``,
                  345.516                 ``scan_*``, ``test_mode``
===== ===== ===== ========== ============ ============================================

The positions are read from the abstract of run top-q
(``views/wfp_top.lef``).  The tile halves lie under the partition columns
that fill them.  Partitions 0 and 2 fill bits 511:0 and partitions 1 and 3
bits 1023:512.

=================================== ===== ===== ====================
port                                edge  layer position (um)
=================================== ===== ===== ====================
``clk``                             south M5    x 182.508
``pclk``                            west  M4    y 270.828
``presetn``                         west  M4    y 302.508
``rst_n``                           west  M4    y 307.020
``scan_en``                         west  M4    y 165.516
``test_mode``                       west  M4    y 222.636
``scan_in[3:0]``, ``scan_out[3:0]`` west  M4    y 234.156 to 235.212
``scan_in[7:4]``, ``scan_out[7:4]`` west  M4    y 95.916 to 96.972
=================================== ===== ===== ====================

Each slice has a quarter of the partition array's width on the north edge,
67.5 um, slice 0 in the west.  Its 325 ports are spread evenly over the
quarter from west to east, request first and then response, and each bus is
in bit order from bit 0.  The order within a quarter is ``req_valid``,
``req_ready``, ``req_tag``, ``req_addr``, ``rsp_valid``, ``rsp_ready``,
``rsp_last``, ``rsp_tag`` and ``rsp_data``.  Each pin sits on the M5 track
nearest a 0.208 um step, so neighbours stand 0.192 or 0.240 um apart.

===== ================== ================== ===================
slice quarter, x (um)    request, x (um)    response, x (um)
===== ================== ================== ===================
0     47.952 to 115.452  48.060 to 59.916   60.108 to 115.356
1     115.452 to 182.952 115.548 to 127.404 127.596 to 182.844
2     182.952 to 250.452 183.036 to 194.892 195.084 to 250.332
3     250.452 to 317.952 250.572 to 262.380 262.620 to 317.868
===== ================== ================== ===================

The slice positions are those of the top-q abstract.

Clock entry
-----------

``clk`` enters on the south edge at the foot of the vertical channel.  Its
trunk runs up the channel to the crossing of the two channels and branches
there to the four partition clock pins, the north and south strips, and a
trunk buffer at the west end of the horizontal channel that feeds the west
strip and the pointer macros.  ``pclk`` enters on the west edge, and its tree is delayed at its
root toward the mean arrival of the ``clk`` registers, because the tester
drives both clocks from one source in shift.  ``clk`` runs at 888.889 ps and
``pclk`` at 10 ns or slower, asynchronous to ``clk``.  In ``shift`` both run
at 10 ns.

The top's timing models give this insertion for a rising edge at the ``clk``
port with no transition time.

=========== ================ =============== ===============
model       insertion, early insertion, late minimum period
=========== ================ =============== ===============
``slow``    385.6 ps         462.2 ps        796.9 ps
``typical`` 293.1 ps         356.3 ps        557.2 ps
``fast``    238.9 ps         300.5 ps        438.9 ps
=========== ================ =============== ===============

The models are the committed ``views/wfp_top_*.lib``, written from the
final layout of run top-q on the open extractor's parasitics.  The
insertions are the first entries (zero transition) of the ``clk`` pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the period is
its ``minimum_period``.

=========================================== ===================== ======= ==========================
figure                                      result                limit   source
=========================================== ===================== ======= ==========================
latest ``clk`` arrival at any flop or macro 480.1 ps at SS        595 ps  ``make check-clock-tree``,
                                                                          top-q and s19
``clk`` skew over all flops and macros      75.7 ps at SS, 64.1   100 ps  ``make check-clock-tree``,
                                            ps at TT, 62.1 ps at          top-q and s19
                                            FF
skew between the top's port registers       19.1 ps               44.4 ps sign-off, top-q
=========================================== ===================== ======= ==========================

Each port budget counts from the mean clock arrival at the top's own port
registers, the partitions left out.  In each mode and corner sign-off's
constraints call ``at_mean_arrival`` for ``clk`` and for ``pclk``, which
names the register whose arrival is nearest that mean, and give each port
delay relative to that register's clock pin.  The engine and the slices must
clock their interface registers at the mean arrival of the same corner,
within the port-register skew, or the port budgets below no longer hold.
The timing models carry the insertion inside the block in each arc, as
"Valencia-WFP views for integration", section "Timing models", describes.

Port drivers, loads and budgets
-------------------------------

Sign-off and the constraints assume that all inputs are driven by
``BUFx4_ASAP7_75t_R`` and that all outputs drive 10 fF.  The driving side
must not be weaker and the load must not be heavier.  Each budget below is
the delay that the outside world takes, counted from the mean clock arrival.
An input budget is the latest time after it at which the input is stable at
the pin, and an output budget is the time that the receiver needs after the
pin, its own setup included.  The minimum delay is 0 on all ports, so the
engine and the slices give their own hold margin at the boundary.  The
budgets are also given in "Valencia-WFP interface", section "Port timing".

========================= ===== ======== =========== ============ ==================
ports                     edge  clock    inputs (ps) outputs (ps) modes
========================= ===== ======== =========== ============ ==================
``slc*``                  north ``clk``  400         400          every mode
``cmd_*``, ``tile_*``     south ``clk``  330         330          every mode
``apb_*``                 west  ``pclk`` 4,000       4,000        every mode
``scan_in``, ``scan_out`` west  ``clk``  400         400          ``func``, ``bist``
``scan_in``, ``scan_out`` west  ``clk``  4,000       4,000        ``shift``
========================= ===== ======== =========== ============ ==================

The scan ports keep the slice ports' budget in ``func`` and ``bist``, because
the partitions' timing models check their scan inputs in every mode.
``scan_en`` and ``test_mode`` are held constant in each mode and have no
budget.  ``rst_n`` and ``presetn`` are bounded by one ``clk`` period (10 ns in
``shift``) to all registers, with no hold check.  The crossings between
``clk`` and ``pclk`` are bounded by one ``clk`` period in ``func`` and
``bist`` and are timed as one clock in ``shift``.

Supply and bumps
----------------

The block has one supply pair, VDD and VSS.  Its supply pins are the M9
straps, which run north to south over the whole height, from y = 2.151 to
345.609 um.  VDD and VSS alternate, so each net has a strap every 6.4 um.
The VDD straps are centred at x = 6.96 + 6.4k um (k = 0 to 48) and the VSS
straps at x = 3.76 + 6.4k um (k = 0 to 49).  M8 and M9 carry no signals, and
the abstract obstructs M1 to M9 over the whole block, so no chip routing
passes over it.

===== ====================== ========== ==================== =========================
layer where                  width (um) pitch of a pair (um) joins
===== ====================== ========== ==================== =========================
M5    strips and channels    0.120      2.16                 M1 rails, M6
M6    strips and channels    0.288      4.32                 M5, M7
M7    whole die              0.544      10.8                 M6, partition M6 pins, M8
M8    whole die              2.0        6.4                  M7, M9
M9    whole die, supply pins 2.0        6.4                  M8, bumps
===== ====================== ========== ==================== =========================

The block expects a 6 x 6 array of bumps on a 50 um pitch, 18 for each net in
a checkerboard, with pad centres at y = 45.64 + 50j um (j = 0 to 5) and near
x = 34 + 50i um (i = 0 to 5).  The bump at the south-west corner is VDD.  Each
16 um pad lands on the M9 straps of its own net, and sign-off feeds the rail
there at the pad's centre and 6 um north and south of it, at the points
listed in ``signoff/wfp_top.toml`` (117 for VDD, 126 for VSS).  The array
was placed on the die of release 1.1, 322.272 x 343.44 um.  On this die,
320.544 x 347.76 um, every point still lies on a strap of its own net, and
the array's centre lies about 3.2 um south and 1.3 um west of the die's.

====================================== ======================= ============= ==================
figure                                 result                  limit         source
====================================== ======================= ============= ==================
static drop at full load, ``wfp_top``  VDD 1.65%, VSS 1.40%    2.0% per rail sign-off, top-q
static drop at full load, ``wfp_part`` 0.23% on the worse rail 0.4% per rail sign-off, s19
both levels added, at 1.25 x full load VDD 2.34%, VSS 2.03%    3% per rail   ``make check-ir``,
                                                                             top-q and s19
====================================== ======================= ============= ==================

The drops are static and in percent of the supply.  ``make check-ir`` adds
the two levels' drops, because a partition's supply pins sit at the end of
the top's grid, and scales the sum by 1.25.  The analysis takes each pad as
an ideal source, so the drop in the bumps and the package is not part of
these figures.

Power
-----

``make check-power`` measured the block's power on the final netlists of runs
top-q and s19, at TT with sign-off's extracted parasitics and ``clk`` at
1.125 GHz.  Each measurement is one bench run with seed 1, and its window is
the one that the run prints.  Macros are counted at the power that "Valencia-WFP
implementation plan", section "Power", gives them (2.0 mW for each 128x64,
3.0 mW for each 64x256 and 1.2 mW for each 256x32), for each macro enabled
in the window.

============ ===================== =============== ========================================
measurement  bench test            window (ns)     traffic in the window
============ ===================== =============== ========================================
full load    ``test=workload``     88 to 794       back-to-back tiles at 75% density, 39
                                                   commands and 40 tiles, slice responses
                                                   valid in 61% to 73% of cycles
idle         ``test=idle``         203 to 2,423    port enabled, no commands
quarter load ``test=quarter_load`` 88 to 1,569     one tile every 64 cycles, 24 commands
                                                   and 24 tiles
============ ===================== =============== ========================================

============ ============== ========= ========= ===================== =====
measurement  standard cells macros    total     share of full load    limit
============ ============== ========= ========= ===================== =====
full load    64.9 mW        58.4 mW   123.3 mW  reference
idle         9.0 mW         0         9.0 mW    7.3%                  15%
quarter load 30.6 mW        58.4 mW   89.0 mW   24.8%                 40%
============ ============== ========= ========= ===================== =====

The share is a measurement's standard-cell power over the full-load total of
123.3 mW, standard cells and macros, as the specification defines it.  The
check ended with ``power ratios: PASS``.  Against the full-load
standard-cell power of 64.9 mW alone, idle is 13.9% and quarter load 47.2%.
Quarter load enables all macros, so with its macros counted it reaches
72.2% of full load.  ``runs/power.rst`` gives the power of the top's own
cells and of each partition.

Sign-off's own power analysis of run top-q gives 198.8 mW at full load.  It
counts each partition with the 42.9 mW of run s19 and takes activity from a
run without cell delays, so it is not comparable with the table above.  The
static drop above was computed at that power.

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

The start is taken only when ``apb_pstrb[1]`` is set.  A granted start also
writes ``CTRL.enable`` from bit 0 when ``apb_pstrb[0]`` is set, so a write of
0x100 with all strobes leaves the command port closed after the run.  From
the start to ``STATUS.bist_done`` takes 5,136 ``clk`` cycles, 4.57 us at
1.125 GHz, and ``cmd_ready`` is low meanwhile.  The run ends by clearing the
fetch state as a core reset does, while the registers, ``ERROR``, ``TILES``
and ``COMMANDS`` among them, and the results stay.  The engine may send
commands again as soon as ``cmd_ready`` rises.  A core reset clears the
results.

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
``BIST_FAIL`` reads 0x0081_0108 and ``BIST_FIRST`` reads 0x8003_0025.

The bench shows the sequence in ``test=bist`` (refused in traffic, refused
while a tile is held at the tile port, refused while running, then run when
idle, then run again with two faulty cells in one macro) and in two
``test=bist_fault`` runs with faults in four macros each
(``tb/wfp_tb_tests.svh``).  Sign-off's gate-level simulation runs all bench
runs, these three among them, on the synthesized and on the final netlist,
from three random start states and from all ones.  In run top-q that check
passed all 24 of its items.  At the top level the partitions are simulated
from their RTL, so run top-q covers the BIST controller and the pointer
engines at gate level.  The partitions' engines were simulated at gate level
in the same check of run s19, on the same bench, which also passed 24 of
24 with the final partition netlist in all four places.  ``make check-bist``
runs the bench's four BIST runs on the final netlists of both levels
together, and all four passed on those of top-q and s19.

Scan
----

The block has eight scan chains from ``scan_in[c]`` to ``scan_out[c]``,
shifted while ``scan_en`` is 1.  ``test_mode`` must be 1 for the whole of
scan.  It opens the test enable of all clock gates and bypasses the reset
synchronizers, so ``rst_n`` and ``presetn`` reach the synchronous resets
straight from their pins, and the tester drives them and holds them steady
while it shifts.  In functional operation ``scan_en`` and ``test_mode`` are
tied to 0.

======= ========================================================
chains  path
======= ========================================================
0 to 3  chain c of ``u_part0``, then of ``u_part1``, then a
        segment of the top's own flops
4 to 7  chain c - 4 of ``u_part2``, then of ``u_part3``, then a
        segment of the top's own flops
======= ========================================================

Each top segment takes its ``clk`` flops first and its ``pclk`` flops
last.  Stitching cuts the segments by placement, and in the layout of run
top-q only the segment of chain 3 holds ``pclk`` flops.  A segment that
holds them passes two lock-up latches:

======================= ======== =============== ============================================
latch                   cell     open while      between
======================= ======== =============== ============================================
``scan_lockup_c_0``     DLLx1    ``clk`` is low  the last ``clk`` flop and the first ``pclk``
                                                 flop of the segment
``scan_out_lockup_c``   DHLx1    ``clk`` is high the last ``pclk`` flop and ``scan_out[c]``
======================= ======== =============== ============================================

The first latch holds the bit of the last ``clk`` flop from the rising
edge of ``clk`` to the falling one, so the first ``pclk`` flop takes the
old bit however its edge falls within that half period.  The second keeps
``scan_out[c]`` from changing before the rising edge of ``clk``, so every
scan output is launched by ``clk`` and keeps its budget under
"Port drivers, loads and budgets".  The latches are not flops and are not
counted in the chain lengths below.

The scan ports lie on the west edge, at the positions given under "Pins".
The kit's scan flop has only an inverted output, so a chain of an odd
number of flops returns the complement of the bit shifted in.  The top's
chains hold 5,546 or 5,547 flops, and the partition's 1,812 each, and a
load takes 5,547 cycles, 55.47 us at 100 MHz.

The ``shift`` constraints run ``clk`` and ``pclk`` at 10 ns, hold
``scan_en`` and ``test_mode`` at 1, and time the two clocks as one, from
the same edge.  The tester must pulse both clocks at the shift period, in
phase, and ``pclk`` may reach its pin up to 4.6 ns later or earlier than
``clk`` reaches its own.

A skew at the pins moves the slack of every path between the two clocks
by the same amount, so each direction is bounded by the least slack that
it uses up among the latch paths, at any corner, rounded down to 0.1 ns.
The slacks below, in ps, are those of run top-q in ``shift`` with both
clocks on one edge, read with sign-off's own netlist, parasitics and
effective constraints of each corner.  They include the constraints' clock
uncertainty and 5% derates.  The latch on ``scan_out`` borrows time after
the rising edge of ``clk`` while the ``pclk`` flop's bit arrives, so its
figure is the borrow still allowed.

============================================ ======== ======== ======== ========== ===========
path, chain 3                                SS       TT       FF       ``pclk``   uses up
============================================ ======== ======== ======== ========== ===========
``scan_lockup_3_0`` to first ``pclk`` flop   5,078.9  5,053.1  5,040.2  late       hold
``scan_lockup_3_0`` to first ``pclk`` flop   4,717.8  4,793.3  4,832.3  early      setup
last ``pclk`` flop to ``scan_out_lockup_3``  4,615.4  4,746.6  4,822.3  late       borrow left
last ``pclk`` flop to ``scan_out_lockup_3``  5,128.6  5,069.3  5,034.7  early      hold
``scan_out_lockup_3`` to ``scan_out[3]``     5,546.7  5,706.2  5,795.0  late       setup
============================================ ======== ======== ======== ========== ===========

``pclk`` late is bounded by the borrow left at SS, 4,615.4 ps, which gives
4.6 ns, and ``pclk`` early by the setup at SS, 4,717.8 ps.  The notes allow
4.6 ns each way.  The other paths between the clocks end at the flops' functional
inputs, which they do not take while ``scan_en`` is 1.

``make check-scan`` shifts every chain of the top with both clocks on one
edge, then again with ``pclk`` 4.6 ns late and 4.6 ns early, in a
simulation without delays that strobes ``scan_out`` just before each
rising edge of ``clk``.  All eight chains passed all three shifts on the
final netlist of run top-q, and so did the four chains of run s19's
partition.

Reset
-----

``rst_n`` is the core reset and ``presetn`` the APB reset, both active low.
Each is asserted asynchronously and must be held low for at least three
cycles of its own clock, with that clock running, because the registers
behind the synchronizers have synchronous resets.  They may be released in
any order and asynchronously to the clocks.  Eight two-stage synchronizers
release them.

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

After ``rst_n`` rises, ``cmd_ready`` and all ``slc*_rsp_ready`` are first
high at the fifth rising edge of ``clk`` after the edge that first samples
``rst_n`` high.  A core reset is also a reset of the slices' response state
for this port.  While ``rst_n`` is low, each slice must drop all responses
still owed to the port and must not return one, after the reset, to a request
accepted before it.  The port drops a response beat outside its tag's
window and sets ``ERROR.protocol``, but it cannot tell an old response from
a new one that reuses its tag.  An APB reset alone leaves fetching, the registers
and BIST running.

Deliverables
------------

``make views`` builds both levels' views from their final layouts into
``build/views/wfp_top`` and ``build/views/wfp_part``, as "Valencia-WFP views
for integration" describes.  The release notes of release 1.0 give the
SHA-256 of each delivered file from the release build at commit 685d069.

========================== ============================================= =======================================
file                       contents                                      built by
========================== ============================================= =======================================
``LEVEL.gds``              final layout, the partitions merged into the  ``make finish-part``, ``make finish-top``
                           top's
``LEVEL.lef``              abstract with outline, signal pins, M9 (top)  ``make views-part``, ``make views-top``
                           or M6 (partition) supply pins and
                           obstructions
``LEVEL_CORNER.lib``       timing model at ``slow``, ``typical`` and     as the LEF
                           ``fast``
``LEVEL_CORNER.spef``      parasitics of the routed metal, those the     as the LEF
                           models were written on
``LEVEL.v``                final netlist with scan, without taps and     ``make views-part``, ``make finish-top``
                           fill
``LEVEL.MODE.sdc``         constraints of each mode (``func``, ``bist``, copied from ``constraints/``
                           ``shift``) and the ``views`` SDC that the
                           models were written from
========================== ============================================= =======================================

The GDS, netlists and SPEF stay in ``build/views`` and are not committed.
The LEF and Liberty of both levels are also committed in ``views/``.
Sign-off's ``rebuilt`` check compares them with the files built from its
layout, and it passed in runs s19 and top-q.

Limitations and open items
--------------------------

Every check of sign-off passed on runs s19 and top-q, and every check of
the project on their netlists but ``make check-rate``, the tile interval
with unequal slice round trips, which stays open ("Valencia-WFP
implementation plan", "Throughput").  These limitations remain:

- The timers differ on output hold at ports whose budget counts from a
  reference register.  The flat check's timer takes that register's late
  arrival, sign-off's timer its early one.  On top-b's data the hold probe
  (``runs/hold_probe.rst``) read the capture clock of ``scan_out[2]`` at FF
  45.9 ps apart, which is the early-late spread of that 16-cell clock path.
  In run top-q flat hold at every output in ``shift`` at FF is above
  +10.6 ps, and sign-off reads +51.7 ps at ``scan_out[3]``.  At setup the two swap ends: the flat timer takes the
  register's early arrival, with credit only for the clock path that it
  shares with the launching register, and on run top-i's layout it read
  the output ``slc3_req_tag[0]`` 63.1 ps below sign-off (``runs/top_j.rst``).
  Since run top-j the top's ECO aims the outputs' paths 45 ps past
  the bar for this.  A flat run of the chip should note which arrival its
  timer takes for the capture clock of these ports.
- The top's global route leaves 40 tracks of overflow on 38 gcell edges
  after its repairs, before detailed routing (top-q).  They all lie in the
  north strip or at its lower edge, 16 of them at x = 98 to 107 um and 22
  at x = 155 to 163 um, in the crossbar west of the vertical channel's
  mouth.  The detailed router left no marker, and sign-off's routing and
  DRC checks passed.  ``runs/top_f_route.rst`` and ``runs/top_n.rst`` read
  the overflow of earlier layouts at its causes.
- The top's timing model differs a little from flat timing.  ``make
  check-timing-model`` passed on the netlists of runs top-q and s19 and the
  committed models within 8.6 ps of flat timing on sign-off's extraction,
  and hold within 2.6 ps.  The models are written on the same extractor as
  sign-off's; a chip whose own extraction reads the top's long wires
  otherwise sees other figures, as the router's extraction did, which put
  hold up to 27.4 ps lower in models of the same layout.  Keep hold margin
  at the top's ports for that difference.  The typical models are not
  compared.
- The models' SDC gives no driving cell, load, derate, uncertainty or
  exception, and sets no case analysis, so integration brings its own and
  the arcs cover every mode.  The request address bits 5:0 of each slice
  port are constant and have no arcs.
- The mode SDCs source the SDC procedures of the sign-off command for
  ``at_mean_arrival``, which the receiving flow has to provide or replace.
- The ``fakeram7`` and ``fakeregfile`` macros have no layout and stay empty
  cells in both GDS files.  They have typical timing only, which every
  corner's model uses, and their power in these notes is the budget of the
  specification, not a measurement.
- The kit has no LVS deck.  Sign-off traced the GDS's metal and vias to the
  cells' pins, extracted no device, and at the top traced the partitions to
  their pins without checking inside them.
- Sign-off's DRC deck ran on 231 of the top's 1,155 windows (top-q) and on
  36 of the partition's 169 (s19).  Markers in rules that stock blocks also
  break are not judged, 277,923 in 18 rules at the top and 27,724 in 10
  rules in the partition.
