Naktong-NBE verification
========================

Two self-checking testbenches hold the RTL to the bit-exact model.
``nbe_tile_tb`` drives one tile at its boundary, and ``nbe_array_tb`` drives
the whole array at its ports. Both were written from "Naktong-NBE interface"
and the specification, with no knowledge of the RTL beyond its port lists and
``nbe_pkg``. The expected forces come from the cases in tests/cases/, which
the model's case generator writes, so a bench never computes a force itself.

The generator, the model's tests and both benches take ``N_TILES`` from
``nbe_pkg`` and assume no particular value of it. Each array case records
the ``N_TILES`` it was made for, and the top bench stops when that differs
from the design's, so the cases must be written again whenever ``N_TILES``
changes. The results below are for 12 tiles. The generator and the model's
tests were also run with ``N_TILES`` set to 14 and to 16, and passed. The
benches have not been run at those sizes.

How the benches run
-------------------

Verilator builds each bench with ``--binary --timing``, and ``signoff`` runs it
from the project root once for each entry of its plusargs, with
``+period_ns`` added last. The bench drives ``clk`` at that period. In the
top bench the same process drives ``cfg_clk`` at twice the period, so the
two clocks rise together. Inputs change 20% of a ``clk`` period after a
rising edge, and outputs are sampled at 75%. AXI4-Lite signals follow the
same rule on ``cfg_clk``, and the reset pins change 10% of a period after an
edge. ``scan_en`` stays low, and so does ``test_mode`` except around the
test-mode pulses of the two reset runs. Random choices come from the
bench's own generator, seeded by ``+seed``, so a run repeats exactly in any
simulator. No output is judged before the power-on reset has acted for four
cycles. Every run has a watchdog and ends with ``BENCH PASS`` only when
nothing mismatched.

The top bench checks these rules in every cycle of every run:

- each reduced record against the case, all 128 bits, in the order of the
  pair words, and each stationary record the same way in its own order (the
  interleaving of the two kinds is free);
- a record on ``fo_valid`` stays unchanged until it is taken;
- one reduced record for each accepted pair word, no record outside a run,
  and every ID word of the case accepted;
- ``id_ready`` and ``fo_valid`` low while no run is active, and ``ld_ready``
  low from the ``CTRL.START`` response until the last record has left;
- after each run, ``STATUS.RUN`` reads 0 and ``RUN_COUNT`` has counted once.

The tile bench keeps a reference pipeline of ``TILE_LATENCY`` positions that
advances at every edge with ``stall`` low. It checks ``pf_valid`` (the slot's
``bc_valid``) and ``pf_data`` in every cycle, ``pf_data`` zero for every
bubble that the bench inserts, and ``sf_valid`` in every cycle against the
stationary valid bit that travelled with the tag, with ``sf_data`` while it
is high. ``pf_data`` must also be zero at every pipeline position that a
reset emptied. It also checks the case itself: every stationary sum must
equal the negated sum of its group's pair forces. The bench plays the top's
part and raises ``stall`` whenever a tag would reach the tile's last stage
while the hold register is still full.

Tile runs
---------

Each run uses the ``tile_pairs`` case (3,215 slots, 286 preloads, 213
stationary sums). Its last group holds 18 switched pairs with R\ :sub:`min`/r
between 1.3 and 1.9. The offsets hoff and qoff depend only on R\ :sub:`min`
and ``INV_ROFF``, so random pairs try few of their values, and the carries in
the low columns of the hoff product show in the force only for about one
R\ :sub:`min` sum in 400. The group uses six such sums.

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - run
     - what it checks
     - covers
     - result, 2026-12-20
   * - ``+test=pairs``
     - every slot's pair force and every stationary sum with ``stall`` low,
       preloads in bubble cycles, ``sf_ready`` high in the first cycle of
       ``sf_valid``, latency exactly ``TILE_LATENCY``
     - interface "Tile boundary", rules 1 to 6; R4
     - pass, 0.18 s
   * - ``+test=stall +seed=1``
     - the same with ``stall`` high in a random quarter of cycles, the
       configuration loaded in a stall, preloads and drains in stalled
       cycles; outputs must hold through every stall
     - rules 2, 3, 6, 7
     - pass, 0.08 s (1,218 stalled cycles, 74 preloads and 67 drains in
       stalls)
   * - ``+test=drain``
     - drains held back up to 40 cycles, so that tags meet a full hold
       register and the stall holds them; a reset halfway with 28 slots in
       flight and ``sf_valid`` high, then the whole case again; the emptied
       positions must give zero ``pf_data``
     - rules 5, 6, 8
     - pass, 0.11 s (2,050 cycles stalled for a full hold register)

