Run top-j: the outputs' paths aimed past the reference register's spread, and flat setup met again
==================================================================================================

Run top-i passed sign-off, but the project's flat timing missed setup at
SS by 13.2 ps at the output ``slc3_req_tag[0]``, in ``func`` and
``bist``, where sign-off read +49.9 ps (``top_i.rst``).  Two smaller
misses stood behind it: ``cmd_ready`` at -8.6 ps and ``slc3_rsp_ready``
at -1.3 ps.

Cause
-----

An output's budget counts from a reference register, the top register
nearest the tree's mean arrival.  The flat check takes that register from
the constraints that sign-off applied, ``u_merge.g_part[3].stored[0]`` at
SS in top-i.  Both timers were run again by hand on top-i's layout with a
full clock report of this one port, sign-off's session from its own
script and the flat session from ``scripts/flat_timing.tcl``:

=================================== ================== ==================
``slc3_req_tag[0]``, SS             sign-off's timer   flat timer
=================================== ================== ==================
launch clock                        564.6 ps           564.5 ps
data arrival                        962.0 ps           962.4 ps
reference register's clock          548.0 ps (late)    475.4 ps (early)
common-path credit                  0                  9.9 ps
slack                               +49.9 ps           -13.2 ps
=================================== ================== ==================

The data path and the launch clock agree; the reference register's clock
path is the same 22 buffers in both.  Sign-off's timer takes that
register's late arrival with no credit; the flat timer takes its early
arrival, with credit for the part of the tree that it shares with the
launching register, here the trunk alone.  This is the difference that
the hold probe read at the scan outputs at FF (``hold_probe.rst``), from
the other end: there the flat timer took the late arrival and read hold
lower.  Both timers use the same register; the 72.6 ps is that register's
early-to-late spread.

The flow's own timer counts as the flat timer does, but picks its own
reference register, with both corners loaded:
``u_slice_rsp0.entry1_data[54]``.  Its clock shares the tree with the
launching register down to the eighth level, and the credit is then
44.2 ps, so the flow's ECO read this port at +28.9 ps and left it.  The
flow's extraction also read the port's wire 15.1 ps faster than
sign-off's.  That wire runs from the placer's spot for the port buffer,
x = 78 um, to the port at x = 253 um on the north edge: the port buffer,
a kept BUFx4, drove 32.8 fF with a slew of 112 ps, and the route stage's
slew repeater half way along took 110 ps.  ``slc3_rsp_ready`` had its
BUFx4 port buffer far from its port too (157 ps of slew at the port),
and ``cmd_ready`` two hold buffers and a BUFx4 port buffer on its path.

Change
------

Commit 7604c0e, in the top's ECO stage (``doc/plan.rst``, *Repairs and
margins*):

- While setup is repaired, every output budget is moved 35 ps earlier, so
  that with the ordinary 10 ps the outputs aim 45 ps past the bar, over
  the 42.1 ps measured above (27.0 ps of reference register and 15.1 ps of
  extraction).  The budgets are moved in place and back, and the flow
  stops unless the worst output slack moves by exactly the margin.
- Where an output misses that aim, each buffer between the port and its
  logic takes the size, from BUFx4 to BUFx16f in its own threshold
  voltage, that gives its driving cell the best slack.  This is checked
  again after each reroute.
- A port buffer that a route-stage repeater has cut off from its port no
  longer counts as kept, and the repairs may size it.

Trial
-----

The new ECO stage was run on top-i's routed database, then the finish
stage, sign-off's timing group alone and the flat sessions of ``func`` and
``bist`` at SS:

- The ECO resized 11 buffers: the port buffers of ``cmd_ready``,
  ``slc3_req_tag[0]``, ``slc3_req_valid``, ``slc3_rsp_ready`` and
  ``slc3_req_addr[18]`` to BUFx12f, four route and ECO slew repeaters on
  those paths, and the two hold buffers on the path to ``cmd_ready``,
  to BUFx6f.  Hold repair came after, as before.  The flow's extraction
  read setup +8.7 ps at SS and hold +7.8 ps at FF.
- Sign-off's timing group passed: slack, corners, electrical and
  parasitics.
- Flat setup at SS was +8.5 ps in ``func`` and ``bist``.  The worst path
  now ends inside the top, at a clock gate's enable in
  ``u_slice_rsp3``, and no output is within 30 ps of its budget.

Two earlier forms of the stage were tried the same way.  With the port
buffers released to the repairs alone, the repair sized 7 cells, none on
the port wire of ``slc3_req_tag[0]``, and flat setup was -7.0 ps there.
With the port buffers sized once before the reroute, and the repeaters
after them left to the repairs, the ECO's slew repeater on
``slc3_req_addr[18]`` stayed a BUFx4, and the flow read that port at
-9.4 ps once routed; that form was not signed off.

Sign-off
--------

The top was built again from an empty build folder at commit 06442cd
(flow threads 4, 580 s): its route stage's DEF equals top-i's byte for
byte, and its ECO and final DEFs and netlist equal the trial's.  The
partition's layout and sign-off run are those of s15.  ``make signoff-top
SIGNOFF_FLAGS=--record`` then judged the trial build of the same commit,
whose final DEF and netlist are byte-equal to the clean build's (sign-off
at ``-j 8``, about 60 minutes).  It passed, and its figures are now in
``signoff.csv`` (excerpt ``excerpts/top_j_wfp_top.txt``):

========== ================================ ===================================================
level      sign-off with ``--record``       figures
========== ================================ ===================================================
wfp_top    SIGNOFF PASS, 30 checks (top-j)  setup +8.4 ps at SS (top-i: +10.2), hold +3.1 ps
                                            at FF (+2.9), drop VSS 1.75% and VDD 1.64%,
                                            198.6 mW, wire 956,000 um, clock skew 64.9 ps,
                                            port-register skew 40.8 ps, worst slew 300.9 ps,
                                            0 router and DRC markers
========== ================================ ===================================================

The first record run of this build stopped at sign-off's ``rebuilt``
check, since ``views/`` still held top-i's timing models; commit 06442cd
holds the new ones, and the run was started again.  The project's checks
ran on these netlists in release run top-k, which followed at commit
63fdf29 with the same layout, and all passed (``README.rst``).

The stage's own check on the budgets was seen to fail once on a bad
input: in the first trial the budgets were set back with ``-add_delay``,
which keeps the larger of two values, and the flow stopped with "the
output budgets did not move by -35 ps".
