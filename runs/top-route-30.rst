top-route-30: the routed clock step on the make-built top
=========================================================

``flow/routed_clock.tcl`` of bee1cff run by hand on the routed repair
output of clean-signoff-3 (the top that ``make signoff`` built from a
clean checkout of 24e7cb7, with that run's lane), then
``flow/finish.tcl`` and ``signoff run signoff/gue_top.toml --only
timing``, on 7 cores. A first try was killed by the system while the
clean-checkout run's sign-off took the memory; this is the second.

::

  clock: 19 leaves with a register clock pin over 55 ps, hold WNS 12.5 ps on the extracted route
  clock: 18 leaves split and routed again
  clock: hold WNS -39.6 ps, setup WNS 45.3 ps on the split route's extraction
  clock: hold repair changed 32 cells, 60 nets routed again

The two incremental routes went 506, 21, 8, 0 and 833, 36, 14, 0 markers.

============================ ========================= =========================
Item (sign-off, partial run) clean-signoff-3           top-route-30
============================ ========================= =========================
Setup at SS                  +40.1 ps                  +39.7 ps
Hold (worst corner)          +10.3 ps                  +10.6 ps
Slew at SS                   0 pins                    0 pins (worst 0.299 ns)
Clock slew at TT             133.8 ps on 109 pins      46.9 ps, none over 60 ps
Port register skew at SS     64.2 ps, 5 of 699 over    56.4 ps, none over
============================ ========================= =========================

The sign-off run ran in a checkout whose pending list still held the
top's slack and electrical rows, so ``slack``, ``electrical`` and
``clocks`` failed only on rows under which nothing fails; every timing,
clock and electrical item of the frozen top passed. DRC, LVS, IR and the
rest were not run on this database, and the ECO was not run from it. The
step is not part of clean-signoff-3 or release 1.0; a clean-checkout
``make signoff`` of a commit that holds it has not run.
