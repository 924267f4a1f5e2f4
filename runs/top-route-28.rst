top-route-28: the failing clock leaves split on the routed top
==============================================================

A probe by a script outside the repository on top-route-22's routed top
(the route of top-route-13 after the routed sizing of 24e7cb7), on 7 cores
beside the clean-checkout run, then ``flow/finish.tcl`` and ``signoff run
signoff/gue_top.toml --only timing``.

Change
------

top-route-27 showed that the length of the failing leaves round the low
spill RAM, not their layers, sets their clock slew. Each of the 18 leaf
nets with a register clock pin over 55 ps had its registers put in two
groups by position (seeded by the two furthest apart). The group further
from the leaf's driver, when more than one register and over 15 um away,
went to a new buffer of the driver's kind at its centre, driven from the
driver's own input net, so the tree keeps its depth. The new buffers were
legalized with every other cell held, and the changed nets routed again::

  split: clknet_2_0__leaf_g_skid\[3\].u_skid.g_entry\[7\].entry_clk: 8 of 13 sinks to clkbuf_split_1 at 91.7 35.8
  split: 18 buffers, 48 nets routed again
  split: 0 markers

The twelve ``g_skid[3]`` leaves each gave 6 to 8 registers in the channel
west of the RAM to a buffer there. The router went 491, 19, 7, 0 markers.

Result
------

============================ ========================= =========================
Item (sign-off)              top-route-22              top-route-28
============================ ========================= =========================
Clock slew at TT             133.4 ps on 107 pins      47.9 ps, none over 60 ps
Port register skew at SS     63.4 ps, 5 of 699 over    56.6 ps, none over
Setup at SS                  +47.7 ps                  +44.6 ps
Hold (worst corner)          +10.0 ps                  -41.8 ps at FF, 1 endpoint
Slew at SS                   0 pins                    0 pins
============================ ========================= =========================

::

  FAIL  clocks       16 of 17 items passed, 340 s
          fail pending/*: nothing fails under the pending row gue_top:clocks: remove the row
  fail hold/func/FF: -0.041834 ns (at least 0), u_spill.pending_lane[2]$_DFF_P_/QN to g_skid[3].u_skid.entry[71]$_DFF_P_/SI; 1 of 14975 endpoints miss

Clock slew passes at the top for the first time, and port register skew
passes as well.
The registers moved to the new buffers see their clock later, by the new
buffer's input wire round the RAM, and one scan path into them misses
hold; the probe repaired no hold after the split. top-route-29 runs the
split with a hold repair as a committed step of the flow.
