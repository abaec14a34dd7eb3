Mutant survivors
================

Sign-off's mutant check plants one mutant at a time in the RTL and runs the
bench on it.  The whole runs top-b and s9 left three survivors in the top's
'all' draw and one in the partition's.  Each now has a test that catches
it, or a proof that it changes no output.  Three control survivors fall
to the same tests.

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

Sign-off runs
-------------

Both levels' ``bench`` and ``mutants`` checks were run on commit ab0a3e1,
each with ``--only bench,mutants -j 4`` and a folder of its own.

============================ ============ =============== =============== =========================
level                        bench        'all' draw      control draw    time of the mutant check
============================ ============ =============== =============== =========================
``wfp_part``, before (s9)    passed       29 of 30        19 of 20
``wfp_part``, now            15 of 15     30 of 30        20 of 20        214 s
``wfp_top``, before (top-b)  passed       27 of 30        14 of 20
``wfp_top``, now             16 of 16     29 of 30        16 of 20        672 s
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

Open
----

Four control mutants of the top still survive.  They were not worked on,
and the draw passes its bar of 14 without them.

====== ================================================================ ==============================================
number mutant                                                           what a test would need
====== ================================================================ ==============================================
95     ``u_part2.rst_n_q`` stuck at 1 in the reset of ``u_slots.count`` a core reset that leaves partition 2 with
                                                                        lines counted, then a tile that reuses those
                                                                        slots
96     ``u_part1.u_assembly.need[14]`` stuck at 1 in ``live``           a beat for lane 14 of partition 1 that the
                                                                        row does not need
106    ``announced_any`` left out of ``u_merge.merge_idle``             a BIST start while a tile is announced and
                                                                        nothing else is pending
107    ``u_part1.u_bist.g_row[1]`` keeps the last failing address       two failing addresses in partition 1's second
                                                                        row macro, with it the lowest failing macro
====== ================================================================ ==============================================
