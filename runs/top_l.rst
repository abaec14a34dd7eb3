Run top-l: lock-up latches on the top's scan chains, and the skew allowed between the clocks in shift
=====================================================================================================

Two of the top's eight scan segments hold ``pclk`` flops, those of chains
2 and 3.  Stitching puts them after the segment's ``clk`` flops, and up to
release 1.1 the last ``clk`` flop drove the first ``pclk`` flop's scan
input directly, and the last ``pclk`` flop drove ``scan_out``.  Sign-off
times ``shift`` with both clock pins switching together, so the first step
held only while ``pclk`` came no later than that step's hold slack, and
the second only while it came no earlier than the scan output's hold
slack.  Neither is a tolerance that a chip can keep between two clock
pins.

Change
------

Commit 59afa35: the top's stitching puts a DLLx1 on the last ``clk``
flop's clock between the two flops, and a DHLx1 on ``clk`` between the last
``pclk`` flop and ``scan_out`` ("Valencia-WFP integration notes", "Scan").
Each latch is created on its neighbouring flop's spot, and the placement
after stitching legalizes it.  The ``clk`` part of a segment is kept off a
synchronizer's first stage, since the latch takes that flop's output with
no scan mux between.  Sign-off lists the four latches under ``[[allow]]``, and the
crossing from the APB slave to the scan outputs now ends on the
``scan_out`` latches.

Commit f9d9be6: ``make check-scan`` shifts every chain of the top three
times, with the clocks on one edge and with ``pclk`` late and early by the
allowed skew.  It strobes ``scan_out`` just before each rising edge of
``clk``, where the output budget ends.

Trials
------

With each latch placed beside its flop, the top's route stage overflowed
526 gcell edges, against 4 without the latches, and the ECO stage's
detailed routing still had 15,357 violations at its fifth iteration, where
it was stopped.  The clock tree had split into three branches at the
crossing, where it split into two without the latches, and the branches'
balancing left the top's registers at 624.5 ps on average, 82 ps later
than without them.  A second trial, with the latches again beside their
flops, moved the synchronizer's first stage that ended the ``clk`` flops
of chain 2 to their front, instead of moving the flop before it to their
end, and its ECO stage ended at -15.1 ps of setup at SS.  Created on the
flop's own spot, as committed, the latches left 10 gcell edges over
capacity after the route stage's repairs, and an ECO stage at +1.2 ps of
setup at SS and +9.6 ps of hold at FF in the flow's timer.  The three
arrangements differ only in where the latches start and in the order of
two flops, so the layout follows small changes of the placed netlist far
beyond their own cells.

Scan check
----------

``make check-scan`` with ``pclk`` 4.6 ns late and 4.6 ns early, on the top's
final netlist before and after the change, with the partition's final
netlist:

====================== ================================ =================================
run                    before (commit 30eb6f9)          after (30eb6f9+)
====================== ================================ =================================
clocks on one edge     8 of 8 chains pass               8 of 8 chains pass
``pclk`` 4.6 ns late   chains 2 and 3 fail, 2,814 and    8 of 8 chains pass
                       2,766 of 5,589 and 5,588 bits
``pclk`` 4.6 ns early  chains 2 and 3 fail, as late     8 of 8 chains pass
====================== ================================ =================================

Before, in both skewed shifts::

    chain 2: 5525 flops, 5589 bits compared, 2814 mismatches, first after edge 5528
    chain 3: 5524 flops, 5588 bits compared, 2766 mismatches, first after edge 5524

Late, the first ``pclk`` flop takes the bit that the ``clk`` flop has just
taken, and early, ``scan_out`` changes before the strobe, so in both cases
the chain reads one flop short.

Timing
------

Run top-l is ``signoff run signoff/wfp_top.toml --only timing -j 4`` on
30eb6f9+, which is commit 30eb6f9 with the changes of commits 59afa35 and
f9d9be6 and nothing else.  The partition was built
from an empty build folder at commit 30eb6f9, which these commits leave
unchanged, and the top from its stitch stage on.  Every mode was timed
at SS, TT and FF.  The checks slack (63 of 63 items), electrical, corners
and parasitics passed; the checks clocks, sdc, constrained and exceptions
had not reported when this record was written.

::

    PASS  slack        63 of 63 items passed, 578 s
    PASS  corners      14 of 14 items passed, 578 s

=============================== ============ ============
figure                          top-k        top-l
=============================== ============ ============
setup at SS, ``func``           +8.4 ps      +7.6 ps
hold at FF, ``func``            +3.1 ps      +7.8 ps
latches' worst slack, ``shift`` none         0 (borrow)
=============================== ============ ============

The latch on ``scan_out`` borrows 355.1 ps at SS of its 5,017.5 ps, and
the integration notes give every latch path's slack and the skew derived
from them.

Not checked
-----------

Only the timing group of sign-off was run.  The new ``[[allow]]`` entry
for the latches and the changed ``[[crossing]]`` entry are not yet judged
by the structure and crossings checks, and the equivalence, gate-level
simulation, routing, DRC and drop checks were not run on this layout.
The committed views of the top were not written again from it, so the
rebuilt check would fail until they are.  The project's equivalence,
floorplan and flat timing checks were not run on it either, apart from
``make check-floorplan-top`` on the placed top of the first trial, which
passed, and which failed, as it should, on copies with a synchronizer's
first stage before a latch and with a latch of another size.
