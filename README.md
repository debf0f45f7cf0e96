# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array after detailed routing, run array-route-2](runs/array_final_2.png)

The design is **not signed off**. The tile is routed to GDS and its whole
`signoff` run ends SIGNOFF PASS (27 checks pass, the rest not applicable;
run signoff_tile_4 on the GDS file that the changed GDS script wrote again,
with the same shapes).
The top was rebuilt in a second pass after two RTL changes that reports
called for (see `doc/spec.rst`, section "RTL freeze"), with a new clock
structure and grid, and routed to GDS (run array-route-2). Its timing is
unrepaired, because the ECO stage's repair could not be routed in time
(run array-eco-1): it misses setup by 236.5 ps at SS, on the broadcast to
the far east tiles, and hold by 22.9 ps at FF. Its whole `signoff` run
(signoff_array_3) passed 18 checks, drc among them, and 7 more (lvs and
ir among them) failed only on pending rows that they had outgrown and passed
in a run of their own once the rows were removed; the rest is under Status.

## Targets and results

Figures come from the runs in `runs/runs.rst`: the tile's from its `signoff`
run on tile-eco-5 (commits 2830b63 to 843c977), the top's from array-cts-14
to array-route-2, its `signoff` run signoff_array_3 and its own checks on
the routed top (commits 2b33ec8 and after), the bench figures from the
workload run on the RTL of commit 7be3542.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.9 ps at SS, hold +8.9 ps at FF, routed and extracted by `signoff` | tile-eco-5 |
| clock, top | as above | setup −236.5 ps at SS, hold −22.9 ps at FF and −8.5 ps at TT, routed, extracted by `signoff`, not repaired | array-route-2, signoff_array_3 |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline) | bench workload |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.2 ps at SS, 147.4 ps at FF | tile-eco-5 |
| tile skew | 60 ps budget of the 100 ps | 59.3 ps at SS | tile-eco-5 |
| insertion delay to any tile flop | at most 595 ps | 579.1 ps at SS, 386.7 ps at FF, flat | flat timing on array-route-2 |
| skew over all tile flops | at most 100 ps | 98.3 ps at SS, 75.1 ps at FF, flat | flat timing on array-route-2 |
| stall to every tile clock-gate enable | within one cycle | setup −31.9 ps at SS (missed), +317.4 ps at FF; hold +132.5 ps at FF, flat | flat timing on array-route-2 |
| broadcast into the end columns | within one cycle | setup −182.6 ps (column 0) and −267.7 ps (column 5) at SS (missed), hold +101.7 ps at FF, flat | flat timing on array-route-2 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 81,540 placed after the clock tree and repair | tile-synth-2, tile-eco-5 |
| total cells | about 400,000 | 1,035,998 without fill and taps: 12 x 81,525 in the tiles and 57,698 in the top | array layout check on array-route-2 |
| outline | about 1.5:1 | 694.656 x 457.056 um, 1.52:1 | array-place-3 (floorplan unchanged since) |
| tile utilization | 58% | 58.0% placed, 64% after the clock tree and hold repair | tile-route-3 |
| channels | at most 12 um | 10.368 um between tiles, 12.096 um beside SRAMs | array-place-3 (floorplan unchanged since) |
| SLVT share | at most 28% of cells | 0.4% over the array (3,806 of 1,035,998 cells), 0.4% in the tile | array-route-2, tile-eco-5 |
| layers | tile M1 to M5, top M1 to M7 | nothing above M5 in the tile, nothing above M7 in the top | tile-eco-5, array-route-2 |
| pin sides | ID and load west, forces east, AXI south | as specified, floorplan check passes | array-place-3 (pin script unchanged since) |
| static IR drop | 1% tile, 2% top | tile 0.19%; top 1.51% on VDD and 1.47% on VSS | tile-eco-5, signoff_array_3 |
| power | no limit | tile 18.0 mW at TT, activity of the tile bench's pairs run | tile-eco-5 |

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and test plan
  (`doc/verification.rst`);
