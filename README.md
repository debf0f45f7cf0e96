# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array of the current RTL, run array-final-16](runs/array-final-16.png)

The design is **signed off** on the current RTL. `make CORES=8
ROUTE_CORES=14 signoff` started from a clean checkout of 73955bd on
2026-12-26 and laid out both levels from synthesis through the top's ECO
stage; it stopped at the top's touch-up, where one net had not been routed.
With that mended (d794ef1), `make signoff` went on in the same build
folder, where the content stamps rebuilt only the touch-up and the stages
after it, and ended without an error: the tile passed signoff_tile_19, the
top passed signoff_array_17 on its final database array-final-16 (setup
+11.2 ps at SS, hold +5.0 ps at FF), and every own check passed, flat
timing across the levels among them (skew 74.8 ps at SS and 66.7 ps at FF,
against 100 ps). No single uninterrupted `make signoff` of d794ef1 has run
(see "Status").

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
(array-final-16, signoff_array_17, flat-final-16), unless a row names
another run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.9 ps at SS, hold +8.9 ps at FF, routed and extracted by `signoff` | tile-eco-14 (73955bd), signoff_tile_19 (d794ef1) |
| clock, top | as above | setup +11.2 ps at SS, hold +5.0 ps at FF, routed and extracted by `signoff` | array-final-16, signoff_array_17 (d794ef1) |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload on the RTL of 5ed5e0b (design-14) |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline); 42 after each of 19 `fo_ready` pauses, against the derived 43 | bench workload and backpressure on the RTL of 5ed5e0b (design-14) |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.2 ps at SS, 147.4 ps at FF | tile layout check on tile-eco-14 (seventeenth pass) |
| tile skew | 60 ps budget of the 100 ps | 59.3 ps at SS, 35.5 ps at FF | tile layout check on tile-eco-14 (seventeenth pass) |
| insertion delay to any tile flop | at most 595 ps | 563.5 ps at SS, 379.6 ps at FF, flat | flat-final-16 on array-final-16 |
| skew over all tile flops | at most 100 ps | 74.8 ps at SS, 66.7 ps at FF, flat | flat-final-16 on array-final-16 |
| stall to every tile clock-gate enable | within one cycle | setup +26.1 ps at SS, +414.7 ps at FF; hold +115.2 ps at FF, flat | flat-final-16 on array-final-16 |
| broadcast into the end columns | within one cycle | setup +42.9 ps (column 0) and +49.8 ps (column 5) at SS, hold +69.7 ps at FF over all tiles, flat | flat-final-16 on array-final-16 |
| setup over the whole design, flat | met | +20.9 ps at SS at `u_force_out/u_output_gate.icg_column_4_1/ENA`, +198.5 ps at FF; hold +10.1 ps at SS, +5.0 ps at FF; port budgets from the top's registers | flat-final-16 on array-final-16 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 81,540 placed after the clock tree and repair | tile-synth-2, signoff_tile_19 on tile-eco-14 |
| total cells | about 400,000 | 1,052,155: 12 x 81,525 in the tiles and 73,855 in the top | array layout check on array-final-16 |
| outline | about 1.5:1 | 694.656 x 478.656 um, 1.45:1 | array floorplan check on array-place-18 (73955bd) |
| tile utilization | 58% | 58.0% placed, 64% after the clock tree and hold repair | tile-eco-9; 64.2% in signoff_tile_19 on tile-eco-14 |
| channels | at most 12 um between tiles | 10.368 um between tiles; each SRAM's pin edge faces a channel of at least 12.096 um | array floorplan check on array-place-18 (73955bd) |
| SLVT share | at most 28% of cells | 0.4% over the array (4,385 of 1,052,155 cells), 0.4% in the tile | array and tile layout checks on array-final-16 and tile-eco-14 |
| layers | tile M1 to M5, top M1 to M7 | nothing above M5 in the tile; nothing above M7 in the top | tile-eco-14, array-final-16 |
| slew | at most 150 ps (SDC); clock pins 60 ps at TT | met at every corner (worst 134.8 ps at SS); clock pins 45.7 ps at TT | signoff_array_17 |
| pin sides | ID and load west, forces east, AXI and test south | as specified | array floorplan check on array-place-18 (73955bd) |
| static IR drop | 1% tile, 2% top | tile 0.19%; top 1.51% on VDD and 1.48% on VSS | signoff_tile_19, signoff_array_17 |
| power | no limit | top 282.3 mW at TT (SRAMs by the specification's figures); tile 18.0 mW at TT | signoff_array_17, signoff_tile_19 |
| make signoff | under 5.5 hours | 4 h 01 min from a clean checkout of release 1.0; for the current RTL, from a clean checkout in two makes (stopped at the touch-up and went on after its mend), 4 h 24 min of stage time on the machine of 2026-12-26 | release run of 59a94fc; seventeenth pass |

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
- the design, signed off on the current RTL and laid out from a clean
  checkout: `make signoff` from a clean checkout of 73955bd, gone on at
  d794ef1 after the touch-up's mend, ended without an error (seventeenth
  pass), with signoff_tile_19 and signoff_array_17 SIGNOFF PASS and every
  own check passing, flat timing's skew 74.8 ps at SS and 66.7 ps at FF and
  insertion delay 563.5 ps at SS among them;
