# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array after detailed placement, run array-place-3](runs/array_place_3.png)

The design is **not signed off**. The tile is routed to GDS and its whole
`signoff` run ends SIGNOFF PASS (26 checks pass, the rest not applicable).
The top is routed to GDS (run array-route-1) with its timing unrepaired: it
misses setup by 262.7 ps at SS and hold by 53.1 ps, because the spine's
clock tree arrives late against the tiles' once routed. Its whole `signoff`
run had passed 16 checks and failed 11 when this pass ended, with drc and
the rest still running (see Status). The RTL is frozen at commit
31d1900 (see `doc/spec.rst`, section "RTL freeze").

## Targets and results

Figures come from the runs in `runs/runs.rst`: the tile's from its `signoff`
run on tile-eco-5, the top's from array-cts-6 to array-route-1, its
`signoff` run signoff_array_2 and its own checks on the routed top, the
bench figures from the workload run at commit 31d1900. They were made at
commits 2830b63 to fe872a2; the top's configuration and functional SDC
changed after its `signoff` run (see Status).

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.9 ps at SS, hold +8.9 ps at FF, routed and extracted by `signoff` | tile-eco-5 |
| clock, top | as above | setup −262.7 ps at SS, hold −53.1 ps at SS and −43.4 ps at FF, routed, extracted by `signoff`, not repaired | array-route-1, signoff_array_2 |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline) | bench workload |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.2 ps at SS, 147.4 ps at FF | tile-eco-5 |
| tile skew | 60 ps budget of the 100 ps | 59.3 ps at SS | tile-eco-5 |
| insertion delay to any tile flop | at most 595 ps | 576.5 ps at SS, 389.5 ps at FF, flat | flat timing on array-route-1 |
| skew over all tile flops | at most 100 ps | 139.0 ps at SS, 108.8 ps at FF, flat (missed) | flat timing on array-route-1 |
| stall to every tile clock-gate enable | within one cycle | setup −16.5 ps at SS (tile 10), +333.2 ps at FF; hold +127.0 ps at FF, flat | flat timing on array-route-1 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 81,540 placed after the clock tree and repair | tile-synth-2, tile-eco-5 |
| top cells | about 15,000 (locked bar 45,000 synthesized) | 26,052 synthesized | array-place-3 |
| total cells | about 400,000 | 1,034,130 without fill and taps: 12 x 81,525 in the tiles and 55,830 in the top | array layout check on array-route-1 |
| outline | about 1.5:1 | 694.656 x 457.056 um, 1.52:1 | array-place-3 |
| tile utilization | 58% | 58.0% placed, 64% after the clock tree and hold repair | tile-route-3 |
| channels | at most 12 um | 10.368 um between tiles, 12.096 um beside SRAMs | array-place-3 |
| SLVT share | at most 28% of cells | 0.4% over the array (4,232 of 1,034,130 cells), 0.4% in the tile | array-route-1, tile-eco-5 |
| layers | tile M1 to M5, top M1 to M7 | nothing above M5 in the tile, nothing above M7 in the top | tile-eco-5, array-route-1 |
| pin sides | ID and load west, forces east, AXI south | as specified, floorplan check passes | array-place-3 |
| static IR drop | 1% tile, 2% top | tile 0.19%; top 2.15% on VDD and 3.63% on VSS (missed) | tile-eco-5, signoff_array_2 |
| power | no limit | tile 18.0 mW at TT, activity of the tile bench's pairs run | tile-eco-5 |

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and test plan
  (`doc/verification.rst`);
- the bit-exact model and its 25 tests against floating point;
- full RTL at full size, frozen, passing both testbenches (top: 12 runs,
  tile: 3 runs), coverage (lines 100% at both levels, branches 96.2% tile
  and 98.1% top) and mutants at both levels under `signoff`; coverage runs
  in CI;
