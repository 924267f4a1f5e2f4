top-route-7: the north lanes' nets rebuilt along the channels
=============================================================

Commit 0dc1a15. Before the channel repeaters go in, the placement's own
repeaters on every net of the two north lanes are removed (498 buffers), so
that each such net runs from its lane pin to the channel repeaters and on
to its loads, and repair after the clock tree buffers the band's part of it
afresh. 234 nets then crossed the south lanes' row.

After the clock tree, repair met +17.0 ps of setup at SS in both the flow's
mode (test pins free) and the functional mode, with +13.3 ps of hold at FF.
Global route took 1 min 45 s (8 min in ``top-route-6``), and the two rounds
of repair on its parasitics read::

  route: repair round 1 from setup WNS -152.7 ps, hold WNS -135.3 ps
  route: repair round 2 from setup WNS -138.0 ps, hold WNS -34.4 ps

==================================== ============ ============ ============
Global route, after the last reroute top-route-5  top-route-6  top-route-7
==================================== ============ ============ ============
Setup WNS at SS, functional          -281.9 ps    -128.5 ps    -63.9 ps
Setup TNS at SS, functional          --           -5,622.6 ps  -383.6 ps
Hold WNS at FF                       -50.2 ps     -21.4 ps     -32.4 ps
==================================== ============ ============ ============

The north lanes no longer lead the list. The worst endpoints are now the
ingress buffer's clock gates (head -63.9 ps, its second clone -60.6 ps,
the decoded beat -57.0 ps), the port register ``ing_ready_q`` (-50.5 ps)
and a skid buffer's entry gate (-48.0 ps): the clock-gate enables of the
first class, whose gates see about 100 ps less insertion than the
registers that launch into them (362.6 against 462.4 ps on the worst).
