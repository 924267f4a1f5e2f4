clean-signoff-4: make signoff from a clean checkout of 1c4b079, stopped
=======================================================================

``make signoff`` from an empty build folder in a clean clone of 1c4b079
(the routed clock step of bee1cff and the ECO's routed sizing of
1c4b079), on 8 cores. The lane's stages ran to its route (6_route 3,421
s). Its routed repair read no slew miss, setup +37.7 ps and hold +7.7 ps
on the extraction and needed no repair; then the routed clock step, which
judged clock pins at the slow corner, found 3 leaves over 55 ps and split
them:

::

  repair: 0 slew and capacitance violations, setup WNS 37.7 ps, hold WNS 7.7 ps on the extracted wires
  size: the routed repair undid nothing, nothing to size
  clock: 3 leaves with a register clock pin over 55 ps, hold WNS 7.7 ps on the extracted route
  repair: DRT-1231 at u_queue.entry_index\[187\]$_DFF_P_, its 5 routed nets are routed again
  repair: DRT-1231 at u_chg_buffer.entry\[186\]$_DFF_P_, its 5 routed nets are routed again

The incremental route of the split leaves started over twice on DRT-1231
and stood at 1,145 markers after 45 minutes, when the run was stopped.
The lane passes sign-off at 38.1 ps of clock slew at TT (clean-signoff-3),
so the split was needless. The same database read at TT alone, with the
register files left out, gives 38.1 ps, the sign-off figure; at TT with
them it gives 100.2 ps on the register files' rclk pins, which sign-off's
38.1 ps leaves out. The step now judges leaves at TT
without the macros (``flow/clock_leaves.tcl``), and on this lane route it
finds none.

``make signoff`` was then started again in the same clone and build
folder after the clone was moved to 4a072b7 (later 628720a, which changes
only the ECO's makefile and records). Every stage before the lane's
routed repair has the same inputs at those commits and was kept ("inputs
unchanged"); the lane's routed repair and everything after it ran at the
new commit. That run had reached the top's detailed route when this
record was written.
