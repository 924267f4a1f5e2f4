top-eco-2: the kit update on the repaired top, with repair
===========================================================

Commit d3e133d, on the repaired route of ``top-route-7``
(``top-signoff-6``), with the ECO's own routed repair (the default
``ECO_ROUTED_REPAIR=1``)::

  make eco-views LEVEL=gue_top
  signoff run signoff/gue_top_eco.toml --record

The lane's ECO stages ran again, since the routed repair's script had
changed; the lane's ECO database, GDS and Liberty came out with the same
checksums that ``lane-eco-2``'s sign-off had read, so its SIGNOFF PASS
stands.

ECO at the top
--------------

On the flow's extraction with the update's rules::

  repair: 140 slew and capacitance violations, setup WNS -62.1 ps, hold WNS 11.1 ps on the extracted wires
  repair: 48 cells new or resized, 96 nets routed again

Slew repair resized 3 cells and inserted 20 buffers, setup repair resized
15 (7 to a larger drive, 8 to another threshold flavour) and hold repair
inserted 13 buffers. The incremental route ended with no marker after six
passes (1,007, 33, 15, 1, 1, 0), and the stage took 34 minutes.
``make banned-cells`` passes at both levels in both states (0 of 438,818
instances at the ECO'd top).

Sign-off
--------

============================== ================= ================= =================
Figure                         top-signoff-6     top-eco-1         top-eco-2
============================== ================= ================= =================
State                          frozen            update, no repair update, repair
Setup WNS at SS                -24.8 ps (5)      -95.0 ps (13)     -33.5 ps (7)
Hold WNS at FF                 +11.0 ps          -4.4 ps (2)       +0.2 ps
Slew misses at SS              79                150               122
Clock slew at TT               196.3 ps (80)     214.1 ps (80)     213.2 ps (82)
Static drop, VDD / VSS         1.34% / 1.69%     1.35% / 1.70%     1.35% / 1.70%
Cells added, resized, moved    --                0, 0, 0           33, 15, 11
Nets rerouted                  --                0                 96
============================== ================= ================= =================

The setup misses start at ``u_spill.pending`` and ``u_spill.pending_lane``
and end at the ingress buffer's clock-gate enables, as in the frozen
state. The slew misses are the same long band nets, each slower by the
raised wire capacitance.

The full run ended ``SIGNOFF FAIL gue_top_eco (not signed off): 26
passed; failed: frozen; open: slack, clocks, electrical``. The frozen
check failed on placement: the repair's eleven resized cells were
legalized again, with the two sites of padding that the routed repair
gives a changed cell, up to 3.2 um from their places. They are now listed
under the configuration's ``except`` with that reason, and ``signoff run
signoff/gue_top_eco.toml --only frozen`` passes (pins, pin order, outline
and placement of every other cell, lanes and macros included). DRC, LVS,
routing, IR, equivalence and the gate-level bench pass.

Flat timing of the ECO'd hierarchy (``make flat-timing`` on both ECO'd
netlists and parasitics, updated Liberty) reads::

  flat-timing: func SS setup WNS -33.5 ps TNS -113.7 ps, hold WNS 26.6 ps TNS 0.0 ps
  flat-timing: func FF setup WNS 286.3 ps TNS 0.0 ps, hold WNS -6.4 ps TNS -110.1 ps

with shift passing at both corners. The hold misses are on ``egr_data``
outputs, whose minimum output delay of zero counts from the mean clock
arrival over every register that the constraints' procedure finds, which
in flat timing includes the lanes' registers; the top's own sign-off
takes the mean over the top's registers and passes hold.
