Runs
====

One row for each run that decided something.  Timing is at SS with 5% OCV
and the 25 ps setup uncertainty, ideal clocks and estimated wires, in
``func`` (``bist`` gave the same figures in every run below).  Hold, global
routing overflow and DRC are given only where the stage was reached.

====== ========== ============================ ======= ========== ========== ======== ============= ======== ========================
run    commit     level and stage reached      W       WNS (ps)   TNS (ps)   hold     overflow      DRC      area (um2)
====== ========== ============================ ======= ========== ========== ======== ============= ======== ========================
s1     6b93e89    wfp_part, synthesis          24..48  met        0          no       no            no       cells 23,174 to 31,762
p1     6607b69    wfp_part, global placement   32      +40.8      0          no       no            no       core 15,212, cells 4,623
t1     41852af    wfp_top, global placement    32      -3,538.1   -28,006.8  no       17,730 (0.9%) no       die 107,920
t2     a362226    wfp_top, global placement    32      -77.2      -248.3     no       no            no       die 107,920
t3     f1be00f    wfp_top, global placement    32      -4.4       -4.4       no       no            no       die 107,920, cells 9,198
s7     a3d5892    wfp_part, whole sign-off     32      +49.5      0          +12.4    0             0        die 16,684
top-s1 a3d5892    wfp_top, whole sign-off      32      +26.4      0          -301     11,458 (GR)   20       die 111,470
s8     1dcb4a6    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-s2 1dcb4a6+   wfp_top, whole sign-off      32      +4.3       0          -32.8    8,054 (GR)    23       die 110,384
top-s3 580c583    wfp_top, whole sign-off      32      +10.7      0          -18.0    3,729 (GR)    5        die 110,681
s9     9ca3a5c    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-a  409954c    wfp_top, whole sign-off      32      -9.0       -33.2      -0.5     4,272 (GR)    0        die 110,681
top-b  55e0857    wfp_top, whole sign-off      32      +8.5       0          +9.2     4,272 (GR)    0        die 110,681
s10    4336537    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-c  adb859e    wfp_top, sign-off stopped    32      met        0          met      45 (GR)       0        die 110,681
top-d  cb2a2b5    wfp_top, whole sign-off      32      +25.7      0          +4.2     41 (GR)       0        die 110,681
s11    eed3c54    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-e  eed3c54    wfp_top, whole sign-off      32      +25.7      0          +4.2     41 (GR)       0        die 110,681
s12    685d069    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-f  685d069    wfp_top, whole sign-off      32      +24.8      0          +3.2     58 (GR)       0        die 110,681
s13    903d37e    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-g  903d37e    wfp_top, whole sign-off      32      +24.8      0          +3.2     58 (GR)       0        die 110,681
s14    600eae8    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-h  600eae8    wfp_top, whole sign-off      32      +24.8      0          +3.2     58 (GR)       0        die 110,681
s15    557f118    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-i  557f118    wfp_top, whole sign-off      32      +10.2      0          +2.9     6 (GR)        0        die 110,681
top-j  06442cd    wfp_top, whole sign-off      32      +8.4       0          +3.1     6 (GR)        0        die 110,681
s16    63fdf29    wfp_part, whole sign-off     32      +54.0      0          +11.5    0             0        die 16,461
top-k  63fdf29    wfp_top, whole sign-off      32      +8.4       0          +3.1     6 (GR)        0        die 110,681
top-l  30eb6f9+   wfp_top, sign-off timing     32      +7.6       0          +7.8     10 edges (GR) no       die 110,681
s17    f9d9be6    wfp_part, whole sign-off     32      +49.4      0          +11.4    0             0        die 16,461
top-m  f9d9be6    wfp_top, whole sign-off      32      +19.3      0          +3.7     139 (GR)      0        die 106,118
s18    6f4ee37    wfp_part, whole sign-off     32      +49.4      0          +11.4    0             0        die 16,461
top-n  6f4ee37    wfp_top, whole sign-off      32      +13.2      0          +9.2     29 (GR)       0        die 111,623
top-o  6f4ee37    wfp_top, whole sign-off      32      +13.2      0          +9.2     29 (GR)       0        die 111,623
s19    52c0336    wfp_part, whole sign-off     32      +49.4      0          +11.4    0             0        die 16,461
top-p1 cc9bd48    wfp_top, detailed route      32      -312.5     -43,830.4  -154.4   825 (GR)      no       die 111,472
top-p2 48def41    wfp_top, ECO stopped         32      -44.1      -199.5     -19.3    24 (GR)       no       die 111,472
top-p  52c0336    wfp_top, whole sign-off      32      +21.7      0          +9.5     29 (GR)       0        die 111,472
top-q  ad90f7e    wfp_top, whole sign-off      32      +22.5      0          +9.8     38 (GR)       0        die 111,472
s20    af429d7    wfp_part, whole sign-off     32      +49.4      0          +11.4    0             0        die 16,461
top-r  af429d7    wfp_top, whole sign-off      32      +22.5      0          +9.8     38 (GR)       0        die 111,472
top-t1 af429d7+   wfp_top, ECO                 32      -2.6       -5.7       +8.9     not kept      no       die 111,472
top-t2 af429d7+   wfp_top, ECO stopped         32      -29.4      -104.6     +8.4     35 (GR)       no       die 111,472
s21    7695733    wfp_part, release sign-off   32      +49.4      0          +11.4    0             0        die 16,461
top-u  7695733    wfp_top, release sign-off    32      +22.5      0          +9.8     38 (GR)       0        die 111,472
====== ========== ============================ ======= ========== ========== ======== ============= ======== ========================

