# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array after detailed routing, run array-final-4](runs/array_final_4.png)

The design is **not signed off**. The tile is routed to GDS and its whole
`signoff` run ends SIGNOFF PASS (signoff_tile_5: 26 checks pass, the rest
not applicable); the tile did not change in this pass.
The top was rebuilt in a fourth pass from its floorplan on (see
`runs/array_back_end.rst`, "Fourth pass"): the spine is now 129.6 um tall
(22.8 um channels beside the SRAM row instead of 12 um), which took the
global route's overflow after three congestion iterations from 1,003 edges
to 10 and the global route stage to no overflow in 3 minutes of routing
instead of 26 extra iterations; the west clock line now runs in the channel
north of the SRAM row and its tile taps at the spine centre off the SRAMs,
so it kept its tracks (tile taps within 36 ps after global route, against
710 ps for 380 ps in the third pass). The routed top (array-route-4,
array-final-4) has no router markers but still misses timing, since nothing
repairs it after the clock tree stage: in its whole `signoff` run with
`--record` (signoff_array_5) setup misses by 232.1 ps at SS at
`scan_out[4]`, against its functional-mode budget, hold by 42.8 ps at SS
and 34.9 ps at FF, 363 pins miss the 150 ps slew limit at SS in the
functional mode, and three clock items miss, each on its pending row. Flat timing
puts the latest tile flop 625.0 ps after the port at SS (894.6 ps in the
third pass) and the stall now meets setup. The static drop now meets its
limit (1.94% on VDD). The run passes 25 checks, drc and lvs among them, and
its verdict is SIGNOFF FAIL: ir failed only on a stale pending row (see
Status).

The picture shows far fewer signals over the west tiles than the third
pass's (runs/array_final_3.png).

## Targets and results

