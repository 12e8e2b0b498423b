Global routing without overflow
===============================

Run r03 started detailed routing from global routes with 1,899 tracks of
overflow against the reduced capacities of the layer adjustments (Metal2
0.65, Metal3 0.5, Metal4 and Metal5 0.15), and the router's checker passed
only because each overflowing edge still had real tracks. The flow now
splits global routing into its own stage (``flow/global_route.tcl``, saved as
``5_1_global_route``) that refuses to hand over to detailed routing while any
edge exceeds its adjusted capacity. The adjustments were not changed.

Each trial below ran from the floorplan to global routing, on the RTL named
(2db6853 before the latency changes, 2ced376 after). Overflow is in tracks,
first after the initial global route, then after the repairs on the global
routes; slack is the worst setup slack in ns at the slow corner, maximum RC.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - First
     - After repair
     - Slack after repair
   * - r03 rebuilt
     - none (placement with ``-skip_io``, 40% partial blockage in the stack
       channels)
     - 1,899
     - 1,853
     - +0.070
   * - c1
     - timing- and routability-driven placement, edge slots closed
     - 2,442
     - 2,422
     - -0.664
   * - c2b
     - timing-driven placement, edge slots closed
     - 2,033
     - 2,606
     - +0.161
   * - c2a
     - edge slots closed, solver padded one site in placement
     - 491
     - 1,048
     - +0.104
   * - c3b
     - as c2a, synthesizer padded too, full route after the repairs
     - 502
     - 565
     - +0.168
   * - a4
     - RTL 2ced376, hard blockage in the stack channels
     - 257
     - 675
     - +0.104
   * - e1
     - as a4, placement density 0.55
     - 216
     - 263
     - -0.635
   * - e3
     - as a4, TopMetal1 strap pitch 151.2 um
     - 129
     - 138
     - +0.167
   * - e7
     - as a4, via stacks of two cut columns
     - 63
     - 118
     - (not read)
   * - e5
     - strap pitch 151.2 um and via stacks of two cut columns
     - 15
     - 18
     - +0.328
   * - f1
     - as e5 in the frozen outline (e-trials ran in a 4.7% larger die that
       the floorplan had sized from the grown netlist)
     - 68
     - 78
     - -0.290
   * - g1
     - as f1, routability-driven placement
     - 74
     - 78
     - +0.129
   * - g2
     - as f1, repair buffers of placement spread again by an incremental
       global placement
     - 35
     - 24
     - +0.175
   * - g3, g4
     - as g2, solver padded two sites
     - 265, 285
     - not routed
     - 
   * - g5
     - as g2, placement density 0.58
     - 28
     - 32
     - +0.394
   * - g9
     - as g2, global routing without timing
     - 20
     - 24
     - -0.254
   * - h1
     - as g2, with the padding kept while the repair buffers are spread
     - 9
     - 11
     - +0.337
   * - h3
     - as h1, via stacks of one cut column
     - 10
     - 5
     - +0.368
   * - r04, r05
     - as h3, edge slots 1 um clear of the stacks (the released layout,
       from clean checkouts)
     - 7
     - 8
     - +0.336
   * - k1
     - as r05, TopMetal1 straps at 302.4 um
     - (not read)
     - 12
     - -1.310
   * - k2
     - as r05, TopMetal1 straps at 226.8 um
     - (not read)
     - 7
     - -0.240
   * - k3
     - r05 from the tree on, capacity cut by a further 0.1 a round on the
       overflowing edges and their neighbours, then routed again
     - 8
     - 339, then 2,600
     - (not read)
   * - k4
     - r05 from the tree on, cells around the overflowing edges padded one
       site each side and legalized, then routed again, three rounds
     - 8
     - 9, 15, 7
     - (not read)
   * - k5
     - as r05, the solver's a22oi_1, nand4_1 and and4_1 cells padded one
       site left and two right in global placement
     - 67
     - 82
     - +0.330
   * - k6
     - as k5 with two sites each side
     - 2
     - 5
     - +0.318
   * - k7
     - as k6, soft placement blockages at the core-facing corners of the
       inner macros of each stack
     - 0
     - 4
     - +0.100
   * - k8
     - as k7, setup repair on the global routes by sizing only
     - 0
     - 1
     - +0.392

What the maps showed, and what was done:

- The slot between each stack's outer side and the die edge is as wide as the
  core margin and holds only 7 to 20 tracks a layer. The outer macros' read
  data took it as a short cut out of the channels (1,899 tracks in r03 had
  about 700 there, at x < 20 um beside the west stacks and at x > 3,038 um
  beside the south-east stack). Those slots are now routing blockages on
  Metal2 to Metal5 (``flow/floorplan.tcl``, EDGE SLOTS); one slot was missed
  at first because the macro sat 0.4 um inside the core edge after snapping.
- Placement that timed paths (c1, c2b) pulled logic to the exits of the stack
  channels and overflowed there, and in c1 it spread the solver until its
  operand multiplexers failed by 0.66 ns. Placement stays on wire length.
