clean-signoff-3: make signoff from a clean checkout of 24e7cb7
==============================================================

A fresh clone of commit 24e7cb7 with build/ linked to an empty folder, on
8 cores, beside trials on the other 7::

  make signoff

This is the first run of the whole flow, both levels in both states, from
one clean checkout of one commit. It started at 12:49 and ended at
18:15 (5 h 26 min).

Stages
------

========================= ========== ===================================
Stage                     Time (s)   Note
========================= ========== ===================================
Lane, synthesis to CTS    248
Lane route                3,863
Lane routed repair        39         no repair needed
Top, synthesis to CTS     609
Top route                 5,629      global route identical to top-route-13's
Top routed repair         3,834      repair, undo at 57 markers, sizing
Lane ECO repair           40
Top ECO repair            967        converged without undo
Sign-off and own checks   3,600      about; four configurations, own checks
========================= ========== ===================================

Top routed repair::

  repair: 130 slew and capacitance violations, setup WNS -31.6 ps, hold WNS 7.6 ps on the extracted wires
  repair: 30 nets over the slew or capacitance limit get repeaters at most 80 um apart
  repair: 171 cells new or resized, 331 nets routed again
  repair: 57 markers left; the repair is undone there: 32 added buffers removed, 1 resized cells back to their routed master, 61 nets routed again
  size: 134 slew violations within the margin, 87 after sizing 16 drivers up; setup WNS -59.1 ps, hold WNS 12.5 ps on the extraction
  size: sizing changed 51 cells and swapped pins on 26 nets (setup WNS -39.3 ps on the global route), 114 nets routed again

The first incremental route stayed at 57 markers from its 7th iteration
to its 13th, as on top-route-13's route; after the undo and the sizing the
routes ended clean (405, 19, 8, 0 and 1,017, 19, 12, 1, 1, 0 markers).

Top ECO repair::

  repair: 15 slew and capacitance violations, setup WNS 9.2 ps, hold WNS 12.1 ps on the extracted wires
  repair: 7 nets over the slew or capacitance limit get repeaters at most 80 um apart
  repair: 44 cells new or resized, 88 nets routed again

Its route went 690, 48, 25, 0 markers, so nothing was undone and the
sizing step, with its slew step, had nothing to do.

Results
-------

``make signoff`` ended ``signoff: 15 passed, 2 failed``, the two being the
top's sign-off runs::

  signoff: run 1: SIGNOFF PASS gue_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  signoff: run 2: SIGNOFF PASS gue_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  signoff: run 3: SIGNOFF FAIL gue_top (not signed off): 25 passed; failed: slack, electrical, record; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: run 4: SIGNOFF FAIL gue_top_eco (not signed off): 26 passed; failed: slack, record; open: clocks, electrical; not applicable: lock, antenna, rebuilt, faults

At the top, ``slack`` and ``electrical`` failed only on their pending
rows, under which nothing failed any more, and ``record`` only on the
setup figure, which runs/signoff.csv still held from top-signoff-7 and
top-eco-3. The clean checkout has no ../shared/lock, so ``lock`` had
nothing to compare (it is judged in CI).

============================ ===================== =====================
Item                         gue_top               gue_top_eco
============================ ===================== =====================
Setup at SS                  +40.1 ps              +23.1 ps
Hold (worst corner)          +10.3 ps              +8.8 ps
Slew at SS                   0 pins                2 pins (0.325 ns)
Clock slew at TT             133.8 ps on 109 pins  144.7 ps on 110 pins
Port register skew at SS     64.2 ps, 5 of 699     68.5 ps, 15 of 699
IR drop VDD, VSS             1.34%, 1.69%          1.35%, 1.70%
Power (TT)                   184.6 mW              185.0 mW
Cell area                    5,437.0 um2           5,440.3 um2
============================ ===================== =====================

The lane gave its figures of lane-signoff-4 and lane-eco-2 again (setup
+37.7 and +9.0 ps, hold +7.7 and +8.6 ps). DRC, LVS, IR, power,
equivalence, gate-level simulation, mutants, macros, frozen (ECO) and
levels passed at the top in both states.

Every own check passed: check-targets of both levels, the Vt mix (0.0%
SLVT), the four-state reset run, the scan shift simulation through every
chain of both levels, flat timing at SS and FF in both modes and both
states, the banned-cell count (0 at both levels after the update), the
macro placement check, and the checks' own bad inputs. Flat timing passes
for the first time; its SS misses had been the top's own enable paths,
which the routed sizing now closes.

The top's setup is the best a make-built top has had (-24.6 ps on
top-signoff-7, -51.8 ps on clean-signoff-2), and clears the plan's ECO
reserve of 35 ps; after the kit update it keeps +23.1 ps. What stays
open is the clock slew of ``g_skid[3]``'s leaves and the port register
skew of one ingress leaf in both states, and two slew pins after the
update.

Records and figures
-------------------

runs/signoff.csv now holds this run's setup and hold figures for
``gue_top`` and ``gue_top_eco``, renewed by ``signoff run ... --only slack
--record`` on this build. The README's targets table quotes this run.
