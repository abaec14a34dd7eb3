Runs s17 and top-m: the response windows, the BIST start's enable bit and the scan lock-up latches
==================================================================================================

Both levels were built from an empty build folder at commit f9d9be6 and
judged with ``signoff run --record`` at commit 5536796, which adds only the
views and documents.  The partition carries the line buffer's clear of a
slot's valid bits when a row counts the slot, and the top carries the
crossbar's response windows, the registers' BIST start that keeps its
enable bit, and the lock-up latches on the scan chain that steps from
``clk`` to ``pclk`` flops.

Run s17, the partition, passed every check.  Its cells grew by 2.0 um2 to
4,074.9 um2, within the floorplan's rounding, so its outline stays
129.168 x 127.44 um.

Run top-m, the top, failed three checks:

::

    FAIL  electrical   10 of 19 items passed, 474 s
            fail slew/func/SS: 7 pins over; worst _059824_/B 0.4443 ns (at most 0.32),
                 u_merge.g_part[0].g_lo[1].word[222]$_DFF_P_/D 0.3483 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 842 s
            fail drop/VDD: 2.0786 % (at most 2), 14.5 mV at u_part1 (247.776, 229.344)
            fail drop/VSS: 2.1523 % (at most 2), 15.1 mV at u_part2 (106.92, 92.88)
    FAIL  routing      5 of 6 items passed, 856 s
            fail rules/Short/M6: 1 in .../routing/violations.txt: _016087_ and inst:u_part0 at 42.469 251.728 um

Slew and the short
------------------

Both come from one buffer.  The ECO stage's fourth slew pass put
``eco_slew4_buffer52722`` beside the AND gate ``_059824_`` in the west
strip, where no site was free, and the legalizer moved it 65.8 um into the
channel east of partition 0 (``DPL-9537`` in the stage's log).  Its net,
``_016087_``, then ran round partition 0 through the north strip, about
240 um, and touched the partition's M6 edge at its north-west corner.  No
pass was left to see it: the flow's own extraction after the last pass
read 465.8 ps at ``_059824_/B``.  The other six pins are the five merge
registers and one gate on ``u_part0``'s read data bit 222, at 344 to
348 ps, which the flow's extraction read under its ECO bar of 300 ps.

A trial of the ECO stage with its slew bar at 280 ps and six passes, on
the same routed database, made it worse: each pass put a buffer into a full
region of the north strip, the legalizer moved it 88 to 95 um away, and the
stage ended at -196.8 ps setup at SS on the crossbar's output registers.
It was not kept.  A buffer that legalization moves far from its place has
to be taken out again rather than routed; that change to the ECO stage is
not made yet.

IR drop
-------

The top's power is 199 mW, as in release 1.1, but the worst point of each
rail moved from 1.64% and 1.75% to 2.08% and 2.15%.  The worst nodes are
the four partitions' supply terminals, which draw nothing in the top's
analysis, at 14.5 mV for VDD, and the next are the crossbar's cells in the
north strip at 10.7 mV.  Where the added drop comes from was not read.

Figures
-------

=============================== ================ ==========================
figure                          s17              top-m
=============================== ================ ==========================
setup at SS, ``func``           +49.4 ps         +19.3 ps
hold at FF                      +11.4 ps         +3.7 ps
route stage overflow            0                139 tracks on 113 edges
router markers                  0                0
=============================== ================ ==========================

In ``shift`` the top's setup figure is 0 ps: the scan output latch borrows
time, and its slack is read as the borrow left (integration notes,
"Scan").

Project checks
--------------

``make -k checks`` ran on the netlists of top-m and s17.  Scan shift (with
``pclk`` 4 ns late and early as the check then stood, and by hand at
4.6 ns), reset, floorplan figures, flat timing (+18.6 ps setup at SS, +3.8
ps hold at FF), the clock tree, the added drop (2.88% VDD, 2.97% VSS), the
power ratios (7.5% and 25.0% of 124.1 mW), BIST on both netlists and the
mutant proof passed.  Two failed:

::

    FAIL: flat at SS: clock to output, late of scan_out[3] is 1031.7 ps in the model and 606.8 ps in flat timing, 424.9 ps apart, bar 30.3 ps
    CHECK FAIL: rate with unequal round trips, see build/checks/rate/rate.log

``scan_out[3]`` now leaves through the scan output's lock-up latch, and
the top's timing model takes it through the latch's open phase.  The rate
is read in ``rate.rst``.
