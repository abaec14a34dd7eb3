Valencia-WFP release 1.2
========================

Release 1.2 is the design at commit 7695733, built from an empty build
folder with ``make signoff SIGNOFF_FLAGS=--release``.  Both levels passed
sign-off with the release bars, the partition in run s21 and the top in
run top-u.  Of the project's own checks on their netlists, every one
passed but ``make check-rate``, which misses full rate with unequal slice
round trips.  The design is therefore not signed off.  That item stands in
``signoff/pending`` with its best figure and cause, after the attempts
recorded in ``runs/rate.rst``, and the release goes on from the layouts
below.  Releases 1.1 and 1.0 are described after this release's notes.

The run began at commit 340edac.  The two commits after it change a
comment in the Makefile and a paragraph of the mutant record, and nothing
that the run builds or reads.  The final DEFs equal those of runs s19 and
top-q byte for byte, which runs s20 and top-r signed off with
``--record``.

Changes since release 1.1
-------------------------

- The crossbar keeps a response window for each tag, defined at the slice
  ports ("Valencia-WFP interface", "Slice ports").  A beat outside its
  tag's window, a second copy of a beat, or a beat whose tag has bit 6 set
  is dropped with ``ERROR.protocol`` and changes no window.  A partition
  clears a slot's valid bits when a row counts the slot, so a stray beat
  can no longer reach a later line.
- A BIST start keeps the ``CTRL.enable`` bit of its own write from the
  APB access, so an APB reset during the write no longer loses it.
