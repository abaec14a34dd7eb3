Valencia-WFP views for integration
==================================

Chip integration receives both levels of the port as hard blocks: the top
``wfp_top``, which holds four copies of the partition and the pointer
macros, and the partition ``wfp_part`` on its own.  Each level's views are
written from its final layout by ``make views`` into ``build/views/LEVEL``.
The views committed in ``views/`` are those of the layouts of runs top-q
and s19, the top built at commit 2a87676; the top's are written on the open
extractor's parasitics and were judged by run top-q.  The partition's views
are those of run s17, which s18 and s19 rebuilt byte for byte.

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
``wfp_top``  320.544 x 347.76      2,544, on M4 (109) and M5    VDD and VSS on M9 straps      M1 to M9 and the Vt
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
``slc*``       setup                   -69.2    -69.2    0.0         -64.8    -64.8    -0.0
``slc*``       hold                    351.1    351.1    -0.0        217.3    217.3    0.0
``slc*``       clock to output, late   756.0    754.9    1.2         457.4    457.1    0.7
``slc*``       clock to output, early  553.3    553.3    -0.3        322.9    322.9    -0.2
``cmd_*``,     setup                   -16.8    -16.8    0.0         -49.4    -49.4    0.0
``tile_*``
``cmd_*``,     hold                    348.7    348.7    0.0         216.6    216.6    0.0
``tile_*``
``cmd_*``,     clock to output, late   765.8    764.6    1.3         453.8    453.1    0.7
``tile_*``
``cmd_*``,     clock to output, early  530.1    530.1    0.0         310.6    310.6    0.0
``tile_*``
``apb_*``      setup                   -92.1    -100.7   8.6         -84.0    -89.0    4.9
``apb_*``      hold                    293.7    293.2    0.8         193.5    193.5    0.1
``apb_*``      clock to output, late   671.4    670.5    0.9         378.2    377.7    0.6
``apb_*``      clock to output, early  527.3    527.3    0.0         304.3    304.3    0.0
``scan_*``     setup                   977.1    971.9    5.2         451.5    451.7    -1.4
``scan_*``     hold                    308.1    308.1    2.6         210.7    210.7    1.5
``scan_*``     clock to output, late   970.0    968.2    1.7         645.8    645.2    0.7
``scan_*``     clock to output, early  516.7    516.7    0.0         313.9    313.9    0.0
============== ======================= ======== ======== =========== ======== ======== ===========

The table comes from ``make check-timing-model`` at commit ad90f7e, on the
netlists of runs top-q and s19 and the top's models written on the open
extractor's parasitics.  All figures are in ps.  Model and flat columns
give the worst port of the group: the largest setup, hold and late
clock-to-output, and the smallest early one.  Flat timing is on sign-off's
extraction, and the difference is model minus flat at the one port where
they part most.  ``apb_*`` ports are timed on ``pclk``, the others on
``clk``.  On the views' own parasitics the model and flat timing agree
within 8.6 ps at the worst port of every group.

Since the models are written on the same extractor as sign-off's, the
largest difference from flat timing is 8.6 ps, the setup of an ``apb_*``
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