- the bit-exact model and its 25 tests against floating point;
- full RTL at full size, frozen at 31d1900 with two changes since, each
  with its report (`doc/spec.rst`, section "RTL freeze"); both testbenches
  pass (top: 12 runs, tile: 3 runs), with coverage (lines 100% at both
  levels, branches 96.2% tile and 98.1% top) and mutants at both levels
  under `signoff`; coverage runs in CI;
- tile: scan chains, clock tree, routing, ECO, GDS and views, whole `signoff` run SIGNOFF PASS;
- top (second pass): tile chain links in the RTL and the spine's scan
  segment stitched after placement (8 chains of 10,563 to 10,570 flops),
  column taps for the tiles and the spine, per-column clock gate copies,
  leaf balance and useful skew for the broadcast, a grid whose straps reach
  every rail, global and detailed routing without overflow or router
  markers, GDS with the tiles merged;
- in the top's whole `signoff` run signoff_array_3 (72 minutes on 8
  jobs): lock, size, design, structure, placement, bench, grid, coverage,
  gatesim, parasitics, power, corners, macros, exceptions, mutants,
  routing, drc and goals pass; crossings, equiv, rtl, constrained, sdc, lvs
  and ir, which failed in signoff_array_2, passed every item of their own
  and failed only on their stale pending rows; with the rows removed, a run
  of those seven checks (signoff_array_recheck) passes all seven;
- own checks, each seen to fail on its bad input: floorplan check, scan
  shift simulation through every chain at both levels (passing on the
  routed top), tile insertion delay, skew, SLVT share and layers, the top's
  SLVT share and layers, flat timing across the levels, and a four-state
  Icarus reset check at both levels; on the routed top the flat insertion
  delay and skew now pass;
- CI (`make ci`, 25 minutes from a fresh clone at commit 5d42727, exit 0).

Open (each in `signoff/pending`):
- top timing and electrical rules, unrepaired after the clock tree stage:
  setup −236.5 ps at SS on the broadcast to tile 11, hold −22.9 ps at FF
  on scan links into the broadcast unit, 1,363 pins over the 150 ps slew
  cap (`nbe_array:slack:*`, `nbe_array:electrical:slew/*`). The ECO stage
  repaired the routed top to an estimated −25.2 ps in seven minutes, but
  its incremental global route of the 10,351 changed nets did not finish in
  45 minutes (run array-eco-1), so the final stage reads the routed
  database;
- one port register 59.9 ps from the mean clock arrival (limit 47.1 ps) and
  clock-pin slew up to 249.8 ps at TT at 32 pins (`nbe_array:clocks:*`);
- flat timing: stall setup −31.9 ps and broadcast setup −267.7 ps at SS,
  hold −23.8 ps at FF (`flat_timing`);
- signoff_array_3's verdict is SIGNOFF FAIL: besides the open items above
  and the stale rows, `levels` failed because the tile's GDS had been
  written again by the changed GDS script (same shapes, new file) and no
  tile run had judged it (the tile's run signoff_tile_4 then passed on it,
  and a levels-only run of the top passes), and `record` stops because no
  whole run of the top has been made with `--record`
  (`nbe_array:record:*`);
- `make signoff` has not been run whole from a clean checkout;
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
    make array-final # top to GDS (from the routed database)
    make array-eco   # the top's ECO stage, repair and reroute (did not finish, see Status)
    make own-checks  # every own check and its bad-input case
    make signoff     # both levels to GDS, signoff at each level, then the own checks
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`make signoff` has not been run whole from a clean checkout: the stages
were run one by one. The tile's back end took about 100 minutes on 8
threads with its ECO (first pass). In the top's second pass, synthesis to
detailed placement took about 25 minutes on 4 threads, the scan and clock
tree stages about 25 on 8, global routing about 20 on 6 and detailed
routing 28 on 14; its ECO stage (`make array-eco`) is not part of
`array-final` until its routing step is replaced. Flat timing needs about
12 GB for each corner, and the top's `signoff` run spends most of its time
in drc (644 windows). `.ci/run` installs what CI needs and
calls `make ci`.