- Stitching puts a lock-up latch on each step of a chain from a ``clk``
  flop to a ``pclk`` flop and before ``scan_out``.  In shift, ``pclk`` may
  reach its pin 4.6 ns before or after ``clk`` ("Valencia-WFP integration
  notes", "Scan").
- The top's strips and channels take a share of 0.33 of the tracks for
  their wires, placement assigns a cell to the strip that holds its
  centre, and the west strip's sinks get a trunk buffer at the channel's
  west end.  The top's die grew from 110,681 to 111,472 um2.
- The top's ECO stage and its views take their parasitics from the open
  extractor that sign-off runs.
- The bench gained ``test=rate`` (``make check-rate``), stray and bit-6
  response cases, a BIST start cut by an APB reset, a full-queue check in
  ``test=stalls`` and a segment of ``test=formats`` that catches control
  mutant 96.  ``make check-proofs`` also proves mutant 95 under two stated
  assumptions (``runs/mutants.rst``).
- The partition changed only by the clearing of a slot's valid bits.  Its
  setup slack at SS went from +54.0 to +49.4 ps.

Results
-------

========== ================================ =========== ===================================
level      sign-off with ``--release``      wall time   key figures
========== ================================ =========== ===================================
wfp_part   SIGNOFF PASS, 30 checks (s21)    541 s       setup +49.4 ps, hold +11.4 ps,
                                                        drop 0.23%, 42.9 mW
wfp_top    SIGNOFF PASS, 31 checks (top-u)  2,436 s     setup +22.5 ps, hold +9.8 ps at FF,
                                                        worst slew 296.9 ps, port-register
                                                        skew 19.1 ps, drop VDD 1.65% and
                                                        VSS 1.40%, 198.8 mW, 0 router and
                                                        DRC markers
========== ================================ =========== ===================================

Excerpts of both runs are in ``runs/excerpts/s21_wfp_part.txt`` and
``runs/excerpts/top_u_wfp_top.txt``.  The project's own checks ran in the
same ``make signoff``:

================================ ============================================================
check                            result on the netlists of top-u and s21
================================ ============================================================
``make check-scan``              PASS, 8 chains of 5,546 or 5,547 flops at the top, also
                                 with ``pclk`` 4.6 ns late and early, 4 of 1,812 in the
                                 partition
``make check-reset``             PASS
``make check-figures``           PASS, SLVT 0%, starting utilization 54.07%, channels
                                 11.688 and 10.8 um
``make check-flat-timing``       PASS, setup +21.7 ps at SS, hold +9.8 ps at FF
``make check-clock-tree``        PASS, insertion 480.1 ps and skew 75.7 ps at SS, skew
                                 64.1 ps at TT and 62.1 ps at FF
``make check-timing-model``      PASS, largest difference 8.6 ps (``apb_*`` setup at SS)
``make check-ir``                PASS, VDD 2.34% and VSS 2.03% at 1.25 x full load
``make check-power``             PASS, idle 7.3% and quarter load 24.8% of full load
``make check-bist``              PASS, 4 runs
``make check-proofs``            PASS
``make check-rate``              **FAIL**, worst of 32 row offsets 17.42, 15.99, 16.16 and
                                 16.34 cycles a tile against 16
================================ ============================================================

``make equivalence-part`` and ``make equivalence-top``, run after it on
the same build, proved the partition's placed netlist and the top's routed
netlist equal to the RTL, and ``make check-faults`` passed on the same
build at commit 9e41d2b (``runs/checks.rst``).  The README's targets table
gives every target against its figure.

Views
-----

The views are those described in "Valencia-WFP views for integration".
``make views`` builds them into ``build/views``, and the LEF and Liberty
files are also committed in ``views/``, equal to the built ones (sign-off's
``rebuilt`` check).  The SHA-256 values below are those of the release
build.  The GDS files carry the time of their writing, so a later build
gives other values for them alone.

================================== ================================================================
file in build/views                SHA-256
================================== ================================================================
``wfp_part/wfp_part.bist.sdc``     8cbc1d7a68a6caa7fdb17019654876f38e951dab1245941f00f393521e95e987
``wfp_part/wfp_part.func.sdc``     6a5bc18c9b75957044f926dafaadbb5b7256e86f18bd1ba053f47906360861eb
``wfp_part/wfp_part.gds``          4d52a32f6c827f824c95687af768681c8820eaeff80c31485bb0ec768f52ff3a
``wfp_part/wfp_part.lef``          cba8287b5151276f7af59ddc0d2ed6482c020468f3bcea0bc5e782a1692d97bf
``wfp_part/wfp_part.shift.sdc``    44fe2de43a57edc62cbbede5861c00f9ffda5a69975823ed334873a02afb5959
``wfp_part/wfp_part.v``            62674cde04761651ae6fcae7edc05545d4a1e6a143471ee342aa5a7c58c87ee4
``wfp_part/wfp_part.views.sdc``    ab7571e186eca6b1073b4419e2f1bff0e067c16fc5f56ad30df0247feb90950b
``wfp_part/wfp_part_fast.lib``     0638c09b69cf626fa4c1fe37d2932308d3c1155d155567964849d003d0b889dc
``wfp_part/wfp_part_fast.spef``    67013a181958a1aa26e7bfe75b4079ca2683ebc6910526b47a53e1fe9e5aeddc
``wfp_part/wfp_part_slow.lib``     07d56983b367a12307cb2c8a954a7b9f0a48b6f479b452b465f89623e0918469
``wfp_part/wfp_part_slow.spef``    4001418afc0cd01182c4983e2d94720e7f8d74e5d117e440c09133d7a33d1f7d
``wfp_part/wfp_part_typical.lib``  a1609f7c91683c91504dd2be19e753989b9b10b4ad27f3c895797ac50458ea5f
``wfp_part/wfp_part_typical.spef`` 16129714e6ef44721632569a22b3ecf4f33f539380544c7db3f8cb061ac91e22
``wfp_top/wfp_top.bist.sdc``       1283d4f3e4598231387c4990a53e373f6a19ed040e2160a8c6d21e9d037b48b6
``wfp_top/wfp_top.func.sdc``       bdd3fd726456de373ab884c50f71d6d3aa1bddfdad8f688a47df08d7bd57081c
``wfp_top/wfp_top.gds``            ea8b8dff47e2de7b39fb9ab0c77bf5b25ee31628502db21822bff06082b32332
``wfp_top/wfp_top.lef``            d4d2deaf886c3f4df62c6bce1ca4de42482e98a9870a3a4a90a0cf9c6599439a
``wfp_top/wfp_top.shift.sdc``      020a7b7181f393cef6e4df56cbcd57edde0115619513c33b08f7537211a3a30e
``wfp_top/wfp_top.v``              61acc604176bce0d0cd7741d99709247bf1d91a02d1afde43986c6224403079c
``wfp_top/wfp_top.views.sdc``      b13407eab4e96baccb3748cf2adb7d25b1325ecb699502c5c1f0bbd9472e2c3e
``wfp_top/wfp_top_fast.lib``       1b6b7c9371d7e61dc2f60f3d9efd89dd0bd4f440a71bb9cdeda5385aa2dfe9dc
``wfp_top/wfp_top_fast.spef``      61cf475e98b47cabc4f9e95f4f79591b22c2093f3a8072a3e250fcedc77959b8
``wfp_top/wfp_top_slow.lib``       10500e71373c0466bbd64f7aa1b365807404c2f8846d5aa9056e88c300f5ab48
``wfp_top/wfp_top_slow.spef``      01f5b117328315d57b34d209c1f594faab9a4de508cffc8ab4f3f87d36f77b48
``wfp_top/wfp_top_typical.lib``    ca2ba93195d49cccc703b2af00e8993b5f2f0643e078ab3f18b598306243651b
``wfp_top/wfp_top_typical.spef``   c4b4c46d7c047bd650c16e7ec71a1b765e0e792933b6dd4af5105aae93979c6f
================================== ================================================================

Power
-----

``make check-power`` measured the three workloads on the final netlists of
runs top-u and s21, with sign-off's extracted parasitics, at TT and
1.125 GHz, one bench run each with seed 1 (``runs/power.rst``).  Macros are
counted at the specification's figures for each macro enabled in the
window.

============ ===================== ============ ============== ======= ========= =================
measurement  bench test            window (ns)  standard cells macros  total     share of full load
============ ===================== ============ ============== ======= ========= =================
full load    ``test=workload``     88 to 794    64.9 mW        58.4 mW 123.3 mW  reference
idle         ``test=idle``         203 to 2,423 9.0 mW         0       9.0 mW    7.3%, limit 15%
quarter load ``test=quarter_load`` 88 to 1,569  30.6 mW        58.4 mW 89.0 mW   24.8%, limit 40%
============ ===================== ============ ============== ======= ========= =================

The share is standard-cell power over the full-load total, as the
specification defines it.

Known weaknesses
----------------

- Full rate is missed when the slices' round trips differ.  ``make
  check-rate`` measured up to 17.42 cycles a tile with round trips of 40,
  40, 20 and 20 cycles, and ``test=workload``, which draws a round trip for
  each line, runs over 16 cycles a tile at 124 of the bench's seeds 1 to
  200.  A line from a fast slice keeps its slot until its row's line from
  a slow slice arrives, and the 64 line-buffer slots run short.  With
  every round trip at 40 cycles the same tiles ran at 14.55 cycles a tile
  (``runs/rate.rst``).
- Sign-off's mutant check leaves control mutants 95 and 105 of the top as
  survivors.  ``make check-proofs`` proves 95 under two assumptions, one of
  them argued.  105 has no test or proof (``runs/mutants.rst``).
- The bump array in ``signoff/wfp_top.toml`` was placed on release 1.1's
  die, and its centre lies 3.2 um south and 1.3 um west of this die's.
- The flat timer and sign-off's timer take the capture clock of an output
  delay with a reference register from opposite ends of the on-chip
  variation.  The ECO's output margin stands for the difference at setup,
  and was measured on one layout.
- The top's global route leaves 38 gcell edges over their adjusted
  capacity after its repairs, before detailed routing, in the north strip
  ("Valencia-WFP integration notes").  The detailed router left no marker,
  and sign-off's routing and DRC checks passed.
- At the release, ``runs/signoff.csv`` held the figures of runs s20 and
  top-r, and the release runs were judged against them by sign-off's
  record check, since sign-off refuses ``--record`` together with
  ``--release``.

Release 1.1
-----------

Release 1.1 is the design at commit 63fdf29, built from an empty build
folder with ``make signoff SIGNOFF_FLAGS=--release``.  Both levels passed
sign-off with the release bars, the partition in run s16 and the top in
run top-k, and the project's own checks passed on their netlists.  Release
1.0 (commit 685d069) is described after it.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The rails of the top's strips and channels reach M3 straps, and M3
  reaches the M6 straps through one row of cuts (commit e781eef,
  ``runs/top_i.rst``).  The route stage's global route now ends 6 tracks
  over the adjusted capacity before detailed routing, where release 1.0's
  ended 58.
- The GDS merge renames a partition cell that bears the name of another
  drawing in the top (commit 557f118), which the new grid's vias needed.
- The top's ECO stage aims the outputs' paths 45 ps past the bar, and
  sizes the buffers on an output's path where it misses (commit 7604c0e,
  ``runs/top_j.rst``).  On the new grid, flat setup at SS had missed by
  13.2 ps at an output whose budget the flat timer counts from the
  reference register's early arrival; it now passes.
