Floorplan
---------

The block is one rectangle of about 1.4:1 with the eight SRAM macros in four
stacks at its corners. Pixels enter on the west edge, results leave on the
east edge, and the register port, scan and clocks come in on the south edge.

Outline
~~~~~~~

The outline follows from the synthesis of the complete RTL. Utilization is
the area of the standard cells and macros over the core less the part of the
keep-out that lies in the core. We count every flop at the size of its scan
twin, because the flops are swapped before placement, so the figure holds for
the scan netlist at the floorplan.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, flops as scan flops
     - 2,467,568 um2
   * - Macros (4 x 702.83 x 136.97, 4 x 784.48 x 191.34)
     - 985,476 um2
   * - Target utilization
     - 53%
   * - Keep-out inside the core, (180 - 10.08) x (180 - 11.34)
     - 28,659 um2
   * - Core, (cells + macros) / 0.53 + keep-out
     - 3,026.40 x 2,162.16 um
   * - Die, with a margin of 10.08 um (x) and 11.34 um (y)
     - 3,046.56 x 2,184.84 um
   * - Aspect ratio of the die
     - 1.39
   * - Utilization of the scan netlist at the floorplan
     - 53.0%

The core height is a whole number of 3.78 um rows and the width a whole number
of 0.48 um sites, and the margins lie on both grids.

The plan estimated 1.3 mm2 of cells and a core of 4.3 mm2. The synthesized
netlist of commit e48803b held 145,021 cells with 20,767 flops, mainly in the
synthesizer and the solver, so the core came out at 6.5 mm2. That outline was
frozen with the RTL, and the flow now takes the core from ``frozen_core`` in
``flow/settings.tcl`` instead of sizing it.

The three changes for the first-row latency came after the freeze and grew
the synthesizer (``runs/010_latency_table_words.rst`` to
``runs/012_latency_fold.rst``). The scan netlist of commit 2ced376 holds
157,018 cells and 2,632,756 um2 of cells, so the utilization in the frozen
outline is 55.5%. The flow stops below 53% or above 58% at the floorplan, and
``make check`` holds the die to the frozen 3,046.56 x 2,184.84 um.

Macros
~~~~~~

Every macro has its pins on the bottom edge in Metal2. Each stack holds two
macros with an 80 um channel between them, and both macros face their pins
toward the middle of the die. A north stack is in R0 and a south stack in MX.

.. list-table::
   :header-rows: 1

   * - Instance
     - Stack
     - Orientation
     - Position
   * - ``u_acc_bank0``
     - west, north edge
     - R0
     - against the north core edge, flush with the west edge
   * - ``u_acc_bank1``
     - west, north edge
     - R0
     - 80 um below ``u_acc_bank0``
   * - ``u_acc_bank3``
     - west, south edge
     - MX
     - against the south core edge, flush with the west edge
   * - ``u_acc_bank2``
     - west, south edge
     - MX
     - 80 um above ``u_acc_bank3``
   * - ``u_stokes_bank0``
     - east, north edge
     - R0
     - against the north core edge, 10 um west of the keep-out
   * - ``u_stokes_bank1``
     - east, north edge
     - R0
     - 80 um below ``u_stokes_bank0``
   * - ``u_stokes_bank2``
     - east, south edge
     - MX
     - against the south core edge, flush with the east edge
   * - ``u_vf_table``
     - east, south edge
     - MX
     - 80 um above ``u_stokes_bank2``, beside the synthesizer

Rows are cut 10 um around every macro. The channel of each stack carries the
pins of its outer macro. It holds only that macro's read-data registers and
tie cells, in a band of five rows at the pins, because a 512x64 read leaves
about 1 ns of the cycle at the slow corner; the rest of the channel has a
hard placement blockage. A partial blockage of 40% was tried first: global
placement filled it with logic that legalization then pushed up to 270 um
away, and the wires of that logic crowded the channel ends.

