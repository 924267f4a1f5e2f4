lane-eco-3: the ECO's sizing and last steps on the lane, stopped
================================================================

The ECO repair chain of 4a072b7 run by hand on clean-signoff-3's frozen
lane with its updated kit, on 4 cores: extraction, routed repair, undo,
the routed sizing on the repair's own route, the routed clock step and
``eco/eco_repair.tcl``.

::

  repair: 0 slew and capacitance violations, setup WNS 9.0 ps, hold WNS 8.6 ps on the extracted wires
  size: 14 slew violations within the margin, 4 after sizing 1 drivers up; setup WNS 9.0 ps, hold WNS 8.6 ps on the extraction
  size: sizing changed 1 cells and swapped pins on 0 nets (setup WNS 15.7 ps on the global route), 2 nets routed again

The incremental route of those 2 nets stopped at DRT-1231 (no access
point for u_queue.entry_index[187]/SI), routed that cell's 5 nets again
and started over; its passes then read 664 and 636 markers, about 6
minutes each, and the run was stopped in the third. A separate run of
``eco/eco_repair.tcl`` alone on the same lane (one net within the slew
margin buffered) met the same DRT-1231 on the same pin, and it was
stopped too. The same pin stopped the routed clock step's route on the
lane in clean-signoff-4. The lane's ECO passes sign-off without these
steps (clean-signoff-3), so the ECO now runs them at the top only
(``ECO_SLEW_STEPS_gue_lane = 0`` in ``eco/eco.mk``). Why every incremental
route of the lane meets that pin was not found.
