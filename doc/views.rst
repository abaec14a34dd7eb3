Valencia-WFP views for integration
==================================

Chip integration receives both levels of the port as hard blocks: the top
``wfp_top``, which holds four copies of the partition and the pointer
macros, and the partition ``wfp_part`` on its own.  Each level's views are
written from its final layout by ``make views`` into ``build/views/LEVEL``.
The views committed in ``views/`` and the clock figures below come from the
layout of commit 685d069.  The partition's views are byte-equal to those of
runs s8, s10 and s11.

Files
-----

The LEF and Liberty of both levels are also committed in ``views/``.  Each
starts with a line that names ``make views``, and ``make update-views``
copies the built ones there.  Sign-off's ``rebuilt`` check compares the
committed files with the ones just built (``[[rebuilt]]`` in
``signoff/wfp_part.toml`` and ``signoff/wfp_top.toml``).  The GDS,
netlists and SPEF stay in ``build/views``.

========================== ============================================= =======================================
file in build/views/LEVEL  contents                                      written by
========================== ============================================= =======================================
``LEVEL.gds``              the final layout; the top's has the four      ``make finish-part``, ``make finish-top``
                           partitions merged
``LEVEL.lef``              abstract: outline, signal pins, supply pins,  ``make views-part``, ``make views-top``,
                           obstructions                                  slow corner's session
``LEVEL_CORNER.lib``       timing model at ``slow``, ``typical`` and     ``make views-part``, ``make views-top``,
                           ``fast``                                      one session a corner
``LEVEL_CORNER.spef``      parasitics of the routed metal, the ones the  as the Liberty
                           model was written on
``LEVEL.v``                final netlist with scan, without taps and     ``make views-part``, ``make finish-top``
                           fill
``LEVEL.MODE.sdc``         constraints of each mode (``func``,           copied from ``constraints/``
                           ``shift``, ``bist``) and the ``views`` SDC
                           that the models were written from
========================== ============================================= =======================================

``make views-part`` writes the partition's set into ``build/wfp_part/views``,
where the top's flow reads it.  ``make views-top`` does the same for the top
in ``build/wfp_top/views``, with ``flow/wfp_top/views.tcl``.  ``make views``
builds both and copies them into ``build/views``, putting its own first line
in each LEF and Liberty file.

=========== ====================== =========
corner      conditions             Liberty
=========== ====================== =========
``slow``    SS, 0.63 V, 100 C      ``_slow``
``typical`` TT, 0.70 V, 25 C       ``_typical``
``fast``    FF, 0.77 V, 0 C        ``_fast``
=========== ====================== =========

The kit's macros have typical timing only, so every corner's model uses
their typical view.  The fakeram and fakeregfile macros have no layout,
so they stay empty cells in both GDS files.

Abstracts
---------

============ ===================== ============================ ============================= ====================
level        outline (um)          signal pins                  supply pins                   obstructions
============ ===================== ============================ ============================= ====================
``wfp_part`` 129.168 x 127.44      645, on M4 (12) and M5 (633) VDD and VSS on M6 straps      M1 to M6 and the Vt
                                                                0.288 um wide                 layers, whole block
``wfp_top``  322.272 x 343.44      2,544, on M4 (109) and M5    VDD and VSS on M9 straps      M1 to M9 and the Vt
                                   (2,435)                      2.0 um wide, 6.4 um apart     layers, whole block
                                                                for each net
============ ===================== ============================ ============================= ====================

Timing models
-------------

Each model is written in a session of its own with one corner loaded.
With several corners loaded, the fast model gets the slow clock-to-output
and hides hold at the next level.  The models are written from the
``views`` SDC, which defines the clocks alone (``clk`` and, at the top,
``pclk``) and propagates them.  Every arc therefore carries the clock
insertion inside the block, and the engine and the slices can match the
top's port timing against it.  The SDC gives no driving cell, load,
derate, uncertainty or exception, so integration brings its own.  A
driving cell there would be counted into every arc (about 25 ps on the
clock).  It sets no case analysis either, so the arcs cover the paths of
every mode, shift and BIST included.  The request address bits 5:0 of
each slice port are constant and have no arcs.

The top's model gives these clock figures for a rising edge at the
``clk`` port with no transition time:

=========== ================== ================== ===============
model       insertion, early   insertion, late    minimum period
=========== ================== ================== ===============
``slow``    432.9 ps           523.4 ps           790.9 ps
``typical`` 330.5 ps           397.3 ps           550.0 ps
``fast``    271.5 ps           333.3 ps           454.4 ps
=========== ================== ================== ===============

The insertions are the first entries (zero transition) of the ``cell_rise``
tables in the ``clk`` pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs.  The minimum period is the pin's
``minimum_period`` constraint.

