Top design
----------

The top ``nbe_array`` reads one streamed atom per cycle from its atom store,
looks up the atom's parameters by its type, and broadcasts the record to the
``N_TILES`` tiles from one launch register at the spine centre. It sums the
tiles' pair forces in an adder tree, drains the tiles' stationary forces, and
sends both kinds of record out through one FIFO. One stall register holds
every pipeline register of both levels. This section gives the pipeline, the
stall sequences and the reset behaviour behind the ports described in
"Naktong-NBE interface".

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``nbe_id_in``
     - two-entry skid buffer at the ID pins, ID register, group membership
   * - ``nbe_atom_store``
     - load register, four 256x256 banks, read address selection, store stage
   * - ``nbe_param``
     - parameter stage, LJ, LJ 1-4 and NBFIX tables, table access for the
       registers
   * - ``nbe_bcast``
     - launch register, preload staging, side record (preload or
       configuration), ``bc_data`` multiplexer
   * - ``nbe_ctrl``
     - run state, preload sequence, stall register, tile mirror, drain
       control, tile reset register
   * - ``nbe_tree``
     - adder tree in two register stages: carry-save words of each group of
       four tiles, then one addition of all words
   * - ``nbe_force_out``
     - drain register, output FIFO with two write ports, output register
   * - ``nbe_axil``, ``nbe_regs``
     - AXI4-Lite slave and registers on ``cfg_clk``

Pipeline
~~~~~~~~

A word accepted in cycle 0 goes straight into the ID register when the skid
buffer is empty and the pipeline advances. The type field of the atom store
output addresses the parameter tables in the same cycle, so the store and the
parameter reads take one stage each. ``TILE_LATENCY`` is the tile's latency
from ``nbe_pkg`` (28 at this writing).

.. list-table::
   :header-rows: 1

   * - cycle
     - register that holds the slot
     - reads in that cycle
   * - 0
     - ID pins (word accepted)
     -
   * - 1
     - ID register
     - atom store at the word's index
   * - 2
     - store stage: slot flags, index, member flag; store output
     - parameter tables at the store output's type
   * - 3
     - parameter stage: atom fields; table outputs
     -
   * - 4
     - launch register, on ``bc_*``
     -
   * - 4 + ``TILE_LATENCY``
     - tile last stage, on ``pf_*``; mirror last stage
     -
   * - 5 + ``TILE_LATENCY``
     - tree stage 1 (sum and carry word of each group of four tiles)
     -
   * - 6 + ``TILE_LATENCY``
     - tree stage 2 (all words of an axis added), FIFO write at its end
     -
   * - 7 + ``TILE_LATENCY``
     - FIFO
     -
   * - 8 + ``TILE_LATENCY``
     - output register, on ``fo_*``
     -

The reduced record is therefore presented ``ARRAY_LATENCY`` =
``TILE_LATENCY`` + 8 cycles (36) after its word was accepted, when nothing
waits ahead of it. Two things can add to this without a stall in the
record's flight. A word accepted behind the backlog that a stall left in the
skid buffer waits one cycle there, and stationary records can stand in the
FIFO ahead of it. The unstalled drain keeps at most ``DRAIN_ROOM`` + 1
records in the FIFO, which adds at most ``DRAIN_ROOM`` cycles, so we set

  ``DRAIN_ROOM`` = 44 − ``ARRAY_LATENCY`` − 2 = 6

and the worst unstalled latency is 36 + 1 + 6 = 43 cycles, one below the
limit. ``DRAIN_ROOM`` is never below 1, so that the drain always makes
progress.

The atom index of a reduced record does not cross the tile boundary. It
travels in the tile mirror (below) beside the tiles and joins the pair forces
at tree stage 1. The tree qualifies its record with the tiles' ``pf_valid``,
and an assertion checks it against the mirror.

Held SRAM outputs
~~~~~~~~~~~~~~~~~

An SRAM output register reloads from its address at every edge, so a held
address does not hold its output. In every stalled cycle that is not a
preload or replay read, each SRAM re-reads the address whose data it shows,
and the store's bank select follows every read. Chip enables stay high,
because the kit's model drives X on a disabled read.

.. list-table::
   :header-rows: 1

   * - SRAM
     - address, in order of priority
   * - atom store
     - load register index (no run); preload index during a preload read;
       store stage index when stalled; ID register index
   * - LJ, LJ 1-4
     - table address (no run); store output type when unstalled or during a
       preload lookup; parameter stage type
   * - NBFIX
     - table address (no run); store output type when unstalled; parameter
       stage type