- the tile, signed off again in the thirteenth pass (signoff_tile_12 and,
  on c565081, signoff_tile_13), in the fifteenth (signoff_tile_14 on
  97ab25b, signoff_tile_15 on b1958f4, signoff_tile_16 on 942762a), in
  the sixteenth (signoff_tile_17 on cecccfd) and in the seventeenth
  (signoff_tile_18 on 73955bd, signoff_tile_19 on d794ef1): SIGNOFF PASS
  each time, same figures as release 1.0;
- the hand-off views of both levels (`make views`) and their read-back,
  written from the signed-off databases by the seventeenth pass's `make
  signoff`;
- own checks, each seen to fail on its bad input: the floorplan checks of
  both levels (the array's ran by hand on array-place-13, and `make
  signoff` now runs it), scan shift simulation through every chain at both
  levels, tile insertion delay, skew, SLVT share and layers, the top's SLVT
  share and layers, flat timing across the levels, a four-state Icarus
  reset check at both levels, and a reset crossing check on the top's RTL;
- CI (`.ci/run` with an empty HOME on fresh clones of 7e2a078, 2,256 s,
  of 16a0121, 2,113 s, of da61009, with the routing-marker case, 2,075 s,
  of b1958f4, with the bench's new pauses, 2,297 s, of b469b64, 2,227 s,
  and of c081621, the signed-off state with the touch-up's mend, 1,675 s,
  each exit status 0).

Open (each miss stands in `signoff/pending` with its figure):
- no single uninterrupted `make signoff` of the current flow has run from a
  clean checkout. The seventeenth pass's, from a clean checkout of
  73955bd, stopped at the top's touch-up (array-touch-8): the tile taps'
  step had made a net before the incremental global router started, the
  net had no guides, and the detailed route left it without a wire. The
  mend (d794ef1) makes such nets again under the router and stops the
  stage before the detailed route if a net to route has no guides; `make
  signoff` then went on in the same build folder. Its stages took 4 h 24
  min in all on the machine of 2026-12-26 (00:28 to 03:11 through the ECO
  stage, then 03:54 to 05:35 from the touch-up; 5 h 07 min of wall time
  with the failed touch-up and its mend), under the 5.5 hours asked, but
  as the sum of two makes;
- when `make signoff`'s first phase fails on the top, its second phase
  builds the top's final database again twice at once on one build folder
  (the top's sign-off and the own checks' own `make` both depend on it);
  seen on the seventeenth pass and stopped by hand;
- the ECO stage's balance (`array_clock.tcl`, `balance_taps`) times a delay
  buffer that it puts ahead of a clock pin on a routed net without that
  net's wire, since the read extraction does not have the buffer's pin: it
  left tile 1's tap late again in the seventeenth pass (373.7 ps on the
  re-routed top against a mean of 340.7 ps over the tile clock pins), and
  the touch-up brought it to the mean (338.3 ps). The spine taps and
  register leaves that the ECO balance pads have no such step;
- the flow's repair before routing sees long spine paths about 60 ps
  better than the routed wires do (the drain path of array-route-14 read
  +33.9 ps on placement estimates after global route and -26.2 ps
  routed); in the seventeenth pass the ECO stage's repair estimated -9.4
  ps at SS and the re-routed top read -9.7 ps, which the touch-up mended
  (+11.7 ps estimated, +11.2 ps in the final report; `signoff` reads
  +11.2 ps). The global route stage does not yet take surplus hold
  buffers out (tried by hand on array-groute-24, not routed);
- the top's timing with the tile views read paths into the tiles within
  13 ps of flat timing on the twelfth pass's databases, and that gap is not
  traced; the tree builder's long-wire repair still buffers the trunk's
  centre and west line nets;
- the touch-up's route can meet DRT-1231 at unchanged scan flops beside
  new cells, although those are legalized with a free site on each side;
  a failed detailed route leaves the database without most of its wires,
  so each attempt starts from the touch-up's unrouted database with the
  cells named before cleared (in the fifteenth and sixteenth passes the
  first attempt stopped at `u_force_out/g_entry[8].value[21]/SE` and the
  second routed clean; in the seventeenth the first routed clean);
- the integration notes (`doc/integration.rst`) give release 1.0's
  layout (array-final-10), not the signed-off layout of the current RTL;
  its pin maps, port timing, power and drop figures have not been written
  again from array-final-16;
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

The passes after release 1.0 (tenth to seventeenth) and the earlier ones are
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

On the current flow, `make CORES=8 ROUTE_CORES=14 signoff` from a clean
checkout of 73955bd ran both levels through the top's ECO stage in 2 h 43
min on the machine of 2026-12-26 (the tile to GDS in 76 minutes, the top's
detailed route 33 minutes) and stopped at the touch-up; at d794ef1 it went
on from the touch-up to the end in 1 h 41 min (the top's `signoff` run
75 minutes, its drc 4,506 s on 8 jobs).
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
