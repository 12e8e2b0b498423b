Release 1.2
===========

Release 1.2 is the block with the clock gates of ``runs/019_clock_gating.rst``,
closed in the outline of releases 1.0 and 1.1. Each run below used one clean
checkout in an empty folder beside a copy of the locked limits, with an empty
build folder.

Run r13: the first build, commit 3630adb
----------------------------------------

``make final`` took 8 minutes. Global routing had no overflow on the first
routes and one track on one edge after the repairs, within the flow's limit
of one; trial t3c, with the platform's via values still in the database, had
had none. Detailed routing and the routed repair ended with no violation, and
the flow read +0.548 ns of setup and +0.078 ns of hold. ``make views`` ran
beside the sign-off and passed. ``make signoff SIGNOFF_FLAGS="--record -j
12"`` failed one check::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 162.73 ps (at most 150),
          u_accum.g_bank[3].written_2[17]$_DFF_P_/CLK; 1 of 21964 pins over
    SIGNOFF FAIL rainier_mei (not signed off): 28 passed; failed: clocks

Every other check passed, with setup +0.628 ns, hold +0.077 ns, 49.1 mW and
an IR drop of 0.48%. The failing pin sat behind an ``inv_4`` at a leaf of the
accumulator's gated tree that drove six sinks, one of them 220 um away; at
the slow corner its pins read 0.25 to 0.26 ns, a second such leaf 0.22 ns,
and every other clock pin of the block under 0.10 ns. The flow times only
the slow and fast corners and had no limit on clock pins. The routed repair
now resizes a leaf driver whose sinks read over 0.15 ns at the slow corner to
the largest cell of its kind and routes the nets of the moved cells again
(commit 616cf53). On r13's routed database it took both leaves to
``inv_16`` and routed 138 nets again with no violation. The release bars
were not run on this build.

Run r14: make final and make signoff with --record, commit c3847cb
------------------------------------------------------------------

``make final`` took 8 minutes and repeated r13's layout up to the routed
repair, which resized the two leaves (``clkbuf_leaf_126_u_accum__0002_`` and
``clkbuf_leaf_134_u_accum__0002_``, ``inv_4`` to ``inv_16``) and routed 138
nets again with no violation. Global routing had no overflow on the first
routes and one track on one edge after the repairs. The flow read +0.548 ns
of setup and +0.078 ns of hold. ``make views`` ran beside the sign-off and
passed; ``make signoff SIGNOFF_FLAGS="--record -j 12"`` ran the sign-off
command for 86 minutes::

    PASS  lock, design, size, bench, placement, structure, grid, antenna,
          coverage, crossings, equiv, macros, electrical, parasitics, slack,
          corners, gatesim, mutants, exceptions, constrained, clocks, sdc,
          power, routing, ir, rtl, lvs, drc, goals
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rainier_mei: 29 passed

    figures: setup_slack_ns=0.628 hold_slack_ns=0.077 power_mw=49.104
             sequential_power_mw=27.450 clock_power_mw=11.729
             combinational_power_mw=8.410 macro_power_mw=1.514
             leakage_power_mw=0.039 workload_energy_nj=41361.6
             ir_drop_pct=0.474 logic_cells=145959 synth_cells=155921
             placed_cells=183083 utilisation_pct=59.08 lines_percent=99.31
             branches_percent=98.25 mutants_percent=86.67
             control_mutants_percent=100 router_violations=0
             drc_violations=0 clock_latency_ns=2.385 clock_skew_ns=0.254
             port_skew_ns=0.094 clock_slew_ps=94.3

``runs/signoff.csv`` was written by this run. The worst paths:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Slack (ns)
     - Path
   * - ``func`` setup, slow corner
     - +0.628
     - ``u_solver.b_state[4]`` to ``u_solver.g_unit[1].u_fma.b_q[30]``
   * - ``func`` hold, fast corner
     - +0.077
     - port ``reg_req`` to ``u_regport.req_in`` (``clk_reg``)
   * - ``shift`` setup, slow corner
     - +7.212
     - ``u_regport.rdata_hold[12]`` (``clk_core``) to
       ``u_regport.reg_rdata[12]`` (``clk_reg``)
   * - ``shift`` hold, fast corner
     - +0.077
     - port ``reg_req`` to ``u_regport.req_in``

The gates add their cell and a subtree to the clock path: the sign-off's
reference arrival at the ``clk_core`` registers is 2.385, 1.554 and 1.078 ns
at the slow, typical and fast corners, against 1.838, 1.218 and 0.861 ns in
run r11, and the port registers stay within 0.094 ns of it. The worst clock
pin slew at the typical corner is 94 ps against the limit of 150.

