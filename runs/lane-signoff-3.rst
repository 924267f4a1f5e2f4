lane-signoff-3: the lane on the limits of RTL freeze
====================================================

The locked limits now give the lane 0.9% of the static drop (was 0.8%) and
hold its outline as a goal on ``die_area_um2`` (8,900 to 8,905 um2). The
lane floorplan takes the frozen outline of 115.29 x 77.22 um from the
settings instead of computing it from the synthesized area. Run again on
the same netlist, it wrote a database identical to the old one, byte for
byte, so no later lane stage was redone and the routed lane is the one of
``lane-signoff-2``. The stages whose scripts changed for the top (scan
stitching, clock tree, routed repair) were run again for the lane and also
wrote identical databases.

``env -u GUE_TEST_PINS signoff run signoff/gue_lane.toml --record`` on
commit 208d17b::

  SIGNOFF PASS gue_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================= ================ ================
Figure                            lane-signoff-2   lane-signoff-3
================================= ================ ================
Static IR drop, limit             0.799%, 0.8%     0.799%, 0.9%
Die area (goal 8,900 to 8,905)    8,902.7 um2      8,902.7 um2
Setup at SS                       +37.7 ps         +37.7 ps
Hold at FF                        +7.7 ps          +7.7 ps
Power                             36.14 mW         36.14 mW
================================= ================ ================
