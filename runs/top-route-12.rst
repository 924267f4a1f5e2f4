top-route-12: loads across the spill RAM buffered in the routed repair
======================================================================

Commit 7042de1 with a step added to the routed repair
(``flow/routed_repair.tcl``), on ``top-signoff-7``'s route. After the
repairs, each group of at least two registers of a clock leaf, or of at
least four loads of a signal net, that lies across a macro from its
driver got a buffer among its loads: a copy of the leaf driver fed from
its input for a clock leaf, a BUFx6f fed from the net for a signal net.
Only the changed nets were to be routed again, as in the repair itself::

  repair: 85 slew and capacitance violations, setup WNS -34.4 ps, hold WNS -2.4 ps on the extracted wires
  repair: 17 nets over the slew or capacitance limit get repeaters at most 80 um apart
  repair: 27 buffers for 162 clock pins and 159 for 1358 signal loads across a macro from their driver
  repair: 377 cells new or resized, 748 nets routed again

The incremental route met DRT-1231 three times (pins without an access
point, on ``g_skid[3].u_skid.entry[73]``, ``u_ingress.head[170]`` and
``u_fab_access.head[53]``), and each time started again after routing the
named cell's nets anew. Its fourth start went 6,187, 752, 607 and then
509 markers, where it stayed for 15 iterations::

  repair: FAILED, the incremental route ended with 509 markers; the routed database is handed on unrepaired

The 509 markers were 148 shorts, 133 end-of-line keep-outs, 108 cut
spacings (73 of them on V5), 66 metal spacings and others, 227 of them on
M2 and 137 on M3. They spread over the band, most densely between x = 80
and 120 um around the low spill RAM, but also at its west and east ends.
The stage took 59 minutes. Splitting 186 nets in the routed band
rerouted twice as many nets as the repair alone and left the band's
lower layers without room to mend the crossings, so the step was not kept
and ``top-signoff-7``'s database was rebuilt by make from the committed
script.