The mutant check passed with the extra bench: 26 of 30 (25 by the design
bench alone) and 20 of 20 in control (19). The survivors and the replaced
mutants are those of ``runs/019_clock_gating.rst``, Mutant draw, since the
RTL is the same.

The own checks ran after the sign-off. ``scan_shift``, ``x_reset`` and
``upset_netlist`` passed (``CFG COPIES PASS`` on both netlists with 5, 5 and
5 gates a copy, 285 netlist upset checks, and the shared-gate netlist
rejected as it must be). ``stage_slack`` then failed: the enables of the new
clock gates fit no stage group, and the check stops on an endpoint without
one. Commit d84aa24 adds the gate groups; every flop and gate of r14's routed
netlist fits a group under them. The rest of the own checks was run after
r15, on the same database with the scripts of d84aa24 (below).

Run r15: the release bars, same checkout
----------------------------------------

``signoff run signoff/rainier_mei.toml --release -j 12 --out
build/signoff/release`` ran on the same checkout for 60 minutes, with the
machine otherwise idle::

    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
          equivalent, 2 set aside)
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL rainier_mei (not signed off): 29 passed; failed: mutants

Every other check passed, the record check with all 22 figures within 2% of
r14's. The draw is that of r14. By the design bench alone, survivors 6, 7,
23 and 34 stand as in ``runs/019_clock_gating.rst``, Mutant draw, and mutant
16, a Stokes bank's read enable held on, is caught only by the macro-pin
bench, which a release run does not count. In control the design bench
catches 19 of 20 (bar 14); its survivor 102, ``mem_idle`` with a term stuck
at 1, shows only at the macro pins. Release 1.1 met the all-modules bar with
26 of 30 and no margin; the gated RTL brought three proofs of no effect and
two set-asides into the draw, and one of their replacements, the solver's
``cnv_count`` without reset, is cleared at every solve start and read only
within a solve, so no case at the ports reaches it. No case was added and
neither the design nor the draw was changed. The release bar stays open.

Own checks on r14's database, scripts of d84aa24
------------------------------------------------

After r15, the same checkout was moved to commit d84aa24, which differs
from c3847cb in the stage slack groups, tool notes and documents; no stage
of the flow was redone. ``make stage_slack clock_report clock_tree
enable_paths`` then passed::

    STAGE SLACK PASS: worst slack 0.549 ns over 77 groups
    ENABLE PATHS: 189 gates, mode func, worst enable slack 1.013 ns
    ENABLE PATHS: 189 gates, mode shift, worst enable slack 42.680 ns

``doc/stage_slack.rst`` and ``doc/figures/routed.png`` come from this
database, and ``doc/integration.rst`` gives the clock report at the three
corners. The worst enable path in ``func`` runs from a flop of copy b's
start group through the group's disagree test into copy c's gate of the
same group (``u_cfg.g_copy[2].u_start.u_gate``); the gate sits earlier in the
tree than the flops, and the path keeps 1.013 ns at the slow corner with the
derates and the setup uncertainty. In ``shift`` the enables have 42.68 ns.

Power before and after
----------------------

``runs/power_r14.rst`` is generated by ``make power_table`` from r14, as
``runs/power_r11.rst`` is from r11. By unit (mW):

.. list-table::
   :header-rows: 1

   * - Unit
     - r11 (release 1.1)
     - r14 (release 1.2)
   * - clock tree
     - 19.663
     - 11.553
   * - ``u_cfg``
     - 18.630
     - 0.256
   * - ``u_synth``
     - 16.228
     - 12.679
   * - ``u_nmb``
     - 13.510
     - 11.683
   * - ``u_solver``
     - 4.363
     - 4.335
   * - others
     - 8.742
     - 8.598
   * - Total
     - 81.136
     - 49.104

The configuration copies fell from 18.4 mW in their flops to 0.2 mW, the
synthesizer's lane registers from 6.0 mW to the share that their writes
clock, and the builder's row buffer likewise, and the tree lost the branches
that fed them on every edge. The 180 new gates draw 0.15 mW.

Run r16: the last commit of release 1.2 built again, commit 6bed5ce
-------------------------------------------------------------------