- ``make check-bist`` runs the bench's four BIST runs on the final
  netlists of both levels together, and the bench's memory models take
  their fault plusargs, BIST access count and idle-clock check from one
  include each.
- The partition is unchanged: its final DEF and netlist equal release
  1.0's byte for byte.

Results
~~~~~~~

========== ================================ =========== ===================================
level      sign-off with ``--release``      wall time   key figures
========== ================================ =========== ===================================
wfp_part   SIGNOFF PASS, 30 checks (s16)    688 s       setup +54.0 ps, hold +11.5 ps,
                                                        drop 0.23%, 42.8 mW
wfp_top    SIGNOFF PASS, 31 checks (top-k)  3,237 s     setup +8.4 ps, hold +3.1 ps at FF,
                                                        worst slew 300.9 ps, port-register
                                                        skew 40.8 ps, drop VSS 1.75% and
                                                        VDD 1.64%, 198.6 mW, 0 router and
                                                        DRC markers
========== ================================ =========== ===================================

The project's own checks ran in the same ``make signoff``:

================================ ============================================================
check                            result on the netlists of top-k and s16
================================ ============================================================
``make check-scan``              PASS, 8 chains of 5,524 or 5,525 flops at the top, 4 of
                                 1,812 in the partition
``make check-reset``             PASS
``make check-figures``           PASS, SLVT 0%, starting utilization 54.06%, channels
                                 11.688 and 10.8 um
