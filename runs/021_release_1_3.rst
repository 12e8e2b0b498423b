Release 1.3
===========

Release 1.3 is release 1.2's RTL and bench in the same outline, with what a
chip team needs of the base layers before tape-out: 209 groups of spare
cells placed before global placement, a scripted metal-only stage, scan
capture timed as a third mode, an abstract that leaves the keep-out corner
open, an own check of the grid's current density, and global routing
without overflow. Runs r17 and r18 each used one clean checkout in an empty
folder beside a copy of the locked limits, with an empty build folder, and
the release run r19 used r18's checkout. The trials (gr1, ft1, m1) ran on
scratch copies.

Global routing before release
-----------------------------

With the spare groups placed (commit 0450e54, the first layout with spare
cells), global routing ended two tracks over the reduced capacities after
the repairs, on two edges in the solver and synthesizer areas, and detailed
routing finished clean. Release 1.2 had ended one track over on one edge.
Every such edge lay beside a TopMetal1 strap, where the rails' via stacks
already take horizontal tracks, while Metal5 carried under a third of its
tracks (29.6% in r18). Commit cde4397 cuts Metal5's capacity by 0.10
instead of 0.15 and lets detailed routing start only from routes without
overflow. On the same layout (trial gr1) both the first and the repaired
routes then ended without overflow, detailed routing ended with no marker,
and the flow read +0.526 ns of setup and +0.080 ns of hold. Runs r17 and
r18 repeat that: no overflow on either route.

Run r17: make final and make signoff with --record, commit 3bb5e2e
-------------------------------------------------------------------

``make final`` took 13 minutes. Global routing ended without overflow on
the first and on the repaired routes, detailed routing and the routed
repair with no violation, and the flow read +0.586 ns of setup and +0.078
ns of hold. ``make signoff SIGNOFF_FLAGS="--record -j 12"`` ran the sign-off
command for 72 minutes and failed one item::

    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt:
          net25193 at 188.880 1022.575 um
    SIGNOFF FAIL rainier_mei (not signed off): 28 passed; failed: routing

Every other check passed, the kit's DRC deck among them, with setup
+0.546 ns, hold +0.078 ns in all three modes and 48.80 mW. The own checks
did not run, since ``make signoff`` stops at a failed sign-off.

The marker lies inside one net. The router had taken the B1 pin of
``u_solver._76967_`` by an off-track via and joined it to two Metal2 runs
0.05 um apart with two small patches. The router's own check, in the flow
and on the same database at sign-off's grid, finds nothing there, and
neither does the DRC deck. OpenROAD's router check, run on sign-off's
database over that window, finds the same marker. A scratch route of that net alone
from an incremental global route took the pin by an on-track via, and
sign-off's routing check then passed (6 of 6 items, trial ft1). Commit
6c42045 makes that route part of the finish stage (``route_again_nets`` in
``flow/settings.tcl``), before fill, and the stage stops if a listed net
is missing or comes out without wires.

Run r18: make final and make signoff with --record, commit 6c42045
-------------------------------------------------------------------

