Naktong-NBE specification
=========================

Naktong-NBE evaluates CHARMM nonbonded pair forces for one molecular-dynamics
node. ``N_TILES`` identical pair tiles each hold one stationary atom. Every
cycle the top reads one streamed atom from its atom store, broadcasts it with
its parameters to every tile, and each tile evaluates one pair. A 16-way
adder tree reduces the streamed atom's force, and each tile accumulates the
opposite force on its stationary atom. The design is built in ASAP7 for a
1.0625 GHz core clock, signed off at SS, 0.63 V, 100 C with 5% OCV, and for
hold also at FF.

What is seen at the ports and registers is in "Naktong-NBE interface". This
document covers what lies behind them.

Levels and sizing
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - planned cells
   * - top
     - ``nbe_array``
     - 1
     - 15,000 of its own logic, seven SRAMs
   * - hardened tile
     - ``nbe_tile``
     - ``N_TILES``
     - 24,000

``N_TILES`` is the one sizing parameter, a localparam of ``nbe_pkg``. It is
even, because the two banks are mirrored pairs, and lies in 12 to 16. It is
set once after the first synthesis of both levels to the value whose total
(``N_TILES`` times the tile plus the top) comes nearest 400,000 placed cells.
The count and the choice are recorded in section "Sizing record".

Sizing record
~~~~~~~~~~~~~

The first synthesis (run tile-synth-2 in runs/) gave 70,311 cells for the
tile and 27,351 for the top's own logic. The rule then gives 871,083 cells at
12 tiles, 1,011,705 at 14 and 1,152,327 at 16, so ``N_TILES`` is 12. The
array then makes 12 pairs per cycle, 12.75 G pairs/s at 1.0625 GHz.

The tile is 2.9 times the plan's estimate of 24,000 cells, and the total is
2.2 times the planned 400,000. About 9,300 partial-product bits of the 31
truncated products make up most of the tile: a full adder and an AND gate
for each bit, at the widths that the pair arithmetic needs to stay within
its stated accuracy. The locked limit of 48,000 cells for the tile allows
72,000 synthesized logic cells, so the tile has about 5,000 cells of room.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 31d1900, the carry-save adder tree. From there
on an RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Changes after the freeze:

- the array joins the tiles' scan chains in its RTL. Reason: the top's
  equivalence check in its sign-off run signoff_array_2 found the 48 tile
  scan inputs that the RTL tied low and the scan stage joined (item
  ``equiv/macros``). The bench, coverage and mutant checks pass on the
  changed RTL.
- the broadcast multiplexer's select is registered in the broadcast unit,
  one copy for each 20 of its 280 bits, in place of one register in the
  controller. Reason: after placement (run array-place-4) the broadcast
  missed setup at the far east tiles by 95.0 ps, of which 270 ps went on
  fanning the single select register out to the 280 multiplexers. With the
  copies placement met setup everywhere, +6.7 ps worst (run array-place-5).
  The bench, coverage and mutant checks pass on the changed RTL; the
  latency is unchanged.
- the broadcast unit holds one launch register, side record, select copies
  (one for each 40 bits) and clock gates for each column of tiles, each
  copy driving only its north and south tile, and a small control copy of
  the valid, swap, tag and end bits and the streamed index for the
  controller and the atom store; the controller holds one copy of the tile
  reset and the configuration strobe for each column. Reason: the routed
  top missed setup by 236.5 ps at SS on the broadcast into tile 11 (sign-off
  run signoff_array_3) and by 267.7 ps into column 5 in flat timing: the
  single launch register stood in the west half of the spine and its bits
  crossed up to 490 um, 816 ps from launch flop to tile pin, while the SRAM
  reads into it had about 350 ps to spare. The copies are equal registers
  kept apart by ``(* keep *)``; the cycle behaviour is unchanged. The bench
  (12 runs, latency 42 cycles) and coverage pass on the changed RTL.
