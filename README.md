# Naktong-NBE

Naktong-NBE is the CHARMM nonbonded pair array of a molecular-dynamics node:
12 hardened pair tiles (`nbe_tile`) and a top (`nbe_array`) with seven SRAMs,
in ASAP7 at 1.0625 GHz. Every cycle the top streams one atom from its atom
store to all tiles, each tile evaluates one pair against its stationary atom
(Lennard-Jones with CHARMM force switching, Coulomb with force shifting, 1-4
pairs, NBFIX, exclusions), and an adder tree reduces the streamed atom's
force. Forces are bit-exact to the model in `model/`.

![array after the touch-up stage, run array-final-9](runs/array_final_9.png)

The design is **not signed off**. The tile is routed to GDS and its whole
`signoff` run ends SIGNOFF PASS (signoff_tile_5, and again signoff_tile_7
in the seventh pass, on the same tile sources).

The top's last whole `signoff` run is signoff_array_9 (eighth pass,
commit 76e9bbd, on array-final-9; 2026-12-23 from 04:08 UTC, 8 jobs,
`--record`). It ends **SIGNOFF FAIL**: 27 checks pass, drc (53 minutes),
lvs, ir, clocks (clock-pin slew and port skew now met), gatesim, bench,
power and levels among them; slack fails by 0.5 ps at SS at one endpoint,
`scan_in[0]` into tile 0 (hold is met at every corner), a miss that the
pending list did not carry when the run started; electrical is open on
its row with 13 pins over the 150 ps slew limit at SS (6 at TT, 3 at FF).
The flow's own final report had read setup +6.4 ps at SS and hold
+4.2 ps at FF on the same database.
Flat timing on the same database meets insertion delay (592.0 ps at SS
against 595 ps), skew (91.3 ps against 100 ps), the stall (+16.2 ps at
SS) and the broadcast (+33.9 ps at SS) into every tile, and hold at FF;
its setup over the whole design misses by 21.1 ps at SS on the same
`scan_in[0]` path, which flat timing times against a later mean clock
arrival. Among the own checks on array-final-9 (`make CORES=6
own-checks`, beside the sign-off run) only flat timing fails, on that
figure; the scan shift simulations, layout checks, reset checks, the
hand-off views of both levels with their read-back, and every bad-input
case behave as expected.

