Tile placement
==============

Runs tile-place-1 and tile-place-2: floorplan at 58% utilization
(103.68 x 164.16 um, 20 strap pitches wide), pins on the south edge,
scan-flop swap, Vt swap, power grid, timing-driven global placement and
detailed placement, at the slow corner with ideal clocks.

tile-place-1 ran on an earlier version of the tile RTL and missed by
33.9 ps on the path from ``r2`` into the seed table of the reciprocal square
root. Its log was not kept, so only that figure is left. In the RTL of
13eb017 the normalization finds the leading bit pair one-hot and selects the
normalized word with an AND-OR rather than shifting by an encoded count,
and that run, tile-place-2, gave::

    worst slack max 65.0
    tns max 0.0
    Design area 9642 um^2 58% utilization.
    vt share: 0 of 69479 core cells are SLVT (0.0%)

Its worst path is the LJ force product's final add and saturation::

    Startpoint: lj/force_multiplier.carry[12]$_DFF_P_
    Endpoint: lj/magnitude[5]$_SDFF_PP1_
       17   14.2  128.6   73.5  721.1 v lj/_23584_/Y (AND3x1_ASAP7_75t_L)
                  19.6    0.1  823.7 v lj/magnitude[5]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)

The floorplan check passed (0 failed), with scan chains noted as not yet
stitched. Not checked here: clock tree, hold, routing.

.. image:: tile_place.png
   :width: 300