The NBFIX table is not read by the preload, so in a preload it simply
re-reads the parameter stage type.

Stall register
~~~~~~~~~~~~~~

The stall is one flop in ``nbe_ctrl``. It drives the tiles' ``stall`` pins and
the enables of every pipeline clock gate of the top, and nothing registers it
again. Its next state is the OR of these causes:

.. list-table::
   :header-rows: 1

   * - cause
     - condition, in the cycle before
     - review case
   * - idle
     - no run, and none starting
     -
   * - preload
     - preload trigger, or any preload read, lookup or record load under way
     - R1, S5
   * - FIFO
     - FIFO count above ``DRAIN_ROOM`` + 1, or above ``DRAIN_ROOM`` with
       this cause raised in the cycle before
     - R2, R5
   * - hold
     - a swap tag will be in the tiles' last stage next cycle while the hold
       registers will still be full next cycle
     - R2, S1

The hold cause is computed from next-cycle state. The tag position comes
from the tile mirror, a shift register of ``TILE_LATENCY`` stages at the top
that takes the launch register's valid, tag, end and index bits and advances
when the stall is low. The next last-stage tag is the last stage itself when
stalled and the stage before it otherwise. The hold registers count as full
next cycle when a tag loads them in this cycle or their drain has not
finished, so two tags one stage apart never meet full hold registers. The
cause holds until the last pull of the group ahead, one cycle more than the
contract strictly needs.

A run start
~~~~~~~~~~~

Cycle 0 is the cycle in which the core takes ``CTRL.START``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stall
     - what happens
   * - 0
     - 1 (idle)
     - start taken, ``ld_ready`` falls and ``id_ready`` rises at its end;
       a load accepted now is written in cycle 1
   * - 1
     - 0
     - tile ``rst_n`` low, the configuration record loads the side record,
       the start swap enters the ID register, preload of group 0 triggered
   * - 2
     - 1
     - ``bc_cfg`` with the configuration record on ``bc_data``
   * - 2 to ``N_TILES`` + 1
     - 1
     - preload reads of atoms 0 to ``N_TILES`` − 1
   * - 5 to ``N_TILES`` + 4
     - 1
     - ``bc_load`` to tiles 0 to ``N_TILES`` − 1
   * - ``N_TILES`` + 5
     - 0
     - the stream runs; the start swap reaches the launch register three
       edges later, and its swap edge triggers the preload of group 1

The start swap is an empty swap without a tag: the tiles swap in group 0, and
since ``rst_n`` cleared their stationary valid bits at the start, its tag
would load nothing, so the mirror does not count it and no drain follows.
Cycle 1 is the only unstalled cycle of the opening; if a stall holds it, the
start swap waits for the first unstalled edge. ID words accepted during the
opening wait in the skid buffer.

A group boundary
~~~~~~~~~~~~~~~~

Cycle L is the unstalled cycle in which the last pair of a group (or its
empty word) is in the launch register. The tiles swap at its end, and the
preload of the group after the one that becomes active starts. The last swap
of a run, the end of frame, preloads nothing.

.. list-table::
   :header-rows: 1

   * - cycle
     - atom store reads
     - LJ tables read
     - side record and strobes
   * - L + 1 to L + ``N_TILES``
     - preload atoms g·``N_TILES`` + k
     - parameter stage type (L + 1)
     -
   * - L + 2 to L + ``N_TILES`` + 1
     - store stage index from L + ``N_TILES`` + 1 (replay)
     - type of the preload atom on the store output
     - staging register takes the atom fields
   * - L + 3 to L + ``N_TILES`` + 2
     - store stage index
     - parameter stage type from L + ``N_TILES`` + 2 (replay)
     - side record takes staging and LJ outputs
   * - L + 4 to L + ``N_TILES`` + 3
     - store stage index
     - parameter stage type
     - ``bc_load`` to tile k in cycle L + 4 + k, side record on ``bc_data``

The stall is high from L + 1 to L + ``N_TILES`` + 3, 15 cycles with 12 tiles.
When it falls in cycle L + ``N_TILES`` + 4, the store output has shown the
store stage's atom again since L + ``N_TILES`` + 2 and the LJ outputs the
parameter stage's rows since L + ``N_TILES`` + 3, and ``bc_data`` is the
launch register again. A stall from another cause that overlaps the preload
only lengthens it; its cycles re-read the store stage and parameter stage
addresses. The stationary valid bit of a preload is index < ``ATOM_COUNT``
and index < 1,024; the preload index counter and the group base of the
membership test stop at 1,024 (R3, R4).

