Naktong-NBE interface
=====================

This note gives what is seen at the ports and registers of the pair array
``nbe_array`` and at the boundary of its hardened tile ``nbe_tile``. It is
written to verify from: every rule that a test needs is stated once here, and
the arithmetic behind the force values is in the specification (section
"Pair arithmetic").

Normal operation
----------------

The host loads up to 1,024 atoms on the atom load port, writes the parameter
tables and the configuration registers over AXI4-Lite, sets ``ATOM_COUNT`` and
writes ``CTRL.START``. The array then evaluates the stationary atoms in groups
of ``N_TILES`` (group *g* holds atoms *g*·N_TILES to *g*·N_TILES + N_TILES − 1).
For each group the neighbor-list block streams atom indices on the ID port,
the last word of the group carrying the end-of-group flag and the last word of
the run the end-of-frame flag. Every accepted pair word gives one reduced
force record, the sum of that atom's pair forces over the group, and every
valid stationary atom gives one stationary force record per run. The host adds
all records by atom index to get the total nonbonded forces.

An end of frame ends the run with its group, even when the groups have not yet
reached ``ATOM_COUNT``. Atoms of later groups then give no stationary record.

The run ends when the end-of-frame word has been evaluated and every record
has left the force port. ``STATUS.RUN`` then falls, ``RUN_COUNT`` counts up and
the atom load port is open again.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
   * - ``clk``
     - core clock, 1.0625 GHz (941 ps)
   * - ``cfg_clk``
     - configuration clock, ``clk`` divided by two outside the block, rising
       with ``clk``; the two are timed as related clocks
   * - ``rst_n``
     - core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``clk``
   * - ``cfg_rst_n``
     - configuration reset, active low, asserted asynchronously, released
       through a two-stage synchronizer on ``cfg_clk``

``test_mode`` high bypasses both synchronizers so that scan controls the
resets directly. It must be low in functional use. The shortest reset pulse
in that mode is given in the specification, section "Reset pulse width".

A reset of the core domain alone (``rst_n`` low, ``cfg_rst_n`` high):

- aborts a run. Every slot, tag, stationary sum, FIFO entry and output record
  is dropped, ``STATUS.RUN`` reads 0 and ``RUN_COUNT`` is unchanged. A run
  that had ended before the reset still counts, also when ``RUN_COUNT`` had
  not yet shown it;
- keeps the contents of the atom store and of the parameter tables, and every
  configuration register;
- holds ``id_ready``, ``ld_ready`` and ``fo_valid`` low from the first edge of
  the reset until the synchronizer releases the core. A load word transferred
  at that first edge is written;
- makes every AXI4-Lite access to a core-side resource (table windows,
  ``CTRL.START``) complete with SLVERR and no effect. An access of that kind
  accepted before the reset and still open when it arrives also completes with
  SLVERR. Such a write may or may not have taken effect, and the other entries
  of its NBFIX row keep their values. Configuration registers and ``STATUS``
  stay accessible, and ``STATUS.CORE_RESET`` reads 1 until the fourth ``clk``
  edge after ``rst_n`` rises. Every register sees the reset at the same
  ``cfg_clk`` edge, however short the pulse.

A reset of the configuration domain alone (``cfg_rst_n`` low, ``rst_n``
high):

- returns every configuration register, ``ATOM_COUNT`` and ``RUN_COUNT`` to
  zero and holds all AXI4-Lite ready and valid outputs low;
- holds the core's run control in reset as well, because a run reads its
  configuration from those registers. The core side then behaves as under a
  core reset: the run is aborted, the ports are held, and the SRAM contents
  are kept.

After either reset ends, the first transfer offered on any port is accepted as
soon as that port's ready is high. Ready rises on the second or third edge of
its clock after the reset pin rises, and on the first with ``test_mode``
high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``id_valid``, ``id_data``, ``id_ready``
     - 1, 16, 1
     - in, in, out
     - ``clk``
     - west
     - neighbor-list ID stream
   * - ``ld_valid``, ``ld_data``, ``ld_ready``
     - 1, 256, 1
     - in, in, out
     - ``clk``
     - west
     - atom load
   * - ``fo_valid``, ``fo_data``, ``fo_ready``
     - 1, 128, 1
     - out, out, in
     - ``clk``
     - east
     - force records
   * - ``axil_aw*``, ``axil_w*``, ``axil_b*``, ``axil_ar*``, ``axil_r*``
     - 12-bit address, 32-bit data
     - slave
     - ``cfg_clk``
     - south
     - AXI4-Lite registers and table windows
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 8, 8
     - in, in, in, out
     - ``clk``
     - south
     - scan test

