top-route-5: repair on the global route's parasitics
====================================================

The build folder was empty at the start of this run, so the lane was built
again from synthesis on commit ee812bc (``make views LEVEL=gue_lane``). Its
stages came out as before: ``signoff run signoff/gue_lane.toml`` gave
SIGNOFF PASS with setup +37.7 ps and hold +7.7 ps, and
``signoff/gue_lane_eco.toml`` gave SIGNOFF PASS with setup +9.0 ps and
hold +8.6 ps, the figures of ``lane-signoff-3`` and ``lane-eco-1``.

Why top-route-4 read worse once routed
--------------------------------------

``top-route-4`` had +9.6 ps of setup on placement wires and -250.1 ps on
its extracted wires. We rebuilt its clock-tree stage on the same flow, with
lane views written from the lane's clock-tree stage, and timed it on
placement wires and again after a global route, with
``report_checks -format full_clock_expanded`` on the worst paths. Two
things change between the two estimates.

The data nets from the north lanes. The worst path started at
``u_lane2/chg_index[3]``::

  placement     1   16.3   46.9   47.4  651.2 ^ wire6663/Y (BUFx6f_ASAP7_75t_R)
                1    9.3   31.8   68.5  719.8 ^ wire6662/Y (BUFx6f_ASAP7_75t_R)
  global route  1   83.6   49.2   51.8  662.0 ^ wire6663/Y (BUFx6f_ASAP7_75t_R)
                1    9.8   93.1 1000.5 1662.6 ^ wire6662/Y (BUFx6f_ASAP7_75t_R)

The two repeaters stand 81 um apart on one vertical line, one at the
north lanes' pins and one below ``u_lane0``. The placement estimate draws
the net straight across the south lane, but M7 over the lanes is filled
by the reserved stripes and the power straps, so the route goes along the
horizontal channel, down the vertical one and back: its guides came to
551 um, 398 of them on M2 and M3.

The clock. The registers' arrivals rose by up to 118 ps (2,400 of 7,040
clock pins by more than 50 ps). On a skid buffer's entry, the branch
through the tree builder's macro tree read::

  placement     delaybuf_31_core_clk 42.6 ps, delaybuf_30_core_clk 29.7 ps, clkbuf_leaf_1_core_clk 49.9 ps
  global route  delaybuf_31_core_clk 79.2 ps, delaybuf_30_core_clk 60.9 ps, clkbuf_leaf_1_core_clk 87.0 ps

with the load of each stage about doubled by the routed wire. The macro
tree carries the clock gates and the six SRAMs; the tree builder had
clustered them in fours over up to 231 um. The top now keeps those
clusters within 25 um (``CTS_MACRO_CLUSTER_DIAMETER_UM_top``), which
shortened the average wire to a sink from 151 to 146 um only: the length
lies in the trunk and in the delay buffers that balance the macro tree
against the register tree, not in the leaves.

The fix in this run
-------------------

Repair on global-route wires (``top-route-3``) sees both effects but
reroutes a net for each repeater, about 5 s a cell at the top. The route
stage now writes the global route's parasitics to SPEF, reads them back as
fixed figures, repairs with ``global_route -start_incremental`` around it,
and reroutes the changed nets once at the end (``flow/route_top.tcl``).
That took about five minutes::

  worst slack max -427.75
  worst slack min -212.43
  [INFO RSZ-0038] Inserted 194 buffers in 316 nets.
       316* | ... |   38.146 | ...
  [INFO RSZ-0032] Inserted 2167 hold buffers.

After the reroute the global-route estimate read -281.9 ps of setup at SS
and -50.2 ps of hold at FF. Repair estimates every net that it touches
from placement, so a resized driver on a detoured net looks fixed until
the route takes the long way again. The run was stopped in detailed
routing once ``top-route-6`` read better at global route.

============================ =============== ===============
Figure (global route, SS/FF)  Before repair   After repair
============================ =============== ===============
Setup WNS, functional         -427.8 ps       -281.9 ps
Hold WNS                      -212.4 ps       -50.2 ps
============================ =============== ===============
