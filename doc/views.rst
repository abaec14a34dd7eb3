Valencia-WFP views for integration
==================================

Chip integration receives both levels of the port as hard blocks: the top
``wfp_top``, which holds four copies of the partition and the pointer
macros, and the partition ``wfp_part`` on its own.  Each level's views are
written from its final layout by ``make views`` into ``build/views/LEVEL``.
The views committed in ``views/`` are those of runs top-k and s16, the
release runs at commit 63fdf29.  The partition's views are byte-equal to
those of runs s8, s10 and s11.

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
``slc*``       setup                   -111.1   -120.0   24.7        -95.0    -102.0   19.6
``slc*``       hold                    392.6    401.9    -21.8       250.9    259.8    -18.8
``slc*``       clock to output, late   841.7    839.3    -11.5       511.5    515.8    -13.9
``slc*``       clock to output, early  619.1    622.4    -13.0       362.1    367.9    -13.9
``cmd_*``,     setup                   -43.0    -49.1    18.3        -53.2    -58.7    11.6
``tile_*``
``cmd_*``,     hold                    405.6    410.3    -16.5       249.9    255.4    -12.1
``tile_*``
``cmd_*``,     clock to output, late   843.3    845.3    7.9         520.5    526.0    -5.5
``tile_*``
``cmd_*``,     clock to output, early  594.3    590.4    7.3         346.4    345.9    -2.6
``tile_*``
``apb_*``      setup                   -115.4   -120.0   4.6         -107.7   -110.6   3.0
``apb_*``      hold                    333.9    335.3    -2.4        219.3    221.0    -2.1
``apb_*``      clock to output, late   733.0    728.9    4.1         411.7    411.3    0.7
``apb_*``      clock to output, early  578.5    577.7    3.0         333.1    333.6    -1.1
``scan_*``     setup                   1151.7   1120.3   31.4        518.9    506.5    12.4
``scan_*``     hold                    288.7    300.2    -12.0       205.9    215.0    -9.1
``scan_*``     clock to output, late   663.7    664.8    -7.1        387.0    389.5    -7.7
``scan_*``     clock to output, early  585.2    592.6    -7.4        353.8    356.6    -8.2
============== ======================= ======== ======== =========== ======== ======== ===========

The table comes from ``make check-timing-model`` in the release run at
commit 685d069, on the netlists of runs top-f and s12.  All figures are in
ps.  Model and flat columns give the worst port of the group: the largest
setup, hold and late clock-to-output, and the smallest early one.  Flat
timing is on sign-off's extraction, and the difference is model minus flat
at the one port where they part most.  ``apb_*`` ports are timed on
``pclk``, the others on ``clk``.  On the views' own parasitics the model and
flat timing agree within 2.0 ps at the worst port of every group.

Against sign-off's extraction the model reads hold up to 21.8 ps lower and
early clock-to-output up to 13.9 ps lower than flat timing.  Hold at a
boundary register on the engine's or a slice's side is therefore up to
about 22 ps better in the model than in flat timing of the chip, and
integration should keep that much hold margin at the top's ports.  The
scan group's setup differs most, by 31.4 ps at SS, which is 2.8% of the
figure.  The check does not time the ``typical`` models.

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
