top-eco-5: the ECO's last routed step on top-eco-4's route
==========================================================

A first version of ``eco/eco_repair.tcl`` and ``eco/port_skew.tcl``, run
by hand on top-eco-4's repaired route, then ``flow/finish.tcl`` and
``signoff run signoff/gue_top_eco.toml --only timing``, on 7 cores. This
version gave each early clock leaf a buffer of its own; the committed one
gives the leaves on one net one buffer together (top-eco-6).

::

  eco repair: 2 nets with a cell pin within 5% of the slew limit, setup WNS 42.8 ps, hold WNS 14.5 ps on the extracted route
  eco repair: port registers at SS, core_clk: 701 port registers, mean 458.0 ps, worst -59.3 ps at egr_data[23]$_DFF_P_/CLK
  eco repair: _07609_ (SDFHx1_ASAP7_75t_L) gets BUFx4_ASAP7_75t_R eco_slew_buf_1
  eco repair: net9994 (BUFx24_ASAP7_75t_R) gets BUFx24_ASAP7_75t_R eco_slew_buf_2
  eco repair: the clock leaf of clkbuf_4_0_0_u_egress.data_clk is delayed by BUFx12f_ASAP7_75t_L eco_skew_buf_3
  (and 15 more leaves of u_egress.data_clk)
  eco repair: new buffers: 18 cells new or changed, 21 nets routed again
  eco repair: setup WNS 42.8 ps, hold WNS 5.3 ps on the new buffers' extraction
  eco repair: port registers at SS, core_clk: 701 port registers, mean 458.4 ps, worst +46.1 ps at u_ingress.fence_hold$_SDFF_PN0_/CLK

The step's own reading of the port registers (halfway between early and
late arrival, against ``mean_clock_arrival``) gave the same worst
register and figure as sign-off, -59.3 ps on egr_data[23]. The session
ended with an error (STA-0161 at line 291, past the end of the script that
it started with) after it had written its database; the script had been
edited while it ran. Finish and sign-off were run by hand after it.

============================ =========================== ===========================
Item (sign-off, partial run) top-eco-4                   top-eco-5
============================ =========================== ===========================
Setup at SS                  +23.0 ps                    +22.5 ps
Hold (worst corner)          +9.2 ps                     +5.3 ps (FF, reply_data to
                                                         egr_data)
Slew                         1 pin at SS, 1 at FF        none (worst 0.302 ns at SS)
Clock slew at TT             50.7 ps                     50.7 ps
Port register skew           59.3 ps at SS, 10 over      46.1 ps at SS, 41.8 at TT,
                                                         39.3 at FF, none over
============================ =========================== ===========================

Every timing, clock and electrical item of the updated top passed; the
``clocks`` and ``electrical`` groups failed only on the pending rows under
which nothing failed. The other groups were not run on this database.