- each column of the broadcast unit reads the configuration and record
  load strobes from copies of its own in the controller, and its select is
  registered once for each 16 bits instead of each 40. Reason: the sign-off
  run signoff_array_6 missed setup at SS by 56.9 ps from the column 0 select
  into tile 0, where the select took 212 ps through two buffer levels to its
  41 multiplexers, and by 50.9 ps from the single configuration strobe
  across the spine into the side registers of column 5. The copies are
  equal registers kept apart by ``(* keep *)``, and the cycle behaviour is
  unchanged. The lock, design, bench (latency 42 cycles), coverage and
  mutant checks pass on the changed RTL (commit 318ba61).
- four mends in the top's control, made as one change (commit 0f955ee).
  The FIFO cause of the stall holds until the FIFO count is down to
  ``DRAIN_ROOM``. The done level of an ended run survives a core reset
  until the registers have counted it. A load word taken at the first edge
  of a reset is written. The registers take the core reset from two flops
  on ``clk`` that hold it until a ``cfg_clk`` flop has seen it. Reason:
  directed tests at the top's ports showed unstalled records presented 45
  cycles after their ID word once a FIFO stall had ended, a run that ended
  just before a core reset left out of ``RUN_COUNT``, and a load word
  transferred at a reset's first edge lost, and the core synchronizer's
  output, which asserts with the pin, reached 71 flops and clock-gate
  latches on ``cfg_clk`` (the reset crossing check). The bench, the
  four-state reset check and the reset crossing check pass on the changed
  RTL.
- the FIFO cause of the stall also rises whenever the FIFO count is above
  ``DRAIN_ROOM`` + 1 (commit 97ab25b). Reason: directed tests at the top's
  ports showed that a pause of ``fo_ready`` for 8 or 9 cycles inside a
  group, or one inside a preload stall, left the count between
  ``DRAIN_ROOM`` + 2 and ``FIFO_THRESHOLD`` − 1 without raising the stall,
  and a dense stream then kept those records ahead of every later reduced
  record, which reached 45 cycles in the bench's count. The lock, design,
  bench (its backpressure run now with those pauses, latency 42 cycles),
  coverage and mutant checks pass on the changed RTL (run design-14).

The die that the frozen RTL gives was first 694.656 x 457.056 um
(317,497 um\ :sup:`2`, 1.52:1): two banks of six tiles of 103.68 x 164.16 um
at 58% utilization, channels of 10.368 um between tiles, the 108 um spine
with 12 um channels beside the SRAM row, and a margin of 10.368 um (runs
array-place-3 and tile-place-2). The floorplan, not the RTL, changed after
that: the spine is now 129.6 um tall, since the top's global route
overflowed beside and over the SRAM row with the 108 um spine (section
"Floorplan"), and the die is 694.656 x 478.656 um (332,501 um\ :sup:`2`,
1.45:1; run array-place-7), with the same tile.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk``
     - 941 ps
     - core clock pin, south centre
     - every tile register, the top's datapath and control, the SRAMs
   * - ``cfg_clk``
     - 1,882 ps
     - ``clk`` divided by two outside the block, rising with it
     - AXI4-Lite slave and the configuration registers

The two clocks are related: the constraints create both from the same time
origin, and paths between them are timed as single-cycle paths of the faster
clock. No synchronizer sits between them.

The functional mode ``func`` times both clocks at their periods. The scan
shift mode ``shift`` times every clock port at 4 ns with ``scan_en`` high;
the divider is bypassed outside the block in that mode.

