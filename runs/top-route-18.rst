top-route-18: sizing after the undo
===================================

On ``top-route-17``'s undone route (``top-route-13``'s route after the
repair and its undo), in a build folder of its own. The sizing step of
commit eef827f (the tail of ``flow/routed_undo.tcl``) ran by hand on that
database, then ``flow/finish.tcl`` and ``signoff run
signoff/gue_top.toml --only timing``, on 7 cores beside the
clean-checkout run.

The step extracts the undone route in a session of its own, reads it back,
and repairs setup by sizing and pin swaps only::

  undo: setup WNS -59.1 ps, hold WNS 11.8 ps on the extracted undone route
  [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
  [INFO RSZ-0043] Swapped pins on 2 instances.
  undo: sizing changed 1 cells and swapped pins on 4 nets (setup WNS 40.1 ps on the extracted wires), 10 nets routed again

The router went 98, 1, 0 markers (12.5 minutes). A first try of the step
routed only the nets of the resized cell and left the nets of the swapped
pins on their old wires; it was stopped before its route ended, and the
step now routes every net whose pins changed.

Sign-off (partial run, as in ``top-route-17``): setup at SS -49.7 ps on 9
endpoints (was -59.1 ps on 12), hold +10.2 ps, 64 slew pins at SS, clock
slew 134.0 ps at TT on 107 pins. The worst path is the same
``u_spill.pending_lane[1]`` path into the ``g_skid[2]`` clock-gate enable,
9.4 ps faster.

The step's own reading of +40.1 ps was wrong by 90 ps: once the resizer
changes a net, that net has neither the extracted parasitics nor an
estimate (the session set no parasitics source), so the repair saw the
changed paths without wire and stopped after one cell. The routed repair
of ``flow/routed_repair.tcl`` repairs on extracted parasitics the same way
and is open to the same error; that was found here by reasoning and not
measured there.

What changed after it: nothing yet committed. A try with the global
route's parasitics estimated for the repair (``estimate_parasitics
-global_routing`` after the incremental global route starts) is
``top-route-19``.
