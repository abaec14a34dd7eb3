Hold probe at FF
================

The flat hold figure of the top in shift at FF depended on the timer: on
top-a's data the flow's timer read the capture clock of ``scan_out[2]`` at
349.6 ps and sign-off's timer at 303.0 ps.  ``make probe-hold-ff`` times
that path again on top-b's data, in three sessions of the top alone that
read the same inputs:

- the top's routed netlist and its FF parasitics from the top-b sign-off
  run, the partition's fast view, and the cell and macro libraries at FF;
- ``constraints/wfp_top.shift.sdc``, with its port budgets counted from
  the reference registers that the top's sign-off applied in shift at FF.

The sessions are the flow's timer, OpenSTA 3.1.0 (``sta``) and the timer
of OpenROAD 26Q2 (``openroad``), which sign-off runs.  Each one reports
the hold path to ``scan_out[2]``, the hold check of the reference register
``u_merge.g_part[0].g_lo[1].word[39]$_DFF_P_``, and the arrival of every
pin on that register's clock path, early and late.

Result
------

The probe was run on top-b's data at commit b6883c4, and took 2 minutes
54 seconds for its three sessions.

========== ============= ================ ============= ============
timer      capture clock hold slack at    early arrival late arrival
           (ps)          ``scan_out[2]``  (ps)          (ps)
                         (ps)
========== ============= ================ ============= ============
flow       349.03        +40.17           303.18        349.03
OpenSTA    303.18        +86.03           303.18        348.99
OpenROAD   303.18        +86.03           303.18        348.99
========== ============= ================ ============= ============

All 33 arcs of the clock path, from ``trunk_foot45249`` through the clock
gate ``u_merge.g_part[0].g_lo[1].u_gate.u_icg`` to the register, agree
between the three timers within 0.02 ps early and 0.03 ps late.  The
libraries, the parasitics, the slews, the wire loads and the pin
capacitances are therefore read alike.

Cause
-----

The two timers take the capture clock of an output delay with a reference
pin from opposite ends of the on-chip variation.  In the hold check the
flow's timer uses the late arrival at the reference register (the 1.05
derate and late slews), and OpenSTA uses the early one (the 0.95 derate).
The 45.9 ps between them is the early-late spread of that 16-cell clock
path, 1.3 to 3.7 ps on each buffer, which is what top-a's probe saw as
each buffer reading slower in the flow.  Top-a's figures, 349.6 ps and
303.0 ps, fit the same split.

The late arrival is the pessimistic reading for a hold check, so the
flow's flat check is the stricter of the two, and sign-off's figure for
these ports is the early one.  Nothing in the layout scripts needs a fix.
The difference stays **open** as a difference between the timers, and the
flat hold figures at ports with a reference register carry it.

Libraries
---------

With the kit's sequential libraries as they are, neither OpenSTA 3.1.0 nor
OpenROAD's timer carries a rising clock through the ICG's ``GCLK``: the
arrival past every clock gate is infinite, and each output whose reference
register sits behind a gate is unconstrained (``No paths found`` at
``scan_out[2]``).  The flow's timer reads the same arcs with or without the
gate's condition.  The earlier OpenSTA run of the flat script read the
kit's libraries, so its +10.8 ps did not cover these ports.  The probe
reads the sequential libraries with the condition ``(ENA) + (!ENA * SE)``
taken off the enabled fall arc of ``GCLK``, in every session.  Run with
the kit's own files as ``PROBE_SEQ_LIBS`` (and its own ``PROBE_DIR``),
``make probe-hold-ff`` shows both open timers without a path (commit
3318b3b).