Uncertainty is 28 ps for setup and 8 ps for hold. Each stage has 941 ps, less
28 ps of uncertainty, about 90 ps of scan-flop clock-to-output, 25 ps of
setup, about 45 ps of 5% late derate and about 15 ps of clock OCV, which
leaves about 740 ps. Logic is therefore split at 700 ps in the RTL before any
layout. A 20 x 20 truncated product takes two stages.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is constrained with the share of each boundary path that lies
inside it, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the tile
     - inside the tile
   * - ``rst_n``, ``stall``, ``bc_*``, ``sf_ready``
     - 450 ps: top register 90, about 320 um of repeated route 260, derate
       18, clock spread 30, margin 52
     - 941 − 450 − 28 = 463 ps for the pin buffer, the route to the register
       or clock-gate enable, and setup
   * - ``pf_*``, ``sf_valid``, ``sf_data``
     - 500 ps: across the spine about 110, two 32-bit adder levels about
       320, setup 25, derate 20, skew 25
     - 413 ps for clock-to-output 90, the route to the pin about 70, the
       port buffer 25, derate 10

Minimum delays are 0 ps. The top's SDC times the same paths from the other
side, and flat timing across both levels is the check that they agree.

Top port budgets
~~~~~~~~~~~~~~~~

The top's ports count their external delay from the mean clock arrival at the
top's registers as well.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside the top
   * - ``id_*``
     - west, at the spine
     - 330 ps
   * - ``ld_*``
     - west, at the spine
     - 470 ps
   * - ``fo_*``
     - east, at the spine
     - 375 ps
   * - ``axil_*``
     - south, on ``cfg_clk``
     - 1,035 ps
   * - ``scan_in``, ``scan_out``
     - south
     - 300 ps in ``func``, 1,600 ps in ``shift``

The chains carry data only in the shift mode, but every input keeps a
functional budget. The scan pins stand on the south edge, up to 304 um (the
die margin and a tile row) from the chain ends at the spine. That route takes
about 180 ps at SS through repeaters, so the scan ports get 150 ps less than
the spine's edge ports. With 450 ps, the eighth pass missed setup by 0.5 ps
at SS on ``scan_in[0]`` into tile 0 (signoff_array_9), where the route from
the pin to tile 0 alone took 181 ps.

Pipeline and latency
--------------------

The limit from an accepted ID word to its reduced record on ``fo_valid`` is
44 cycles, unstalled.

.. list-table::
   :header-rows: 1

   * - section
     - budget, cycles
   * - ID register, atom store read, parameter read, launch register
     - 4
   * - tile, pins to pins (``TILE_LATENCY``)
     - at most 32
   * - adder tree, 2 register stages
     - 2
   * - output FIFO and output register
     - 2

The measured latency is the bench figure ``latency_cycles`` of the workload
run.

Groups, stall and drain
-----------------------

A group is ``N_TILES`` stationary atoms with consecutive indices, starting at
0. The stall register is one flop in ``nbe_ctrl`` at the spine centre. It
drives every clock-gate enable of every pipeline register at both levels
within one cycle, and nothing registers it again. The stall causes, the
preload and replay sequence, the FIFO threshold and the drain are given in
section "Top design". The tile's part is in "Naktong-NBE interface", section
"Tile boundary".

Reset
-----

Each reset is asynchronous at its pin, synchronized by ``nbe_reset_sync`` in
its own domain and used synchronously, because ASAP7's scan flops have no
asynchronous reset. ``test_mode`` bypasses both synchronizers. The core
domain's reset is the OR of the synchronized core reset and the configuration
domain's reset, as the interface states. The tiles receive the core reset
from a register at the top.
The shortest pulse that resets the design in each mode is given in section
"Reset pulse width".

Floorplan
---------

The outline is about 1.5:1, width to height. A spine runs west to east
across the middle. The two banks of ``N_TILES``/2 tiles lie north and south
of it, one row each, every tile with its pins facing the spine; the south
bank is mirrored about the x axis. Channels between tiles are 12 um.

.. code-block:: text

   +---------------------------------------------------------------------+
   | N0 | N1 | N2 | N3 | N4 | N5 | N6 | N7 |      north bank, pins down  |
   |---------------------------------------------------------------------|
   id,ld > atom store x4 | NBFIX, LJ | ctrl, launch, stall | tree | FIFO > fo
   |---------------------------------------------------------------------|
   | S0 | S1 | S2 | S3 | S4 | S5 | S6 | S7 |      south bank, pins up    |
   +---------------------------------------------------------------------+
                          south: axil, clk, cfg_clk, resets, scan

