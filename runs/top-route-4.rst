top-route-4: the top's closure run
==================================

The top was built again from synthesis (``make finish LEVEL=gue_top``) on
the flow of commit 06e923f with the two setting changes of the commit that records it, with a fix for each class of miss that
``top-signoff-3`` left, and judged by ``signoff run signoff/gue_top.toml``
(not reached). Before it, three attempts stopped at the clock tree or in
global routing and were not routed; they are described below. The run
routes clean but is worse than ``top-route-3`` on the extracted wires, and
its repair was stopped when the session ended, so ``top-route-3`` stays
the top's best route.

Clock-gate enables
------------------

``top-signoff-3`` missed setup on one endpoint::

  setup/func/SS -0.027373 ns, g_skid[0].u_skid.count[0]$_SDFF_PN0_/QN to u_ingress.u_second_icg.u_cell/ENA

``make flat-timing`` now lists the enable slack of every clock gate of
both levels (553 gates on the hierarchy). On ``top-route-3`` at SS the
worst were the ingress buffer's three gates (second entry -27.4 ps, head
+23.5 ps, decoded beat +37.2 ps), then the lanes' queue entries (+41.5 ps
for entry 30 of every lane) and the skid buffers' entry gates (+63.9 ps).

The second entry's enable was ``accept && (buffer_count_next == 2)``, so
it waited for the pop decision behind the skid counts and for
``egr_ready``. The entry is read only when the count reaches two, which
happens only in a cycle that writes it, so the RTL now loads it on every
accepted beat: the enable is the accept term alone, from the ``ing_valid``
port and two flip-flops. In the egress merge, the data select was
``id_load``, which carries ``egr_ready``; the data clock runs only for
``id_load`` or ``reply_load``, which ``waiting`` tells apart, so the select
is now ``waiting != 0`` and ``egr_ready`` reaches only the gate's enable.
That was the second-worst endpoint (+7.9 ps, ``egr_ready`` to
``egr_data[2]``). The bench and equivalence pass on the changed RTL.

The head entry's enable needs the pop decision and cannot be computed a
cycle early. Clock gates with more than 128 registers are cloned by
location before the tree is built, so that each clone sits near its
registers and its gated tree stays short. A first try cloned every gate
with more than 24 registers (198 clones of 85 gates). The tree builder
clocked those clones up to 120 ps before their neighbours, and hold repair
then ran out of buffers::

  [INFO RSZ-0046] Found 8155 endpoints with hold violations.
  [ERROR RSZ-0060] Max buffer count reached.

The run kept 128, which clones the 13 widest gates 15 times, the
ingress buffer's head and second entries among them.


The band's clock tree
---------------------

Not addressed by a design of its own in this run. The port registers are
now moved up their tree when they sit more than 30 ps after the mean
arrival; on placement wires none did (the latest was 20.7 ps after the
mean), so the move changed nothing here.

Slew on long nets
-----------------

The 57 slew misses of ``top-signoff-3`` sat on a few nets, each a buffer
that repair had placed 60 to 75 um from its ten loads. One of them
(``net4392``, 196 um of wire) reads 39.7 fF and 7.9 kohm in the
extraction, of which about 3.2 kohm is in 197 cuts: detailed routing in the
crowded band steps between M2 and M3 about once a micron, and the global
route, which the estimate reads, places few such cuts.

``scripts/calibrate_rc.py`` fits the resistance and capacitance per micron
of each layer to the extraction of the routed top, over the 2,515 nets of
50 um or more, with the cuts counted into the layer's resistance. It wrote
``flow/layer_rc.tcl``, which the top's stages now use in place of the kit's
averaged figures:

===== ================== ================== ================= =================
Layer Kit R (ohm/um)     Fitted R (ohm/um)  Kit C (fF/um)     Fitted C (fF/um)
===== ================== ================== ================= =================
M2    46.2               52.2               0.185             0.189
M3    36.3               47.4               0.154             0.177
M4    20.3               25.4               0.189             0.191
M5    19.3               20.2               0.172             0.193
M6    11.9               12.8               0.176             0.192
M7    12.5               15.3               0.147             0.207
===== ================== ================== ================= =================

The wire figures alone (cuts taken off) come within 5% of the kit's on
M4 to M7 and lower on M2; the difference is in the cuts and in the
capacitance of M3 and M7.

With the fitted figures the repair after the clock tree found 50 slew
violations on placement wires and put in 82 repeaters on 45 nets. Repair
on global-route wires turned out not to be usable at the top: each
repeater first reroutes its net over the whole grid (about 5 s a repeater
in ``grt::FastRouteCore::run``), and with a 30% margin it had added 690
cells in 45 minutes, and with 10% 250 cells in 18 minutes, with most nets
still to go. Both runs were stopped. The top now skips repair on
global-route wires (``ROUTE_REPAIR_top = 0``) and repairs slew, setup and
hold on the extracted wires after detailed routing. The global-route
estimate read -324 ps of setup and -154 ps of hold on this tree, with the
kit's figures as with the fitted ones (-290 and -128 ps), against +9.6 and
-3.5 ps on placement wires: it loads the macro tree's leaves, which run to
clock gates spread over the band, with far more wire than the route.


The routed repair
-----------------

The stage now reroutes only the nets whose pins changed or moved, and hands
on the unrepaired route, saying so, if the route ends with markers. On
``top-route-4`` it read, on the extracted wires::

  repair: 544 slew and capacitance violations, setup WNS -250.1 ps, hold WNS -111.8 ps on the extracted wires
  repair: 2957 cells new or resized, 4632 nets routed again

It passed three lost access points (DRT-1231) by routing their cells'
nets again and was still routing when it was stopped. Whether it
converges is not known.

Four-state run and scan_out
---------------------------

The chains end on lane 3's flip-flops, which have no reset, so scan_out was
unknown after reset. *Interface of Luffa-GUE* now says that ``scan_out`` is
held low while ``scan_en`` is low, and the top's RTL gates the last lane's
chain end with ``scan_en``; the flow's scan stitching keeps that gate.

The four-state and scan runs were not repeated on a routed netlist with
the gate.

Chain trace
-----------

The floorplan check stopped where hold repair had strung more than six
buffers into one link (``hold9691`` after 720 flops of chain 1). It now
follows up to 40 buffers, inverters and latches in a link and the
``scan_en`` gate before ``scan_out``. On ``top-route-3`` it passes (8
chains of 860 to 862 top flops), and on a copy with one scan input cut
(``tests/cases/break_chain.tcl``) it fails::

  FAIL chains: chain 3 broken after 79 flops; 782 flops on no chain, such as acc_data[0]$_DFF_P_

Figures
-------

============================== ================== ==================
Figure                         top-route-3        top-route-4
============================== ================== ==================
Router markers after routing   0                  0
Extracted setup at SS (flow)   -76.5 ps           -250.1 ps
Extracted hold (flow)          -20.0 ps           -111.8 ps
Slew and capacitance misses    57 (sign-off)      544 (flow)
Detailed route                 94.5 min           94.6 min
============================== ================== ==================

Cause of the worse figures: not diagnosed. Repair on global-route wires,
which ``top-route-3`` had and this run skipped, put about 580 hold buffers
and the last slew repeaters into the earlier route; here that work falls
to the repair on extracted wires, at 2,957 cells. The next run should put
repair back before detailed routing in a form that does not reroute a net
for each repeater (placement wires with the fitted RC, then global route),
and read the worst paths first.
