top-route-15: the routed repair with the nets at leftover markers rerouted
=========================================================================

Commit 054127a with a change to the routed repair
(``flow/routed_repair.tcl``), which was not committed; on
``top-route-13``'s route, in a build folder of its own::

  make repair LEVEL=gue_top

Two changes went in. Every cell that a DRT-1231 names in the router's log
has its nets routed again (the committed stage takes only the first
name); and when markers stay to the router's last pass, the signal and
clock nets that the markers name have their wires destroyed and the
router starts again, up to three rounds.

The repair itself ran as in ``top-route-13`` (129 violations, 172 cells,
333 nets, one DRT-1231 on ``g_skid[0].u_skid.slot_record[82]``, which the
router named alone), and the incremental route again stayed at 55
markers. Then::

  repair: 55 markers left, round 1 routes their 66 signal and clock nets again

and the router went 393, 68, 62, 56, 56 and then 55 markers for the rest
of its passes: the same 55 (32 shorts, 9 end-of-line keep-outs, 8 metal
spacings, 5 cut spacings on V5, 1 end-of-line spacing). 45 of them name
a net of a cell that the repair added (``net11390`` to ``net11640``)
against a kept signal, clock or supply wire, or such a net alone (the
five V5 cut spacings, all on ``net11483``); the other 10 lie between two
kept nets. Routing the named nets again did not move them, which points
at where the new cells stand rather than at the wires; that was not
proven. The run was
stopped in round 2, which had started from the same 55.

The next step is to move the new cells at the markers (legalized again
with more padding, or left out of the repair) instead of rerouting their
nets. The stage still hands on the unrepaired route when markers stay.
