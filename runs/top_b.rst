top-b: a fix stage on the routed top
====================================

Cause
-----

Run top-a failed sign-off on four items (``runs/top_a.rst``).  Each was
traced on top-a's ECO database and sign-off's own parasitics.

- **Setup, -9.0 ps at SS**, ``cmd_valid`` into the command queue's clock
  gates.  The SDC counts the port budgets from the register whose clock
  arrives nearest the mean.  The ECO reads the SDC before it extracts the
  routed wires, so its session named
  ``u_walker.u_fetch.g_hold[0].data[117]`` (526.6 ps at SS), where
  sign-off names ``u_xbar.dest_masks[106]`` (555.0 ps).  Read with
  sign-off's parasitics, the path had +10.7 ps against the first register,
  where sign-off read -9.0 ps against the second.  The ECO had repaired
  against a budget about 20 ps too loose.
- **Slew, 12 pins over 320 ps**.  All 12 lie on nets from the north strip
  that turn into the vertical channel at its mouth (178.9 um, 293.8 um) and
  run down it.  Their drivers are BUFx2 to BUFx4 and INVx1 to INVx3, which
  met the ECO's 280 ps bar before its detailed route.  The route then took
  those nets round the crowded mouth.
- One of the 12, ``_57361_/B``, hung from a chain the ECO had built by
  mistake.  Where a partition output was over the bar, the ECO's slew pass
  buffered the partition's first output instead (``bist_addr[0]``).  The
  tool put those buffers beside the far load, in the mouth.  The chain ran
  from the partition's north edge 50 um east to the mouth and then 132 um
  back west.  Three such chains, six buffers in all, stood in the mouth.
- **Port buffers**: ``scan_out[2]`` and ``scan_out[3]`` are driven by the
  last register of their chain, which also feeds logic.
- **Hold, -0.5 ps at FF in shift**, at ``scan_out[2]``, the same port.

Fix
---

A stage of its own, ``5_2_fix`` (``flow/wfp_top/fix.tcl``), works on the
ECO's database and changes as little as it can:

1. The SDC is read after extraction.
2. Each output port whose register also feeds logic gets a BUFx4 beside
   the register.
3. The ECO's slew buffers that hang from a partition pin, or from one
   another, are taken out.  The joined net loses its wires.
4. Slew drivers over 300 ps take the next drive of their kind.  A
   partition pin gets a buffer beside the pin.
5. Setup is repaired by cell sizes alone, to a 7 ps margin.
6. Every cell that did not change is held while the changed ones are
   legalized.  Only the changed cells' nets are routed again.

   - A router call that leaves violations is followed by up to two more.
   - Before each further call, the nets named in the violations lose their
     wires.
7. Slew is checked again on the new wires, and its drivers are treated the
   same way, twice at most.

The slew pass, the routing of changed nets and the router calls are
procedures in ``flow/wfp_top/repair.tcl``.  The ECO stage keeps its own
copy of the slew pass (see "Still open").

Tries
-----

Each try ran on top-a's ECO database with four threads.  The try that is
now the flow was run outside make, on the same script and inputs; its
outputs were then taken as the stage's.

============================================ ======== ======= ================ ==============================
try                                          cells    nets    router markers   flow's extraction after
                                             changed  routed  after each call  routing
============================================ ======== ======= ================ ==============================
1 (top-a): 260 ps bar, 25 ps margin, 39      --       483     45, stopped      --
ports buffered
2 (top-a): 300 ps bar, 15 ps margin, hold    135      263     53               setup +15.1 ps
repair
3: SDC after extraction, no hold repair,     192      484     24               setup +8.8 ps
unchanged cells held
4: port buffers beside registers, partition  195      490     21, 25, 0        setup +8.8 ps; two pins at
buffer beside its pin, two more router calls                                   383.5 and 350.7 ps
5: 10 ps margin, slew checked again after    344      --      24, 49, 44       stopped
routing
6: 5 ps margin                               26       61      27, 43, 48       stopped
7: the ECO's misplaced buffers taken out, 7  29       66      21, 0; then 0    setup +7.4 ps, hold +10.5 ps,
ps margin (the flow)                                                           no cell pin over 320 ps
============================================ ======== ======= ================ ==============================

- Tries 3 to 6 left their markers at the channel mouth, where the router
  reported more nets than tracks.
- In try 3 the two port buffers, placed at the ports, were legalized
  70 um away, at (48.6, 162.3) um, because the west edge beside the scan
  ports has no free site.
