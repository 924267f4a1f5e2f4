top-route-2: the top routed clean on a 70 um band
================================================

``make views LEVEL=gue_top`` against the signed-off lane
(``lane-signoff-2``), on the flow of the commit that adds this record.
Detailed routing ended with no router marker after its eighth iteration
(17,014 markers after the first); the route stage took 77 minutes on
eight threads.

Cause and fix
-------------

In ``top-route-1`` the band overflowed over the upright spill RAMs, which
block M1 to M4 over 42 of the band's 50 um. The placed top has 1,166 nets
crossing the RAMs' columns, against about 700 horizontal tracks there after
derating. Two other cures were tried first and dropped:

- Turning the RAMs (R270) so that they lie along the band's south edge.
  Their pins are 24 nm squares on M4, and the router found no access point
  to them on a horizontal edge (``DRT-0073 No access point for
  u_spill.u_ram.u_mem_hi/rd_out[0]``).
- Spreading the cells (density 0.50 against 0.62), which made it worse in
  ``top-route-1``.

The band is now 70.2 um high and the top 241.272 x 235.98 um. The first
global route on it still failed (``GRT-0116``, 402 overflows, 379 of them
on M6 at the west edge): ``place_pins`` had packed the 263 ingress pins
into the upper 20 um of the edge at two tracks apart. At five tracks apart
they spread over 50 um and global routing ended with no overflow after 17
extra iterations.

============================ ================== ==================
Figure                       top-route-1        top-route-2
============================ ================== ==================
Band height, die height      50.22, 216.0 um    70.2, 235.98 um
Global-route overflow        38,745             0
Router markers               54,591 (stopped)   0
Setup at global route, SS    not repaired       -55.0 ps (TNS -233.3 ps)
Hold at global route, FF     not repaired       -6.0 ps
============================ ================== ==================

The worst setup paths at global route run from ``g_skid[2].u_skid.select``
to the ingress clock gates' enables (``u_ingress.u_second_icg``), whose
clock arrives 200 ps ahead of the registers that they gate (284 against
485 ps).

Repair on extracted wires
-------------------------

The repair stage measured, with the flow's own extraction::

  repair: 142 slew and capacitance violations, setup WNS -39.9 ps, hold WNS -16.3 ps on the extracted wires
  repair: 123 cells new or resized, 3991 nets routed again
  repair: DRT-1231, every signal wire is routed again

Routing every signal wire again on the guides did not converge (15,077,
1,098, then 17,760 markers) and was stopped after an hour; on the lane
the same fallback ended at 2,015 markers. The top's repair stage therefore
only reports (``ROUTED_REPAIR_top = 0``), and the top keeps the clean route
with the misses above. They stand in signoff/pending.
