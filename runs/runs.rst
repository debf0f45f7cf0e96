Runs
====

Every run that decided something has a record beside this table. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derate and 28 ps uncertainty.
Placement runs use ideal clocks, so hold is not judged there. Cell counts
include taps and endcaps where the stage has them. The figures of the top's
ECO stage (array-eco-1 to -3) are the stage's estimates, because it times
the nets that it changes without wire until the re-route. The final stage
and the ``signoff`` run on the re-routed, extracted top are what we judge.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS, ps
     - TNS, ps
     - hold, ps
     - overflow
     - DRC
     - cells, area
   * - tile-synth-1
     - 13eb017
     - tile
     - synthesis, every module kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 86,128 cells, 11,106 um\ :sup:`2`
   * - tile-synth-2
     - 13eb017
     - tile
     - synthesis, units kept, multipliers flattened
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 70,311 cells, 9,171 um\ :sup:`2`
   * - tile-place-1
     - before 13eb017
     - tile
     - detailed placement
     - −33.9
     - not kept
     - n/a
     - n/a
     - n/a
     - not kept
   * - tile-place-2
     - b01a04d
     - tile
     - detailed placement
     - +65.0
     - 0
     - n/a
     - n/a
     - n/a
     - 69,498 cells, 9,642 um\ :sup:`2` of cells, 58.0%
   * - array-place-1
     - b01a04d
     - top
     - detailed placement, tile abstract from tile-place-2
     - −2.1
     - −2.1
     - n/a
     - n/a
     - n/a
     - 33,852 cells and 12 tiles, 7 SRAMs, die 694.7 x 457.1 um

   * - tile-route-1
     - before 6d0231b
     - tile
     - GDS and whole signoff run
     - met
     - 0
     - −0.6 at FF
     - 0
     - thousands
     - not kept
   * - tile-route-2
     - 77baee2 (scan stage with the earlier leaf size)
     - tile
     - GDS and whole signoff run
     - +9.5
     - 0
     - +3.8 at FF
     - 0
     - 0
     - 78,657 cells, 10,497 um\ :sup:`2`, 63%

   * - tile-route-3
     - 2830b63
     - tile
     - detailed route, hold margin 20 ps
     - −56.7
     - −601.5
     - +9.2 at FF
     - 0
     - 0
     - 81,540 cells, 64%
   * - tile-eco-5
     - 843c977
     - tile
     - ECO (threshold swaps), GDS, views, whole signoff run: PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - 81,540 cells, 10,622 um\ :sup:`2`, 64%
   * - array-place-2
     - 2830b63 (tree before 31d1900)
     - top
     - detailed placement, routed tile's views
     - −324.8
     - −18,381.7
     - n/a
     - n/a
     - n/a
     - 72%
   * - array-place-3
     - 31d1900
     - top
     - detailed placement
     - −48.7
     - −1,036.9
     - n/a
     - n/a
     - n/a
     - 43,624 core cells, 72%
   * - array-cts-6
     - 843c977
     - top
     - scan chains, clock tree, repair (placement estimates)
     - −58.0
     - −180.1
     - +16.4 at FF
     - n/a
     - n/a
     - 11,084 hold buffers
   * - array-groute-4
     - 843c977
     - top
     - global route, no repair
     - −185.3
     - −69,041.1
     - −33.3 at FF
     - 0
     - n/a
     - as array-cts-6

   * - array-route-1
     - 5d42727
     - top
     - detailed route, final stage, GDS; own checks
     - −262.7
     - −116,182.1
     - −53.1 at SS, −44.1 at FF
     - 0
     - 0
     - 55,830 cells in the top, 1,494,269 um of wire

   * - array-place-4
     - d18a752
     - top
     - detailed placement, tile chain links in the RTL
     - −95.0
     - −2,325.7
     - n/a
     - n/a
     - n/a
     - 72% utilization
   * - array-place-5
     - 7be3542
     - top
     - detailed placement, broadcast select copies
     - +6.7
     - 0
     - n/a
     - n/a
     - n/a
     - 72% utilization
   * - array-cts-14
     - 2b33ec8
     - top
     - clock tree with column and broadcast taps, repair on placement estimates
     - −46.3
     - −906.7
     - +22.3 at SS, +19.3 at FF
     - n/a
     - n/a
     - 11,782 hold buffers
   * - array-groute-6
     - 2b33ec8
     - top
     - global route, taps balanced again, no repair
     - −164.2
     - −18,470.2
     - −19.3 at FF
     - 0
     - n/a
     - from array-cts-13 (see record)
   * - array-route-2
     - 2b33ec8
     - top
     - detailed route
     - −236.5 (extracted)
     - −21,086.0
     - −23.8 at FF
     - 0
     - 0
     - 1,505,305 um of wire
   * - tile-eco-6
     - b880621
     - tile
     - rebuilt from RTL on a new machine, ECO, GDS, views; signoff_tile_5: PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - same figures as tile-eco-5
   * - array-place-6
     - 89a9e5e
     - top
     - detailed placement against the tile's early views (clock tree stage)
     - −87.1 (scan_in port into tile 0, timed in the shift mode only)
     - −405.9
     - n/a
     - n/a
     - n/a
     - 225,167 um\ :sup:`2`, 72%
   * - array-cts-15
     - 6734d98
     - top
     - clock tree trial, early views, gate parts of 64
     - −14.8
     - −101.5
     - −122.4 at SS (hold repair stopped)
     - n/a
     - n/a
     - 2,679 hold buffers; see record
   * - array-cts-16
     - 89a9e5e
     - top
     - clock tree, routed tile's views, hold repair called twice
     - −9.3
     - −18.4
     - +19.0 at FF
     - n/a
     - n/a
     - 227,812 um\ :sup:`2`, 3,574 hold buffers
   * - array-groute-7
     - 89a9e5e
     - top
     - global route, west clock line detoured, taps padded
     - −252.8
     - −14,192.1
     - −322.4 at FF
     - 0
     - n/a
     - tiles' flops 952.5 ps at SS
   * - array-route-3
     - 978e7a5
     - top
     - detailed route, 14 threads, 60 minutes
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 1,700,892 um of wire, 867,749 vias
   * - array-final-3
     - 978e7a5
     - top
     - final stage on the routed top (no ECO), GDS
     - −255.4 (own extraction)
     - −20,840.8
     - −294.9 at FF
     - 0
     - 0
     - 1,057,722 cells over the array, 79,422 in the top

   * - array-cts-17
     - before 581c4b6 (trial, taps in the north channel)
     - top
     - clock tree, 108 um spine, west line and taps north of the SRAM row
     - −48.6
     - −385.5
     - +18.5 at FF
     - n/a
     - n/a
     - south tiles of columns 0 and 1 clocked 48 ps after the north ones
   * - array-cts-18
     - 581c4b6
     - top
     - clock tree, 108 um spine, tile taps at the centre off the SRAMs
     - −48.7
     - −600.3
     - +19.3 at FF
     - n/a
     - n/a
     - 227,878 um\ :sup:`2`, 10,795 hold buffers
   * - array-groute-8
     - 581c4b6
     - top
     - global route of array-cts-18, three congestion iterations (trial)
     - n/a
     - n/a
     - n/a
     - 1,003
     - n/a
     - tile taps 400.3 to 416.2 ps, west line on its tracks
   * - array-place-7
     - 581c4b6
     - top
     - detailed placement, 129.6 um spine
     - −92.9
     - −334.4
     - n/a
     - n/a
     - n/a
     - 225,353 um\ :sup:`2`, 69%, die 694.7 x 478.7 um
   * - array-cts-19
     - 581c4b6
     - top
     - scan chains (array-scan-4), clock tree, repair
     - −82.9
     - −2,285.2
     - +18.6 at FF
     - n/a
     - n/a
     - 228,024 um\ :sup:`2`, 4,753 hold buffers, tiles' flops 697.7 ps
   * - array-groute-9
     - 581c4b6
     - top
     - global route of array-cts-19, three congestion iterations (trial)
     - n/a
     - n/a
     - n/a
     - 10
     - n/a
     - tile taps 424.7 to 460.4 ps
   * - array-groute-10
     - 581c4b6
     - top
     - global route stage, balance with the tap ceiling
     - −99.8
     - −6,628.9
     - +1.1 at FF
     - 0
     - n/a
     - 2 min 53 s of routing; tiles' flops 704.1 ps
   * - array-cts-20
     - 7919646 (taken back in 40db674)
     - top
     - clock tree, stall lead 250 ps, BUFx24 tile taps, hold margin 35 ps
     - −130.2
     - −9,304.0
     - +32.8 at FF
     - n/a
     - n/a
     - its global route (array-groute-11) stopped after nine congestion iterations
   * - array-cts-21
     - 7919646 and clock nets dont_touch during repair (not committed)
     - top
     - clock tree, as array-cts-20
     - −130.2
     - −9,304.0
     - +32.8 at FF
     - n/a
     - n/a
     - the same figures: the repairs had not touched the clock

   * - array-route-4
     - 40db674 (the top of array-groute-10)
     - top
     - detailed route, 14 threads, 57 minutes
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 1,647,940 um of wire, 796,854 vias
   * - array-final-4
     - 0ef5cea
     - top
     - final stage on the routed top (no ECO), GDS; signoff_array_5: 25 checks pass, SIGNOFF FAIL
     - −251.8 (own extraction), −232.1 in signoff
     - −10,284.6
     - −37.0 at FF
     - 0
     - 0
     - 1,059,699 cells over the array, 81,399 in the top
   * - array-eco-2
     - 72c46c9 without the scan outputs
     - top
     - ECO repair on array-route-4 (clock balance on extracted wires, hold buffers off setup misses); stopped in its re-route
     - −78.6 (repair's estimate)
     - −166.2
     - +15.2 at SS, +15.0 at FF (estimate)
     - n/a
     - n/a
     - 24 pins over the slew limit on the old wires
   * - array-eco-3
     - 72c46c9
     - top
     - ECO repair on array-route-4 with the scan outputs buffered again, then the whole top routed again (66 minutes on 14 threads)
     - −38.7 (repair's estimate)
     - −87.6
     - +15.0 at FF (estimate)
     - 0
     - 0
     - 1,645,852 um of wire, 796,022 vias
   * - array-final-5
     - 72c46c9
     - top
     - final stage on array-eco-3, GDS
     - −56.9 (own extraction), −56.9 in signoff
     - −1,206.2
     - −3.8 at FF (own extraction); signoff: +0.04 ps, none missing
     - 0
     - 0
     - 1,060,223 cells over the array, 81,923 in the top
   * - array-scan-5
     - fbdaa8b
     - top
     - scan stage with the scan outputs rebuilt, on array-place-7, in a folder of its own; not carried further
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 32 port buffers out, 29 in; chains as array-scan-4
   * - array-place-8
     - 318ba61 and 7c58c81
     - top
     - detailed placement of the new RTL (6 threads)
     - −91.5 (ideal clock)
     - n/a
     - n/a
     - n/a
     - n/a
     - 69% utilization
   * - array-scan-6
     - 7c58c81
     - top
     - scan chains with the scan outputs rebuilt
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8 chains of 11,080 to 11,087 flops
   * - array-cts-22
     - 7c58c81
     - top
     - SLVT trunk, chains stitched again by clock leaf, scan links repaired to 5 ps
     - −85.5
     - −617.3
     - n/a
     - n/a
     - n/a
     - 7,031 hold buffers; links between leaves 6,518 to 1,100; tiles' flops 638.7 ps
   * - array-groute-12
     - 7c58c81
     - top
     - global route stage with balance
     - −88.6
     - −1,001.0
     - −23.4 at FF (estimate)
     - 0
     - n/a
     - 1,814,980 um; tiles' flops 647.2 ps
   * - array-route-6
     - 1524ba2
     - top
     - detailed route, 14 threads, about 70 minutes; extracted in the ECO stage
     - −139.6 (extracted)
     - n/a
     - n/a
     - 0
     - 0
     - 537 pins over the slew limit before repair
   * - array-eco-4
     - 1524ba2
     - top
     - ECO repair on array-route-6; its re-route was cut off when the machine was shut down, and the build folder was lost
     - −9.2 (repair's estimate)
     - −14.7
     - +5.1 at SS, +5.0 at FF (estimate)
     - 0 (re-route's global route)
     - n/a
     - 7,054 hold buffers; tiles' flops 592.2 ps; 12 pins over the slew limit on the old wires
   * - tile-eco-7
     - c2ff892
     - tile
     - whole make signoff from a clean checkout: tile to GDS and views in 74 minutes; signoff_tile_6: PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - same figures as tile-eco-6
   * - array-cts-23, array-groute-13
     - c2ff892
     - top
     - same make signoff run: placement and scan (array-place-9, array-scan-7), clock tree, global route
     - −88.6 (after the global route balance)
     - −1,001.0
     - n/a
     - 0
     - n/a
     - figures of array-cts-22 and array-groute-12 repeated exactly; 7,031 hold buffers
   * - array-route-7, array-eco-5
     - c2ff892
     - top
     - same make signoff run: detailed route (25 minutes), ECO repair and whole re-route (to 16:58 UTC)
     - −9.2 (repair's estimate)
     - −14.7
     - +5.0 at FF (estimate)
     - 0
     - 0
     - 7,035 hold buffers (830 taken off setup misses)
   * - array-final-6
     - c2ff892
     - top
     - same make signoff run: final stage and GDS; top signoff run (no --record): FAIL, 25 checks pass, slack, clocks and electrical open
     - −133.7 (own extraction and signoff)
     - −719.0
     - −26.2 at FF (own extraction), −24.4 in signoff
     - 0
     - 0
     - 231 pins over the slew limit at SS; flat timing: insertion 594.6 ps, skew 106.7 ps
   * - tile-eco-8
     - 92387f6
     - tile
     - seventh pass, whole build from an empty build folder; signoff_tile_7 (--record): PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - same figures as tile-eco-7
   * - array-route-8
     - 92387f6
     - top
     - placement to detailed route (array-place-10, array-scan-8, array-cts-24, array-groute-14), repeating the sixth pass
     - −132.6 (extracted)
     - −3,609.0
     - −29.6 at SS, −22.0 at FF
     - 0
     - 0
     - 545 pins over the slew limit before repair
   * - array-eco-6
     - 78bf4ec
     - top
     - ECO repair with estimates under the extraction, whole re-route
     - −39.3 (estimate); −42.1 re-routed and extracted
     - −137.0
     - −3.7 at SS, −4.0 at FF (re-routed)
     - 0
     - 0
     - 1,962 slew buffers; 7,032 hold buffers; 15 pins over the slew limit re-routed
   * - array-trim-4
     - dadc497
     - top
     - trim: tile taps by flat timing, repair, whole re-route (trials 1 to 3 routed incrementally: DRT-1231 twice, then 720 markers)
     - −19.4 (estimate)
     - −22.9
     - +7.8 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - 870 slew buffers, 7,165 hold buffers
   * - array-final-7
     - dadc497
     - top
     - final stage and GDS; signoff_array_pre_7 (--only slack,clocks,electrical): OPEN on all three
     - −29.1 (own extraction and signoff)
     - −85.2
     - −17.8 at FF (own extraction), −15.4 in signoff
     - 0
     - 0
     - 71 pins over the slew limit at SS; flat timing: insertion 605.1 ps, skew 109.4 ps
   * - array-trim-5
     - 308e92f
     - top
     - trial: the seventh pass's trim repeated with the clock wires kept through its re-route (on array-eco-6's database); flat timing only
     - −19.4 (estimate)
     - −22.9
     - +7.8 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - 10 clock nets routed again, 5,642 kept; flat timing: insertion 590.7 ps, skew 92.2 ps, stall −11.1 ps into tile 0
   * - array-eco-7
     - 709289f
     - top
     - ECO on array-route-8 with clock-net slew read from the timer, then whole re-route
     - −41.6 (estimate); −79.2 re-routed
     - −146.2 (estimate)
     - +8.3 at SS, +5.0 at FF (estimate); −27.2 at FF re-routed
     - 0
     - 0
     - 1,962 slew buffers, 7,012 hold buffers; 113 slew pins re-routed
   * - array-trim-7
     - b43cead
     - top
     - trim (taps padded 39.7, 19.3 and 19.3 ps), whole re-route keeping 5,631 unchanged clock nets' wires
     - −16.9 (estimate, scan_in[0] into tile 0)
     - −33.2
     - +7.0 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - 979 slew buffers, 7,269 hold buffers
   * - array-final-8
     - b43cead
     - top
     - final stage on array-trim-7; signoff_array_8 (stopped in drc)
     - −12.6 (own extraction and signoff)
     - −22.1
     - −4.6 at FF (own), −4.1 in signoff
     - 0
     - 0
     - 227,692 um²; 37 slew pins at SS; clock checks pass; flat: insertion 592.0 ps, skew 91.3 ps, stall −9.4 ps
   * - array-touch-1
     - 76e9bbd
     - top
     - touch-up on the routed array-trim-7: 148 nets routed again incrementally
     - +2.9 (estimate)
     - 0
     - +11.1 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - 48 slew buffers, 7,280 hold buffers; 13 slew pins left at SS
   * - array-final-9
     - 76e9bbd
     - top
     - final stage on array-touch-1; signoff_array_9: SIGNOFF FAIL (slack -0.5 ps at scan_in[0], not on the pending list; electrical open), 27 checks pass
     - +6.4 (own extraction)
     - 0
     - +4.2 at FF (own)
     - 0
     - 0
     - 227,700 um², 70%; 13 slew pins at SS; flat: insertion 592.0 ps, skew 91.3 ps, stall +16.2 ps
   * - array-eco-8
     - d5aaceb
     - top
     - ECO on array-route-8 with the SDC read over the extraction, whole re-route keeping 2,702 unchanged clock nets' wires; the trim after it was cut by the session's end
     - −41.9 (estimate); −54.0 re-routed
     - −147.7 (estimate)
     - +8.3 at SS, +5.0 at FF (estimate); −7.6 at FF re-routed
     - 0
     - 0
     - 52 slew pins re-routed; flat: insertion 588.3 ps, skew 101.6 ps
   * - array-trim-8
     - d5aaceb
     - top
     - trim repair on array-eco-8 only; its re-route was not run
     - −39.2 (estimate, tile 0's scan inputs only)
     - −95.8 (estimate)
     - +7.5 at SS, +5.1 at FF (estimate)
     - n/a
     - n/a
     - 894 slew buffers in 800 nets
   * - tile-eco-9
     - 59a94fc
     - tile
     - ninth pass, release run: whole make signoff from a clean checkout; tile to GDS by 08:09 UTC (62 minutes); signoff_tile_8 (--record): PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - same figures as tile-eco-8
   * - array-route-9
     - 59a94fc
     - top
     - same run: placement and scan to 07:33 (array-place-11, array-scan-9), clock tree to 08:18 (array-cts-25, tiles' flops 626.3 ps), global route to 08:24 (array-groute-15), detailed route 22 minutes to 08:49
     - −34.7 after the tree; −46.6 after the global-route balance
     - −1,691.1 (global route)
     - −10.1 at SS, −17.1 at FF (global route)
     - 0
     - 0
     - 6,344 hold buffers after the tree
   * - array-eco-9
     - 59a94fc
     - top
     - same run: ECO repair (628 hold buffers off setup misses), whole re-route keeping 4,015 unchanged clock nets' wires, to 09:27
     - +16.1 (estimate); −4.6 re-routed
     - 0 (estimate); −7.4 re-routed
     - +6.4 at SS, +5.2 at FF (estimate); −6.1 at SS, −0.7 at FF re-routed
     - 0
     - 0
     - 41 slew pins re-routed; flat: insertion 574.0 ps, skew 87.7 ps, stall +10.7 ps, broadcast +25.6 ps
   * - array-trim-9
     - 59a94fc
     - top
     - same run: tile taps by flat timing, repair, whole re-route keeping 4,476 clock nets' wires, to 10:05
     - +20.2 (estimate)
     - 0 (estimate)
     - +9.0 at SS, +5.1 at FF (estimate)
     - 0
     - 0
     - 825 new cells, 6,431 hold buffers
   * - array-touch-2
     - 59a94fc
     - top
     - same run: touch-up on the routed trim; 1 net split for slew; 71 nets routed again, to 10:18
     - −13.0 routed; +6.5 after repair (estimate)
     - −15.2 routed
     - +17.1 at SS, +2.8 at FF routed; +5.0 at FF after repair
     - 0
     - 0
     - 13 slew pins routed, 0 after repair (estimate)
   * - array-final-10
     - 59a94fc
     - top
     - same run: final stage and GDS at 10:20; signoff_array_10 (--record): SIGNOFF PASS, 29 checks pass
     - +6.5 (own extraction)
     - 0
     - +4.2 at FF (own)
     - 0
     - 0
     - 227,418 um², 69%
   * - tile-eco-10
     - 67f27ad
     - tile
     - tenth pass: whole make signoff from a clean checkout; tile to GDS by 14:10 UTC; signoff_tile_9 (--record): PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - same figures as tile-eco-9
   * - array-route-10
     - 67f27ad
     - top
     - same run: placement and scan to 13:41 (array-place-12, array-scan-10), clock tree 14:18 (array-cts-26), global route 14:24 (array-groute-16), detailed route to 14:50; same results as the release run up to global route, other wires from track assignment on
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 760,869 vias (array-route-9: 761,353)
   * - array-eco-10
     - 67f27ad
     - top
     - same run: ECO repair (614 hold buffers off setup misses), whole re-route, to 15:29
     - +9.8 (estimate)
     - 0 (estimate)
     - +5.4 at SS, +5.1 at FF (estimate)
     - 0
     - 0
     - flat: insertion 568.8 ps, skew 83.9 ps, stall −17.3 ps into tile 0
   * - array-trim-10
     - 67f27ad
     - top
     - same run: tile taps by flat timing, repair, whole re-route, to 16:12
     - +5.0 (estimate)
     - 0 (estimate)
     - +12.0 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - figures before its re-route only
   * - array-touch-3
     - 67f27ad
     - top
     - same run: touch-up on the routed trim; 1 net split for slew; 99 nets routed again, to 16:25
     - −16.5 routed; +12.2 after repair (estimate)
     - −19.7 routed
     - +3.7 at FF routed; +5.0 at FF after repair
     - 0
     - 0
     - 20 slew pins routed, 0 after repair (estimate)
   * - array-final-11
     - 67f27ad
     - top
     - same run: final stage and GDS at 16:26; signoff_array_11 (--record): SIGNOFF FAIL, electrical (1 pin at 163.5 ps against 150 ps), 28 checks pass
     - +12.2 (own extraction and signoff)
     - 0
     - +3.2 at FF (own), +5.0 in signoff
     - 0
     - 0
     - 69.5%; flat: setup −1.5 ps at SS, insertion 570.6 ps, skew 84.4 ps
   * - tile-eco-11
     - 92b4873
     - tile
     - eleventh pass: whole make signoff from a clean checkout, 18:37 to 23:17 UTC; tile as tile-eco-10; signoff_tile_10 (--record): PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - same figures as tile-eco-10
   * - array-route-11
     - 92b4873
     - top
     - same run: synthesis on the new early views, so other netlist from the start; clock tree 19:50 (array-cts-27: tiles' flops 665.8 ps in the model, 4,339 delay buffers), global route 19:57 (array-groute-17), detailed route to 20:22
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 774,703 vias
   * - array-eco-11
     - 92b4873
     - top
     - same run: ECO repair (704 hold buffers off setup misses), whole re-route, to 21:02
     - +1.6 (estimate)
     - 0 (estimate)
     - +6.2 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - flat: setup −35.6 ps, broadcast −16.4 ps, stall −24.7 ps, insertion 577.6 ps, skew 90.2 ps
   * - array-trim-11
     - 92b4873
     - top
     - same run: one tile tap delayed 22.0 ps, repair, whole re-route, to 21:45
     - −0.3 (estimate)
     - −0.3 (estimate)
     - +5.5 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - figures before its re-route only
   * - array-touch-4
     - 92b4873
     - top
     - same run: touch-up on the routed trim; 2 nets split for slew; 92 nets routed again, to 22:17
     - −3.7 routed; −3.5 after repair (estimate)
     - −7.1 routed
     - +2.7 at FF routed; +5.0 at FF after repair
     - 0
     - 0
     - 11 slew pins routed, 0 after repair (estimate)
   * - array-final-12
     - 92b4873
     - top
     - same run: final stage and GDS at 22:20; signoff_array_12 (--record): SIGNOFF FAIL, slack (−5.0 ps at SS) and electrical (1 pin at 151.8 ps), 27 checks pass
     - +5.2 (own extraction); −5.0 in signoff
     - −8.4 in signoff
     - +1.0 at FF (own), +3.3 in signoff
     - 0
     - 0
     - flat: setup −25.9 ps, broadcast −25.9 ps, stall −8.1 ps at SS, insertion 579.7 ps, skew 92.3 ps
   * - array-cts-28
     - 66949c1
     - top
     - twelfth pass, trial: the clock tree stage on the twelfth pass's own 7_scan.odb in a scratch folder, against the tile's early views, 4 threads; a tap beside each tile clock pin
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - edge 11.0 ps at every tile pin (tile 1 16.4 ps); tiles' flops 638.2 ps in the model; 2,247 delay buffers; 9 long-wire buffers on the centre and west line nets
   * - array-groute-18
     - 66949c1
     - top
     - twelfth pass, trial: global route of array-cts-28
     - −85.7 (estimate)
     - n/a
     - n/a
     - 0
     - 0
     - no overflow
   * - tile-eco-12
     - 329566d
     - tile
     - twelfth pass: whole make signoff from a clean checkout, from 00:27 UTC on 2026-12-24; tile as tile-eco-11 (690,848 vias; detailed route 70 minutes on this machine); signoff_tile_11 (--record): PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - views' clock edge at the pin 16.3 ps SS, 12.3 ps TT, 11.2 ps FF
   * - array-route-12
     - 329566d
     - top
     - same run: clock tree 02:52 (array-cts-29: edge 15.1 ps at every tile pin, tile 1 19.3 ps; tiles' flops 648.8 ps in the model; 2,472 delay buffers), global route 03:06 (array-groute-19, no overflow), detailed route to 03:55
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 766,156 vias
   * - array-eco-12
     - 329566d
     - top
     - same run: ECO repair, whole re-route, to 05:20; the run was in its trim stage when the session's end stopped it, so no sign-off verdict for the top
     - +0.3 (estimate)
     - 0 (estimate)
     - +7.0 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - flat: setup −30.5 ps (a top path), broadcast +6.2 ps, stall −17.9 ps at SS, hold +2.3 ps, insertion 572.4 ps, skew 81.6 ps
   * - tile-eco-13
     - 0f955ee
     - tile
     - thirteenth pass: make signoff-tile in a fresh clone with an empty build folder, from 20:19 UTC on 2026-12-24; as tile-eco-12 (690,848 vias, detailed route 69 minutes); signoff_tile_12 (--record): PASS
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - views' clock edge at the pin 16.3 ps SS, 12.3 ps TT, 11.2 ps FF
   * - array-place-13
     - 0f955ee
     - top
     - same run: the top's mended RTL from synthesis (20:47) to placement (21:12) and scan (21:13, array-scan-11), against the tile's early views
     - +26.6 (ideal clock)
     - 0
     - n/a
     - n/a
     - n/a
     - 225,535 um2, 69%; array floorplan check: 13 of 13 items pass
   * - array-route-13
     - 0f955ee
     - top
     - same run: clock tree 22:35 (array-cts-30: edge 15.1 ps at every tile pin, tile 1 19.4 ps; tiles' flops 628.4 ps in the model; 4,176 delay buffers, 6,748 hold buffers), global route 22:51 (array-groute-20, no overflow, setup -57.8 ps SS estimate), detailed route to 23:50
     - -115.7
     - -6,992
     - -24.0 at SS, -11.3 at FF
     - 0
     - 0
     - 762,385 vias; 184 slew pins (the ECO stage's first timing)
   * - array-eco-13
     - 0f955ee
     - top
     - same run: ECO repair to 00:04, whole re-route to 01:00 (735,697 vias, no markers), flat timing 01:12; the run was stopped in its trim stage to land the session, so no sign-off verdict for the top
     - +18.2 (estimate)
     - 0 (estimate)
     - +6.8 at SS, +5.0 at FF (estimate)
     - 0
     - 0
     - flat: stall +25.1 ps, broadcast +29.1 ps (column 0), -2.6 ps (column 5), setup -30.6 ps at u_force_out/drain_force[6], hold -13.4 ps at a scan input, insertion 581.7 ps, skew 98.6 ps
   * - array-trim-12
     - 0f955ee
     - top
     - same run: trim repair on the re-routed top to 01:24 (tile taps delayed by flat timing); stopped at 01:27 in the trim's whole re-route to land the session; on 2026-12-25 the same clone at c565081 (layout inputs as 0f955ee) went on with the whole re-route, 02:50 to 03:46 (744,470 vias, no markers)
     - +16.0 (estimate)
     - 0 (estimate)
     - +9.3 at SS, +5.1 at FF (estimate)
     - n/a
     - 0
     - re-routed top before the repair: setup -43.3 ps, hold -13.4 ps SS, 15 slew pins
   * - signoff_tile_13
     - c565081
     - tile
     - same run: make signoff's signoff-tile beside the trim's re-route; SIGNOFF PASS, 27 checks, 2,380 s
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - figures as signoff_tile_12
   * - array-touch-5
     - c565081
     - top
     - same run: touch-up of the re-routed trim; its detailed route stopped on DRT-1231 (u_bcast/g_column[1].launch_data[461]/SE), and the retry with that cell's nets cleared ended with 231 markers after 64 iterations, written at 04:46
     - +5.1 (estimate)
     - 0 (estimate)
     - +9.7 at SS, +5.2 at FF (estimate)
     - n/a
     - 231 markers (171 shorts)
     - routed trim before the repair: setup -55.0 ps SS at u_force_out/drain_force[2]; 54 cells changed, 103 nets; 774,763 vias
   * - array-final-13
     - c565081
     - top
     - same run: final stage on array-touch-5 at 04:50; signoff_array_13 stopped after 8 checks passed (lock, size, design, structure, placement, crossings, equiv, bench), since slack and drc would fail; own checks not run
     - -35.4
     - -224.1
     - +10.4 at SS, +2.8 at FF
     - n/a
     - 231 markers (from array-touch-5)
     - 227,545 um2, 70%; flat by hand, SS: setup -25.5 ps at u_force_out/drain_force[2] (six drain bits from g_tile[9] under 0), stall +42.4 ps, broadcast +35.0 ps, hold +10.4 ps, insertion 581.8 ps, skew 79.4 ps; FF: all pass, hold +4.6 ps, skew 75.3 ps
   * - array-drain-1
     - 37b060c
     - top
     - the new drain placement stage (array_drain_place.tcl) on the thirteenth pass's global placement: 681 of 684 gates moved, 3,341 buffers removed, the nets' half-perimeter 245,633 um to 253,356 um
     - +28.8 (ideal clock)
     - 0
     - n/a
     - n/a
     - n/a
     - worst setup at the 98 select registers +115.8 ps as placed, +56.4 ps after the move and repair (ideal clock, estimate)
   * - array-route-14
     - 8a96529
     - top
     - fourteenth pass: make array-final in the thirteenth pass's clone from the drain placement (array-drain-2 as array-drain-1), placement 05:18 (array-place-14, +26.6 ps ideal, 225,830 um2), scan 05:19, clock tree 05:27 (array-cts-31), global route 05:38 (array-groute-21, no overflow, 1,801,635 um, -67.4 ps SS estimate), detailed route to 06:28
     - -95.6
     - -6,842
     - -46.3 at SS, -16.3 at FF
     - 0
     - 0
     - 788,769 vias; 187 slew pins; by hand: drain_force[77] -26.2 ps through the select line's placement buffers
   * - array-eco-14
     - 8a96529
     - top
     - same run: ECO repair to 06:41, then the whole re-route
     - -7.0 (estimate)
     - -13.0 (estimate)
     - +7.5 at SS, +5.0 at FF (estimate)
     - n/a
     - n/a
     - worst: u_force_out/u_output_gate.icg_column_4_1/ENA from fo_ready (2 endpoints)
   * - array-trim-13
     - 8a96529
     - top
     - same run: ECO re-route to 07:48, flat timing, trim repair to 08:08; stopped at 08:13 in the trim's whole re-route to land the session
     - +1.3 (estimate)
     - 0 (estimate)
     - +6.9 at SS, +5.0 at FF (estimate)
     - n/a
     - n/a
     - re-routed top before the repair: setup -30.5 ps SS (tns -137.9), hold -12.3 ps SS; flat on array-eco-14: setup -31.3 ps at u_atom_store/load_word[106], broadcast -10.0 ps (tile 0), stall +19.6 ps, hold -12.3 ps, insertion 552.4 ps, skew 76.0 ps
   * - array-drain-3
     - c8e8025
     - top
     - trial of the drain stage on the thirteenth pass's global placement, every buffer in the select registers' fan-in removed (3,413)
     - +10.1 (ideal clock)
     - 0
     - n/a
     - n/a
     - n/a
     - the stall net rebuffered: its path into g_tile[10] became the worst; select registers +93.1 ps
   * - array-drain-4
     - f360db2
     - top
     - as array-drain-3, buffers removed only where every endpoint is a select register (3,375 removed, 38 kept), 583 moved-gate inputs joined ahead of their chains
     - +28.8 (ideal clock)
     - 0
     - n/a
     - n/a
     - n/a
     - select registers +49.8 ps (ideal clock, estimate)
   * - array-groute-22
     - f360db2
     - top
     - array-drain-4's form in a clone of its own, from the thirteenth pass's global placement to global route: placement 07:15 (array-place-15, +26.6 ps ideal), clock tree 07:28 (array-cts-32, -66.9 ps, tns -1,066 ps), global route 07:50
     - -58.5 (estimate)
     - -1,230 (estimate)
     - -7.5 at SS, -11.3 at FF (estimate)
     - 0
     - n/a
     - 1,798,448 um; drain by hand on placement estimates +38.9 ps (array-groute-21: +33.9 ps), a select line out to a kept gate and back
   * - array-drain-5
     - b9e8da4
     - top
     - the drain stage with the select registers among each gate's sources, on the thirteenth pass's global placement: all 684 gates moved, 3,375 buffers removed, 38 kept, 586 inputs joined ahead of their chains; half-perimeter 246,127 um to 277,283 um
     - +28.8 (ideal clock)
     - 0
     - n/a
     - n/a
     - n/a
     - select registers +115.8 ps as placed, +286.2 ps after the move and repair (ideal clock, estimate)
   * - array-groute-23
     - b9e8da4
     - top
     - array-drain-5's form from placement to global route in the clone of array-groute-22: drain stage 07:55 (array-drain-6), placement 08:01 (array-place-16, +26.6 ps ideal), clock tree 08:10 (array-cts-33, -66.8 ps, tns -973 ps), global route 08:28
     - -38.3 (estimate)
     - -1,044 (estimate)
     - -3.8 at SS, -11.8 at FF (estimate)
     - 0
     - n/a
     - 1,822,190 um; worst the atom-load port's registers and u_param/u_nbfix.u_ram write data; no drain register listed
   * - array-groute-24
     - 97ab25b
     - top
     - fifteenth pass: make signoff in a fresh clone from the top's synthesis (09:39), drain stage 09:51 (array-drain-7, 684 gates moved, 3,510 buffers removed), placement 09:57 (array-place-17, +21.2 ps ideal, 225,915 um2), scan 09:58 (array-scan-13), clock tree 10:11 (array-cts-34, -46.1 ps, tns -815 ps, 6,873 hold buffers), global route 10:25
     - -73.2 (estimate)
     - -3,617 (estimate)
     - -9.2 at SS, -9.2 at FF (estimate)
     - 0
     - n/a
     - 1,820,751 um, 227,684 um2, 70%; -57.6 ps before its balance; worst the atom-load port's registers, each behind nine hold buffers with 65 to 89 ps of hold slack
   * - signoff_tile_14
     - 97ab25b
     - tile
     - same run: make signoff's signoff-tile beside the top's early stages; SIGNOFF PASS, 27 checks
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - figures as signoff_tile_13
   * - array-route-15
     - 97ab25b
     - top
     - same run: detailed route 10:32 to 11:54 (30 iterations, the last 20 on 67 to 2 markers)
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 764,973 vias, 1,702,010 um
   * - array-eco-15
     - b1958f4
     - top
     - same run, make started again on the routed database at 11:54: ECO repair with the surplus hold-buffer step to 12:07, then the whole re-route
     - -10.7 (estimate)
     - -18.9 (estimate)
     - +8.2 at SS, +5.0 at FF (estimate)
     - n/a
     - n/a
     - routed top before it: setup -92.3 ps SS, hold -40.7 ps SS, -28.6 ps FF, 150 slew pins; 543 surplus hold buffers out (tns -1,868 to -177 ps); left: the output register's two clock gates from fo_ready
   * - signoff_tile_15
     - b1958f4
     - tile
     - same run: make signoff's signoff-tile again after the restart at 11:54; SIGNOFF PASS, 27 checks
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - figures as signoff_tile_13
   * - array-touch-6
     - 4e70caf
     - top
     - same run: ECO re-route to 13:20 (750,412 vias, no markers; re-routed -8.0 ps SS, tns -15.5 ps, hold -9.8 ps FF, 57 slew pins); touch-up repair from 13:52 (942762a) to 13:58; route attempt 1 stopped on DRT-1231 at u_force_out/g_entry[8].value[21]/SE; attempt 2 (4e70caf's route script, that cell named, run by hand) from the unrouted database 14:24 to 14:48
     - +8.0 (estimate)
     - 0 (estimate)
     - +6.4 at SS, +5.0 at FF (estimate)
     - n/a
     - 0
     - the two output clock gates each with two delay buffers moved ahead of the clock pin; 22 nets split for slew; 126 cells changed, 229 nets routed again
   * - signoff_tile_16
     - 942762a
     - tile
     - make signoff's signoff-tile again, started 13:52 with the touch-up's restart, left to finish (14:24) when that make was stopped
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - figures as signoff_tile_13
   * - array-final-14
     - 4e70caf
     - top
     - same run: make array-final on array-touch-6, final database 14:49, GDS 14:52
     - -2.9
     - -2.9
     - +8.2 at SS, +3.5 at FF
     - n/a
     - 0
     - 227,892 um2, 70%; one endpoint under 0: u_id_in/u_index_gate.icg/ENA (the ID input's clock gate, from id_valid); next g_tile[0].u_tile/stall +5.1 ps
   * - signoff_array_14
     - 4e70caf
     - top
     - same run: make signoff-array own-checks from 14:57; every timing item of its slack check passed, and the check failed on the pending slack row, under which nothing failed; stopped at 15:09 before its drc and lvs had ended
     - passed (42 timing items)
     - n/a
     - passed
     - n/a
     - not run
     - size, design, structure, placement, crossings, equiv, bench, coverage, grid, parasitics, electrical, corners and gatesim passed
   * - flat-final-14
     - 4e70caf
     - top
     - same run: make own-checks' flat timing on array-final-14, both corners
     - +1.7 (flat, SS)
     - 0
     - +8.2 at SS, +5.0 at FF (flat)
     - n/a
     - n/a
     - skew 103.1 ps at SS against 100 ps (tile 1 late), fail; stall +1.7 ps, broadcast +30.5 ps, insertion 590.3 ps pass; FF: all pass, skew 89.4 ps
   * - signoff_array_15
     - 74762f6
     - top
     - same database, signoff run again at 15:09 with the pending slack and drc rows removed (layout inputs as 4e70caf): SIGNOFF PASS, 29 checks, drc 7,163 s, ended 17:10
     - +4.8
     - 0
     - +5.0 at FF
     - 0
     - 0 (drc passed)
     - power 282.2 mW; both levels now pass signoff on the current RTL; flat skew (own check) fails, flat-final-14
   * - array-touch-7
     - cecccfd
     - top
     - make signoff in the fifteenth pass's clone from 19:39, from array-eco-15: the touch-up with the tile taps brought to their mean; route attempt 1 stopped on DRT-1231 (same pin as array-touch-6), attempt 2 routed clean at 20:26
     - +8.0 (estimate)
     - 0 (estimate)
     - +6.4 at SS, +5.0 at FF (estimate)
     - n/a
     - 0
     - g_tile[1]'s tap 378.3 to 342.8 ps at SS, two delay buffers out, the other taps unchanged (330.2 to 346.6 ps); the rest as array-touch-6; 126 cells changed, 230 nets routed again
   * - signoff_tile_17
     - cecccfd
     - tile
     - same run: make signoff's signoff-tile beside the touch-up: SIGNOFF PASS, 27 checks
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - figures as signoff_tile_13
   * - array-final-15
     - cecccfd
     - top
     - same run: final database 20:27, GDS and picture 20:29
     - -2.9
     - -2.9
     - +8.2 at SS, +3.5 at FF
     - n/a
     - 0
     - 227,892 um2, 70%; one endpoint under 0 in the flow's report, u_id_in/u_index_gate.icg/ENA, as array-final-14; 1,052,073 cells (12 x 81,525 and 73,773 in the top), SLVT 0.4%
   * - flat-final-15
     - cecccfd
     - top
     - same run: make signoff's flat timing on array-final-15, both corners
     - +1.5 (flat, SS)
     - 0
     - +8.2 at SS, +5.0 at FF (flat)
     - n/a
     - n/a
     - every item passes: skew 74.4 ps at SS, 70.5 ps at FF; insertion 561.5 ps at SS; stall +1.5 ps, broadcast +30.5 ps at SS
   * - signoff_array_16
     - cecccfd
     - top
     - same run: make signoff's signoff-array on array-final-15 beside the own checks, from 20:29: SIGNOFF PASS, 29 checks, drc 6,694 s, ended 22:26; every own check passed, and make signoff ended without an error
     - +5.0
     - 0
     - +5.0 at FF
     - 0
     - 0 (drc passed)
     - power 282.2 mW; IR drop 1.51% VDD, 1.48% VSS; clock-pin slew 45.0 ps at TT; the design signed off as a whole
   * - tile-eco-14
     - 73955bd
     - tile
     - seventeenth pass: make signoff in a fresh clone, empty build folder, from 00:28 on 2026-12-26: synthesis to detailed route 01:30 (route 41 minutes), ECO 01:39, final 01:41, views 01:44
     - +23.7 (final stage)
     - 0
     - +37.0 at SS, +9.2 at FF (final stage)
     - 0
     - 0
     - insertion 257.2 ps SS, 147.4 ps FF; skew 59.3 ps SS, 35.5 ps FF; SLVT 0.4% (tile layout check); as tile-eco-13
   * - signoff_tile_18
     - 73955bd
     - tile
     - same run: make signoff's signoff-tile beside the top's stages
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - SIGNOFF PASS, 27 checks; figures as signoff_tile_17
   * - array-groute-25
     - 73955bd
     - top
     - same run: synthesis 00:42, drain stage 00:51 (array-drain-8), placement 00:57 (array-place-18), scan 00:57 (array-scan-14), clock tree 01:51 (array-cts-35, -46.1 ps, tns -815 ps, 6,873 hold buffers, as array-cts-34), global route 01:58
     - -73.2 (estimate)
     - -3,617 (estimate)
     - -9.2 at SS, -9.2 at FF (estimate)
     - 0
     - n/a
     - every figure as array-groute-24 (-57.6 ps before its balance; tile clock pins 383.4 to 398.9 ps)
   * - array-route-16
     - 73955bd
     - top
     - same run: detailed route 01:58 to 02:31, extraction 02:32
     - -94.1
     - -4,640
     - -42.8 at SS, -29.6 at FF
     - n/a
     - 0
     - 33 minutes on this machine (array-route-15: 82 minutes)
   * - array-eco-16
     - 73955bd
     - top
     - same run: ECO repair 02:32 to 02:39 (476 surplus hold buffers out), re-route to 03:10, extraction 03:11
     - -9.4 (estimate)
     - -16.4 (estimate)
     - +8.3 at SS, +5.0 at FF (estimate)
     - n/a
     - 0
     - 69,398 nets routed again, 3,477 clock nets kept
   * - array-touch-8
     - 73955bd
     - top
     - same run: touch-up from 03:11; tile taps gave clock_tile_west_2_south -2 delay buffers and clock_tile_east_2_south +1; route attempt 1 ended with no markers and then stopped the stage: "the array has unrouted nets after the touch-up" (03:32)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 markers, one net unrouted
     - the new tap buffer's output net clock_tile_east_2_south_pad_touch0_0_net, made before the incremental router started, had no guides (seen on 10_touch_unrouted.odb); make's second phase started the stage again in two makes at once, stopped by hand at 03:50
   * - signoff_tile_19
     - d794ef1
     - tile
     - make signoff started again at 03:54 in the same clone and build folder after the touch-up's mend; signoff-tile beside the touch-up
     - +14.9
     - 0
     - +8.9 at FF
     - 0
     - 0
     - SIGNOFF PASS, 27 checks; figures as signoff_tile_18
   * - array-touch-9
     - d794ef1
     - top
     - same run: touch-up 03:54 to 04:00 (62 nets without guides made again under the router; every one of 119 nets to route has guides), route attempt 1 04:00 to 04:17 with no markers
     - +11.7 (estimate)
     - 0 (estimate)
     - +10.1 at SS, +5.0 at FF (estimate)
     - n/a
     - 0
     - tile taps as array-touch-8; 62 new, changed or moved cells, 3 removed, 119 nets routed again; 6 nets split for slew
   * - array-final-16
     - d794ef1
     - top
     - same run: final database 04:20, GDS and picture
     - +11.2
     - 0
     - +10.1 at SS, +1.9 at FF
     - n/a
     - 0
     - 227,894 um2, 70%; 1,052,155 cells (12 x 81,525 and 73,855 in the top), SLVT 0.4%
   * - flat-final-16
     - d794ef1
     - top
     - same run: make signoff's flat timing on array-final-16, both corners
     - +20.9 (flat, SS)
     - 0
     - +10.1 at SS, +5.0 at FF (flat)
     - n/a
     - n/a
     - every item passes: skew 74.8 ps at SS, 66.7 ps at FF; insertion 563.5 ps at SS, 379.6 ps at FF; stall +26.1 ps, broadcast +42.9 ps at SS
   * - signoff_array_17
     - d794ef1
     - top
     - same run: make signoff's signoff-array on array-final-16 beside the own checks, from 04:20: SIGNOFF PASS, 29 checks, drc 4,506 s, ended 05:35; every own check passed, and make signoff ended without an error
     - +11.2
     - 0
     - +10.1 at SS, +5.0 at FF
     - 0
     - 0 (drc passed)
     - power 282.3 mW; IR drop 1.51% VDD, 1.48% VSS; worst slew 134.8 ps at SS; clock-pin slew 45.7 ps at TT; the design signed off as a whole, laid out from a clean checkout in two makes

Records: "Tile synthesis" (tile-synth-1, tile-synth-2 and the sizing),
"Tile placement" (tile-place-1, tile-place-2), "Array placement"
(array-place-1), "Tile back end" (tile-route-1 to tile-route-3 and the ECO
runs), "Array back end" (array-place-2 and -3, array-scan-1, array-cts-1 to
-6, array-groute-1 to -4, array-route-1; second pass: array-place-4 and -5,
array-scan-2, array-cts-8 to -14, array-groute-6, array-route-2, array-eco-1;
third pass: tile-eco-6, array-place-6, array-scan-3, array-cts-15 and -16,
array-groute-7, array-route-3, array-final-3; fourth pass: array-cts-17 to
-21, array-groute-8 to -11, array-place-7, array-scan-4, array-route-4,
array-final-4; fifth pass: array-eco-2 and -3, array-final-5, array-scan-5; sixth pass: array-place-8, array-scan-6,
array-cts-22, array-groute-12, array-route-6, array-eco-4; the clean-checkout
make signoff run of c2ff892: tile-eco-7, array-cts-23, array-groute-13,
array-route-7, array-eco-5, array-final-6; seventh pass: tile-eco-8,
array-route-8, array-eco-6, array-trim-1 to -4, array-final-7; eighth pass:
array-trim-5, array-eco-7, array-trim-6 and -7, array-final-8, array-touch-1,
array-final-9, array-eco-8, array-trim-8; ninth pass, the release run of
59a94fc: tile-eco-9, array-place-11, array-scan-9, array-cts-25,
array-groute-15, array-route-9, array-eco-9, array-trim-9, array-touch-2,
array-final-10; flat-ref-1; tenth pass, the clean-checkout run of 67f27ad:
tile-eco-10, array-place-12, array-scan-10, array-cts-26, array-groute-16,
array-route-10, array-eco-10, array-trim-10, array-touch-3, array-final-11;
eleventh pass, the clean-checkout run of 92b4873: tile-eco-11, array-cts-27,
array-groute-17, array-route-11, array-eco-11, array-trim-11, array-touch-4,
array-final-12; twelfth pass: array-cts-28 and array-groute-18 (trials), and
the clean-checkout run of 329566d: tile-eco-12, array-cts-29, array-groute-19,
array-route-12, array-eco-12; thirteenth pass, the run of 0f955ee:
tile-eco-13, array-place-13, array-scan-11, array-cts-30, array-groute-20,
array-route-13, array-eco-13, array-trim-12, signoff_tile_13, array-touch-5,
array-final-13, array-drain-1; fourteenth pass: array-place-14,
array-groute-21, array-route-14, array-eco-14, array-trim-13, array-drain-3 to -5,
array-place-15, array-cts-32, array-groute-22, array-drain-6, array-place-16,
array-cts-33, array-groute-23; fifteenth pass: array-drain-7, array-place-17,
array-scan-13, array-cts-34, array-groute-24, signoff_tile_14,
array-route-15, array-eco-15, signoff_tile_15, array-touch-6,
signoff_tile_16, array-final-14, signoff_array_14, flat-final-14,
signoff_array_15; sixteenth pass: array-touch-7, signoff_tile_17,
array-final-15, flat-final-15, signoff_array_16; seventeenth pass:
tile-eco-14, signoff_tile_18, array-drain-8, array-place-18, array-scan-14,
array-cts-35, array-groute-25, array-route-16, array-eco-16,
array-touch-8, signoff_tile_19, array-touch-9, array-final-16,
flat-final-16, signoff_array_17).