Inputs enter at the west end of the spine and forces leave at its east end,
so data flows along the spine. The seven SRAMs stand in one row in the west
half of the spine, their pin edges (M4) facing shared channels in pairs. The
stall register sits near the spine centre; the broadcast launch register has
one copy in each column, beside that column's two tiles.
Tile pins over the SRAM row are reached on M5 to M7 through the channels
beside the row, and the spine's straps line up with the tiles' so that no pin
track is blocked. The channels beside the row were 12 um at first (a 108 um
spine). Over the row only M6 runs west to east, and the slot data, the
broadcast into columns 0 and 1 and those tiles' forces also run there:
after three congestion iterations the global route overflowed by 1,003
edges, nearly all at x 120 to 180 um beside and over the row
(array-groute-8). With 22.8 um channels (a 129.6 um spine) it overflowed by
10 (array-groute-9). The outline then comes to 1.45:1; the tile's width is
still the one that brings the array nearest 1.5:1, so the tile did not
change.

The tile routes M1 to M5 and the top M1 to M7, so the top crosses the tiles
on M6 and M7. Tile pins alternate on M3 and M5 along the spine-facing edge,
in the order of the data flow.

With 12 tiles the geometry is as follows (runs array-place-1 and
array-place-7).

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - tile
     - 103.68 x 164.16 um, 20 strap pitches of 5.184 um wide, 58.0% of its
       core filled
   * - channel between tiles
     - 10.368 um
   * - spine
     - 129.6 um: the 84 um SRAM row and a channel of 22.8 um on each side
   * - channel between SRAM pairs
     - 12.096 um
   * - die margin
     - 10.368 um
   * - die
     - 694.7 x 478.7 um, 1.45:1

The tile's 732 signal pins all lie on its south edge, alternating M3 and M5,
with ``bc_data`` in field order from west to east, each ``pf_data`` bit next
to its ``sf_data`` bit, and ``clk`` at the centre of the edge. Tiles 2c and
2c + 1 form column c, north upright and south mirrored, the way the adder
tree pairs them.


Clock tree
----------

``clk`` enters at the south centre and runs up the channel between the two
middle tiles of the south bank to the spine centre, with one repeater half
way. From the centre a line runs along the spine to each side, with a
repeater at every column but the nearest. Each column has taps on its line:
a tile tap that drives its north and its south tile clock pin, a spine tap
that roots the tree of the spine registers nearest that column, and, in the
stall register's column, a lead tap for that register. Where the line would
cross the SRAM row at the spine centre (columns 0 and 1), the column's
repeater and spine tap stand in the middle of the channel north of the row,
and its tile tap at the spine centre in the nearest stretch free of SRAMs,
the same wire length from the north and the south tile clock pin: at the
centre over the row the global router moved the line off M6 (581 um of
guides for 124 um, array-groute-7), and with the tile tap in the channel
the south tiles were clocked 48 ps after the north ones (array-cts-17). A clock gate
whose registers lie under several columns is copied, one copy for each
column's group, so that no gated tree spans more than one column.
``cfg_clk`` gets a tree of its own from its pin. After the trees are built,
any clock net whose register and gate clock pins span more than 60 um (half
perimeter) is split in two behind two buffers until none is left: the
configuration clock's tree had a leaf over 190 um with 249.8 ps of slew at
TT (signoff_array_3), against sign-off's 60 ps.