The eighth pass (commits 308e92f to 4fe25de, `runs/array_back_end.rst`,
"Eighth pass") restarted from the seventh pass's routed top. The trim's
whole re-route now keeps the wires of every clock net that the trim did
not change, so the tile taps that it balances on flat timing stay as
measured (the seventh pass's re-route had moved a tile clock pin by
23 ps); clock-net slew is read from the timer at the leaves (the old
reading never named a net); the trim takes hold buffers off paths that
miss setup; and a touch-up stage mends the last misses on the routed
database and routes only the nets that it changes. The constraint reading
of the ECO stages was found to pick its port reference on estimated clock
wires (+10.0 ps in the flow where sign-off reads -0.5 ps at `scan_in[0]`)
and is fixed in 4fe25de, after this pass's runs. Commits c777a2c (shared
procedures, no change of behaviour) and d5aaceb (the ECO stage's re-route
keeps the unchanged clock nets' wires too) came after them as well: the
figures above come from the scripts of 76e9bbd, and the repair rounds of
the current scripts have not yet been run through to a sign-off.

A whole `make signoff` run from a clean checkout of commit c2ff892
(`make CORES=8 ROUTE_CORES=14 signoff`, 2026-12-22 14:12 to 18:28 UTC,
4 h 16 min) ended with exit status 2. The tile reached GDS in 74 minutes,
and its `signoff` run (signoff_tile_6) gave SIGNOFF PASS with
signoff_tile_5's figures. The top reached GDS at 17:00 (array-final-6),
and its `signoff` run gave **SIGNOFF FAIL**: 25 checks pass (drc, lvs, ir,
bench, gatesim and levels among them); slack, clocks and electrical are
open (setup -133.7 ps at SS at the stall into tile 0, hold -24.4 ps at FF,
231 pins over the slew limit at SS, clock-pin slew 118.5 ps, port skew
50.1 ps); record fails because these figures differ from the recorded run
signoff_array_6. Of the own checks, only flat timing fails (insertion
delay 594.6 ps at SS, met; skew 106.7 ps, missed). The hand-off views,
their read-back and its damaged case pass through make. See
`runs/array_back_end.rst`, "Whole make signoff run from a clean
checkout".

The seventh pass (commits 92387f6 to dadc497, built from an empty build
folder on 2026-12-22 from 19:20 UTC; `runs/array_back_end.rst`, "Seventh
pass") makes both ECO stages estimate the nets that they change under the
extraction, instead of timing them without wire, and adds a trim stage on
the re-routed top that delays tile taps by flat timing's per-tile offsets
and repairs what the extracted wires miss. The tile signed off again
(signoff_tile_7, SIGNOFF PASS, recorded). The top (array-final-7) is not
signed off: a `signoff` run of slack, clocks and electrical only
(signoff_array_pre_7) reads setup -29.1 ps at SS (7 endpoints; -133.7 ps
on array-final-6), hold -15.4 ps at FF on broadcast scan links, 71 pins
over the slew limit at SS (231) and clock-pin slew 139.6 ps at TT;
port-register skew now passes. Flat timing reads insertion delay 605.1 ps
(limit 595) and skew 109.4 ps (limit 100) at SS. The whole re-route after
the trim moved the clock wires that it had balanced on (tile 3's latest
flop from 577.6 to 605.1 ps), which is the next pass's target. The top's
other checks (drc, lvs, ir and the rest) were not run on array-final-7;
they last ran on array-final-6. Among the own checks on array-final-7
only flat timing fails; the scan shift simulations, layout checks, reset
checks, the views' read-back and every bad-input case pass.

## Targets and results

Figures come from the runs in `runs/runs.rst`: the tile's from its `signoff`
run signoff_tile_5 on tile-eco-6 (built at commit b880621, whose tile
sources are those of tile-eco-5; signoff_tile_7 on tile-eco-8 repeated
them), the top's from the eighth pass: array-final-9 (commit 76e9bbd, on
array-route-8 of the seventh pass), its `signoff` run signoff_array_9
and its own checks with tile-eco-8; the rows on outline, channels and pin
sides from array-place-7, the bench figures from the bench run of commit
c27ed9f.

| target | specification | measured | run |
|---|---|---|---|
| clock, tile | 941 ps at SS 0.63 V 100 C, 5% OCV; hold at FF | setup +14.9 ps at SS, hold +8.9 ps at FF, routed and extracted by `signoff` | tile-eco-6, signoff_tile_5 |
| clock, top | as above | setup −0.5 ps at SS at one endpoint (`scan_in[0]` into tile 0), hold met at every corner (+5.0 ps at FF); routed, extracted by `signoff` | array-final-9, signoff_array_9 |
| throughput | 1 pair per tile per cycle, 12 to 16 tiles | 12 tiles, 12.0 pairs per cycle, 12.75 G pairs/s | bench workload |
| latency | at most 44 cycles, ID to reduced force | 42 cycles (36 through an empty pipeline) | bench workload |
| tile insertion delay | at most 300 ps of the 595 ps, inside the tile | 257.2 ps at SS, 147.4 ps at FF | tile layout check on tile-eco-6 |
| tile skew | 60 ps budget of the 100 ps | 59.3 ps at SS, 35.5 ps at FF | tile layout check on tile-eco-6 |
| insertion delay to any tile flop | at most 595 ps | 592.0 ps at SS, 401.9 ps at FF, flat | flat timing on array-final-9 |
| skew over all tile flops | at most 100 ps | 91.3 ps at SS, 76.2 ps at FF, flat | flat timing on array-final-9 |
| stall to every tile clock-gate enable | within one cycle | setup +16.2 ps at SS, +407.6 ps at FF; hold +133.3 ps at FF, flat | flat timing on array-final-9 |
| broadcast into the end columns | within one cycle | setup +42.1 ps (column 0) and +33.9 ps (column 5) at SS, hold +55.2 ps at FF over all tiles, flat | flat timing on array-final-9 |
| tile cells | about 24,000 (locked bar 72,000 synthesized) | 70,311 synthesized, 81,540 placed after the clock tree and repair | tile-synth-2, tile-eco-6 |
| total cells | about 400,000 | 1,051,995: 12 x 81,525 in the tiles and 73,695 in the top | array layout check on array-final-9 |
| outline | about 1.5:1 | 694.656 x 478.656 um, 1.45:1 (the spine raised to 129.6 um) | array-place-7 |
| tile utilization | 58% | 58.0% placed, 64% after the clock tree and hold repair | tile-eco-6 |
| channels | at most 12 um between tiles | 10.368 um between tiles, 12.096 um between SRAM pairs; the spine's channels beside the SRAM row are 22.8 um | array-place-7 |
| SLVT share | at most 28% of cells | 0.5% over the array (5,187 of 1,051,995 cells), 0.4% in the tile | array-final-9, tile-eco-6 |
| layers | tile M1 to M5, top M1 to M7 | nothing above M5 in the tile; nothing above M7 in the top | tile-eco-6, array-final-9 |
| slew | at most 150 ps (SDC); clock pins 60 ps at TT | top: 13 pins over at SS (worst 194.7 ps), 6 at TT, 3 at FF (missed); clock pins met | signoff_array_9 |
| pin sides | ID and load west, forces east, AXI south | as specified | array-place-7 (pin script unchanged) |
| static IR drop | 1% tile, 2% top | tile 0.19%; top 1.50% on VDD and 1.47% on VSS | tile-eco-6, signoff_array_9 |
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
- top (fifth pass): the ECO stage on the extracted routed top
  (array-eco-3): the clock taps and leaves balanced again on the extracted
  wires, the scan outputs buffered along their way, hold buffers taken off
  paths that miss setup, repair of slew, setup and hold, and the whole top
  routed again without markers; GDS with the tiles merged (array-final-5);
- top (eighth pass): the trim's re-route keeps the unchanged clock
  nets' wires, so flat timing on array-final-9 meets insertion delay,
  skew, stall, broadcast and hold at SS and FF; a touch-up stage mends the
  last misses on the routed database and routes only the nets that it
  changes; in signoff_array_9, 27 checks pass, clocks (clock-pin slew,
  port skew) and hold at every corner among them, with drc and lvs on the
  touched-up layout;
- in the top's whole `signoff` run with `--record` (signoff_array_6, 8
  jobs, 118 minutes, drc ending last after 6,655 s), lock, size,
  structure, design, placement, equiv, bench, crossings, grid, coverage,
  gatesim, parasitics, corners, power, macros, rtl, mutants, exceptions,
  constrained, sdc, lvs, ir (1.74% on VDD, 1.47% on VSS), routing, drc,
  levels and goals pass, 26 in all; the verdict is SIGNOFF OPEN;
