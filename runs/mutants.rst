Mutant survivors
================

Sign-off's mutant check plants one mutant at a time in the RTL and runs the
bench on it.  The whole runs top-b and s9 left three survivors in the top's
'all' draw and one in the partition's.  Each now has a test that catches
it, or a proof that it changes no output.  Three control survivors fall
to the same tests.  Of the four control survivors that the top's draw
still left after them, two now have a test and one has a proof under a
stated assumption.  Control mutant 105 is still a miss.  The numbers are
those of the current draw.  The merge mutant was number 106 at 30eb6f9.

============= ====== ======================================================= ============================
draw          number mutant                                                  answer
============= ====== ======================================================= ============================
top, all      8      ``u_walker.u_decode.g_d3[1].last[1]`` stuck at 1        proved to change no output
top, all      16     test enable of ``u_part3.u_root_gate.u_icg`` inverted   no macro clock while idle
top, all      26     bit 6 of ``u_part3.u_bist.first_addr`` inverted after   run ``bist_fault_21``
                     the choice of macro 3
part, all     8      ``u_bist.g_row[1].read`` stuck at 1 in ``row_ce``       BIST access count
top, control  99     read check of ``u_part1.u_bist.g_line[0]`` never armed  fault in partition 1's first
                                                                             line macro
top, control  100    ``u_part3.beat_valid_q`` stuck at 1 in the root gate's  no macro clock while idle
                     enable
part, control 104    ``allocate | read_return`` stuck at 1 in ``u_erb.busy`` no macro clock while idle
top, control  95     ``u_part2.rst_n_q`` stuck at 1 in the reset of          proved to change no output
                     ``u_slots.count``                                       while resets last two edges
top, control  96     ``u_part1.u_assembly.need[14]`` stuck at 1 in ``live``  run ``formats``, row register
                                                                             reuse
top, control  105    ``announced_any`` left out of ``u_merge.merge_idle``    miss
top, control  107    ``u_part1.u_bist.g_row[1]`` takes later mismatches as   run ``bist_11``
                     its first failing address
============= ====== ======================================================= ============================

Tests
-----

The checks sit in the memory models, which sign-off takes as the macros'
models, so they run on the RTL, on the flat netlist of the mutant check and
on the gate netlists alike.  The bench tells the models its state through
the package ``wfp_tb_watch``.

- Every 64x256 and 128x64 macro is clocked through its partition's root
  gate, which must be closed while the port is idle.  Such a macro that
  sees a clock edge while the bench holds the port quiet fails the run.
  The bench holds the port quiet for the 2,500 idle cycles of
  ``test=idle`` and during every ``check_quiet_registers``, which follows
  each drain.  A root gate that stays open, through its test enable or its
  enable, is caught there.
- Every macro counts its reads and writes while ``test=bist_fault`` runs
  BIST on an idle port.  March C- makes 10 reads and 10 writes of each
  word, so any other count fails the run.
- A fault that the run's plusargs name acts only while the bench does not
  hold it off (``faults_held``).  ``test=bist`` holds its faults off until
  its clean BIST and the traffic after it are done.

The first form of the gate check was a watcher bound into every
``ICGx1_ASAP7_75t_L``.  It judged each gate on every edge, open exactly
when its enable was high in function mode, and it caught mutant 16 at
55 ns in all 13 runs.  Sign-off's design check refuses ``bind`` as the
bench reaching inside the design, so that watcher was taken out.  What is
left sees a gate only through the macros behind the four root gates, and
only in idle windows.  No check in the bench now shows that a gate opens
on every cycle its registers load.  A gate that stays closed on such a
cycle is left to the bench's data checks.

BIST reports the first failing address of the lowest failing macro alone.
Both fault runs had their lowest failing macro in partition 0, so no run
could see partition 3's address.  The top's bench now runs
``bist_fault_21`` in place of ``bist_fault_3``.  Its faults are in macros
3, 4 and 5 of partition 3 and in the odd pointer buffer, and the lowest
fails at address 100.  The partition's bench keeps ``bist_fault_3``, which
reports partition 0's macro 3.  In ``bist_fault_1``, shared by both
benches, the odd pointer buffer's fault gave way to one in partition 2's
first row macro.  The top's two fault runs therefore flag a macro of every
partition and the odd pointer buffer, where the old pair left partition 3's
address unread.  Partition 1's coupled fault sits in its first line macro,
whose read check no run could fail before.  ``make bench`` runs all
three.

