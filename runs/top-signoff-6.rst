top-signoff-6: top-route-7 after its routed repair
===================================================

Commit d3e133d, on the route of ``top-route-7`` (commit 0dc1a15; the files
of its stages up to the route are the same at d3e133d). The routed repair
stage ran with the committed settings, which drop the clock nets'
non-default rule before the incremental route::

  make views LEVEL=gue_top
  signoff run signoff/gue_top.toml --record

The lane's own repair stage ran again too, since its script had changed:
it found no violation on the lane (setup +37.7 ps, hold +7.7 ps on the
flow's extraction), changed nothing, and wrote a database with the same
checksum as before, so the lane's views and its sign-off
(``lane-signoff-4``) stand.

Routed repair
-------------

On the flow's extraction the route read::

  repair: 85 slew and capacitance violations, setup WNS -34.4 ps, hold WNS -2.4 ps on the extracted wires
  repair: 174 cells new or resized, 341 nets routed again

163 of the new cells are hold buffers. The incremental route ended with
no marker after four passes (863, 57, 44, 0 markers), 13 min 23 s of
detailed routing, and the stage took 18 minutes in all. Before the clock
nets' rule was dropped, the same repair stayed at 633 markers and then
restarted on a lost access point (``top-route-7``). Slew repair on the
extracted wires put in only 3 buffers for 30 failing nets (see below).

Sign-off
--------

============================== ================= =================
Figure                         top-signoff-5     top-signoff-6
============================== ================= =================
Setup WNS at SS                -75.5 ps (9)      -24.8 ps (5)
Hold WNS at FF                 -2.4 ps (2)       passes
Slew misses at SS              85                79
Clock slew at TT               197.3 ps (80)     196.3 ps (80)
Port register skew             passes            passes
============================== ================= =================

The five setup misses all start at ``u_spill.pending`` and run through
the refill request, the spill-conflict term and the issue decision into
the ingress buffer's clock-gate enables (``u_beat_icg`` -24.8 ps,
``u_head_icg`` and its second clone, a skid entry's gate) and
``ing_ready_q`` (-2.4 ps). The gates' clock comes from the macro tree at
0.274 ns, against 0.431 ns at the launching register, which hangs on the
register tree behind its delay line: the first class of the closure, now
without ``egr_ready``, whose paths the repair brought inside the limit.

The slew misses are long nets that repair does not break up: the worst
(``_32331_/B``, 0.479 ns) is on a net whose 12 loads span 142 um of the
band from one BUFx16f, and another runs 105 um from a repair buffer at the
band's centre to loads at its west edge. On the extracted wires
``repair_design`` counted 30 failing nets, resized one cell and inserted
3 buffers (with EST-0027: it judges its own changes without parasitics).

The clock slew misses are the 80 registers of the gated trees of
``g_skid[3]``: the gates and both levels of their buffers stand in one
column at x = 113.5 um, and each leaf drives registers over 33 by 15 um.

The run ended ``SIGNOFF OPEN gue_top (not signed off): 26 passed; open:
slack, clocks, electrical``: DRC, LVS, routing, IR (1.34% on VDD, 1.69% on
VSS, with each lane counted at the 36.14 mW of its own run, 184.7 mW in
all), equivalence, the gate-level bench and the levels check pass.

Own checks
----------

On this database check-targets on the repaired top passes (eight chains
of 860 to 862 flops), the Vt mix is 0.0% SLVT, the four-state reset run on
the routed netlists passes, and the scan shift simulation passes through
every chain from zeros, ones and a random state. Flat timing reads::

  flat-timing: func SS setup WNS -24.8 ps TNS -82.3 ps, hold WNS 27.5 ps TNS 0.0 ps
  flat-timing: 568 clock gates, enable slack at SS from -24.8 to 839.6 ps
  flat-timing: func FF setup WNS 296.2 ps TNS 0.0 ps, hold WNS -4.6 ps TNS -28.5 ps

and shift passes at both corners. The FF hold misses are on ``egr_data``
outputs (-4.65 ps on bit 48), whose minimum output delay counts from the
mean clock arrival over every register that the constraints' procedure
finds, in flat timing the lanes' registers too.

Trial: repeaters on the failing long nets
-----------------------------------------

After this sign-off the routed repair got a step for the nets that the
extraction reads over the slew or capacitance limit: those nets alone get
repeaters at most ``ROUTED_MAX_WIRE_UM`` (80 um at the top) apart, with
every other net held by dont_touch. A first trial that set the same limit
for every net (``repair_design -max_wire_length 80``) put 975 buffers into
927 nets, and its incremental global route had not ended after half an
hour, when it was stopped. The targeted step, run on ``top-route-7``'s
route in a scratch folder with the flow's script and settings (not through
make, and not signed off), read 17 failing nets and inserted 14 repeaters
in them; the repair as a whole added or resized 191 cells and rerouted 371
nets, and the incremental route ended with no marker after six passes
(1,247, 62, 57, 1, 1, 0; 14 min 45 s). On the flow's extraction the
result read::

  repair: 36 slew and capacitance violations, setup WNS -24.6 ps, hold WNS 11.2 ps on the extracted wires

against 85 before the repair. Which 36 pins remain was not read. The
step is in the flow from the commit that adds this section; the top's
figures above are still those of commit d3e133d without it.