Figures come from the runs in `runs/runs.rst`: the tile's from its `signoff`
run signoff_tile_5 on tile-eco-6 (built at commit b880621, whose tile
sources are those of tile-eco-5), the top's from array-place-7 to
array-final-4 (commit 581c4b6, whose top scripts and settings are those of
40db674; routed and finished at 0ef5cea), its `signoff` run
signoff_array_5 and its own checks on array-final-4, the bench figures from
the bench run of commit c27ed9f.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.9 ps at SS, hold +8.9 ps at FF, routed and extracted by `signoff` | tile-eco-6, signoff_tile_5 |
| clock, top | as above | setup −232.1 ps at SS (at `scan_out[4]`, functional-mode budget), −75.0 ps at TT; hold −42.8 ps at SS and −34.9 ps at FF; routed, extracted by `signoff`, not repaired after the clock tree stage | array-final-4, signoff_array_5 |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline) | bench workload |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.2 ps at SS, 147.4 ps at FF | tile layout check on tile-eco-6 |
| tile skew | 60 ps budget of the 100 ps | 59.3 ps at SS, 35.5 ps at FF | tile layout check on tile-eco-6 |
| insertion delay to any tile flop | at most 595 ps | 625.0 ps at SS (missed), 417.3 ps at FF, flat | flat timing on array-final-4 |
| skew over all tile flops | at most 100 ps | 112.9 ps at SS (missed), 80.7 ps at FF, flat | flat timing on array-final-4 |
| stall to every tile clock-gate enable | within one cycle | setup +3.0 ps at SS, +408.0 ps at FF; hold +125.7 ps at FF, flat | flat timing on array-final-4 |
| broadcast into the end columns | within one cycle | setup −44.5 ps (column 0, missed) and +86.6 ps (column 5) at SS, hold +49.6 ps at FF over all tiles, flat | flat timing on array-final-4 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 81,540 placed after the clock tree and repair | tile-synth-2, tile-eco-6 |
| total cells | about 400,000 | 1,059,699 without fill and taps: 12 x 81,525 in the tiles and 81,399 in the top | array layout check on array-final-4 |
| outline | about 1.5:1 | 694.656 x 478.656 um, 1.45:1 (the spine raised to 129.6 um) | array-place-7 |
| tile utilization | 58% | 58.0% placed, 64% after the clock tree and hold repair | tile-eco-6 |
| channels | at most 12 um between tiles | 10.368 um between tiles, 12.096 um between SRAM pairs; the spine's channels beside the SRAM row are 22.8 um | array-place-7 |
| SLVT share | at most 28% of cells | 0.4% over the array (4,175 of 1,059,699 cells), 0.4% in the tile | array-final-4, tile-eco-6 |
| layers | tile M1 to M5, top M1 to M7 | nothing above M5 in the tile; nothing above M7 in the top | tile-eco-6, array-final-4 |
| pin sides | ID and load west, forces east, AXI south | as specified | array-place-7 (pin script unchanged) |
| static IR drop | 1% tile, 2% top | tile 0.19%; top 1.94% on VDD and 1.67% on VSS, at the column 1 tile tap | tile-eco-6, signoff_array_5 |
| power | no limit | tile 18.0 mW at TT, activity of the tile bench's pairs run | tile-eco-6 |

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`) and test plan
  (`doc/verification.rst`);
- the bit-exact model and its tests against floating point, with a test
  that every mask bit of the streamed atom decides a pair force in every
  column of tiles;
- full RTL at full size, frozen at 31d1900 with two changes since, each
  with its report (`doc/spec.rst`, section "RTL freeze"); both testbenches
  pass (top: 16 items, tile: 6 items in `signoff`), with coverage and mutants at both levels
  under `signoff`; coverage runs in CI; the top's surviving mutant on a
  column's launch mask bit is now killed by the bench's `masks` case;
- tile: scan chains, clock tree, routing, ECO, GDS and views, whole
  `signoff` run SIGNOFF PASS (signoff_tile_5), and its own checks (scan
  shift simulation, layout check, each failing on its bad input);
- top (fourth pass): a 129.6 um spine whose channels beside the SRAM row
  carry the west columns' traffic (global route without overflow in 3
  minutes of routing, array-groute-10), the west clock line in the channel
  north of the row with its tile taps at the spine centre off the SRAMs
  (the line kept its tracks), a balance that follows no tile tap more than
  25 ps past the clock tree stage's latest, scan chains (8 chains of 11,071
  to 11,078 flops), detailed route without markers (array-route-4), GDS
  with the tiles merged (array-final-4);
- in the top's whole `signoff` run with `--record` (signoff_array_5, 8
  jobs), lock, size, structure, design, placement, equiv, bench, crossings,
  grid, coverage, gatesim, parasitics, corners, power, macros, rtl,
  mutants, exceptions, constrained, sdc, lvs, routing, drc (7,061 s, the
  last to end), levels and goals pass, 25 in all;
- own checks, each seen to fail on its bad input: floorplan check, scan
  shift simulation through every chain at both levels, tile insertion
  delay, skew, SLVT share and layers, the top's SLVT share and layers, flat
  timing across the levels, and a four-state Icarus reset check at both
  levels;
- CI (`make ci`, 39 minutes from a fresh clone at commit 89a9e5e with an
  empty HOME, ending without error, on a machine running other jobs). It
  has not been run since the spine changed; the tile's floorplan check that
  it runs passed on the unchanged tile, and the top's floorplan check
  passed on array-place-7 (spine 129.60 um, channels between tiles 10.368
  um, SRAM pin edges facing channels of at least 12.096 um).

Open (each in `signoff/pending`):
- signoff_array_5 ends SIGNOFF FAIL: slack, clocks and electrical are open on their rows
  (`nbe_array:slack:*`, `nbe_array:clocks:*`,
  `nbe_array:electrical:slew/*`); ir failed, although both rails now meet
  the 2% limit (1.94% on VDD, 1.67% on VSS at the column 1 tile tap), on
  its third item, since the VDD row from signoff_array_4 was still on the
  list that the run read; the row has been taken off since, and `signoff
  run --only ir` into a folder of its own then passed both items (1,431
  s), which is a partial run and signs nothing off;
- the top's ECO stage (`make array-eco`, repair on extracted parasitics and
  full re-route) has not been run on a routed top, so nothing repairs the
  top after its clock tree stage: the final stage reads the routed
  database. In array-final-4 the stage's own extraction reads setup
  −251.8 ps at SS at `scan_out[4]` (functional-mode output budget; the
  chain ends lie far from their ports, 433 ps of slew there) and hold
  −37.0 ps at FF, with 362 pins over the 150 ps slew limit;
- the stall register, led by 150 ps, missed setup by 99.8 ps at global
  route at the launch-register gates of columns 4 and 5, 340 um away
  (array-groute-10). A lead of 250 ps (array-cts-20) left the atom-load
  ports worse (−130.2 ps) and was taken back;
- the clock reaches the tile clock pins about 450 ps after the port at SS
  (tiles' flops about 700 ps against the 595 ps budget): every tile tap is
  padded to that of column 0, behind 224 um of wire from the centre and two
  repeaters. The spine taps are padded with BUFx4f chains and the west
  ports' registers hang on the wire-heavy west line, which scale
  differently between corners (port registers 95 ps early at SS and 68 ps
  late at FF against the port budgets' reference in array-cts-20). A trunk
  balanced by wire length, with wide wires on M6 and M7, is the next step;
- flat timing (`flat_timing`, on array-final-4): insertion delay 625.0 ps
  at SS (limit 595 ps; 417.3 ps at FF), skew 112.9 ps at SS (limit 100 ps;
  80.7 ps at FF), broadcast setup −44.5 ps into column 0 at SS, setup
  −260.7 ps at SS (`scan_out[4]`) and hold −42.8 ps at SS and −34.9 ps at
  FF over the whole design; the stall now meets setup (+3.0 ps at SS).
  In the third pass (array-final-3) these were 894.6 ps, 108.4 ps,
  −267.4 ps and −152.5 ps for the stall;
- `make signoff` has not been run whole in one command: in this session
  every stage ran from an empty build folder, the tile and the top side by
  side (times under Use);
- the tile's skew is 59.3 ps against its 60 ps budget, and its 10,376 hold
  buffers (13% of its cells) sit mostly on scan links;
- a reset of one edge with `test_mode` high trips the top's check on the
  tiles' valid bits (see `doc/verification.rst`);
- 30 mask entries (60 launch register bits over the six column copies)
  that the member rule hides can be reached by no test (see
  `doc/verification.rst`, "What is not covered");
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
    make array-eco   # the top's ECO stage, repair and full re-route (not yet run, see Status)
    make own-checks  # every own check and its bad-input case
    make signoff     # both levels to GDS, signoff at each level, then the own checks
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`make signoff` has not been run whole in one command. In the third pass
every stage ran from an empty build folder on this machine (15 cores), the
tile and the top side by side: the tile to GDS and views in 129 minutes
(`make CORES=8 ROUTE_CORES=12 tile-final`), the top through the scan stage
in 19 minutes on 4 threads, which needs only the tile's clock tree stage.
In the fourth pass the top, from its floorplan, took 21 minutes to the scan
stage on 6 threads, 17 minutes for the clock tree stage, 17 minutes
for the global route stage on 8 threads (most of it pin access), 57 minutes
of detailed routing on 14 threads and 8 minutes for the final stage with
GDS and picture. The tile's `signoff` run took 36 minutes on 4 jobs, the
top's about two hours on 8 jobs, most of it in drc. `make array-eco`
(repair on extracted parasitics, then the whole top routed again) has not
been run; `array-final` reads the routed top. Flat timing needs about 12 GB
for each corner.
The tile's build targets were marked up to date with `make -t` after the
spine changed in `flow/settings.tcl`: the tile's floorplan stage, run again
with the new setting, wrote a byte-identical database (see
`runs/array_back_end.rst`, "Fourth pass").
`.ci/run` installs what CI needs and calls `make ci`.