Control mutant 107 needs two failing addresses in partition 1's second
row macro (macro 11), with no lower macro failing.  The fault runs
already hold four faults each, so ``test=bist`` now ends with a second
BIST on two stuck-at-1 cells of that macro, at bit 77 of addresses 20 and
45.  March C- meets address 20 first.  Its last pass reads odd bits low,
so it meets address 45 last, and ``BIST_FIRST`` must still give 20.  The
clean BIST before it must pass, hence the hold on the faults.  Row macro
addresses above 7 are never used in traffic.  Both benches take the run,
which ``make bench`` names ``bist_11``.  The second BIST adds about 5,200
cycles to the run.  The 13 runs of ``make bench`` took 2.2 s in all at
30eb6f9 and 2.4 to 2.6 s at 30eb6f9+, three passes each.

The fault models take four faults a run.  With five, Verilator 5.046 read
every unset ``_aggressor`` as 0 instead of -1, which turned stuck-at
faults into coupling faults, so the limit stays at four.

Proof
-----

``u_walker.u_decode.g_d3[1].last`` is the last byte of a fetch, and the
half and span flags compare it only against 32, 64, 96 and 128.  Bits 1
and 0 never change such a comparison, so the mutant cannot reach an output.
``make check-proofs`` writes the mutated ``wfp_walk_decode.v`` with sed and
proves it equal to the RTL with ``MUTANT_PROOF``.  The mutated copy is
synthesized with its registers kept, and the equivalence checker compares it with the
reference of the unchanged RTL in mode ``replace``, after three cycles of
reset.  The proof covers every input of ``wfp_walk_decode``, so it holds in
the top too.  It passed in 2.4 s::

   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   assuming the run starts from a reset, 3 ticks of clk: rst_n=0

With ``PROOF_DECODE_BIT=5`` the same target plants ``last[5]`` stuck at 1,
which the 32-byte compare sees, and fails::

   Verdict: NOT-EQUIVALENT (exit 1)
   CHECK FAIL: the decode mutant is not proved equal to the RTL

``make check-faults`` now runs both, as ``proof_good`` and ``proof_bit5``.

Runs by hand
------------

Each mutant was written by hand into a scratch copy of the RTL, in a copy
of ``wfp_part`` (and of ``wfp_part_bist`` where the mutant lies there) that
only the named partition instantiates.  The bench was then built and run
with ``make bench``, as the project runs it, at commit 07943ed (top 99 at
ab0a3e1).

============= =============================== ========================================================
mutant        runs failed                     first message
============= =============================== ========================================================
none          none, all 13 pass
top 16        the ten with idle windows       ``...u_part3.u_erb.g_macro[0].u_sram.u_mem clocked while
                                              the port is idle`` at 204 ns
top 26        ``bist_fault_21``               ``BIST_FIRST: read 80150024, expected 80150064``
part 8        the three ``bist_fault`` runs   ``...u_part0.u_erb.g_macro[1].u_sram.u_mem: 4484 reads
                                              and 640 writes during BIST, where March C- makes 640 of
                                              each``
top 100       the ten with idle windows       as top 16, at 204 ns
top 99        ``bist_fault_1``                ``BIST_FAIL: read 00010002, expected 00010042``
============= =============================== ========================================================

The three ``bist_fault`` runs have no idle window: BIST counts its
accesses there instead.

Sign-off numbers a draw by its place in the RTL, so after later changes
the merge mutant of the table is number 105 in the control draw of run
top-m, whose survivors are 95, 96 and 105, with 9 in the 'all' draw, the
walker decode mutant that ``make check-proofs`` proves.  In runs top-p and
top-q, after the crossbar's window decode, the control survivors are again
95, 96 and 105 and the same walker decode mutant is number 8 of the 'all'
draw.

The four control survivors of the top were written by hand in the same
way (106 in ``wfp_merge`` itself, which has one instance), at commit
30eb6f9 and again with the new bench at 30eb6f9+, which is commit 30eb6f9 with
the bench change of commit 9e0700e.  Each copy follows the
netlist that sign-off writes for its mutant check, and not only the
mutant's name.  For 95 only slot 52's update of ``count`` ignores
``rst_n_q``, and a reset edge that adds to or removes from slot 52 makes
the update instead of the clear.

============= ========== =============================== ======================================================
mutant        commit     runs failed                     first message
============= ========== =============================== ======================================================
none          30eb6f9    none, all 13 pass
top 95        30eb6f9    none
top 96        30eb6f9    none
top 106       30eb6f9    none
top 107       30eb6f9    none
none          30eb6f9+   none, all 13 pass
top 95        30eb6f9+   none
top 96        30eb6f9+   none
top 106       30eb6f9+   none
top 107       30eb6f9+   ``bist_11``                     ``BIST_FIRST: read 800b002d, expected 800b0014`` at
                                                         11,433 ns
