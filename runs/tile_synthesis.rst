Tile synthesis
==============

Runs tile-synth-1 and tile-synth-2, ORFS synthesis of ``nbe_tile`` at the
slow corner with LVT, RVT and SLVT cells, an empty adder map and
``DFFHQx4`` barred.

With every module kept, Yosys reported::

    86128 1.11E+04 nbe_tile

Each of the 31 truncated multipliers was a module of its own, and the
constant inputs at their ports (the correction, the unused addend and
offset) could not reach their logic. We kept only the tile's units
(``nbe_stationary`` to ``nbe_force``) and flattened multipliers, delay
lines and clock gates into them::

    70311 9.17E+03 cells

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area, um\ :sup:`2`
     - SLVT share after synthesis
   * - tile-synth-1
     - 86,128
     - 11,106
     - not counted
   * - tile-synth-2
     - 70,311
     - 9,171
     - 32.0%

The SLVT share is over the 28% limit after synthesis, so the floorplan
stage swaps every SLVT cell for its LVT twin; the placed tile has none.
The stock full-adder map (``FAx1``, ``HAxp5``) was also tried in a scratch
run: 66,732 cells with 27,516 inverters around the adders, and its paths
reached 1,353 ps, so the map stays empty.

Sizing
------

About 9,300 partial-product bits make up most of the tile, and the tile is
2.9 times the plan's 24,000 cells. The top's own logic synthesized to
27,351 cells. The sizing rule then gives:

.. list-table::
   :header-rows: 1

   * - N_TILES
     - cells, N_TILES x 70,311 + 27,351
   * - 12
     - 871,083
   * - 14
     - 1,011,705
   * - 16
     - 1,152,327

12 is nearest 400,000, so ``N_TILES`` is 12. The array then makes 12 pairs
per cycle, 12.75 G pairs/s at 1.0625 GHz, which is the lowest throughput
the specification accepts. What is not met: the plan's estimate of about
400,000 cells is missed by a factor of 2.2.