FIFO, threshold and drain
~~~~~~~~~~~~~~~~~~~~~~~~~

The FIFO holds ``FIFO_DEPTH`` = 16 records of 107 bits (kind, index, force).
Its read side and the output register never stall. It has two write ports:
the tree's record, written only in cycles with the stall low, and behind it in
the same cycle the drain register's record.

The count at which the FIFO cause must rise at the latest, the threshold,
follows the rule T ≤ depth − P − W·(1 + R). One record, the
drain register's, is past the last held register (P = 1). Two records can be
written per cycle (W = 2). The compare feeds the stall register, so one
register stands between the count and the held tree (R = 1). Hence

  ``FIFO_THRESHOLD`` = 16 − 1 − 2·2 = 11.

A drain pull empties one hold register into the drain register, in increasing
tile order, one tile per cycle, in stalled and unstalled cycles alike. A pull
is issued one cycle ahead on a registered ``sf_ready`` strobe, only while the
FIFO count after this cycle's writes is at most the drain room: ``DRAIN_ROOM``
(6) with the stall low, and ``FIFO_THRESHOLD`` − 2 (9) with the stall high.
The smaller room keeps reduced records within their latency; the larger one
lets a preload stall finish the drain, and no reduced record in flight during
a stall counts as unstalled. The FIFO cause rises whenever the count is above
``DRAIN_ROOM`` + 1 (7), whether ``fo_ready`` held records back or the stalled
drain room let the count climb, and once raised it holds the stall until the
count is down to ``DRAIN_ROOM``. It thus rises at 8, below ``FIFO_THRESHOLD``,
the highest count at which the rule above lets it rise. A stream that resumes
after a stall, or that runs on with the stall low, finds at most ``DRAIN_ROOM``
records ahead of it, as the latency derivation in "Pipeline" assumes. A pull of a tile whose ``sf_valid`` is low
writes nothing. The record index is a count of pulls since the run start,
which gives g·``N_TILES`` + k for tile k of group g. Stationary records
therefore leave group by group in increasing index (R2, S6).

With ``fo_ready`` held high and long groups, the drain moves a few records
while the stream runs and the rest during the next preload stall, so the hold
cause stays quiet. It acts for short groups, back-to-back group ends
and at the end of a run.

Run end
~~~~~~~

The end-of-frame tag marks its group as the last. The run ends in the first
cycle after that group's tag has loaded the hold registers in which the drain
has made its last pull, and the drain register, the FIFO, the output register
and both tree stages are empty. The core then clears its run flag and raises
a done level, which the registers see at their next edge: ``STATUS.RUN``
falls and ``RUN_COUNT`` counts. The done level falls with the request and
only the configuration reset clears it, so a run that has ended still counts
when a core reset follows before the registers have sampled it. ``ld_ready`` rises in the cycle after the run
ends, and the pipeline stands stalled until the next start.

Configuration side
~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave takes one write and one read at a time. Registers on
``cfg_clk`` answer in one cycle; the run flag, the table requests and the
configuration record cross to ``clk`` as levels held stable by their sender,
with no synchronizers, since the two clocks are related.

A table access raises a request level; the core's table port performs it and
raises an acknowledge level, which stays up until the request falls. An LJ
write takes one ``clk`` cycle, a table read two, and an NBFIX write two (read
the row, write it back with one entry replaced). When a read and a write of
the tables arrive in one cycle, the read goes first, so it returns the value
from before the write; the configuration registers give the same order
because both act at one edge. The core takes ``CTRL.START`` only with the
table port idle.

The interface leaves three cases open, and the registers answer them as the
model does: a read of the write-only ``CTRL`` answers SLVERR with data 0, a
write to a read-only register answers SLVERR, and an address with bits 1:0
not zero is not listed. A ``CTRL`` write with bit 0 clear answers OKAY and
does nothing.

Resets
~~~~~~

Each reset pin goes through ``nbe_reset_sync`` in its own domain and is then
used synchronously. The configuration reset also holds the core's run
control, so it has a second synchronizer on ``clk``, and the core's control
reset is the OR of the two synchronized resets on ``clk``.