The build folders of r14 and r15 were lost with their machine. To show that
the commits after c3847cb rebuild the same block, one clean checkout of
6bed5ce in an empty folder beside a copy of the locked limits, with an
empty build folder, ran ``make final`` (11 minutes), then ``make signoff
SIGNOFF_FLAGS="-j 12"`` without ``--record``, so that the record check
compares every figure with r14's rows of ``runs/signoff.csv``::

    PASS  lock, design, size, bench, placement, structure, grid, antenna,
          crossings, coverage, equiv, parasitics, electrical, slack,
          corners, macros, gatesim, power, exceptions, constrained, clocks,
          sdc, mutants, ir, routing, lvs, rtl, drc, goals
    PASS  record       22 of 22 items passed
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF PASS rainier_mei: 30 passed

The sign-off command ran for 56 minutes. Its figures equal r14's: setup
+0.628 ns, hold +0.077 ns, 49.104 mW (sequential 27.450, clock 11.729,
combinational 8.410, SRAM 1.514, leakage 0.039), 41,362 nJ, IR drop 0.474%,
145,959 logic cells. The flow read +0.548 ns and +0.078 ns after the routed
repair, which again took the two accumulator leaves to ``inv_16``; global
routing again had one track on one Metal5 edge after the repairs, against
u_cfg nets at (1663, 389) um. The own checks passed on the same database::

    CHAINS PASS: 21964 scan flops on 8 chains
    SCAN SHIFT PASS
    X RESET PASS: 389 checks (RTL and routed netlist)
    CFG COPIES PASS: ... each copy behind gates of its own (5, 5 and 5)
    CFG COPIES FAIL: 385 problems in build/own/upset_netlist/shared_gate.v
    UPSET NETLIST PASS
    STAGE SLACK PASS: worst slack 0.549 ns over 77 groups
    ENABLE PATHS: 189 gates, mode func, worst enable slack 1.013 ns
    ENABLE PATHS: 189 gates, mode shift, worst enable slack 42.680 ns

The shared-gate netlist is the upset check's bad input, which it must
reject. The enable path check now has a bad input of its own as well
(commit 23188f0): the functional constraints with ``clk_core`` at 7.0 ns.
On r16's database ``make enable_paths`` gave +1.013 ns in ``func`` and
+42.680 ns in ``shift`` again, and on the bad input -0.320 ns and
``ENABLE PATHS FAIL``, as it must.

``make views`` then passed on the same database: Liberty at the three
corners with every one of 1,640 delay tables lower at each faster corner,
the twelve SDC comparisons (two modes, three corners, setup and hold) within
0.1 ps of the sign-off constraints with no path missing or extra, and the
fast functional file checked at the slow corner failing by 1.370 ns
(setup) and 1.239 ns (hold), as it must. Each timing view is written in a
session with only its corner loaded.

Mutant survivors and the prover's time
--------------------------------------

A separate run of ``--only lock,design,bench,coverage,mutants -j 4`` on
6bed5ce repeated r15's draw and verdicts: 25 of 30 by the design bench, the
survivors 6, 7, 23 and 34 undecided by the prover, 16 caught by the
macro-pin bench alone. Each survivor's proof is a job under a fixed CPU
limit of 20 s, and its second search one of 34 s. A probe (mp1) on a
scratch copy with ``patience = 4`` in the sign-off configuration left both
limits and all four verdicts unchanged; the setting stretches the run
time-outs, not the proofs. The probe was not committed.

Each survivor was read again against the case scripts that the locked bench
takes:

* 6, ``u_nmb.lane_valid_b`` without reset: its input ``lane_valid_a`` is
  reset, so the first clock edge inside a core reset clears it, and the
  core reset leaves its synchronizer only after clock edges.
* 7, ``u_synth.pc[3]`` on the arm that holds the step counter: the arm is
  taken only while a hold step waits for the builder. At two lanes the
  builder takes every row at a fixed rate that no input changes, and each
  hold step comes after the previous rows have left.
* 23, lane 5's ``shift_ed``: the step table gives lane 5 no step that reads
  the Doppler-width shift, so the register is written and never read.
* 34, ``u_solver.cnv_count`` without reset: it is read only through
  ``cnv_fire``, which needs ``solve_active``, and ``solve_active`` is set
  only by a solve start, which clears the count in the same cycle.
* 16, a Stokes bank's read enable held on: with the bank's enable low the
  pin has no effect, and during the bank's writes it turns the write into a
  write-through, whose output no reader samples: the demodulator starts
  only while the banks hold no tile for the inversion (its ``start`` needs
  the sequencer's ``stokes_hold`` low, which an inversion keeps high), and
  only the inversion's synthesizer reads the banks.

These are arguments, not proofs. No case at the ports reaches any of them,
the bench may not reach inside the block, and neither the design nor the
draw may change for a mutant, so the release bar of 26 of 30 stays missed
by one.
