# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array of release 1.0, run array-final-10](runs/array_final_10.png)

Release 1.0 is commit 59a94fc, tagged `v1.0` (release notes in
`doc/release.rst`). Its whole `make CORES=8 ROUTE_CORES=14 signoff` ran from
a clean checkout on 2026-12-23, 07:07 to 11:08 UTC, in 4 h 01 min on this
machine (15 cores). Both levels end **SIGNOFF PASS**: the tile in
signoff_tile_8 (tile-eco-9, 27 checks pass) and the top in signoff_array_10
(array-final-10, 29 checks pass, setup +6.5 ps at SS, hold +5.0 ps at FF).
The own checks pass except flat timing, which misses setup over the whole
design by 5.9 ps at SS on an atom-load port path (below), so `make signoff`
exits with status 2 and the design as a whole is **not signed off**. Every
figure below comes from that run unless its row names another
(`runs/array_back_end.rst`, "Release run").

Since release 1.0, flat timing counts the top's port budgets from the top's
own registers, as the specification ("Top port budgets") and sign-off count
them, where it had counted them from the mean of every flop of the flat
netlist (commit 67f27ad). On release 1.0's databases (run flat-ref-1) every
flat item then passes, setup over the whole design +1.2 ps at SS.

The tenth pass, `make CORES=8 ROUTE_CORES=14 signoff` from a clean
checkout of 67f27ad on 2026-12-23, 13:18 to 17:17 UTC (3 h 59 min), did
not repeat release 1.0's layout: the top's detailed route placed other
wires from track assignment on, and every later stage followed them. The
tile again ended **SIGNOFF PASS** (signoff_tile_9, tile-eco-10, same
figures). The top ended **SIGNOFF FAIL** (signoff_array_11, array-final-11):
28 checks pass, setup +12.2 ps at SS and hold +5.0 ps at FF, but one pin,
`u_bcast/place72081/A`, is at 163.5 ps against the 150 ps slew limit at SS.
Flat timing on array-final-11 misses setup over the whole design by 1.5 ps
at SS at `u_force_out/drain_force[5]`, a path from a tile's force output;
every other own check passes.

The eleventh pass, `make CORES=8 ROUTE_CORES=14 signoff` from a clean
checkout of 92b4873 on 2026-12-23, 18:37 to 23:17 UTC (4 h 40 min), wrote
the tile's slow view with a 100 ps clock edge at the pin and let the
touch-up split nets that stayed over the slew limit on their routed wire
(commit ab98d49). The tile again ended **SIGNOFF PASS** (signoff_tile_10).
The top ended **SIGNOFF FAIL** (signoff_array_12, array-final-12): 27
checks pass, setup is -5.0 ps at SS on 2 endpoints (`fo_ready` into
`u_force_out/u_output_gate.icg_column_4_1`) and one pin, `place61851/A`,
is at 151.8 ps against the 150 ps slew limit. Flat timing fails at SS on
the broadcast (-25.9 ps into column 5) and the stall (-8.1 ps): with the
slowest tile's edge in the view, the top's timing reads paths into the
tiles up to 15 ps better than flat, where the ideal edge had read paths out
of them 14 ps better. Every other own check passes. The three misses stand
in `signoff/pending`. CI (`.ci/run` on a fresh clone of 92b4873 with an
empty HOME) took 1,245 s, exit status 0. The
table below keeps release 1.0's figures (commit 59a94fc), the one whole run
in which both levels passed sign-off; `runs/array_back_end.rst`, "Tenth
pass" and "Eleventh pass", has the runs of 67f27ad and 92b4873.

