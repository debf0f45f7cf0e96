# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array after placement, run array-place-1](runs/array_place.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and the whole `signoff` run are the next milestone.

## Targets and results

Figures come from the runs in `runs/runs.rst`, on the RTL of commit 03a5e57
and the flow of commit b01a04d.

| target | specification | measured | run |
|---|---|---|---|
| clock | 941 ps at SS 0.63 V 100 C, 5% OCV | tile WNS +65.0 ps, array −2.1 ps, ideal clocks | tile-place-2, array-place-1 |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline) | bench workload |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 69,498 placed | tile-synth-2, tile-place-2 |
| top cells | about 15,000 (locked bar 45,000 synthesized) | 27,351 synthesized | tile-synth-2 |
| total cells | about 400,000 | about 871,000 | tile-synth-2 |
| outline | about 1.5:1 | 694.7 x 457.1 um, 1.52:1 | array-place-1 |
| tile utilization | 58% | 58.0% | tile-place-2 |
| channels | at most 12 um | 10.368 um between tiles, 12.096 um beside SRAMs | array-place-1 |
| SLVT share | at most 28% of cells | 0% placed (32% after synthesis, swapped to LVT) | tile-place-2 |
| pin sides | ID and load west, forces east, AXI south | as specified, floorplan check passes | array-place-1 |
| insertion delay, skew | at most 595 ps, 100 ps | not measured: no clock tree yet | |
| static IR drop | 1% tile, 2% top | not measured | |
| layers | tile M1 to M5, top M1 to M7 | tile pins at M5 at most; not routed yet | |

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the
  design review table (`doc/design_review.rst`);
- the bit-exact model and its 25 tests against floating point;
- full RTL at full size, passing both testbenches (top: 12 runs, tile: 3
  runs) under `signoff`'s design and bench checks;
- tile coverage and mutants (`signoff` coverage and mutants pass at the tile
  level);
- constraints by mode, synthesis, floorplan, pins, power grid, scan-flop
  swap and placement at both levels; the floorplan check; CI.

Open (each listed in `signoff/pending` where a check names it):
- the top's mutant check does not start: with no mutant on, the `edges` run
  fails on the RTL as Yosys reads it (1 LSB in two force components), while
  it passes under Verilator;
- the broadcast select at the top misses by 2.1 ps at placement;
- scan chains are not stitched; no clock tree, routing, GDS or views of a
  routed tile; no whole `signoff` run at either level;
- the design is 2.2 times the planned cell count (see `doc/spec.rst`,
  section "Sizing record");
- build stages follow file dates, not contents.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, KLayout and Python 3.

    make ci          # the test command: signoff design and bench checks at both levels,
                     # early checks, the tile through global placement, floorplan checks
    make tile        # tile through detailed placement, with its picture
    make array       # top through detailed placement, with its picture
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`.ci/run` installs what CI needs and calls `make ci`.
