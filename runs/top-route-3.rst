top-route-3: the top on its second power grid
=============================================

``make views LEVEL=gue_top`` from the power grid on, against the signed-off
lane (``lane-signoff-2``), on the flow of commit 75e526b. Detailed routing
ended with no router marker (15,752 after the first iteration, 29 after
the fourth); the route stage took 94.5 minutes on eight threads.

Changes from top-route-2
------------------------

Each change answers a miss of ``top-signoff-1``:

- IR drop (6.95%): trial analyses of the routed top-route-2 with layers
  made ideal one by one put 2.1% of the drop in M9, 1.0% in M8, 1.2% in M7
  and 2.6% in the lanes' M6 pins and the banks' M4 pins. The grid now has
  2 um M8 and M9 straps on an 8 um pitch, M7 pairs in every reservation
  period, and M5/M6 at half pitch over the retire bitmap banks. The same
  trial on this run's placement read 1.18% on VDD and 1.70% on VSS.
- Slew on the reset-status flags (1.43 ns): a single tie cell fed the flag's
  D and unused spill RAM inputs across the band. ``repair_tie_fanout``
  gave 73 TIELO and 12 TIEHI cells. Global-route repair keeps 30% of the
  slew limit free at the top (15% before).
- Ports without a buffer (12): outputs that leave from logic and the scan
  inputs get a port buffer.
- Clock slew and port-register skew: leaves of at most 12 sinks over 25 um
  (20 over 40 before), and a buffer per row of lanes between the lane clock
  root and the four leaves (the root alone saw 390 ps at their inputs).
- Unbounded scan crossings: set_max_delay and a hold false path from the
  scan inputs into fab_clk and from the lockup latches into the SI pins.

Global routing had no overflow. In the route stage's global route M7 held
8,620 of its 147,071 resources after the denser straps, against 13,525 of
230,192 in top-route-2.

Repair on extracted wires
-------------------------

The repair stage read, with the flow's own extraction::

  repair: 57 slew and capacitance violations, setup WNS -76.5 ps, hold WNS -20.0 ps on the extracted wires
  repair: 131 cells new or resized, 4246 nets routed again
  [ERROR DRT-1231] Pin g_skid\[2\].u_skid.entry\[83\]$_DFF_P_/D does not have access point
  repair: DRT-1231 at g_skid\[2\].u_skid.entry\[83\]$_DFF_P_, its 4 routed nets are routed again

The second detailed route passed that pin, but its markers went 14,021,
2,510, 2,101, 1,274 and then stayed at 1,252 from the fourth to the 64th
iteration (552 metal spacing, 310 end-of-line keep-out, 170 shorts). The
repair took 95 minutes. A dirty route cannot be signed off, so the top's
repair stage went back to reporting only (``ROUTED_REPAIR_top = 0``) and
the views were built from the clean route. That is the second repair
attempt at the top to fail in detailed routing.

============================ ================== ==================
Figure                       top-route-2        top-route-3
============================ ================== ==================
Setup at global route, SS    -55.0 ps           -106.6 ps
Hold at global route, FF     -6.0 ps            -15.9 ps
Extracted setup, SS (flow)   -39.9 ps           -76.5 ps
Extracted hold (flow)        -16.3 ps           -20.0 ps
Slew and capacitance misses  142                57
============================ ================== ==================

The worst setup path is still the ingress clock gate's enable
(``u_ingress.u_second_icg``), now -106.6 ps at global route against
-55.0 ps before. The clock gates sit at the root of their gated trees, so
their clock pins see about 200 ps less insertion than the registers, and
the enable logic starts at ``egr_ready`` and ``g_skid[*].select``. This is
not solved by repair on this floorplan and remains open.