All three streaming ports use valid/ready: a transfer happens at a rising edge
where both are high. Valid must not depend on ready. Once valid is high, valid
and data hold until the transfer, on the inputs (ID and load) and on ``fo_*``
alike. The one exception is a reset, which drops ``fo_valid``. ``id_ready`` and
``ld_ready`` come straight from registers.

ID stream
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - atom index of the streamed atom
   * - 10
     - end of group: this is the last word of the current group
   * - 11
     - end of frame: this is the last word of the run (set with bit 10)
   * - 12
     - empty: the word carries no pair (only with bit 10, for a group with no
       streamed atom)
   * - 15:13
     - zero

``id_ready`` is low while no run is active, which for this port lasts from
the end-of-frame word to the next start. It is also low while the two-entry
skid buffer is full, so the array can take two words in a stall before
``id_ready`` falls.
A word is a pair word unless bit 12 is set. A pair word streams its atom
against every tile of the current group, and it may end the group at the same
time, so a group boundary costs no pair slot. End-of-group words may follow
each other directly, with or without pairs.

The list must count each pair of atoms exactly once:

- For a pair in two different groups, exactly one of the two groups streams
  the other atom. Streaming atom *j* to the group of *i* and atom *i* to the
  group of *j* counts the pair twice, and both atoms then get twice the force.
- For a pair inside one group (both atoms members), the array evaluates it
  only when the streamed atom has the higher index, so the group streams its
  higher-indexed member, and the self pair always gives zero.
- Exclusions and 1-4 pairs are taken from the streamed atom's mask (see
  Records), so they need no special treatment in the list.

A streamed index at or above ``ATOM_COUNT`` reads whatever the atom store
holds. It still gives one reduced record, whose index is the index field of
the word read.

Atom load
---------

``ld_ready`` is high only while no run is active and the core is out of
reset. After a configuration reset it can rise up to two ``clk`` cycles before
the registers leave reset. An accepted word is written to the atom store at
the address given by its own index field. Writing the same index twice keeps
the last word. Loads and a ``CTRL.START`` can meet: a word accepted in the
cycle in which the core takes the start is still written before the run reads
the store.

Force output
------------

Every record is 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - Fx, two's complement, 2\ :sup:`-10` kJ/mol/nm, wrapping
   * - 63:32
     - Fy
   * - 95:64
     - Fz
   * - 105:96
     - atom index
   * - 126:106
     - zero
   * - 127
     - kind: 0 reduced force on a streamed atom, 1 force on a stationary atom

Reduced records leave in the order of their pair words. Stationary records
leave group by group, and inside a group in increasing atom index. The
interleaving of the two kinds is free. A stationary atom at or above
``ATOM_COUNT`` gives no record. Forces wrap at 32 bits, so the host's sum is
independent of order.

Unstalled, a reduced record is presented on ``fo_valid`` at most 44 cycles
after its ID word was accepted. When ``fo_ready`` stays low, the output FIFO
fills to its threshold and the array stalls. No record is lost or repeated,
and ``id_ready`` falls once the skid buffer is full.

Records
-------

The atom store word, written on ``ld_data``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 19:0, 39:20, 59:40
     - x, y, z, two's complement, 2\ :sup:`-14` nm; each must lie in
       [0, box length)
   * - 79:60
     - charge, two's complement, 2\ :sup:`-18` e; magnitude below 2 e
   * - 85:80
     - type, 0 to 63, addresses the parameter tables
   * - 95:86
     - atom index, also the store address
   * - 223:96
     - exclusion mask, 2 bits for each of the 64 neighbors in topology order:
       entry *k* (bits 96 + 2*k* + 1 : 96 + 2*k*) is the atom at index offset
       *k* − 32 for *k* < 32 and *k* − 31 for *k* ≥ 32, relative to this atom
   * - 255:224
     - zero

A mask entry gives the pair class: 0 normal, 1 a 1-4 pair (1-4 LJ parameters,
Coulomb scaled by the 1-4 factor, no NBFIX), 2 and 3 excluded (zero force).
Atoms more than 32 indices apart are always normal. The class comes from the
streamed atom's mask.

