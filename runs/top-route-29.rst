top-route-29: the routed clock step with its hold repair
========================================================

``flow/routed_clock.tcl``, a step of the routed repair after the sizing,
run by hand on top-route-22's routed top (the database that the sizing of
24e7cb7 wrote on top-route-13's route), then ``flow/finish.tcl`` and
``signoff run signoff/gue_top.toml --only timing``, on 7 cores beside the
clean-checkout run.

The step splits the clock leaves as top-route-28 did and then repairs
hold. A first version repaired hold on the global route's parasitics,
which read -17.2 ps; its incremental global route then stopped on
congestion::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  clock: the split is not kept (GRT-0116); the sized route is handed on

The committed version routes the split first, extracts it, and repairs
hold on that extraction::

  clock: 19 leaves with a register clock pin over 55 ps, hold WNS 12.5 ps on the extracted route
  clock: 18 leaves split and routed again
  clock: hold WNS -39.8 ps, setup WNS 63.6 ps on the split route's extraction
  clock: hold repair changed 29 cells, 54 nets routed again

The two incremental routes went 446, 16, 4, 0 and 588, 37, 9, 0 markers.

============================ ========================= =========================
Item (sign-off, partial run) top-route-22              top-route-29
============================ ========================= =========================
Setup at SS                  +47.7 ps                  +44.9 ps
Hold (worst corner)          +10.0 ps                  +10.7 ps
Slew at SS                   0 pins                    0 pins (worst 0.307 ns)
Clock slew at TT             133.4 ps on 107 pins      46.9 ps, none over 60 ps
Port register skew at SS     63.4 ps, 5 of 699 over    56.4 ps, none over
============================ ========================= =========================

::

  FAIL  electrical   13 of 14 items passed, 85 s
          fail pending/*: nothing fails under the pending row gue_top:electrical: remove the row
  FAIL  slack        45 of 46 items passed, 86 s
          fail pending/*: nothing fails under the pending row gue_top:slack: remove the row
  FAIL  clocks       16 of 17 items passed, 273 s
          fail pending/*: nothing fails under the pending row gue_top:clocks: remove the row
  figures: period_ns=1.176 setup_slack_ns=0.04494 hold_slack_ns=0.010682

Every timing, clock and electrical item of the top passes on this
database; what fails is only the pending rows, under which nothing fails
here. Setup stays above the plan's ECO reserve of 35 ps. This is a partial
sign-off run on a database that ``make`` did not build from one commit;
DRC, LVS, IR and the rest were not run on it, and no clean-checkout run
of the step exists yet. The kit-update ECO runs the same repair chain, so
the step also reaches the top after the update, which was not tried.