ASAP7's buffers are slow at the slow corner (about 35 ps for a BUFx16f
before any wire), so the repeaters stand about 110 um apart and the taps of
the near columns are padded with delay buffers until every tile clock pin is
within 8 ps of the latest. The tiles' flops are clocked the tile's own
insertion delay after their clock pin (the clock tree path of its timing
view). The stall and the force paths cross the tile boundary at full rate
and the far tiles cannot be clocked late, so each spine tap is delayed by a
chain of buffers until its latest register leaf meets the tiles' flops
within 8 ps, and every earlier leaf is then padded to the same time, since
the tree builder balances neither gated against free branches nor one tree
against another. ``cfg_clk`` is delayed at its pin and balanced the same
way. The stall register is clocked 150 ps ahead of the tiles' flops (useful
skew): it drives every clock-gate enable, and a tile's gates are clocked
about 120 ps ahead of its flops; clocked with the spine's flops it missed
setup there by 31.9 ps (flat timing on array-route-2), while its own input
had 265.6 ps to spare. The broadcast's source registers got the same lead
in the second pass, but their gated trees left them clocked 130 ps after
the tiles' flops instead, and the broadcast is now launched from one copy
a column. The clock tree stage balances on placement
estimates; the global route stage balances the taps again on routed
estimates, padding early taps and taking padding out of late ones. It
follows no tile tap more than 25 ps later than the clock tree stage's latest:
a tap made late by routing is a fault to mend, and followed, one detoured
line put every tile's flops 318 ps later (array-groute-7). The SRAM
clock pins are taken off the clock before the trees are built and driven
afterwards by a buffer of their own on the leaf of the nearest spine flop.

