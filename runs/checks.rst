Check faults
============

Every check of ``checks.mk`` is seen to fail once on a bad input, with
``make check-faults``.  The target copies the good inputs into
``build/checks_faults/inputs``, writes one bad copy per fault with
``scripts/make_faults.py`` and runs the check's own target or script on it
through ``scripts/run_fault.sh``, which prints the fault and the first FAIL
line of the check.  Each check is also run on its good copy, because a
fault shown on an input that already fails proves nothing.  The target
fails when a check passes on a bad input or fails on a good one, and when a
good input is missing, which it reports as ``input missing``.

The run used the partition's routed netlist and DEF, the top's placed
netlist and DEF (``3_place``), and the partition's sign-off export of its
netlist with SPEF at SS, TT and FF, on which ``check-clock-tree-part``
was run first to give the flat timing logs.  Every check whose good input
was there passed on it.

Faults seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - check
     - fault injected
     - line printed
     - command
   * - check-scan-part
     - scan input of flop 100 of chain 0 (``desc_length_q[2]``) tied low
     - ``scan chains: FAIL, chain from scan_in[0] stops at _05707_ in wfp_part``
     - ``make check-scan-part`` (its tracer step), ``CHECK_PART_NETLIST`` on the copy
   * - check-scan-part
     - the same flop taken out of its chain, the next flop fed from its scan input
     - ``scan chains: FAIL, 1 scan flops of wfp_part on no chain, \desc_length_q[2]$_DFF_P_ among them``
     - as above
   * - check-scan-part
     - scan enable of the same flop tied low
     - ``SCAN SHIFT FAIL: 1 of 4 chains``
     - ``make check-scan-part``
   * - check-scan-top
     - scan input of flop 100 of the top's own segment of chain 0 tied low
     - ``scan chains: FAIL, chain from scan_in[0] stops at _02303_ in wfp_top``
     - ``make check-scan-top`` (its tracer step), ``CHECK_TOP_NETLIST`` on the copy
   * - check-reset-part
     - reset gate of ``u_queue.level[0]`` bypassed in the netlist
     - ``FAIL: desc_credit is x at 17000 ps``
     - ``make check-reset-part``
   * - check-reset-top
     - reset value of ``count`` removed from ``wfp_cmd_queue.v``
     - ``FAIL: cmd_ready is x at 20000 ps``
     - ``make check-reset-top``, ``CHECK_RTL`` on the copy
   * - check-figures
     - ``u_part1`` and ``u_part3`` moved east, vertical channel 10.824 to 12.500 um
     - ``FAIL  channel widths  12.500 um vertical, 10.800 um horizontal, at most 12 um``
     - ``make check-figures``, ``CHECK_TOP_DEF`` on the copy
   * - check-figures
     - channel line removed from the top's floorplan report
     - ``FAIL  channel widths  no channel line in .../wfp_top_floorplan.txt``
     - ``floorplan_figures.py``
   * - check-clock-tree-part
     - SS insertion set from 243.0 to 610.0 ps
     - ``FAIL: clk at SS: insertion 610.0 ps at u_assembly.row_length[0]$_DFFE_PP_/CLK, limit 595``
     - ``flat_results.py clocks``
   * - check-clock-tree-part
     - TT skew set from 44.3 to 105.0 ps
     - ``FAIL: clk at TT: skew 105.0 ps from ... to u_assembly.active[3]$_SDFF_PP0_/CLK, limit 100``
     - ``flat_results.py clocks``
   * - check-flat-timing
     - SS setup slack set from 52.3 to -12.0 ps
     - ``FAIL: func at SS: setup -12.0 ps, hold 28.4 ps``
     - ``flat_results.py slack``
   * - check-flat-timing
     - FF result line removed
     - ``FAIL: no slack for func at FF``
     - ``flat_results.py slack``
   * - check-ir
     - ir check removed from the partition's ``report.json``
     - ``FAIL: build/checks_faults/ir_remove/report.json has no ir check``
     - ``ir_total.py``
   * - check-timing-model
     - hold arcs of every ``slc*`` input lowered by 40 ps in the top's fast model
     - ``FAIL: flat at FF: hold of slc0_req_ready is 195.3 ps in the model and 243.9 ps in flat timing, 48.7 ps apart, bar 30.0 ps``
     - ``make check-timing-model``, ``MODEL_VIEWS`` on the copy, flat logs of the good run
   * - check-timing-model
     - clock-to-output of every ``tile_*`` output raised by 150 ps in the top's fast model
     - ``FAIL: flat at FF: clock to output, late of tile_data[0] is 537.6 ps in the model and 395.4 ps in flat timing, 142.2 ps apart, bar 30.0 ps``
     - as above
   * - check-bist
     - the run with partition 3's faults expects failing macros ``02E00001`` in place of ``02E00000``
     - ``FAIL  bist_fault_21``, then ``CHECK FAIL: a BIST run fails on the final netlists``
     - ``make check-faults-bist``
   * - check-rate
     - none: the design itself misses 16 cycles a tile with unequal round trips
     - ``FAIL  rate``, ``FIGURE rate_40_40_20_20_x100 1726``, then ``CHECK FAIL: rate with unequal round trips``
     - ``make check-rate`` at 816b0f4

