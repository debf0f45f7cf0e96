Naktong-NBE integration notes
=============================

The pair array ``nbe_array`` is a hard block of 694.656 x 478.656 um
(332,501 um\ :sup:`2`) in ASAP7. It holds twelve hardened pair tiles in two
mirrored banks of six, a spine of seven SRAMs and the top's control between
them, and one ``clk`` domain at 1.0625 GHz with a ``cfg_clk`` domain at half
that rate for its AXI4-Lite registers. The node ASIC carries 24 arrays, which
take 7.98 mm\ :sup:`2` of die before any halo. What is seen at the ports
is in "Naktong-NBE interface", and the floorplan and clock tree behind them
are in "Naktong-NBE specification".

These notes are those of release 1.0 (commit 59a94fc). The current RTL's
signed-off layout (array-final-16 and tile-eco-14, ``make signoff`` at
d794ef1) has not been written into them; its figures are in the README and
in the run records.

Every figure names the run it comes from. All of them come from the release
run, one ``make signoff`` from a clean checkout of commit 59a94fc: the top's
final database array-final-10, its sign-off run signoff_array_10, flat timing
on array-final-10, and the tile of the same run, tile-eco-9, with its sign-off
run signoff_tile_8. Where no report gave a figure we measured it on the
databases of array-final-10 and tile-eco-9 with the two scripts named in
section "How the figures were made". No figure is carried over from an earlier
layout pass.

Both levels pass the sign-off command. signoff_tile_8 ended SIGNOFF PASS with
setup +14.9 ps at SS and hold +8.9 ps at FF. signoff_array_10 ended SIGNOFF
PASS with 29 checks passing and five with nothing to judge, setup +6.5 ps at
SS and hold +5.0 ps at FF. The project's own checks on the same databases
passed too, apart from one item of flat timing on array-final-10: setup over
the whole design at SS reads -5.9 ps at an atom load register (section
"Clock at the interfaces"). The array is therefore not yet signed off. The
latest tile flop is clocked 569.9 ps after the ``clk`` pin at SS, within the
specification's 595 ps (flat timing on array-final-10).

Views
-----

The release run wrote the hand-off views of both levels into one folder,
``build/handoff``, from the final databases of array-final-10 and tile-eco-9:

.. list-table::
   :header-rows: 1

   * - view
     - array
     - tile
   * - GDS, the array's with the tiles merged
     - ``nbe_array.gds``
     - ``nbe_tile.gds``
   * - abstract (LEF)
     - ``nbe_array.lef``
     - ``nbe_tile.lef``
   * - timing models (Liberty) at SS, TT and FF
     - ``nbe_array_slow.lib``, ``nbe_array_typical.lib``,
       ``nbe_array_fast.lib``
     - ``nbe_tile_slow.lib``, ``nbe_tile_typical.lib``,
       ``nbe_tile_fast.lib``
   * - routed netlist
     - ``nbe_array.v``
     - ``nbe_tile.v``
   * - netlist with taps, fillers and decaps
     - ``nbe_array_physical.v``
     - ``nbe_tile_physical.v``
   * - parasitics, one SPEF for every corner
     - ``nbe_array.spef``
     - ``nbe_tile.spef``
   * - constraints of the functional and scan shift modes
     - ``nbe_array.func.sdc``, ``nbe_array.shift.sdc``
     - ``nbe_tile.func.sdc``, ``nbe_tile.shift.sdc``

The views check of the release run read every view back, at both levels and
in both modes, and found no fault. The array's netlist, abstract and timing
models have the 534 port bits of the RTL, the SPEF annotates every loaded
net, both constraint files read without a warning, and the GDS places the
twelve tiles with their layout. The chip should note four things:

