# Cells that the late kit update removes, by name pattern. A line that ends
# in 'sequential' bans only the sequential cells that match it.
*_ASAP7_75t_SL sequential
INVx1_ASAP7_75t_SL
INVxp33_ASAP7_75t_SL
INVxp67_ASAP7_75t_SL
HB1xp67_ASAP7_75t_SL
HB2xp67_ASAP7_75t_SL
HB3xp67_ASAP7_75t_SL
HB4xp67_ASAP7_75t_SL
