clean-signoff-2: make signoff, moved to the undo's commit after the top's route
===============================================================================

A fresh clone of commit cc88544 with build/ linked to an empty folder,
on 8 cores, beside trials on the other 7::

  make signoff

Part 1, at cc88544 (times of the stages that ran): the lane from
synthesis to its GDS and timing views (route 3,955 s, routed repair 41 s,
no repair needed), then the top from synthesis to its route (place 230 s,
clock tree 80 s and its repair 174 s, route 4,744 s). The run was then
stopped, before the top's routed repair had done more than read its
inputs, since top-route-17 had shown that the undo of cc88544 stops on
GRT-0703 and would hand on the unrepaired top.

Part 2: the checkout moved to eef827f, which differs from cc88544 only in
the routed repair's scripts (``flow/routed_repair.tcl``,
``flow/routed_undo.tcl``, ``flow/repair_route.tcl``) and the repair
recipes of the Makefile and ``eco/eco.mk``, and ``make signoff`` ran again
in the same build folder. Every stage before the top's routed repair was
kept by its inputs; the lane's routed repair ran again (its inputs include
the changed scripts) and wrote a database that left every later lane
stage kept. This is therefore not one clean-checkout run, and its sizing
step is eef827f's (judged on the extraction alone, see top-route-18), not
that of 9565835.

Top routed repair (part 2)::

  repair: 117 slew and capacitance violations, setup WNS -33.4 ps, hold WNS 7.6 ps on the extracted wires
  repair: 170 cells new or resized, 329 nets routed again
  repair: 54 markers left; 34 added buffers and 1 resized cells at them are undone in a session of its own
  repair: 54 markers left; the repair is undone there: 34 added buffers removed, 1 resized cells back to their routed master, 64 nets routed again
  undo: setup WNS -60.1 ps, hold WNS 12.6 ps on the extracted undone route
  undo: sizing changed 1 cells and swapped pins on 4 nets (setup WNS 41.0 ps on the extracted wires), 10 nets routed again

The route of this run's top differs from top-route-13's (54 markers
against 55, 117 violations against 129), as the routes of clean-signoff-1
and top-route-13 did.

The top's routed repair took 3,998 s and handed on a clean route. The
top's kit-update ECO ran the same stage (102 slew and capacitance
violations, setup -93.6 ps and hold +10.7 ps on the extracted wires, 21
long nets with repeaters, 64 cells new or resized, 125 nets routed again),
and its incremental route ended with no marker, so nothing was undone.

Results
-------

``make signoff`` ended with 12 passed and 4 failed (the two top sign-off
runs and the two flat-timing runs), at 11:25 after starting the second
part at 08:31.

=============== ============================================================
Run             Verdict and misses
=============== ============================================================
gue_lane        SIGNOFF PASS (setup +37.7 ps, hold +7.7 ps)
gue_lane_eco    SIGNOFF PASS (setup +9.0 ps, hold +8.6 ps)
gue_top         SIGNOFF FAIL: ``record`` (setup -51.8 ps against the
                -24.6 ps of runs/signoff.csv, which holds top-signoff-7's
                figures); open: setup -51.8 ps at SS on 9 endpoints
                (``u_spill.pending_lane[1]`` into a ``g_skid[2]`` clock-gate
                enable), hold +10.0 ps; 53 slew pins at SS (worst 0.398
                ns, ``scan_en`` tree); clock slew 134.3 ps at TT on 107
                pins and port register skew 62.8 ps at SS on 5 of 699.
                DRC, LVS, IR, power, equivalence, gate-level simulation,
                mutants and levels pass
gue_top_eco     SIGNOFF FAIL: ``record`` (-97.7 against -19.6 ps) and
                ``frozen`` (its list of moved cells named top-eco-3's
                cells; this ECO moved nine others); open: setup -97.7 ps
                on 20 endpoints, hold +8.6 ps, 64 slew pins (worst 0.429
                ns), clock slew 146.1 ps on 110 pins, port register skew
                66.7 ps at SS on 19 of 699. DRC, LVS, IR, power,
                equivalence, gate-level simulation, mutants and levels
                pass
=============== ============================================================

Own checks: check-targets of both levels (and of the routed top), Vt mix
(0.0% SLVT at both levels), four-state, scan shift of both levels, banned
cells (0 in all four final databases) and the checks on bad inputs pass.
Flat timing fails at SS only: frozen -51.8 ps, ECO -97.7 ps, both on the
top's own enable paths; FF hold passes in both states (+6.6 and +4.0 ps),
and so does shift mode.

The ordering fix of 6f4eb95 works: ``levels`` and ``record``'s power
figure saw the lanes, which clean-signoff-1 did not.

After this run the top ECO's frozen table keeps outline and pins only, and
the macros are held by ``make macro-placement`` (commit 9db6c84), which
passes on this run's build; ``signoff run signoff/gue_top_eco.toml --only
frozen`` at 9db6c84 on this build passes (3 of 3 items).

This run's top is not the best routed database: its setup and slew are
worse than top-signoff-7's (-24.6 ps, 36 slew pins), its clock slew
better (134.3 against 196.2 ps), and its sizing step is eef827f's, which
top-route-18 showed to stop on a wrong reading.