The twelfth pass (commit 66949c1) gives each tile clock pin a tap of its
own beside the pin and writes each tile view with the edge that this tap
gives at the pin in its corner. Its whole `make CORES=8 ROUTE_CORES=14
signoff` from a clean checkout of 329566d started on 2026-12-24 at 00:27
UTC; detailed routing took about twice as long on this session's machine,
so the run was stopped in the top's trim stage at 06:24 UTC, to land the
session, and gave **no top sign-off verdict**. The tile again ended **SIGNOFF PASS**
(signoff_tile_11, same figures). Every tile pin saw 15.1 ps at SS (tile 1
19.3 ps) instead of 49.6 to 98.4 ps. Flat timing on the re-routed top,
before the trim (array-eco-12), passed the broadcast (+6.2 ps), insertion
(572.4 ps) and skew (81.6 ps), and missed the stall (-17.9 ps into tile 0)
and a top-only path (-30.5 ps). The top's timing with the views still read
paths into the tiles 23 to 43 ps better than flat: `write_timing_model`
leaves the derates out, and the top does not derate setup and hold arcs.
Commit 206efa0 folds the derates into the views' check values, which
brings the gap within 13 ps on the same databases; no whole run has used
it yet (`runs/array_back_end.rst`, "Twelfth pass"). CI (`.ci/run` on a
fresh clone of 329566d with an empty HOME) took 2,187 s beside the run,
exit status 0.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.9 ps at SS, hold +8.9 ps at FF, routed and extracted by `signoff` | tile-eco-9, signoff_tile_8 |
| clock, top | as above | setup +6.5 ps at SS, hold +5.0 ps at FF, routed and extracted by `signoff` | array-final-10, signoff_array_10 |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload in signoff_array_10 |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline) | bench workload in signoff_array_10 |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.2 ps at SS, 147.4 ps at FF | tile layout check on tile-eco-9 |
| tile skew | 60 ps budget of the 100 ps | 59.3 ps at SS, 35.5 ps at FF | tile layout check on tile-eco-9 |
| insertion delay to any tile flop | at most 595 ps | 569.9 ps at SS, 386.7 ps at FF, flat | flat timing on array-final-10 |
| skew over all tile flops | at most 100 ps | 83.8 ps at SS, 66.3 ps at FF, flat | flat timing on array-final-10 |
| stall to every tile clock-gate enable | within one cycle | setup +18.3 ps at SS, +397.1 ps at FF; hold +118.3 ps at FF, flat | flat timing on array-final-10 |
| broadcast into the end columns | within one cycle | setup +22.8 ps (column 0) and +77.9 ps (column 5) at SS, hold +53.1 ps at FF over all tiles, flat | flat timing on array-final-10 |
| setup over the whole design, flat | met | +1.2 ps at SS at `u_force_out/drain_force[63]`, +222.6 ps at FF, with port budgets from the top's registers (−5.9 ps at SS from the flat netlist's mean, before that change) | flat-ref-1 on array-final-10 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 81,540 placed after the clock tree and repair | tile-synth-2, tile-eco-9 |
| total cells | about 400,000 | 1,049,593: 12 x 81,525 in the tiles and 71,293 in the top | array layout check on array-final-10 |
| outline | about 1.5:1 | 694.656 x 478.656 um, 1.45:1 | array-final-10 |
| tile utilization | 58% | 58.0% placed, 64% after the clock tree and hold repair | tile-eco-9 |
| channels | at most 12 um between tiles | 10.368 um between tiles, 12.096 um between SRAM pairs; the spine's channels beside the SRAM row are 22.8 um | array-place-7 (floorplan script unchanged since) |
| SLVT share | at most 28% of cells | 0.5% over the array (5,205 of 1,049,593 cells), 0.4% in the tile | array-final-10, tile-eco-9 |
| layers | tile M1 to M5, top M1 to M7 | nothing above M5 in the tile; nothing above M7 in the top | tile-eco-9, array-final-10 |
| slew | at most 150 ps (SDC); clock pins 60 ps at TT | met at every corner; clock pins 45.9 ps at TT | signoff_array_10 |
| pin sides | ID and load west, forces east, AXI and test south | as specified | array-final-10 (pin script unchanged) |
| static IR drop | 1% tile, 2% top | tile 0.19%; top 1.51% on VDD and 1.47% on VSS | signoff_tile_8, signoff_array_10 |
| power | no limit | top 280.4 mW at TT (SRAMs by the specification's figures); tile 18.0 mW at TT | signoff_array_10, signoff_tile_8 |
| make signoff | under 5.5 hours | 4 h 01 min from a clean checkout | release run of 59a94fc |

## Status

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`), test plan
  (`doc/verification.rst`), integration notes (`doc/integration.rst`) and
  release notes (`doc/release.rst`);
- the bit-exact model and its tests; full RTL at full size, frozen at
  31d1900 with two changes since, each with its report (`doc/spec.rst`,
  section "RTL freeze"); both testbenches, coverage and mutants pass under
  `signoff` at both levels;
- both levels routed to GDS and signed off by whole `signoff` runs
  (signoff_tile_8, signoff_array_10, in release 1.0's run; `runs/signoff.csv`
  now holds the figures of the latest run, signoff_tile_10 and
  signoff_array_12);
- the hand-off views of both levels (`make views`) and their read-back;
- own checks, each seen to fail on its bad input: floorplan check, scan
  shift simulation through every chain at both levels, tile insertion
  delay, skew, SLVT share and layers, the top's SLVT share and layers, flat
  timing across the levels, and a four-state Icarus reset check at both
  levels;
- CI (`.ci/run` with an empty HOME from fresh clones of 92b4873, 1,245 s,
  of f2f577f, 1,154 s, and of 329566d, 2,187 s beside a whole run, each
  exit status 0; and of 0b32895, with the views' derates of 206efa0,
  2,506 s beside the run's trim, exit status 0).

Open (each miss stands in `signoff/pending` with its figure):
- the whole `make signoff` from a clean checkout with SIGNOFF PASS at both
  levels and every own check passing. Three whole clean-checkout runs
  have missed it, each on its own layout, since the top's detailed route
  does not repeat from run to run: release 1.0 (flat setup -5.9 ps, +1.2 ps
  once port budgets counted from the top's registers), the tenth pass (one
  pin at 163.5 ps; flat -1.5 ps out of a tile) and the eleventh pass
  (setup -5.0 ps at `u_force_out/u_output_gate.icg_column_4_1`, one pin at
  151.8 ps; flat -25.9 ps on the broadcast into column 5 and -8.1 ps on the
  stall); a fourth, of 329566d (twelfth pass), did not finish within the
  session. What limits it: the top closes its paths into the tiles on the
  tile's timing views, which read them better than flat timing does. Two
  causes are found and mended: one clock edge in the view where the pins
  saw 50 to 100 ps (a tap beside each pin since 66949c1: every pin at
  about 15 ps), and the derates, which `write_timing_model` leaves out of
  the check arcs (folded in since 206efa0). A gap of up to 13 ps either way
  remains untraced, and the tree builder's long-wire repair still buffers
  the trunk's centre and west line nets (9 buffers in the twelfth pass).
  The design is therefore **not signed off**;
- the net `clone_1_u_regs/u_table_gate.icg`, whose name holds a slash,
  loses its extracted parasitics when the flow's own sessions read the
  SPEF (OpenSTA STA-1650), so the flow times that one clock-gate net
  without wire; `signoff` reads the layout flat and does not depend on it;
- the tile's skew is 59.3 ps against its 60 ps budget, and its 10,376 hold
  buffers (13% of its cells) sit mostly on scan links;
- with `test_mode` high the reset pins reach the logic without their
  synchronizers, so a reset must be held low across two consecutive `clk`
  edges (`doc/spec_top.rst`, "Reset pulse width"); the design is unchanged;
- 30 mask entries (60 launch register bits over the six column copies)
  that the member rule hides can be reached by no test (see
  `doc/verification.rst`, "What is not covered");
- the design is about 2.6 times the planned cell count (see
  `doc/spec.rst`, section "Sizing record");
- the SRAM models have a typical view only and no layout, so every path
  through an SRAM, the power and the IR drop are estimates.

The history of the earlier passes (the eighth pass's signoff_array_9 on
array-final-9 and before) is in `runs/array_back_end.rst` and
`runs/runs.rst`.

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
    make array-eco   # the top's ECO stage: repair on extracted parasitics, full re-route
    make array-trim  # trim of the re-routed top: tile taps by flat timing, repair, full re-route
    make array-touch # touch-up of the routed trim: last repairs, changed nets routed again
    make array-final # top to GDS (from the touch-up's database)
    make own-checks  # every own check and its bad-input case
    make views       # hand-off views of both levels in build/handoff: GDS, abstract, slow,
                     # typical and fast timing models, netlists, SPEF and each mode's SDC
    make views-check # reads every view back; views-check-case fails on damaged views
    make signoff     # both levels to GDS, signoff at each level, then the own checks
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`make signoff` ran whole from a clean checkout of 59a94fc (release 1.0)
in 4 h 01 min on this machine (15 cores, `make CORES=8 ROUTE_CORES=14
signoff`): the tile to GDS in 62 minutes beside the top's placement, then
the top's clock tree, global route, detailed route (22 minutes), ECO stage,
trim and touch-up with their routes to GDS at 10:20 after a 07:07 start,
then the top's `signoff` run (drc 48 minutes on 8 jobs) beside the own
checks.
The run of 67f27ad took 3 h 59 min the same way (`runs/array_back_end.rst`,
"Tenth pass").
`make signoff` records each level's figures in `runs/signoff.csv`
(`SIGNOFF_RECORD=` leaves them). Flat timing needs about 12 GB for each
corner.
`.ci/run` installs what CI needs and calls `make ci`.
