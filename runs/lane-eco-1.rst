lane-eco-1: the lane after the kit update
=========================================

``make eco-views LEVEL=gue_lane`` on commit 208d17b wrote the kit update
into ``build/kit_eco`` (``eco/kit_update.py``: 49 cells taken out of the
SLVT Liberty files, 2,005 capacitance rows of the extraction rules raised)
and ran the routed repair stage on the frozen lane's routed database with
the updated views. On the re-extracted wires it found nothing that
sign-off would fail::

  repair: 0 slew and capacitance violations, setup WNS 9.0 ps, hold WNS 8.6 ps on the extracted wires

so the ECO changed no cell and no wire: the raised capacitance costs the
lane 28.7 ps of setup slack at SS and leaves it positive. The lane has no
banned instance (``scripts/count_banned.tcl``: none of the 49 cells among
138,350 instances). The count fails, as it must, on a copy of the lane
with one inverter turned into ``INVx1_ASAP7_75t_SL``
(``tests/cases/plant_banned.tcl``)::

  banned-cells: FAIL, gue_lane has 1 banned instances, such as _15305_ (INVx1_ASAP7_75t_SL)

``env -u GUE_TEST_PINS signoff run signoff/gue_lane_eco.toml`` passed
every check but ``record``, which wants a first row in runs/signoff.csv;
the run with ``--record`` wrote it.

=========================== ================ ================
Figure                      frozen           after the ECO
                            (lane-signoff-3) (lane-eco-1)
=========================== ================ ================
Setup at SS                 +37.7 ps         +9.0 ps
Hold at FF                  +7.7 ps          +8.6 ps
Static IR drop              0.799%           0.799%
Power                       36.14 mW         36.22 mW
Cells added, resized, moved --               0, 0, 0
Nets rerouted               --               0
Outline, pins, placement    --               unchanged (frozen)
=========================== ================ ================

The frozen lane kept 37.7 ps at SS, just over the 35 ps reserve of the
plan, and the update took 28.7 ps of it, nearly the whole reserve: the
lane's worst paths are more wire-driven than the plan's one third.
