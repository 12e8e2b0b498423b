Rainier-MEI integration notes
=============================

Rainier-MEI (``rainier_mei``) is one flat IHP SG13G2 block with eight SRAM
macros. It takes image tiles from the frame-memory controller on its west
edge, demodulates them into Stokes profiles and fits a Milne-Eddington
atmosphere to every pixel, and it sends the results out on its east edge. The
chip carries four copies. What the ports do is specified in
``interface.rst``.

Measured figures come from the routed layout of run r14 and the whole
sign-off run on it from a clean checkout of commit c3847cb
(``runs/020_release_1_2.rst``), release 1.2, built with two multiply-add
lanes and the clock gates of registers that hold. They stand in tables with
their run. Releases 1.0 (commit e32db04, one lane) and 1.1 (commit c2dc4d9)
have the same ports, outline, pins and supply straps.

Outline and placement
---------------------

We deliver the block in R0 as drawn, with its origin at the lower-left corner
of the die. The outline is fixed at RTL freeze, and the core is a whole
number of 3.78 um rows high and 0.48 um sites wide.

=====================  ==============================================
Item                   Coordinates (um)
=====================  ==============================================
Die                    (0, 0) to (3,046.56, 2,184.84), 1.39:1
Core                   (10.08, 11.34) to (3,036.48, 2,173.50)
Keep-out               (2,866.56, 2,004.84) to (3,046.56, 2,184.84)
=====================  ==============================================

The eight macros stand in four stacks at the corners, two macros to a stack
with an 80 um channel between them. Every macro has its pins on one edge in
Metal2, and both macros of a stack face their pins toward the middle of the
die. The positions below follow from ``flow/floorplan.tcl`` and agree with the
placed DEF. Each wrapper instance holds its macro as ``u_macro``. The 256x32
macros measure 702.83 x 136.97 um and the 512x64 macros 784.48 x 191.34 um.

================  ===================================  ======  ======================
Instance          Macro                                Orient  Lower left (um)
================  ===================================  ======  ======================
u_acc_bank0       RM_IHPSG13_2P_256x32_c2_bm_bist      R0      (10.08, 2,036.53)
u_acc_bank1       RM_IHPSG13_2P_256x32_c2_bm_bist      R0      (10.08, 1,819.56)
u_acc_bank2       RM_IHPSG13_2P_256x32_c2_bm_bist      MX      (10.08, 228.31)
u_acc_bank3       RM_IHPSG13_2P_256x32_c2_bm_bist      MX      (10.08, 11.34)
u_stokes_bank0    RM_IHPSG13_1P_512x64_c2_bm_bist      R0      (2,071.68, 1,982.16)
u_stokes_bank1    RM_IHPSG13_1P_512x64_c2_bm_bist      R0      (2,071.68, 1,710.82)
u_stokes_bank2    RM_IHPSG13_1P_512x64_c2_bm_bist      MX      (2,251.68, 11.34)
u_vf_table        RM_IHPSG13_1P_512x64_c2_bm_bist      MX      (2,251.68, 282.68)
================  ===================================  ======  ======================

Keep-out
~~~~~~~~

The 180 x 180 um square at the north-east corner of the die belongs to the
chip, which places its process and temperature monitor there. The block has
no cell, no row and no shape on Metal1 to Metal5 inside it, and the grid's
TopMetal1 straps and their vias stop at its edge, so the block draws nothing
there on any layer. No block pin lies on its edges, the east pins end 20 um
below it, and ``u_stokes_bank0`` ends 10.4 um west of it.

The chip may use every layer inside the square for the monitor. Its wires
leave the square over the die's north or east edge, or on TopMetal2 over the
block, because Metal1 to TopMetal1 outside the square are the block's.

Signal pins
-----------

