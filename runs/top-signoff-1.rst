top-signoff-1: first sign-off of the clean top
==============================================

``env -u GUE_TEST_PINS signoff run signoff/gue_top.toml --only
lock,size,placement,structure,grid,crossings,design,equiv,macros,lvs,power,ir,routing,electrical,parasitics,corners,slack,clocks,constrained,exceptions,sdc``
on the route of ``top-route-2`` (commit 9361e33), with the signed-off lane
views. The bench, coverage, mutants, gate simulation, rtl and DRC checks
were left out of this run for time (the bench, mutants and coverage pass
in CI on the same RTL). Verdict::

  SIGNOFF FAIL gue_top (not signed off): 13 passed; failed: equiv, routing, ir, slack, clocks, electrical, constrained, exceptions

Equivalence and routing failed only because their pending rows no longer
matched a miss: the hold on the lanes' scan inputs lets equivalence pass,
and the clean route passes every routing item. LVS passes. The misses:

============================ ======================================================
Check                        Miss
============================ ======================================================
ir                           VDD 6.95% (48.6 mV, in u_lane0), VSS 5.37%; share 2.2%
slack, setup at SS           -50.2 ps, 15 endpoints, ingress clock-gate enables
slack, hold at FF            -16.3 ps, 6 endpoints, u_lane0/ret_seq to u_retire
electrical                   142 slew pins at SS (worst 1.429 ns, reset-status flag
                             inputs); 12 ports meet logic without a buffer
clocks                       port register skew 141.4 ps (limit 58.8 ps); clock
                             slew 144.6 ps at TT on 35 skid-buffer pins (limit 60)
constrained, exceptions      scan paths between the clocks are unbounded; the
                             SDC's false path through */SI matches no path
============================ ======================================================

On VDD the band's own cells see 4.7% and the lanes 5.4 to 6.95%, so the
top's grid, not only its M7 joins to the lanes, is too weak for the 2.2%
share. Flat timing of the hierarchy (``make flat-timing``) on the same
route read setup -75.6 ps at SS and hold -25.8 ps at FF (functional),
-20.5 ps in shift.

The port-buffer rule of the placement stage served the lane; the top's 12
ports are outputs and inputs that it does not cover (outputs and the
scan inputs). None of these misses has been worked on yet.
