top-route-14: clock gates split at the spill RAM (clock tree only)
=================================================================

Commit 054127a with one step added to the clock tree stage
(``flow/cts.tcl``), which was not committed; from ``top-signoff-7``'s
placement, to the clock-tree repair only::

  make cts LEVEL=gue_top

The top's clock slew misses sit on the leaves of ``g_skid[3]``'s entry
gates, whose registers stand on both sides of the low spill RAM. Counted
on the placement, ten clock gates of the top had registers on both sides
of a macro: the eight entry gates of ``g_skid[3]`` (56 registers each, x
from 90 to 137 um, across ``u_mem_lo`` at 95.6 to 112.4 um),
``g_skid[2]``'s output gate and the spill RAM's write gate. The step
clones each such gate once for each side, with the clone at its
registers' centre, before the tree is built::

  cts: 15 clones of 13 clock gates with more than 128 registers
  cts: 11 clones of 10 clock gates whose registers stand on both sides of a macro

Counted on the clock-tree repair's database, clock nets whose sinks lie
on both sides of a macro:

================================= ============== ==============
Clock nets                        top-route-13   top-route-14
================================= ============== ==============
All clock nets                    914            948
Across a macro                    43             23
``g_skid[3]`` entry leaves across 16             0
Setup WNS at the stage            +40.4 ps       +36.9 ps
Hold buffers                      3,031          3,182
================================= ============== ==============

The delay line took five stages here (top's registers at 490.8 ps against
the lanes' 485.0 ps). Seven register-tree leaves of 10 to 12 sinks still
cross a macro in both runs; none of their pins was among the sign-off
misses of ``top-signoff-7``.

Global and detailed routing were not run: the machine's time went to the
clean-checkout ``make signoff`` and to the routed repair
(``top-route-15``). This is not counted as an attempt on clock slew. It is
the next step for that miss, to be judged at global route.