The ``check-bist`` fault was made after the release, on the release
build (the sign-off netlists of runs top-f and s12) with the power bench
built again from the bench of that time.  On its good input the check
passed all four BIST runs, and ``make check-faults-bist`` ended with
``check faults, BIST: PASS``.  Left without runs, the check fails with
``CHECK FAIL: the bench lists no BIST run``.

``check-rate`` is not part of ``make check-faults``: it has no good input
yet, because the design misses its target (``runs/rate.rst``).  When its
segments first ran inside ``test=workload``, a bound of 14 cycles failed all
four, and round trips of 80 cycles on every slice failed both the rate and
the round-trip checks (21.90 cycles a tile).

The slack faults were judged on the partition's own sessions (``func`` at
SS, TT and FF), because the top has no flat timing logs yet.  The
``check-ir`` fault was made from the partition's sign-off report alone,
since the script reads that report first.

The two ``check-timing-model`` faults were made at commit c37133a, on the
layouts of runs top-b and s8 with their sign-off outputs and check logs.
In that run every good input was there, every fault of this page was
made and failed its check, and the target ended with ``check faults:
PASS``.

Not run yet
-----------

In the earlier run on the top's placed layout these faults printed ``input
missing``, and ``make check-faults`` failed.

======================= ============================================ =====================================================
check                   fault                                        input that is missing
======================= ============================================ =====================================================
check-flat-timing       SS setup slack of the top set to -12.0 ps    ``build/checks/flat/*.log`` of ``make check-flat-timing``
check-clock-tree        SS skew of the top set to 105.0 ps           ``build/checks/flat/clock.*.log`` of ``make check-clock-tree``
check-power             idle at 20% of full load                     ``build/checks/power`` runs of ``make check-power``
check-power             ``Macro`` group removed from the workload    as above
check-ir                partition VDD drop from 0.226% to 2.5%       ``build/signoff/wfp_top/report.json``
======================= ============================================ =====================================================

The top's flat logs wait for its layout, and the power runs and the ir sum
wait for both levels' sign-off.

Weaknesses fixed
----------------

A flop taken out of its chain, with the next flop fed from its scan input,
passed ``check-scan-part``.  The chain is one flop shorter and still
shifts, and the tracer hands the testbench the shorter length.  The tracer
now lists every scan flop (an instance with an SI pin) of each module that
it walks, and fails when one is on no chain.

The tracer's verdict was also lost in its make rule, which piped it through
``tee``.  A tracer failure that still writes its plusargs (a chain that ends
at the wrong port, or an unchained flop) went on to the simulation.  Both
tracer rules now set ``pipefail``.

================================= ======================================= =============================================
input                             before                                  after
================================= ======================================= =============================================
flop taken out, tracer            exit 0, chain 0 of 1,811 flops          ``scan chains: FAIL, 1 scan flops ... on no chain``
flop taken out, scan shift        ``SCAN SHIFT PASS``                     not reached
good partition netlist            four chains of 1,812 flops, pass        the same, pass
good top netlist (``3_place``)    eight chains, pass                      the same, pass
================================= ======================================= =============================================

``check-figures`` now takes the synthesized netlist from
``CHECK_PART_SYNTH``, so that it can be pointed at a copy like its other
inputs.

The floorplan checks' chain tracers followed only cells named BUF, INV and
HB between a flop's QN and the next SI.  The placed partition of commit
f9d9be6 passes one such QN through a ``CKINVDCx16`` that synthesis chose
for the net's fanout, and ``check-floorplan-part`` stopped chain 0 after
1,202 flops with 610 flops on no chain, though the scan shift simulation
passed all four chains on the routed netlist.  Both tracers now follow
CKINV and CKBUF cells too, and the same placement passes with four chains
of 1,812 flops.

Run on the final layouts
------------------------

``make check-faults`` ran again on the layouts of runs s8 and top-s3, with
the top's flat timing, clock tree and ir inputs now present.  Every fault
failed its check except two, and the two power faults were not made,
because ``check-power`` had not finished its gate-level bench build.

The two misses were both in ``check-figures``.  The check read the channel
widths from the first line of the top's floorplan report that gives two
widths, and the report's settings line took that form once the vertical
and horizontal channels got widths of their own.  The check then read the
settings, not the placed partitions, and a 12.5 um channel passed::

   check-figures  figures_channel  ... vertical channel 11.688 um to 12.500 um => PASSED

The pattern is now anchored to the ``partitions:`` line.  Rerun by hand on
the same copies, the good input passes at 11.688 um and both bad inputs
fail::

   FAIL  channel widths  12.500 um vertical, 10.800 um horizontal, at most 12 um
   FAIL  channel widths  no channel line in .../figures_report/wfp_top_floorplan.txt

The top's flat setup and skew faults fail, but the top's good inputs fail
already (flat setup -18.8 ps, skew 120.4 ps), so those two lines show only
that the check reads the changed figure.

Power faults
------------

Once ``make check-power`` had run on the routed netlists of runs top-s3
and s8, its two faults were made and judged by hand with the commands of
``check-faults``, on copies of the three power reports.  The good reports
pass, and both faults fail::

   good         idle 6.9% of full load, quarter_load 24.7%   power ratios: PASS
   power_idle   FAIL: idle at 20.0% of full load, limit 15%  power ratios: FAIL
   power_field  FAIL: no group macro in the power report     power ratios: FAIL

Flat timing references
----------------------

``check-flat-timing`` takes each clock's reference register for the top's
port budgets from the constraints that the top's sign-off applied in the
same mode and corner. A session that finds no such reference fails.
``make check-faults`` runs one session at SS in ``func`` twice:

- on a copy of the applied constraints of the top's latest sign-off run
  (top-a when the check was written, top-b since);
- on the same copy with every line that names a reference register taken
  out.

The first exits 0, and the second fails::

   check-flat-timing  flat_top_references_good  good input =>
   check-flat-timing  flat_top_references  5076 line(s) matching "reference_pin" removed from effective.sdc
     => FLAT FAIL: build/checks_faults/references/func/SS/effective.sdc gives clk no reference register

Run on top-b
------------

``make check-faults`` ran whole on the inputs of runs top-b and s9
(commit 55e0857) and ended in ``check faults: PASS``.  Every good input
passed its check and every fault failed its own.  The top's good flat logs
now pass too (flat setup +8.5 ps, skew 83.8 ps).  The top's flat setup and
skew faults therefore show a passing check turned to a failing one, which
top-s3 could not show.

Mutant proof
------------

``check-proofs`` proves the decode mutant that sign-off left undecided
(``runs/mutants.rst``).  ``check-faults`` runs it twice, on the mutant
itself and with ``PROOF_DECODE_BIT=5``, which moves the stuck bit to one
that the 32-byte compare reads.  Both targets were run by hand with those
settings: the first ends in ``mutant proofs: PASS``, the second in
``CHECK FAIL: the decode mutant is not proved equal to the RTL``, on
the equivalence checker's ``NOT-EQUIVALENT (exit 1)``.  ``make check-faults`` was not run
whole after this check was added.

``check-proofs`` also proves the slot count mutant, control mutant 95, in
the harness ``tests/proofs/wfp_slot_count_long_reset.v``, whose assumptions
``runs/mutants.rst`` states.  ``check-faults`` adds ``proof_one_edge``, with
``PROOF_SLOT_EDGES=1``, which lets a core reset last one edge.  The good
proof, ``proof_good`` and ``proof_one_edge`` were run by hand through the
same fault script, and each gave its expected result.  ``make
check-faults`` was not run whole after this.

Power faults on top-b
---------------------

``check-power`` now judges three measurements with their window counts,
each level's cells and the macros that each workload enables, so it has
five faults.  ``make check-faults-power`` runs them alone on copies of the
runs that ``make check-power`` made on top-b and s9 (commit b6883c4).  The
good copy passes and each fault fails::

   power_good     good input => power ratios: PASS
   power_idle     idle standard cells raised from 7.0% to 20% of full load
                  => FAIL: idle at 20.0% of full load, limit 15%
   power_quarter  quarter_load standard cells raised from 24.7% to 45% of full load
                  => FAIL: quarter load at 45.0% of full load, limit 40%
   power_field    group Macro removed from workload.json
                  => FAIL: no group macro in the power report
   power_missing  quarter_load.instances.json removed from the power runs
                  => FAIL: .../power_missing/quarter_load.instances.json is missing
   power_macros   enable counts of the 8 fakeram7_64x256 macros removed from workload.window
                  => FAIL: .../power_macros/workload.window counts 0 of the 8 fakeram7_64x256 macros

The same faults stand in ``make check-faults``, which was not run whole
again.

The ECO stage's stops
---------------------

The top's ECO stage (``flow/wfp_top/eco.tcl``) stops the flow in two new
places, each seen to stop once on a bad input, by hand scripts on the
ECO database of run top-n (commit 3d26a1d):

- ``report_legalizer_moves`` was given one cell whose place before
  legalization was set 25 um west of where it stands.  It printed
  ``FLOW FAIL: legalization moved 1 repaired cells over 10.0 um: _044426_
  25.0 um`` and the session exited 1.  In the build of top-n itself the
  largest move was 0.0 um.
- ``read_open_parasitics`` was run with ``EXTRACTOR`` naming a script
  that does not exist.  It printed ``FLOW FAIL: extraction bad failed``
  with the extractor's log, and the session exited 1.  A run of the
  extractor that writes no SPEF stops the same way.

The free-gap search that the repairs now use (``free_location``) was run
on the same database with its fill cells removed.  At four places, among
them (40, 247) um in the west strip, beside the gate whose buffer top-m's
legalizer had moved 65.8 um, it returned an origin within 1.5 um of the
place asked for, and a second search at the same place returned another
gap.

Run on top-n and s18
--------------------

``make check-faults`` ran whole at commit 75d79e8 on the inputs of runs
top-n (with top-o's sign-off outputs, the same layout) and s18, in 38
minutes, and ended in ``check faults: PASS``.  Every good input passed its
check and every fault failed its own.  Among them, the timing-model check,
which now keeps the ``pclk``-launched paths to the scan outputs, passed
its good copy and failed the fast model with the ``slc*`` hold arcs
lowered by 40 ps and the one with the ``tile_*`` clock-to-output raised by
150 ps.

Rate over row offsets
---------------------

``scripts/rate_layouts.py``, which ``make check-rate`` now ends with, was
given two bad inputs at commit d145b90.  A log path that does not exist
printed ``RATE ERROR a: [Errno 2] No such file or directory`` and
``RATE FAIL: a run did not give all its figures``, exit 1.  A copy of the
log of offset 64 without its ``drawn_2_39`` figure and with one added
``ERROR`` line of a data mismatch printed both lines as ``RATE ERROR`` and
the same verdict, exit 1.  A segment over 16 cycles fails it on its own, as
every run of the check at that commit did.

The ECO stage's stop on far legalizer moves fired on a real layout in trial
top-p2 (``top_p.rst``): 5,899 repaired cells moved more than 10 um, up to
43.6 um, and the flow stopped before routing them.

Stray and bit-6 cases of the bench
----------------------------------

Four changes to ``test=errors`` (commits 6418bfd, 0bd394a, 55362cb and
7ee990c) were each seen to fail once on a bad input.  Each bad input was a
copy of the bench, or of the RTL with the crossbar of the parent of commit
cc9bd48, built in a folder of its own and not committed.  On the committed
bench and RTL every run of ``make bench`` passes.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - check
     - bad input
     - what the run printed
   * - a stray line waits for every line requested before it
     - ``busy_tags()`` back to tags 0 to 127, and the stray cases played on
       the 23 commands of segment 8 with every table line after the first
       held 100 cycles longer
     - ``stray case 1: 12 lines requested before line 8605 still owed at
       its beat 0``, and the same for cases 2 and 3.  With all 256 tags the
       line waited for them and the run passed.
   * - a time-out fails its own case
     - the crossbar of the parent of commit cc9bd48
     - ``1 tiles still expected after 10000 cycles`` for each of bit-6
       cases 1 to 4, each followed by a core reset.  The bench before the
       change stopped at case 1.
   * - a time-out fails its own case
     - the tile port held through stray case 1
     - the time-out for case 1, then a pass for each of the six cases after
       it, and ``BENCH FAIL test=errors, 1 errors``
   * - placement checked as the beats are sent
     - every stray copy one edge late, and the tile port held through stray
       case 1
     - ``stray case 1: beats not at the planned edges`` at edge 4341, three
       edges after the copy, then the time-out.  The bench before the change
       printed only the time-out for case 1.
   * - bit-6 cases 5 and 6, a lone last beat
     - the crossbar of the parent of commit cc9bd48
     - ``1 tiles still expected after 10000 cycles`` for cases 5 and 6, as
       for cases 1 to 4
   * - bit-6 cases 5 and 6, a lone last beat
     - the lone beat sent as beats 0 and 1
     - ``aliased tag case 5: beats not inside the window of tag 20 before
       its own``, and the same for case 6 with tag 8e

On that crossbar the run ended at edge 71,608 with six errors, well inside
the bench's 400 us watchdog.  The thirteen runs of ``make bench`` took
5.19 s together, against sign-off's 40 s, of which ``test=errors`` took
0.47 s (0.42 s before the changes).

Full queue in test=stalls
-------------------------

With the tile port held, ``test=stalls`` reads ``STATUS`` once
``cmd_ready`` has been low for 100 cycles and expects eight queued
commands and the idle bit low.  Run with seeds 1 to 200 at commit
dc23ac8, the check failed at seeds 5, 73 and 191, each reading
``STATUS 00000700``.  A copy of the bench that printed the command port,
the walker and the slice ports each cycle showed the same at all three.
No tile had reached the tile port yet, and the walker was waiting for
lines with round trips over 100 cycles, on slice 2 and at seeds 5 and 73
on slice 0 or 1 as well.  When they came, the walker took a command,
``cmd_ready`` rose for one cycle and the port took the next command, and
the registers sampled the queue in that cycle.  The interface lowers
``cmd_ready`` only when the queue is full and stops the walker only once
the partitions hold two finished tiles each, so the design kept to it and
the bench expected too much.

==== ===================== ============== ============== ================
seed ``cmd_ready`` low     command taken  queue sampled  tile_valid rises
==== ===================== ============== ============== ================
5    cycles 807 to 922     922            923            925
73   cycles 783 to 900     900            901            948
191  cycles 824 to 934     934            935            954
==== ===================== ============== ============== ================

Since commit 6d30a07 the test judges the count only on a read through
which ``cmd_ready`` stays low from its start to its end, since the queue is
then full at whichever cycle the registers sample.  After a read during
which it rose, the test checks the idle bit alone and reads again once
``cmd_ready`` has been low for another 100 cycles.  Of the 200 seeds, 109
needed a second read and 13 a third.  The bad input was a copy of the RTL,
built in a folder of its own and not committed, whose queue lowers
``cmd_ready`` at seven commands.  Every seed failed on it with ``STATUS
00000700 with cmd_ready low through the read: expected a full queue``.

=============================== ================= =================
run                             before (dc23ac8)  after (6d30a07)
=============================== ================= =================
``test=stalls``, seeds 1 to 200 197 pass          200 pass
the same on the bad input       not run           200 fail
``make bench``                  13 pass           13 pass, 5.41 s
=============================== ================= =================

The 200 seeds ran four at a time in 13.5 s, and with the thirteen runs of
``make bench`` the whole took 19.6 s, against sign-off's 40 s.
``test=stalls`` itself took 0.28 s.

Rate tabulation after a failing last offset
-------------------------------------------

The loop of ``make check-rate`` took the status of its last bench run, so
a miss at the last offset stopped the target before the table was
printed.  Since commit 4894d30 each run's status is left to the
tabulation, which reads every log and fails on a missing figure.  With the
offsets limited to 312 and 104, so that the failing offset 104 ran last,
the recipe before that commit stopped at the loop with no table, and the
one after it printed both rows, ``RATE FAIL`` and ``CHECK FAIL``.

Run on s20 and top-r
--------------------

``make check-faults`` ran whole at commit 4377d35 on the netlists and
check outputs of runs s20 and top-r, in 40 minutes, and ended in ``check
faults: PASS``.  Every good input passed its check, among them BIST's four
runs on both final netlists together, and each of the 27 faults failed its
own, among them the new ``proof_one_edge``, whose slot count proof fails
once a partition reset may last one edge.

Run on the release build
------------------------

``make check-faults`` ran whole at commit 9e41d2b on the netlists and
check outputs of release 1.2's runs s21 and top-u, after the release run,
in 6.6 minutes on this machine, and ended in ``check faults: PASS``.  The
same 13 good inputs passed and the same 27 faults failed their own checks.
