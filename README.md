# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array after placement, run array-place-1](runs/array_place.png)

The design is **not signed off**. The tile is routed to GDS, and its whole
`signoff` run ends SIGNOFF OPEN: 25 checks pass and the one open item, the
slew of its scan-enable tree, is listed in `signoff/pending`. The top is
placed, not yet routed.

## Targets and results

Figures come from the runs in `runs/runs.rst`: the tile's from run
tile-route-2 (commit 77baee2), the top's from array-place-1 (commit b01a04d),
the bench figures from the workload run at commit 6d0231b.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +9.5 ps at SS, hold +3.8 ps at FF, routed, extracted | tile-route-2 |
| clock, top | as above | setup −2.1 ps at placement, ideal clocks | array-place-1 |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline) | bench workload |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.6 ps at SS, 147.5 ps at FF | tile-route-2 |
| tile skew | 60 ps budget of the 100 ps | 58.3 ps at SS | tile-route-2 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 78,657 placed after the clock tree and repair | tile-synth-2, tile-route-2 |
| top cells | about 15,000 (locked bar 45,000 synthesized) | 27,351 synthesized | tile-synth-2 |
| total cells | about 400,000 | about 978,000 placed (12 x 78,657 + 33,852) | tile-route-2, array-place-1 |
| outline | about 1.5:1 | 694.7 x 457.1 um, 1.52:1 | array-place-1 |
| tile utilization | 58% | 58.0% placed, 63% after the clock tree and hold repair | tile-place-2, tile-route-2 |
| channels | at most 12 um | 10.368 um between tiles, 12.096 um beside SRAMs | array-place-1 |
| SLVT share | at most 28% of cells | 0.3% in the routed tile | tile-route-2 |
| layers | tile M1 to M5, top M1 to M7 | tile: nothing above M5; top not routed | tile-route-2 |
| pin sides | ID and load west, forces east, AXI south | as specified, floorplan check passes | array-place-1 |
| static IR drop | 1% tile, 2% top | tile within 1% (signoff ir passes); top not measured | tile-route-2 |
| power | no limit | tile 17.6 mW at TT, activity of the tile bench's pairs run | tile-route-2 |

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and test plan
  (`doc/verification.rst`);
- the bit-exact model and its 25 tests against floating point;
- full RTL at full size, passing both testbenches (top: 12 runs, tile: 3
  runs), coverage and mutants at both levels under `signoff`;
- tile: scan chains, clock tree, routing, GDS and views; in its whole
  `signoff` run lock, placement, size, structure, design, equivalence, grid,
  crossings, LVS, coverage, parasitics, slack, corners, power, routing,
  gate simulation, bench, IR drop, exceptions, clocks, constraints, RTL, DRC
  and mutants pass;
- own checks, each seen to fail on its bad input: floorplan check, scan
  shift simulation through every tile chain, tile insertion delay, skew,
  SLVT share and layers, and a four-state Icarus reset check at both levels;
- CI (`make ci`, 31 minutes from a fresh copy).

Open:
- tile: slew at 168 scan-enable pins (worst 0.419 ns against 0.32 ns at
  SS), in `signoff/pending`; the scan stage now builds smaller leaves, not
  yet run;
- top: the broadcast select misses by 2.1 ps at placement; scan chains,
  clock tree, routing, GDS and its `signoff` run are not done, nor flat
  timing across the levels and the top's IR drop;
- a reset of one edge with `test_mode` high trips the top's check on the
  tiles' valid bits (see `doc/verification.rst`);
- the design is 2.4 times the planned cell count (see `doc/spec.rst`,
  section "Sizing record").

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and Python 3.

    make ci          # the test command: model tests, signoff design, bench and mutant
                     # checks at both levels, early checks, the tile through global
                     # placement, floorplan checks, the four-state reset check
    make tile        # tile through detailed placement, with its picture
    make array       # top through detailed placement, with its picture
    make tile-final  # tile to GDS and views; make tile-checks runs its own checks
    make signoff     # every level and the own checks; fails while the top is unrouted
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`.ci/run` installs what CI needs and calls `make ci`.