Each macro has about 200 constant pins (bit masks and test inputs), and the
repair gives each a tie cell of its own. The placement stage moves every tie
to its pin, in the middle row of the band, and holds it there; left to the
placer, the ties of the outer macros were pushed out of the band to the
channel ends with wires of up to 260 um (``runs/017_two_lanes.rst``). The
fifth row leaves room in the band for the hold cells and buffers that the
repairs put at the pins, which otherwise landed across the inner macro.

The slot between each stack's outer side and the die edge is about as wide
as the core margin and holds only 7 to 20 tracks a layer. Routing is blocked
there on Metal2 to Metal5, so that the channels empty through their inner
ends; the read data of the outer macros overflowed global routing in these
slots before.

Wires that leave a channel turn round the inner macro toward the core, and
global routing overflowed by a track or two along the inner macro's open ends
and at its corners that face the core. Global placement keeps a strip 50 um
wide along each open end of the inner macro, from the channel to 50 um
beyond the corner, free of cells by a soft blockage, which leaves the read
registers placed before it where they are. In front of each channel's open
end a partial blockage holds the cell density to 40% over 100 um, so that
the logic that drives the outer macro does not gather where the channel's
wires leave. Global placement also weighs its routing estimate and spreads
the crowded areas. In the same step the solver's operand multiplexer
cells get empty sites on each side, three for ``sg13g2_a22oi_1`` and two for
``sg13g2_nand4_1`` and ``sg13g2_and4_1``, since their inputs gather the bits
of all 44 working entries and their area was the tightest of global routing
(``runs/009_global_route.rst``, trials k5 to k8; the third site at two
lanes, ``runs/017_two_lanes.rst``).

Keep-out
~~~~~~~~

The 180 x 180 um square at the north-east corner of the die has a hard
placement blockage and routing blockages on Metal1 to Metal5. Rows that reach
it end at its west side. The upright TopMetal1 straps end at its edge, so
that they still cover the via stacks on the rail just below it, and the
supply pins on them are cut back to where the straps end. No pin lies on its
edges.

The hand-off LEF obstructs Metal1 to TopMetal1 over the block except in the
keep-out, which it leaves open on Metal1 to Metal5 and TopMetal1, so that the
chip can place its monitor there and route to it. The block draws nothing in
the square on those layers, so the abstract stays true of the layout.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``pix_*``
     - west
     - between the two west stacks
   * - ``res_*``
     - east
     - between the south-east stack and the keep-out
   * - ``reg_*``, ``clk_reg``, ``rst_reg_n``, ``scan_*``
     - south
     - between the two south stacks
   * - ``clk_core``, ``rst_core_n``
     - south
     - at the middle of the edge

Pins stay 20 um clear of the stacks and of the keep-out. Vertical pins are on
Metal2 and horizontal pins on Metal3. Signals route on Metal2 to Metal5, with
Metal1 inside the cells, and the routing tracks use pitches of 0.48 um in x
and 0.42 um in y, which match the site width and the row height.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
   * - Metal5
     - straps over each macro, across its upright Metal4 supply pins
     - 2.0 um, 20 um
   * - TopMetal1
     - straps over the whole core, the block's supply pins
     - 5.0 um, 151.2 um

``VDD!`` and ``VDDARRAY!`` of the macros join ``VDD`` and ``VSS!`` joins
``VSS``. TopMetal2 stays empty for the chip's grid. Horizontal Metal5 straps
over the cell rows were tried and left rail segments without a via to
TopMetal1, so the rails take their supply straight from TopMetal1. The flow
stops if any supply pin of a cell or macro is left without its net.

The via stacks from the rails to the TopMetal1 straps have one column of
cuts. With stacks as wide as the strap, every rail drew 5 um pads on Metal2
to Metal5 under every strap, which closed the upright tracks there: global
routing overflowed in columns of 4 or 5 tracks instead of about 20 under
each strap. Narrow stacks and straps at twice the first pitch took the
overflow from 257 tracks to 15, and one column instead of two took a later
layout from 11 to 5 (``runs/009_global_route.rst``); the static drop stays
far below its limit.