A synchronizer's output asserts with its pin, so it is asynchronous to the
other clock, and no logic of the other domain reads it. The registers take
the core reset from two flops on ``clk``. The first samples the core
synchronizer's output, and the second holds the assertion until a
``cfg_clk`` flop has seen it. Every register on ``cfg_clk`` therefore sees a
core reset at the same edge, also a pulse shorter than a ``cfg_clk`` cycle.
The core takes no run while either flop is set, so the request of an aborted
run has been dropped before the core could take it again.

.. list-table::
   :header-rows: 1

   * - reset
     - inside the core
     - inside the configuration side
   * - core alone
     - stall low, every valid bit, pointer, counter and the run flag clear,
       tile ``rst_n`` low from the next cycle, SRAM contents, data registers
       and the done level of an ended run kept; ``id_ready``, ``ld_ready``,
       ``fo_valid`` low from the first edge, and a load word taken at that
       edge still written
     - run request dropped, and counted only if the run had ended, an open
       table access answered SLVERR, new table and ``CTRL.START`` accesses
       SLVERR, ``STATUS.CORE_RESET`` reads 1 until the held reset falls
   * - configuration alone
     - as under a core reset, because the control reset follows it
     - every register, ``ATOM_COUNT`` and ``RUN_COUNT`` zero, all AXI ready
       and valid outputs low from the first ``cfg_clk`` edge

After either reset with ``test_mode`` low, ``ld_ready`` rises on the third
``clk`` edge after the pin rises, and after a configuration reset the AXI
ready outputs rise on the third ``cfg_clk`` edge. The core can leave a
configuration reset up to two ``clk`` cycles before the registers do; it
stays idle then, because the run and table requests are still held low. ``STATUS.CORE_RESET`` rises on the second or
third ``clk`` edge after ``rst_n`` falls and falls on the fourth after it
rises. A table access or ``CTRL.START`` carried out while it still reads 1
answers SLVERR.

Reset pulse width
~~~~~~~~~~~~~~~~~

The logic is reset only at the clock edges at which its reset is low. With
``test_mode`` low the pin clears its synchronizer at once, and the
synchronizer keeps its output low until the second edge after the pin rises,
so a pulse of any length resets its domain fully, even one that covers no
edge. The configuration side sees every core reset, because the flop that
reports it to the registers holds it until a ``cfg_clk`` edge has seen it. With ``test_mode`` high the pins reach the logic directly, so each
pulse must be held low across at least two consecutive rising edges of
``clk``, the two edges that a synchronizer gives in the functional mode.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - shortest pulse
     - the logic is reset at
   * - 0
     - any, also one between two edges
     - every edge with the pin low, and the first two edges after it rises
   * - 1
     - low across two consecutive ``clk`` edges
     - every edge with the pin low

With ``test_mode`` high, ``ld_ready`` and, after a configuration reset, the
AXI ready outputs rise on the first edge of their clock after the pin rises.

A pulse across a single edge with ``test_mode`` high is outside this rule and
leaves the design in a wrong state in two ways:

- The tiles take their reset from the tile reset register, one edge after
  the top. The top leaves reset with the stall low while the tiles still
  show their last slots, so tree stage 1 takes a record from them, holds it
  through the idle stall and sends it out as the first reduced record of the
  next run. The top's assertion that the tiles' valid bits follow the tile
  mirror fails at that edge.
- A configuration reset at a ``clk`` edge between two ``cfg_clk`` edges
  clears the core's run control and no register, so the run request stays
  set and the core starts the aborted run again. A core reset there is seen
  by the registers, through the held report.

The functional mode holds ``test_mode`` at 0 in its constraints, so the
direct paths from the reset pins are timed only in the shift mode, as paths
of one 4 ns period without a hold check. A reset with ``test_mode`` high is
therefore applied with the clocks at the shift rate. The top bench's two
reset runs apply the shortest pulse of each mode in mid-traffic.

Timing structure
~~~~~~~~~~~~~~~~

The launch register, the side record, ``bc_cfg``, ``bc_load``, the tile reset
register, ``sf_ready`` and the stall come straight from registers at the
spine centre. ``bc_data`` has one 2:1 multiplexer after its registers, whose
select is itself a register. Every port is registered at the pins: ID words
enter the skid buffer or the ID register, load words the load register, and
``fo_*`` and all AXI outputs are registers, so no path runs from an input
port to an output port. The longest in-cycle chain on ``clk`` is the atom
store output through the bank multiplexer into the parameter table address
(R9).
