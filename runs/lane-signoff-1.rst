lane-signoff-1: first whole sign-off of the routed lane
=======================================================

``env -u GUE_TEST_PINS signoff run signoff/gue_lane.toml --record`` on
``build/gue_lane/final.odb`` and ``6_final.gds`` from ``make views
LEVEL=gue_lane``, 69 minutes of detailed routing (zero router markers at
its seventh iteration). Verdict::

  SIGNOFF FAIL gue_lane (not signed off): 25 passed; failed: mutants, electrical

==================================== =================== ===========
Figure                               Value               Limit
==================================== =================== ===========
Setup slack, worst of modes, SS      +38.1 ps            >= 0
Setup slack, functional, FF          +311.1 ps           >= 0
Hold slack, FF / TT / SS             +6.7 / +16.3 / +27.5 ps >= 0
Clock latency at SS                  275.8 ps
Clock skew                           82.0 ps
Clock slew at typical                39.6 ps             60 ps
Port skew                            17.9 ps
Power (workload, typical)            36.1 mW, of it 31.1 mW in macros
Static IR drop                       0.799% (5.59 mV)    0.8%
Router markers, DRC                  0, 0 beyond the stock markers
Utilization                          57.8%
Wire length                          181.6 mm
Placed instances                     20,147 plus fill and taps
==================================== =================== ===========

Equivalence, LVS, crossings, clocks, slack, IR, DRC, gate simulation of
all 12 runs from zero, one and random starts, coverage (100% of lines,
99.1% of branches) and the power workload pass.

Failed:

- Electrical: 17 pins over the kit's 320 ps slew limit at SS (worst
  337.7 ps), on the test enables of clock gates and on XNOR inputs, and no
  buffer between the input ``upd_valid`` and the logic it meets. Global
  routing had estimated these slews below the limit. A repair stage on the
  routed database, with extracted parasitics read in, fixed the seven pins
  that it saw over 288 ps with 11 buffers, but its incremental detailed
  route reported 426,693 markers at half of its first iteration and was
  stopped; the stage was taken out of the flow.
- Mutants: the lane's own draw, which differs from the top's, catches 25
  of 30 (bar 26) and 13 of 20 control mutants (bar 14). Ten survivors are
  order bits of the age matrix. A probe in a scratch copy of the bench
  counted the replay requests per cycle in lane 0: two in one cycle
  happened once in all twelve runs, three never, and a wrong order bit is
  only seen with three. No bench case was added in this run.

The first attempt at this run failed two more checks, both fixed before
it: equivalence, because the scan enable tree gave each net its buffer's
name, which a Verilog netlist cannot hold (the finish stage now renames
such nets); and gate simulation, where the fabric port's response
assertion fired on the random state of the few cycles before the bench's
first reset (the bench now switches assertions on after that reset).

The lane's route stage was stamped again, not rerun, after its script
gained the top's congestion settings and an earlier edit to the
clock-tree repair script moved the top's delay line into a file of its
own; the lane's commands are the same in both. The routed lane was
produced by the route script as of commit d06a8ad.
