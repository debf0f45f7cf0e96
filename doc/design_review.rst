Design review
=============

The plan was reviewed before design work against the statement of work. Each
finding below was shown with a concrete failing case, the plan was changed,
and the last column names the test or run that covers it. A second round of
cases (S1 to S6) was worked through the plan and the first RTL later, and S7
through the reset handling of the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The stall held the pipeline registers but not the SRAM stages. A
       one-cycle FIFO stall skipped an atom, and a preload overwrote the SRAM
       outputs and the launch register, so records at a group boundary were
       lost or got the wrong parameters.
     - critical
     - SRAM addresses come from stall-held registers, every SRAM re-reads the
       address it shows in a stall, the preload has its own record register
       after the launch register, and replay cycles restore the stream's
       reads before the stall falls.
     - top bench runs ``stalls`` (stall register high in 30% to 33% of the
       stream's cycles over three seeds, in FIFO stalls at random times as
       well as in preloads, bit for bit against the unstalled forces) and the
       directed FIFO stall at each preload edge
   * - R2
     - Stationary records had no output slot: with the FIFO held they never
       left (deadlock), with it free a short group after a long one overwrote
       undrained hold registers, and queueing them ahead of reduced records
       raised the latency to 54 cycles.
     - critical
     - FIFO read side and output register are never held, tree writes need
       the stall low, the hold registers drain through a second write port,
       and a tag that would meet full hold registers raises the stall.
     - top bench runs ``groups`` (5, 40 and 400 streamed atoms, random
       ``fo_ready``) and ``workload`` (latency figure)
   * - R3
     - With 12 or 14 tiles the last group wrapped past atom 1,023, and with
       16 tiles any atom count not a multiple of 16 read stale words.
     - major
     - ``ATOM_COUNT`` register and a stationary valid bit per tile; an
       invalid tile gives zero pair force and no stationary record.
     - top bench runs ``count1000`` and ``count1023``; model tests
   * - R4
     - Pairs inside one group were evaluated for each streamed member, so
       they were counted twice or not at all.
     - major
     - ``bc_member``; a tile evaluates an in-group pair only when the streamed
       index is above its own; the self pair gives zero.
     - top bench run ``members``; model all-pairs test
   * - R5
     - The FIFO threshold ignored the stall's own latency and the drain
       write, so the FIFO overflowed by two records; ``id_ready`` from the
       stall flop lost a word, and from its next state needed an unbudgeted
       480 um path.
     - major
     - Threshold rule in the specification; two-entry skid buffer at the ID
       pins with ``id_ready`` from its own occupancy.
     - top bench run ``backpressure`` with its no-loss assertion
   * - R6
     - A separate end-of-group word cost a pair slot, giving 15.96 pairs per
       cycle at 400 streamed atoms per group.
     - minor
     - End of group and end of frame are flags of the last pair word; a word
       without a pair only for an empty group.
     - top bench run ``workload``: ``FIGURE pairs_per_cycle``
   * - R7
     - Tile area was 50% low, so the outline came out 1.2:1.
     - major
     - Tile of about 7,600 um\ :sup:`2` at 58%; outline set from the first
       synthesis.
     - tile floorplan run and the floorplan check script
   * - R8
     - The sizing rule allowed odd tile counts that cannot fill two mirrored
       banks, and 12 or 14 tiles at a fixed tile shape missed 1.5:1.
     - major
     - ``N_TILES`` is even; the tile aspect follows from ``N_TILES`` and the
       placed area.
     - sizing record in the specification and in runs/; floorplan check
   * - R9
     - An 800 ps stage budget left out derate and clock OCV, so split paths
       missed by 60 to 100 ps.
     - minor
     - Logic is split at 700 ps.
     - placed timing at the slow corner within 5% of the period
   * - R10
     - About 730 tile pins used 85% of the free M5 tracks on a 50 um edge,
       and tiles beside the SRAM row had 6 um to reach their pins.
     - major
     - Pins alternate on M3 and M5, spine straps align with the tiles', and
       12 um channels lie beside the SRAM row.
     - tile pin placement in the floorplan check; top global route without
       overflow at the tile edges
   * - S1
     - A short group right after another: the two swap tags travel one stage
       apart, the first fills the hold registers, and the second overwrites
       them one cycle later with no stall cycle between, losing a whole
       group's stationary forces. An empty group does the same.
     - critical
     - The hold stall is computed from next-cycle state with a mirror of the
       tag positions at the top, counting the tag just ahead, and holds until
       the hold registers have drained.
     - top bench run ``short_groups`` (``ATOM_COUNT`` = N_TILES + 1, group 1
       streams only its member, empty groups, back-to-back end-of-group words)
   * - S2
     - A table read over AXI during a run could take the single-port
       parameter SRAMs from the stream and give every tile the wrong
       parameters without an error.
     - major
     - Table reads and writes during a run answer SLVERR and never reach the
       SRAMs.
     - top bench run ``access``
   * - S3
     - The list rule for pairs in different groups was missing, so a full
       neighbor list doubled every cross-group force while the model and the
       bench agreed with each other.
     - major
     - The interface requires each cross-group pair in exactly one group's
       list.
     - model test of record totals against an independent all-pairs sum;
       the generated lists are checked to count each pair once
   * - S4
     - The effect of each reset alone was undefined: a configuration reset
       mid-run zeroed ``ATOM_COUNT`` under a running controller, and a table
       write during a core reset was acknowledged but lost.
     - major
     - Defined in the interface: a configuration reset also holds the core's
       run control in reset; during a core reset every core-side access
       answers SLVERR.
     - top bench runs ``core_reset`` and ``cfg_reset``, each with an access in
       the first cycle after the reset ends
   * - S5
     - A held address register does not hold an SRAM output: in a FIFO stall
       the SRAM reads the next address, so one atom is lost and the next
       counted twice, and the parameter SRAMs slip with it.
     - critical
     - In every stall cycle that is not a preload or replay read, each SRAM
       re-reads the address whose data it shows.
     - top bench run ``stalls`` and the directed stall at each preload edge
   * - S6
     - The last group's stationary forces never left, because draining only
       happened in stall cycles and no stall followed the last group.
     - critical
     - The hold registers drain whenever the FIFO has room, stalled or not;
       the run ends only after they and the FIFO are empty.
     - every top bench run that completes a run (``workload`` checks every
       stationary record)
   * - S7
     - With ``test_mode`` high, which bypasses the synchronizers, a reset
       pulse across one ``clk`` edge: the tiles take their reset one edge
       after the top, so the top leaves reset with the stall low and its
       adder tree takes a stale record from the tiles and sends it out in
       the next run. A core reset between two ``cfg_clk`` edges also leaves
       the run request set, and the aborted run starts again.
     - minor
     - The specification requires a pulse low across at least two ``clk``
       edges with ``test_mode`` high, the two edges that a synchronizer
       gives in the functional mode. No RTL change.
     - top bench runs ``core_reset`` and ``cfg_reset``, which end with the
       shortest pulse of each mode in mid-traffic