The block has 331 signal pins, all on three edges. Pins on the west and east
edges are on Metal3 and pins on the south edge on Metal2. The layout tool
places them at least 2 um apart within the spans below, which keep 20 um
clear of the macro stacks and the keep-out. Exact positions change from run
to run and are taken from the LEF. ``clk_core`` and ``rst_core_n`` are fixed
at the middle of the south edge as 0.3 x 1.0 um shapes.

======  =============================================  =====  ======  ==========================
Edge    Ports                                          Pins   Layer   Span (um)
======  =============================================  =====  ======  ==========================
west    ``pix_*``                                      72     Metal3  y = 385.28 to 1,799.56
east    ``res_*``                                      162    Metal3  y = 494.02 to 1,984.84
south   ``reg_*``, ``clk_reg``, ``rst_reg_n``,         95     Metal2  x = 732.91 to 2,231.68
        ``scan_*``
south   ``clk_core``, ``rst_core_n``                   2      Metal2  x = 1,518.24 and 1,528.32
======  =============================================  =====  ======  ==========================

Every port except the two clocks has its own buffer at the pin (126 inputs
and 203 outputs in runs r08 and r11). Pin capacitances are in the Liberty views.

Supply and layers
-----------------

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its supply
pins are its TopMetal1 straps, upright and 5.0 um wide over the whole core:
20 for each net, each net at a pitch of 151.2 um, so that ``VDD`` and
``VSS`` alternate 75.6 um apart. The straps in the columns of the
keep-out end at its lower edge (y = 2,004.84 um), so those pins are shorter.
Below TopMetal1 the cell rows take their supply through the Metal1 rails, and
the macros through Metal5 straps over each macro. The macros' ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS`` inside the block.

The chip grid runs on TopMetal2 and must connect to every TopMetal1 strap.
The static IR-drop limit is 3% per rail, and it is shared between the chip
grid and the block because their drops add. Sign-off feeds each rail at all
20 of its pins at once, so the block's share is its own measured drop, and the chip
grid must hold every pin within the rest.

====  =====  ====================  ======================
Rail  Limit  Block drop, run r14   Left for the chip grid
====  =====  ====================  ======================
VDD   3%     0.47% (5.7 mV)        2.53%
VSS   3%     0.40% (4.8 mV)        2.60%
====  =====  ====================  ======================

The block's drop is the sign-off figure of ``runs/020_release_1_2.rst``, taken at
the power of the sustained workload (see Power). The current per pin is not
recorded in the runs.

Metal1 to TopMetal1 over the whole block are the block's. Signals route on
Metal2 to Metal5 and the grid uses Metal1, Metal5 and TopMetal1. The chip may
route over the block on TopMetal2 only.

Clocks
------

=============  ========================  =================  ================================
Clock          Functional (``func``)     Shift (``shift``)  Use
=============  ========================  =================  ================================
``clk_core``   8.333 ns (120 MHz)        50 ns (20 MHz)     clocks every unit and the SRAMs
``clk_reg``    40 ns (25 MHz)            50 ns (20 MHz)     asynchronous to ``clk_core``
=============  ========================  =================  ================================

Both modes use a clock uncertainty of 0.25 ns for setup and 0.05 ns for hold,
and derates of 5% early and late on cells and nets. The clocks meet only in
the register front end, through two-flop synchronizers with the data held
while it crosses, and every path between them is bounded at 8.333 ns without
a hold check. The chip needs no phase relation between them, and in shift
mode the tester may drive them apart.

The clock trees were measured by ``make clock_report`` on the routed database
of run r14 at each sign-off corner in functional mode, with one corner loaded
in each session. Insertion delay is the late arrival at a clock pin, with the
5% late derate, counted from the clock port, and the spread is the latest
less the earliest pin of the group. The slow corner is 1.08 V and 125 C with
maximum RC, the typical corner 1.20 V and 25 C with nominal RC, and the fast
corner 1.32 V and -40 C (SRAMs -55 C) with minimum RC. The parasitics are
the flow's extraction, which the hand-off SPEF carries.