``make check-flat-timing``       PASS, setup +8.5 ps at SS, hold +3.2 ps at FF
``make check-clock-tree``        PASS, insertion 564.5 ps and skew 88.9 ps at SS, skew
                                 81.3 ps at TT and 75.7 ps at FF
``make check-timing-model``      PASS, largest difference 39.1 ps (4.0%, bar 5%)
``make check-ir``                PASS, VSS 2.47% and VDD 2.34% at 1.25 x full load
``make check-power``             PASS, idle 7.1% and quarter load 24.6% of full load
``make check-bist``              PASS, 4 runs
``make check-proofs``            PASS
================================ ============================================================

``make equivalence-top`` proved the top's routed netlist of run top-j's
build equal to the RTL, and ``make equivalence-part`` the partition's
placed netlist of run s15's build; both netlists are byte-equal to the
release build's.  The README's targets table gives every target against
its figure.

Views
~~~~~

The views are those described in "Valencia-WFP views for integration".
``make views`` builds them into ``build/views``, and the LEF and Liberty
files are also committed in ``views/``, equal to the built ones (sign-off's
``rebuilt`` check).  The SHA-256 values below are those of the release
build.  The GDS files carry the time of their writing, so a later build
gives other values for them alone.

================================== ================================================================
file in build/views                SHA-256
================================== ================================================================
``wfp_part/wfp_part.bist.sdc``     8cbc1d7a68a6caa7fdb17019654876f38e951dab1245941f00f393521e95e987
``wfp_part/wfp_part.func.sdc``     6a5bc18c9b75957044f926dafaadbb5b7256e86f18bd1ba053f47906360861eb
``wfp_part/wfp_part.gds``          741c13de77bf99bf5757500cd327a733dcad7cfb6569a8e51080148c4b199567
``wfp_part/wfp_part.lef``          bd8e6460e9bcee1fe6724109359699129ccc95ed485392db7c7d9749c774d638
``wfp_part/wfp_part.shift.sdc``    44fe2de43a57edc62cbbede5861c00f9ffda5a69975823ed334873a02afb5959
``wfp_part/wfp_part.v``            a30b7bfd6de1535fed8b9e4d56a208a4ea023b69b8cf22912c5f86d290811bbe
``wfp_part/wfp_part.views.sdc``    ab7571e186eca6b1073b4419e2f1bff0e067c16fc5f56ad30df0247feb90950b
``wfp_part/wfp_part_fast.lib``     117f5dca648c26fbe3e265b977290b68015824a28ab837e0bd70b556559c1169
``wfp_part/wfp_part_fast.spef``    3e961c7716a671c536b67c26e1dce3a4294b3aa153788fc70d2dfc429da292a4
``wfp_part/wfp_part_slow.lib``     14b7114366937950733921ff5584b2f04d46c60b4b179ada0284664b7eff4651
``wfp_part/wfp_part_slow.spef``    43852a231dff73d7b869d840ad0b1a81eb5270bab0553a74257646a55e4d80ac
``wfp_part/wfp_part_typical.lib``  fce4e2f769052aa66ac00eb1f963d11d6680ae5e9ff685dd05782710e9b0a059
``wfp_part/wfp_part_typical.spef`` 461584a3f30825f75bf32b82c3432cd8f03eb2e3f7d4495608b5bc13f9c057fd
``wfp_top/wfp_top.bist.sdc``       1283d4f3e4598231387c4990a53e373f6a19ed040e2160a8c6d21e9d037b48b6
``wfp_top/wfp_top.func.sdc``       bdd3fd726456de373ab884c50f71d6d3aa1bddfdad8f688a47df08d7bd57081c
``wfp_top/wfp_top.gds``            507f5dbc4f5287e20398490e754bb0c4c09c4e48e780c6d4c2634cf9f6282635
``wfp_top/wfp_top.lef``            4315250ef3edebb761e9c54e52f014926783b5b39db28fdf48a1a8aa1285cf3c
``wfp_top/wfp_top.shift.sdc``      52ec479d3c6b2e6103639c2037bc1b12577216a3db32eaab14214cac66f936a6
``wfp_top/wfp_top.v``              a66525752ee3234846025dfae750d83ee62d09bd08e27fa62d0fd12ad070782f
``wfp_top/wfp_top.views.sdc``      b13407eab4e96baccb3748cf2adb7d25b1325ecb699502c5c1f0bbd9472e2c3e
``wfp_top/wfp_top_fast.lib``       8ac47bf5f6a636835d62f254c380c46e779ed1fe3827184f6f56ac75588f751b
``wfp_top/wfp_top_fast.spef``      48d92db8f4239b6cfd87c819d1c30dd87d23ae1aab448930d42b32d582ab8b64
``wfp_top/wfp_top_slow.lib``       373857929a5f6c2aa391bf498e385cd77ee109505eab656da39bc5faa72f7206
``wfp_top/wfp_top_slow.spef``      3df140423497d3a51b3b9822fa20be366d08dc634b0696173a5929b8e9933ef1
``wfp_top/wfp_top_typical.lib``    64cdbe9aeb682d0468abb2fe3498423cb41ffebb5462f543918fe6d4d955f1f8
``wfp_top/wfp_top_typical.spef``   baa11300872275765f69df33a74a01f74208d7b27f768052a8e4a7d5bc500297
================================== ================================================================