- own checks, each seen to fail on its bad input: floorplan check, scan
  shift simulation through every chain at both levels (the top's on
  array-final-5), tile insertion delay, skew, SLVT share and layers, the
  top's SLVT share and layers, flat timing across the levels (on
  array-final-5: skew and the stall now meet their limits), and a
  four-state Icarus reset check at both levels;
- CI (`make ci`, 34 minutes from a fresh clone at commit b0f75c8 with an
  empty HOME, ending without error, beside the top's `signoff` run).

Open (each miss of a check stands in `signoff/pending` with its figure):
- signoff_array_9 on array-final-9 (eighth pass): setup -0.5 ps at SS at
  one endpoint, `scan_in[0]` into tile 0, whose port budget (450 ps from
  the mean clock arrival) leaves about 190 ps for six SLVT BUFx12f
  repeaters across the die; the flow read +10.0 ps there, because its
  repair rounds picked the SDC's reference on estimated clock wires
  (fixed in 4fe25de, for the next run). 13 pins over the 150 ps slew
  limit at SS (6 at TT, 3 at FF), worst 194.8 ps at
  `u_atom_store/place70322/A`: nets between cells in the channels of the
  west SRAM row, routed on M2 and M3 for up to 38 um along the row's edge
  (27 to 33 fF over 60 to 85 um), which the resizer cannot buffer, having
  no rows over the SRAMs;
- flat timing on array-final-9: setup over the whole design -21.1 ps at
  SS on the same `scan_in[0]` path, timed against the flat netlist's later
  mean clock arrival; insertion delay, skew, stall, broadcast and hold
  meet their limits at SS and FF;
- the ECO stage's whole re-route still moves the clock that its balance
  and hold repair were judged on (array-eco-7: setup -41.6 ps estimated,
  -79.2 ps re-routed; hold -27.2 ps at FF), which the trim then makes
  good; keeping the unchanged clock nets' wires there too is the next
  step;
- array-final-7 (seventh pass, signoff_array_pre_7, slack, clocks and
  electrical only): setup -29.1 ps at SS at 7 endpoints (g_tile[0]
  `sf_data` into `u_force_out/drain_force`, the `u_id_in` clock-gate
  enable, `rst_n` into `u_atom_store/ld_ready`); hold -15.4 ps at FF and
  -5.7 ps at TT on broadcast scan links between columns 1 and 0; 71 pins
  over the slew limit at SS (worst 248.9 ps in `u_atom_store`); clock-pin
  slew 139.6 ps at TT at a leaf of the column 0 launch registers. The
  trim had these at -19.4 ps, +5.0 ps and no clock net over 75 ps on its
  estimates; the whole re-route after it moved the clock wires by up to
  about 30 ps at the tile pins. The next pass keeps every clock wire
  through the ECO stage's and the trim's re-routes;
- the trim's incremental route (only the changed nets) stopped on DRT-1231
  at an unchanged cell, and once past it kept 720 markers in the spine
  after 64 iterations, so the trimmed top is routed again whole;
- the array-final-6 figures of the clean-checkout run (below) were the
  state before the seventh pass:
- signoff_array_6: slack, clocks and electrical are open on their rows
  (`nbe_array:slack:*`, `nbe_array:clocks:*`,
  `nbe_array:electrical:slew/*`). Setup misses by 56.9 ps at SS at 62
  endpoints: the broadcast into tile 0 from the column 0 launch copy (its
  select fans out to 41 muxes ahead of about 300 um of wire, 657 ps of data
  in 600 ps), `u_ctrl/config_load` into the column 5 side registers across
  the spine, and the atom-load ports, whose six hold buffers each the fast
  corner needs. 54 pins miss the slew limit at SS (15 at TT, 23 at FF),
  among them the configuration clock's leaf buffers; five port registers
  of `u_id_in` stand 53.5 ps from the mean clock arrival (limit 47.05 ps),
  late since the ECO gave their leaf a buffer for slew;
- the ECO stage timed the nets that it changes without wire until the
  seventh pass, so its repair's figures were estimates far from the
  re-routed top (-9.2 ps against -133.7 ps on array-final-6). With the
  placement estimates under the extraction, its re-routed top came within
  3 ps of the estimate (array-eco-6), but the re-route still moves the
  clock wires;
- the sixth pass answers the fifth pass's reports: a copy of the
  configuration and record strobes for each broadcast column and a select
  register for each 16 broadcast bits (RTL change 318ba61, with
  signoff_array_6's paths as its reason), an SLVT BUFx16f trunk, lines and
  tile taps, the chains' spine segments stitched again by clock leaf after
  the tree (links between leaves 6,518 to 1,100), scan links repaired for
  hold to 5 ps apart from the other paths (20 ps), the ECO reading the SDC
  again on the extracted clock, mending slow clock nets by moving or sizing
  their drivers, and repairing slew to a 25% margin. It reached the ECO
  repair (array-eco-4, estimates above) and was lost with the machine
  before its re-route ended; it is carried through again by the clean
  checkout's `make signoff` run;
- flat timing (`flat_timing`, on array-final-5): insertion delay 625.5 ps
  at SS (limit 595 ps; 409.9 ps at FF) and setup -64.5 ps at SS, at the
  broadcast into column 0; skew (90.8 ps at SS), the stall (+36.7 ps at
  SS) and hold (+8.4 ps at SS, 0.0 ps at FF) meet their limits. On
  array-final-4 these were 625.0 ps, -44.5 ps, 112.9 ps, +3.0 ps and
  -42.8 ps;
- flat timing on array-final-6 (the clean-checkout run): insertion delay
  594.6 ps at SS (met), skew 106.7 ps at SS (missed, the column 0 tiles are
  clocked about 40 ps early), stall setup -146.4 ps and broadcast setup
  -83.3 ps at SS into tile 0, hold -24.4 ps at FF on a broadcast scan
  link (`runs/array_back_end.rst`);
- `make signoff` runs in two phases of two sides each (the tile's build
  and sign-off beside the top's back end, then the top's sign-off beside
  the own checks). From a clean checkout of c2ff892 it took 4 h 16 min on
  this machine, within the 5.5 hours that closure asks for, but its top
  is not signed off (above);
- release 1.0 is not made and `v1.0` is not tagged: the one whole
  `make signoff` run from a clean checkout (c2ff892) ended with the top
  not signed off, and no release notes are written yet;
- the hand-off views (`make views`, `make views-check`,
  `make views-check-case`) were built and read back through make on
  array-final-6 and tile-eco-7 in the clean-checkout run, and both pass;
- the net `clone_1_u_regs/u_table_gate.icg`, whose name holds a slash,
  loses its extracted parasitics when the flow's own sessions read the
  SPEF (OpenSTA STA-1650), so the flow times that one clock-gate net
  without wire; `signoff` reads the layout flat and does not depend on it;
- the tile's skew is 59.3 ps against its 60 ps budget, and its 10,376 hold
  buffers (13% of its cells) sit mostly on scan links;
- with `test_mode` high the reset pins reach the logic without their
  synchronizers, so a reset must be held low across two consecutive `clk`
  edges; a pulse of one edge trips the top's check on the tiles' valid
  bits. The specification states the shortest pulse in each mode
  (`doc/spec_top.rst`, "Reset pulse width") and the two reset runs of the
  bench apply it (review case S7); the design is unchanged;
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
    make array-eco   # the top's ECO stage: repair on extracted parasitics, full re-route
    make array-trim  # trim of the re-routed top: tile taps by flat timing, repair, full re-route
    make array-final # top to GDS (from the trim's database)
    make own-checks  # every own check and its bad-input case
    make views       # hand-off views of both levels in build/handoff: GDS, abstract, slow,
                     # typical and fast timing models, netlists, SPEF and each mode's SDC
    make views-check # reads every view back; views-check-case fails on damaged views
    make signoff     # both levels to GDS, signoff at each level, then the own checks
    python3 -m unittest discover -s model    # model tests
    python3 model/gen_cases.py               # regenerate tests/cases/

`make signoff` ran whole from a clean checkout of c2ff892 in 4 h 16 min
on this machine (15 cores, `make CORES=8 ROUTE_CORES=14 signoff`): the
tile to GDS and views in 74 minutes beside the top's placement, the top's
clock tree, global route, detailed route (25 minutes) and ECO stage with
its re-route by 16:58 after a 14:12 start, then the top's `signoff` run
(drc 86 minutes on 8 jobs) beside the own checks. Since then the top has
the trim stage after the ECO stage (`make array-trim`): an extraction,
flat timing of the re-routed top at SS (about 4 minutes), the trim's
repair (about 15 minutes) and a whole re-route (about 30 minutes on 14
threads), so a whole run is about 50 minutes longer; it has not been
timed whole. In the seventh pass the stages ran from an empty build
folder in the same order, with the trim's incremental-route trials in
between; the stages from the ECO stage's database to the trim's repaired
database were marked up to date with `make -t` once the trim's script
lost its incremental routing, which came after that database was written,
and again when it stopped removing the changed nets' wires, which the
whole re-route removes anyway.
`make signoff` records each level's figures in `runs/signoff.csv`
(`SIGNOFF_RECORD=` leaves them). Flat timing needs about 12 GB for each
corner.
`.ci/run` installs what CI needs and calls `make ci`.
