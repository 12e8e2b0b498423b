Two multiply-add lanes
======================

Release 1.1 sets the top level's ``LANES`` to 2, the planned configuration,
and closes the block again in the frozen outline. This record covers the
model and benches at two lanes and the layout trials that decided the flow.
The sign-off of the release is in ``runs/018_release_1_1.rst``.

Model and cases
---------------

``python3 -m model.make_cases`` regenerated ``tests/cases/`` at two lanes
(commit 302dab8). Every results file, the scene and the table stayed byte
for byte as they were at one lane, since the sums are exact in 48-bit fixed
point and the lane count only changes when they are formed. Only the pass
timing changed: the ``*_passes.hex`` files and the scripts' expected
``ITER_CYCLES`` and ID register. The first lines of the workload show it::

    -0000000100000000003c0000000066ad
    -000001010000052a003c052a000066ad
    +0000000100000000003c0000000066ad
    +000001010000030400...

The first-row latency stays at 0x3c (60) cycles and the iteration falls
from 0x52a (1,322) to 0x304 (772) cycles. The scripts changed in two places::

    -0d004d4501010000000000000000      ID register, lane count 1
    +0d004d4501020000000000000000      lane count 2
    -07000000003c0000052a00000001      expected JROW_LATENCY and ITER_CYCLES
    +07000000003c0000030400000001

Benches
-------

* Unit benches (``make units``): the builder and the solver at one, two and
  three lanes, 351 builder cases and 5,426 solver cases at each, all passed,
  with the synthesizer, accumulator and control benches.
* The design bench on the RTL (``tb/run.sh verilator``): the ten runs passed.
* ``signoff ... --only lock,design,bench,coverage,mutants -j 4`` on a clone
  of 302dab8: bench 14 of 14, coverage 99.30% of lines and 98.27% of
  branches (98.61% at one lane), iteration 772 and first row 60 cycles in
  every pass. Mutants: 26 of 30 by the design bench alone and 27 of 30 with
  the macro-pin bench, 19 and 20 of 20 in control.

The draw at two lanes reaches the second lane's conversion (caught). Three
mutants survive the design bench, and a fourth is caught only at the macro
pins:

* 6, ``u_nmb.lane_valid_b`` without reset, as at one lane: a lane's chain is
  rewritten from zero by the first row of every pass before any read-out.
* 8, new: bit 3 of the synthesizer's step counter forced to 0 on the arm
  that holds the counter. At two lanes the program never holds there, since
  every hold step comes at least 24 cycles after the builder took the
  previous rows, whatever the inputs; the three hold arms of
  ``rtl/mei_synth.sv`` are the branches that coverage lists as unreached.
  At one lane the hold was reached from wavelength 3 on.
* 22, lane 5's Doppler-width exponent, as at one lane.
* 14, a Stokes bank's read enable held on, caught by the macro-pin bench
  alone, as at one lane.