Power
~~~~~

``make check-power`` measured the three workloads on the final netlists of
runs top-k and s16, with sign-off's extracted parasitics, at TT and
1.125 GHz, one bench run each with seed 1 (``runs/power.rst``).  Macros are
counted at the specification's figures for each macro enabled in the
window.

============ ===================== ============ ============== ======= ========= =================
measurement  bench test            window (ns)  standard cells macros  total     share of full load
============ ===================== ============ ============== ======= ========= =================
full load    ``test=workload``     88 to 794    64.9 mW        58.4 mW 123.3 mW  reference
idle         ``test=idle``         203 to 2,423 8.7 mW         0       8.7 mW    7.1%, limit 15%
quarter load ``test=quarter_load`` 88 to 1,569  30.4 mW        58.4 mW 88.8 mW   24.6%, limit 40%
============ ===================== ============ ============== ======= ========= =================

The share is standard-cell power over the full-load total, as the
specification defines it.  Against the full-load standard-cell power
alone, idle is 13.4% and quarter load 46.8%.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's global route leaves 6 tracks of overflow on 6 gcell edges
  after its repairs, before detailed routing.  Three are at partition 0's
  north-west corner, where the partition's top edge covers part of the
  lowest gcell row of the north strip; the rest are single tracks in the
  north strip.  Every such edge has free tracks and the detailed router
  leaves no marker.  The attempts on record are in ``runs/top_c.rst``,
  ``runs/top_e.rst``, ``runs/top_f_route.rst`` and ``runs/top_i.rst``.
- The ECO's 35 ps margin for the outputs stands for a reference register
  that the flow cannot know before sign-off, and was measured on one
  layout, top-i.  A layout whose reference register shares less of the
  tree with an output's launching register may need it read again with
  ``make check-flat-timing``.
- The flat timer and sign-off's timer take an output budget's reference
  register from opposite ends of the on-chip variation: flat hold at the
  scan outputs reads about 40 ps lower than sign-off's, and flat setup at
  ``slc3_req_tag[0]`` read 63.1 ps lower on top-i's layout.  Both pass.
