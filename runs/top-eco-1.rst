top-eco-1: the kit update on the routed top, without repair
============================================================

Commit fe7c31b, on the route of ``top-route-7`` before its routed repair.
The top's routed repair does not converge (its incremental route rose
again to 2,144 markers after a lost access point restarted it, see
``top-route-7``), and the kit-update ECO runs on that same stage, so the
ECO was run with ``ECO_ROUTED_REPAIR=0``: the update's Liberty and
extraction rules, re-extraction and re-timing, fill, GDS and views, and no
cell changed::

  make eco-views LEVEL=gue_top ROUTED_REPAIR_top=0 ECO_ROUTED_REPAIR=0
  signoff run signoff/gue_top_eco.toml --record

The top's frozen netlist has no SLVT cell, so the update's banned cells
were already absent: ``make banned-cells`` passes on both levels in both
states (0 of 439,120 instances at the top). The ``[frozen]`` check passes
(pins, pin order, outline and placement against the frozen top).

The flow's extraction with the raised wire capacitance read::

  repair: 152 slew and capacitance violations, setup WNS -61.6 ps, hold WNS -4.4 ps on the extracted wires

against 85, -34.4 and -2.4 ps before the update. Sign-off:

============================== ================= =================
Figure                         top-signoff-5     top-eco-1
============================== ================= =================
Setup WNS at SS                -75.5 ps (9)      -95.0 ps (13)
Hold WNS at FF                 -2.4 ps (2)       -4.4 ps (2)
Slew misses at SS              85                150
Clock slew at TT               197.3 ps          214.1 ps
Port register skew             passes            59.2 ps against
                                                 58.8 ps (1 of 699)
Cells added, resized, moved    --                0, 0, 0
Nets rerouted                  --                0
============================== ================= =================

Flat timing of the ECO'd hierarchy (``make flat-timing`` on both ECO'd
netlists and parasitics, with the updated Liberty) reads -112.6 ps of
setup at SS and -7.6 ps of hold at FF in functional mode; shift passes at
both corners.

The run ended ``SIGNOFF FAIL gue_top_eco (not signed off): 26 passed;
failed: slack, clocks, electrical``. DRC (120 of 600 windows), LVS,
routing, the frozen check, the gate-level bench and equivalence pass, and
the static drop is 1.35% on VDD and 1.70% on VSS, with each lane counted
at the 36.22 mW of its own run (185.1 mW in all).

The same endpoints miss as before the update, each by 15 to 20 ps more.
Nothing here was repaired, so these figures measure the update's cost on
the frozen route; the lane's ECO (``lane-eco-2``) repaired and passed.