- tile: scan chains, clock tree, routing, ECO, GDS and views, whole `signoff` run SIGNOFF PASS;
- top: scan stitching (8 chains through the tiles), the clock trunk, trees
  and latency balance, global and detailed routing without overflow or
  router markers, GDS with the tiles merged;
- own checks, each seen to fail on its bad input: floorplan check, scan
  shift simulation through every chain at both levels (passing on the
  routed top too), tile insertion delay, skew, SLVT share and layers, the
  top's SLVT share and layers, flat timing across the levels (its damaged
  case was run on development inputs), and a four-state Icarus reset check
  at both levels;
- CI (`make ci`, 25 minutes from a fresh clone at commit 5d42727, exit 0).

Open (each in `signoff/pending`):
- top timing and electrical rules, unrepaired after the clock tree stage:
  setup −262.7 ps at SS, hold −53.1 ps at SS and −43.4 ps at FF, 3,590 pins
  over the 150 ps slew cap (up to 0.98 ns at far tile inputs), port
  registers up to 118 ps from the mean clock arrival and clock-pin slew of
  134.7 ps at TT at eight registers (`nbe_array:slack:*`,
  `nbe_array:electrical:slew/*`, `nbe_array:clocks:*`). The spine's clock
  tree is about 240 ps later with routed estimates than the clock tree
  stage estimated, and the west tile columns' clock pins about 70 ps later
  than the east ones. The next pass roots the spine's tree at each column's
  line repeater, balances on routed estimates and repairs before and after
  global routing;
- flat timing: skew over all tile flops 139.0 ps at SS and 108.8 ps at FF
  against 100 ps, stall setup −16.5 ps and broadcast setup −292.2 ps at SS
  (`flat_timing`); the insertion delay passes (576.5 ps at SS);
- the top's equivalence and RTL checks: the tiles' scan inputs differ,
  because the RTL ties them low and the scan stage joins them, and 86
  registers of the adder tree's output were left undecided
  (`nbe_array:equiv:macros`, `nbe_array:rtl:*`); the tiles' chain links are
  to move into the RTL;
- one M2 wire of the top's database is missing from its GDS
  (`nbe_array:lvs:gds/wires`);
- the SDC items that the top's run failed (scan port drivers, loads and
  delays) and its crossings are mended in the configuration but not rerun
  (`nbe_array:sdc:*`, `nbe_array:constrained:*`, `nbe_array:crossings:*`);
- the top's static IR drop: 2.15% on VDD and 3.63% on VSS against 2%
  (`nbe_array:ir:*`);
- the top's whole `signoff` run (signoff_array_2) had not finished drc,
  levels and the record when this pass ended (`array_signoff`); it had
  passed lock, size, structure, design, placement, grid, parasitics,
  corners, bench, power, coverage, macros, exceptions, gatesim, routing and
  mutants;
- the tile's skew is 59.3 ps against its 60 ps budget, and its 10,376 hold
  buffers (13% of its cells) sit mostly on scan links;
- a reset of one edge with `test_mode` high trips the top's check on the
  tiles' valid bits (see `doc/verification.rst`);
- the design is about 2.6 times the planned cell count (see
  `doc/spec.rst`, section "Sizing record").

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

    make ci          # the test command: model tests, signoff design, bench, coverage and
                     # mutant checks at both levels, early checks, the tile through global
                     # placement, floorplan checks, the four-state reset check
    make tile        # tile through detailed placement, with its picture
    make array       # top through detailed placement, with its picture
    make tile-final  # tile to GDS and views (with the ECO stage)
    make array-final # top to GDS
    make own-checks  # every own check and its bad-input case
    make signoff     # both levels to GDS, signoff at each level, then the own checks
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`make signoff` has not been run whole from a clean checkout: the stages
were run one by one in this pass. The tile's back end took about 100
minutes on 8 threads with its ECO, the top's placement, scan, clock tree and
global routing about 60, and its detailed routing 37 on 10 threads. Flat timing
needs about 12 GB for each corner. `.ci/run` installs what CI needs and
calls `make ci`.