- The abstract has the 534 signal pins, the supply pins ``VDD`` and ``VSS``
  on M7, and one obstruction on each layer from M1 to M7. The obstruction
  runs from the south edge to ``y`` 476.303 um, so the top 2.353 um of the
  block, where it has no shape, is not obstructed (section "Keep-outs and
  halos").
- The timing models carry 349 setup checks, 349 hold checks and 157
  clock-to-output arcs at each corner, and no power. Their clock tree path
  values at the clock pins are the earliest and latest register arrivals
  (``clk`` 221.0 to 673.4 ps at SS), not the mean from which the port budgets
  are counted (section "Clock at the interfaces").
- The timing models give the cell an area of 149,800 um\ :sup:`2`, not the
  block's 332,501 um\ :sup:`2`. The area must be taken from the abstract.
- The SPEF writes one copy of a clock gate,
  ``clone_1_u_regs/u_table_gate.icg``, and its output net
  ``clonenet_1_u_regs/table_clock`` with a bare ``/`` in the name. Read onto
  the database in OpenROAD, the ``/`` is taken as a hierarchy divider, and
  that gate and the clock pins of two AXI4-Lite table registers are left
  without parasitics (warnings STA-1648 and STA-1650 in the final stage and in
  our sessions). The views check, which reads the SPEF with the netlist,
  found every loaded net annotated, and so did sign-off on its own
  extraction. The chip's timer should be checked for the same warnings.

The tile's timing models of release 1.0 were written with an ideal clock
edge at ``clk``. Their tables are indexed by output load only, and the
tile's own clock tree is slower on a slower edge, so at SS they gave the
tile's clock-to-output about 11 ps short of the flat netlist where the
top's tap gives 72.2 ps at the pin (runs/array_back_end.rst, section
"Eleventh pass: the tile views' clock edge and the touch-up's routed slew
misses"). From commit ab98d49 on, ``scripts/tile_views.tcl`` writes the SS
model with a 100 ps edge at ``clk``, the TT model with 70 ps and the FF
model with the ideal edge. With a faster edge at the pin than the view's,
the view reads paths into the tile better than they are: by 14.9 ps at
``bc_data[47]`` between the ideal and the 100 ps edge (eleventh pass). From
the twelfth pass on, the array drives each tile's ``clk`` from a buffer of
its own beside the pin (``tile_tap_buffer`` in ``flow/settings.tcl``), and
each model is written with the edge that this buffer gives at the pin in its
corner, found in the same session (``scripts/tile_views.tcl``; the edge is
printed in each view's log). A chip that drives ``clk`` differently must
write the views again with its own edge, and should time paths across the
tile's edge flat, as flat timing does here.

``write_timing_model`` leaves the SDC's timing derates out of every arc.
A chip's timer derates the models' delay arcs as cell delays, but not their
setup and hold arcs, so the tile's inside of a path into the tile would
count at nominal delay there. From commit 206efa0 on,
``scripts/tile_views.tcl`` raises each input's setup and hold values by the
slack that the derates take from that input in the tile's own session (up
to 34.5 ps at SS, 24.9 ps at TT and 19.6 ps at FF on the twelfth pass's
routed tile; each view's log gives its figures). A chip that uses other
derates must write the views again with its own SDC.

The kit has no layout for its SRAM models (``fakeram7_*``). Their cells in
the GDS are empty, and sign-off took them as black boxes in DRC and LVS. The
chip's DRC and LVS must do the same. The kit's DRC deck reports only markers
of the 17 rules that stock blocks break too (205,626 in signoff_array_10).
On ASAP7 the sign-off command runs the deck on a fifth of the die's 10 um
windows, 672 of 3,360 in signoff_array_10, so the rest of the block has not
been through it.

Outline and placement
---------------------

The die is the block's boundary, with its origin at the lower left corner.
Standard-cell rows fill the core, which stands 2.16 um inside the die on
every side, and the tiles stand 10.368 um inside it. Nothing of the chip may
be placed inside the boundary.

We built and checked the array in one orientation only (R0), with the
inputs on the west edge, the forces leaving east and the AXI4-Lite, clock,
reset and test pins on the south edge. The neighbor-list block is meant to
abut the west edge, since the specification's budget of 330 ps for the ID
stream assumes it. The chip's wiring to the east and south pins runs outside
the block.

Pins
----

All 534 signal pins lie on the die edge. The west and east pins are on M4,
the south pins on M5. Data pins are 0.084 x 0.024 um (M4) or 0.024 x 0.084
um (M5). The ``clk`` pin and the eight ``scan_out`` pins are 0.270 um long on
M5. The atom load and ID pins share the west edge around the spine's
height, ``y`` 235.7 to 304.1 um, and the force pins stand on the east edge at
``y`` 189.6 to 254.6 um. The AXI4-Lite group, ``cfg_clk`` and both resets
sit at ``x`` 223.3 to 261.4 um on the south edge, and ``clk`` at the centre
of that edge.

The two tables below and the clearance table in section "Keep-outs and halos"
were generated by ``scripts/pin_map.py`` from the DEF of array-final-10
(command in section "How the figures were made"). Positions are pin centres.
A bus of up to eight bits lists every bit from bit 0.

.. Generated by scripts/pin_map.py from the DEF of array-final-10.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - port
     - interface
     - direction
     - pins
     - position, um
   * - west
     - M4
     - ``ld_data[255:0]``
     - atom load
     - input
     - 256
     - y 235.740 to 273.180
   * - west
     - M4
     - ``ld_ready``
     - atom load
     - output
     - 1
     - y 245.724
   * - west
     - M4
     - ``ld_valid``
     - atom load
     - input
     - 1
     - y 246.108
   * - west
     - M4
     - ``id_data[15:0]``
     - ID stream
     - input
     - 16
     - y 247.068 to 304.092
   * - west
     - M4
     - ``id_ready``
     - ID stream
     - output
     - 1
     - y 248.508
   * - west
     - M4
     - ``id_valid``
     - ID stream
     - input
     - 1
     - y 248.700
   * - south
     - M5
     - ``scan_in[7:0]``
     - test
     - input
     - 8
     - x 11.196, 11.292, 11.388, 11.484, 353.340, 353.436, 353.532, 353.628
   * - south
     - M5
     - ``scan_en``
     - test
     - input
     - 1
     - x 19.932
   * - south
     - M5
     - ``scan_out[7:0]``
     - test
     - output
     - 8
     - x 119.244, 119.724, 240.300, 347.820, 461.388, 461.868, 460.860, 575.436
   * - south
     - M5
     - ``axil_wdata[31:0]``
     - AXI4-Lite
     - input
     - 32
     - x 223.260 to 239.580
   * - south
     - M5
     - ``axil_rdata[31:0]``
     - AXI4-Lite
     - output
     - 32
     - x 227.004 to 238.332
   * - south
     - M5
     - ``axil_araddr[11:0]``
     - AXI4-Lite
     - input
     - 12
     - x 229.596 to 233.820
   * - south
     - M5
     - ``cfg_clk``
     - clocks and resets
     - input
     - 1
     - x 231.132
   * - south
     - M5
     - ``axil_wstrb[3:0]``
     - AXI4-Lite
     - input
     - 4
     - x 234.588, 234.108, 234.780, 233.436
   * - south
     - M5
     - ``axil_rresp[1:0]``
     - AXI4-Lite
     - output
     - 2
     - x 261.372, 233.628
   * - south
     - M5
     - ``axil_awaddr[11:0]``
     - AXI4-Lite
     - input
     - 12
     - x 234.204 to 236.988
   * - south
     - M5
     - ``axil_rready``
     - AXI4-Lite
     - input
     - 1
     - x 235.164
   * - south
     - M5
     - ``axil_rvalid``
     - AXI4-Lite
     - output
     - 1
     - x 235.644
   * - south
     - M5
     - ``axil_arvalid``
     - AXI4-Lite
     - input
     - 1
     - x 235.740
   * - south
     - M5
     - ``axil_bresp[1:0]``
     - AXI4-Lite
     - output
     - 2
     - x 259.644, 236.412
   * - south
     - M5
     - ``axil_arready``
     - AXI4-Lite
     - output
     - 1
     - x 237.180
   * - south
     - M5
     - ``cfg_rst_n``
     - clocks and resets
     - input
     - 1
     - x 237.564
   * - south
     - M5
     - ``test_mode``
     - test
     - input
     - 1
     - x 237.756
   * - south
     - M5
     - ``axil_bready``
     - AXI4-Lite
     - input
     - 1
     - x 238.140
   * - south
     - M5
     - ``rst_n``
     - clocks and resets
     - input
     - 1
     - x 238.236
   * - south
     - M5
     - ``axil_awvalid``
     - AXI4-Lite
     - input
     - 1
     - x 238.812
   * - south
     - M5
     - ``axil_awready``
     - AXI4-Lite
     - output
     - 1
     - x 238.908
   * - south
     - M5
     - ``axil_bvalid``
     - AXI4-Lite
     - output
     - 1
     - x 239.004
   * - south
     - M5
     - ``axil_wvalid``
     - AXI4-Lite
     - input
     - 1
     - x 239.292
   * - south
     - M5
     - ``axil_wready``
     - AXI4-Lite
     - output
     - 1
     - x 239.388
   * - south
     - M5
     - ``clk``
     - clocks and resets
     - input
     - 1
     - x 347.340
   * - east
     - M4
     - ``fo_data[127:0]``
     - force output
     - output
     - 128
     - y 189.564 to 254.556
   * - east
     - M4
     - ``fo_ready``
     - force output
     - input
     - 1
     - y 204.732
   * - east
     - M4
     - ``fo_valid``
     - force output
     - output
     - 1
     - y 205.020

.. Generated by scripts/pin_map.py from the DEF of array-final-10.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - signal pins
     - pin shape, um
   * - west
     - M4
     - 276
     - 0.084 x 0.024
   * - south
     - M5
     - 128
     - 0.024 x 0.084, 0.024 x 0.270
   * - east
     - M4
     - 130
     - 0.084 x 0.024
   * - all
     -
     - 534
     -

The block's timing holds for the conditions of its constraints, which drive
each input with a ``BUFx4_ASAP7_75t_L``, load each output with 4 fF and allow
at most 150 ps of slew at every pin. A chip net longer than a few
micrometres at an output needs a buffer beside the pin. ``scan_en`` and ``test_mode`` must be held low
in functional use, and bits 15:13 of ``id_data`` are not read.

Power pins and straps
---------------------

The block's supply pins are its M7 straps, which run north to south over the
whole die. The chip grid must join every one of them, on both nets. The
table was generated by ``scripts/pin_map.py`` from the DEF of array-final-10.

.. Generated by scripts/pin_map.py from the DEF of array-final-10.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width, um
     - pitch, um
     - centres, x um
     - extent, y um
   * - ``VDD``
     - M7
     - 67
     - 0.288
     - 10.368
     - 3.408 to 687.696
     - 2.151 to 476.289
   * - ``VSS``
     - M7
     - 67
     - 0.288
     - 10.368
     - 3.024 to 687.312
     - 2.151 to 476.289

Each ``VSS`` strap stands 0.384 um west of its ``VDD`` strap, centre to
centre. Below them the block has M6 straps at a pitch of 10.8 um over the
whole die, M5 straps in the spine that line up with the tiles' M5 supply
pins, and M1 and M2 rails in the rows. The tiles' own grid has M1 and M2
rails and M5 straps.

The array draws about 400 mA from ``VDD`` at TT (280.4 mW at 0.7 V,
signoff_array_10) and about 380 mA at SS (238.7 mW at 0.63 V, our figure on
array-final-10 below), so 24 arrays draw about 9.6 A at TT.

Static IR drop
--------------

The specification allows 3% static drop on each rail and shares it out as
1.0% inside a tile and 2.0% at the top, because the drops of the two levels
add. The array therefore takes the whole 3%, measured from its M7 straps.
The drop of the chip's own grid down to those straps is outside it and is the
chip's to budget.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - worst place
     - run
   * - tile
     - 1.0%
     - 0.19% (worst rail)
     -
     - inside the tile, fed at its M5 pins
     - signoff_tile_8 on tile-eco-9
   * - top
     - 2.0%
     - 1.51% (10.5 mV)
     - 1.47% (10.3 mV)
     - VDD at the LJ table (230.6, 239.5 um), VSS at the 1-4 LJ table
       (245.2, 239.1 um)
     - signoff_array_10 on array-final-10
   * - both, added
     - 3.0%
     - 1.70%
     - 1.66%
     - an upper bound, since the two worst places differ
     -

These analyses are static and at TT, the top's at 280.4 mW and 0.7 V and the
tile's at its own 18.0 mW. Sign-off fed every M7 strap as an ideal source
along its whole length. SS was not analysed. Scaled by hand with our SS power
on array-final-10 (about 5% less current), the top's drop would be about 1.6%
of 0.63 V on both rails. This is an estimate, and it leaves out the higher
resistance of the wires at 100 C.

A chip grid feeds each strap only at its vias, so the straps add drop between
them. A tile draws about 1.8 mW under each ``VDD`` strap over its 164.16 um
height at TT, about 15.7 uA per micrometre of strap, and an M7 strap has
about 1.39 ohm/um (0.401 ohm per square in sign-off's resistances over
0.288 um). Fed from both ends of a span of length L, a strap with a current
of j per micrometre and a resistance of r per micrometre adds at most
j r L\ :sup:`2`/8 at the middle of the span. This is 0.27 mV (0.04%) for
10 um, 1.1 mV (0.16%) for 20 um and 4.4 mV (0.62%) for 40 um. We therefore
ask for a via to every strap at least every 20 um. This is a hand estimate,
with all the strap's current taken along M7, and it was not simulated.

Routing layers
--------------

The top routes M1 to M7 and the tiles M1 to M5. The array layout check on
array-final-10 found no shape above M7 among its 2,568,631 routing shapes, so
M8 and M9 are left to the chip over the whole block. M7 is not free. Besides
the supply straps it carries 38,720 um of the top's signal wire, against
362,812 um on M2, 498,023 um on M3, 347,901 um on M4, 192,635 um on M5 and
234,301 um on M6 (signoff_array_10). The chip must not route on M1 to M7
inside the boundary.

The block was extracted with nothing above M7, so the coupling of the chip's
M8 wires to the top's M7 wires is in none of our timing figures.

Keep-outs and halos
-------------------

The whole block is a placement and routing blockage for the chip on M1 to M7.
Apart from the pins and the wires that reach them, the block keeps every
wire at least 1.7 um inside its boundary and every cell at least 2.16 um.
The table gives the nearest wire centre line of each layer to each edge,
over the supply nets and every signal net that is not a port's, generated by
``scripts/pin_map.py`` from the DEF of array-final-10.

.. Generated by scripts/pin_map.py from the DEF of array-final-10.

.. list-table::
   :header-rows: 1

   * - layer
     - west, um
     - south, um
     - east, um
     - north, um
   * - M1
     - 2.160
     - 2.160
     - 2.160
     - 2.376
   * - M2
     - 1.773
     - 1.737
     - 2.100
     - 2.376
   * - M3
     - 1.773
     - 1.737
     - 2.115
     - 2.376
   * - M4
     - 1.845
     - 2.076
     - 2.160
     - 2.376
   * - M5
     - 2.364
     - 2.076
     - 2.160
     - 2.353
   * - M6
     - 2.364
     - 4.860
     - 2.100
     - 9.012
   * - M7
     - 3.024
     - 2.151
     - 6.960
     - 2.367

A chip router that reads only the abstract can route in the strip along the
north edge that the obstruction leaves free (section "Views"), so the chip
must add a blockage there.

The chip's own shapes need only the kit's spacing to these, so the halo
around the block is set by the chip's access to the pins and not by the
block. The block's DRC was run on the block alone, on a fifth of its
windows. An abutting block, as the neighbor-list block on the west edge is
meant to be, has not been checked against it.

Inside the block the SRAMs keep a halo of 2.16 um and the channels between
tiles are 10.368 um wide. These are the block's own and need nothing from the
chip.

Clocks
------

``clk`` enters at the centre of the south edge and ``cfg_clk`` 116.2 um west
of it. The constraints create both clocks at their pins with no source
latency and time every path between them as a path between related clocks,
with 28 ps of setup and 8 ps of hold uncertainty. The scan shift mode clocks
both pins at 4 ns.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the clock arrival after the edge at the ``clk`` or
``cfg_clk`` pin, midway between its early and late arrival. The top's
registers and the tile clock pins were measured by
``scripts/integration_figures.tcl`` on array-final-10, with the parasitics of
its final stage. The means agree with signoff_array_10 to 0.1 ps. The tile
flops are from flat timing on array-final-10, with every tile as its routed
netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS, ps
     - TT, ps
     - FF, ps
   * - top's ``clk`` registers (8,715), mean
     - 532.4
     - 411.6
     - 344.0
   * - top's ``clk`` registers, earliest to latest
     - 232.5 to 629.1
     - 195.9 to 497.0
     - 177.3 to 424.8
   * - top's ``cfg_clk`` registers (402), mean
     - 602.1
     - 447.4
     - 356.9
   * - top's ``cfg_clk`` registers, earliest to latest
     - 590.9 to 683.3
     - 437.3 to 510.4
     - 347.0 to 409.1
   * - tile clock pins (12)
     - 301.0 to 322.5
     - 240.2 to 264.3
     - 206.6 to 234.7
   * - tile flops (79,572), flat
     - 486.1 to 569.9
     - not measured
     - 320.4 to 386.7

The specification's limit is 595 ps to any tile flop, to match the
neighbor-list and force blocks. The latest tile flop
(``g_tile[3].u_tile/pair_force/sf_valid``) is clocked 569.9 ps after the pin
at SS, 25.1 ps inside the limit. The tile flops lie within 83.8 ps of each
other at SS and 66.3 ps at FF, against the specification's skew of 100 ps.
The earliest of the top's ``clk`` registers is a flop of the configuration
reset's synchronizer on ``clk`` (``u_config_core_reset/second_stage``) at
every corner, and the latest a launch register of column 1
(``u_bcast/g_column[1].launch_data[441]``). The stall register is clocked
ahead on purpose (specification, section "Clock tree"), 133.1 ps before the
mean at SS (signoff_array_10).

Clock at the interfaces
~~~~~~~~~~~~~~~~~~~~~~~

The constraints count every port's external delay from the mean clock arrival
at the block's registers of that clock (a reference register nearest the
mean, ``u_force_out/g_entry[2].value[88]`` for ``clk`` and
``u_regs/g_config[5].value[4]`` for ``cfg_clk`` in the hand-off constraints
of array-final-10). The specification's budgets of 330 ps (ID stream), 470
ps (atom load), 375 ps (force output), 1,035 ps (AXI4-Lite) and 300 ps (scan
ports in the functional mode, specification, section "Top port budgets")
therefore hold only if the chip clocks the registers on the other side of
each interface at that mean, 532.4 ps after the ``clk`` edge at the array's
pin at SS. For the chip's clock tree, the ``clk`` pin is a sink with that much
delay behind it, and the ``cfg_clk`` pin one with 602.1 ps. Any skew that the chip leaves between its
interface registers and these means comes out of the budgets.

The port registers themselves stand close to the mean
(``scripts/integration_figures.tcl`` on array-final-10). signoff_array_10
puts every port register of ``clk`` within 23.8 ps of the mean at SS, against
its limit of 47.05 ps, and every one of ``cfg_clk`` within 81.2 ps, against
94.1 ps (``axil_rresp[1]`` is the latest).

.. list-table::
   :header-rows: 1

   * - interface
     - registers
     - SS, ps
     - TT, ps
     - FF, ps
   * - ID stream
     - 44 on ``clk``
     - 518.3 to 534.8
     - 407.5 to 421.3
     - 346.4 to 358.0
   * - atom load
     - 258 on ``clk``
     - 518.1 to 556.2
     - 409.8 to 436.4
     - 350.5 to 370.1
   * - force output
     - 117 on ``clk``
     - 520.0 to 542.7
     - 399.4 to 420.7
     - 328.4 to 352.1
   * - AXI4-Lite
     - 102 on ``cfg_clk``
     - 590.9 to 683.3
     - 437.3 to 510.4
     - 347.0 to 409.1

With the budgets as given, the port paths have this slack, setup at SS and
hold at FF (same script and database). signoff_array_10, on its own
extraction, met setup and hold on every port. Its worst output paths are
+159.3 ps of setup at SS (``ld_ready``) and +58.0 ps of hold at FF
(``axil_awready``). The scan ports are not in the table, but every path of
the design has at least +6.5 ps of setup at SS in signoff_array_10, theirs
included.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - ID stream
     - +40.7 ps
     - +42.4 ps
     - +385.1 ps
     - +87.1 ps
   * - atom load
     - +25.0 ps
     - +23.1 ps
     - +150.3 ps
     - +139.5 ps
   * - force output
     - +32.3 ps
     - +47.1 ps
     - +191.0 ps
     - +75.3 ps
   * - AXI4-Lite
     - +454.2 ps
     - +8.4 ps
     - +468.1 ps
     - +66.1 ps

Flat timing on array-final-10 fails one item. It reads setup at -5.9 ps at
SS at ``u_atom_store/load_word[119]``, a register that takes ``ld_data``
straight from the pin. Flat timing counts the port delays from the mean over
every register of the flat netlist, most of them the tiles', and that mean is
later than the top's own, so an input path has less slack there than in the
table above. The item stays failed, and the array stays not signed off,
until flat timing passes.

That figure comes from a reference that the specification does not use:
the port budgets count from the top's registers ("Naktong-NBE
specification", "Top port budgets"), as in the hand-off constraints. Flat
timing now reads the constraints as the top's session resolves them, and
on array-final-10 and tile-eco-9 it then passes every item (run
flat-ref-1): setup over the whole design +1.2 ps at SS at
``u_force_out/drain_force[63]``, a path from tile 0's force output, and
+222.6 ps at FF. The hand-off constraints are unchanged by this.

The configuration clock and its divider
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_clk`` is ``clk`` divided by two outside the block. Its rising edges
must coincide with rising edges of ``clk`` at the two pins. Either phase of
the divider works, because the constraints fix only that the edges
coincide. There is no synchronizer between the two domains, so the pins'
relative timing is a timing condition and not a matter of metastability.

The paths between the domains leave this much slack
(``scripts/integration_figures.tcl`` on array-final-10):

.. list-table::
   :header-rows: 1

   * - from, to
     - setup at SS, TT, FF
     - hold at SS, TT, FF
   * - ``clk`` to ``cfg_clk``
     - +199.2, +413.8, +522.8 ps
     - +23.9, +22.2, +19.3 ps
   * - ``cfg_clk`` to ``clk``
     - +56.2, +326.1, +481.4 ps
     - +131.6, +72.0, +15.9 ps

A ``cfg_clk`` edge that reaches its pin later than the ``clk`` edge takes
that time from the hold slack of ``clk`` to ``cfg_clk`` (19.3 ps at FF), and
one that reaches it earlier takes it from the hold slack of ``cfg_clk`` to
``clk`` (15.9 ps at FF). The chip must therefore deliver the ``cfg_clk``
edge at its pin between 15.9 ps before and 19.3 ps after the ``clk`` edge at
its pin, on top of the uncertainty that the constraints already take. A late
``cfg_clk`` edge also comes out of the setup slack of ``cfg_clk`` to ``clk``,
56.2 ps at SS, which is larger than that window.

The divider must sit on the chip's ``clk`` tree, and its output must be
balanced against the ``clk`` pin within that window. The two pins are 116.2
um apart on the south edge, so a divider for each array beside that edge,
clocked from the branch that feeds the ``clk`` pin, keeps the two paths
short and alike. The AXI4-Lite master that drives the array must run on the
same ``cfg_clk`` phase. With a divider for each array, every divider must
leave reset in the same ``clk`` cycle, or the arrays' ``cfg_clk`` phases
differ. In the scan shift mode the divider is bypassed and both pins get the
shift clock, rising together.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Both are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. The configuration reset also
holds the core's run control, through a second synchronizer on ``clk``. The
registers on ``cfg_clk`` see the core reset through two flops on ``clk``
that hold it until a ``cfg_clk`` edge has sampled it, so no synchronizer's
output reaches a register of the other clock, and a core reset of any
length aborts the run. What
a reset of each domain alone does is given in "Naktong-NBE interface",
section "Clocks and resets", and the order inside the array in the
specification, section "Reset".

The constraints bound each reset pin by one period of its own clock, 941 ps
and 1,882 ps, with the clock latency ignored and no hold check. Our session
on array-final-10 reads +907.7 ps and +1,841.1 ps of slack at SS, so the
chip's reset nets need no timing closure beyond arriving within a period.

For the chip we ask:

- at power-on, both resets low while both clocks run, with ``test_mode`` and
  ``scan_en`` low. The top bench holds them for eight ``clk`` cycles and
  releases them together, and with ``test_mode`` low a pulse of any length
  resets its domain fully;
- release in either order. The core may leave a configuration reset up to two
  ``clk`` cycles before the registers do and stays idle until then;
- the first transfer on a port when its ready output is high. Ready rises on
  the second or third edge of its clock after the reset pin rises;
- a table access or ``CTRL.START`` only once ``STATUS.CORE_RESET`` reads 0,
  up to three ``cfg_clk`` cycles after ``rst_n`` rises, since such an access
  answers SLVERR before;
- ``test_mode`` high only in test, with the clocks at the shift rate and each
  reset pulse low across two consecutive ``clk`` edges.

Scan chains
-----------

The array has eight chains, from ``scan_in[k]`` to ``scan_out[k]``, all on
the south edge. Chains 0 to 3 run through the west half of the array and
chains 4 to 7 through the east half. Chain 4h + t takes chain t of each of
the six tiles in half h, then a share of the spine's scan flops. The chains
are those of array-scan-9, carried through array-final-10, and the array scan
shift simulation on array-final-10 passed all eight.

.. list-table::
   :header-rows: 1

   * - chain
     - tiles, in chain order
     - spine flops
     - flops
     - polarity
   * - 0
     - 0, 1, 3, 2, 4, 5 (tile chain 0)
     - 1,138
     - 11,080
     - true
   * - 1
     - 0, 1, 3, 2, 4, 5 (tile chain 1)
     - 1,139
     - 11,087
     - inverted
   * - 2
     - 0, 1, 3, 2, 4, 5 (tile chain 2)
     - 1,139
     - 11,087
     - inverted
   * - 3
     - 0, 1, 3, 2, 4, 5 (tile chain 3)
     - 1,139
     - 11,087
     - inverted
   * - 4
     - 7, 6, 8, 9, 11, 10 (tile chain 0)
     - 1,139
     - 11,081
     - inverted
   * - 5
     - 7, 6, 8, 9, 11, 10 (tile chain 1)
     - 1,139
     - 11,087
     - inverted
   * - 6
     - 7, 6, 8, 9, 11, 10 (tile chain 2)
     - 1,139
     - 11,087
     - inverted
   * - 7
     - 7, 6, 8, 9, 11, 10 (tile chain 3)
     - 1,139
     - 11,087
     - inverted

ASAP7's scan flop has only an inverting output, so a chain with an odd count
of inverting links inverts the data it shifts. The polarity in the table is
from the chain list of the scan stage and was confirmed by the shift
simulation.

Shift runs at 250 MHz (4 ns) with ``scan_en`` and ``test_mode`` high, both
clock pins at the shift clock and both resets held high. One load of the
longest chain takes 11,087 cycles, 44.3 us. In the shift mode the constraints
give every port 1.6 ns of external delay. signoff_array_10 reads setup
+1,223.7 ps at SS in that mode and hold +17.1 ps at SS and +5.0 ps at FF.
Capture is timed in the shift mode at 4 ns as well. Capture at the
functional rate (at-speed test) is not part of the constraints.

Power
-----

The power of one array is the sum of the top's own cells, its seven SRAMs
and its twelve tiles. The top's cells were annotated with the activity of the
bench's sustained workload run as signoff_array_10 recorded it. The run lasts
4,119 cycles. In cycles 1,293 to 4,055 it streams 2,208 ID words (12 pairs in
every unstalled cycle, 9.81 on average), and the rest resets the array,
loads atoms and registers and drains the last records. The tiles' timing views
carry no power, so sign-off takes each tile's power from the tile's own run
(signoff_tile_8, on the tile bench's ``pairs`` run of 3,215 slots in 3,566
cycles without a stall). We measured SS and FF the same way, the top on
array-final-10 and the tile on tile-eco-9, each with its sign-off run's
activity file (``scripts/integration_figures.tcl``).

.. list-table::
   :header-rows: 1

   * - part
     - TT, signoff_array_10
     - TT, ours
     - SS, ours
     - FF, ours
   * - top's own cells
     - 25.1 mW
     - 23.4 mW
     - 20.0 mW
     - 30.5 mW
   * - seven SRAMs, the kit's Liberty
     - 21.0 mW
     - 20.9 mW
     - 20.9 mW
     - 20.9 mW
   * - seven SRAMs, the specification's figures
     - 18.1 mW
     - 18.1 mW
     - 18.1 mW
     - 18.1 mW
   * - twelve tiles
     - 216.3 mW (12 x 18.02)
     - 216.2 mW (12 x 18.02)
     - 179.6 mW (12 x 14.97)
     - 286.0 mW (12 x 23.83)
   * - array
     - 280.4 mW
     - 278.6 mW
     - 238.7 mW
     - 355.5 mW
   * - 24 arrays
     - 6.73 W
     - 6.69 W
     - 5.73 W
     - 8.53 W

The kit's corners are TT at 0.7 V and 25 C, SS at 0.63 V and 100 C, and FF
at 0.77 V and 0 C. Leakage is 1.0 mW at TT and 2.1 mW at SS in the top,
SRAMs included, and 0.06 mW and 0.58 mW in each tile. Our TT figure for the
top's cells is 1.7 mW below sign-off's. We used the final stage's extraction
and sign-off its own, and the difference was not analysed further.

Sign-off adds the specification's figure for each SRAM (4.0 mW per 256x256,
1.5 mW for the 64x256, 0.3 mW per 64x28) to the power in the kit's model, so
each SRAM is counted with both figures. With the specification's figures
alone, the array draws 259.5 mW at TT (signoff_array_10) and 217.8 mW at SS
(ours). We keep sign-off's sum as the figure for the chip, since neither
figure comes from a real SRAM.

