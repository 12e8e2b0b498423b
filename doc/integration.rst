Rainier-MEI integration notes
=============================

Rainier-MEI (``rainier_mei``) is one flat IHP SG13G2 block with eight SRAM
macros. It takes image tiles from the frame-memory controller on its west
edge, demodulates them into Stokes profiles and fits a Milne-Eddington
atmosphere to every pixel, and it sends the results out on its east edge. The
chip carries four copies. What the ports do is specified in
``interface.rst``.

Measured figures come from the routed layout of run r21 and the whole
sign-off run on it from a clean checkout of commit bec84d7
(``runs/022_release_1_4.rst``), release 1.4, built with two multiply-add
lanes, the clock gates of registers that hold, and the spare cells. They
stand in tables with their run; a figure of an earlier run names it.
Releases 1.0 (commit e32db04, one lane), 1.1 (commit c2dc4d9), 1.2
(commit c3847cb) and 1.3 (commit 6c42045) have the same ports, outline, pins
and supply straps.

Release 1.4 changes the register unit and the sequencer where a register
write meets a start that the block makes by itself. A ``RUN`` accepted in
the cycle that a demodulation would start runs first, and the demodulation
waits. Writes to ``WINDOW``, ``DEMOD_SHIFT`` or ``DEMOD_M`` in the cycle that
a tile's first ``pix_sof`` word is taken are refused, and so are writes to
the table or the inverter registers in the cycle that ``AUTO_RUN`` starts an
inversion (``interface.rst``, Requests that meet). The layout was built again
in the same outline, with the pins, macros, grid and spare groups of 1.3.

Release 1.3 kept the RTL, ports, outline, pins and supply straps of 1.2. It
added groups of spare cells in the base layers, a stage for changes made in
metal alone, timing of scan capture, an abstract that leaves the keep-out
open, and a check of the grid's current density.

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

The hand-off LEF shows the square open. Its obstructions cover Metal1 to
TopMetal1 over the rest of the die, and on Metal1 to Metal5 and TopMetal1
every obstruction rectangle that reached into the square is cut back to the
part west of it and the part below it. The script that writes the LEF
first checks that the routed layout has nothing in the square (cells, fill
cells included, special and signal wires, vias, pins and metal fill) and
stops if it finds anything.

The LEF keeps the full rectangle as its SIZE, 3,046.56 x 2,184.84 um with
its origin at (0, 0), so a chip placer would take a monitor in the corner for
an overlap with the block. The LEF therefore gives the block's footprint on
the OVERLAP layer as two rectangles that leave the corner out:

==================================  =====================================
OVERLAP rectangle                   Coordinates (um)
==================================  =====================================
West of the keep-out                (0, 0) to (2,866.56, 2,184.84)
Below the keep-out                  (2,866.56, 0) to (3,046.56, 2,004.84)
==================================  =====================================

The chip's placer should check the monitor against this footprint rather than
against the SIZE. The views check (see Hand-off views) fails on a LEF that
obstructs the square on any layer, on a LEF without the footprint, and on a
footprint or an obstruction that leaves part of the die outside the square
uncovered on a layer where the layout has metal. ``make views`` runs it on the
abstract as written before the cut, which must fail on Metal1, and the check
also failed, as it must, on run r16's abstract with the OVERLAP rectangles
moved to Metal1.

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
Rail  Limit  Block drop, run r21   Left for the chip grid
====  =====  ====================  ======================
VDD   3%     0.49% (5.8 mV)        2.51%
VSS   3%     0.40% (4.8 mV)        2.60%
====  =====  ====================  ======================

The block's drop is the sign-off figure of ``runs/022_release_1_4.rst``, taken at
the power of the sustained workload (see Power), against 0.40% and 0.34% in
release 1.3 (run r18). The current per pin is not recorded in the runs.

Metal1 to TopMetal1 over the whole block are the block's. Signals route on
Metal2 to Metal5 and the grid uses Metal1, Metal5 and TopMetal1. The chip may
route over the block on TopMetal2 only.

Current density
~~~~~~~~~~~~~~~

