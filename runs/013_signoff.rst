Release sign-off from a clean checkout
======================================

Two whole sign-off runs were made from clean checkouts, each in an empty
folder with an empty build folder: ``make final`` rebuilt the block from the
RTL to the merged GDS, and ``make signoff SIGNOFF_FLAGS="--record -j 12"``
ran the sign-off command with every group, both modes and all three corners,
then the own checks.

First run (r04, commit ca7394a)
-------------------------------

The flow reached the GDS with 8 tracks of global-route overflow (the limit),
no router violation and no antenna violation. The sign-off command passed
lock, design, size, bench, structure, coverage, placement, grid, antenna,
crossings, equivalence, macros, parasitics, slack (39 of 39) and corners, and
failed electrical on one pin::

    FAIL  electrical   13 of 19 items passed, 1219 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst
            u_stokes_bank2.u_macro/A_DIN[52] 1.785 ns (at most 0.5952)

The net from a hold buffer above the Voigt table to that pin of
``u_stokes_bank2``, which sits on the other side of the table, was led by
detailed routing round the table's west end and back through the stack
channel, about 1.3 mm, where its global route had been short; no repair had
seen the routed net. The run was stopped there. The flow now has an ECO
stage on the routed database (``flow/eco.tcl`` at the release, moved to
``tools/eco.tcl`` afterwards because it calls the layout tool's own repair
command): it extracts the routed
design, repairs slew and capacitance where they break, and routes the touched
nets again. On r04's routed database it found 4 slew violations, inserted 3
buffers and left setup at +0.60 ns; the pin's slew fell to 0.12 ns.

Second run (r05, commit 48c01aa)
--------------------------------

The same flow with the ECO stage rebuilt the block in 17 minutes (the
machine was shared), with 8 tracks of global-route overflow, no router
violation and no antenna violation, and the ECO stage inserted 3 buffers on
3 nets. The sign-off command then ran for 67 minutes::

    PASS  lock, design, size, bench, structure, placement, antenna, grid,
          coverage, crossings, equiv, macros, parasitics, electrical, slack,
          corners, gatesim, exceptions, constrained, clocks, sdc, power,
          routing, ir, lvs, drc, rtl, goals
    OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved
          equivalent, 1 set aside)
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN rainier_mei (not signed off): 28 passed; open: mutants

    figures: setup_slack_ns=0.610015 hold_slack_ns=0.017011
             power_mw=87.734 ir_drop_pct=0.4006 synth_cells=157010
             logic_cells=146807 die_area_um2=6656246 utilisation_pct=58.92
             bench_jrow_latency_cycles=60 bench_iteration_cycles=1322
             lines_percent=99.30 branches_percent=98.61 router_violations=0
             drc_violations=0 port_skew_ns=0.1116

``runs/signoff.csv`` was written by this run (``--record``). Setup holds with
0.61 ns at the slow corner with maximum RC and hold with 0.017 ns at the fast
corner with minimum RC, in both modes. Static drop is 0.40% on VDD (4.8 mV)
and 0.38% on VSS at 87.7 mW of the sustained workload, with the supply fed at
the block's 40 TopMetal1 pins, 20 of each net; the wider strap pitch and the one-column via
stacks took it from 0.061% in run r03. DRC ran the kit's main rules
(3 of 3); the extra rules were left out as a release run leaves them out
above 10,000 cells, and density was not checked. LVS took the SRAMs as black
boxes.

The gate-level simulation ran the bench on the synthesized and the routed
netlist, 40 runs each (ten tests from four start states), and every run
compared the first-row latency and the iteration cycles with the model in
every pass: 1,852 and 1,420 figures a netlist, 60 and 1,322 cycles in the
workload.

The mutant bar is the one open item. The synthesizer's new lane moved the
draw: 24 of 30 are caught, 20 of 20 in control logic. The survivors and the
reason for each stand in ``signoff/pending``. Two (lane 5's Doppler-width
exponent, one bit of a data-shift compare for a code the step table never
holds) change only values that no output uses, and the prover gave no answer
on them within its time. The builder's valid flag without reset, the
conversion constant above 2^46 and the FP32 sticky tie were the survivors of
the first pass and are answered by unit tests and a bench assertion that no
port can reach; the lane-0 saturation threshold has no top-level case. No
pending row came from a target that three attempts missed, so
``signoff run --release`` was not run.

Own checks
----------

The project's own checks ran on the routed database of r05 with the scripts
of commit 70fdb03 (``make stage_slack clock_report scan_shift x_reset
upset_netlist``). The per-stage slack script first stopped on 37 antenna
diodes that the route stage had added, a new kind of unconstrained endpoint::

    STAGE SLACK FAIL: unconstrained endpoint ANTENNA_1/A fits 0 unconstrained groups ()

They were named as their own group with its reason, and then every check
passed::

    STAGE SLACK PASS: worst slack 0.604 ns over 76 groups
        (48,975 endpoints; 165 unconstrained: 128 port-B read data pins of
        the accumulator banks and 37 antenna diodes)
    clk_core  port registers   326   1.746  1.811  1.873  spread 0.127 ns
    clk_core  SRAM clock pins   12   1.651  1.701  1.780  spread 0.129 ns
    Design area 3855759 um2, utilization 59.0%
    CHAINS PASS: 21786 scan flops on 8 chains
    SCAN SHIFT PASS
    X RESET PASS: 389 checks (RTL and routed netlist)
    CFG COPIES PASS: 3558 flops hold the 1186 bits of cfg_t three times,
        every bit voted (synthesized and routed netlists)
    UPSET NETLIST PASS: 160 checks

``doc/stage_slack.rst`` is the table generated from this run.

Hand-off views
--------------

``make views`` on the routed database of r05 wrote the GDS, LEF, Liberty at
the slow and fast corners, the netlist, SPEF and the hand-off SDC of each
mode, and its checks passed::

    VIEWS PASS: 331 ports, LEF 3046.56 x 2184.84 um with pins on their edges,
    keep-out blocked on Metal1 to Metal5, supplies on TopMetal1, nothing on
    TopMetal2; Liberty at ['fast', 'slow'] with 820 delay tables lower at the
    fast corner
    PASS func: 426 port paths, max slow, largest difference 0.0005 ns
    PASS func: 421 port paths, min fast, largest difference 0.0004 ns
    VIEWS PASS: func hand-off SDC
    VIEWS PASS: shift hand-off SDC

