Release 1.4
===========

Release 1.4 is release 1.3 with the start-race mend of the RTL (commit
03ad0f8): a ``RUN`` accepted in the cycle that a demodulation would start
now runs first while the demodulation waits, and the accumulator group is
refused in the cycle that a tile's first ``pix_sof`` word is taken, the
inverter group in the cycle that ``AUTO_RUN`` starts an inversion
(``doc/interface.rst``, Requests that meet). The sign-off run also reads
the locked limits with the planned size of 140,000 cells, so the size check
holds the synthesized netlist to 210,000. Runs r20 and r21 each used one
clean checkout in an empty folder beside a copy of the locked limits, with
an empty build folder. The release run r22 used r21's checkout.

Before the layout, the own race bench (``make races``) swept every race
cycle by cycle at LANES 2 and 1 and passed on the mended RTL, and failed at
the ports on a copy without the mend. The review of the changed plan
(``doc/design_review.rst``, Review of the start races) added sweeps 4 and
5, each with a bad copy of its own on which it fails.

Run r20: make final, commit c0ef52b
-----------------------------------

Synthesis gave 154,792 cells. The placement padding of commit f28b5cb held:
global routing ended one track over on one edge on the first route and
without overflow after the repairs, and detailed routing ended with no
violation. The routed repair (``tools/eco.tcl``) then stopped the stage::

    RCX-0911 Round 2 kept: setup slack 0.768, total 0.000, hold slack 0.082,
             pins at or over limits 0.
    eco: capacitance limit of load_slew4582/X lowered from 0.30 by 1.12 for
         the repair
    RCX-0912 Round 1 undone: what it won weighs less than what it lost in
             total slack, hold or limits
    Error: eco: limits still broken after the repair:
           {capacitance load_slew4582/X 0.27}

``load_slew4582`` is a ``buf_1`` slew buffer that drives 1,386 um of wire to
the next buffer of its chain, 0.31 pF at the slow corner against its limit
of 0.30. The repair reads the nominal extraction, where the net passes.
With the limit lowered by the corner's scale, its round inserted one buffer
on that net but also 27 setup and 151 hold buffers, and it took the whole
round back. Commit bec84d7 resizes a buffer or inverter over its
capacitance limit at the corner to the next drive strength before that
repair, as the stage already does for clock leaf drivers. On r20's routed
database the stage then resized ``load_slew4582`` to ``buf_2`` (0.60 pF
limit), routed its two nets again and ended with no limit miss, setup
+0.631 ns and hold +0.081 ns. Detailed routing of the finish stage had no
violation.

Run r21: make final and make signoff with --record, commit bec84d7
-------------------------------------------------------------------

``make final`` took 10 minutes and repeated r20's layout up to the routed
repair, which resized the same buffer. Global routing: one track over on
one edge on the first route (``u_synth``, beside the TopMetal1 strap at
x = 2678 um) and ``overflow after repair: 0 tracks on 0 gcell edges,
limit 0``. Detailed routing, the routed repair and the finish stage ended
with no violation, and the flow read +0.631 ns of setup and +0.081 ns of
hold. ``make signoff SIGNOFF_FLAGS="--record -j 12"`` ran the sign-off
command for 70 minutes::

    PASS  lock, design, size, bench, placement, structure, coverage,
          antenna, grid, crossings, equiv, parasitics, electrical, slack,
          corners, macros, gatesim, mutants, power, exceptions,
          constrained, clocks, sdc, ir, routing, drc, lvs, rtl, goals
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rainier_mei: 29 passed

    size: 1.4511e+05 cells (at most 2.1e+05), buffers and ties aside;
          140000 planned

    figures: setup_slack_ns=0.665 hold_slack_ns=0.080 power_mw=49.662
             sequential_power_mw=27.463 clock_power_mw=12.329
             combinational_power_mw=8.357 macro_power_mw=1.514
             leakage_power_mw=0.040 workload_energy_nj=41832.3
             ir_drop_pct=0.486 logic_cells=145112 synth_cells=154792
             placed_cells=185836 utilisation_pct=59.93 lines_percent=99.31
             branches_percent=98.25 mutants_percent=86.67
             control_mutants_percent=100 router_violations=0
             drc_violations=0 clock_latency_ns=2.517 clock_skew_ns=0.286
             port_skew_ns=0.192 clock_slew_ps=58.6
             bench_iteration_cycles=772 bench_jrow_latency_cycles=60
             bench_accum_cycles_per_word=1

``runs/signoff.csv`` was written by this run. The worst path of each mode:

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Slack (ns)
     - Path
   * - ``func`` setup, slow corner
     - +0.665
     - port ``rst_core_n`` to ``u_rst_core_sync.stage1`` (``clk_core``)
   * - ``func`` hold, fast corner
     - +0.080
     - port ``reg_req`` to ``u_regport.req_in`` (``clk_reg``)
   * - ``shift`` setup, slow corner
     - +7.210
     - ``u_regport.rdata_hold[31]`` (``clk_core``) to
       ``u_regport.reg_rdata[31]`` (``clk_reg``)
   * - ``shift`` hold, fast corner
     - +0.080
     - port ``reg_req`` to ``u_regport.req_in``
   * - ``capture`` setup, slow corner
     - +7.210
     - ``u_regport.rdata_hold[31]`` to ``u_regport.reg_rdata[31]``
   * - ``capture`` hold, fast corner
     - +0.080
     - port ``reg_req`` to ``u_regport.req_in``

The worst functional setup path is now the core reset's port path into the
synchronizer's first flop, with its input delay. Every internal path has
more, the worst of them +0.631 ns in the flow's own timing. Reset recovery
in capture is +14.730 ns at the slow corner, into ``u_synth.obs_d[2]``.