=============  ===============  ======  =======  ========  =======  ========  ==========
Clock          Group            Pins    Corner   Min ns    Mean ns  Max ns    Spread ns
=============  ===============  ======  =======  ========  =======  ========  ==========
``clk_core``   port registers   326     slow     2.471     2.491    2.532     0.060
``clk_core``   port registers   326     typical  1.599     1.610    1.638     0.039
``clk_core``   port registers   326     fast     1.099     1.109    1.133     0.034
``clk_core``   all registers    21,881  slow     2.411     2.498    2.679     0.268
``clk_core``   all registers    21,881  typical  1.553     1.626    1.748     0.195
``clk_core``   all registers    21,881  fast     1.068     1.128    1.230     0.162
``clk_core``   SRAM clock pins  12      slow     2.318     2.376    2.484     0.166
``clk_core``   SRAM clock pins  12      typical  1.497     1.541    1.625     0.128
``clk_core``   SRAM clock pins  12      fast     1.033     1.070    1.140     0.107
``clk_reg``    port registers   75      slow     0.312     0.314    0.315     0.003
``clk_reg``    port registers   75      typical  0.203     0.204    0.206     0.003
``clk_reg``    port registers   75      fast     0.142     0.144    0.145     0.004
=============  ===============  ======  =======  ========  =======  ========  ==========

The ``clk_reg`` tree reaches all 83 of its registers with the same figures as
its port registers. The ``clk_core`` tree is built from buffers and
inverters around 189 clock gates, which sit up to two levels under the root
(``make clock_tree``). The gates of release 1.2 lengthen the tree: the
sign-off's reference arrival at the ``clk_core`` registers is 2.385, 1.554
and 1.078 ns at the slow, typical and fast corners, against 1.838, 1.218 and
0.861 ns in release 1.1 (run r11), and 0.297, 0.193 and 0.136 ns at the
``clk_reg`` registers.

Since release 1.2 the flow's extraction takes the kit's via resistances, as
sign-off's does; until then it read a tenth of them, and its clocks arrived
about 0.1 ns early (``runs/019_clock_gating.rst``, Extraction). The hand-off
SDC takes the reference register's early and late arrival with their
derates, and the mean of the two lies 6.3, 5.1 and 3.6 ps before sign-off's
reference arrival at the slow, typical and fast corners.

Port budgets count from the clock edge at the block's registers, not at its
clock port. The constraints take the edge at the register whose arrival lies
nearest the mean arrival of its clock, at every corner, and the hand-off SDC
of each corner holds that corner's edge as numbers. The edge comes about one
mean insertion delay after the edge at the port. The chip should therefore treat
the block's clock pin as a sink with that insertion delay and bring the edge
to the port early by it, so that the block's registers switch with the
neighbours' registers. If the chip balances its tree to the port instead,
the outputs lose the insertion delay from their budgets and the inputs need
that much more minimum delay for hold, while their setup budget grows by as
much.

Resets
------

Each reset can be asserted alone; ``interface.rst`` (Requests that meet)
gives every case.

* ``rst_core_n`` is sampled by ``clk_core`` and must stay low for at least
  two cycles with the clock running. ``pix_ready`` and ``res_valid`` fall
  from the third edge that samples it low, the macros are disabled from the
  fourth and the other flops are reset at the fifth. The partial tile and a
  presented result are lost. After the release the accumulator banks are
  cleared, and ``pix_ready`` stays low until the host sets ``STREAM_EN``;
  words up to the next ``pix_sof`` are then taken and dropped, so the
  controller must restart at the first frame of a tile. At power-up both
  outputs are undefined until three edges have sampled the reset. Inside
  the block the synchronizer's last flop drives the 4,650 reset pins
  through a buffer tree of five levels, and in run r14 the release reaches
  every pin with at least 5.12 ns of recovery slack at the slow corner.
* ``rst_reg_n`` resets the register front end on ``clk_reg``. It asserts at
  once and is released through a two-flop synchronizer. A request during it
  is not taken, and the front end waits three cycles after the release
  before it takes one.
