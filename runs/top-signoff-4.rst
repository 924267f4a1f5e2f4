top-signoff-4: LVS and DRC on the rewritten top GDS
===================================================

``signoff run signoff/gue_top.toml --only lvs,drc --out
build/signoff/gue_top_gds`` on the GDS of ``top-route-3``, written again by
the GDS writer of the commit that adds this record, which keeps the top's
own via cells apart from same-named ones in the lanes' GDS
(*top-signoff-3*).

======== ================================================ ==============
Check    Result                                           top-signoff-3
======== ================================================ ==============
lvs      pass, 7 of 7 items                               gds/cells fail
drc      pass, 3 of 3 items, no rule broken beyond stock  gds/cells fail
         blocks' rules, on 120 of the die's 600 windows
======== ================================================ ==============

The verdict is SIGNOFF PARTIAL, as for any run with --only. The deck also
counted 208,819 markers in the 18 rules that stock blocks break too, which
it does not judge; top-signoff-2 counted 71,442 on the first grid, and
which of them the denser straps add was not looked into.

Only the top's GDS stage ran again. The lane's GDS stage was marked done
without a run: its only library is the kit's GDS, which holds no via cell
(no cell name starting with ``VIA_``), so the change renames nothing there
and the lane's GDS, judged by ``lane-signoff-2``, stands as it was.
