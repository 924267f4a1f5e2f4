top-route-13: the top's delay line built stage by stage
======================================================

Commit 054127a (the delay line of ``flow/cts_top.tcl`` built one stage at
a time), from ``top-signoff-7``'s placement, in a build folder of its
own::

  make repair LEVEL=gue_top
  make finish LEVEL=gue_top
  make flat-timing

This is the second attempt on flat timing. ``top-signoff-7``'s flat
timing missed on ``egr_ready`` (setup at SS) and ``egr_data`` (hold at
FF) because the port budgets count from the mean clock arrival over the
whole hierarchy, and the top's registers stood 27.5 ps before the lanes'.
The clock-tree repair stage now measures the line after each stage::

  cts: delay stage 1 adds 40.8 ps, top's registers at 404.7 ps
  cts: delay stage 2 adds 25.9 ps, top's registers at 430.6 ps
  cts: delay stage 3 adds 25.6 ps, top's registers at 456.1 ps
  cts: delay stage 4 adds 25.5 ps, top's registers at 481.7 ps
  cts: lanes' registers at 483.6 ps (pins 200.7 ps, insertion 282.9 ps), top's registers at 481.7 ps after 4 delay buffers

The old line measured its first stage (40.8 ps, since it also drives the
wire to the tree's root) and sized the rest from it, so it stopped after
three. The stage's repair then found 6 setup endpoints (WNS +40.4 ps
against the margin) and inserted 3,031 hold buffers (2,984 before).

The clean-checkout run of ``make signoff`` on the same commit wrote a
``5_cts_repair.odb`` with the same bytes as this run's, so its top follows
this route exactly.

Route
-----

Global route converged; its repair rounds started from setup -192.2 ps
and -165.8 ps (``top-signoff-7``'s route: -152.7 and -138.0 ps). Detailed
route went 16,744, 2,461, 1,730, 52, 18, 18 and 0 markers and took 115
minutes, beside other runs.

The routed repair then read, on the flow's extraction::

  repair: 129 slew and capacitance violations, setup WNS -33.6 ps, hold WNS 7.6 ps on the extracted wires
  repair: 29 nets over the slew or capacitance limit get repeaters at most 80 um apart
  repair: 172 cells new or resized, 333 nets routed again

Its incremental route met DRT-1231 once (on
``g_skid[0].u_skid.slot_record[82]``), started again, and stayed at 55
markers to its last pass (32 shorts, 9 end-of-line keep-outs, 8 metal
spacings, 5 cut spacings, 1 end-of-line spacing, on M2 and M3, scattered
over the band)::

  repair: FAILED, the incremental route ended with 55 markers; the routed database is handed on unrepaired

so this top is the route before its repair. ``top-route-15`` is the
repair stage's answer to that.

Flat timing
-----------

On this unrepaired route::

  flat-timing: func SS setup WNS -33.6 ps TNS -114.9 ps, hold WNS 27.5 ps TNS 0.0 ps
  flat-timing: 568 clock gates, enable slack at SS from -33.6 to 839.6 ps
  flat-timing: func FF setup WNS 277.0 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps
  flat-timing: func FF PASS

with shift passing at both corners. ``egr_ready`` is no longer among the
failing endpoints at SS, and ``egr_data[48]`` holds by +6.5 ps at FF
(-4.3 ps in ``top-signoff-7``). What is left at SS are the three clock-gate
enables from ``u_spill.pending`` (``g_skid[2]``'s entry 3, the ingress
head and beat gates), the same paths as the top's own setup miss, here
before the routed repair that took them from -34.4 to -24.6 ps in
``top-signoff-7``. Flat timing therefore now fails only where the top's
sign-off fails.

The top's sign-off was not run on this database.
