s8, top-s2 and top-s3: the second and third passes to GDS
==========================================================

Partition, run s8
-----------------

The partition's core was snapped up on both sides, which left it at 53.3%
starting utilization against 54%.  Rounding the height to the nearest row
group and the width to the nearest track gives 124.848 x 123.12 um and
54.1%.  The smaller core raised the worst static drop to 0.48% of VSS
against the partition's 0.4% share::

   fail drop/VSS: 0.47871 % (at most 0.4), 3.35 mV at _28610_ (84.537, 112.86)

The worst cells were clock buffers in rows fed only through the 18 nm M1
rails.  M2 follow-pin rails joined to the M1 rails, as in the platform's
own grid, bring the drop to 0.23%, and run s8 passed in every mode
(excerpt ``excerpts/s8_wfp_part.txt``).

Top, run top-s2
---------------

Top-s2 took the top-s1 layout's failures one at a time.

- The route stage now applies the partition's V1 end-cap patch, which
  cleared the 695 V1.S.3 markers.
- The GDS merge read the partition's GDS into a cell that already held its
  abstract, and kept the abstract.  The cell is now emptied first, and the
  lvs and drc cell checks pass.
- The pclk tree led the clk registers by 370 ps, so every pclk to clk
  crossing missed hold in shift, where both clocks come from one source.
  The tree is now delayed at its root, one buffer at a time, until its
  registers meet the clk registers' mean at SS.  Shift hold went from
  -301 ps to -33 ps at FF, on the request synchronizer's first stage.
- Input ports that meet logic get a buffer of their own.
- The port-register skew came inside its 44.4 ps bar, and with it the
  slice-port hold misses of top-s1.

The first ECO of top-s2 repaired slew with the router's design repair.
It buffered 1,700 nets over the partitions, took setup from -8.1 to
-130.6 ps and left 5,563 router markers, so the ECO now takes the driver
of each pin over 280 ps to its next drive instead.  The route stage ended
with no marker, but the ECO's rerouting of 1,636 nets left 23 at the mouth
of the vertical channel under the north strip, where the global route ran
36 tracks on a capacity of 26.  A clean-up stage that rerouted every net
of the cells around each marker stood at 35 markers after six passes and
was stopped and dropped.

Sign-off of top-s2 (excerpt ``excerpts/top_s2_wfp_top.txt``) failed on the
shift hold above, 6 pins at 328 ps against the 320 ps slew bar (driven by
an OAI22x1, which has no larger size), 31 ports that still met logic (all
of them outputs), the router's markers, a VSS drop of 2.10% inside
``u_part2``, and the crossing entry whose ``u_part*.scan_out`` name matched
nothing.  Its rtl check read a synthesized netlist that a new synthesis
rewrote at 20:40 while the run was under way, so its rtl items are not
relied on.

Top, run top-s3
---------------

Top-s3 adds four changes.

- The vertical channel is 11.664 um wide, the widest on the 0.432 um grid
  under the 12 um bar.  The die is 322.272 x 343.44 um.  Global-route
  overflow fell from 8,054 to 3,729 tracks, and the route stage again
  ended with no marker.
- Output ports driven by logic get a buffer too (1,339 ports in all).
- The flow's SDC gives the crossings between pclk and clk a zero minimum
  delay in place of the hold false paths, so the repairs hold them as
  shift times them.
- The ECO buffers a slew driver that has no larger size.

The ECO ended at +0.7 ps setup and +9.1 ps hold in the flow's extraction,
with 5 router markers at the channel mouth.

Sign-off of top-s3 (excerpt ``excerpts/top_s3_wfp_top.txt``) cleared the
port-register skew, slew, port buffers, crossings, shift hold between the
clocks and the drc check (which samples 36 windows of the die).  It failed
on the items below, each now in ``signoff/pending``.

- Hold at FF, -18.0 ps on 1,176 slice response inputs.  The entry
  registers sit behind their clock gate, 83 ps later at FF than the
  register that the port budget counts from::

     -0.0180   slack (VIOLATED)  slc3_rsp_data[246] to u_slice_rsp3.entry0_data[246]

- Five router shorts at the channel mouth.
- VSS drop 2.10% inside ``u_part2``, unchanged by the partition's M2 rails.
- The register comparison.  The ``[[retimed]]`` entry added for the fetch
  unit's flight_count, flight_first and g_hold[].base freed those registers
  and left 295 registers of their fan-out unproved, so it was removed.  The
  rtl check alone, run again on top-s3 without it, finds the same 10
  registers as top-s1.
- Mutants, 25 of 30 caught against 85%, on a new draw that follows the
  changed bench.

The project's own checks on top-s3 and s8 found flat setup at -18.8 ps at
SS and flat hold at -33.2 ps at FF, and clk skew of 120.4 ps at SS against
100 ps.  The added drop at 1.25 times full load is 2.91% of VSS, under 3%.

============================ ============== ============== ==============
item                         top-s1         top-s2         top-s3
============================ ============== ============== ==============
setup, SS (ps)               +26.4          +4.3           +10.7
hold, worst mode and corner  -301 (shift)   -32.8 (shift)  -18.0 (FF)
port-register skew (ps)      51.7           27.6           43.6
pins over 320 ps slew        18             6              0
ports meeting logic          48             31             0
router markers               20             23             5
V1.S.3 markers               695            0              0
VSS drop (%)                 2.04           2.10           2.10
global-route overflow        11,458         8,054          3,729
============================ ============== ============== ==============
