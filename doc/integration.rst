Valencia-WFP integration notes
==============================

``wfp_top`` is placed once per core, between the core's matrix engine on
its south edge and a channel to the core's four cache slices on its north
edge.  It is a hard block of 316.224 x 341.280 um in ASAP7 that contains
four copies of the partition ``wfp_part``, and it is timed at SS (0.63 V,
100 C) for setup and at SS and FF for hold.  The ports, registers and
formats are specified in "Valencia-WFP interface".

Hand-off views
--------------

================ ============================================================ ==================
view             contents                                                     state
================ ============================================================ ==================
GDS              ``wfp_top`` with the four partitions merged                  not delivered
LEF              outline, signal pins on M4 (west) and M5 (north, south),     not delivered
                 supply pins on M9, obstructions over the block
Liberty          one timing model per corner (SS, FF), written from the       not delivered
                 block's constraints without their driving cells
netlist          the final Verilog netlist with scan                          not delivered
SPEF             extracted parasitics of the top and of each partition        not delivered
SDC              ``func``, ``bist`` and ``shift``                             delivered
                                                                              (``constraints/``)
power            idle, quarter-load and full-load figures with their          not delivered
                 workloads
================ ============================================================ ==================

The layout has reached placement at both levels, with a trial clock tree
in the partition at SS only.  No level is routed, the top's clock tree is
not built, and neither power nor static IR drop has been analysed, so no
view derived from the layout is delivered yet.  Timing figures that the
top quotes across a partition pin rest on a partition abstract with an
ideal clock and are estimates.  The macros have typical timing views only,
and the constraints derate them by 10%.

Placement and supply
--------------------

The block has one supply pair, VDD and VSS, on M9 straps 1.6 um wide at a
pair pitch of 6.4 um over the whole block.  The block expects bumps on a
50 um pitch above it with VDD and VSS in a checkerboard, each pad landing
on straps of its own net.  At 1.25 times full-load power each bump carries
about 14 mA.  The block's share of the static IR limit is 2.4% at full load
from the bumps inward (2.0% in the top's grid, 0.4% inside each
partition).  The analysis takes each bump's pad footprint as an ideal
source, so the drop in the bumps and the package is not part of that
figure.  M8 and M9 carry no signals, and no chip
routing may pass over the block on M8 or M9 except the supply.

Clock
-----

``clk`` enters on the south edge at x = 180.36 um from the block's
west edge.  The tree inside the block is budgeted at about 470 ps from the
port to the partition flops at SS, always under 595 ps, with less than
100 ps of skew between any two flop or macro clock pins.  The engine and
the slices must clock their interface registers at the same insertion
delay within the same skew, because every port budget counts from the mean
clock arrival at the block's own port registers.  The exact insertion
figure comes with the clock tree of the top and will be given in the
Liberty models.

``pclk`` is an APB clock of at most 100 MHz, asynchronous to ``clk``, and
enters on the west edge.  In shift both clocks run at 100 MHz.

Port drivers and loads
----------------------

The constraints assume that every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.  The driving side
must not be weaker and the load not heavier, or the port budgets in
"Valencia-WFP interface", section "Port timing", no longer hold.  The
minimum input and output delay is 0 ps on every port, so the engine and
the slices must give their own hold margin at the boundary.

Reset
-----

``rst_n`` and ``presetn`` are asserted asynchronously and must be held
low for at least three cycles of their own clock.  They may be released
in any order.  Note that a core reset is also a reset of the slices'
response state for this port.  While ``rst_n`` is low, each slice must
drop every response still owed to the port, and it must never return,
after the reset, a response to a request accepted before it.  The port
drops any response whose tag is not outstanding and sets
``ERROR.protocol``, but it cannot tell an old response from a new one
that reuses its tag.

An APB reset alone leaves fetching running, so the APB side of the chip
may be reset without stopping the engine.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]`` on
the west edge, each 5,416 to 5,418 flops long, so a load takes 54.2 us at
100 MHz.  ``scan_en`` selects shift and ``test_mode`` must be high for the
whole of scan.  It bypasses the reset synchronizers, so ``rst_n`` and
``presetn`` reach the synchronous resets straight from the pins and must
be driven by the tester, and it opens the test enable of every clock gate.
Each chain crosses once from ``clk`` flops to ``pclk`` flops at its end, so
the tester must pulse ``clk`` and ``pclk`` from one source on the same
edge during shift.  In functional operation ``scan_en`` and ``test_mode``
must be tied to 0.

BIST
----

Memory BIST runs over APB and needs ``clk`` at the functional frequency.
Software writes 1 to ``CTRL.bist_start`` while ``STATUS.idle`` is 1, polls
``STATUS.bist_done`` and then reads ``STATUS.bist_pass``, ``BIST_FAIL``
and ``BIST_FIRST``.  A start is refused with ``apb_pslverr`` unless the
port is idle.  A run takes 5,136 ``clk`` cycles (4.57 us at 1.125 GHz),
during which ``cmd_ready`` is low, and it ends by clearing the fetch state.
The engine may therefore send commands again as soon as ``cmd_ready``
rises.

Not yet delivered
-----------------

* The routed views: GDS, LEF, Liberty, netlist and SPEF of the block.
* The insertion delay of the built clock tree, and hold at FF.
* The idle, quarter-load and full-load power figures, and the static IR
  drop at both levels.
* The top's cell count is above its locked ceiling (42,038 cells after
  synthesis against 30,000), and its placed setup timing misses by
  49.8 ps.
