top-route-16: the routed repair places the cells at leftover markers again
==========================================================================

Commit 36557ac, on ``top-route-13``'s route, in a build folder of its
own::

  make repair LEVEL=gue_top

The stage of that commit reroutes the nets of every cell that a DRT-1231
names, and when markers stay to the router's last pass it runs up to two
rounds: the first places the changed cells at the markers (those that a
marker names, or that sit on a net that it names) again with a padding of
4 sites, every other cell locked, and routes their nets and the named nets
again; the second undoes the repair there.

The repair ran as in ``top-route-13`` and ``top-route-15`` (129 slew and
capacitance violations, setup -33.6 ps, hold +7.6 ps on the extracted
wires; 172 cells new or resized, 333 nets routed again; one DRT-1231 on
``g_skid[0].u_skid.slot_record[82]``), and the incremental route again
ended at 55 markers. Then::

  repair: 55 markers left; round 1 places 36 changed cells again with padding 4, and routes 103 nets again

and the router went 525, 75, 70 and down to 55 markers, which stayed to
its last pass (16.5 minutes on 7 cores): 32 shorts, 9 end-of-line
keep-outs, 8 metal spacings, 5 cut spacings on V5 (``net11483``) and one
end-of-line spacing, the classes and most of the nets of ``top-route-15``.
Moving the added cells by a few sites does not clear them.

The second round then failed in the script: ``remove_buffers`` took the
list of 34 added buffers as one instance name (STA-0349), and the stage
stopped on GRT-0703 in the incremental global route. Nothing was written.

What changed after it (commit cc88544): the padding round is gone, since it
changed nothing; markers left after the route undo the repair at them in
one step, ``remove_buffers`` gets one instance per argument and the number
removed is checked, and an error in that step hands on the unrepaired
route as markers do. ``top-route-17`` runs that stage on the same route.