* A register request during a core reset is carried out after the release,
  against the reset values. An access that the core accepted before the
  third edge of a core reset is acknowledged, and the reset then returns the
  configuration to its reset values (a table entry stays written).

Port budgets
------------

The budgets come from ``constraints/func.sdc`` and ``constraints/shift.sdc``,
and the hand-off SDC carries them with the clock edge resolved. Each input
is driven by a ``sg13g2_buf_4`` and each output drives 20 fF.

===========================  =========  ===============  ===============
Ports                        Clock      Input delay      Output delay
===========================  =========  ===============  ===============
``pix_*`` (stream)           clk_core   3.3 ns max, 0    3.3 ns max, 0
``res_*`` (results)          clk_core   4.2 ns max, 0    4.2 ns max, 0
``reg_*`` (register port)    clk_reg    18 ns max, 0     18 ns max, 0
``scan_in/out[1..7]``        clk_core   3.3 ns max, 0    3.3 ns max, 0
``scan_in/out[0]``           clk_reg    3.3 ns max, 0    3.3 ns max, 0
===========================  =========  ===============  ===============

The minimum delays are 0, so the chip must hold every input at least its
own hold requirement after the clock edge at the block's registers. In
``shift`` the scan ports take the shift clock of 50 ns and the functional
ports keep their budgets.

Scan
----

Every flop is a scan flop, 21,964 in run r14, on eight chains stitched by
location: chain 0 holds the 83 ``clk_reg`` flops, chains 1 to 7 the
``clk_core`` flops, about 3,100 each. ``scan_in[i]`` feeds chain *i* and a
buffer drives ``scan_out[i]``. ``scan_en`` selects shift and holds every
clock gate open, and ``scan_mode`` takes the reset synchronizers out of the
reset path. Sign-off
times ``func`` with both held at 0 and ``shift`` with both at 1, at 20 MHz.
``make scan_shift`` flushed every chain of the routed netlist of run r14
(``runs/020_release_1_2.rst``). Every clock gate, the 180 of release 1.2
with the others, takes ``scan_en`` on its test enable, so shift clocks every
flop.

``scan_mode`` at 1 and ``scan_en`` at 0 has no constraints of its own and is
not timed. The SRAMs are not reached by scan, and their BIST pins are tied
inactive in the wrappers, so the block offers no memory test. Test patterns
are not part of the hand-off.

Power
-----

========================================  =========  ============================
Figure                                    Value      Source
========================================  =========  ============================
One block at the sustained workload       49.1 mW    ``runs/020_release_1_2.rst``
                                                     (``power_mw=49.104``), r14
Energy of the workload run (842 us)       41.4 uJ    ``workload_energy_nj``, r14
Four blocks at the same activity          196.4 mW   four times the figure above
========================================  =========  ============================