Current density on the grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off writes the current of every supply segment and cut at the workload's
power. An own check holds each against the DC current-density limit that the
technology LEF gives for its layer or cut layer, and gives the worst ratio of
each and the workload power at which the first of them would reach its limit.
The rails take their supply through one-column via stacks from the TopMetal1
straps 151.2 um apart, so the stacks next to the straps carry the most
current per cut. Signal and clock nets are not checked for current density.

Spare cells
~~~~~~~~~~~

Groups of spare cells wait in the base layers for a fix made in metal alone.
A group holds two nand2, two nor2, two inverters, one each of and2, or2,
xor2, mux2, a21oi and o21ai, one ``sg13g2_buf_2`` and one
``sg13g2_sdfrbpq_1``, the scan flop that every register of the block becomes.
The cells of a group abut in one row. Every input, the flop's clock and reset
included, is tied low through tie cells of the group's own, at most eight
inputs to a tie cell because the kit's fanout limit of 8 binds tie outputs
too, so a group has four. Outputs are left open. Instance and net names
start with ``spare_``.

The groups stand on a staggered lattice over the standard-cell area, outside
the keep-out, the macro halos and the blockages in and in front of the macro
channels, with further groups wherever a row site would still lie more than
100 um from the nearest cell of a group (Euclidean distance). They are placed
and fixed before global placement. The repairs may not touch them, the scan
chains leave the spare flops out, and no clock reaches them. The spare cells
make up 1 to 3% of the logic cells, and the integration notes give the count
and a map.

A metal-only fix is a patch file that names which spare pins join which
nets and which tie connections are cut. A scripted stage applies it to the
routed database, reroutes only the touched nets, and writes a database, GDS
and netlist of its own variant. Its sign-off holds the base layers to the
released database.

Scan chains
~~~~~~~~~~~

Every flop is swapped for its scan twin after the floorplan, with SCE on
``scan_en``. After global placement the chains are stitched by place:

* chain 0 holds every flop that ``clk_reg`` reaches, which are the register
  side of ``mei_regport`` and its reset synchronizer,
* chains 1 to 7 split the ``clk_core`` flops into seven bands of equal count
  from west to east,
* each chain climbs the west half of its band and comes back down the east
  half, so that both ends lie near the south edge,
* the second stage of a synchronizer always follows its first stage, so that
  no chain ends on a first stage,
* ``scan_in[i]`` feeds chain *i*, and a buffer drives ``scan_out[i]`` from
  its last flop.

Timing modes in the flow
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off modes hold ``scan_en`` and ``scan_mode`` by case analysis
(``constraints/func.sdc`` at 0, ``constraints/shift.sdc`` at 1). The layout
flow reads ``constraints/func.sdc`` with both ports free and timed at the core
rate, so that the shift paths between neighbouring flops get repaired
together with the functional paths. In that reading the reset bypass, which
only the test modes use, takes the shift bound of 20 ns, and only the wire
from each reset port to its synchronizer keeps the functional bound of 4 ns.
Each stage that repairs hold then times hold under ``constraints/capture.sdc``
as well and repairs what capture alone would miss.

Checks
~~~~~~

``make check`` runs ``flow/check_floorplan.tcl`` on the scan DEF of the
floorplan and on the placed DEF. It fails unless the utilization is within
one point of 53%, the aspect ratio within 0.05 of 1.4, the keep-out holds no
cell and no Metal1 to Metal5 shape and carries its blockages, every pin lies
on its edge, every macro has its orientation and its place in its stack, the
eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with chain 0 on
``clk_reg`` alone and every flop but the spare flops on a chain, and signal
routing ends at Metal5. ``make spares`` holds the spare groups of the routed
block to the spares stage: each cell in its place and unchanged, its inputs
on its own group's ties, its outputs open, and the 100 um rule met.
