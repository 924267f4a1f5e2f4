top-route-20: the committed undo session with its sizing
=========================================================

On the database with markers and the undo list that ``top-route-17``'s
repair stage wrote (``top-route-13``'s route), in a build folder of its
own: ``flow/routed_undo.tcl`` of commit 9565835 by hand, on 7 cores.

The undo ran as in ``top-route-17`` (35 added buffers removed, one cell
back to its routed master, 68 nets routed again, 0 markers). Its sizing
step, which ran in the same session, then read::

  undo: setup WNS -59.1 ps, hold WNS 11.8 ps on the extracted undone route
  undo: setup WNS 174.7 ps on the global route's parasitics
  undo: the sizing step is not kept (sizing changed no cell); the undone route is handed on

``top-route-19`` ran the same step in a session that read the undone
database afresh, and there the global route's estimate read -118.6 ps.
In the undo's session the global router had been started and ended once
already, and the second estimate gave most nets no wire: the cause was
read from the two figures, not traced in the tool.

What changed after it (commit 9c1d6fa): the sizing runs in a session of
its own, ``flow/routed_size.tcl``, on the undone database that the undo
session wrote; the stage's recipe runs it after the undo, and it has
nothing to do when the undo did not run. ``top-route-21`` runs it on
``top-route-17``'s undone route.