The activity comes from the testbench's sustained workload run. Of the
49.1 mW, 27.5 mW are in sequential cells, 11.7 mW in the clock trees,
8.4 mW in combinational cells, 1.5 mW in the SRAMs and 0.04 mW leakage, as
the sign-off command's figures of run r14 give them. Release 1.1 took
81.1 mW (run r11) and release 1.0 87.4 mW (run r08). The configuration
copies, clocked in every cycle until 1.1, now sit behind gates that open
only on writes, and the lane registers and the row buffer behind gates that
open only when they load; ``runs/power_r11.rst`` and ``runs/power_r14.rst``
give the power of each unit and register group before and after.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` and compares them
with the final DEF and with each other (``tests/own/views/check_views.py``):
outline, every signal pin with its layer and edge, the keep-out obstructions
on Metal1 to Metal5, the supply pins on TopMetal1 only, nothing on
TopMetal2, Liberty pins and arcs against the LEF, every delay table lower
at each faster corner (typical below slow, fast below typical), netlist
ports against the LEF, and one hand-off SDC for each mode and corner that
names its corner and needs no sign-off script.

* GDS (``rainier_mei.gds``) is the routed layout merged with the kit's cell
  and SRAM layouts, with fill cells in the rows. It has no metal fill, so
  density is unchecked.
* LEF (``rainier_mei.lef``) is an abstract with the outline, the pins and
  obstructions on the occupied layers, bloated. It carries no internal shape.
* Liberty (``rainier_mei_slow.lib`` at 1.08 V and 125 C with maximum RC,
  ``rainier_mei_typ.lib`` at 1.20 V and 25 C with nominal RC,
  ``rainier_mei_fast.lib`` at 1.32 V with minimum RC, cells at -40 C and
  SRAMs at -55 C) holds the port arcs from the functional constraints
  without port drivers. Each view is written in a session with only its own
  corner loaded. It has no internal path, including those between the
  clocks, and no shift mode.
* The netlist (``rainier_mei.v``) is the routed netlist with scan chains,
  clock trees and port buffers, written without supply pins.
* SPEF (``rainier_mei.spef``) is the flow's nominal extraction, with the
  kit's via resistances as sign-off takes them. The Liberty
  views and the hand-off SDC read its capacitance times 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off scales its own extraction,
  and the chip must apply the same scaling.
* SDC holds the block's constraints for each mode and corner:
  ``rainier_mei_MODE_CORNER.sdc`` with MODE ``func`` or ``shift`` and CORNER
  ``slow``, ``typ`` or ``fast``, written by ``flow/handoff_sdc.tcl`` from the
  routed block. The clock edge of the port budgets is written as numbers: the
  reference register is the one that the constraints pick at that corner,
  its late arrival goes into every ``-max`` delay and its early arrival into
  every ``-min`` delay. Each file is therefore exact for setup and hold at its
  own corner and only there. The first line of each file names its mode and
  corner. In run r14 the reference arrival of each functional file, the mean
  of its early and late figures, lies 6.3, 5.1 and 3.6 ps before sign-off's
  reference arrival at the slow, typical and fast corners.

``tests/own/views/check_handoff_sdc.tcl`` reads each file in a fresh session
with only its corner loaded and without the sign-off scripts, checks that it
reads without a message and that ``check_setup`` is clean, and times every
port path for setup and hold. It then reads the mode's own constraints,
which take the clock edge from the sign-off clock arrival script, on the same
database and times the same paths again. Every path must be found in both
readings and the slacks must agree within 1 ps. On run r14 all twelve
comparisons agree within 0.1 ps, over 426 setup and 421 hold paths in
``func`` and 5,114 setup and 421 hold paths in ``shift``, and
``check_views.py`` passed on the same views. ``make views`` also runs the
same check on the fast functional file at the slow corner, which must fail,
and it failed as it should, by 1.37 ns for setup and 1.24 ns for hold.

Open items
----------

* Global routing ends with one track of overflow against the reduced
  capacities, on one edge after the repairs, and detailed routing ends clean
  (``runs/020_release_1_2.rst``).
* An upset in the held address, flag or data of a register access, in the
  cycle of a write, reaches all three configuration copies
  (``doc/design_review.rst``, CG-3). The host should read a written register
  back.
* DRC ran the kit's main rules only. The extra rules and density were not
  checked, and the GDS has no metal fill. LVS took the SRAMs as black boxes.
* Metal5 straps over the standard cells are left out of the grid, and the
  rows take their supply straight from TopMetal1.
* The LEF obstructs Metal1 to TopMetal1 over the whole block, the keep-out
  included, as the block's abstract asks; the chip's monitor in that corner
  needs the chip's own view of the corner.
* Scan capture (``scan_mode`` at 1 with ``scan_en`` at 0) is not timed.
* LANES = 3 misses its iteration budget (639 against 616 cycles). The block
  is built with LANES = 2, which meets it (772 against 800 cycles); release
  1.0 was built with LANES = 1 (1,322 against 1,350).
