lane-place-depth32: the lane at CQ_DEPTH 32
===========================================

``make place LEVEL=gue_lane`` at the new default depth, with the real
constraints and scan flip-flops in, two corners loaded, ideal clocks and
no ``repair_timing``. Slack is reported twice: with ``scan_en`` and
``test_mode`` held low as the chip runs (functional), and with both left
free as the flow repairs (flow).

Raising the depth from 24 to 32 first cost timing. The worst paths, read
from ``build/gue_lane/reports/place.rpt`` of each step, were in S2 and S3::

  Startpoint: g_bank[2].u_bank.u_mem (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_update.s3_int_result[31]$_DFF_P_
  ...  -69.80 (VIOLATED)

The macro's read data went through the stored-value select straight into
the 32-bit integer adder in the same cycle, and the tag read fed the
liveness compares, the stale decision and the queue valid flags. We fixed
them in the RTL, keeping every latency and the protocol as they were.
Slack below is functional at SS after ``repair_timing`` in a scratch
session, step by step.

================================================================= ========= ==========
Change                                                            Before    After
================================================================= ========= ==========
Separate S1 payload registers for updates and accesses            +8.4 ps   off path
Integer add and minimum moved from S3 to S4                       +15.1 ps  +231 ps
Raw-magnitude compare in the FP32 align stage                     +17.7 ps  +105 ps
Line compares registered a cycle early, claim hit means stale     +22.0 ps  +122 ps
Overflow tested on the exponent before rounding                   +27.9 ps  +171 ps
Queue-hold compare registered for both possible next heads        +31.5 ps  +191 ps
================================================================= ========= ==========

Result of the committed flow on the final RTL (no ``repair_timing``):

============================== ========== ==========
Figure                         SS         FF
============================== ========== ==========
Setup WNS, functional          +93.8 ps   +327.4 ps
Setup TNS, functional          0          0
Hold WNS (not repaired)        -7.6 ps    -9.9 ps
Setup WNS, flow (pins free)    -391.0 ps  +286.5 ps
============================== ========== ==========

The core is 114.21 x 76.14 um at 51.8% utilization (54% after
``repair_design``), global routing shows no overflow, and the floorplan
and scan targets pass (``make check-targets LEVEL=gue_lane``: 7 passed,
eight chains of 632 or 633 flip-flops).

Still open:

- The flow-mode figure comes from ``repair_design`` buffering the 5,062
  scan-enable pins as a chain of about 27 buffers in series. It is a
  fault of the flow's scan-enable buffering, not of the logic, and is not
  yet fixed.
- Hold is not repaired before the clock tree.
- The slack rests on ideal clocks and the macros' typical-only views with
  their 10% derate, so it is an estimate until the clock tree and
  extraction.
