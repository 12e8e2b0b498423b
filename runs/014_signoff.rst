Sign-off with the mutant bar met
================================

Run r05 (``runs/013_signoff.rst``) left one item open: 24 of 30 drawn mutants
were caught against 26. The RTL and constraints stayed as they were at
48c01aa. The bench gained three fits, each answering a survivor, and the
flow took the global-route settings of trial k8. Each run below was made from
a clean checkout, in an empty folder with an empty build folder: ``make
final`` rebuilt the block from the RTL to the merged GDS, and ``make
signoff`` ran the sign-off command with every group, both modes and all
three corners, then the own checks.

Bench changes
-------------

* Lane 0's saturation threshold (``sum < -2^23``, bit 5 inverted) had no
  case. The run ``ranges`` now starts one fit with S0 3 LSB above -8 and S1
  at 0, so that Stokes I of the first pass is S0 alone, just inside negative
  full scale in every lane. A threshold 32 higher clamps it and changes the
  I rows of every stepped column by 3 LSB.
* The sticky bit of the solver's second multiply-add unit (inverted) only
  shows on exact ties. The run ``lm_cases`` now ends with a fit whose damping
  starts at 2^-10. After one acceptance and two rejections a damped diagonal
  entry is its sum times 517/512, and on the unpolarized pixel entry 0 of the
  fourth solve ends on a tie (``doc/units/solver.rst``, Verification).
* The conversion constant for a leading one at bit 46 cannot be reached by
  any row values: a pass sums 24 products of at most 2^41 - 2^25, three
  quarters of 2^46 (``doc/units/numerics.rst``). The ``ranges`` run reaches
  0x2FFF_CFD0_0018, and the bench's bound on the sums read by the solver now
  also covers the last sum of each read-out, which it had missed.

Both fits were run against the sign-off's mutated design with only their
mutant on, and failed (21 and 44 result and figure errors), while the same
build with no mutant on passed. A third fit followed from run r06.

Run r06 (commit 0f7d118)
------------------------

``make final`` took 13 minutes and gave the same layout figures as r05: 8
tracks of global-route overflow, routed slack +0.604 ns, 3 buffers from the
ECO stage, no router or antenna violation. The sign-off command then ran for
69 minutes::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          coverage, crossings, equiv, macros, parasitics, electrical, slack,
          corners, gatesim, exceptions, constrained, clocks, sdc, mutants,
          power, routing, ir, lvs, drc, rtl, goals
    N/A   rebuilt, frozen, levels, faults, record
    SIGNOFF PASS rainier_mei: 29 passed

    mutants: 26 of 30 caught (86.7%), 20 of 20 in control;
             83.3% by the design's own bench alone, which binds at a release
    figures: setup_slack_ns=0.610015 hold_slack_ns=0.017011
             power_mw=87.734 ir_drop_pct=0.4006 logic_cells=146807
             lines_percent=99.30 branches_percent=98.61 router_violations=0
             drc_violations=0 port_skew_ns=0.1116

In this draw the prover showed the data-shift compare of lane 3 to change no
output, and its replacement, bit 5 of the convergence threshold's shift
register stuck at 0, survived. The bench's only threshold, 0x1000, has no bit
that passes through that position. The macro-enable checker of the extra
bench caught one more mutant that no port shows (a read enable of a Stokes
bank held on), so the design bench alone caught 25. ``lm_cases`` now also
fits three pixels at a threshold of 0x002A, odd bits only, and at least one
converges; with the mutant on, the run fails with 3 errors.

Run r07 (commit a51acc3)
------------------------

The first attempt asked for the release bars and the record in one run,
which the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). Started again
without the release bars, it passed 16 checks, lock to corners, and was
stopped during gate-level simulation, once trial k8 of
``runs/009_global_route.rst`` had cut the global-route overflow to one track
and the flow took its settings. The release is therefore run r08.

Run r08 (commit e32db04)
------------------------

