Valencia-WFP views for integration
==================================

Chip integration receives both levels of the port as hard blocks: the top
``wfp_top``, which holds four copies of the partition and the pointer
macros, and the partition ``wfp_part`` on its own.  Each level's views are
written from its final layout by ``make views`` into ``build/views/LEVEL``.
The views committed in ``views/`` are those of the layouts of runs top-n
and s18, built at commit 6f4ee37; the top's are written on the open
extractor's parasitics (commit e3ce576) and were judged by run top-o.
The partition's views are those of run s17, which s18 rebuilt byte for byte.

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
``wfp_top``  320.976 x 347.76      2,544, on M4 (109) and M5    VDD and VSS on M9 straps      M1 to M9 and the Vt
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

The top's model gives the clock insertion for a rising edge at the ``clk``
port in the ``clk`` pin's ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, whose first ``cell_rise`` entries are those
of zero transition, and the pin's ``minimum_period`` constraint gives the
minimum period.  "Valencia-WFP integration notes", section "Clock entry",
lists them for each model.

In the slow model the scan group's largest setup is that of ``scan_en``,
1,018 ps at zero transition.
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
``slc*``       setup                   -98.7    -98.7    -0.0        -99.6    -99.6    -0.0
``slc*``       hold                    373.8    373.8    0.0         241.4    241.4    -0.0
``slc*``       clock to output, late   801.2    800.5    1.3         478.0    477.7    0.7
``slc*``       clock to output, early  603.5    603.5    -0.2        364.2    364.2    -0.3
``cmd_*``,     setup                   -25.5    -25.5    0.0         -59.0    -59.0    0.0
``tile_*``
``cmd_*``,     hold                    359.5    359.5    0.0         233.7    233.7    0.0
``tile_*``
``cmd_*``,     clock to output, late   811.5    810.4    1.2         484.6    483.9    0.7
``tile_*``
``cmd_*``,     clock to output, early  564.2    564.2    0.0         328.0    328.0    0.0
``tile_*``
``apb_*``      setup                   -119.2   -125.0   5.8         -104.4   -107.6   3.2
``apb_*``      hold                    318.0    318.0    0.7         209.3    209.3    0.1
``apb_*``      clock to output, late   695.5    694.7    0.9         396.1    395.4    0.7
``apb_*``      clock to output, early  559.2    559.2    0.0         323.7    323.7    0.0
``scan_*``     setup                   951.1    946.0    5.2         433.1    433.2    -1.4
``scan_*``     hold                    331.4    331.4    2.6         225.8    225.8    1.5
``scan_*``     clock to output, late   1021.9   1020.9   1.1         682.7    682.1    0.6
``scan_*``     clock to output, early  561.2    561.2    0.0         346.6    346.6    0.0
============== ======================= ======== ======== =========== ======== ======== ===========

The table comes from ``make check-timing-model`` at commit 75d79e8, on the
netlists of runs top-n and s18 and the top's models written on the open
extractor's parasitics.  All figures are in ps.  Model and flat columns
give the worst port of the group: the largest setup, hold and late
clock-to-output, and the smallest early one.  Flat timing is on sign-off's
extraction, and the difference is model minus flat at the one port where
they part most.  ``apb_*`` ports are timed on ``pclk``, the others on
``clk``.  On the views' own parasitics the model and flat timing agree
within 5.8 ps at the worst port of every group.

Since the models are written on the same extractor as sign-off's, the
largest difference from flat timing is 5.8 ps, the setup of an ``apb_*``
input at SS; hold differs by 2.6 ps at most.  Written on the router's own
extraction, the models of the same layout had read the setup of
``slc3_rsp_data[19]`` 33.4 ps from flat timing and hold up to 27.4 ps
lower, and integration should still keep some hold margin at the top's
ports for the difference between its own extraction and these models.
The scan outputs are timed with the paths that ``pclk`` launches through
the scan output latch, as in ``shift``.  The check does not time the
``typical`` models.

``make check-faults`` runs the check on two bad fast models, which it
fails: one with the hold arcs of every ``slc*`` input lowered by 40 ps,
one with the clock-to-output of every ``tile_*`` output raised by 150 ps.

Run times
---------

The steps were timed with four threads on copies of the layouts of runs
top-b and s8.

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
