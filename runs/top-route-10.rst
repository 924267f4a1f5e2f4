top-route-10: clock leaves across the spill RAM, alone
======================================================

Commit 7042de1 with the leaf step of ``top-route-9`` alone (its launch
step dropped), from ``5_cts.odb`` of ``top-signoff-7``. The clock tree
stage added the same 27 buffers for 162 registers and read setup +17.0 ps
at SS and hold +13.7 ps at FF on placement wires. Global route did not
converge::

  M6              354001         68460           19.34%             4 /  0 / 204
  Total          2701605        770457           28.52%            10 /  2 / 220
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

after 50 extra iterations (15 minutes). All 15 congestion markers lie at
x = 109.4 to 112.9 um, y = 26.2 to 35.3 um: the south-east corner of the
low spill RAM, along its pin edge, where read data of retire banks 0 and
2 and the skid buffers' refill data cross the RAM to the east. ``top-route-9``,
whose netlist differed only by the 16 moved registers and their hold
buffers, converged there with no overflow. As in ``top-route-8``, a small
change of the band's netlist decides whether global route converges at
the spill RAMs, so the band has little routing margin there.
