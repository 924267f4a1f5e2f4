top-eco-3: the kit update on top-signoff-7's database
=====================================================

Commit 7042de1, on the repaired route of ``top-signoff-7``, whose routed
repair gives the failing long nets repeaters at most 80 um apart::

  make eco-views LEVEL=gue_top
  signoff run signoff/gue_top_eco.toml --record

The lane's ECO repair stage ran again on the changed script, repaired
nothing and left its database as ``lane-eco-2`` signed it off.

ECO at the top
--------------

On the flow's extraction with the update's rules::

  repair: 90 slew and capacitance violations, setup WNS -61.9 ps, hold WNS 10.3 ps on the extracted wires
  repair: 18 nets over the slew or capacitance limit get repeaters at most 80 um apart
  [INFO RSZ-0038] Inserted 12 buffers in 18 nets.
  [INFO RSZ-0038] Inserted 12 buffers in 26 nets.
  [INFO RSZ-0051] Resized 19 instances: 10 up, 0 up match, 0 down, 9 VT
  [INFO RSZ-0032] Inserted 16 hold buffers.
  repair: 55 cells new or resized, 112 nets routed again

The incremental route ended with no marker after four passes (1,057, 53,
41, 0), and the stage took 21 minutes. ``make banned-cells`` passes at
both levels (0 of 438,778 instances at the ECO'd top).

Sign-off
--------

============================== ================= ================= =================
Figure                         top-eco-2         top-signoff-7     top-eco-3
============================== ================= ================= =================
State                          update, repair    frozen            update, repair
Start database                 top-signoff-6     --                top-signoff-7
Setup WNS at SS                -33.5 ps (7)      -24.6 ps (5)      -19.6 ps (2)
Hold WNS at FF                 +0.2 ps           +11.2 ps          +0.8 ps
Slew misses at SS              122               36                57 (0.424 ns)
Clock slew at TT               213.2 ps (82)     196.2 ps (80)     212.2 ps (80)
Static drop, VDD / VSS         1.35% / 1.70%     1.34% / 1.69%     1.35% / 1.70%
Cells moved by legalization    11                --                11
Nets rerouted                  96                --                112
============================== ================= ================= =================

Both setup misses start at ``u_spill.pending`` and end at the enables of
the skid buffers' clock gates (worst ``g_skid[2].u_skid.g_entry[3]``).
The slew misses are the long band nets of the frozen top, each slower by
the raised wire capacitance (worst ``_39609_/A1``).

The full run ended ``SIGNOFF FAIL gue_top_eco (not signed off): 26
passed; failed: frozen; open: slack, clocks, electrical``. The frozen
check failed on its own ``except`` list: three of the cells that
``top-eco-2``'s repair had resized were left alone this time, and three
others (``place4368``, ``place4369``, ``rebuffer11628``) moved by up to
0.8 um. The list now holds the eleven cells that this run changed, and
``signoff run signoff/gue_top_eco.toml --only frozen`` passes. DRC, LVS,
routing, IR, equivalence, the gate-level bench and mutants pass.

Flat timing of the ECO'd hierarchy (``make flat-timing`` on both ECO'd
netlists and parasitics, updated Liberty)::

  flat-timing: func SS setup WNS -19.6 ps TNS -30.1 ps, hold WNS 27.5 ps TNS 0.0 ps
  flat-timing: func FF setup WNS 311.6 ps TNS 0.0 ps, hold WNS -8.1 ps TNS -241.1 ps

with shift passing at both corners. The setup miss is the top's own
(``u_spill.pending`` into ``g_skid[2].u_skid.g_entry[3]``'s gate); the
hold misses are on ``egr_data`` outputs against the flat mean clock
arrival, as in ``top-eco-2``.