============= ========== =============================== ======================================================

A first copy of 95 took the reset away from every slot.  ``core_reset``
caught it at 30eb6f9 (``STATUS when idle: read 00000000, expected
00000001`` at 453 ns, then 4 tiles still expected after 20,000 cycles),
because stale counts keep partition 2 from releasing its slots.  That is
the test that the mutant's name suggests, and the bench already has it.

Sign-off runs
-------------

Both levels' ``bench`` and ``mutants`` checks were run on commit ab0a3e1,
each with ``--only bench,mutants -j 4`` and a folder of its own.

============================ ============ =============== =============== =========================
level                        bench        'all' draw      control draw    time of the mutant check
============================ ============ =============== =============== =========================
``wfp_part``, before (s9)    passed       29 of 30        19 of 20
``wfp_part``, ab0a3e1        15 of 15     30 of 30        20 of 20        214 s
``wfp_top``, before (top-b)  passed       27 of 30        14 of 20
``wfp_top``, ab0a3e1         16 of 16     29 of 30        16 of 20        672 s
``wfp_top``, 30eb6f9         not run      29 of 30        16 of 20        594 s
``wfp_top``, 30eb6f9+        16 of 16     29 of 30        17 of 20        597 s
``wfp_part``, 30eb6f9+       15 of 15     30 of 30        20 of 20        144 s
``wfp_top``, 51478b9         not run      29 of 30        17 of 20        543 s
``wfp_top``, 792f561         16 of 16     29 of 30        18 of 20        541 s
============================ ============ =============== =============== =========================

In the partition, mutant 8 fell to ``bist_fault_1`` and control mutant
104 to an idle window.  At the top, mutants 16 and 100 fell to an idle
window (sign-off names ``test=apb_reset``), mutant 26 to ``bist_fault_21``
and control mutant 99 to ``bist_fault_1``.  Mutant 8 of the top still
survives in sign-off, whose own proof did not decide it within its time.
``make check-proofs`` proves it.  The same commands at 07943ed, before the
move of partition 1's fault, gave the same figures but 15 of 20 in the
top's control draw, with 99 surviving.

Sign-off's design and bench checks also passed at ab0a3e1
(``signoff run signoff/wfp_top.toml --only design,bench``, 14 of 14 and
16 of 16 items).  The design check had failed the first form of the bench
on its four ``bind`` statements.

At 30eb6f9 the top's mutant check was run alone (``--only mutants -j
4``).  At 30eb6f9+ both levels ran ``--only design,bench,mutants -j 4``,
and both design checks passed 14 of 14 items.  Control mutant 107 fell to
the bist run there too::

   107,control,caught,"test=bist,bist_macro=11,mem_fault=u_part1.u_erb.g_macro_1_,...

Its ``runs/107.log.cmd`` gave the message of the table above, and the same
command with no mutant chosen gave BENCH PASS.  Sign-off now names
``test=workload`` as the first failing run of many mutants that it named
``test=latency`` at 30eb6f9.  Neither run changed, so only the order in
which sign-off tried them did.

Control mutants 95, 96 and 105
------------------------------

The top's mutant check was run alone on commit 51478b9 (``signoff run
signoff/wfp_top.toml --only mutants -j 4``, 543 s).  It passed both bars
and left 95, 96 and 105 in the control draw and 8 in the 'all' draw, which
``make check-proofs`` proves.  Probes in a scratch copy of the bench and
RTL, not committed, counted the cycles in which a mutant acts on its own
signal.

Mutant 96 lets lane 2 of row register 3 in partition 1 take a beat that
its row does not need.  The lane's bytes never reach an output, since the
expander zeroes every byte past the row's end.  When the beat comes in a
cycle in which a line buffer read returns, the lane is marked pending and
read once more.  If a new row takes the register in the cycle of that
read, the stale line lands in the new row's lane 2 with its ``have`` bit
set, and the tile is wrong when that row needs lane 2 and its beat is
still to come.  Random seeds of the existing runs never lined this up.

``test=formats`` now ends with segment 3: the eight ``reuse_*`` tiles,
played five times, each time after a core reset and with every slice
answering after a fixed round trip.  Every row is 16 bytes but for some of
partition 1's, which are 72, so that its row registers are taken in turn by
rows that leave lane 2 unused and rows that need it.  The five sets of
round trips were picked from 2,000 drawn sets, run on a scratch copy of the
RTL with the mutant written into partition 1 alone.  Five sets made the
tile wrong there, and the same five pass on the RTL.  The segment is tied
to the RTL's cycle timing, so a change that moves it may leave the segment
passing without reaching the mutant, and the search must then be repeated.