- In try 2, a hold repair resized 46 cells and took the wires off 5,234
  nets, and the global route then rerouted 5,490.  The fix stage therefore
  repairs no hold.
- Try 7 differs from try 6 in taking out the six misplaced buffers.  They
  stood in the mouth, with their nets and the 132 um return wire.  It
  routed clean on the second call.  Its pass on the new wires then resized
  two drivers and routed four nets, with no marker.

The ECO itself was also tried with three changes:

- the SDC read after extraction;
- slew buffers beside the driving pin;
- the further router calls.

Its first call left 149 markers and its second none.  But the rerouted
nets crossed the mouth the long way, so the ECO ended with setup at
-85.5 ps in the flow's extraction, at ``u_part2/beat_data[150]``: an INVx1
at the mouth now drove 43.9 fF.  The fix stage on that ECO left 114
markers after one call.  So the ECO stage stays as it was in top-a.

Resized cells that stand where they stood could keep their wires.  That
was tried once: 17 markers after one call.  It was not pursued.

Results
-------

``signoff run --only slack,electrical`` on the new layout (its own output
folder) passed every item but the two pending rows, which had nothing left
under them.  Its figures line reads setup +8.5 ps and hold +9.2 ps.

Sign-off of the whole top (commit 55e0857, excerpt
``excerpts/top_b_wfp_top.txt``) passed all 29 checks: **SIGNOFF PASS**.
With the partition's run s9, both levels are now signed off.

============================ ============== ==============
item                         top-a          top-b
============================ ============== ==============
setup, SS (ps)               -9.0           +8.5
hold, worst mode and corner  -0.5 (FF,      +9.2 (FF)
                             shift)
output hold, FF, shift (ps)  -0.5           +59.9
pins over 320 ps slew        12             0 (worst 288.4 ps)
ports meeting logic          2              0
router markers               0              0
port-register skew (ps)      36.4           36.3
VSS drop (%)                 1.75           1.75
VDD drop (%)                 1.56           1.56
mutants, 'all' draw          27 of 30       27 of 30
flat setup, SS (ps)          -14.9          +8.5
flat hold, FF (ps)           -52.4 (shift)  +9.2
flat clk skew, SS (ps)       83.7           83.8
flat clk insertion, SS (ps)  567.7          567.3
============================ ============== ==============

The run was made with ``--record`` and wrote its 24 figures to
``runs/signoff.csv``.  On top-b's netlists:

- ``make equivalence-top`` proved the routed top netlist equal to the RTL;
- the scan shift through all eight top chains passed (5,524 or 5,525
  flops each);
- ``make check-figures`` passed;
- ``make check-ir`` gave 2.47% of VSS and 2.24% of VDD at 1.25 times full
  load.

The flat figures are from ``make check-flat-timing`` and
``make check-clock-tree`` on top-b with s9.

Flat timing
-----------

``make check-flat-timing`` now takes each clock's reference register from
the constraints that the top's sign-off applied in that mode and corner.
Before, the flat session took the mean over every register, the four
partitions' too.  Those sit deeper in the tree, and they moved every
budget of the top's ports.

On top-a's netlists:

- flat setup at SS went from -14.9 ps to -9.0 ps, which equals sign-off's
  top figure;
- flat hold at FF in shift went from -52.4 ps to -47.2 ps.

A probe of that hold path found a difference in timers, and it stays open.
The flow's timer reads the capture clock of ``scan_out[2]`` at 349.6 ps.
Sign-off's timer reads it at 303.0 ps, on the same netlist, parasitics,
libraries and constraints, in a session of the top alone.

- The launch clock agrees within 0.1 ps.
- Each clock buffer on the capture side reads 2 to 5 ps slower in the
  flow's timer.
- The same flat script run in OpenSTA read hold +10.8 ps at FF in shift.

Still open
----------

- The ECO stage's slew pass still buffers a partition's first output, at
  a place the tool picks. The fix stage removes those buffers afterwards.
  Moving the ECO onto the shared procedures changed its result (the trial
  above), so that change waits for a run that routes the ECO anew.
- The flat hold figure in shift at FF depends on the timer, as above.  On
  top-b, the buffer on ``scan_out[2]`` takes that path out of the worst
  ones, and flat hold passes at +9.2 ps.
- The power ratios were those of the top-s3 and s8 netlists.  They have
  since been measured on top-b's and s9's, in the generated *Power
  measurements* record.
- The hold probe of *Hold probe at FF* finds the timers' arcs equal and
  the capture clock taken early by OpenSTA and late by the flow.
