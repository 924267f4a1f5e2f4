top-place-1: scan data between the clocks
=========================================

``make place LEVEL=gue_top`` on the lane's placed views. Global routing
came out with no overflow, after the flow put soft placement blockages in
the channels between the lanes and moved the spill pair clear of the
fabric-port column (6,102 overflows before that). Timing, from
``build/gue_top/reports/place.rpt``::

  functional SS setup WNS   -545.9 ps, TNS    -5392.6 ps; hold WNS   -6.4 ps
  Startpoint: scan_in[7] (input port clocked by core_clk)
  Endpoint: req_storage[207]$_DFF_P_
  Startpoint: scan_lockup_0 (negative level-sensitive latch clocked by fab_clk)

Every failing path ended on the scan input (SI) of a flip-flop of the other
clock domain: ``scan_in`` (timed against ``core_clk``) into the first,
fabric-domain, flip-flops of the top chains, and the fabric segment's
lockup latch into core-domain flip-flops. The kit's scan flip-flop has no
condition on its SI checks, so holding ``scan_en`` at 0 by case analysis
does not remove them. In functional mode no SI pin is sampled, and the
shift mode times these paths with both clocks at 10 ns, so we excluded
them from the functional SDC between the two clocks only, with the reason
written beside the exception. The exception is skipped where the netlist
has no scan flip-flops yet.

=========================== =========== ===========
Figure                      top-place-1 top-place-2
=========================== =========== ===========
Setup WNS, functional, SS   -545.9 ps   +94.1 ps
Setup TNS, functional, SS   -5,392.6 ps 0
Setup WNS, functional, FF   -503.1 ps   +323.1 ps
Hold WNS, FF                -9.3 ps     -14.6 ps
Global-route overflow       0           0
=========================== =========== ===========

top-place-2 also took up a lane with its clock pin moved inside the die
(its pin shape had stood half outside the lane's lower edge).

Band clearance (top-place-3 and top-place-4)
--------------------------------------------

The floorplan target check asked for 6 um between every macro and the
edge of a lane that carries pins, and the band macros stood 1.89 um below
the south lanes. In top-place-3 we moved them down to a full 6 um channel.
Setup improved (+119.8 ps) but global routing overflowed::

  Total          2895043        636988           22.00%             6 /  0 / 2334

because the spill pair then stood on the core's south edge and the band's
logic had to route round it. The lanes' pins are on M5 and the macros'
shapes end on M4, so the lane pins are reached over the macros. We went
back to seven rows between them (top-place-4, identical to top-place-2:
+94.1 ps, no overflow) and made the check accept a macro below a lane's pin
edge when all its shapes lie below the lane's pin layer. The check still
fails a macro of a lane at less than 6 um from another macro's pin edge.

Still open:

- With ``scan_en`` and ``test_mode`` free, as the flow repairs, setup
  reads -1,802.8 ps at SS. As in the lane, ``repair_design`` builds the
  scan-enable net as a long chain of buffers. Not yet fixed.
- Hold is not repaired, no clock tree is built, and M7 carries only 3% of
  the routing demand, so the crossbar's use of the two thirds of M7 left
  to the design is not yet tested.
