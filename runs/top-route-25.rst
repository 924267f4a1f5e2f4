top-route-25: a smaller clock cluster diameter (stopped after the tree)
=======================================================================

On top-route-13's placed top, the clock tree stages of 8b1ff96 run by
hand with ``CTS_CLUSTER_DIAMETER_UM`` at 15 um in place of the top's 25,
to split the leaf of ``g_skid[3]``'s gated registers that spans the low
spill RAM (the clock slew miss of top-route-22).

The tree came out with 897 clock buffers against 895, and the leaf that
fails clock slew was unchanged::

  LEAF clknet_2_0__leaf_g_skid\[3\].u_skid.g_entry\[7\].entry_clk pins 14 bbox 89.143 29.3 122.029 49.815

(bounding box in um, the same in both runs). The tree builder's sink
clustering does not split this gated net's 13 registers by the diameter
limit, so the setting cannot reach the miss, and the run was stopped at
the start of the route stage. On placement wires neither tree shows the
miss (4 clock pins over 60 ps at TT, the worst an SRAM clock pin at 120.2
ps), which points to the leaf's route round the RAM. This is not counted as an
attempt on the miss.
