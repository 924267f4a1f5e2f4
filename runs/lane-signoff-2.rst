lane-signoff-2: the lane signed off
===================================

The lane was placed and routed again (``make views LEVEL=gue_lane``) on
the flow of commit 142497c, with two changes for the electrical misses of
``lane-signoff-1``, and then judged with ``env -u GUE_TEST_PINS signoff
run signoff/gue_lane.toml --record``. Verdict::

  SIGNOFF PASS gue_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Cause and fix
-------------

The 17 slew misses sat on two kinds of net: a ``BUFx6f`` driving 37 XNOR
inputs over 39 x 9 um, and clock-gate test enables behind a ``BUFx2`` with
23 loads. On one of them the placement estimate read 176.6 ps at the XNOR
input and the extracted wires 337.7 ps, about twice the resistance for the
same capacitance. The route stage now repairs slew on global-route wires
with a 15% margin (four nets over it, eight buffers), and the placement
stage puts a buffer at every input port that reaches anything other than
flip-flops and buffers (six ports, ``upd_valid`` and ``acc_valid`` among
them).

A new stage (``6_repair``) judges slew and hold once more on extracted
wires and repairs only what sign-off would fail. On this route it found
nothing to repair::

  repair: 0 slew and capacitance violations, hold WNS 7.7 ps on the extracted wires

Its first version also ran when hold was under the flow's 10 ps margin,
added 25 hold buffers and crashed in detailed routing. Its database had
been written after extraction in the same session, and OpenRCX rewrites the
routed wires in memory: the written lane lost min-area patches and M2
wires, and sign-off's routing check failed on 6,903 ``Min_Area`` items and
LVS on four missing wires (one net's wire went from 33 items to 7). The
repair of ``lane-signoff-1``, which reported 426,693 router markers, had
read its database back in the same way. Extraction now runs in a session
of its own that never writes the database, and a repair starts only when
sign-off would fail.

Results
-------

============================== ==================== ====================
Figure                         lane-signoff-1       lane-signoff-2
============================== ==================== ====================
Slew misses at SS              17 (worst 337.7 ps)  0
Port without a buffer          upd_valid            none
Setup slack, SS                +38.1 ps             +37.7 ps
Hold slack, FF                 +6.7 ps              +7.7 ps
Mutants, all / control         25 / 13 of 30 / 20   27 / 14 of 30 / 20
Static IR drop                 0.799%               0.799%
Power (workload)               36.1 mW              36.1 mW
Clock latency, skew at SS      275.8 ps, 82.0 ps    276.6 ps, 85.8 ps
Router markers                 0                    0 (sixth iteration)
Utilization                    57.8%                57.8%
Placed instances               20,147               20,145
============================== ==================== ====================

The mutant figures come from the bench of commit b0214ad, whose searched
replay patterns catch survivors 7, 14 and 97. The catch of survivor 7
depends on the simulator starting an unwritten order bit at one, as
sign-off's mutant runs do; with a start of zero the cycle model does not
catch it. Survivors 2, 12, 13, 94, 96, 100, 101, 105 and 106 remain; the
search never filled the queue's last entry, which 100 and 105 need.

The lane's floorplan and route stages were stamped again, not rerun, after
their settings string lost the top's floorplan settings and the route
script gained a new comment; neither changes a command that the lane runs.
