top-eco-6: the whole ECO repair chain on top-route-31's route
=============================================================

The ECO repair stage of 628720a run by hand on top-route-31's frozen top
(clean-signoff-3's make-built top with the routed clock step judged at
TT), with clean-signoff-3's ECO'd lane and updated kit: extraction with the
raised capacitance, routed repair, undo, the routed sizing on the
repair's own route, the routed clock step and ``eco/eco_repair.tcl``;
then ``flow/finish.tcl`` and ``signoff run signoff/gue_top_eco.toml --only
timing``, on 7 cores beside other runs (51 minutes for the stage).

::

  repair: 14 slew and capacitance violations, setup WNS 9.9 ps, hold WNS 13.7 ps on the extracted wires
  repair: 30 cells new or resized, 63 nets routed again
  size: 91 slew violations within the margin, 53 after sizing 22 drivers up; setup WNS 41.6 ps, hold WNS 15.0 ps on the extraction
  size: sizing changed 22 cells and swapped pins on 0 nets (setup WNS -72.6 ps on the global route), 44 nets routed again
  clock: 0 leaves with a register clock pin over 55 ps at TT (worst 51.9 ps), hold WNS 15.0 ps on the extracted route
  eco repair: port registers at SS, core_clk: 701 port registers, mean 457.8 ps, worst -59.4 ps at egr_data[23]$_DFF_P_/CLK
  eco repair: _07609_ (SDFHx1_ASAP7_75t_L) gets BUFx4_ASAP7_75t_R eco_slew_buf_1
  eco repair: net9994 (BUFx24_ASAP7_75t_R) gets BUFx24_ASAP7_75t_R eco_slew_buf_2
  eco repair: 16 clock leaves on clknet_0_u_egress.data_clk are delayed by BUFx12f_ASAP7_75t_L eco_skew_buf_3
  eco repair: new buffers: 3 cells new or changed, 6 nets routed again
  eco repair: setup WNS 42.8 ps, hold WNS 7.2 ps on the new buffers' extraction
  eco repair: 0 nets with a cell pin within the slew margin after the step
  eco repair: port registers at SS, core_clk: 701 port registers, mean 458.2 ps, worst +46.2 ps at u_ingress.fence_hold$_SDFF_PN0_/CLK

The ECO changed 55 cells (30 by the routed repair, 22 sized, 3 added by
the last step) and routed nets again 113 times in all (63, 44 and 6); the routed repair needed no
undo and hold needed no further repair.

============================ =========================== ===========================
Item (sign-off, partial run) clean-signoff-3, ECO        top-eco-6
============================ =========================== ===========================
Setup at SS                  +23.1 ps                    +22.5 ps
Hold (worst corner)          +8.8 ps                     +7.2 ps (FF)
Slew                         2 pins, worst 0.325 ns      none (worst 0.303 ns at SS)
Clock slew at TT             144.7 ps on 110 pins        51.9 ps, none over 60 ps
Port register skew           68.5 ps at SS, 15 over      46.2 ps at SS, 41.8 at TT,
                                                         39.4 at FF, none over
============================ =========================== ===========================

Every timing, clock and electrical item of the updated top passed; the
``clocks`` and ``electrical`` groups failed only on the pending rows
under which nothing failed. DRC, LVS, IR, the frozen-database comparison
and the rest were not run on this database.