``make final`` took 10 minutes and repeated r17's layout up to the finish
stage, which routed net25193 again as in the trial and left every cell where
r17 had it (the DEFs differ in that net's wiring alone). Global routing had
no overflow on the first or the repaired routes (``overflow after repair: 0
tracks on 0 gcell edges, limit 0``), detailed routing, the routed repair and
the finish stage ended with no violation, and the flow read +0.586 ns of
setup and +0.078 ns of hold. ``make signoff SIGNOFF_FLAGS="--record -j 12"``
ran the sign-off command for 70 minutes::

    PASS  lock, design, size, bench, placement, structure, antenna,
          coverage, grid, crossings, equiv, macros, electrical, parasitics,
          slack, corners, gatesim, mutants, exceptions, power, constrained,
          clocks, sdc, ir, routing, drc, lvs, rtl, goals
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rainier_mei: 29 passed

    figures: setup_slack_ns=0.546 hold_slack_ns=0.078 power_mw=48.799
             sequential_power_mw=27.489 clock_power_mw=11.174
             combinational_power_mw=8.622 macro_power_mw=1.514
             leakage_power_mw=0.040 workload_energy_nj=41105.0
             ir_drop_pct=0.398 logic_cells=145959 synth_cells=155921
             placed_cells=188000 utilisation_pct=60.16 lines_percent=99.31
             branches_percent=98.25 mutants_percent=86.67
             control_mutants_percent=100 router_violations=0
             drc_violations=0 clock_latency_ns=2.248 clock_skew_ns=0.239
             port_skew_ns=0.084 clock_slew_ps=62.0

``runs/signoff.csv`` was written by this run. The sign-off took the spare
cells as they are, with no entry in its configuration: structure,
equivalence, the gate-level bench, LVS and the constraint checks passed
with the 3,762 spare cells and their tie nets in the netlist and the
layout. The worst path of each mode:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Slack (ns)
     - Path
   * - ``func`` setup, slow corner
     - +0.546
     - ``u_synth.st00_uop[31]`` to ``u_synth.g_lane[0].u_lane.st01_a[17]``
   * - ``func`` hold, fast corner
     - +0.078
     - port ``reg_req`` to ``u_regport.req_in`` (``clk_reg``)
   * - ``shift`` setup, slow corner
     - +7.191
     - ``u_regport.rdata_hold[16]`` (``clk_core``) to
       ``u_regport.reg_rdata[16]`` (``clk_reg``)
   * - ``shift`` hold, fast corner
     - +0.078
     - port ``reg_req`` to ``u_regport.req_in``
   * - ``capture`` setup, slow corner
     - +7.191
     - ``u_regport.rdata_hold[16]`` to ``u_regport.reg_rdata[16]``, the
       crossing held to the functional bound of 8.333 ns
   * - ``capture`` hold, fast corner
     - +0.078
     - port ``reg_req`` to ``u_regport.req_in``

In capture the worst setup path is the register port's read data crossing
from ``clk_core`` to ``clk_reg``, which keeps its functional bound; every
path within one clock has the tester's 50 ns. Its worst hold is the same
path as in ``func``, where the register port's minimum input delay is 0 in
both modes. The
synchronizer bypass adds paths from the reset ports straight to the flops,
timed for recovery within 20 ns (+15.225 ns at the slow corner, into
``u_synth.fe_count[0]``) and with no removal check, since the tester moves
the resets only while the clocks are stopped.

The own checks ran after the sign-off in the same ``make signoff`` and
passed::

    CHAINS PASS: 21964 scan flops on 8 chains
    SCAN SHIFT PASS
    X RESET PASS: 389 checks (RTL and routed netlist)
    CFG COPIES PASS: ... each copy behind gates of its own (5, 5 and 5)
    CFG COPIES FAIL: 385 problems in build/own/upset_netlist/shared_gate.v
    UPSET NETLIST PASS: 285 checks
    STAGE SLACK PASS: worst slack 0.588 ns over 77 groups
    ENABLE PATHS: 189 gates, mode func, worst enable slack 1.132 ns
    ENABLE PATHS: 189 gates, mode shift, worst enable slack 42.799 ns
    ENABLE PATHS: 189 gates, mode capture, worst enable slack 42.799 ns
    ENABLE PATHS FAIL: enable path misses setup by -0.201 ns in mode tight
    spares: worst site 99.62 um from a group, at (2090.64, 1695.33) um,
            over 2976863 row sites
    spares: 209 groups, 3762 spare cells of 187974 logic cells, 2.00%
    SPARES PASS
    CURRENT DENSITY PASS: 1810310 rows of VDD, VSS, worst 0.2760 of the
      limit on Metal1 (VDD); the first limit is reached at 176.8 mW of
      workload power, against 48.799 mW in this run
    CURRENT DENSITY FAIL: VDD on Metal1 at (2141.298, 430.755) carries
      0.0717 mA through 0.260 um, 275.96 times its limit of 0.001

The shared-gate netlist, the enable paths at 7.0 ns (mode ``tight``), the
three bad copies of the routed DEF for the spare check (a group dropped, a
cell moved by one site, an input on a design net) and the technology LEF
with its limits divided by 1,000 are the checks' bad inputs, and each failed
as it must. The clock report ran at the three corners with one corner
loaded in each session; the spare flops, whose clock pins are tied, are in
no group.

Current density by layer and cut, from r18's static IR solution at the
sustained workload (``runs/current_density_r18.rst`` lists both nets):

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - Worst ratio
     - Where
   * - Metal1
     - 1 mA/um
     - 0.276
     - ``VDD``, 0.072 mA through the 0.26 um part of a cell's supply pin
   * - Via1, Via2, Via3, Via4
     - 0.4 mA/cut
     - 0.136
     - ``VDD``, one rail stack under a TopMetal1 strap at (2429, 1958) um
   * - Metal4
     - 2 mA/um
     - 0.001
     - ``VDD``
   * - Metal5
     - 2 mA/um
     - 0.002
     - ``VDD``
   * - TopVia1
     - 1.4 mA/cut
     - 0.039
     - the same stack
   * - TopMetal1
     - 15 mA/um
     - 0.000
     - the straps are the supply pins, held at the supply by sign-off

No segment or cut is near its limit, so no Metal5 straps or wider stacks
were added. At 176.8 mW of workload power, 3.6 times the sustained
workload's, the worst Metal1 pin part would reach its limit. Signal and
clock nets were not checked, and neither were TopMetal1 and the chip's
TopVia2 under the chip's own feed.

``make views`` ran on the same database, with the two scripts of commit
372db2d (below) checked out over r18's checkout, and passed: Liberty at the three corners with every one of 1,640
delay tables lower at each faster corner, the eighteen SDC comparisons
(three modes, three corners, setup and hold) within 0.1 ps of the sign-off
constraints with no path missing or extra, the LEF open over the keep-out
and obstructed elsewhere on Metal1 to Metal5 and TopMetal1 with the OVERLAP
footprint, and the two bad inputs failing as they must: the fast functional
file at the slow corner by 1.300 ns (setup) and 1.177 ns (hold), and the
abstract as written before the cut with nine problems. Its first run had
stopped in the SDC check of the first file: ``check_setup`` listed the 209
spare flops' tied clock pins as unclocked register pins, a case the check
had not met on release 1.2's database. Commit 372db2d lets exactly those
pins stand under that heading and keeps any other gap a failure. On a
scratch copy of r18's slow functional file without the input delays of
``res_ready`` it failed, with the spare pins let through and the port
named as missing ``set_input_delay``; that copy is not one of the committed
bad inputs. The same commit
leaves the spare flops out of the register groups of ``make power_table``,
which had stopped on the same flops. ``runs/power_r18.rst`` then gave
48.799 mW, equal to the sign-off's.

Run r19: the release bars, same checkout
----------------------------------------

``signoff run signoff/rainier_mei.toml --release -j 12 --out
build/signoff/release`` ran on r18's checkout for 61 minutes, with the
machine otherwise idle::

    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
          equivalent, 2 set aside)
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL rainier_mei (not signed off): 29 passed; failed: mutants

