top-route-9: clock leaves across the spill RAM, and earlier launch of enable paths
=================================================================================

Commit 7042de1 with two steps added to the top's clock tree stage
(``flow/cts_top.tcl``), from ``5_cts.odb`` of ``top-signoff-7``. The run
was stopped in detailed routing.

Cause of the clock slew misses
------------------------------

On ``top-signoff-7``'s database the 80 register clock pins over the limit
at TT sit on eleven leaf nets. The drivers are sharp (15 to 21 ps at the
output of each BUFx12f), while the far sinks of the same net see 139 to
167 ps, for example on ``clknet_2_0__leaf_g_skid[3].u_skid.g_entry[2].entry_clk``::

  clkbuf_2_0__f_g_skid[3].u_skid.g_entry[2].entry_clk/Y   (113.5, 46.4)  slew 14.9
  g_skid[3].u_skid.entry[296]$_DFF_P_/CLK                 (115.2, 45.9)  slew 17.6
  g_skid[3].u_skid.entry[317]$_DFF_P_/CLK                  (90.2, 40.2)  slew 144.9

The low spill RAM ``u_spill.u_ram.u_mem_lo`` stands at x = 95.6 to
112.4 um, y = 26.7 to 68.7 um. The lane-3 skid buffer's registers are
placed on both sides of it, in the 8 um channel that faces the high RAM's
pins and east of it, and the tree builder clusters them into leaves across
the macro. The routed leaf above runs from its driver south along the RAM
to y = 1.7 um and back north to x = 92 um, more than 90 um of wire, much of
it on M2 and M3. The other failing leaves are the spill write gate's tree
and ``clknet_leaf_1_core_clk_regs`` (``u_spill.pending_lane`` across both
RAMs).

The steps
---------

- Leaves across macros: each group of at least two registers that lies
  across a macro from its leaf driver gets a buffer of the driver's size
  among them, fed from the driver's input. The stage added 27 buffers for
  162 registers on 27 nets.
- Launch registers of clock-gate enables: a register that launches an
  enable path with less than 200 ps of slack on placement wires, and keeps
  150 ps on its own input after the move, was connected one tree level up.
  16 of 17 such registers moved by 39 to 49 ps, ``u_spill.pending`` among
  them.

After the stage's repair, setup read +17.0 ps at SS and hold +13.7 ps at
FF on placement wires. Global route converged with no overflow, but its
timing was worse than ``top-route-7``'s::

  flow       SS setup WNS   -118.7 ps, TNS    -2063.1 ps; hold WNS   -3.1 ps, TNS     -3.1 ps
  flow       FF setup WNS    213.5 ps, TNS        0.0 ps; hold WNS  -63.7 ps, TNS   -179.0 ps

(``top-route-7``: -63.9 ps and -32.4 ps). The worst path starts at
``u_spill.pending``, now clocked at 429.8 ps, and passes six hold buffers
(``hold11374`` to ``hold10140``, 182 ps) that hold repair had put on the
register's output, ahead of the branch into the enable logic. The earlier
launch thus cost the enable paths more than it gave them. The run was
stopped, the launch step dropped, and the leaf step went on alone in
``top-route-10``. The hold misses at global route are on the lane-3 skid
buffer's scan paths, whose far registers are now one buffer later.
