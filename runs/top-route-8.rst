top-route-8: configuration beat released at its access (stopped at global route)
================================================================================

On commit d3e133d with one RTL change that was not committed, since the
run did not route. In the configuration block the ingress's decoded
configuration beat was released at the fence's register access instead of
when egress loads the reply::

  -  assign cfg_done = reply_load;
  +  assign cfg_done = access;

Reason: in ``top-signoff-5`` every setup miss ran from ``egr_ready``
through the egress load decision, ``cfg_done`` and the ingress pop into
the ingress buffer's clock-gate enables and ``ing_ready_q``. At the access
the reply register and the configuration registers hold all that the beat
carried, and the fence keeps ingress not ready until the reply is taken,
so the ports see the same cycles. ``signoff run signoff/gue_top.toml
--only design,bench,mutants,coverage`` passed on the changed RTL with the
same bench figures as before (2,200 cycles, workload from 3,000.6 to
5,586.6 ns, 240 spill-recovery cycles, four updates a cycle).

The top was then built from synthesis in a build folder of its own
(``make finish LEVEL=gue_top``, eight threads). After the clock tree the
repair report read +41.9 ps of functional setup at SS (``top-route-7``:
+17.0 ps) and +33.4 ps of hold. Placement congestion was the same as
``top-route-7``'s (17.3% against 17.2% of the routing resources, no
overflow). Global routing, however, did not converge: it ran more than 320
of the router's extra iterations, in rounds of 50, and dropped the
non-default rule of clock nets one by one to make room
(``clknet_0_core_clk`` among them), where ``top-route-7`` needed 10.
The run was stopped after 70 minutes in the route stage, with nothing
written past the clock tree.

The change is kept out of the RTL: the repaired route of ``top-route-7``
(``top-signoff-6``) no longer misses on ``egr_ready`` paths, and a commit
whose top does not route globally would not rebuild. What it shows is
that the band's global route has little margin: a placement that differs
only by this change overflowed. The remaining setup misses
(``top-signoff-6``) start at ``u_spill.pending`` and are not touched by
this change.
