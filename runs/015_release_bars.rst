Release bars of release 1.0
===========================

Release 1.0 is commit e32db04, which gave SIGNOFF PASS in run r08
(``runs/014_signoff.rst``) without the release bars. The bars were run on
their own, each time from a clean checkout of e32db04 in an empty folder with
an empty build folder, beside the locked limits: ``make final``, then
``signoff run signoff/rainier_mei.toml --release -j 12 --out
build/signoff/release``, without ``--record``, so that the record check
compares the run with the ``runs/signoff.csv`` of that commit. At e32db04 that
file holds the figures of run r06 (commit 0f7d118), since r08's figures were
committed after it (2ce9332).

At a release, the mutant bar counts only the design's own bench: the extra
bench with the macro-pin checker does not count.

Run r09
-------

``make final`` took 9 minutes and rebuilt the layout of r08. The sign-off
command then ran for 61 minutes and failed on the mutant bar alone::

    PASS  lock, design, size, bench, coverage, placement, structure,
          antenna, grid, crossings, equiv, macros, electrical, parasitics,
          slack, corners, gatesim, exceptions, constrained, clocks, sdc,
          power, routing, ir, lvs, drc, rtl, goals, record
    FAIL  mutants      1 of 2 items passed, 1122 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
            proved equivalent, 1 set aside)
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF FAIL rainier_mei (not signed off): 29 passed; failed: mutants

The draw was r08's. Control logic passed with 19 of 20. The survivors were:

======  ===============================================  ==================================
Mutant  Change                                           In r08
======  ===============================================  ==================================
2       lane 3, ``st01_dsh[2]`` stuck at 0 in the        proved to change no output,
        compare with ``D_K``                             and replaced
6       ``u_nmb.lane_valid_b`` never reset               survived
10      bit 1 of the conversion constant of              survived
        ``lead_zeros`` inverted
14      read enable of ``u_stokes_bank1`` held on        caught by the extra bench only
22      lane 5, ``st02_lead[3]`` inverted into           survived
        ``shift_ed``
99      ``&core_levels_n[5:4]`` stuck at 1 in            caught by the extra bench only
        ``mem_idle`` (control)
======  ===============================================  ==================================

Mutants 6, 10 and 22 have written arguments that no output shows them
(``README.md``). Mutant 14 turns a write into a write-through read, which the
read register never passes on, because the synthesizer reads the Stokes
banks only while the demodulator is idle; only the macro pins show it.
Mutant 99 moves only the macro enables. So in this draw the design bench
reaches 26 of 30 when the prover settles mutant 2, as in r08, and 25 when it
does not.

The proof of mutant 2 ran while four timing sessions of four threads each
(the hand-off views of ``runs/016_corner_views.rst``) shared the machine with
the sign-off command's twelve jobs, so 28 threads ran on 15 cores. Its proof
log ended empty 26 s after it started, and the mutant counted as a
survivor. In r08 the same proof ran on a machine that carried only the
sign-off command, and settled it.

All other figures equal r08's, and the record check passed 22 of 22 against
r06's file:

=================  ==========  ==================  ==========
Figure             r09         runs/signoff.csv    Distance
                               at e32db04 (r06)
=================  ==========  ==================  ==========
setup_slack_ns     0.655       0.610               +0.045 ns
hold_slack_ns      0.059       0.017               +0.042 ns
power_mw           87.428      87.734              -0.3%
cell_area_um2      2,885,613   2,870,280           +0.5%
wire_length_um     11,717,952  11,637,500          +0.7%
synth_cells        157,010     157,010             0
iteration cycles   1,322       1,322               0
first-row latency  60          60                  0
=================  ==========  ==================  ==========

Every other recorded figure (areas of die and core, endpoints, exceptions,
bench counts) is equal. Against the ``runs/signoff.csv`` written by r08,
every figure of r09 is equal to the last digit.

Run r10
-------

Run r10 repeated r09 from a new clean checkout of e32db04, with nothing else
running on the machine. ``make final`` took 7 minutes and gave the same
layout. The sign-off command ran for 58 minutes::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          coverage, crossings, equiv, mutants, macros, electrical,
          parasitics, slack, corners, exceptions, constrained, clocks, sdc,
          gatesim, power, routing, ir, drc, rtl, lvs, goals, record
    N/A   rebuilt, frozen, levels, faults
    SIGNOFF PASS rainier_mei: 30 passed; not applicable: frozen, rebuilt,
          levels, faults

    mutants: 26 of 30 caught by the design's own bench (86.7%, at least
             85), 19 of 20 in control (95%, at least 70)
    figures: setup_slack_ns=0.655179 hold_slack_ns=0.059321
             power_mw=87.428 ir_drop_pct=0.4996 logic_cells=146807
             placed_cells=184502 utilisation_pct=59.16
             lines_percent=99.30 branches_percent=98.61
             router_violations=0 drc_violations=0 port_skew_ns=0.0570

The prover showed mutants 2 and 29 to change no output, and both were
replaced. The survivors were 6, 10, 14 and 22 in the whole draw and 99 in
control, as in the table above. The record check passed 22 of 22 with the
same distances as r09, and every figure equals r08's.

Result
------

Release 1.0 stays commit e32db04. It passed the whole sign-off with the
record in r08 and the release bars in r10, both from clean checkouts.

The design bench alone meets the mutant bar with no margin in this draw:
four survivors of 30 are allowed, and four are left when the prover settles
mutant 2. Whether it settles that mutant depended on the load of the machine
(r09 against r10), so a release run needs the machine to itself. Mutants 10
and 14 cannot show at a port (a constant that no sum reaches, and a
write-through that the read register never passes on), and the arguments
for 6 and 22 say the same without a proof, so new cases are not expected to
widen the margin.

Not run: the kit's extra DRC rules and density, as in r08.
