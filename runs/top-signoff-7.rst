top-signoff-7: the routed repair with repeaters on the failing long nets
=========================================================================

Commit 832d2e2, on the route of ``top-route-7`` (its stages up to the
route unchanged), with the routed repair's new step for the nets that the
extraction reads over the slew limit (``ROUTED_MAX_WIRE_UM_top = 80``)::

  make views LEVEL=gue_top
  signoff run signoff/gue_top.toml --record

The lane's repair stage ran again on the changed script, repaired nothing
and left its database unchanged (its finish and views were kept).

On the flow's extraction the repair found 85 violations, 17 failing nets,
put 14 repeaters into them, and changed 191 cells in all (167 hold
buffers); 371 nets were routed again and the incremental route ended
with no marker after six passes, as in the trial of ``top-signoff-6``.

============================== ================= =================
Figure                         top-signoff-6     top-signoff-7
============================== ================= =================
Commit                         d3e133d           832d2e2
Setup WNS at SS                -24.8 ps (5)      -24.6 ps (5)
Hold WNS at FF                 +11.0 ps          +11.2 ps
Slew misses at SS              79 (0.479 ns)     36 (0.394 ns)
Slew misses at TT and FF       43                14
Clock slew at TT               196.3 ps (80)     196.2 ps (80)
Static drop, VDD / VSS         1.34% / 1.69%     1.34% / 1.69%
============================== ================= =================

The run ended ``SIGNOFF OPEN gue_top (not signed off): 26 passed; open:
slack, clocks, electrical``; DRC, LVS, routing, IR, levels, equivalence
and the gate-level bench pass. The worst slew is now on ``_39609_/A1``
and its neighbours (0.394 ns). On ``top-signoff-6``'s database that net
ran from a BUFx12f at x = 113.5 um to 14 loads in a column 34 um tall at
x = 92 um; what the step did to it here was not read. The setup
misses are the same five paths from ``u_spill.pending``.

Own checks on this database: check-targets on the repaired top (eight
chains of 860 to 862 flops), Vt mix 0.0% SLVT, the four-state reset run
on the routed netlists and the scan shift simulation pass. Flat timing::

  flat-timing: func SS setup WNS -36.0 ps TNS -119.0 ps, hold WNS 27.5 ps TNS 0.0 ps
  flat-timing: 568 clock gates, enable slack at SS from -24.6 to 839.6 ps
  flat-timing: func FF setup WNS 265.1 ps TNS 0.0 ps, hold WNS -4.3 ps TNS -22.0 ps

with shift passing at both corners. In flat timing the worst path is again
``egr_ready`` to ``ing_ready_q`` (-36.0 ps): the input delay counts from
the mean arrival over every register of the flat hierarchy (472 ps, against
457 ps in the top's own sign-off), so the ``egr_ready`` paths that the top's
sign-off passes by a few ps miss here; the change of ``top-route-8``
addresses them.

The kit-update ECO was not run again on this database; ``top-eco-2`` is
on ``top-signoff-6``'s.