The own checks ran after the sign-off in the same ``make signoff`` and
passed::

    CHAINS PASS: 21964 scan flops on 8 chains
    SCAN SHIFT PASS
    X RESET PASS: 389 checks
    CFG COPIES PASS: 3558 flops hold the 1186 bits of cfg_t three times,
      every bit voted, each copy behind gates of its own (5, 5 and 5)
    CFG COPIES FAIL: 385 problems in build/own/upset_netlist/shared_gate.v
    UPSET NETLIST PASS: 285 checks
    STAGE SLACK PASS: worst slack 0.631 ns over 77 groups
    ENABLE PATHS: 189 gates, mode func, worst enable slack 1.229 ns
    ENABLE PATHS: 189 gates, mode shift, worst enable slack 42.896 ns
    ENABLE PATHS: 189 gates, mode capture, worst enable slack 42.896 ns
    ENABLE PATHS FAIL: enable path misses setup by -0.104 ns in mode tight
    spares: worst site 99.62 um from a group, at (2090.64, 1695.33) um,
            over 2976863 row sites
    spares: 209 groups, 3762 spare cells of 185833 logic cells, 2.02%
    SPARES PASS
    CURRENT DENSITY PASS: 1801983 rows of VDD, VSS, worst 0.3445 of the
      limit on Metal1 (VDD); the first limit is reached at 144.1 mW of
      workload power, against 49.662 mW in this run

The shared-gate netlist, the enable paths at 7.0 ns, the three bad copies
of the routed DEF for the spare check and the technology LEF with its
limits divided by 1,000 are the checks' bad inputs, and each failed as it
must. ``runs/power_r21.rst``, ``runs/current_density_r21.rst`` and
``doc/stage_slack.rst`` were generated from this run with ``make
power_table``, ``make current_density_table`` and ``make stage_slack``
(``POWER_RUN=r21``, ``STAGE_SLACK_RUN=r21``, commit bec84d7). The current
density table reads the first limit at 144.2 mW, the check at 144.1 mW; the
two round the same ratio differently.

``make -j 6 views`` first stopped at once: the netlist copy ran before any
view script had made the views folder. Commit bc6792b makes the folder in
that rule, and the second ``make -j 6 views``, with that Makefile over
r21's checkout, passed: Liberty at the three corners, the eighteen SDC
comparisons (three modes, three corners, setup and hold) within 0.1 ps of
the sign-off constraints with no path missing or extra, the LEF open over
the keep-out with its OVERLAP footprint, and both bad inputs failing as
they must.

Run l1: the bench at one lane, commit e519e1f
---------------------------------------------

On a scratch clone of e519e1f with ``LANES`` set to 1 in
``rtl/rainier_mei.sv`` and the cases regenerated by ``python3 -m
model.make_cases`` (the model reads ``LANES`` from the RTL), ``tb/run.sh
verilator`` passed 10 of 10 runs on the RTL, with 1,322 iteration cycles
and the first row at 60 cycles. The netlists were not built at one lane.
Before the cases were regenerated, the same RTL failed the workload run on
``ITER_CYCLES`` alone (1,322 read against the two-lane model's 772), as it
must.

Run r22: the release bars, same checkout as r21
-----------------------------------------------

``signoff run signoff/rainier_mei.toml --release -j 12 --out
build/signoff/release`` ran on r21's checkout for 53 minutes, with the
machine otherwise idle::

    FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
          equivalent, 2 set aside)
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL rainier_mei (not signed off): 29 passed; failed: mutants

Every other check passed, the record check with all 22 figures within 2% of
r21's. The survivors by the design bench alone are 6, 7, 17, 23 and 34, and
102 in control, the same faults as in releases 1.2 and 1.3 (r15, r19): the
builder's valid flag without reset, the synthesizer's step counter on its
hold arm, a Stokes bank's read enable held on (16 in r19), lane 5's
Doppler-width exponent and the solver's conversion count without reset. The
draw's mutant 16 now lands in the mended ``demod_hold`` (``stokes_hold``
inverted) and is caught by the ``shifts`` run. Mutants 10 and 30 are set
aside by rule, as before. Neither the design nor the draw was changed, and
the release bar stays open.

Figures against release 1.3
---------------------------

The record check compares a run with ``runs/signoff.csv`` within 2% (a slack
within 2% of the period). Against r18, these figures of r21 moved by more:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (1.3)
     - r21 (1.4)
     - Cause
   * - ``clock_latency_ns`` (slow corner)
     - 2.248
     - 2.517
     - the tree built again over a new placement; the clock report of
       the own checks reads a mean of 2.638 ns at the registers, against
       2.359 ns in r18
   * - ``clock_power_mw``
     - 11.174
     - 12.329
     - the same tree
   * - ``port_skew_ns`` (slow corner, ``clk_core``)
     - 0.084
     - 0.192
     - ``u_acc_bank3.rd_data[2]`` at 2.709 ns against a mean of 2.517 ns;
       the bound is 0.5 ns
   * - ``ir_drop_pct``
     - 0.398
     - 0.486
     - the worst ``VDD`` point is now at an accumulator bank's supply
       (``u_acc_bank3``, 30.9, 158.9 um)
   * - ``setup_slack_ns``
     - 0.546
     - 0.665
     - new worst path, the reset port into its synchronizer
   * - Current density, worst ratio
     - 0.276
     - 0.345
     - a cell's Metal1 supply pin at (2441.3, 227.0) um, 0.090 mA

Power of the sustained workload is 49.66 mW against 48.80 mW, 1.8% more,
mostly the clock tree. The cell count fell by 847 logic cells with the new
synthesis, and utilization from 60.16 to 59.93%. The iteration, the first
row and the word rate are those of 1.3.