The bench was built from sign-off's mutated netlist with the build command
of the check's ``bench0`` folder, into a folder of its own, and run with
the command of ``runs/96.log.cmd`` and ``+test=formats``:

================= ================ ==========================================================
mutant            result           first message
================= ================ ==========================================================
none (150)        BENCH PASS
96                5 errors, fail   ``tile 98 (entry 422) beat 4 row 9: expected b1592df6...``
                                   at 2,091.7 ns, one error in each of the five segments
================= ================ ==========================================================

Mutant 95 lets slot 52's count update in partition 2 win over the reset
on a reset edge that moves the slot.  The next reset edge clears the count,
unless a slot moves on it too.  ``make check-proofs`` now proves it in the
harness ``tests/proofs/wfp_slot_count_long_reset.v``.  The harness gives
``wfp_slot_count`` the partition's context, where the row that frees slots
is a register cleared by the same reset, and the proof holds for every
input under two assumptions.

- Every core reset holds a partition's reset low for two edges or more.
  This holds for a pulse of any width on ``rst_n``.  The synchronizer keeps
  its output low for two edges after ``rst_n`` rises, and in test mode,
  where it is bypassed, the fetch register stretches a pulse that spans an
  edge to two.  The interface asks for three cycles, which give six.
- The one-edge clear at the end of BIST comes on an edge before which no
  descriptor arrived and no row finished.  BIST starts only when
  ``STATUS.idle`` is 1 and the command port is closed, and runs for about
  5,100 cycles.  This is argued from the RTL and not proved.

================================================ ================ ======
harness                                          verdict          time
================================================ ================ ======
as committed                                     equivalent       3 s
core resets of one edge (``PROOF_SLOT_EDGES=1``) not equivalent   3 s
the clear without its guard, by hand             not equivalent   3 s
================================================ ================ ======

``make check-faults`` runs the second row as ``proof_one_edge``.
Sign-off's own proof leaves every reset free, so it still counts 95 as a
survivor.

Mutant 105 leaves ``announced_any`` out of ``merge_idle`` and is still a
miss.  The walker queues a tile's information with the command's first
pair of descriptors, before any partition can announce the tile, and a
start takes the information and one announcement of every partition
together.  A partition with an announced tile therefore always leaves
information in the queue, and ``info_count`` alone holds ``merge_idle``
low.  ``STATUS.idle`` also waits for every accepted command's tile.  The
probe saw ``merge_idle`` differ in no cycle.  A proof of ``wfp_merge`` in a
harness where a partition announces a tile only after its information was
queued failed.  Its counterexample overflows the merge's four-bit
information count, which the walker never does.  A second harness that
also bounded the queued information and the announced tiles against
``tile_sent`` failed as well.  A harness rebuilt to that description, with
``rd_valid`` free, fails after 320 cycles, and its counterexample, played
again in the simulator, shows why.  ``rd_valid`` brings words that were
never requested, so the merge loads beats and sends tiles that were never
started, and its attribute count wraps from 0 to 3.  Each such
``tile_sent`` lets the harness queue one more tile's information, until
``info_count`` passes 15 and wraps to 0 while partitions 0 and 1 hold
three announced tiles each.  A bound against ``tile_sent`` holds only
where every word answers a request.

A third harness let a partition announce a tile only after its
information was queued, with at most eight such tiles a partition, and
only while one of the two halves of its expanded-row buffer was free, a
half being counted free again at the tile's eighth read request.  Both
bounds are argued from the RTL, not proved.  Without the second bound
the proof fails in 18 s, the announced counts wrap and ``info_count``
again wraps to 0 with announced tiles.  With both bounds the equivalence
checker gave no answer after 7 minutes.  The invariant that it would
need, that ``info_count`` is at least every partition's announced count,
relates counts, and its search did not find it.  None of these harnesses
is committed.  A proof would need that invariant given to the checker, or
the whole port, and sign-off's own proof does not decide the mutant.

The top's ``bench`` and ``mutants`` checks were run again on commit
792f561, with ``--only bench,mutants -j 4`` and a folder of their own.
Both passed.  Mutant 96 fell to ``test=formats``, with the message of the
table above, and 95 and 105 survived in the control draw, with 8 in the
'all' draw.  The twelve runs of sign-off's bench took 5.7 s together, and
the 13 runs of ``make bench`` 5.3 s, of which ``formats`` took 0.25 s
against 0.18 s before its new segment.