- The solver's storage and operand multiplexers were the densest spot (812
  tracks in r03). One empty site beside each solver and synthesizer cell in
  global placement halved it; two sites spread the solver and made it worse
  (e2: 981). Padding kept through legalization moved cells up to 270 um and
  broke paths of the accumulator by 7 to 21 ns, so legalization runs without
  it.
- The 40% partial blockage in the stack channels let global placement fill
  them with logic that legalization then pushed out; the channels now hold
  only the read-data registers in their band, with a hard blockage elsewhere.
- Incremental routing of the repair buffers doubled the overflow (c2a: 491
  to 1,048); the repaired design is now routed again in full.
- The remaining overflow sat in upright columns of capacity 4 or 5 instead of
  about 20: under every TopMetal1 strap, the via stack from the Metal1 rail to
  TopMetal1 drew pads as wide as the strap (5 um) on Metal2 to Metal5 at
  every rail, so the vertical tracks under a strap were lost. Via stacks of
  two cut columns and straps at twice the pitch (151.2 um) took the overflow
  from 257 to 15 tracks; either alone left about 120.
- The solver's storage and the repair buffers of placement piled into one
  column; spreading those buffers again with an incremental global placement,
  with the padding held, took the overflow from 78 to 11 tracks. Padding the
  solver by two sites or lowering the density made it worse (g3 to g5).
- A trial layout routed in full (e5 settings, run d5) passed the kit's DRC
  deck and the antenna check, but the routing check found wires at the end
  of a stack channel too close to the slot's edge, which sat flush with the
  macros. The slots now keep 1 um from the stacks. Detailed routing also
  broke the antenna rule on 376 nets that passed on the global routes, so the
  route stage repairs antennas on the routed nets and routes them again until
  none remains.

What remains is open. The released layout (r05, the same as r04 up to
global routing) ends global routing with 8 tracks of overflow on 8 edges,
each one track over its reduced capacity, all in the column at x = 756 um
between y = 972 and 1,584 um, where the solver's west-east traffic crosses. The router stops there because every edge still
has real tracks, and more rounds do not change that. The flow starts detailed
routing with this residue (``route_overflow_limit`` in
``flow/settings.tcl``), and detailed routing ends with no violation. The
adjustments were not lowered.

Four later trials (k1 to k4, on commit 5677483) did not remove the residue
either. Horizontal overflow sat next to the VDD straps at x = 766 and
2,429 um, whose rail via stacks take tracks from Metal3 and Metal5, so k1 and
k2 thinned the straps. The overflow then moved to other edges of the same
area, and at 302.4 um a scan-enable net to the south-east read registers was
rerouted long enough to miss setup by 1.3 ns. Cutting the capacity of the
overflowing edges (k3) pushed their nets into edges that were just as full,
and the overflow grew with each round. Padding the cells around them (k4)
moved the overflow by a few edges each round without lowering it. Every
trial reports the same tightest area, about 112% of what detailed routing can
fill, at x = 700 to 770 um and y = 960 to 1,600 um inside the solver, where
the nets on the overflowing edges are bits of the working entries and of
the solver's operand multiplexers (``work[31][24]``, ``accepted[0][24][24]``
and the like in the congestion report). The residue is set by the solver's wiring in that
area rather than by one edge, so the released layout keeps
``route_overflow_limit`` at 8.

Three more trials (k5 to k7, on commit a51acc3) went after the area itself.
It holds about 3,500 cells, 1,400 of them ``sg13g2_a22oi_1``: the one-hot
operand multiplexers of the solver, whose inputs are the bits of the working
entries, with 740 rebuffer and 430 remap cells of the timing repair among
them. Padding only those
multiplexer cells of the solver by two sites each side (k6) spread them
without spreading the register file, and the area was no longer the
tightest: the overflow fell to 2 tracks on the first routes and 5 after the
repairs, at the core-facing corners of the inner macros, where the channel
wires turn. Soft blockages within 25 um of those corners (k7) gave the first
routes without overflow, and the repairs on the global routes then added 4
tracks at new places, with setup at +0.100 ns instead of +0.336 ns. One site
left and two right (k5) made the overflow worse (82), so the result is not
monotonic in the padding. Neither k6 nor k7 reached zero after the repairs.
The new overflow of k7 came with the repairs on the global routes, whose
setup repair also inserts buffers. With that repair limited to sizing (k8),
the repaired routes kept one track of overflow, on one edge at the
south-east corner of ``u_stokes_bank1``, and setup rose to +0.392 ns. A whole
flow of k8 routed with no violation and no antenna violation, at +0.669 ns of
setup and +0.043 ns of hold with the 0.1 ns SRAM margin (+0.073 ns under
the constraints alone) in the flow's own reading, against +0.604, -0.056 and
-0.006 ns for r05. Its stages ran with their thread count lowered to 3 to
share the machine. The flow now has the settings of k8 (commit e32db04), and
``route_overflow_limit`` is 1.