In the slow model the scan group's largest setup is that of ``scan_en``,
1,152 ps at zero transition.
``scan_en`` and ``test_mode`` are static outside shift and are timed
against the 10 ns shift clock, as the mode SDCs say.  The mode SDCs source
the sign-off command's SDC helper for ``at_mean_arrival``, which the
receiving flow has to provide or replace.

Model against flat timing
-------------------------

``make check-timing-model`` times each port group of the top from its
model and from flat timing at SS and FF.  Flat timing reads both levels'
netlists and parasitics once on sign-off's extraction, as
``make check-flat-timing`` does, and once on the views' own parasitics.
The ports get a zero delay on their group's clock, so a port's setup,
hold and clock-to-output are read from its slack against the period.  The
check passes when every port agrees within 10 ps on the views' own
parasitics, and within 30 ps or 5% of the figure on sign-off's extraction.
``scripts/timing_model.py`` gives the reasons for both bars.

============== ======================= ======== ======== =========== ======== ======== ===========
group          figure                  SS model SS flat  SS largest  FF model FF flat  FF largest
                                                         difference                    difference
============== ======================= ======== ======== =========== ======== ======== ===========
``slc*``       setup                   -131.2   -140.1   21.7        -95.1    -101.0   18.0
``slc*``       hold                    372.7    390.4    -22.9       251.3    258.1    -18.5
``slc*``       clock to output, late   848.4    852.5    15.8        500.9    506.5    -15.2
``slc*``       clock to output, early  651.8    655.1    -16.1       379.5    384.8    -16.2
``cmd_*``,     setup                   -46.2    -52.8    22.9        -63.6    -67.2    13.8
``tile_*``
``cmd_*``,     hold                    401.7    401.0    -19.8       244.0    252.5    -13.8
``tile_*``
``cmd_*``,     clock to output, late   891.6    898.5    -9.9        526.7    535.4    -9.3
``tile_*``
``cmd_*``,     clock to output, early  602.8    612.8    -11.2       364.5    373.7    -10.6
``tile_*``
``apb_*``      setup                   -100.9   -114.1   13.2        -73.5    -81.3    7.9
``apb_*``      hold                    336.0    337.3    -2.0        203.2    204.7    -1.6
``apb_*``      clock to output, late   712.9    709.8    3.7         386.1    385.4    0.9
``apb_*``      clock to output, early  573.0    572.7    1.9         312.3    312.4    -0.9
``scan_*``     setup                   1171.7   1119.5   52.2        540.4    516.9    23.5
``scan_*``     hold                    364.3    378.2    -19.5       235.5    245.6    -16.1
``scan_*``     clock to output, late   727.7    730.5    -9.1        429.0    435.1    -9.7
``scan_*``     clock to output, early  629.4    631.6    -9.6        368.8    373.3    -10.4
============== ======================= ======== ======== =========== ======== ======== ===========

The table comes from ``make check-timing-model`` at commit c37133a, on
the layouts of runs top-b and s8 before the clock tree was rebalanced, and
the check is to be run again on the final layout.  All figures are in ps.
Model and flat columns give the worst port of the group: the largest
setup, hold and late clock-to-output, and the smallest early one.  Flat
timing is on sign-off's extraction, and the difference is model minus flat
at the one port where they part most.  ``apb_*`` ports
are timed on ``pclk``, the others on ``clk``.  On the views' own parasitics
the two agree within 2.1 ps at every port but ``apb_psel``, whose setup
the model gives 9.2 ps larger at SS.

Against sign-off's extraction the model reads hold up to 22.9 ps lower and
early clock-to-output up to 16.2 ps lower than flat timing.  Hold at a
boundary register on the engine's or a slice's side is therefore up to
about 23 ps better in the model than in flat timing of the chip, and
integration should keep that much hold margin at the top's ports.  The
check does not time the ``typical`` models.

``make check-faults`` runs the check on two bad fast models, which it
fails: one with the hold arcs of every ``slc*`` input lowered by 40 ps,
one with the clock-to-output of every ``tile_*`` output raised by 150 ps.

Run times
---------

The steps were timed with four threads on copies of the layouts of runs
top-b and s8, before the clock tree was rebalanced, and
``make check-timing-model`` is to be run again on the final layout.

================================================ ============================ ========
step                                             target                       time
================================================ ============================ ========
partition views, slow, typical and fast          ``make views-part``          8, 7, 6 s
top views, slow (with the LEF), typical and fast ``make views-top``           19, 21, 23 s
both levels copied into ``build/views``          ``make views``               13 s
sign-off ``rebuilt``, partition and top          ``signoff run --only         5 s, 16 s
                                                 rebuilt``
six timing sessions and the judgement            ``make check-timing-model``  30 s
================================================ ============================ ========

The partition's views were run again into a scratch folder for their
times.  They equalled the signed-off ones byte for byte, and a second run of
the top's fast model equalled its first.
