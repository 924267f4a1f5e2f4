top-route-22: slew repaired by sizing the drivers of the failing nets
=====================================================================

On top-route-13's undone route (the database that top-route-19 and
top-route-21 started from), in a build folder of its own: the routed
sizing session with one new step, run by hand from the trial branch that
became commit 24e7cb7; then ``flow/finish.tcl`` and ``signoff run
signoff/gue_top.toml --only timing``, on 7 cores beside a clean-checkout
run.

Cause
-----

top-route-21 left 60 slew misses at SS. We read the drivers of the
failing nets on its extracted route:

===================================== ============================ ========================
Failing pins                          Driver                       Net
===================================== ============================ ========================
``scan_en_tree_151/A``, ``_152/A``    hold buffer ``BUFx2_R``      44 um of the enable tree
``wire10037/A``, ``place5064/A``      placement buffers ``BUFx2_R`` 67 um and 68 um, one load
31 pins ``_396xx_/A1`` and ``/B``     ``BUFx5_R``                  32 loads, 43 fF
12 flip-flop ``SE`` pins (skid 3)     enable tree leaf ``BUFx8_L`` 27 loads, 53 fF
``_39611_/B`` and others              ``BUFx16f_R``                18 loads, 43 fF
===================================== ============================ ========================

The misses are at the far loads of small drivers. Hold repair and
placement repair had chosen these buffers on estimated wires, and the
routed repair's own buffers at the markers are undone, so nothing after
routing sized them.

Fix
---

``flow/routed_size.tcl`` now sizes up the driver of each net over the slew
limit, one drive step at a time (``larger_drive`` in
``flow/repair_route.tcl``: the next larger buffer or inverter of the same
threshold voltage that the flow may use), judged on the extraction with
the limit held 5% below the kit's 320 ps, for up to eight rounds. A net
keeps its route, so its extracted parasitics stay valid; only the sized
cells are legalized and their nets routed again, in the incremental
route that the setup sizing already uses. The procedures that read the
slew report moved from ``flow/routed_repair.tcl`` to
``flow/repair_route.tcl``.

::

  size: setup WNS -59.1 ps, hold WNS 11.8 ps on the extracted undone route
  size: 130 slew violations within the margin, 84 after sizing 15 drivers up; setup WNS -59.1 ps, hold WNS 11.8 ps on the extraction
  size: setup WNS -118.6 ps on the global route's parasitics
  size: sizing changed 44 cells and swapped pins on 37 nets (setup WNS -39.3 ps on the global route), 112 nets routed again

The router went 1,051, 18, 9, 0 markers. The 84 violations left within the
margin are pins between 304 and 320 ps, or nets whose driver is not a
buffer or inverter or is already the largest.

Result
------

============================ ========================= =========================
Item (sign-off, SS unless    top-route-21              top-route-22
noted)
============================ ========================= =========================
Setup                        +28.2 ps                  +47.7 ps
Hold (worst corner)          +10.1 ps                  +10.0 ps
Slew                         60 pins (0.398 ns)        0 pins (worst 0.307 ns)
Clock slew at TT             134.1 ps on 107 pins      133.4 ps on 107 pins
Port register skew           106.7 ps on 534 of 5,602  63.4 ps on 5 of 699
============================ ========================= =========================

::

  FAIL  electrical   13 of 14 items passed, 119 s
          fail pending/*: nothing fails under the pending row gue_top:electrical: remove the row
  FAIL  slack        45 of 46 items passed, 120 s
          fail pending/*: nothing fails under the pending row gue_top:slack: remove the row
  OPEN  clocks       13 of 16 items passed, 364 s
  figures: period_ns=1.176 setup_slack_ns=0.047672 hold_slack_ns=0.010026

Setup now clears the plan's ECO reserve of 35 ps. The gain comes from the
slew step: top-route-21's worst setup path was ``scan_en`` to
``u_lane3/scan_en`` (+28.2 ps), through the enable tree, where the slew
step sized drivers, and the worst path is now ``egr_ready`` to
the enable of ``u_ingress.u_head_icg`` (+47.7 ps). The setup sizing changed
29 cells, as many as in top-route-21 (44 changed cells in all). The two
failures of ``slack`` and ``electrical`` are only their pending rows, under which nothing fails here. Clock slew and port
register skew are unchanged in cause. top-route-21's partial run counted
5,602 port registers where full runs count 699, so its port skew figure
does not compare; this run counted 699. This is a partial sign-off run on a database
that ``make`` did not build from one commit; the clean-checkout run of
24e7cb7 (clean-signoff-3) carries the step through ``make``.
