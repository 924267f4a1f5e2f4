top-route-19: sizing after the undo on the global route's parasitics
====================================================================

On ``top-route-17``'s undone route, in a build folder of its own: the
sizing step of commit eef827f with one change, ``estimate_parasitics
-global_routing`` right after the incremental global route starts, run
by hand from a copy of the script outside the repository; then
``flow/finish.tcl`` and ``signoff run signoff/gue_top.toml --only
timing``, on 7 cores beside the clean-checkout run. The change went into
commit 9565835.

::

  undo: setup WNS -59.1 ps, hold WNS 11.8 ps on the extracted undone route
  undo: setup WNS -118.6 ps on the global route's parasitics
  [INFO RSZ-0051] Resized 50 instances: 40 up, 0 up match, 0 down, 10 VT
  [INFO RSZ-0043] Swapped pins on 19 instances.
  undo: sizing changed 29 cells and swapped pins on 37 nets (setup WNS -39.3 ps on the extracted wires), 82 nets routed again

(the last figure is the global route's estimate; the message named it
wrongly, and now names it so). The router went 475, 29, 11, 0 markers
(16.1 minutes). The resizer counts a cell each time it resizes it, so 50
resizes left 29 cells with a new master; the 10 Vt swaps are LVT and RVT
only, the flow's allowed list.

Sign-off timing (partial run, as in ``top-route-17``):

============================ ============================================
Item                         Figure
============================ ============================================
Setup at SS                  +28.2 ps (was -59.1 ps undone, -49.7 ps in
                             ``top-route-18``); the slack check failed
                             only on its pending row, which no miss is
                             left under
Hold                         +10.1 ps
Slew at SS                   60 pins (worst 0.398 ns, ``scan_en`` tree)
Clock slew at TT             134.1 ps on 107 pins
============================ ============================================

This is the first top route of the project whose setup passes at SS. It
is 6.8 ps short of the plan's ECO reserve of 35 ps, and it rests on a
partial sign-off run on a route that ``make`` did not build from one
commit (``top-route-13``'s route, repaired at 8ef4fe6, undone at bcdbce3,
sized by a script copy). ``top-route-20`` runs the committed undo session
of 9565835 on the same database.