Run s7 is the partition routed with its clock tree and per-corner views;
its sign-off passed in every mode (excerpt: ``runs/excerpts/s7_wfp_part.txt``).
Run top-s1 is the top routed on those views, after the ECO stage, which
took setup from -9.4 ps to +10.1 ps in the flow's extraction and the
router's markers from 29 to 20; its sign-off failed ten checks
(excerpt: ``runs/excerpts/top_s1_wfp_top.txt``), listed in
``signoff/pending``.  Its global route left 11,458 tracks of overflow,
121% of capacity at the top of the vertical channel, where most markers
remain.

Run s8 is the partition at 54.1% starting utilization with M2 rails, and
passed in every mode.  Top-s2 was made from 1dcb4a6 with the top changes
that commit 580c583 then took in (all but the channel width, the output
buffers, the flow SDC's minimum delays and the slew buffers); top-s3 is
580c583 itself.  Both top runs failed, each miss listed in
``signoff/pending`` (excerpts ``excerpts/top_s2_wfp_top.txt`` and
``excerpts/top_s3_wfp_top.txt``).

Run s9 is the layout of s8 judged again after the bench gained its drain,
rate and latency checks, and passed in every mode, with 29 of 30 mutants
caught (excerpt ``excerpts/s9_wfp_part.txt``).

Run top-a is the top with a clock tree that keeps its balance from
placement to routing, and the fetch unit's zero-based offsets.  Routing,
lvs, ir, rtl and mutants now pass.  It failed on slew, two unbuffered scan
outputs, setup of -9.0 ps and hold of -0.5 ps in shift (excerpt
``excerpts/top_a_wfp_top.txt``).

Run top-b is top-a's ECO database passed through a fix stage of its own.
The stage buffers the two scan outputs and treats the slew drivers.  It
takes out the ECO's buffers that hung from partition pins, and repairs
setup against port budgets read after extraction.  It routes only the
changed nets.  Its sign-off passed every check, SIGNOFF PASS (excerpt
``excerpts/top_b_wfp_top.txt``), and its figures are in ``signoff.csv``.
The route stage was not run again, so its overflow is top-a's.

Run s10 is the partition built again from an empty build folder, with
the flow's shared closing procedure.  Its layout and views are byte-equal
to s8's, and its sign-off passed in every mode (excerpt
``excerpts/s10_wfp_part.txt``); its figures are in ``signoff.csv``.

Run top-c is the top built from an empty build folder with the global
route treated at its causes and one ECO stage in make.  Its route stage
left 45 tracks of overflow and no router marker.  Its sign-off was stopped
once slew had failed on 46 of partition 3's inputs; the 17 checks before
it passed, slack in every mode and corner among them (``top_c.rst``).

