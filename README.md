# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array of the current RTL, run array-final-15](runs/array_final_16.png)

The design is **signed off** on the current RTL. `make CORES=8
ROUTE_CORES=14 signoff` at cecccfd ended without an error on 2026-12-25:
the tile passed signoff_tile_17, the top passed signoff_array_16 on its
final database array-final-15 (setup +5.0 ps at SS, hold +5.0 ps at FF),
and every own check, flat timing across the levels among them, passed.
That run went on from the build folder of the fifteenth pass, which laid
the top of the current RTL out from synthesis; the sixteenth pass ran its
touch-up again, which now brings the tile clock taps to their mean
(`runs/array_back_end.rst`, "Sixteenth pass"). No whole `make signoff` of
the current RTL has run from a clean checkout (see "Status").

Release 1.0 is commit 59a94fc, tagged `v1.0` (release notes in
`doc/release.rst`), of the RTL before the mends below. Its whole `make
CORES=8 ROUTE_CORES=14 signoff` ran from a clean checkout on 2026-12-23 in
4 h 01 min; both levels ended SIGNOFF PASS, and flat timing missed setup
over the whole design by 5.9 ps at SS, so that run exited with status 2.

Since release 1.0 the top's RTL has five mends (specification, "RTL
freeze"). Four were made as one change (commit 0f955ee): the FIFO cause of
the stall holds until the FIFO is down to the drain room, a run that ended
just before a core reset still counts, a load word taken at a reset's first
edge is written, and the registers on `cfg_clk` see the core reset through
two flops on `clk` held until a `cfg_clk` edge has seen them. The fifth
(commit 97ab25b) raises the FIFO cause whenever the FIFO holds more than
the drain room plus one record, so that a short `fo_ready` pause can no
longer leave records queued ahead of a dense stream. The tile is unchanged.
The layout figures in the table are those of the signed-off layout
(array-final-15, signoff_array_16, flat-final-15), unless a row names
another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.9 ps at SS, hold +8.9 ps at FF, routed and extracted by `signoff` | tile-eco-13, signoff_tile_17 (cecccfd) |
| clock, top | as above | setup +5.0 ps at SS, hold +5.0 ps at FF, routed and extracted by `signoff` | array-final-15, signoff_array_16 (cecccfd) |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload on the RTL of 5ed5e0b (design-14) |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline); 42 after each of 19 `fo_ready` pauses, against the derived 43 | bench workload and backpressure on the RTL of 5ed5e0b (design-14) |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.2 ps at SS, 147.4 ps at FF | tile layout check on tile-eco-13 (sixteenth pass) |
| tile skew | 60 ps budget of the 100 ps | 59.3 ps at SS, 35.5 ps at FF | tile layout check on tile-eco-13 (sixteenth pass) |
| insertion delay to any tile flop | at most 595 ps | 561.5 ps at SS, 381.7 ps at FF, flat | flat-final-15 on array-final-15 |
| skew over all tile flops | at most 100 ps | 74.4 ps at SS, 70.5 ps at FF, flat | flat-final-15 on array-final-15 |
| stall to every tile clock-gate enable | within one cycle | setup +1.5 ps at SS, +404.7 ps at FF; hold +116.6 ps at FF, flat | flat-final-15 on array-final-15 |
| broadcast into the end columns | within one cycle | setup +49.3 ps (column 0) and +30.5 ps (column 5) at SS, hold +70.8 ps at FF over all tiles, flat | flat-final-15 on array-final-15 |
| setup over the whole design, flat | met | +1.5 ps at SS at `g_tile[0].u_tile/stage_gate[1].gate.icg/ENA`, +200.6 ps at FF; hold +8.2 ps at SS, +5.0 ps at FF; port budgets from the top's registers | flat-final-15 on array-final-15 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 81,540 placed after the clock tree and repair | tile-synth-2, signoff_tile_17 on tile-eco-13 |
| total cells | about 400,000 | 1,052,073: 12 x 81,525 in the tiles and 73,773 in the top | array layout check on array-final-15 |
| outline | about 1.5:1 | 694.656 x 478.656 um, 1.45:1 | array floorplan check on array-place-13 (0f955ee) |
| tile utilization | 58% | 58.0% placed, 64% after the clock tree and hold repair | tile-eco-9; 64.2% in signoff_tile_17 on tile-eco-13 |
| channels | at most 12 um between tiles | 10.368 um between tiles; each SRAM's pin edge faces a channel of at least 12.096 um | array floorplan check on array-place-13 (0f955ee) |
| SLVT share | at most 28% of cells | 0.4% over the array (4,391 of 1,052,073 cells), 0.4% in the tile | array and tile layout checks on array-final-15 and tile-eco-13 |
| layers | tile M1 to M5, top M1 to M7 | nothing above M5 in the tile; nothing above M7 in the top | tile-eco-13, array-final-15 |
| slew | at most 150 ps (SDC); clock pins 60 ps at TT | met at every corner (worst 146.0 ps at SS); clock pins 45.0 ps at TT | signoff_array_16 |
| pin sides | ID and load west, forces east, AXI and test south | as specified | array floorplan check on array-place-13 (0f955ee) |
| static IR drop | 1% tile, 2% top | tile 0.19%; top 1.51% on VDD and 1.48% on VSS | signoff_tile_17, signoff_array_16 |
| power | no limit | top 282.2 mW at TT (SRAMs by the specification's figures); tile 18.0 mW at TT | signoff_array_16, signoff_tile_17 |
| make signoff | under 5.5 hours | 4 h 01 min from a clean checkout of release 1.0; for the current RTL not run whole from a clean checkout, about 6 h 2 min by the fifteenth and sixteenth passes' stage times on the machine of 2026-12-25 | release run of 59a94fc; fifteenth and sixteenth passes |

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`), test plan
  (`doc/verification.rst`), integration notes (`doc/integration.rst`) and
  release notes (`doc/release.rst`);
- the bit-exact model and its tests; full RTL at full size, frozen at
  31d1900 with six changes since, each with its reason (specification,
  "RTL freeze"); on the RTL of 5ed5e0b `signoff`'s lock, design, bench,
  coverage and mutant checks pass for the top (run design-14), and the
  mutant check leaves only the two survivors the test plan argues
  ("Mutants");
- the design, signed off on the current RTL: `make signoff` at cecccfd
  ended without an error (sixteenth pass, going on from the fifteenth
  pass's build folder), with signoff_tile_17 and signoff_array_16 SIGNOFF
  PASS and every own check passing, flat timing's skew 74.4 ps at SS and
  70.5 ps at FF and insertion delay 561.5 ps at SS among them;
- the tile, signed off again in the thirteenth pass (signoff_tile_12 and,
  on c565081, signoff_tile_13), in the fifteenth (signoff_tile_14 on
  97ab25b, signoff_tile_15 on b1958f4, signoff_tile_16 on 942762a) and in
  the sixteenth (signoff_tile_17 on cecccfd): SIGNOFF PASS each time, same
  figures as release 1.0;
- the hand-off views of both levels (`make views`) and their read-back,
  written from the signed-off databases by the sixteenth pass's `make
  signoff`;
- own checks, each seen to fail on its bad input: the floorplan checks of
  both levels (the array's ran by hand on array-place-13, and `make
  signoff` now runs it), scan shift simulation through every chain at both
  levels, tile insertion delay, skew, SLVT share and layers, the top's SLVT
  share and layers, flat timing across the levels, a four-state Icarus
  reset check at both levels, and a reset crossing check on the top's RTL;
- CI (`.ci/run` with an empty HOME on fresh clones of 7e2a078, 2,256 s,
  of 16a0121, 2,113 s, of da61009, with the routing-marker case, 2,075 s,
  of b1958f4, with the bench's new pauses, 2,297 s, and of b469b64, the
  signed-off state, 2,227 s, each exit status 0).

Open (each miss stands in `signoff/pending` with its figure):
- a whole `make signoff` of the current RTL from a clean checkout has not
  run: the sixteenth pass's went on from the fifteenth pass's build folder
  at the ECO stage's re-routed top. By the two passes' stage times a whole
  run takes about 6 h 2 min on the machine of 2026-12-25, over the 5.5
  hours asked (the top's detailed route took 82 minutes, the ECO stage's
  repair and re-route 66, the touch-up 47 with its retried route, and the
  top's sign-off 117);
- the ECO stage's balance (`array_clock.tcl`, `balance_taps`) times a delay
  buffer that it puts ahead of a clock pin on a routed net without that
  net's wire, since the read extraction does not have the buffer's pin: on
  the fifteenth pass it left tile 1's tap 37.2 ps after the mean of the tile
  clock pins (flat skew 103.1 ps at SS on array-final-14). The touch-up now
  brings the tile taps to their mean on the re-routed top's extraction;
  the spine taps and register leaves that the ECO balance pads have no such
  step;
- the flow's repair before routing sees long spine paths about 60 ps
  better than the routed wires do (the drain path of array-route-14 read
  +33.9 ps on placement estimates after global route and -26.2 ps
  routed); with the surplus hold buffers out, the fifteenth pass's ECO
  re-route lost 2.7 ps against its repair (-10.7 ps estimated, -8.0 ps
  re-routed), and the touch-up 10.9 ps in both of its runs (+8.0 ps
  estimated, -2.9 ps in the final report, at the ID input's clock gate
  `u_id_in/u_index_gate.icg`, which the touch-up's clock-gate step did not
  move, since it had more than the step's 15 ps on the touch-up's input;
  `signoff` reads the top's worst setup as +5.0 ps at SS). The global route
  stage does not yet take surplus hold buffers out (tried by hand on
  array-groute-24, not routed);
- the top's timing with the tile views read paths into the tiles within
  13 ps of flat timing on the twelfth pass's databases, and that gap is not
  traced; the tree builder's long-wire repair still buffers the trunk's
  centre and west line nets;
- the touch-up's route still meets DRT-1231 at unchanged scan flops beside
  new cells, although those are legalized with a free site on each side;
  a failed detailed route leaves the database without most of its wires,
  so each attempt now starts from the touch-up's unrouted database with
  the cells named before cleared (in the fifteenth and sixteenth passes
  the first attempt stopped at `u_force_out/g_entry[8].value[21]/SE` and
  the second routed clean);
- the integration notes (`doc/integration.rst`) give release 1.0's
  layout (array-final-10), not the signed-off layout of the current RTL;
  its pin maps, port timing, power and drop figures have not been written
  again from array-final-15;
- the reset crossing check reads structure only; no simulation with delays
  has swept a reset pin across a `cfg_clk` edge;
- the net `clone_1_u_regs/u_table_gate.icg`, whose name holds a slash,
  loses its extracted parasitics when the flow's own sessions read the
  SPEF (OpenSTA STA-1650), so the flow times that one clock-gate net
  without wire; `signoff` reads the layout flat and does not depend on it;
- the tile's skew is 59.3 ps against its 60 ps budget, and its 10,376 hold
  buffers (13% of its cells) sit mostly on scan links;
- with `test_mode` high the reset pins reach the logic without their
  synchronizers, so a reset must be held low across two consecutive `clk`
  edges (specification, "Reset pulse width");
- 30 mask entries (60 launch register bits over the six column copies)
  that the member rule hides can be reached by no test (test plan, "What
  is not covered");
- the design is about 2.6 times the planned cell count (specification,
  "Sizing record");
- the SRAM models have a typical view only and no layout, so every path
  through an SRAM, the power and the IR drop are estimates.

The passes after release 1.0 (tenth to sixteenth) and the earlier ones are
in `runs/array_back_end.rst` and `runs/runs.rst`.

## Use

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
in `$FLOW_HOME` with the ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and `tclsh`.

    make ci          # the test command: model tests, signoff design, bench, coverage and
                     # mutant checks at both levels, early checks, the tile through global
                     # placement, the tile's floorplan check, the four-state reset check
                     # the reset crossing check and the touch-up's routing-marker check
    make tile        # tile through detailed placement, with its picture
    make array       # top through the drain placement and detailed placement, with its picture
    make tile-final  # tile to GDS and views (with the ECO stage)
    make array-eco   # the top's ECO stage: repair on extracted parasitics, full re-route
    make array-touch # touch-up of the ECO stage's re-routed top: last repairs, changed nets routed again
    make array-trim  # trim of the re-routed top (tile taps by flat timing, repair, full re-route),
                     # left out of the flow unless ARRAY_TOUCH_SOURCE=10_trim; last run at
                     # 8a96529 (array-trim-13)
    make array-final # top to GDS (from the touch-up's database)
    make own-checks  # every own check and its bad-input case
    make array-floorplan-check   # the placed top against the floorplan targets
    make views       # hand-off views of both levels in build/handoff: GDS, abstract, slow,
                     # typical and fast timing models, netlists, SPEF and each mode's SDC
    make views-check # reads every view back; views-check-case fails on damaged views
    make signoff     # both levels to GDS, signoff at each level, then the own checks
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`make signoff` ran whole from a clean checkout of 59a94fc (release 1.0)
in 4 h 01 min on the machine of 2026-12-23 (15 cores, `make CORES=8
ROUTE_CORES=14 signoff`): the tile to GDS in 62 minutes beside the top's
placement, then the top's clock tree, global route, detailed route
(22 minutes), ECO stage, trim and touch-up with their routes to GDS, then
the top's `signoff` run (drc 48 minutes on 8 jobs) beside the own checks.
Stages depend on the content of their inputs, so a build folder kept from
an unfinished run lets `make signoff` of the same content go on from the
last stage written.
`make signoff` records each level's figures in `runs/signoff.csv`
(`SIGNOFF_RECORD=` leaves them). Flat timing needs about 12 GB for each
corner.
`.ci/run` installs what CI needs and calls `make ci`.
