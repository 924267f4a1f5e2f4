lane-route-1: first clock tree and routing of the lane
======================================================

``make gds LEVEL=gue_lane`` through the new clock tree, repair and routing
stages. Four problems showed up on the way, each fixed before the next
attempt.

Scan enable as a chain
----------------------

With the test pins free, as the flow repairs, placement had read -391 ps
at SS. Timing-driven placement had buffered ``scan_en`` as a chain of 30
``BUFx16f`` across the lane::

  scan_en (in)             59.55
  load_slew1501/Y ...     135.97  (30 stages of about 50 ps)
  u_queue.entry_value[685]$_DFF_P_/SE   1504.50   slack -410.92

The flow now takes those buffers out after global placement and builds a
quadrant tree of ``BUFx8`` (341 buffers for 5,063 loads, five levels).
Flow-mode setup at SS went from -410.9 ps to +103.1 ps, equal to the
functional figure.

Hold after the tree
-------------------

The timer in the clock tree session read the gated branches about 200 ps
later than the rest, while a fresh session read every flip-flop between
220 and 340 ps. Repair is therefore a stage of its own. The first repair
still found 2,864 hold endpoints, most of them scan inputs between
flip-flops of different leaf nets, and stopped at its buffer limit
(RSZ-0060) after 4,135 buffers. Cutting the chains again after the tree,
with the flip-flops of each leaf net together, left 763 endpoints and
1,480 hold buffers.

SRAM pins off the tracks
------------------------

The first detailed route stopped at once::

  [WARNING DRT-0418] Term g_bank\[0\].u_bank.u_mem/rdata_out[0] has no pins on routing grid
  [ERROR DRT-0255] Maze Route cannot find path of net net2448 ...

The register files' pins are 24 nm squares on M4, 0.144 um apart, and the
macros stood at y = 43.080 um, which is not a multiple of the M4 track
pitch (0.048 um). The floorplans now lower each SRAM to the first position
that puts all its pins on tracks (43.056 um in the lane).

Fill
----

The next route reached zero violations and then stopped in fill::

  [INFO DRT-0199]   Number of violations = 14012.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 2851.    (iteration 1)
  [INFO DRT-0199]   Number of violations = 93.
  [INFO DRT-0199]   Number of violations = 0.       (iteration 7)
  [ERROR DPL-0050] No fillers found for RVTN.

The fill list had only LVT fillers. Detailed routing had taken 70 minutes
on eight threads and its result was lost, since the database was written
after fill. The stage now writes ``6_route.odb`` before fill, and fills
with the RVT fillers too.

Figures
-------

========================== ============== ==============================
Figure                     Placement      Global route (after repair)
========================== ============== ==============================
Setup WNS at SS, flow mode -410.9 ps      +25.2 ps
Setup WNS at SS, function  +103.1 ps      +25.2 ps
Hold WNS at FF             -9.9 ps        +10.0 ps
Global-route overflow      0              0
Utilization                54%            58% (after hold buffers)
========================== ============== ==============================

The clock tree session's own report is not used, and the lane's hold
margin inside the top is not yet checked by flat timing.