- The top's setup slack at SS is +8.4 ps, and VDD beside the upper pointer
  macro drops 1.64% against the 2.0% bar, where release 1.0 read +24.8 ps
  and, at those cells, 1.25% (run top-h, byte-equal to top-f).
- At the release, ``runs/signoff.csv`` held the figures of run top-j, and
  the release run was judged against them by sign-off's record check,
  since sign-off refuses ``--record`` together with ``--release``.
- The flow's own constraints time the crossings between ``clk`` and
  ``pclk`` by a maximum delay without clock latency, so the flow does not
  see the skew between the two trees in ``shift``.  The trees are built to
  track over the corners, and flat timing covers the crossings.
- The top's flow reacts strongly to small changes: the grid change alone
  moved the ECO's setup from +21.2 ps to +9.0 ps in the flow's extraction.
- The top's timing model reads hold at the ports up to 20.8 ps better than
  flat timing on sign-off's extraction, within the check's bar.
  Integration should keep 25 ps of hold margin at the top's ports for it.

Release 1.0
-----------

Release 1.0 is the design at commit 685d069, built from an empty build
folder with ``make signoff SIGNOFF_FLAGS=--release``.  Both levels passed
sign-off with the release bars, the partition in run s12 and the top in
run top-f, and the project's own checks passed on their netlists.

Results
~~~~~~~

========== ================================ =========== ===================================
level      sign-off with ``--release``      wall time   key figures
========== ================================ =========== ===================================
wfp_part   SIGNOFF PASS, 30 checks (s12)    473 s       setup +54.0 ps, hold +11.5 ps,
                                                        drop 0.23%, 42.8 mW
wfp_top    SIGNOFF PASS, 31 checks (top-f)  3,091 s     setup +24.8 ps, hold +3.2 ps at FF,
                                                        worst slew 302.3 ps, port-register
                                                        skew 36.4 ps, drop VSS 1.75% and
                                                        VDD 1.56%, 198.3 mW, 0 router and
                                                        DRC markers
========== ================================ =========== ===================================

The project's own checks ran in the same ``make signoff``:

================================ ============================================================
check                            result on the netlists of top-f and s12
================================ ============================================================
``make check-scan``              PASS, 8 chains of 5,524 or 5,525 flops at the top, 4 of
                                 1,812 in the partition
``make check-reset``             PASS
``make check-figures``           PASS, SLVT 0%, starting utilization 54.06%, channels
                                 11.688 and 10.8 um
``make check-flat-timing``       PASS, setup +24.8 ps at SS, hold +3.3 ps at FF
``make check-clock-tree``        PASS, insertion 542.2 ps and skew 92.2 ps at SS, skew
                                 75.9 ps at TT and 69.7 ps at FF
``make check-timing-model``      PASS, largest difference 31.4 ps (2.8%)
``make check-ir``                PASS, VSS 2.46% and VDD 2.24% at 1.25 x full load
``make check-power``             PASS, idle 7.1% and quarter load 24.6% of full load
``make check-proofs``            PASS
================================ ============================================================

``make equivalence-part`` and ``make equivalence-top`` proved the
partition's placed netlist and the top's routed netlist equal to the RTL
on the same build.  The README's targets table gives every target against
its figure.

Views
~~~~~

The views are those described in "Valencia-WFP views for integration".
``make views`` builds them into ``build/views``, and the LEF and Liberty
files are also committed in ``views/``, equal to the built ones.  The
SHA-256 values below are those of the release build.  The GDS files carry
the time of their writing, so a later build gives other values for them
alone.

