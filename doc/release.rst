Naktong-NBE release 1.0
=======================

Release 1.0 is commit 59a94fc, tagged ``v1.0``. These notes were written
after its release run and are not part of the tagged commit. The release
holds one design at full
size: ``nbe_array`` with ``N_TILES`` = 12 hardened ``nbe_tile`` tiles and
seven SRAMs, in ASAP7 at 941 ps (1.0625 GHz). Everything below is built
from that commit by ``make signoff`` and ``make views``, and nothing built
is committed.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL, one module per file, and the package ``nbe_pkg``
     - ``rtl/``
   * - bit-exact model, case generator and their tests
     - ``model/``, ``tests/cases/``
   * - testbenches of the tile and the top
     - ``tb/``
   * - constraints by level and mode (``func``, ``shift``)
     - ``constraints/``
   * - synthesis settings, floorplan, power grid, pins, placement, scan,
       clock tree, routing, ECO, trim, touch-up and final stages
     - ``flow/``, ``scripts/``, ``Makefile``
   * - sign-off configuration of each level, with the locked limits
     - ``signoff/``
   * - own checks (scan shift, four-state reset, flat timing, layout and
       floorplan checks, view read-back), each with a bad-input case
     - ``tests/``, ``scripts/``
   * - specification, interface, design review, verification plan,
       integration notes
     - ``doc/``
   * - run table and records, layout pictures, sign-off figures
     - ``runs/``

``make views`` writes the hand-off views of both levels to
``build/handoff``: GDS, LEF abstract, Liberty at the slow, typical and fast
corners, the netlist with and without physical cells, SPEF and the SDC of
each mode.

Verdicts
--------

A whole ``make CORES=8 ROUTE_CORES=14 signoff`` ran from a clean checkout
of 59a94fc on 2026-12-23, 07:07 to 11:08 UTC (4 h 01 min on 15 cores). It
built both levels to GDS, ran ``signoff`` at each level and then the own
checks.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
     - setup at SS
     - hold at FF
   * - ``nbe_tile``
     - tile-eco-9, signoff_tile_8
     - SIGNOFF PASS, 27 checks pass
     - +14.9 ps
     - +8.9 ps
   * - ``nbe_array``
     - array-final-10, signoff_array_10
     - SIGNOFF PASS, 29 checks pass
     - +6.5 ps
     - +5.0 ps

Both runs wrote their figures to ``runs/signoff.csv``. The top reads static
IR drop of 1.51% on VDD and 1.47% on VSS, 280.4 mW at TT on the bench
workload (SRAMs by the specification's figures), 12 pairs per cycle and a
latency of 42 cycles. The own checks pass (scan shift through every chain
at both levels, four-state reset checks, layout checks, hand-off views and
their read-back, each with its bad-input case), except flat timing.

Open items
----------

- Flat timing on array-final-10 misses setup over the whole design by
  5.9 ps at SS, at ``u_atom_store/load_word[119]`` from the ``ld_data``
  port. Flat timing counts that port's 470 ps budget from the flat
  netlist's mean clock arrival, which the tile flops set, where the top's
  sign-off counts it from the top's registers. Insertion delay (569.9 ps
  against 595 ps), skew (83.8 ps against 100 ps), the stall (+18.3 ps) and
  the broadcast (+22.8 ps) into every tile, and hold meet their limits.
  Because of this miss, ``make signoff`` exits with status 2 and the
  design as a whole is not signed off.
  After the release, flat timing was brought into line with the
  specification's port reference (commit 67f27ad); on the release's
  databases it then passes (run flat-ref-1, setup +1.2 ps at SS). The
  release's own ``make signoff`` was not run again with that change, and
  the later whole run of 67f27ad built other wires (see the README).
- The scan ports' functional budget is 300 ps, set from the floorplan in
  this release (specification, "Top port budgets"). The chains carry data
  only in the shift mode.

Estimates
---------

- The SRAMs (``fakeram7_*``) have a typical timing view only, derated by
  10% each way, and an empty layout. Every path through an SRAM, and the
  array's DRC and LVS around them, rest on those models.
- Static IR drop assumes a feed of the straps that the chip grid has to
  provide (see "Naktong-NBE integration notes").
