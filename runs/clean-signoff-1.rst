clean-signoff-1: make signoff from a clean checkout
===================================================

Commit 054127a, cloned into an empty folder with an empty build folder,
on eight cores (cores 0 to 7; its sign-off runs were let onto all
fifteen once the trials beside it needed fewer)::

  git clone ... && make signoff

It started at 22:31 and built both levels in both states to their views
in 4.5 hours, beside the trials ``top-route-13`` to ``top-route-15`` on
the other cores: the frozen lane and top 3.8 hours of stage time, the two
ECOs 0.7 hours. The four sign-off runs then went side by side with the
own checks.

Builds
------

The lane's figures equal ``lane-signoff-4``'s and ``lane-eco-2``'s. The
top's ``5_cts_repair.odb`` has the same bytes as ``top-route-13``'s, but
its detailed route does not (the routed repair read 128 slew and
capacitance violations and setup -31.1 ps on its extraction, against 129
and -33.6 ps there), so the route of the top is not repeatable byte for
byte beside other runs. As in ``top-route-13`` the routed repair met
DRT-1231 on ``g_skid[0].u_skid.slot_record[82]`` and ended with markers::

  repair: FAILED, the incremental route ended with 65 markers; the routed database is handed on unrepaired

and the top's kit-update ECO, on that unrepaired route, did the same::

  repair: 195 slew and capacitance violations, setup WNS -71.0 ps, hold WNS 8.4 ps on the extracted wires
  repair: 183 cells new or resized, 348 nets routed again
  repair: FAILED, the incremental route ended with 75 markers; the routed database is handed on unrepaired

Sign-off
--------

=================== ===================================================
Configuration       Verdict
=================== ===================================================
gue_lane            SIGNOFF PASS (28 passed): setup +37.7 ps, hold +7.7 ps, IR 0.799%
gue_lane_eco        SIGNOFF PASS (29 passed): setup +9.0 ps, hold +8.6 ps, IR 0.799%
gue_top             open on slack (setup -31.1 ps, 5 endpoints from ``u_spill.pending`` into clock-gate enables), electrical (124 slew misses at SS, worst 0.609 ns) and clocks (clock slew 139.1 ps at TT on 107 pins; port register skew 65.7 ps at SS on 5 of 699, against 58.8 ps); hold passes
gue_top_eco         open on slack (-71.0 ps, 18 endpoints), electrical (193 slew misses at SS, worst 0.662 ns) and clocks (150.8 ps at TT on 110 pins; port register skew 69.6 ps on 12)
=================== ===================================================

Own checks: check-targets (lane; top placed and final, eight chains of
860 to 862 flops), Vt mix (0.0% SLVT at both levels), the four-state reset
run on the routed netlists and the scan shift simulation of both levels
pass. Flat timing::

  frozen: func SS setup WNS -31.1 ps, FF hold +7.4 ps (FF PASS), shift passes
  ECO:    func SS setup WNS -71.0 ps, FF hold +3.7 ps, shift passes at SS

Flat timing is the only own check that fails (``make signoff`` counts it
as one failed step); at SS it fails on the same enable paths as the top's
own setup. The check of the checks (``make own-check-faults``) passes.

This run is not release 1.0: its top is the unrepaired route, worse than
``top-signoff-7``'s repaired top in setup and slew, and a release goes on
from the best routed database.

The verdicts::

  SIGNOFF PASS gue_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL gue_top (not signed off): 24 passed; failed: levels, record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS gue_lane_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF FAIL gue_top_eco (not signed off): 24 passed; failed: frozen, levels, record; open: slack, clocks, electrical; not applicable: lock, antenna, rebuilt, faults
  signoff: 12 passed, 4 failed

DRC, LVS, mutants, equivalence and the gate-level bench pass at the top in
both states. Two failures come from ``make signoff`` itself: with all four
runs side by side, each top run judged the lane's GDS before the lane's
own run had (``levels``: "gue_lane: no run of its own has judged this
GDS"), and its power then left the lanes out (``record``: 40.0 mW against
the recorded 184.7 mW). The target now runs the lane's two states first
and the tops after them. ``record`` also fails on the ECO's setup (-71.0
against -19.6 ps recorded), and ``frozen`` on the ECO, since this
frozen top is another route than the one whose moved cells the ECO
configuration lists.
