top-a: the top's clock tree from placement to routing
=====================================================

Cause
-----

Run top-s3 missed hold at FF on the slice inputs and clk skew in the flat
check, and its route stage inserted 13,920 hold buffers, the last call
stopping at its limit.  Both came from the clock tree, which was balanced on the placed
estimate but not after routing.  Per branch of the tree, at SS::

   branch            placed estimate   extracted, routed
   south (u_merge)   446.8 ps          402.9 ps
   west              476.7 ps          454.9 ps
   north             467.7 ps          468.2 ps

The platform's wire values put the capacitance of the short clock nets
about a quarter above the extraction, so the compact south branch came out
44 ps early.  Estimated from the extraction rules, the same placed tree
read 405.4 ps for the south branch.  The north branch hung from a 230 um
net from the crossing to the west strip, which the global routes read 85
ps slower than the placed estimate.  At FF the reference register of the
port budgets was then 83 ps earlier than the slice entry registers.

Fix
---

- Wires are estimated from the extraction rules in every top stage (a
  router hook, see ``tools/README.rst``).
- The tree builder keeps its cells at most 60 um apart, so no tree net
  crosses the die unbuffered.
- After the tree is built, its first split is found, and each branch is
  delayed, one BUFx8 at a time beside its first cell, until it meets the
  latest branch within 12 ps.  Where the south strip's branch is the
  latest, it is first taken from the middle of the trunk.
- The top's M8 and M9 straps are 2.0 um wide in place of 1.6 um, with the
  same centres, for the VSS drop.  Halving the M7 pitch instead took 15%
  of M7's tracks and raised the global-route overflow from 3,729 to 7,638,
  so it was dropped before detailed routing.
- The register comparison's 10 fetch registers: the offset array of the
  fetch unit is held zero-based, and the rtl check alone then passed on the
  unchanged netlist of top-s3.

A hold margin of 25 ps before detailed routing was also tried, to cover the
two-corner timing of the port budgets.  It put 13,530 hold buffers in, at
the limit, and was dropped.

Results
-------

Placed tree on the same placement, at SS, by unit and both estimates:
units lay within 10 ps of each other from the placed estimate to the
global routes, where before the west and north units moved by 90 ps.

============================= ================ ================
route stage                   top-s3           top-a
============================= ================ ================
global-route overflow         3,729            4,272
setup at SS, global routes    -130.8 ps        -65.6 ps
hold at FF, global routes     -103.8 ps        -15.0 ps
hold buffers                  13,920           5,233
detailed route markers        0                0
============================= ================ ================

The ECO then ended at +2.5 ps setup and +10.5 ps hold in the flow's
extraction, with no router marker.

Sign-off
--------

The whole run of top-a (commit 409954c, excerpt
``excerpts/top_a_wfp_top.txt``) passed routing, lvs, ir, rtl, mutants,
clocks and drc.  Those five checks still failed, on their pending rows
alone, which had nothing left under them.  It failed on the items below.

- Slew: 12 pins over 320 ps at SS, the worst 451.5 ps at
  ``load_slew42057/A``.  Its driver is a BUFx2 with one load, at the mouth
  of the vertical channel, on a net that the ECO's detailed route took the
  long way round after the ECO's slew pass.
- ``scan_out[2]`` and ``scan_out[3]`` are driven by flops that also feed
  logic, so the ports meet logic with no buffer.
- Setup -9.0 ps at SS, ``cmd_valid`` to ``u_cmd_queue.g_entry[1]``'s gate
  enable (5 endpoints), which the flow's extraction read at +2.5 ps.
- Hold -0.5 ps at FF in shift, ``u_apb_slave.addr_reg[6]`` to
  ``scan_out[2]``.

A fix stage on the ECO's database resized 84 slew drivers, gave 39 output
ports whose driver also feeds logic a buffer of their own, and repaired
setup by sizes to 25 ps.  Its detailed route of 483 nets stood between 18
and 119 markers for 14 iterations (45 at the last), so it was stopped and
is not part of the flow.  A second try with a 300 ps bar, 19 drivers and a
15 ps setup margin rerouted 263 nets and ended at +15.1 ps setup and no
slew over the bar in the flow's extraction, but with 53 router markers:
35 at the channel mouth (170 to 180 um, 290 to 300 um) and 18 in the west
strip beside the APB ports, whose 32 ``apb_prdata`` outputs it had also
buffered, since their flops feed logic as well.  Sign-off flags only
``scan_out[2]`` and ``scan_out[3]``, so the next try buffers those two
alone and keeps its resized drivers out of the channel mouth's nets.

============================ ============== ==============
item                         top-s3         top-a
============================ ============== ==============
setup, SS (ps)               +10.7          -9.0
hold, worst mode and corner  -18.0 (FF)     -0.5 (FF, shift)
hold, FF, func (ps)          -18.0          +9.2
port-register skew (ps)      43.6           36.4
pins over 320 ps slew        0              12
router markers               5              0
VSS drop (%)                 2.10           1.75
VDD drop (%)                 1.95           1.56
register comparison          10 differ      equal
mutants, 'all' draw          25 of 30       27 of 30
flat clk skew, SS (ps)       120.4          83.7
flat clk insertion, SS (ps)  467.1          567.7
flat setup, SS (ps)          -18.8          -14.9
flat hold, FF (ps)           -33.2          -52.4 (shift)
============================ ============== ==============

The flat hold miss at FF is at ``scan_out[2]`` in shift, against a port
budget that the flat session counts from a partition register at
354.9 ps.  On top-a's netlists the scan shift through all eight top chains (5,524 or
5,525 flops each) and the four-state reset simulation pass, and the sum of
the two levels' drop at 1.25 times full load is 2.47% of VSS and 2.24% of
VDD.