The budget is 595 ps from the ``clk`` pin to any tile flop and 100 ps of
skew over all tile flops. Inside the tile we budget 300 ps of insertion
delay and 60 ps of skew, which leaves about 300 ps for the trunk and 40 ps
between the column taps. Run array-cts-5 estimated the tile clock pins at
320 to 329 ps at SS from placement parasitics, so the tiles' flops came to
about 570 ps. The line of repeaters does not meet that budget as built now:
with the taller spine and the west line in the channel, the clock tree stage
estimates the tile clock pins at 439.5 to 454.9 ps and the tiles' flops at
697.7 ps (array-cts-19), since every tile tap is padded to the latest, that
of column 0 after 224 um of unbuffered wire from the centre to column 1's
repeater (114 ps) and two more repeaters. Meeting 595 ps needs a trunk
balanced by wire length, on M6 and M7 with wide wires, in place of the
padded line; this is open. The ECO stage balances the taps and leaves once
more on the extracted wires (array-eco-3). It times the buffers and nets
that it adds without wire until the re-route, so its own figures are
estimates (tiles' flops at 636.3 ps at SS), and we judge by the re-routed,
extracted top: flat timing on array-final-5 puts the latest tile flop
625.5 ps after the port at SS (409.9 ps at FF), with 90.8 ps of skew at SS
and 70.9 ps at FF. The padding costs more than the
latency itself: with 5% derates each way, the clock paths beyond the common
trunk (about 134 ps) lose about 10% of their length to on-chip variation on
every path between the top's registers and the tiles or the ports.

Skew and hold between the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 100 ps of skew over all tile flops is shared out as 60 ps for the tile's
own tree, from its clock pin to its flops, and 40 ps for the top, which is
the spread of the twelve tile clock pins. The tile's layout check and flat
timing both take each flop at the mean of its early and late arrival, so the
derates do not count as skew, and we take the top's part as the flat figure
less the tile's own.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - SS
     - FF
     - margin at SS, FF
     - run
   * - tile tree
     - 60 ps
     - 59.3 ps
     - 35.5 ps
     - 0.7 ps, 24.5 ps
     - tile layout check on tile-eco-6
   * - top, tile clock pins
     - 40 ps
     - 31.5 ps
     - 35.4 ps
     - 8.5 ps, 4.6 ps
     - flat timing on array-final-5, less the tile's figure
   * - all tile flops
     - 100 ps
     - 90.8 ps
     - 70.9 ps
     - 9.2 ps, 29.1 ps
     - flat timing on array-final-5

Each level keeps its own share, and the sum alone is not enough. The tile is
hardened once and placed in every column, so a tile tree that used part of
the top's 40 ps would hold the top to a balance tighter than the one it was
built for. The tile has no margin left at SS, so any change to the tile
that lengthens its tree must be paid for inside the tile. The top keeps 8.5 ps at
SS and 4.6 ps at FF. Its share is tighter at FF because the taps are balanced
at SS, and cells and wires scale differently between corners. The balance
aims at 8 ps between the tile clock pins, but the ECO stage's own figure for
it is an estimate (380.3 to 389.7 ps at SS in array-eco-3), and the re-routed,
extracted top spreads the pins over about 31 ps.

Hold across the boundary is repaired in each level with its own margin above
the specification's 8 ps hold uncertainty. The tile repairs hold with 20 ps at
its clock tree stage and 15 ps in its ECO stage, since a tile's hold reads 4
to 6 ps worse in flat timing than alone (tile-route-3), and its own sign-off
run reads +8.9 ps at FF (signoff_tile_5). Over the whole array, flat timing
on array-final-5 reads +8.4 ps at SS and 0.0 ps at FF, at a scan link in the
top's atom store. The paths that cross the boundary keep more: +56.6 ps on
the broadcast and +130.2 ps on the stall at FF.

Flat timing of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

On array-final-10 with the tile of tile-eco-9, both built by the whole
``make signoff`` run of release 1.0 (commit 59a94fc), flat timing reads:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - insertion delay to the latest tile flop
     - 595 ps
     - 569.9 ps (tile 3)
     - 386.7 ps (tile 3)
   * - skew over all tile flops
     - 100 ps
     - 83.8 ps
     - 66.3 ps
   * - stall setup, worst tile
     - 0 ps
     - +18.3 ps (tile 0)
     - +397.1 ps
   * - stall hold, worst tile
     - 0 ps
     - +244.1 ps
     - +118.3 ps
   * - broadcast setup, column 0 and column 5
     - 0 ps
     - +22.8 ps, +77.9 ps
     - +425.8 ps, +462.5 ps
   * - broadcast hold, worst tile
     - 0 ps
     - +149.8 ps
     - +53.1 ps
   * - hold over the whole design
     - 0 ps
     - +17.1 ps
     - +5.0 ps (a scan link in u_bcast column 4)
   * - setup over the whole design
     - 0 ps
     - -5.9 ps (missed)
     - +196.3 ps

The one miss is an atom-load port path into ``u_atom_store/load_word[119]``.
Its 470 ps budget counted from the mean clock arrival of every register of
the flat netlist, most of them in the tiles, where this specification
("Top port budgets") and the top's own sign-off count it from the top's
registers (signoff_array_10 reads +6.5 ps worst over the design at SS).

Flat timing now reads the top's SDC as the top's session of each corner
resolves it, so that every port delay names the top register nearest the
mean of the top's registers, as in the hand-off SDC, and it checks that no
reference register lies in a tile. On release 1.0's databases (run
flat-ref-1) the reference registers are ``u_force_out/g_entry[2].value[88]``
(``clk``) and ``u_regs/g_config[5].value[4]`` (``cfg_clk``) at SS, setup
over the whole design reads +1.2 ps at SS at ``u_force_out/drain_force[63]``
and +222.6 ps at FF, and every other figure of the table is unchanged.