Run top-d is top-c's flow with repeaters on the crossing nets that feed
partition 3.  Its sign-off passed every check, SIGNOFF PASS in 5,506 s at
``-j 8`` (excerpt ``excerpts/top_d_wfp_top.txt``), and its figures are in
``signoff.csv``.  Two of the project's own checks miss on its netlists and
stand in ``signoff/pending``: flat hold in shift at FF and flat clock skew
at SS.

Runs s11 and top-e are the release run at commit eed3c54, from an empty
build folder with the release bars.  Both passed, on layouts byte-equal to
s10's and top-d's, and the project's checks missed as on top-d.  Runs s12
and top-f are the release run at commit 685d069, with the clock tree's
spread bounded, the ``pclk`` delay chain in LVT and the slew repair
mended (``top_e.rst``).  Both passed with the release bars, and every one
of the project's checks passed on their netlists.  Runs s13 and top-g
judged the same build again with ``--record`` at commit 903d37e, whose
changes after the release touch only documents, the bench models and a
reason text, and wrote ``signoff.csv``.

Runs s14 and top-h are ``make signoff SIGNOFF_FLAGS=--release`` at commit
600eae8, from an empty build folder with the flow's threads at 4.  That
commit has the flow's later refactors and the check ``check-bist``.  The
final DEFs equal those of s12 and top-f byte for byte.  Both sign-off runs
passed with the release bars, with the same figures (excerpts
``excerpts/s14_wfp_part.txt`` and ``excerpts/top_h_wfp_top.txt``).  Every
one of the project's checks passed, ``check-bist`` among them, and
``power.rst`` was written again with the same figures.  The whole target
took 8,412 s: about 15 minutes to build, while CI ran beside it, 12 for
the partition's sign-off, 58 for the top's and 54 for the checks, of which
the power bench's build took 41.

Runs s15 and top-i are ``make signoff SIGNOFF_FLAGS=--record`` at commit
557f118, from an empty build folder with the flow's threads at 4, after
the top's rails were moved to M3 straps (``top_i.rst``).  The partition's
final DEF equals s14's byte for byte.  Both sign-off runs passed and
wrote ``signoff.csv`` (excerpts ``excerpts/s15_wfp_part.txt`` and
``excerpts/top_i_wfp_top.txt``).  The top's route stage left 6 tracks of
global-route overflow, where top-f and top-h left 58.  The project's
checks passed but for flat setup at SS, -13.2 ps at one slice-port output,
which stands in ``signoff/pending``.  The whole target took 7,292 s: 9 minutes to build,
11 for the partition's sign-off, 53 for the top's and 54 for the checks.

Run top-j is the top with an ECO stage that aims the outputs' paths 45 ps
past the bar and sizes the buffers on them, at commit 06442cd
(``top_j.rst``).  The top was built from an empty build folder, and
``make signoff-top SIGNOFF_FLAGS=--record`` judged a byte-equal build of
the same commit, with the partition's run s15; it passed and wrote
``signoff.csv`` (excerpt ``excerpts/top_j_wfp_top.txt``).  The flat check's
trial on top-i's routed database read setup +8.5 ps at SS, where top-i
missed by 13.2 ps.

Runs s16 and top-k are ``make signoff SIGNOFF_FLAGS=--release`` at commit
63fdf29, release 1.1, from an empty build folder with the flow's threads
at 4.  The final DEFs and netlists equal those of s15 and top-j byte for
byte.  Both sign-off runs passed with the release bars, and their record
checks passed against the figures of s15 and top-j (excerpts
``excerpts/s16_wfp_part.txt`` and ``excerpts/top_k_wfp_top.txt``).  Every
one of the project's checks passed, flat setup at SS at +8.5 ps, and
``power.rst`` was written again.  The whole target took 7,429 s: 9
minutes to build, 11 for the partition's sign-off, 54 for the top's and 50
for the checks.

Run top-l is ``signoff run --only timing`` of the top with lock-up
latches on its scan chains, on commit 30eb6f9 with the changes of
commits 59afa35 and f9d9be6 (``top_l.rst``).  Its
slack, electrical, corners and parasitics checks passed in every mode.  Its figures in the table are from
that run's reports; the overflow is the route stage's count of gcell
edges over capacity after its repairs.  No other check of sign-off was
run on it.

