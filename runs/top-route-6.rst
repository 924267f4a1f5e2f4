top-route-6: repeaters in the channel
=====================================

Commit f8ea77d. Before the clock tree is built, every net that crosses
the south lanes' row gets a ``BUFx6f`` repeater at each end of the vertical
channel (216 nets on this netlist), so that the placement estimate follows
the route that such a net must take with M7 filled. On the placed top the
worst setup on placement wires went from -52 ps to -185 ps once the
repeaters stood in, which is what global route had seen; repair after the
clock tree then met +17.0 ps at SS and +13.3 ps of hold at FF.

Global route and the two rounds of repair on its parasitics::

  route: repair round 1 from setup WNS -257.8 ps, hold WNS -177.1 ps
  route: repair round 2 from setup WNS -246.2 ps, hold WNS -54.2 ps

and after the last reroute, functional mode read -128.5 ps of setup at SS
and -21.4 ps of hold at FF, against -281.9 and -50.2 ps in
``top-route-5``. The worst path still came from a north lane
(``u_lane2/chg_valid`` to ``u_config.vertex_base[3]``), now through the
channel repeaters at 80 and 54 ps, but then::

  channel_second_200  (118.7, 66.2)  to wire6702  (40.7, 67.2)   141.9 ps
  wire6702            (40.7, 67.2)   to place5492 (40.9, 15.9)
  wire10039           (64.9, 24.0)   to place5491 (142.9, 50.0)  146.2 ps

The placement's own repeaters on these nets stayed where they had been put
for the straight line, so from the channel the signal went 78 um west,
down, and back east across the band. ``top-route-7`` takes them off first.