The whole run of that change from a clean checkout (commit 67f27ad,
array-final-11, whose detailed route differs from release 1.0's) reads
setup over the whole design at -1.5 ps at SS at
``u_force_out/drain_force[5]``, from a tile's force output (missed); its
insertion delay is 570.6 ps and its skew 84.4 ps at SS, and the stall,
broadcast and hold items are met.

Flat timing of the eighth pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On array-final-9 (commit 76e9bbd, with the tile of tile-eco-8), whose
trim kept the clock wires that it had balanced on through its re-route,
flat timing (``scripts/flat_timing.tcl``, both routed netlists with their
extractions) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - insertion delay to the latest tile flop
     - 595 ps
     - 592.0 ps (tile 10)
     - 401.9 ps (tile 0)
   * - skew over all tile flops
     - 100 ps
     - 91.3 ps
     - 76.2 ps
   * - stall setup, worst tile
     - 0 ps
     - +16.2 ps (tile 0)
     - +407.6 ps
   * - stall hold, worst tile
     - 0 ps
     - +287.9 ps
     - +133.3 ps (tile 3)
   * - broadcast setup, column 0 and column 5
     - 0 ps
     - +42.1 ps, +33.9 ps
     - +427.3 ps, +445.3 ps
   * - broadcast hold, worst tile
     - 0 ps
     - +161.3 ps
     - +55.2 ps (column 5)
   * - hold over the whole design
     - 0 ps
     - +11.0 ps
     - +5.0 ps (a scan link in u_bcast column 5)

Setup over the whole design misses by 21.1 ps at SS on ``scan_in[0]`` into
tile 0, whose budget counts from the mean clock arrival of every register
of the flat netlist, most of them in the tiles, and so from a later
reference than in the top's own sign-off (-0.5 ps there, signoff_array_9).

Power
-----

The tile grid has M1 and M2 rails and M5 straps, with its supply pins on M5.
The top grid has rails in the spine, M5 and M6 straps in the spine, M6 straps
over the tiles joined to their M5 pins, and M7 straps over the whole die as
the block's supply pins. The grid's halo around the tiles and SRAMs is a
row pair deep towards the rows, so that the spine's M5 straps reach its
outermost rails, and each LJ table (64x28, about 3.3 mW in signoff's power
figure on 6 um of height) has an M6 pair across its middle. The static drop limit of 3% per rail is shared out
as 1.0% inside a tile and 2.0% at the top, because the drops of the two
levels add. SRAM power is taken as 4.0 mW for each 256x256, 1.5 mW for the
64x256 and 0.3 mW for each 64x28.

Scan and clock gating
---------------------

Every pipeline register group sits behind ``nbe_clock_gate``, the kit's
integrated clock gate with its test enable on ``scan_en``. Every flop except
the reset synchronizers is a scan flop. Scan ports are declared in the RTL at
both levels. The tile's outputs are tied low until scan insertion; the
array's RTL joins the tile chains, and its scan outputs carry the last
tile's chain until the scan stage adds the spine's segment.

The tile has four chains, stitched by location after placement. The flops are
split by x into four stripes of equal count, each touching the spine edge;
each chain runs north through the west half of its stripe and back south
through the east half, in bands of ten rows. ASAP7's scan flop has only an
inverting output, so a chain of odd length inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - polarity
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,657
     - inverted
   * - 1 to 3
     - ``scan_in[k]`` to ``scan_out[k]``
     - 1,658 each
     - true

``scan_en`` reaches the 6,631 scan flops and the clock gates through a
buffer tree that the scan stage builds, because the placer's buffering left
it a chain too slow for shift mode.

The array has eight chains. Each starts at its ``scan_in`` pin on the south
edge, runs through one tile chain of each of the six tiles in its half of the
array, then through one eighth of the spine's scan flops (split by x and
taken in bands of ten rows), and ends at its ``scan_out`` pin. Chain 4h + t
takes tile chain t of every tile in half h (west h = 0, east h = 1), column
by column from the west, entering even columns at their north tile and odd
columns at their south tile. The links between the tiles are in the RTL; the
scan stage traces them, stops on any other order, and stitches the spine's
segment between the last tile and ``scan_out``. The reset synchronizers'
flops are not scanned.

.. list-table::
   :header-rows: 1

   * - chain
     - spine flops
     - flops in all
     - polarity
   * - 0
     - 619
     - 10,561
     - inverted
   * - 1 to 3
     - 620 each
     - 10,568 each
     - true
   * - 4
     - 620
     - 10,562
     - true
   * - 5 to 7
     - 620 each
     - 10,568 each
     - true

The scan stage rebuilds ``scan_en`` at the array as it does in the tile, with
eight columns of twelve leaves for about 5,000 loads.

.. include:: spec_arith.rst

.. include:: spec_top.rst
