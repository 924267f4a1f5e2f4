top-route-24: spill RAMs back to back (failed at global route)
==============================================================

A trial of the floorplan that the clock slew record named as the next
step: no channel between the two spill RAMs, so that no skid-buffer
register can stand between them. Top only, from the floorplan on, with the
lane and the synthesized netlist of top-route-13, the flow of 8b1ff96 with
the change below (not committed), each stage's script run by hand in a
build folder of its own on 7 cores beside the clean-checkout run.

Change
------

In ``flow/floorplan_top.tcl`` the two spill RAMs stand back to back east
of the west bank pair: ``u_mem_hi`` in R0 with its pins facing west into
the 8 um channel beside the banks, ``u_mem_lo`` abutting it in MY with its
pins facing east. Before, both were mirrored towards the crossbar, each
with an 8 um channel on its pin side, and the placer put 112 of
``g_skid[3]``'s cells between x = 80 and 100 um, in and beside the channel
between them.

What happened
-------------

The placer kept ``g_skid[3]`` east of the RAMs after the clock tree: 7 of
its cells stand near x = 60 um and the rest east of x = 100 um. Setup at the clock tree was
-0.1 ps at SS (top-route-13: +20.2 ps). At global route the repair started
from -426.2 ps and ended at -219.0 ps (top-route-13: -192.2 ps and -90.5
ps)::

  flow       SS setup WNS   -219.0 ps, TNS   -11671.4 ps; hold WNS   28.2 ps, TNS      0.0 ps

The worst paths start at ``u_spill.pending_lane[1]``, whose clock comes
from a leaf that now spans the RAMs::

      12   31.2   49.5  187.5  617.4 ^ clkbuf_leaf_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                 225.2   73.1  690.5 ^ u_spill.pending_lane[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

(slew and delay in ps, global-route parasitics at SS). The spill
controller's registers now stand on both sides of the pair of RAMs, each
side next to the pins of its own RAM, and the tree builder gave them one
leaf, which takes 225 ps of slew at its far end. The fault moved from the
skid buffer's leaves to the spill controller's. We stopped the run during
detailed routing, since its global route was 129 ps worse than
top-route-13's and the clock slew miss would only have moved.

This is another attempt on the top's clock slew, after top-route-3,
top-route-9 to top-route-11 and top-route-12. A floorplan
fix needs the spill controller's registers kept to one side of the RAMs,
or a leaf for each side, as well as the RAMs moved; neither was tried.
