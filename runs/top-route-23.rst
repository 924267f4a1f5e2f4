top-route-23: port register skew by sizing the late leaves (failed)
===================================================================

On top-route-13's undone route, as top-route-22, with one more step in the
routed sizing session, run by hand from a trial branch of 24e7cb7 that was
not committed; then ``flow/finish.tcl`` and ``signoff run
signoff/gue_top.toml --only timing``, on 7 cores beside the clean-checkout
run.

Cause
-----

top-route-22 passed everything at the top but clock slew and port
register skew::

  fail port_skew/func/SS/core_clk: 0.063449 ns (at most 0.0588), u_ingress.beat_valid$_SDFFE_PN0P_/CLK at 0.5096, mean 0.4462; 5 of 699 port registers over

The five late registers (``u_ingress.beat_valid``, ``fence_hold``,
``buffer_count[1:0]`` and ``ing_ready_q``) share one leaf of the tree,
``clkbuf_leaf_1_core_clk_regs``, a ``BUFx8_L`` with 34 fF of load whose
delay is 93 to 106 ps at SS, where the tree's buffers above it take 20 to
56 ps. The
clock tree stage had brought port registers to within 30 ps of the mean
of all registers on placement wires. Sign-off counts as port registers
every flip-flop on a timed path from or to a port, through any logic, with
the test pins held low (699 on ``core_clk``), and measures them against
their own mean, which is earlier than that of all registers (459.8
against 478.7 ps in the session's reading, with the late derate).

Change tried
------------

A step in ``flow/routed_size.tcl`` after the slew step: port registers
found as sign-off finds them (paths from every input and to every output,
``scan_en`` and ``test_mode`` held at 0, clock gates left out; 701 on
``core_clk`` and 1,260 on ``fab_clk``), and the leaf driver of each one
more than 45 ps after its clock's mean sized up a step at a time on the
extraction, for up to four rounds, with a step taken back if hold went
below zero::

  size: 1961 port registers; the latest 82.6 ps after its clock's mean, 73.7 ps after sizing 2 leaf drivers up; setup WNS -59.1 ps, hold WNS 11.8 ps on the extraction

The session read 82.6 ps where sign-off reads 63.4 ps. Its arrivals carry
the late derate; we did not work out the rest of the difference. The router went 1,169, 23, 7, 0 markers.

Result
------

============================ ========================= =========================
Item (sign-off)              top-route-22              top-route-23
============================ ========================= =========================
Port register skew at SS     63.4 ps, 5 of 699 over    56.2 ps, none over
Setup at SS                  +47.7 ps                  +25.6 ps
Hold (worst corner)          +10.0 ps                  -8.1 ps at FF
Slew at SS                   0 pins                    0 pins
Clock slew at TT             133.4 ps on 107 pins      133.6 ps on 105 pins
============================ ========================= =========================

::

  fail hold/func/FF: -0.0081 ns (at least 0), u_spill.pending_lane[2]$_DFF_P_/QN to g_skid[3].u_skid.entry[71]$_DFF_P_/SI; 1 of 14975 endpoints miss

Port register skew passes, but the faster leaf moved its registers
earlier (the latest by 8.9 ps in the session's reading), which took 22 ps
of setup from the paths that end on them
(``egr_ready`` to ``u_ingress.fence_hold``) and broke hold on one scan path
out of a register on the same leaf. The session's own hold reading stayed
at +11.8 ps, since the legalization and the new routes of the sized cells
came after it. The step was not committed. It is the fourth attempt on
port register skew and clock slew together (after top-route-3, top-route-9
to top-route-11 and top-route-12); a fix that keeps hold would have to
move only the late registers, as the clock tree stage does, which needs
new clock wires on the routed top.