Sign-off's static IR solution writes the current of every wire segment and
via of ``VDD`` and ``VSS`` at the power of the sustained workload
(``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` in its output folder).
``make current_density`` holds each of them against the DC average
current-density limit that the technology LEF gives for its layer. A
segment is judged per um of width, taking the narrowest cross-section of
the net's metal along it, and a via per cut, with the cuts of that via in
the sign-off's database. The check fails on any ratio above 1, on a missing
or unreadable file and on a layer without a limit, and ``make
current_density`` also requires it to fail on the technology LEF with every
limit divided by 1,000. Signal and clock nets are not checked here.

Currents scale with power, so the worst ratio also gives the workload power
at which the first segment or via would reach its limit. In run r21 that is
144.1 mW, against 49.7 mW at the sustained workload (176.8 mW in release
1.3, run r18). The table gives the
worst ratio of each supply layer and cut layer, ``VDD`` and ``VSS``
together. Metal2 and Metal3 carry no supply wire.

=========  ===========  ======  ==============================================
Layer      DC limit     Ratio   Worst place, run r21
=========  ===========  ======  ==============================================
Metal1     1 mA/um      0.345   ``VDD``, 0.090 mA through the 0.26 um wide
                                part of a cell's supply pin at (2441.3, 227.0)
Via1       0.4 mA/cut   0.165   ``VDD``, 0.066 mA in one cut of the rail stack
                                at (160.6, 2018.5)
Via2       0.4 mA/cut   0.165   the same stack
Via3       0.4 mA/cut   0.165   the same stack
Metal4     2 mA/um      0.001   ``VDD``, 4.42 um wide at (159.9, 51.9)
Via4       0.4 mA/cut   0.165   the same stack
Metal5     2 mA/um      0.002   ``VDD``, 2.0 um wide at (459.8, 1839.2)
TopVia1    1.4 mA/cut   0.047   the same stack
TopMetal1  15 mA/um     0.000   the straps are the block's supply pins
=========  ===========  ======  ==============================================

Sign-off holds every TopMetal1 pin shape at the supply, so the straps carry
no current in its solution. Their current, and that of the chip's TopVia2
onto them, depends on how the chip grid feeds them and is the chip's to
check. ``runs/current_density_r21.rst`` lists both nets.

Clocks
------

=============  ======================  =================  =====================  ================================
Clock          Functional (``func``)   Shift (``shift``)  Capture (``capture``)  Use
=============  ======================  =================  =====================  ================================
``clk_core``   8.333 ns (120 MHz)      50 ns (20 MHz)     50 ns (20 MHz)         clocks every unit and the SRAMs
``clk_reg``    40 ns (25 MHz)          50 ns (20 MHz)     50 ns (20 MHz)         asynchronous to ``clk_core``
=============  ======================  =================  =====================  ================================

All three modes use a clock uncertainty of 0.25 ns for setup and 0.05 ns for
hold, and derates of 5% early and late on cells and nets. The clocks meet
only in the register front end, through two-flop synchronizers with the data
held while it crosses, and every path between them is bounded at 8.333 ns
without a hold check. The chip needs no phase relation between them. In
shift mode the tester may drive them apart, and in capture it pulses only
one of them in each cycle (see Scan capture).

The clock trees were measured by ``make clock_report`` on the routed database
of run r21 at each sign-off corner in functional mode, with one corner loaded
in each session. Insertion delay is the late arrival at a clock pin, with the
5% late derate, counted from the clock port, and the spread is the latest
less the earliest pin of the group. The slow corner is 1.08 V and 125 C with
maximum RC, the typical corner 1.20 V and 25 C with nominal RC, and the fast
corner 1.32 V and -40 C (SRAMs -55 C) with minimum RC. The parasitics are
the flow's extraction, which the hand-off SPEF carries. The spare flops have
their clock pins tied and are in no group.

=============  ===============  ======  =======  ========  =======  ========  ==========
Clock          Group            Pins    Corner   Min ns    Mean ns  Max ns    Spread ns
=============  ===============  ======  =======  ========  =======  ========  ==========
``clk_core``   port registers   326     slow     2.594     2.635    2.699     0.105
``clk_core``   port registers   326     typical  1.655     1.692    1.726     0.071
``clk_core``   port registers   326     fast     1.136     1.170    1.193     0.057
``clk_core``   all registers    21,881  slow     2.550     2.638    2.875     0.324
``clk_core``   all registers    21,881  typical  1.633     1.702    1.814     0.181
``clk_core``   all registers    21,881  fast     1.120     1.177    1.234     0.115
``clk_core``   SRAM clock pins  12      slow     2.430     2.523    2.642     0.212
``clk_core``   SRAM clock pins  12      typical  1.566     1.614    1.683     0.117
``clk_core``   SRAM clock pins  12      fast     1.083     1.115    1.159     0.077
``clk_reg``    port registers   75      slow     0.337     0.340    0.344     0.006
``clk_reg``    port registers   75      typical  0.216     0.221    0.225     0.009
``clk_reg``    port registers   75      fast     0.148     0.155    0.159     0.011
=============  ===============  ======  =======  ========  =======  ========  ==========

The ``clk_reg`` tree reaches all 83 of its registers with the same figures as
its port registers. The ``clk_core`` tree is built from buffers and
inverters around 189 clock gates, and on r21 it has 23 levels of cells from
the port to the deepest sink (``make clock_tree``), three more than on r18.
The sign-off's reference arrival at the ``clk_core`` registers is 2.517,
1.624 and 1.123 ns at the slow, typical and fast corners in run r21, against
2.248, 1.457 and 1.009 ns in release 1.3 (run r18), and 0.322, 0.209 and
0.147 ns at the ``clk_reg`` registers.

Since release 1.2 the flow's extraction takes the kit's via resistances, as
sign-off's does; until then it read a tenth of them, and its clocks arrived
about 0.1 ns early (``runs/019_clock_gating.rst``, Extraction). The hand-off
SDC takes the reference register's early and late arrival with their
derates, and in run r14 the mean of the two lay 6.3, 5.1 and 3.6 ps before
sign-off's reference arrival at the slow, typical and fast corners.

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
  through a buffer tree of five levels, and in run r21 the release reaches
  every pin with at least 5.33 ns of recovery slack at the slow corner.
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

The budgets come from ``constraints/func.sdc``, ``constraints/shift.sdc``
and ``constraints/capture.sdc``, and the hand-off SDC carries them with the
clock edge resolved. Each input is driven by a ``sg13g2_buf_4`` and each
output drives 20 fF.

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
``shift`` and ``capture`` the scan ports have 10 ns in and out against the
tester's 50 ns clock, and the functional ports keep their budgets. In both
test modes the reset ports reach their flops directly, bounded at 20 ns,
and have no removal or hold check because the tester changes them only
while the clocks are stopped.

Scan
----

Every flop is a scan flop, 21,964 in run r21, on eight chains stitched by
location: chain 0 holds the 83 ``clk_reg`` flops, chains 1 to 7 the
``clk_core`` flops, about 3,100 each. ``scan_in[i]`` feeds chain *i* and a
buffer drives ``scan_out[i]``. ``scan_en`` selects shift and holds every
clock gate open, and ``scan_mode`` takes the reset synchronizers out of the
reset path. Sign-off
times ``func`` with both held at 0, ``shift`` with both at 1 and ``capture``
with ``scan_mode`` at 1 and ``scan_en`` at 0, the two test modes at 20 MHz.
The spare flops are on no chain (see Spare cells).
``make scan_shift`` flushed every chain of the routed netlist of run r21
(``runs/022_release_1_4.rst``). Every clock gate, the 180 of release 1.2
with the others, takes ``scan_en`` on its test enable, so shift clocks every
flop.

The SRAMs are not reached by scan, and their BIST pins are tied inactive in
the wrappers, so the block offers no memory test. Test patterns are not part
of the hand-off.

Scan capture
~~~~~~~~~~~~

Between two loads of the chains the tester runs capture cycles as follows:

* ``scan_mode`` stays at 1 and ``scan_en`` is 0. The flops take their
  functional inputs, the clock gates follow their own enables and the SRAMs
  run.
* Each capture cycle pulses ``clk_core`` or ``clk_reg``, never both, at the
  50 ns of shift.
* The reset synchronizers stay bypassed, so ``rst_core_n`` and ``rst_reg_n``
  reach their flops directly. The tester holds both inactive while it pulses
  a clock and drives them only in patterns of their own with the clocks
  stopped.

``constraints/capture.sdc`` follows this protocol. Both clocks run at 50 ns
with the uncertainties and derates of the other modes, and the ports have
the budgets given under Port budgets, the reset ports included. Paths from
``clk_reg`` to ``clk_core`` and back keep the functional bound of 8.333 ns
without a hold check. Because one pulse clocks one domain, such a path is
launched by an earlier pulse (the last shift edge or an earlier capture)
and is not launched and captured by the same one, so hold has no meaning
there and setup stays far inside the tester's cycle. Sign-off's crossing
check takes the two reset ports in capture as a crossing of their own,
since the tester holds them still while a clock pulses.

The layout stages time capture hold beside the functional constraints and
repair what capture alone would miss. Sign-off times capture at the slow
and fast corners like the other modes:

=====================  ==========  ===========================================
Check                  Run r21     Worst path
=====================  ==========  ===========================================
Setup, slow corner     +7.210 ns   ``u_regport.rdata_hold[31]`` (``clk_core``)
                                   to ``u_regport.reg_rdata[31]`` (``clk_reg``)
Hold, fast corner      +0.080 ns   port ``reg_req`` into ``u_regport.req_in``
Recovery, slow corner  +14.730 ns  port ``rst_core_n`` into
                                   ``u_synth.obs_d[2]``
=====================  ==========  ===========================================

The hand-off carries ``rainier_mei_capture_slow.sdc``,
``rainier_mei_capture_typ.sdc`` and ``rainier_mei_capture_fast.sdc``, one for
each corner and written like those of the other modes (see Hand-off views).

At-speed capture is not offered. The block has no on-chip clock control to
issue launch and capture pulses at the functional rate, so capture runs at
the tester's 20 MHz only and tests no path at 120 MHz.

Power
-----

========================================  =========  ============================
Figure                                    Value      Source
========================================  =========  ============================
One block at the sustained workload       49.7 mW    ``runs/022_release_1_4.rst``
                                                     (``power_mw=49.662``), r21
Energy of the workload run (842 us)       41.8 uJ    ``workload_energy_nj``, r21
Four blocks at the same activity          198.6 mW   four times the figure above
========================================  =========  ============================

The activity comes from the testbench's sustained workload run. Of the
49.7 mW, 27.5 mW are in sequential cells, 12.3 mW in the clock trees,
8.4 mW in combinational cells, 1.5 mW in the SRAMs and 0.04 mW leakage, as
the sign-off command's figures of run r21 give them. Release 1.3 took
48.8 mW (run r18), and 1.4's clock tree, built over a new placement, takes
1.2 mW more (``runs/power_r18.rst`` and ``runs/power_r21.rst``). The spare cells
hold their inputs low and draw leakage only. The configuration
copies, clocked in every cycle until 1.1, now sit behind gates that open
only on writes, and the lane registers and the row buffer behind gates that
open only when they load; ``runs/power_r11.rst`` and ``runs/power_r14.rst``
give the power of each unit and register group before and after.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` and compares them
with the final DEF and with each other (``tests/own/views/check_views.py``):
outline, every signal pin with its layer and edge, the keep-out open and
the rest of the die obstructed on every layer with metal, the OVERLAP
footprint without the keep-out, the supply pins on TopMetal1 only, nothing
on TopMetal2, Liberty pins and arcs against the LEF, every delay table lower
at each faster corner (typical below slow, fast below typical), netlist
ports against the LEF, and one hand-off SDC for each mode and corner that
names its corner and needs no sign-off script.

* GDS (``rainier_mei.gds``) is the routed layout merged with the kit's cell
  and SRAM layouts, with fill cells in the rows. It has no metal fill, so
  density is unchecked.
* LEF (``rainier_mei.lef``) is an abstract with the outline, the pins and
  obstructions on the occupied layers, bloated, with the keep-out cut out of
  them and the OVERLAP footprint described under Keep-out. It carries no
  internal shape.
* Liberty (``rainier_mei_slow.lib`` at 1.08 V and 125 C with maximum RC,
  ``rainier_mei_typ.lib`` at 1.20 V and 25 C with nominal RC,
  ``rainier_mei_fast.lib`` at 1.32 V with minimum RC, cells at -40 C and
  SRAMs at -55 C) holds the port arcs from the functional constraints
  without port drivers. Each view is written in a session with only its own
  corner loaded. It has no internal path, including those between the
  clocks, and no test mode.
* The netlist (``rainier_mei.v``) is the routed netlist with scan chains,
  clock trees, port buffers and the spare cells with their tie nets, written
  without supply pins.
* SPEF (``rainier_mei.spef``) is the flow's nominal extraction, with the
  kit's via resistances as sign-off takes them. The Liberty
  views and the hand-off SDC read its capacitance times 1.12 at the slow
  corner and 0.88 at the fast one, as sign-off scales its own extraction,
  and the chip must apply the same scaling.
* SDC holds the block's constraints for each mode and corner:
  ``rainier_mei_MODE_CORNER.sdc`` with MODE ``func``, ``shift`` or
  ``capture`` and CORNER ``slow``, ``typ`` or ``fast``, written by
  ``flow/handoff_sdc.tcl`` from the routed block. The clock edge of the port
  budgets is written as numbers: the reference register is the one that the
  constraints pick at that corner, its late arrival goes into every ``-max``
  delay and its early arrival into every ``-min`` delay. Each file is
  therefore exact for setup and hold at its own corner and only there. The
  first line of each file names its mode and corner. In run r14 the reference
  arrival of each functional file, the mean of its early and late figures,
  lies 6.3, 5.1 and 3.6 ps before sign-off's reference arrival at the slow,
  typical and fast corners.

``tests/own/views/check_handoff_sdc.tcl`` reads each file in a fresh session
with only its corner loaded and without the sign-off scripts, checks that it
reads without a message and that ``check_setup`` is clean, and times every
port path for setup and hold. It then reads the mode's own constraints,
which take the clock edge from the sign-off clock arrival script, on the same
database and times the same paths again. Every path must be found in both
readings and the slacks must agree within 1 ps. On run r21 all eighteen
comparisons agree within 0.1 ps, over 426 setup and 421 hold paths in
``func`` and 5,114 setup and 421 hold paths in ``shift`` and in
``capture``, with no path missing or extra. The check lets the spare flops'
tied clock pins stand as unclocked and fails on any other gap in the
constraints. ``check_views.py`` passed on the same views with all nine
files, and on release 1.2's database it had failed without the fast capture
file. ``make views`` also runs the same check on the fast functional file
at the slow corner, which must fail, and on r21 it failed as it should, by
1.461 ns for setup and 1.322 ns for hold.

Spare cells
-----------

The base layers carry groups of spare cells for fixes made in metal alone.
Every group holds the same 18 cells, which abut in one row over 55.68 um.
The spares stage places 209 groups.

==============  ====================  =========  ==========
Kind            Master                Per group  209 groups
==============  ====================  =========  ==========
nand2           ``sg13g2_nand2_1``    2          418
nor2            ``sg13g2_nor2_1``     2          418
inverter        ``sg13g2_inv_1``      2          418
and2            ``sg13g2_and2_1``     1          209
or2             ``sg13g2_or2_1``      1          209
xor2            ``sg13g2_xor2_1``     1          209
mux2            ``sg13g2_mux2_1``     1          209
a21oi           ``sg13g2_a21oi_1``    1          209
o21ai           ``sg13g2_o21ai_1``    1          209
buffer          ``sg13g2_buf_2``      1          209
scan flop       ``sg13g2_sdfrbpq_1``  1          209
tie-low         ``sg13g2_tielo``      4          836
Total                                 18         3,762
==============  ====================  =========  ==========

The flop is the scan flop with reset that every register of the block
becomes. The stage runs between the power grid and global placement. It
first places groups on a staggered lattice with a pitch of 384 um along the
rows and 86 um across them, each line of the lattice shifted by half a
pitch, and moves each to the nearest free place within 43 um or drops it.
It then adds groups in the gaps until the centre of every row site lies
within 100 um of a spare cell. Groups stay out of the keep-out, the macro
halos, the placement blockages and the three rows of read registers at each
macro's pins, and groups in one row keep 9.6 um apart. In each stack
channel a group takes the last full row of the register band.

On the routed block of run r21 the farthest of the 2,976,863 row sites lies
99.62 um from a spare cell, at (2090.6, 1695.3) um. The 3,762 spare cells
are 2.02% of the 185,833 standard cells other than fill, decap, tap and
antenna cells, and 2.59% of the 145,112 logic cells that sign-off counts,
which leave out buffers, ties and the spares. They take 43,988 um2.

.. image:: figures/spares_map.png

The map shows the groups (blue) over the rows within reach of a group
(green), with the macros (dark grey), the placement blockages and the
keep-out (orange). ``make figure`` draws it from the routed block of run r21, and
``figures/routed_spares.png`` frames every group on the routed layout.

* Names. Every instance is ``spare_gNNN_KIND_I`` with the group number NNN
  from 000 (for example ``spare_g181_buf_0`` and ``spare_g181_flop_0``), and
  the tie nets are ``spare_gNNN_low_I``.
* Inputs. Every input is tied low through one of the group's own four tie
  cells, at most eight inputs to a tie cell because the kit's fanout limit
  of 8 binds tie outputs too. No input of a spare cell is on a design net.
* Outputs. Every output is left open.
* Flops. The flop's ``CLK``, ``RESET_B``, ``D``, ``SCD`` and ``SCE`` are tied
  low, so it sits in reset with ``Q`` low. No clock tree reaches it, and
  the scan stitching leaves it off the chains. The flow's constraint check
  passes over these tied clock pins and over no other gap, and sign-off's
  ``constrained`` check passed on run r21 with no entry for them.
* Fixed. The groups are placed and fixed before global placement (FIXED in
  the DEF), and every later stage holds the cells and their tie nets
  ``dont_touch``. Repair, resizing, buffer removal and the clock trees
  therefore leave them as placed.

``make spares`` holds the routed block to the spares stage. It fails unless
every spare cell stands unchanged and FIXED where the stage placed it,
every input is on a tie net of its own group, every output is open, no tie
drives more than 8 inputs, no group lies in the keep-out, a halo or a hard
or partial blockage, every row site lies within 100 um of a spare cell and
the spare cells are 1 to 3% of the standard cells counted above. It must
also fail on three bad copies of the routed DEF (a group removed, a cell
moved by one site, an input on a design net). On run r21 it passed and
failed on each of the three copies, as it must.

Metal-only changes
------------------

A metal-only change joins spare cells to design nets on the routed database
of the release and leaves every cell where it is. It is written as a patch
and goes through the steps below. The variant gets its own folder and its
own sign-off, and the release database is not changed.

1. ``make eco_spares ECO_NET=NAME`` lists the driver and loads of the net
   with their masters, places and worst setup and hold slack over both
   corners in ``func`` on the routed parasitics. It then lists the three
   free spares of each master nearest the driver, by distance in x plus y.
   A spare is free while every input is on a tie net and no output is
   joined. The list is also written to ``build/eco_spares/NAME.txt``.
2. The patch goes into ``tests/cases/NAME.eco``, or any file given as
   ``ECO_PATCH``. It holds one edit a line, and ``#`` starts a comment. A pin
   is written ``INSTANCE/PIN`` as the netlist names it, without escapes, and
   bus brackets may be given either way.

   =====================  ================================================
   Line                   Edit
   =====================  ================================================
   ``net NAME``           a new signal net
   ``connect PIN NET``    PIN leaves its net, if it has one, and joins NET
   ``cut PIN``            PIN leaves its net and stays open
   =====================  ================================================

3. ``make metal_eco ECO=NAME`` applies the patch to ``build/flow/6_final.odb``
   (``ECO_BASE`` selects another build folder). NAME must be a plain name
   other than ``flow``, ``signoff``, ``own`` and ``eco_refuse``. The stage
   refuses the patch before it changes anything if a line has an unknown
   edit or the wrong number of names, names an instance, pin or net that
   does not exist, a supply pin, a special or non-signal net, or a new net
   that exists, edits a pin twice or onto the net it is on, takes a design
   pin off a tie net (only spare pins may leave a tie), or leaves an input
   open, a net with other than one driver or a net without a load. A tie
   net may lose all its loads.
4. The stage then takes ``dont_touch`` off the edited cells and nets for the
   edit, joins the pins, and routes only the touched nets again, from
   incremental global routes, on Metal2 to Metal5. The router may cure an
   antenna only with a metal bridge. The stage fails if any cell differs
   from the base in master, place, orientation or status (fill cells
   included), if a touched net has no wire, on any antenna violation, since
   a metal-only change may add no diode, and on any rule marker.
5. It writes the variant to ``build/NAME``: the database, DEF, netlist and
   SPEF as ``6_final.odb``, ``6_final.def``, ``6_final.v`` and
   ``6_final.spef``, and the merged ``6_final.gds``. Under ``reports`` it
   writes ``metal_eco.txt`` (the edits, the nets routed again, the cell
   count, and the setup and hold slack of every input moved onto a net
   before and after), the router's rule reports and the stage's timing
   reports, and under ``logs`` the stage and GDS logs.
6. The variant is signed off with a configuration of its own,
   ``signoff/variant_NAME.toml``, which names the variant's DEF and GDS and
   holds the base layers to the release DEF:

   .. code-block:: toml

      [files]
      synth = "build/flow/1_synth.v"
      def = "build/NAME/6_final.def"
      gds = "build/NAME/6_final.gds"

      [decks]
      extra_rules = false

      [frozen]
      start = "build/flow/6_final.def"
      keep = ["base_layers"]

   ``signoff run signoff/rainier_mei.toml -D variant=NAME --out
   build/signoff/NAME`` then runs every check of the release with the same
   limits, and the ``frozen`` check fails unless every cell of the release
   DEF, fill included, stands where it stood.

``make metal_eco_refuse`` requires five bad patches
(``tests/cases/eco_refuse_*.eco``) to be refused, each with the message named
on its first line, and the trial patch to be accepted. It checks the patches
only and routes nothing. The trial, ``tests/cases/spare_buffers.eco``, takes
the net ``u_synth._038717_`` through the buffers of groups 181 and 185 and
changes no function, and ``signoff/variant_spare_buffers.toml`` is its
sign-off configuration. The trial ran on release 1.3's routed database, run
r18 (trial m1, ``runs/021_release_1_3.rst``), where the stage routed five
nets again and took 2 minutes with the GDS merge. Sign-off's ``frozen``
check (base layers against r18's DEF) and ``slack`` passed on it; its
``routing`` check was stopped unfinished, so the trial's routing rests on the
stage's own check. The patch names nets of release 1.3's netlist and fits
that netlist only. In release 1.4's netlist (run r21) the net
``u_synth._038717_`` has another driver and other loads, so the trial and
``make metal_eco_refuse`` must be given a build of commit 6c42045 as
``ECO_BASE``. No metal-only change has been tried on release 1.4.

Changes of function
~~~~~~~~~~~~~~~~~~~

The stage only moves connections. The variant's sign-off takes the
release's synthesized netlist and checks equivalence against the frozen
RTL, so a change of function would fail there. Such a change also needs its
RTL edit as a patch in ``eco/`` that make applies to a copy of the RTL, and
a variant whose design and synthesized netlist come from that copy, so that
equivalence checking has a reference. Release 1.4 has no such patch or
rule, and this path has not been tried (design review, Review of the base
layers for tape-out, SP-5).

Using a spare flop
~~~~~~~~~~~~~~~~~~

A fix that needs a register takes a spare flop. Its ``RESET_B`` moves from
the tie to the output of a spare inverter or nand2 of the same group whose
inputs stay tied low, which drives it high, because the groups hold only
tie-low cells. Its ``CLK`` joins a clock leaf net that has a free sink,
since a leaf drives at most 8 sinks, the kit's fanout limit. ``D`` takes the
fix's logic. ``SCD`` and ``SCE`` stay tied low, and the flop stays off the
scan chains, so scan does not test it. For group NNN the reset part of the
patch reads:

.. code-block:: text

   net fix_reset
   connect spare_gNNN_inv_0/Y fix_reset
   connect spare_gNNN_flop_0/RESET_B fix_reset

Note that the stage joins pins only to signal nets, so it will refuse the
clock connection if the database marks the leaf net as a clock net. No trial
with a spare flop was run (design review, Review of the base layers for
tape-out, SP-4).

Open items
----------

* An upset in the held address, flag or data of a register access, in the
  cycle of a write, reaches all three configuration copies
  (``doc/design_review.rst``, CG-3). The host should read a written register
  back.
* DRC ran the kit's main rules only. The extra rules have not completed a
  run on the GDS of release 1.3 (``runs/021_release_1_3.rst``) or of
  release 1.4, density was not checked, and the GDS has no metal fill. LVS
  took the SRAMs as black boxes.
* The metal-only stage has been tried with a change of no function only,
  on release 1.3's database, and sign-off's routing check on that trial was
  stopped unfinished. A change of function and the use of a spare flop have
  not been tried (see Metal-only changes).
* Metal5 straps over the standard cells are left out of the grid, and the
  rows take their supply straight from TopMetal1. The grid's current density
  is at most 0.345 of the limits at the sustained workload (see Current
  density); signal and clock nets are not checked for it.
* LANES = 3 misses its iteration budget (639 against 616 cycles). The block
  is built with LANES = 2, which meets it (772 against 800 cycles); release
  1.0 was built with LANES = 1 (1,322 against 1,350).