The broadcast record (``bc_data``, 520 bits) repeats bits 223:0 of the store
word and adds the streamed atom's LJ normal entry (bits 251:224), its LJ 1-4
entry (bits 279:252) and the NBFIX row of its type (bits 519:280, entry *e* at
280 + 30\ *e*). The preload record uses the same positions, with the
stationary valid bit at bit 96. The configuration record carries the
configuration registers in the positions given by ``nbe_pkg``.

Registers
---------

Registers are 32 bits wide on ``cfg_clk``. An address not listed, or not a
multiple of four, reads 0 and answers SLVERR, and so does a write with
``axil_wstrb`` other than 4'hF (no effect). A write to a read-only register
and a read of ``CTRL`` also answer SLVERR, with no effect and read data 0.
Reserved bits read 0.

A register access is answered at the first ``cfg_clk`` edge after its
handshake (for a write, the later of the address and data handshakes). The
exception is a table access that the core carries out, which is answered only
after its SRAM access.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4E424501
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``START``: writing 1 starts a run
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``RUN``, bit 1 ``CORE_RESET``. ``RUN`` reads 1 from the
       ``CTRL.START`` response until the run ends or is aborted.
   * - 0x00C
     - ``RUN_COUNT``
     - RO
     - 0
     - completed runs, bits 15:0, wrapping
   * - 0x010
     - ``ATOM_COUNT``
     - RW
     - 0
     - bits 10:0, number of loaded atoms, 0 to 1,024
   * - 0x014
     - ``TILES``
     - RO
     - N_TILES
     - number of tiles
   * - 0x020, 0x024, 0x028
     - ``BOX_X``, ``BOX_Y``, ``BOX_Z``
     - RW
     - 0
     - bits 19:0, box lengths, 2\ :sup:`-14` nm, below 2\ :sup:`19`
   * - 0x02C
     - ``RC2``
     - RW
     - 0
     - bits 23:0, square of the cutoff r\ :sub:`off`, 2\ :sup:`-22` nm\ :sup:`2`
   * - 0x030
     - ``RON2``
     - RW
     - 0
     - bits 23:0, square of the switching distance r\ :sub:`on`, below ``RC2``
   * - 0x034
     - ``INV_ROFF``
     - RW
     - 0
     - bits 17:0, 1/r\ :sub:`off`, 2\ :sup:`-16` nm\ :sup:`-1`
   * - 0x038
     - ``INV_ROFF2``
     - RW
     - 0
     - bits 17:0, 1/r\ :sub:`off`\ :sup:`2`, 2\ :sup:`-16` nm\ :sup:`-2`
   * - 0x03C
     - ``K12``
     - RW
     - 0
     - bits 19:0, r\ :sub:`off`\ :sup:`6` / (r\ :sub:`off`\ :sup:`6` −
       r\ :sub:`on`\ :sup:`6`), 2\ :sup:`-16`
   * - 0x040
     - ``KR``
     - RW
     - 0
     - bits 19:0, k\ :sub:`6` / k\ :sub:`12` with k\ :sub:`6` =
       r\ :sub:`off`\ :sup:`3` / (r\ :sub:`off`\ :sup:`3` −
       r\ :sub:`on`\ :sup:`3`), 2\ :sup:`-16`
   * - 0x044
     - ``KC``
     - RW
     - 0
     - bits 19:0, Coulomb constant, 2\ :sup:`-12` kJ mol\ :sup:`-1` nm
       e\ :sup:`-2`
   * - 0x048
     - ``KC14``
     - RW
     - 0
     - bits 19:0, ``KC`` times the 1-4 scale factor
   * - 0x100 + 4\ *t*
     - LJ table, type *t*
     - RW
     - none
     - bits 13:0 R\ :sub:`min`/2 (2\ :sup:`-14` nm), bits 27:14
       √ε (2\ :sup:`-12` (kJ/mol)\ :sup:`1/2`)
   * - 0x200 + 4\ *t*
     - LJ 1-4 table, type *t*
     - RW
     - none
     - as the LJ table
   * - 0x800 + 32\ *t* + 4\ *e*
     - NBFIX entry *e* of type *t*
     - RW
     - none
     - bit 0 valid, bits 6:1 partner type, bits 17:7 R\ :sub:`min`
       (2\ :sup:`-10` nm), bits 29:18 ε (2\ :sup:`-11` kJ/mol)

The derived constants (``INV_ROFF`` and the rest) are written by the host so
that the array needs no divider. They must agree with ``RC2`` and ``RON2``.

