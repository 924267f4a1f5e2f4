top-route-21: the committed sizing session on the undone route
==============================================================

On ``top-route-17``'s undone route (the database that ``top-route-19``
started from), in a build folder of its own: ``flow/routed_size.tcl`` of
commit 9c1d6fa by hand, then ``flow/finish.tcl`` and ``signoff run
signoff/gue_top.toml --only timing``, on 7 cores beside the
clean-checkout run.

::

  size: setup WNS -59.1 ps, hold WNS 11.8 ps on the extracted undone route
  size: setup WNS -118.6 ps on the global route's parasitics
  size: sizing changed 29 cells and swapped pins on 37 nets (setup WNS -39.3 ps on the global route), 82 nets routed again

The router went 475, 29, 11, 0 markers (16.4 minutes), and sign-off
timing read setup +28.2 ps at SS, hold +10.1 ps, 60 slew misses at SS
(worst 0.398 ns on the ``scan_en`` tree) and clock slew 134.1 ps at TT on
107 pins: the figures of ``top-route-19``, so the committed session
repeats the trial. The database is still one that ``make`` did not build
from one commit (``top-route-13``'s route, repaired at 8ef4fe6, undone at
bcdbce3); a clean-checkout ``make signoff`` of 9c1d6fa or later has not
run.