Every other check passed, the record check with all 22 figures within 2% of
r18's. The draw, the survivors (6, 7, 16, 23 and 34, and 102 in control)
and the two mutants set aside are those of release 1.2's run r15, since the
RTL and the bench are release 1.2's (``runs/020_release_1_2.rst``, Mutant
survivors and the prover's time). Neither the design nor the draw was
changed, and the release bar stays open.

The kit's extra DRC rules: started, not completed
-------------------------------------------------

The extra rules are a variant of their own (``signoff/variant_extra_rules.toml``,
``[decks] extra_rules = true``), run as ``signoff run
signoff/rainier_mei.toml -D variant=extra_rules --only drc --out
build/signoff/extra_rules -j 6``. Sign-off splits them into six decks: one
with the front-end, pad, seal-ring and MIM rules, four with the latch-up
rules (LU.*), and one with the metal, via, slot and fill rules of Metal1 to
TopMetal2. Each deck runs flat on one core, four at a time at ``-j 6``,
after the GDS export and the routing check of the same group. None of the
runs finished, and no result of the extra rules exists for release 1.3:

.. list-table::
   :header-rows: 1

   * - Start
     - Layout
     - Stopped after
     - Why
   * - trial x0
     - r16's GDS (release 1.2), five cores
     - 75 minutes
     - by hand; the first latch-up deck had passed with no marker in 39
       minutes, the other five decks were still running
   * - 18:41
     - r17's GDS
     - 22 minutes, four decks 10 minutes in
     - by hand, to keep memory for r18's record run
   * - 19:12
     - r18's GDS, beside r18's record run
     - 22 minutes
     - by hand, with 7 GB of memory left beside the record run
   * - 19:35
     - r18's GDS, beside r18's record run
     - 18 minutes
     - by the memory guard at 2 GB available
   * - 20:35
     - r18's GDS, beside the own checks, views and trial m1
     - 37 minutes, four decks 21 minutes in, two decks waiting
     - by hand, so that the release run could run alone in the session

