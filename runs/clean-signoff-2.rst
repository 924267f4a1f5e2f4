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

Results: the run had not ended when this record was written.
