top-route-17: the routed repair undone at leftover markers
=========================================================

On ``top-route-13``'s route, in a build folder of its own. The repair
stage ran by make at commit 8ef4fe6::

  make repair LEVEL=gue_top

and its undo session, which failed there, ran again by hand at commit
bcdbce3 on the database and undo list that the stage had written::

  openroad -no_init -no_splash -threads 8 -exit flow/routed_undo.tcl

then ``flow/finish.tcl`` and ``signoff run signoff/gue_top.toml --only
timing`` on the result, all on 7 cores beside the clean-checkout run.

Repair
------

As in ``top-route-13``, ``top-route-15`` and ``top-route-16``: 129 slew
and capacitance violations, setup -33.6 ps and hold +7.6 ps on the
extracted wires; 172 cells new or resized and 333 nets routed again; one
DRT-1231 on ``g_skid[0].u_skid.slot_record[82]``; 55 markers at the
router's last pass. The stage then wrote the routed database with its
markers and the list to undo::

  repair: 55 markers left; 35 added buffers and 1 resized cells at them are undone in a session of its own

The 35 buffers are 28 hold buffers, 6 long-net repeaters (``wire``) and
one load-slew buffer; the resized cell is ``_35874_`` (back to
``AND5x1``); 103 nets are named.

Undo
----

At 8ef4fe6 the undo session stopped on GRT-0703 inside the resizer's
``remove_buffers``, which joins the global routes of the buffer's two nets
at its pins, and the stage handed on the unrepaired route. The same step
on a lane database stopped the same way, so the cause is the command, not
the route. At bcdbce3 the buffers are taken out in the database instead
(loads back on the driving net, buffer and output net deleted)::

  repair: 55 markers left; the repair is undone there: 35 added buffers removed, 1 resized cells back to their routed master, 68 nets routed again

and the router went to 9, 3 and then 0 markers (12.4 minutes on 7 cores).

Sign-off timing of the undone route
-----------------------------------

``signoff run --only timing`` (a partial run: it also failed an SDC input
delay item on ``scan_en`` and ``test_mode``, the clock crossings of the
``constrained`` check and counted 5,602 port registers where full runs
count 699; that difference was not examined, so no port skew figure is
taken from it):

========================== ================================== ==========================
Item                       Undone route (this run)            Unrepaired route
========================== ================================== ==========================
Setup at SS                -59.1 ps, 12 endpoints             -33.6 ps (flow's reading)
Hold                       +10.2 ps                           +7.6 ps (flow's reading)
Slew at SS                 64 pins (worst 0.398 ns)           129 slew and cap. (flow)
Clock slew at TT           134.1 ps on 107 pins               not run on this route
========================== ================================== ==========================

The worst setup path runs from ``u_spill.pending_lane[1]`` through
``_35773_`` (``OR2x2`` driving 34.6 fF) and ``_35774_`` (``OR4x2``, 253
ps) into a ``g_skid[2]`` clock-gate enable: the undo took the repair's
buffering of that net out. The undo makes the stage converge, halves the
slew misses against the unrepaired route, and costs setup.

What changed after it: the undo session repairs setup once more on its
extracted route by sizing and pin swaps only, with every other cell held
(``top-route-18``).