================================== ================================================================
file in build/views                SHA-256
================================== ================================================================
``wfp_part/wfp_part.bist.sdc``     8cbc1d7a68a6caa7fdb17019654876f38e951dab1245941f00f393521e95e987
``wfp_part/wfp_part.func.sdc``     6a5bc18c9b75957044f926dafaadbb5b7256e86f18bd1ba053f47906360861eb
``wfp_part/wfp_part.gds``          4b34d5c432d11beabaa48246e5af68347049a8796a93ff9a53634c22c0ea13c7
``wfp_part/wfp_part.lef``          bd8e6460e9bcee1fe6724109359699129ccc95ed485392db7c7d9749c774d638
``wfp_part/wfp_part.shift.sdc``    44fe2de43a57edc62cbbede5861c00f9ffda5a69975823ed334873a02afb5959
``wfp_part/wfp_part.v``            a30b7bfd6de1535fed8b9e4d56a208a4ea023b69b8cf22912c5f86d290811bbe
``wfp_part/wfp_part.views.sdc``    ab7571e186eca6b1073b4419e2f1bff0e067c16fc5f56ad30df0247feb90950b
``wfp_part/wfp_part_fast.lib``     117f5dca648c26fbe3e265b977290b68015824a28ab837e0bd70b556559c1169
``wfp_part/wfp_part_fast.spef``    3e961c7716a671c536b67c26e1dce3a4294b3aa153788fc70d2dfc429da292a4
``wfp_part/wfp_part_slow.lib``     14b7114366937950733921ff5584b2f04d46c60b4b179ada0284664b7eff4651
``wfp_part/wfp_part_slow.spef``    43852a231dff73d7b869d840ad0b1a81eb5270bab0553a74257646a55e4d80ac
``wfp_part/wfp_part_typical.lib``  fce4e2f769052aa66ac00eb1f963d11d6680ae5e9ff685dd05782710e9b0a059
``wfp_part/wfp_part_typical.spef`` 461584a3f30825f75bf32b82c3432cd8f03eb2e3f7d4495608b5bc13f9c057fd
``wfp_top/wfp_top.bist.sdc``       1283d4f3e4598231387c4990a53e373f6a19ed040e2160a8c6d21e9d037b48b6
``wfp_top/wfp_top.func.sdc``       bdd3fd726456de373ab884c50f71d6d3aa1bddfdad8f688a47df08d7bd57081c
``wfp_top/wfp_top.gds``            7d3053c3188490f845c490f25395310fe7c3b6c160f132ce4eebdcf78690b81d
``wfp_top/wfp_top.lef``            4315250ef3edebb761e9c54e52f014926783b5b39db28fdf48a1a8aa1285cf3c
``wfp_top/wfp_top.shift.sdc``      52ec479d3c6b2e6103639c2037bc1b12577216a3db32eaab14214cac66f936a6
``wfp_top/wfp_top.v``              a9900ead6810473e17fab8105b099684a02e793c843ca8daa5003ab68aa323a4
``wfp_top/wfp_top.views.sdc``      b13407eab4e96baccb3748cf2adb7d25b1325ecb699502c5c1f0bbd9472e2c3e
``wfp_top/wfp_top_fast.lib``       bfd09caa155608f28c232864986d4ee4d0414f6f76df4b468bf646862c97daf7
``wfp_top/wfp_top_fast.spef``      97a9a6ef3d74544444f4f41c3d71a9a077c630e8a58cfa9e6d80494781dad1e4
``wfp_top/wfp_top_slow.lib``       738d0abf4ad5eb41eebbcded1dbf924b481ea4779941c84f711e5ecaf501e6a9
``wfp_top/wfp_top_slow.spef``      e5b0d283be1ed2cdac2837254858b81f74ee782c1160e469f8c424b2c35e10f0
``wfp_top/wfp_top_typical.lib``    667fa5d4c9f01302a4acaa4b331153ea6fee32122ef4c72201e9b82c248396cf
``wfp_top/wfp_top_typical.spef``   94c31ae7565dc6942eed5a1ddf7db6b796562f3ca7b748859b7abc8e13cad672
================================== ================================================================

Power
~~~~~

``make check-power`` measured the three workloads on the final netlists of
runs top-f and s12, with sign-off's extracted parasitics, at TT and
1.125 GHz, one bench run each with seed 1 (``runs/power.rst``).  Macros are
counted at the specification's figures for each macro enabled in the
window.

============ ===================== ============ ============== ======= ========= =================
measurement  bench test            window (ns)  standard cells macros  total     share of full load
============ ===================== ============ ============== ======= ========= =================
full load    ``test=workload``     88 to 794    64.5 mW        58.4 mW 122.9 mW  reference
idle         ``test=idle``         203 to 2,423 8.7 mW         0       8.7 mW    7.1%, limit 15%
quarter load ``test=quarter_load`` 88 to 1,569  30.3 mW        58.4 mW 88.7 mW   24.6%, limit 40%
============ ===================== ============ ============== ======= ========= =================

Full load runs back-to-back tiles of 75% density with all four slice ports
busy, idle keeps the port enabled with no command, and quarter load sends
one tile every 64 cycles.  The share is standard-cell power over the
full-load total, as the specification defines it.  Against the full-load
standard-cell power alone, idle is 13.5% and quarter load 46.9%.

