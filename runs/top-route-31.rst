top-route-31: the routed clock step judged at TT, on the make-built top
=======================================================================

``flow/routed_clock.tcl`` with ``flow/clock_leaves.tcl`` of ec9a668 (leaves
judged at TT without the macros) run by hand on the routed repair output
of clean-signoff-3's make-built top, as top-route-30 ran the step of
bee1cff, then ``flow/finish.tcl`` and ``signoff run signoff/gue_top.toml
--only timing``, on 8 cores.

::

  clock: 16 leaves with a register clock pin over 55 ps at TT (worst 133.8 ps), hold WNS 12.5 ps on the extracted route
  clock: 16 leaves split and routed again
  clock: hold WNS -39.5 ps, setup WNS 45.2 ps on the split route's extraction
  clock: hold repair changed 31 cells, 58 nets routed again

The step's worst reading at TT, 133.8 ps, is sign-off's clean-signoff-3
figure. The session took 28 minutes.

============================ ========================= ========================= =========================
Item (sign-off, partial run) clean-signoff-3           top-route-30 (SS reading) top-route-31 (TT reading)
============================ ========================= ========================= =========================
Setup at SS                  +40.1 ps                  +39.7 ps                  +39.8 ps
Hold (worst corner)          +10.3 ps                  +10.6 ps                  +10.4 ps
Slew at SS                   0 pins                    0 pins                    0 pins (worst 0.299 ns)
Clock slew at TT             133.8 ps on 109 pins      46.9 ps                   47.9 ps
Port register skew at SS     64.2 ps, 5 of 699 over    56.4 ps, none over        56.6 ps, none over
============================ ========================= ========================= =========================

Every timing, clock and electrical item of the frozen top passed; the
``clocks`` group failed only on the pending row under which nothing
failed. The port register skew passes by 2.2 ps, on the egress data
registers' early leaves (egr_data[23] at 389.6 ps against a mean of 446.2
ps). DRC, LVS, IR and the rest were not run on this database; the ECO was
run from it as top-eco-6.