Beside a whole sign-off run (31 GB) the decks (2 to 6 GB each) do not fit
the machine's 47 GB, and alone, at four decks a round, they need two
rounds of well over half an hour each. The extra rules stay open for release 1.3; they must run on r18's GDS
on an otherwise idle machine.

Figures against release 1.2
---------------------------

The record check compares a run with ``runs/signoff.csv`` within 2% (a slack
within 2% of the period). Against r14, the record of release 1.2, these
figures of r18 moved by more:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (1.2)
     - r18 (1.3)
     - Cause
   * - ``placed_cells``
     - 183,083
     - 188,000
     - the 3,762 spare cells, and 1,155 more repair and tree cells
   * - ``cell_area_um2``
     - 2,880,250
     - 2,951,045
     - the spare cells take 43,988 um2, the rest 26,807 um2
   * - ``timed_endpoints``
     - 98,522
     - 148,034
     - the capture mode's endpoints
   * - ``exceptions``, ``excepted_endpoints``
     - 16, 9,696
     - 24, 19,232
     - the capture mode's crossing bounds, reset bound and hold exceptions
   * - ``clock_latency_ns``, ``clock_power_mw``
     - 2.385, 11.729
     - 2.248, 11.174
     - the tree built over the new placement, 0.137 ns shorter
   * - ``clock_slew_ps`` (typical corner)
     - 94.3
     - 62.0
     - no leaf of the new tree drives a far sink, so the routed repair
       resized none
   * - ``combinational_power_mw``
     - 8.410
     - 8.622
     - more repair buffers on the new placement
   * - ``ir_drop_pct``
     - 0.474
     - 0.398
     - the worst ``VDD`` point is now at a clock buffer
       (``clkbuf_14_57_0_clk_core``, 2468, 1958 um); r14's point was not
       recorded

The spare groups are fixed before global placement, so every cell of the
block moves and the tree and the repairs are built again. Setup fell from
+0.628 to +0.546 ns, 1.0% of the period and within the record. The power of
the sustained workload is 48.80 mW against 49.10 mW. The spare cells hold
their inputs low and switch nothing, and their leakage is within the
0.040 mW of the block.

Metal-only trial m1, on a copy of r18's database
------------------------------------------------

The trial patch ``tests/cases/spare_buffers.eco`` takes the net
``u_synth._038717_`` (an ``a21oi_1`` with two loads, 3.07 ns of setup and
0.70 ns of hold slack at the loads) through the buffers of spare groups 181
and 185, the nearest to its driver and its loads, with no change of
function. ``make metal_eco ECO=spare_buffers`` on r18's routed database ran
for 2 minutes and wrote ``build/spare_buffers``::

    nets routed again: 5 (spare_g181_low_2, u_synth._038717_, eco_trial_a,
    spare_g185_low_2, eco_trial_b)
    cells unchanged: 439294
    antenna violations 0, rule markers 0

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - ``u_synth._087697_/B``
     - 3.071
     - 2.800
     - 0.736
     - 0.828
   * - ``u_synth._087696_/A``
     - 3.225
     - 2.953
     - 0.704
     - 0.796

The two buffers' inputs leave their group's tie nets, which are routed
again with the three nets of the change. Every one of the 439,294 cells,
fill included, keeps its master, place and orientation.

``signoff run signoff/rainier_mei.toml -D variant=spare_buffers --only
frozen,slack,routing --out build/signoff/spare_buffers`` then judged the
copy against the release DEF::

    PASS  frozen       1 of 1 items passed, 526 s
    PASS  slack        57 of 57 items passed, 958 s

The ``frozen`` check, with ``keep = ["base_layers"]`` against r18's
``build/flow/6_final.def``, found every cell of the release, fill included,
in its place, and slack passed in all three modes at the three corners. The
routing check of the same run had not finished after 20 minutes (a first
run at ``-j 2`` had reached it too) and was stopped so that the release run
could run alone in the session, so the trial's routing stands on the
stage's own check (no antenna violation, no rule marker) and not on
sign-off's. The trial is not released.


The routed block with the spare groups
--------------------------------------

``make figure`` draws r18's routed block at 2 um a pixel and frames each of
the 209 spare groups in white; ``doc/figures/spares_map.png`` is the map of
the groups over the rows within reach.

.. image:: ../doc/figures/routed_spares.png