Top runs
--------

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - run
     - what it checks
     - covers
     - result, 2026-12-20
   * - ``+test=workload``
     - the sustained workload with ``fo_ready`` high, every record; the
       figures below; it is also the activity for power
     - R2, R6, S6, latency limit
     - pass, 0.74 s
   * - ``+test=stalls +seed=1 +seeds=3``
     - the same case and expected files with a word offered in every cycle
       and ``fo_ready`` low in random bursts, for seeds 1, 2 and 3 in turn,
       bit for bit; the stall must be high in 20% to 35% of the stream's
       cycles
     - R1, S5
     - pass, 3.9 s on the RTL of 0f955ee (figures in "Figures of the
       stall run")
   * - ``+test=edges``
     - zero distance, cutoff, switching distance, both ends of the mask
       window, every exclusion class, NBFIX, 1-4 pairs, box wrap, charge
       signs; then the ``boundaries`` and ``masks`` cases (see below)
     - interface "Records"
     - pass, 0.35 s
   * - ``+test=groups``
     - groups of 5, 40 and 400 streamed atoms with ``fo_ready`` random in
       half the cycles
     - R2
     - pass, 1.1 s
   * - ``+test=count1000``
     - ``ATOM_COUNT`` 1,000 with its last partial group
     - R3
     - pass, 0.90 s
   * - ``+test=count1023``
     - ``ATOM_COUNT`` 1,023, with random ``fo_ready`` and ID gaps
     - R3
     - pass, 1.5 s
   * - ``+test=members``
     - a group of mutually close atoms, each in-group pair once
     - R4
     - pass, 0.24 s
   * - ``+test=short_groups``
     - ``ATOM_COUNT`` = ``N_TILES`` + 1, a group that streams only its
       member, empty groups and back-to-back end-of-group words; two runs
       in a row, the second with random ``fo_ready`` and ID gaps
     - S1, interface "Access rules"
     - pass, 0.16 s
   * - ``+test=backpressure``
     - a run held with ``fo_ready`` low for 400 cycles: ``id_ready`` must
       stay low and no word may be accepted; the directed preload-edge run
       below; a run of ``fo_ready`` stretches of 10 to 100 cycles against ID
       bursts of 1 to 64 words; in all three no record lost or repeated;
       then the latency after 19 pauses of ``fo_ready`` (below)
     - R1, R5, S5, latency limit
     - pass, 8.5 s on the RTL of 97ab25b; fails on the RTL before the
       mend
   * - ``+test=core_reset``
     - ``rst_n`` alone in mid-traffic, then ports held, run aborted,
       ``STATUS`` 2, ``RUN_COUNT`` unchanged, configuration readable and
       writable, table and ``CTRL.START`` accesses SLVERR with no effect; a
       load and a table read in the first cycle after the reset (read
       answers SLVERR with 0, or OKAY with the kept value); a complete run
       on the kept store, tables and registers; table writes and reads
       accepted before a reset and open when it arrives answer SLVERR; then
       the shortest pulse of each mode in mid-traffic (below), each with the
       same load and table read, ``STATUS`` 0, ``RUN_COUNT`` unchanged and
       a complete run after it; runs whose end meets a reset, and a load at
       the reset's first edge (below); last, two pulses across a single
       edge with ``test_mode`` high and no valid slot in the tiles (below)
     - S4, S7, interface "Clocks and resets"
     - pass, 0.73 s on the RTL of 7e2a078
   * - ``+test=cfg_reset``
     - ``cfg_rst_n`` alone in mid-traffic, then every AXI4-Lite ready and
       valid output low, core ports held; a register write and a load in the
       first cycle after the reset; registers, ``ATOM_COUNT`` and
       ``RUN_COUNT`` zero; a complete run after rewriting the registers
       only, on the kept SRAM contents; a load at the reset's first edge
       (below); then the shortest pulse of each mode in mid-traffic
       (below), each with the same checks and run
     - S4, S7, interface "Clocks and resets"
     - pass, 0.60 s on the RTL of 0f955ee
   * - ``+test=access``
     - register reset values and field widths, an NBFIX row written entry
       by entry, every LJ, LJ 1-4 and NBFIX entry written with a random
       value and read back at once, then all read again, write strobes and
       unmapped or unaligned addresses (SLVERR, no effect), reads of ``CTRL`` and writes of read-only registers, a
       read and a write of one address taken in one cycle (configuration
       register, LJ and NBFIX entries), a load in the cycle in which the
       core takes ``CTRL.START``, and a run during which loads are refused
       and table, configuration, ``ATOM_COUNT`` and ``CTRL.START`` accesses
       answer SLVERR with no effect
     - S2, interface "Registers" and "Access rules"
     - pass, 2.0 s

The twelve top runs took 21.2 s together in ``signoff``'s bench check on the
RTL of 97ab25b, and the three tile runs take 0.4 s. We also ran every run of both benches
from random initial values of every flop, memory and bench variable
(Verilator ``--x-initial unique``, three seeds for the top, two for the
tile), as the gate-level check will, and all passed.

The ``boundaries`` case puts the stationary atoms of group 0 on a 3 nm grid
and streams, against every tile position, pairs at r\ :sup:`2` equal to
``RC2`` and one below, at ``RON2`` and one above, and two switched pairs with
R\ :sub:`min`/r of 1.7 and 1.5. With derived constants that agree with
``RC2``, both force terms are already zero at the cutoff, so the cutoff
compare would not show at the ports. The case therefore lowers ``INV_ROFF``
and ``INV_ROFF2`` by 1%, as the tile case does, and a pair at
r\ :sup:`2` = ``RC2`` then has a force unless the compare removes it. The
switched pairs make the low bits of qoff reach the force. Bit 5 reaches it
only where (R\ :sub:`min`/r)\ :sup:`6` is above about 0.5, which no CHARMM
type pair comes near in the switching range.

The ``masks`` case checks the mask field of every column copy of the launch
register. A copy feeds only the two tiles of its column, so a wrong mask bit
shows only when one of them holds a stationary atom at that entry's offset
and the bit changes the pair's class there. The case places 120 charged HT
atoms on a lattice 1.1 nm across, so every pair is in range, and each of its
ten groups streams every atom within 32 places of its members. The mask of
each atom gives its pair with a stationary atom the stationary atom's group
number modulo 4 as the class. The four middle groups stream their whole
windows, so every tile meets every entry in all four classes, apart from the
entries that the member rule hides (see "What is not covered"). HT has the
same LJ entry in both tables, and the case sets the 1-4 scale to 0.5, so the
1-4 bit shows through the Coulomb term. The model's tests check that
inverting either bit of every entry that a column can reach, at either of its
values, changes a pair force in that column. The case adds 640 ID words and
about 860 cycles to the ``edges`` run.

An NBFIX row written entry by entry is read and written back whole at every
write. A fault in the write path of one entry's bits is then repeated at each
later write of the row and can cancel itself, so the access run reads each
entry back right after its own write.

To show that a wrong case is caught, we changed expected records by one LSB
in copies of the cases: one reduced record of ``workload``, one stationary
record of ``edges``, and one pair force and one stationary sum of
``tile_pairs``. The ``workload``, ``stalls`` and ``edges`` runs and all
three tile runs then failed, each at the changed record. The tile bench also
reported that the affected stationary sums no longer equal the sums of their
pair forces.

After each reset, ready was first seen high after the third edge of its own
clock following the rising reset pin. That holds for ``ld_ready`` after
either reset and for ``axil_awready`` after a configuration reset. The bench
accepts the second or third edge, as the interface states.

Short reset pulses
------------------

Each reset run applies the shortest pulse that the specification allows in
each mode (section "Reset pulse width") when half of the run's reduced
records have left, while the tiles hold valid slots. The
pulse starts 10% of a period after a ``cfg_clk`` edge, called edge 0 here:

- with ``test_mode`` low the pin rises again half a period later, before
  edge 1, so the pulse covers no edge;
- with ``test_mode`` high the pin is low across edges 1 and 2 and rises 10%
  of a period after edge 2.

The bench checks the ports held after edges 1 and 2, and after a
configuration reset the AXI4-Lite outputs too. It offers a load, and a table
read or a register write, in the cycle after edge 2, and then runs the case
to its end with ``test_mode`` still at the pulse's level. The top's
assertion on the tiles' valid bits is checked in every cycle. The ready
outputs rose as follows, which the bench requires:

.. list-table::
   :header-rows: 1

   * - pulse
     - ``ld_ready`` rose on
     - ``axil_awready`` rose on
   * - ``rst_n``, ``test_mode`` low
     - third ``clk`` edge after the pin rose
     -
   * - ``rst_n``, ``test_mode`` high
     - first ``clk`` edge
     -
   * - ``cfg_rst_n``, ``test_mode`` low
     - third ``clk`` edge
     - third ``cfg_clk`` edge
   * - ``cfg_rst_n``, ``test_mode`` high
     - first ``clk`` edge
     - first ``cfg_clk`` edge

Every record of the four complete runs after the pulses matched. To see that
the runs catch the fault of review case S7, we built the bench once with the
test-mode pulse across edge 1 alone. Both runs then stopped at the top's
assertion one edge after the pulse. With the assertion made a message in a
copy of the RTL, all twelve tiles' valid bits were high at that edge and the
tile mirror's was low. The same pulse across a ``cfg_clk`` edge then gave a
stale reduced record (atom 20, from before the pulse) ahead of the next
run's records, and, on the RTL before commit 0f955ee, one across the
``clk`` edge between two ``cfg_clk`` edges left the run request set, so
``id_ready`` rose with no run started. Since that commit the registers see a
core reset at any ``clk`` edge (specification, "Resets"). The gate-level check has no
assertions, so there these records are what fails.

A core reset across a single edge is outside the rule only for the tiles' sake,
so the core reset run ends with two such pulses where no tile holds a valid
slot. Each run is started with ``CTRL.START`` and offered no ID word, and
``rst_n`` is low across one ``clk`` edge, called J here, four or five edges
after ``id_ready`` rose, while the preload of group 0 still holds the
stream. J is a ``cfg_clk`` edge in one run and the edge between two
``cfg_clk`` edges in the other. The control logic is live again at edge J + 1
while the run request is still set. At that edge only the first of the two
flops that report the reset to the registers has seen it, and it alone keeps
the core from taking the aborted run again. The bench requires the following:

- ``id_ready``, ``ld_ready`` and ``fo_valid`` low after edge J;
- ``id_ready`` low from edge J until the next ``CTRL.START``;
- ``ld_ready`` high from edge J + 1, shown by a load offered in the cycle after
  the pulse;
- ``STATUS`` 0 once ``STATUS.CORE_RESET`` has fallen, and ``RUN_COUNT``
  unchanged;
- a complete run after it, with every record equal.

.. list-table::
   :header-rows: 1

   * - edge J
     - J after ``id_ready`` rose
     - ``ld_ready`` rose on
     - ``id_ready`` after the pulse
     - next run
   * - between two ``cfg_clk`` edges
     - 4 edges
     - first edge after J
     - low in all 63 cycles
     - 32 reduced and 24 stationary records equal
   * - a ``cfg_clk`` edge
     - 5 edges
     - first edge after J
     - low in all 62 cycles
     - 32 reduced and 24 stationary records equal

Figures of the workload run
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - what is counted
   * - ``tiles``
     - 12
     - the ``TILES`` register
   * - ``pairs_per_cycle``
     - 12.0
     - ``N_TILES`` pair slots for each accepted pair word, over the cycles
       in which ``id_valid`` and ``id_ready`` were both high; the workload
       has no empty words, so every accepting cycle carries a pair
   * - ``pairs_per_cycle_streaming``
     - 9.81
     - the same slots over every cycle from the first accepted ID word to
       the last: 2,701 cycles for 2,208 words, and ``id_ready`` was low in
       the other 493, in 32 preloads of 15 cycles and 13 cycles of the
       run's opening
   * - ``latency_cycles``
     - 42
     - the largest latency over the 773 records that met no stall
   * - ``latency_pipeline_cycles``
     - 36
     - the same over the 19 such records presented ahead of the first
       stationary record
   * - ``latency_stalled_cycles``
     - 64
     - the largest latency over all records, stalls included (for
       information)

Latency counts from the edge that accepts an ID word to the first cycle in
which its record is on ``fo_valid``. The bench cannot see the stall, so it
picks the records from ``id_ready``. In the workload ``id_valid`` stays
high, so the two-entry skid buffer is full and ``id_ready`` low within two
cycles of any stall. A record therefore met no stall when ``id_ready`` stayed high from its
accept to two cycles after it was presented, all before the last word of the
run. These records include those that waited behind stationary records in
the FIFO, because a drain in unstalled cycles is part of the unstalled
latency that the specification budgets in section "Top design" (at most 43
cycles). A record presented before the first stationary record of the run
had nothing waiting ahead of it in the FIFO, so its 36 cycles are the bare
pipeline. Such records come only from the first group, between the preload
that the start swap triggers and the preload at the group's end. The
workload's first group streams 58 atoms, which leaves 19 of them. The run
fails when no record met no stall or when the largest latency exceeds 44
cycles. ``latency_pipeline_cycles`` is printed only when some record
qualifies.

Figures of the stall run
------------------------

The ``stalls`` run streams the workload case with a word offered in every
cycle. ``fo_ready`` alternates between high stretches of 40 to 200 cycles and
low bursts of 6 to 48 cycles, so that most bursts raise the FIFO stall, at
random times and far from the preloads as well. Every record is
checked against the unstalled ``workload`` run's expected records. The run
does this for three seeds in turn (``+seed=1 +seeds=3`` gives seeds 1, 2 and
3), because the bench already has the twelve runs that ``signoff`` allows.

The bench counts the stall register from ``id_ready``. With a word offered in
every cycle, the skid buffer's head stays full from the second accepted word
until the end-of-frame word, and over that window ``id_ready`` is the stall
register delayed by one cycle, because every stalled cycle fills the tail.
The window leaves out the run's opening and the drain after the last word.
The count needs no internal signal, so it holds on the netlists as well.
``signoff`` does not let a bench reach inside the design, so only a build
with ``NBE_STALL_PROBE`` defined reads ``u_ctrl.stall``. That build fails on
any window cycle in which the two disagree, and it also counts the register
from the ``CTRL.START`` write to the last record. The run fails when the
window figure is below 20% or above 35%.

These are the figures on the RTL of 0f955ee, from a Verilator build with the
probe:

.. list-table::
   :header-rows: 1

   * - seed
     - stall, stream window
     - stall register, whole run
     - ``fo_ready`` low
     - records compared, 128 bits each
   * - 1
     - 948 of 3,154 cycles, 30.1%
     - 958 of 3,235 cycles, 29.6%
     - 485 cycles
     - 2,208 reduced and 384 stationary, all equal
   * - 2
     - 1,105 of 3,311 cycles, 33.4%
     - 1,119 of 3,380 cycles, 33.1%
     - 571 cycles
     - 2,208 reduced and 384 stationary, all equal
   * - 3
     - 1,050 of 3,256 cycles, 32.2%
     - 1,064 of 3,325 cycles, 32.0%
     - 531 cycles
     - 2,208 reduced and 384 stationary, all equal

The probe found no cycle in which ``id_ready`` differed from the delayed
stall register. The 32 preloads of 15 cycles each (the interval that the
backpressure run measures) give 480 of the window's stall cycles, so 468 to
625 cycles per seed are FIFO stalls or the preload cycles that they
lengthened. ``signoff``'s bench check, whose build has no probe, printed the
same window figures.

Latency after backpressure
--------------------------

The specification derives the worst unstalled latency as ``ARRAY_LATENCY`` + 1
+ ``DRAIN_ROOM`` = 43 cycles (section "Pipeline"), because a record that meets
no stall finds at most ``DRAIN_ROOM`` records ahead of it in the FIFO. The
backpressure run holds the design to that figure after a pause of
``fo_ready``. A word is offered in every cycle, and ``fo_ready`` is high apart
from one pause in each run. Records that met no stall are picked as in the
workload run, and a pause fails when one of them is presented more than 43
cycles after its word was accepted. Latency counts as in the workload run,
where the bare pipeline gives 36 cycles. Note that a record at 44 cycles is
within the limit and still fails here.

Both cases set ``ATOM_COUNT`` to 48 and stream atoms loaded above the
stationary ones. ``dense`` has two groups of 400 pair words. ``dense_three``
has three groups of 300, so that the third group streams after a preload stall
in which the drain still has stationary records to move. We place the pauses
as follows:

- ``dense``, low for 12, 20, 40, 100 and 300 cycles after the 60th pair word
  is accepted, long enough to fill the FIFO up to its stall;
- ``dense``, low for 5 to 12 cycles after the 100th pair word, inside the
  first group, so that the FIFO count ends near the level at which the stall
  rises;
- ``dense_three``, low for 12 cycles from 8 to 13 cycles after the second
  group's last word is accepted, inside its preload stall.

We ran ``signoff``'s bench check (``--only lock,bench``) on the RTL of 97ab25b
and on the RTL before the mend, which is that of 0913697. Every record of all
19 pauses matched in both. The table gives the records that met no stall and
the largest latency among them:

.. list-table::
   :header-rows: 1

   * - pause
     - met no stall, before the mend
     - largest latency, before the mend
     - met no stall, 97ab25b
     - largest latency, 97ab25b
   * - 12 to 300 cycles after the 60th word
     - 658 of 800
     - 42 cycles
     - 661 of 800
     - 42 cycles
   * - 5, 6 and 7 cycles after the 100th word
     - 705, 704, 703
     - 42, 42, 43 cycles
     - 705, 704, 661
     - 42 cycles
   * - 8 cycles after the 100th word
     - 702
     - 44 cycles, 295 records over 43 (fail)
     - 661
     - 42 cycles
   * - 9 cycles after the 100th word
     - 701
     - 45 cycles, 294 records over 43 (fail)
     - 661
     - 42 cycles
   * - 10 to 12 cycles after the 100th word
     - 658
     - 42 cycles
     - 661
     - 42 cycles
   * - 8 to 13 cycles after the second group's last word (preload stall)
     - 762 of 900
     - 45 cycles, 246 records over 43 (fail)
     - 761 to 765 of 900
     - 42 cycles

Before the mend the FIFO cause rose only at ``FIFO_THRESHOLD``. A pause of 8
or 9 cycles inside a group, and every pause inside the preload stall, left
fewer records than that in the FIFO, so no FIFO stall followed and
``id_ready`` stayed high. The dense stream then kept those records ahead of
every later reduced record of the group.

Since 97ab25b the FIFO cause also rises above ``DRAIN_ROOM`` + 1
(specification, "FIFO, threshold and drain"). From 7 cycles on, the pauses
after the 100th word now raise the FIFO stall, which is why fewer records meet
no stall. The check of 43 cycles failed on 8 of the 19 pauses before the mend,
and these were the only failures of the bench there.

The first kind of pause caught an earlier fault. On 9ae057f the stall ended
with 10 records in the FIFO, and the dense stream kept them there, so 337
records accepted after ``fo_ready`` rose took more than 43 cycles and the
largest unstalled latency was 44 cycles.

Resets that meet a run's end or a load
--------------------------------------

The core reset run completes a run of the ``small`` case (``ATOM_COUNT`` 24,
two groups, ``fo_ready`` high) and takes as edge E the ``clk`` edge after
which ``ld_ready`` is first seen high. ``rst_n`` falls in the low phase of
``clk`` after edge E, E + 1 or E + 2 and rises three cycles later. Once
``STATUS.CORE_RESET`` reads 0, ``STATUS`` must read 0 and ``RUN_COUNT`` must
have counted the run. A fourth run pauses the ID stream for three cycles
halfway, to move edge E. In both RTL versions edge E was a ``cfg_clk`` edge in
all four runs, so the two ``cfg_clk`` phases come from E and E + 1. On
9ae057f the runs with the reset after E, after E + 1 and after the paused
run's E were not counted, and the one after E + 2 was. On 0f955ee all four
counted.

Both reset runs also check a load at the reset's first edge. The store word of
the first streamed atom with a nonzero force (atom 6 of ``small``) is spoiled
by a normal load. The case's word is then offered with ``ld_ready`` high, and
the reset pin falls in the low phase before the next edge, so that the word is
transferred at the reset's first ``clk`` edge. This is done once with that
edge a ``cfg_clk`` edge and once between two. After the reset a complete run
must match the case, which it can only if the transferred word was written.
On 9ae057f all four loads (two each for ``rst_n`` and ``cfg_rst_n``) were
lost, and on 0f955ee all four were written.

Directed stall at each preload edge
-----------------------------------

Review case R1 asks for a FIFO stall in the cycle of each preload edge. The
stall register is not visible at the ports, so the backpressure run forces
the coincidence with ``fo_ready`` and reads the result from ``id_ready``.
Its first run measures the preload: ``id_ready`` falls 6 cycles after a
group's last word is accepted and stays low 15 cycles (``N_TILES`` + 3),
which agrees with the preload sequence in the specification. The second run
streams ``count1000`` (83 group boundaries) and places one window of
``fo_ready`` low at each boundary:

- at even boundaries the window opens 13 cycles before to 3 cycles after the
  group's last word is accepted, in steps of one cycle, and stays open 16
  cycles, which raises the FIFO stall from any steady level;
- at odd boundaries the window opens with the preload, while the drain fills
  the FIFO, and closes 5 cycles before to 11 cycles after the preload ends,
  again in steps of one cycle.

The figures here are from the RTL of 97ab25b. At odd boundaries the
preload's ``id_ready`` interval stays at 15 cycles while ``fo_ready`` returns
early. As the window closes later it grows, to 18 to 38 cycles, so the FIFO
stall joins the preload at its last cycle. One odd boundary gave 7 cycles. At
even boundaries the interval starts 5, 4, 3, 2 and 1 cycles after the last
word as the FIFO stall reaches the preload's first cycle and the cycles before
it. In all, 14 boundaries moved the start and 30 stretched the end (19 and 30
on the RTL before the mend). Every record matched. The run fails if no window
moves a preload interval. We cannot show from the ports that a window hits the exact cycle of an edge. The one-cycle
steps across both edges are the argument.

Mutants
-------

We ran ``signoff``'s coverage and mutant checks on the RTL with 12 tiles on
2026-12-20, with the runs above. Coverage passed. The tile's mutant check
caught 30 of 30 mutants of the whole draw and 20 of 20 in control logic, and
proved 2 more equivalent (6.1 minutes for the whole tile check). The top's
caught 29 of 30 and 19 of 20, where 5 of the caught mutants hung a run
(12.2 minutes with coverage). Both pass their bars.

After the two RTL changes of the second back-end pass (the tile chain links
and the broadcast select copies), we ran the top's design, bench, coverage
and mutant checks again on 2026-12-21: all pass, the mutant check again with
29 of 30 and 19 of 20 caught (11.9 minutes), and the same two survivors as
below. The draw took no mutant in the new scan links, which the RTL bench
cannot see (the tile's RTL ties its scan outputs low); the array scan shift
simulation on the layout covers them.

The top's mutant check on the RTL of 7e2a078 left one more survivor, the
first flop of the core reset's report to the registers stuck at 0 in the run
control's start condition. With the mutant the core takes the aborted run
again at the edge after a single-edge reset with ``test_mode`` high. The
single-edge pulses of the core reset run catch it on ``id_ready`` (section
"Short reset pulses"). The mutant check of CI on a fresh clone of 16a0121,
with those pulses, passes and leaves only the two survivors below. So does
the top's mutant check on the RTL of 5ed5e0b, with the FIFO cause's mend and
the bench's new pauses (run design-14, 12.9 minutes).

Each survivor of the previous runs got a better test, or an argument that no
input in functional use shows it. We first built the benches with each
caught mutant written into a copy of the RTL, and the runs named below
failed.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - level
     - mutant
     - outcome
   * - top
     - ``RC2`` bit 21 of tile 11 stuck at 1
     - caught by ``edges`` (``boundaries`` case, pair at r\ :sup:`2` =
       ``RC2``)
   * - top
     - qoff bit 5 of tile 0 stuck at 1 where the sixth power takes it off
     - caught by ``edges`` (``boundaries`` case, switched pairs)
   * - top
     - NBFIX write data bit 141 (entry 4) inverted at the SRAM
     - caught by ``access`` (read back after each write)
   * - top
     - ``core_reset_sample`` stuck at 0 where the run control waits for the
       registers to see a core reset
     - caught by ``core_reset`` (single-edge pulses, ``id_ready`` high from
       edge J + 1 in both ``cfg_clk`` phases)
   * - top
     - ``head_full`` of the ID skid buffer not reset
     - survives, shown by no input in functional use (below)
   * - top
     - clock-gate enable of stage 9 of tile 10 stuck at 1
     - survives, equivalent (below)
   * - tile
     - one carry bit of the first carry-save level of the hoff product
       stuck at 0
     - caught by all three tile runs (``tile_pairs``, large
       R\ :sub:`min` group)
   * - tile
     - the tile's live bits not reset
     - caught by ``drain`` (zero ``pf_data`` at emptied positions), and by
       ``pairs`` from random initial values

The core reset reaches the control logic through a synchronizer, so the
control logic sees it at two clock edges at least. The first edge clears the
stall register, the start swap and the tail of the skid buffer, and drops
``id_ready``. At the second edge the head is taken with nothing behind it,
so it empties whether or not it is reset, and the ID register, which the
reset clears at both edges, takes nothing from it. Only a reset that acts at
one edge can show this mutant, which needs a pulse across a single edge with
``test_mode`` high, outside the rule of the specification's section "Reset
pulse width". The check's proof leaves ``test_mode`` free. At
the top it tried no survivor for differences that no output uses, because
the design is too large.

The stage 9 mutant makes those registers of tile 10 also load for slots that
are not live. Stage 9 registers are read only by stage 10 registers (the
Newton product, seed and exponent of the reciprocal square root, the shifted
charge of the Coulomb term, and the delay lines), and stage 10 loads only
when the slot in stage 9 is live. That slot was live when it entered stage
9, so both designs loaded the same values then, and stalled edges load
neither. The extra loads are never used. The check replaces such a mutant
when its proof completes, which it did not on the whole array.

Own checks of the layout
------------------------

``signoff`` does not trace scan chains, time the two levels together,
judge reset-domain crossings or count cells across the hierarchy, so the
project runs these checks itself.
Each has a damaged case in ``tests/cases/`` that it must fail, and its make
target fails when the check fails or cannot run.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - what it judges
     - damaged case
   * - tile floorplan
     - ``floorplan-check``
     - tile utilization, keep-outs, pin edge, scan flops, routing layers, on
       the tile's global placement (also in CI)
     - a pin moved off the south edge
   * - array floorplan
     - ``array-floorplan-check``
     - outline, tiles upright and mirrored, spine, channels of at most
       12 um between tiles, the SRAM row and each SRAM's pin edge facing a
       channel, no cell on a tile or SRAM, pin sides, scan flops, routing
       layers, on the placed top
     - an SRAM turned by 180 degrees, ``fo_valid`` on the west edge
   * - tile layout
     - ``tile-layout-check``
     - insertion delay at most 300 ps and skew at most 60 ps inside the
       tile at SS and FF, SLVT share, nothing above M5
     - loaded clock nets, a third of the cells SLVT, a wire on M6
   * - array layout
     - ``array-layout-check``
     - SLVT share over the whole array (top cells and each tile's count),
       nothing above M7
     - a tile report with 90% SLVT, a wire on M8
   * - tile scan shift
     - ``tile-scan-sim``
     - every tile chain's length and polarity, in Icarus
     - chain 2 cut
   * - array scan shift
     - ``array-scan-sim``
     - every array chain through the spine and six tiles, in Verilator with
       the tile compiled once for its twelve instances
     - chain 5 cut between two tiles
   * - flat timing
     - ``flat-timing``
     - both levels in OpenSTA with every tile as its routed netlist and SPEF,
       one corner per session: the stall to every tile clock-gate enable,
       the broadcast into the end columns and into every tile, the whole
       design, insertion delay at most 595 ps and skew at most 100 ps over
       all tile flops
     - 400 ps on one tile's clock wire and 1 ns on the stall wire
   * - four-state reset
     - ``xreset``
     - no control output unknown after reset, in Icarus
     - a reset that is never asserted
   * - reset crossing
     - ``reset-crossing``
     - no reset synchronizer's output reaches a flop, clock-gate latch or
       macro of another clock through logic alone, on the top's RTL in
       Yosys (also in CI)
     - a ``clk`` synchronizer sampled by a ``cfg_clk`` flop
   * - routing markers
     - ``route-markers-case``
     - the touch-up stage stops when its detailed route leaves a marker, or
       when the router's report can't be read or holds a line it doesn't
       know (``require_no_markers``, in tclsh; also in CI); the check runs
       inside the touch-up on every layout run
     - a report of three markers of two types, a report with an unknown
       line, a missing report (and an empty report, which must pass)

The array scan simulation has two states only, so a floating scan input
reads as a constant. That still fails its chain, which the cut case shows.
It found the tree builder's cloned clock gate without a clock (run
array-cts-6, see runs/).

What is not covered
-------------------

- The reset crossing check reads structure only, on the RTL. It does not
  judge pulse width or release, applies no case analysis, and sees neither
  the inside of the tiles and SRAMs nor the netlists. No simulation with
  delays has swept a reset pin across a ``cfg_clk`` edge, so the held core
  reset that the registers now read rests on that check and on the
  zero-delay reset runs.
- The tiles' internal state is not observed. Apart from the stall run's
  count, stall coverage rests on forces matching bit for bit and on the
  ``id_ready`` intervals above.
- The stall run has not yet been simulated by ``signoff``'s gate-level
  check, so its figures on the netlists are not known.
- The load in the cycle of ``CTRL.START`` is placed by a first run that
  finds the last cycle in which a load is accepted. A second run spoils that
  atom's store word, repeats the ``CTRL.START`` timing and loads the good
  word in that cycle, so only that load can make the forces match. The check
  depends on the second run reproducing the first run's timing. The bench
  verifies that it does.
- The interface leaves the read of ``CTRL``, writes to read-only registers
  and unaligned addresses open. The access run holds them to the answers
  given in the specification, section "Top design".
- The tile bench assumes that a swap leaves the shadow atom unchanged. The
  tile case swaps twice without a preload in between only once, and the
  tile agrees with the bench there.
- ``signoff``'s gate-level check runs every run of the bench list on the
  synthesized and the final netlist, from three random starts and from all
  ones, and its results are recorded in runs/ with each sign-off run. In
  signoff_array_6 all 24 items passed, before the short reset pulses were
  added to the reset runs. With them, a run of that check alone on
  2026-12-22 passed all 24 items, on the synthesized netlist of the RTL of
  commit 318ba61 and on the final netlist of array-final-5, whose RTL is
  the one before that commit.
- A column of tiles 2c and 2c + 1 never uses the mask entries for stationary
  atoms 1 to 2c places above the streamed atom. Such a stationary atom is in
  the streamed atom's own group, and the tile skips a member pair unless the
  streamed index is the higher one. Over the six columns these are 30
  entries (60 bits of the launch register copies, none in column 0). A fault
  in them shows at no port and can only be argued. With ``launch_data`` bit
  160 of column 5 inverted (mask entry 32, one place above) the ``edges`` run
  still passed.
- A reset pulse across a single edge with ``test_mode`` high is outside the
  specification's rule and is not in the bench. The trial described in
  "Short reset pulses" shows how it fails.
