top-eco-4: the kit-update ECO on top-route-30's route
=====================================================

The ECO repair stage of 1c4b079 (``eco/eco.mk``: extraction with the
raised capacitance, routed repair, undo, the routed sizing now also on the
repair's own route, routed clock step), run by hand on top-route-30's
frozen top (clean-signoff-3's make-built top with the routed clock step),
with clean-signoff-3's ECO'd lane and updated kit, then
``flow/finish.tcl`` and ``signoff run signoff/gue_top_eco.toml --only
timing``, on 7 cores.

::

  repair: 14 slew and capacitance violations, setup WNS 9.8 ps, hold WNS 13.3 ps on the extracted wires
  repair: 7 nets over the slew or capacitance limit get repeaters at most 80 um apart
  repair: 32 cells new or resized, 66 nets routed again
  size: 91 slew violations within the margin, 53 after sizing 22 drivers up; setup WNS 41.6 ps, hold WNS 14.5 ps on the extraction
  size: sizing changed 22 cells and swapped pins on 0 nets (setup WNS -72.6 ps on the global route), 44 nets routed again
  clock: 5 leaves with a register clock pin over 55 ps, hold WNS 14.5 ps on the extracted route
  clock: the split is not kept (no leaf had registers far enough from its driver to split); the sized route is handed on

The repair stage took 33 minutes; the routed repair needed no undo.

============================ ============================ ===========================
Item (sign-off, partial run) clean-signoff-3, ECO         top-eco-4
============================ ============================ ===========================
Setup at SS                  +23.1 ps                     +23.0 ps
Hold (worst corner)          +8.8 ps                      +9.2 ps
Slew                         2 pins, worst 0.325 ns (SS)  1 pin at SS (hold9912/A
                                                          0.325 ns), 1 at FF
                                                          (_39611_/B 0.321 ns)
Clock slew at TT             144.7 ps on 110 pins         50.7 ps, none over 60 ps
Port register skew at SS     68.5 ps, 15 of 699 over      59.3 ps, 10 of 699 over
============================ ============================ ===========================

Causes, read from the database and its extraction:

- hold9912/A: its net is driven by a scan flip-flop's QN
  (``u_spill.ram_wr_data[35]``, SDFHx1, which the repair may not pick a
  larger size of) through 21 um of wire to the hold buffer. The routed
  sizing only sizes buffers and inverters.
- _39611_/B: the net is driven by load_slew9995, a BUFx24, the largest
  buffer, into 17 AO21 loads about 40 um away.
- Port register skew: the clock arrival that sign-off takes for a port
  register is halfway between its early and late arrival, and the mean
  is ``mean_clock_arrival``; on that reading all 16 leaves of the egress
  data registers' gated clock arrive early, the worst 59.3 ps before the
  mean (56.4 ps on the frozen top, top-route-30). The raised wire
  capacitance moved the mean later than those short leaves.

The remaining sign-off groups were not run on this database.