These are arguments, not proofs, and no case can reach them, so the bench
gained no fit. The design bench meets the release bar of 26 of 30 with no
margin. The prover settled mutant 2 (lane 3's data-shift compare) in this
run.

Layout trials
-------------

Each trial ran from the floorplan to global routing (``make global_route``)
on the synthesized netlist of 161,591 cells. Overflow is in tracks over the
adjusted capacities, first after the initial global route, then after the
repairs on the global routes. Setup slack is in ns at the slow corner, with
placement estimates at placement and with the global routes after repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup, placed
     - First
     - After repair
     - Setup after repair
   * - m0
     - the flow of release 1.0
     - +0.097
     - 18
     - 318
     - (not read)
   * - m1
     - soft blockage 40 um deep in front of each channel end
     - (not read)
     - 60
     - not routed
     -
   * - m2
     - the Stokes banks' tie cells held at their pins, the core reset as a
       planned tree
     - +0.112
     - 14
     - 17
     - (not read)
   * - m3
     - as m2, soft blockage along the inner macros' open ends, clock tree of
       buffers and inverters
     - +0.009
     - 12
     - 15
     - (not read)
   * - m4a
     - as m3, no design repair on the global routes
     - +0.009
     - 12
     - 12
     - -0.583
   * - m4b
     - as m3, the north-east channel's east end closed to routing
     - +0.009
     - global routing failed in the channel
     -
     -
   * - m5
     - as m3, 50 um along the inner macros' ends
     - +0.045
     - 12
     - not routed
     -
   * - m6
     - as m3, routability-driven global placement
     - +0.118
     - 4
     - 11
     - +0.355
   * - m7
     - as m6, setup repair on the global routes by sizing and pin swaps only
     - +0.118
     - 4
     - 36
     - +0.178
   * - m8
     - as m6, cell density held to 40% in front of each channel end
     - +0.045
     - 8
     - 8
     - +0.046
   * - m9
     - as m8, hold repair with the kit's delay cells
     - +0.045
     - 6
     - 7
     - +0.291
   * - m10
     - as m9, 50 um along the inner macros' ends
     - +0.004
     - 0
     - 4
     - (not read)
   * - m11
     - as m10, a fifth row in the register band
     - +0.012
     - 0
     - 1
     - +0.164
   * - m12
     - as m11, scan stitching that keeps a synchronizer's stages together
     - -0.097
     - 2
     - 2
     - (not read)
   * - m13
     - as m12, three free sites beside the solver's ``sg13g2_a22oi_1``
     - (not read)
     - 2
     - 1
     - (not read)
   * - m14
     - as m13, the routes after the repairs without timing
     - (not read)
     - 2
     - stopped: report and count disagree
     -

Cause and fix
~~~~~~~~~~~~~

Release 1.0's flow overflowed global routing by 318 tracks at two lanes,
almost all at the west end of the channel between ``u_stokes_bank2`` and
``u_vf_table``. The nets there were the Stokes banks' tie cells: the repair
gives every constant macro pin a tie of its own, about 200 a macro, and the
placer had pushed 140 of those of ``u_stokes_bank1`` and ``u_stokes_bank2``
out of the full register band to the channel's open end, up to 260 um from
their pins, so that their wires ran the length of the channel. The ties are
now moved to their pins before legalization and held (m2), which took the
overflow to 17 tracks.

The rest sat at the channel ends and at the core-facing corners of the inner
macros. There the logic that drives the outer macro, its hold buffers and
the loads of its read registers gathered in front of the channel, and nets
from the read registers to loads placed across the inner macro turned round
its corner. Routability-driven placement (m6), a density limit of 40% in
front of each channel end (m8) and hold repair with delay cells (m9) each
removed part of it. The hold repair had only buffers to use, because the
flow's list of cells not to use covered the delay cells with the latches
(``sg13g2_dl*_1``) and its list of hold cells was never read; a hold miss at
an SRAM data pin took a chain of up to eight small buffers. With the delay
cells the tree stage's hold repair put in 274 cells in place of 2,203.

Trial m9 was also routed through the whole flow with the gate set aside.
Detailed routing ended with no violation, and the routed setup slack was
+0.090 ns, on one synthesizer path whose weak cells ran at 1 ns of slew. The
routed repair with ``-level`` (``tools/eco.tcl``) took it to +0.694 ns with
83 cells resized and 11 buffers, so the flow now levels the worst paths once
setup is met.

The last tracks moved from trial to trial between the core-facing corner of
``u_vf_table``, the corner of ``u_stokes_bank1`` and the solver's operand
multiplexers, one track at a time, and no trial reached zero after the
repairs. From m10 on, the placement alone is routable: the first routes of
m10 and m11 had no overflow, and those of m12 and m13 two tracks. The
release takes m13, whose repairs leave one track at the west end of
``u_vf_table``'s core-facing edge, within the flow's limit of one track, as
release 1.0 left one. Routing the repaired design without timing (m14) left
the congestion report with two overflowing edges while the router's count
gave none, and the flow's gate stopped it on that disagreement.

The first clean build of m13 (commit 92fe13b) routed with no violation but
left a data pin of ``u_acc_bank3`` 0.081 ns short of hold under the
constraints: the hold repair on the global routes had met it, and the
routes after the repairs changed the path. The routed repair had skipped
hold, since release 1.0 met hold at sign-off. It now mends hold too, and on
that routed database it took hold to +0.110 ns and setup to +0.593 ns, with
321 hold buffers and no router violation (commit 247c6b7). That build was
stopped before sign-off.

Trials that did not help are kept out of the flow: a soft blockage in front
of the channel ends (m1), a wider clearance along the inner macros (m5),
closing the north-east channel's east end (m4b, the channel itself then
overflowed), skipping the design repair on the global routes (m4a, the
reciprocal unit then missed by 0.58 ns) and sizing-only setup repair there
(m7, 339 hold buffers followed).

Clock tree
----------

The insertion at the registers rose by about 0.42 ns from r05 to r08 with
the same tree settings. On r08's database the tree stage's tree had twelve
levels of buffers alone, and the builder reported that it kept to the
buffer family. A tree built from the same placement with buffers and
inverters together reached the registers at 1.95 ns against 2.54 ns
(placement estimates at the slow corner, spread 0.29 against 0.25 ns). A
re-placement with r05's settings let the builder take inverters again
(2.22 ns), and forced to buffers alone it gave 2.61 ns. The soft blockages
and the padding of r08 did not change the tree (identical insertion with
either removed). So the builder's choice of cell family, not the placement
as such, made the rise. The flow now gives the tree both families
(``clock_tree_cells``). On the two-lane placement the builder had kept both
already, and fixing them gains 0.065 ns.

Where the insertion goes on r08's tree: 0.04 ns from the port to the first
buffer, 1.99 ns in tree buffers, 0.33 ns in the wires between them and
0.18 ns in the clock gates. The port sits 1,217 um south of the registers'
centroid, and three single buffers carry the trunk about 2,800 um before it
branches. The synthesizer's and solver's clock gates drive 6,564 and 3,689
registers spread over 3,300 to 3,900 um, each a die-wide tree of its own
behind its gate. ``make clock_tree`` writes these figures for any build.

Core reset
----------

The synchronized core reset drives 4,650 reset pins (3,601 in the
configuration unit). Release 1.0 left it to the repair, which built chains
of up to 13 small buffers, 813 in all on the two-lane placement, with the
arrival at the pins between 1.22 and 3.79 ns. ``flow/reset_tree.tcl`` now
builds a tree before the repair: pins grouped by place in clusters of at
most eight, one ``sg13g2_buf_4`` for each cluster, three levels of
``sg13g2_buf_8`` and ``sg13g2_buf_16`` above them, and a root on the
synchronizer's output.
On the same placement the tree has 668 buffers in five levels, every pin
sits at the same depth, the arrival spreads only from 1.68 to 2.37 ns, and
the recovery slack of the release rose from 3.99 to 5.33 ns at the slow
corner. The tree's nets and buffers are held through every later repair;
left free, the repair cut them into chains again.