Known weaknesses
~~~~~~~~~~~~~~~~

- The top's global route leaves 58 tracks of overflow on 56 gcell edges
  before detailed routing, at the junction of the west and north strips
  and west of the vertical channel's mouth.  Every such edge still has
  free tracks, and the detailed router leaves no marker, but the route
  stage does not end clean.  Its causes are read in
  ``runs/top_f_route.rst``: the supply stacks under the M5 straps, and
  the turn round partition 0's north-west corner.
- At the release, ``runs/signoff.csv`` held the figures of run top-d, and
  the release runs were judged against them by sign-off's record check,
  which passed, since sign-off refuses ``--record`` together with
  ``--release``.  A recorded run of the same layouts after the release
  (runs s13 and top-g) has since written their own figures there.
- The flat timer and sign-off's timer take the capture clock of an output
  delay with a reference register from opposite ends of the on-chip
  variation.  Flat hold at the scan outputs reads about 40 ps lower than
  sign-off's, and both pass now.
- The flow's own constraints time the crossings between ``clk`` and
  ``pclk`` by a minimum delay without clock latency, so the flow does not
  see the skew between the two trees in ``shift``.  The trees are built to
  track over the corners, and flat timing covers the crossings.
- The top's flow reacts strongly to small changes.  Between trials c3 and
  c7, changes to the slew repair alone moved the ECO's setup slack from
  +18.8 ps to -1.9 ps and back to +21.2 ps.
- The top's timing model reads hold at the ports up to 21.8 ps better than
  flat timing on sign-off's extraction, within the check's bar.  Integration
  should keep 25 ps of hold margin at the top's ports for it.
- The gate-enable assertion of the bench watches the partitions' root gates
  through their macros only, since sign-off's design check refuses
  ``bind``.
- The top's clock stage finds the crossing nets again to release them for
  hold repair, rather than reading those that placement held.
- Sign-off's gate-level check simulates the partitions from their RTL at
  the top, so no single run covers BIST on both final netlists together.

After the release
~~~~~~~~~~~~~~~~~

The commits after 685d069 up to 600eae8 change no layout.  Both levels
were built again from an empty build folder with the flow's threads at 4,
and the top once more from its floorplan after the clock stage's last
change.
Every time, the final DEFs, netlists and views were byte-equal to those
of top-f and s12, and the GDS files differed in their time stamps alone.

- The clock stage lets go of the crossing nets that placement held,
  read from the database, which mends the clock-stage weakness above.
  It and the slew repair also share their driver searches now.
- ``make check-bist`` runs the bench's four BIST runs on the final
  netlists of both levels together.  All four passed on the netlists of
  top-f and s12, which covers the last weakness above.
- ``make route-probes`` reads the global route's overflow at its causes
  (``runs/top_f_route.rst``).  The overflow itself is unchanged.
- The bench's memory models take their fault plusargs, BIST access count
  and idle-clock check from one include each, with the same behaviour.

``make signoff SIGNOFF_FLAGS=--release`` at commit 600eae8, from an empty
build folder, passed at both levels (runs s14 and top-h) with the figures
of s12 and top-f, and every one of the project's checks passed on their
netlists, ``check-bist`` among them (``runs/README.rst``).

The top's supply grid changed after that (commit e781eef).  The rails of
the strips and channels now reach M3 straps, and M3 reaches the M6 straps
through one row of cuts, in place of stacks from every rail up to M5
straps, whose pads on M2 and M4 closed the horizontal routes at every
strap.  The route stage's global route now ends 6 tracks over the
adjusted capacity, where it ended 58, which addresses the first weakness
above without closing it.  The GDS merge renames a partition cell that
bears the name of another drawing in the top (commit 557f118), which the
new grid's vias needed.  ``make signoff SIGNOFF_FLAGS=--record`` at commit
557f118, from an empty build folder, passed at both levels (runs s15 and
top-i, ``runs/top_i.rst``).  The top's setup slack at SS is +10.2 ps and
hold at FF +2.9 ps, its worst drop is still 1.75% on VSS, and VDD at the
cells beside the upper pointer macro drops 1.64% where it dropped 1.25%.
Of the project's checks on its netlists, all passed but flat setup at SS,
which misses by 13.2 ps at the output ``slc3_req_tag[0]`` and stands in
``signoff/pending``.  This layout is not a release: release 1.0 and the
views and figures above remain those of commit 685d069, while ``views/``
now holds the views of top-i.