Estimates and what was not measured
-----------------------------------

- The SRAM models have a typical view only. Their power is the same at every
  corner, the constraints derate their delays by 10% each way, and they have
  no layout. This makes the power table, the IR
  drop and every timing figure of a path through an SRAM estimates.
- The tiles' share of the array's power comes from the tile bench, not from
  the array's workload.
- The array's activity is averaged over the whole workload run, loading
  included, not over the streaming cycles alone.
- The static drop was analysed at TT only. The SS drop above is scaled by
  hand, and the strap feed of the chip grid is a hand estimate.
- The DRC deck ran on 672 of the block's 3,360 windows of 10 um.
- The insertion delay to the tile flops at TT was not measured. Flat timing
  runs at SS and FF.
- The chip's wiring over the block, the block next to an abutting one, and
  the block in any orientation but R0 were not analysed.
- Our timing figures use the final stage's extraction and differ from
  sign-off's by a few picoseconds. Where a sign-off figure exists, it is the
  one to hold the design to.

How the figures were made
-------------------------

We ran both scripts in the release run's checkout, which holds commit 59a94fc
and its build folder, with ``FLOW_HOME`` set as for the flow, and wrote
their output outside it.

The pin, strap and clearance tables, from the DEF of array-final-10 in about
7 seconds:

.. code-block:: text

   python3 scripts/pin_map.py build/nbe_array/11_final.def --run array-final-10

The clock, port, crossing, reset and power figures of the top, from the
database of array-final-10 with the parasitics of its final stage, at TT, SS
and FF in one OpenROAD session of 138 seconds and 3.3 GB, with the activity
file of signoff_array_10's bench:

.. code-block:: text

   LEVEL=nbe_array BUILD_DIR=build/nbe_array INPUT=build/nbe_array/11_final.odb \
     SPEF=build/nbe_array/11_final.spef CORNERS="typical slow fast" \
     SDC=constraints/nbe_array.func.sdc DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
     ACTIVITY=build/signoff/nbe_array/activity/activity.tcl \
     openroad -no_init -threads 4 -exit scripts/integration_figures.tcl

The tile's power at the three corners, from the database of tile-eco-9 in
117 seconds, with ``LEVEL=nbe_tile``, ``INPUT`` and ``SPEF`` of
``build/nbe_tile/``, ``SDC=constraints/nbe_tile.func.sdc`` and
``ACTIVITY=build/signoff/nbe_tile/activity/activity.tcl`` from
signoff_tile_8's bench. The script reads the tile's ``report_power`` and
stops there.

The rest was read from the release run's own reports: those of
signoff_array_10 and signoff_tile_8, flat timing on array-final-10, the array
layout check, the views check, the chain list of array-scan-9 with the array
scan shift simulation, and the hand-off views and constraints.