NBFIX overrides the combined normal LJ parameters of a normal pair when the
streamed atom's type row holds a valid entry whose partner type equals the
stationary atom's type; the lowest matching entry wins. Only the streamed
atom's row is searched, so the host writes each override in both types' rows.

Table writes go to single-port SRAMs on ``clk``. The 64-entry NBFIX table
holds a row of eight entries per type, so writing one entry reads the row,
replaces that entry and writes the row back. The write response is sent after
the SRAM write.

Access rules
------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - atom load while a run is active
     - not accepted: ``ld_ready`` is low
   * - table write, configuration write or ``ATOM_COUNT`` write while a run
       is active
     - SLVERR, no effect
   * - table read while a run is active
     - SLVERR, read data 0; the stream keeps sole use of the parameter SRAMs
   * - ``CTRL.START`` while a run is active
     - SLVERR, no effect
   * - any access to a table or ``CTRL.START`` while the core is in reset,
       which lasts until ``STATUS.CORE_RESET`` reads 0
     - SLVERR, no effect, read data 0
   * - a read and a write of one address accepted in the same cycle
     - the read returns the value from before the write
   * - preload reads against stream reads on the single-port atom store
     - the array stalls the stream for the preload and replays its reads,
       so neither sees the other
   * - output FIFO at its threshold
     - the array stalls, the FIFO keeps accepting what is already in flight,
       nothing is lost
   * - two end-of-group words back to back
     - both groups are swapped and preloaded in turn; the second group's
       stationary records wait until the first group's have drained

Tile boundary
-------------

A tile sees the same broadcast as every other tile and the stall from one
register at the spine. All signals are sampled at the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``stall``
     - in
     - holds every pipeline register of the tile
   * - ``bc_valid``, ``bc_swap``, ``bc_member``
     - in
     - slot valid, slot ends the group, streamed atom belongs to the group
   * - ``bc_cfg``, ``bc_load``
     - in
     - configuration strobe, this tile's preload strobe
   * - ``bc_data``
     - in
     - broadcast, preload or configuration record, 520 bits
   * - ``pf_valid``, ``pf_data``
     - out
     - pair force of the slot, {Fz, Fy, Fx}
   * - ``sf_valid``, ``sf_data``, ``sf_ready``
     - out, out, in
     - stationary force hold register and its drain
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - scan, 4 chains

The tile behaves as follows:

#. At every edge with ``stall`` low, the input register takes ``bc_valid``,
   ``bc_swap``, ``bc_member`` and the pair fields of ``bc_data``, and with them
   a copy of the active stationary atom and its valid bit. If ``bc_swap`` is
   taken as 1, the shadow atom becomes the active one at that same edge; the
   slot keeps the old one. ``bc_swap`` with ``bc_valid`` low is an empty-group
   swap.
#. At every edge with ``bc_load`` high, the shadow takes the preload record,
   whatever ``stall`` is. The top preloads every group before the swap that
   makes it active, so a shadow that was not loaded again after a swap is
   never used.
#. At every edge with ``bc_cfg`` high, the configuration registers take
   ``bc_data``, whatever ``stall`` is. The top sends it only with the tile
   empty.
#. A slot presented in cycle *c* shows on ``pf_valid``/``pf_data`` in cycle
   *c* + ``TILE_LATENCY`` when nothing stalls, and one cycle later for every
   stalled cycle. ``pf_data`` is exactly zero for a slot that is not live.
#. In every cycle with ``stall`` low whose last-stage slot is live, the
   stationary accumulator subtracts the pair force. When the last stage holds
   a swap tag and ``stall`` is low, the hold register takes the accumulator
   less the tag slot's own pair force, the accumulator clears, and
   ``sf_valid`` becomes the stationary valid bit that travelled with the tag.
   The top makes sure the hold register is empty then.
#. ``sf_valid`` is high while the hold register is full. An edge with
   ``sf_ready`` high empties it, whatever ``stall`` is.
#. While ``stall`` is high nothing but the shadow, the configuration and the
   drain changes.
#. At an edge with ``rst_n`` low every valid bit and the accumulator clear.

A slot is live when it is valid, the stationary atom is valid, the pair class
is not excluded, r\ :sup:`2` is below ``RC2`` with every delta below 2 nm, the
two positions differ, and the streamed atom is not a member of the group with
an index at or below the stationary atom's.