``make final`` took 13 minutes. Global routing ended with one track of
overflow on one edge (the first routes had none), detailed routing and the
antenna rounds ended with no violation, and the ECO stage inserted no
buffer. The flow read +0.669 ns of setup and +0.043 ns of hold with the SRAM
margin. The sign-off command then ran for 69 minutes::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          coverage, crossings, equiv, macros, parasitics, electrical, slack,
          corners, exceptions, constrained, clocks, sdc, gatesim, power,
          mutants, routing, ir, drc, lvs, rtl, goals
    N/A   rebuilt, frozen, levels, faults, record
    SIGNOFF PASS rainier_mei: 29 passed

    mutants: 27 of 30 caught (90.0%), 26 by the design's own bench alone
             (86.7%, which binds at a release); 20 of 20 in control
    figures: setup_slack_ns=0.655179 hold_slack_ns=0.059321
             power_mw=87.428 ir_drop_pct=0.4996 logic_cells=146807
             placed_cells=184502 utilisation_pct=59.16
             lines_percent=99.30 branches_percent=98.61 router_violations=0
             drc_violations=0 port_skew_ns=0.0570

``runs/signoff.csv`` was written by this run (``--record``). Setup holds
with 0.655 ns at the slow corner with maximum RC and hold with 0.059 ns at
the fast corner with minimum RC, in both modes. Static drop is 0.49% on VDD
(5.9 mV) and 0.50% on VSS (6.0 mV) at 87.4 mW, fed at the 40 TopMetal1 pins;
r05 had 0.40% on the same grid, so the wider multiplexer area and the corner
blockages moved some current further from the straps. DRC ran the kit's main
rules (3 of 3), without the extra rules and density, and LVS took the SRAMs
as black boxes.

The gate-level simulation ran the bench on the synthesized and the routed
netlist, 40 runs each, and compared 2,028 first-row and 1,576 iteration
figures a netlist with the model, with 60 and 1,322 cycles in the workload.
The survivors were the builder's valid flag without reset, the conversion
constant for a leading one at bit 46 and lane 5's Doppler-width exponent; the
data-shift compare of lane 3 was again proved to change no output, and bit 5
of the convergence threshold, drawn in its place, was caught.

Own checks and views
--------------------

``make signoff`` ran the project's own checks on the routed database of r08
after the sign-off command, and every one passed::

    STAGE SLACK PASS: worst slack 0.670 ns over 76 groups
        (48,975 endpoints; 161 unconstrained: 128 port-B read data pins of
        the accumulator banks and 33 antenna diodes)
    clk_core  port registers   326   2.164  2.253  2.291  spread 0.127 ns
    clk_core  SRAM clock pins   12   2.012  2.039  2.046  spread 0.034 ns
    Design area 3871089 um2, utilization 59.0%
    CHAINS PASS: 21786 scan flops on 8 chains
    SCAN SHIFT PASS
    X RESET PASS: 389 checks (RTL and routed netlist)
    CFG COPIES PASS: 3558 flops hold the 1186 bits of cfg_t three times,
        every bit voted (synthesized and routed netlists)
    UPSET NETLIST PASS: 160 checks

The clock trees reach the registers about 0.42 ns later than in r05 (mean
2.234 against 1.813 ns at the slow corner), with the same floorplan and tree
settings, so the new placement is the change; the cause was not traced
further. The spread at the port registers is unchanged, and the sign-off's
clock check passed with 0.057 ns of port skew. ``doc/stage_slack.rst`` is the table generated from
this run.

``make views`` on the same database wrote the GDS, LEF, Liberty at the slow
and fast corners (one session each), the netlist, SPEF and the hand-off SDC
of each mode, and its checks passed::

    VIEWS PASS: 331 ports, LEF 3046.56 x 2184.84 um with pins on their edges,
    keep-out blocked on Metal1 to Metal5, supplies on TopMetal1, nothing on
    TopMetal2; Liberty at ['fast', 'slow'] with 820 delay tables lower at the
    fast corner
    PASS func: 426 port paths, max slow, largest difference 0.0005 ns
    PASS func: 421 port paths, min fast, largest difference 0.0004 ns
    VIEWS PASS: func hand-off SDC
    VIEWS PASS: shift hand-off SDC

Not run: ``signoff run --release``, and the kit's extra DRC rules and
density.
