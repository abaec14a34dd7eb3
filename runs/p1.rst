p1: the partition placed
========================

The partition went through synthesis, the floorplan at 54% starting
utilization, the scan flop swap, a first placement with four chains
stitched by location, and timing-driven placement.

=================================== ===============================
item                                figure
=================================== ===============================
synthesized cells                   24,905 (2,884 LVT, 22,021 RVT)
flops, clock gates, macros          7,037, 23, 6
core                                123.55 x 123.12 um, 53.9%
placed cells                        26,747, 58.8% with taps
chains                              1,759, 1,759, 1,759, 1,760
WNS / TNS, func and bist            +40.8 ps / 0
equivalence, placed netlist to RTL  proved
=================================== ===============================

The latest paths run from the row assembly's row choice into the
aligner's held element registers (19 cells)::

   wns 40.8 ps
   tns 0.0 ps

A trial clock tree at SS only gave 197 to 211 ps of insertion, +39.2 ps of
setup slack and +10.2 ps of hold slack, with 423 clock buffers and 47 hold
buffers.  Hold at FF, global routing and everything after were not run.
The layout picture is ``doc/images/wfp_part_place.png``.
