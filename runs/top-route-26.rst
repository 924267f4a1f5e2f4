top-route-26: the failing clock leaves routed again above M3 (stopped)
=====================================================================

A probe on top-route-22's routed top (the route of top-route-13 after the
routed sizing of 24e7cb7), by a script outside the repository on 7 cores
beside the clean-checkout run.

Cause found
-----------

The clock leaf that fails clock slew worst in top-route-22,
``clknet_2_0__leaf_g_skid[3].u_skid.g_entry[7].entry_clk`` (a ``BUFx12f``
driving 13 registers over 33 x 20 um), is routed with 63.1 um on M3 and
14.4 um on M2 of its 121.6 um, under the low spill RAM's south end. Its
global-route guides (top-route-13's global route) had the same layers (99 of 134 boxes on M1 to M3),
and so did those of the tree as a whole: of the guide boxes of the 1,087
clock nets, 31,852 lie on M1 to M3 and 5,443 on M4 to M7. The flow sets
``set_routing_layers -clock M4-M7``, but the global router kept the leaf
nets on the signal layers, where M2 and M3 have 47 to 52 ohm/um against
13 to 20 on M5 and M6 (the flow's fitted layer RC).

Probe
-----

The 18 leaf nets with a register clock pin over 55 ps at TT (12 of them
``g_skid[3]``'s, three behind the spill write gate and three leaves of
the core clock) had
their wires removed and were routed again in an incremental global route
with the signal layers set to M4-M7::

  leaf: 18 leaf nets over 55 ps
  leaf: guides by layer M2 530 M3 432 M4 175 M1 195 M5 128 M6 35 M7 1

The incremental route kept them on M2 and M3 as before, so the layer
range does not reach these nets in that mode either. The probe was
stopped in detailed routing (320 markers after the first iteration),
since it could only have repeated the old route and its memory left the
clean-checkout run too little.

Routing the clock leaves on M4 and above, by guides written for those
nets, was tried next (top-route-27): it moved the leaves up but hardly
changed their slew, so the layers are not the cause.
