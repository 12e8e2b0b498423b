Sign-off with the mutant bar met
================================

Run r05 (``runs/013_signoff.rst``) left one item open: 24 of 30 drawn mutants
were caught against 26. The RTL, constraints and flow stayed as they were at
release candidate 48c01aa, and the bench gained three fits, each answering a
survivor. Both runs below were made from clean checkouts, each in an empty
folder with an empty build folder: ``make final`` rebuilt the block from the
RTL to the merged GDS, and ``make signoff`` ran the sign-off command with
every group, both modes and all three corners, then the own checks.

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

Each new fit was run against the sign-off's mutated design with only its
mutant on, and failed (21 and 44 result and figure errors), while the same
build with no mutant on passed.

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
converges; with the mutant on, the run fails.

Run r07 (commit a51acc3, release bars)
--------------------------------------

R07_SECTION
