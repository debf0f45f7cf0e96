Array placement
===============

Run array-place-1: the top with 12 tiles from the placed tile's abstract
(tile-place-2), six per bank beside the spine, the south bank mirrored,
seven SRAMs in the west half of the spine, then global and detailed
placement at the slow corner with ideal clocks::

    worst slack max -2.1
    tns max -2.1
    Design area 222419 um^2 71% utilization.

The one failing endpoint is the broadcast at the far east tile::

    Startpoint: u_ctrl/side_select$_SDFF_PP0_
    Endpoint: g_tile[10].u_tile
       57   55.2   64.4   46.7  202.7 v u_bcast/place30495/Y (BUFx10_ASAP7_75t_L)
                451.8  150.0  813.5 ^ g_tile[10].u_tile/bc_data[82] (nbe_tile)
                             -2.1   slack (VIOLATED)

The select of the preload multiplexer after the launch register comes from
one register and fans out to all 520 bits, and the far tile pin then sees a
452 ps slew. The fix for the next run is a copy of that select register
for each column, next to the column's tap, so that the multiplexer drives
only the wire to its own two tiles. The miss is within the milestone's 5%
(47 ps) bound. The tile's Liberty view carries no input slew limit, so the
slew at the tile pins is not flagged by the tools. Not checked here: clock
tree, hold, routing, IR drop.

.. image:: array_place.png
   :width: 500
