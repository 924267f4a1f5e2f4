top-route-11: clock leaves and signal loads across the spill RAM
=================================================================

Commit 7042de1 with the leaf step of ``top-route-10`` extended to signal
nets, from ``5_cts.odb`` of ``top-signoff-7``: each group of at least four
loads of a signal net that lies across a macro from its driver got a
BUFx6f among them, fed from the net. This aimed at the slew misses of
``top-signoff-7``, whose worst net (``net9950``, 14 loads at 0.37 to
0.39 ns) runs from a BUFx12f at x = 113.5 um, east of the low spill RAM,
to 14 AO32 gates in the channel west of it (x = 91 to 94 um).

The clock tree stage added 27 buffers for 162 clock sinks and 173 for
1,460 signal loads, and read setup +19.2 ps at SS and hold +14.0 ps at FF
on placement wires. The first global route converged with no overflow,
but its timing was the worst of these runs::

  route: repair round 1 from setup WNS -263.8 ps, hold WNS -96.9 ps

(``top-route-7``: -152.7 ps, ``top-route-9``: -207.5 ps), and the
incremental route after the first repair round ended with 3 congestion
markers of one track each at x = 115.1 um, y = 41.6 to 42.8 um, on the
lane-3 skid buffer's column and refill nets by the low RAM's pin edge::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage stopped there. Buffers placed before global route add wires
that cross the RAM at the same few points as the nets that they split, and
the band has no routing margin at the RAM's pin edge (``top-route-10``).
The next try moved the same split to the routed repair, where only the
changed nets are routed again (``top-route-12``).