Runs s17 and top-m are ``signoff run --record`` on both levels built from
an empty build folder at commit f9d9be6, with the response windows, the
BIST start's enable bit and the scan lock-up latches (``top_m.rst``).  The
partition passed.  The top failed its slew, IR drop and routing checks,
with one short on M6, though the router left no marker; its other checks
passed.  The figures are from their reports.

Runs s18 and top-n are ``signoff run --record`` on both levels built from
an empty build folder at commit 6f4ee37 and judged at commit 3d26a1d, with
the ECO stage on sign-off's extractor, its buffers aimed at free gaps, and
the top's strips sized at a track share of 33% (``top_n.rst``).  Both
passed.  The partition's layout equals run s17's byte for byte.  Run top-o
judged the same top again at commit 75d79e8, whose timing models are
written on the open extractor's parasitics, and passed with the same
figures.  The figures are from their reports.

Runs s19, top-p and top-q are ``signoff run --record`` on both levels
built in a build folder that started empty, with the crossbar's window
decode (``top_p.rst``).  All three passed.  The partition's layout equals
run s18's byte for byte.  Top-p1 and top-p2 are trial builds of the top
that stopped before sign-off: top-p1's strip cells were left in the
channels, and it was stopped in detailed routing, with its figures from
the clock stage; top-p2's west strip was clocked across the partitions,
and its ECO stage stopped on far legalizer moves, with its figures from
that stage's first open extraction.  Top-p's placement failed the
project's floorplan check, and top-q is the layout after that fix.  The
figures of the three sign-off runs are from their reports.

Runs s20 and top-r are the layouts of s19 and top-q judged again at
commit af429d7, whose bench has the cases and checks added since
(``checks.rst``, ``mutants.rst``).  The top was built again from its
floorplan at ``FLOW_THREADS=4`` and equals top-q byte for byte.  Both
passed, with the figures of s19 and top-q.  Top-t1 and top-t2 are trial
layouts of the top with the crossbar granting the oldest slot first,
built from synthesis on af429d7 with that change (af429d7+) and stopped
before sign-off (``rate.rst``).  Their figures are the ECO stage's, top-t2's
after the second of its three passes.  Top-t1's global-route figure was
not kept.

Runs s21 and top-u are release 1.2, ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder, begun at commit
340edac and finished at 7695733, which differ in a comment and a run
record.  Both levels passed with the release bars, and their final DEFs
equal those of s19 and top-q byte for byte.  Of the project's checks, all
passed but ``make check-rate`` (``doc/release.rst``).  Excerpts:
``excerpts/s21_wfp_part.txt`` and ``excerpts/top_u_wfp_top.txt``.

Records: ``s1.rst`` (the expander width), ``p1.rst`` (the partition
placed), ``t1.rst`` (the top placed, and the two fixes that followed),
``top_s2.rst`` (s8, top-s2 and top-s3), ``top_a.rst`` (the clock tree
from placement to routing, and top-a), ``top_b.rst`` (the fix stage and
its tries, and top-b), ``checks.rst`` (the own checks seen to fail),
``mutants.rst`` (the tests and the proof for the mutants that survived
top-b and s9), ``top_c.rst`` (the global route at its causes, the ECO
stage, the clean build and top-c), ``top_e.rst`` (the release runs, the
clock tree's spread and the trials that bounded it), ``top_f_route.rst``
(the global-route overflow of top-f read at its causes), ``top_i.rst``
(the rails moved to M3 straps, the trials behind it, and top-i),
``top_j.rst`` (the flat setup miss read at its cause, the outputs' aim,
and top-j), ``top_l.rst`` (the lock-up latches, the skew that they allow
between the clocks in shift, and top-l), ``rate.rst`` (the rate with
unequal slice round trips, its cause and the changes tried), ``top_m.rst``
(s17 and top-m, and the top's slew, drop and short), ``top_n.rst`` (the
slew, drop and short read at their causes, and s18 and top-n),
``top_p.rst`` (the window decode laid out, the trials top-p1 and top-p2,
and s19, top-p and top-q).
