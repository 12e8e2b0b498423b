Release 1.1
===========

Release 1.1 is the block at two multiply-add lanes, closed in the outline of
release 1.0 with the flow of ``runs/017_two_lanes.rst``. Both runs below
used one clean checkout of commit c2dc4d9 in an empty folder beside a copy
of the locked limits, with an empty build folder.

Two earlier clean builds were stopped before their verdicts. The build of
92fe13b left a data pin of ``u_acc_bank3`` 0.081 ns short of hold after
routing, which led to the routed repair of hold (commit 247c6b7). The
sign-off of 247c6b7 failed its parasitics check: the reset tree's nets had
the names of the buffers that drive them, the sign-off's netlist reader
refused the routed Verilog, and 668 tree nets had no parasitics. The nets
were renamed (commit c2dc4d9) and that run was stopped.

Run r11: make final and make signoff with --record
---------------------------------------------------

``make final`` took 9 minutes. Global routing had 2 tracks of overflow on the
first routes and one track after the repairs, on one edge at the west end of
``u_vf_table``'s core-facing side, within the flow's limit of one.
Detailed routing ended with no violation, the routed repair mended the hold
miss of the routes (321 hold buffers) and levelled the worst paths, and the
flow read +0.593 ns of setup and +0.110 ns of hold under the constraints.
``make signoff SIGNOFF_FLAGS="--record -j 12"`` then ran the sign-off
command for 70 minutes and the own checks after it::

    PASS  lock, design, size, bench, placement, structure, antenna, grid,
          coverage, crossings, equiv, macros, electrical, parasitics, slack,
          corners, gatesim, mutants, exceptions, constrained, clocks, sdc,
          power, ir, routing, drc, rtl, lvs, goals
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rainier_mei: 29 passed

    mutants: 27 of 30 caught (90.0%), 26 by the design's own bench alone
             (86.7%); 20 of 20 in control, 19 by the design bench alone
    figures: setup_slack_ns=0.56087 hold_slack_ns=0.078492
             power_mw=81.136 ir_drop_pct=0.4099 logic_cells=151255
             synth_cells=161583 placed_cells=187440 utilisation_pct=59.73
             lines_percent=99.30 branches_percent=98.27 router_violations=0
             drc_violations=0 port_skew_ns=0.0810 clock_latency_ns=1.838

``runs/signoff.csv`` was written by this run. The survivors were the
builder's valid flag without reset (6), bit 3 of the synthesizer's step
counter on its hold arm (8) and lane 5's Doppler-width exponent (22), with
the read enable of a Stokes bank held on (14) caught only by the macro-pin
bench; ``runs/017_two_lanes.rst`` gives the argument for each. The prover
showed mutants 2 (lane 3's data-shift compare) and 30 to change no output,
and mutant 31 was set aside by the command's rule; each was redrawn.

The gate-level simulation ran the ten bench runs on the synthesized and on
the routed netlist, each from four start states (all ones and three random
seeds), and every run compared its first-row and iteration figures with the
model's in every pass (60 and 772 cycles in the workload).

Own checks::

    CHAINS PASS: 21964 scan flops on 8 chains
    SCAN SHIFT PASS
    X RESET PASS: 389 checks (RTL and routed netlist)
    CFG COPIES PASS: 3558 flops hold the 1186 bits of cfg_t three times,
        every bit voted
    UPSET NETLIST PASS
    STAGE SLACK PASS: worst slack 0.595 ns over 76 groups
    clk_core  all registers   21881   1.721  1.810  1.885  spread 0.164 ns
    clk_core  port registers    326   1.756  1.822  1.845  spread 0.089 ns
    clk_core  SRAM clock pins    12   1.610  1.654  1.729  spread 0.119 ns
    Design area 3908699 um2, utilization 60.0%

``doc/stage_slack.rst`` is generated from this run.

Run r12: the release bars
-------------------------

On the same checkout, after r11 had written ``runs/signoff.csv``, the
sign-off command ran with the release bars and nothing else on the machine
(``signoff run signoff/rainier_mei.toml --release -j 12 --out
build/signoff/release``), for 59 minutes::

    PASS  lock, design, size, bench, placement, structure, grid, antenna,
          coverage, crossings, equiv, macros, parasitics, electrical, slack,
          corners, mutants, gatesim, exceptions, constrained, clocks, sdc,
          power, ir, routing, drc, rtl, lvs, goals, record
    N/A   frozen, rebuilt, levels, faults
    SIGNOFF PASS rainier_mei: 30 passed

    mutants: 26 of 30 caught by the design bench alone (86.7%, bar 85%),
             2 others proved equivalent, 1 set aside; control 19 of 20
    record:  22 of 22 figures within 2% of runs/signoff.csv

Every figure equals r11's. The survivors are 6, 8, 14 and 22 of the
functional draw and 99 of control (``mem_idle``'s reset levels). In r11 the
macro-pin bench caught 14 and 99, which a release does not count. The
design bench meets the bar with no margin.

Worst paths
-----------

Setup, functional mode, slow corner with maximum RC (sign-off's report,
clock tree lines left out)::

    Startpoint: u_synth.st00_uop[30]$_DFFE_PP_
    Endpoint: u_synth.g_lane[2].u_lane.st01_a[10]$_DFF_P_
         1.9827 ^ u_synth.st00_uop[30]$_DFFE_PP_/CLK
         2.5487 v u_synth.st00_uop[30]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
         ...    eight stages of fan-out buffering and decode
         6.5804 ^ u_synth._095299_/X (sg13g2_and4_2)      slew 0.290
         7.1981 v u_synth._095307_/Y (sg13g2_nand4_1)     slew 0.674
         8.3029 ^ u_synth._095308_/Y (sg13g2_o21ai_1)     slew 1.032, 66 fF
         8.9609 v u_synth._115832_/Y (sg13g2_o21ai_1)
         8.9649   data arrival time
        10.1146   capture clock at the register
         9.5258   data required time
         0.5609   slack (MET)

Hold, functional mode, fast corner with minimum RC; the same path is the
worst in shift mode::

    Startpoint: u_nmb.g_lane[0].chain[97]$_DFF_P_
    Endpoint: u_solver.accepted[1][21][20]$_DFF_P_ (scan data input)
         0.7926 ^ u_nmb.g_lane[0].chain[97]$_DFF_P_/CLK
         0.9229 v u_nmb.g_lane[0].chain[97]$_DFF_P_/Q
         0.9232 v u_solver.accepted[1][21][20]$_DFF_P_/SCD
         0.9272   capture clock, +0.050 uncertainty, -0.039 pessimism removed
         0.8447   data required time
         0.0785   slack (MET)

Setup, shift mode, slow corner: the register front end's read data crossing
into ``clk_reg``, bounded at 8.333 ns::

    Startpoint: u_regport.rdata_hold[17]$_DFFE_PP_
    Endpoint: u_regport.reg_rdata[17]$_DFFE_PN0P_
         0.7691   data arrival time
         7.9843   data required time (max delay 8.333, setup 0.349)
         7.2152   slack (MET)

The two paths that release 1.0 left to read again were read on this
layout with the flow's extraction at the slow corner:

* The solver's operand path from ``b_state`` through the one-hot multiplexer
  into ``g_unit[1].u_fma.a_q[5]`` now keeps +0.783 ns. It launches at
  1.841 ns of insertion and captures at 1.607 ns, so it loses 0.170 ns to
  skew after the common part of the tree is removed, against 0.33 ns in r08.
  Its ``nor4`` is now a ``sg13g2_nor4_2`` at 0.206 ns of slew, and the slowest
  stage is the last ``sg13g2_o21ai_1``, at 0.736 ns into 75 fF of wire to the
  operand register.
* The core reset now leaves its synchronizer through the planned tree: the
  bypass multiplexer, the root and four levels of ``sg13g2_buf_16``,
  ``sg13g2_buf_8`` and ``sg13g2_buf_4``. The worst recovery check, at
  ``u_synth.obs_d[2]``, arrives at 4.191 ns and keeps +5.377 ns at the slow
  corner.

Clock trees
-----------

Against r08, the mean arrival at the ``clk_core`` registers fell from 2.234
to 1.810 ns at the slow corner, from 1.407 to 1.150 ns at the typical and
from 0.934 to 0.778 ns at the fast corner, and the spread over all registers
from 0.264 to 0.164 ns. Sign-off's own clock arrival figure fell from 2.226
to 1.838 ns, and the tree's power from 23.5 to 19.7 mW. ``make clock_tree``
on the tree stage gives 15 levels, inverters at the root and in the leaves,
and the synthesizer's and solver's clock gates at level 6, each driving a
tree over about 3,500 um to 6,564 and 3,744 registers.

Not checked
-----------

DRC ran the kit's main rules; the extra rules and density were not run, as
a release run leaves them out above 10,000 cells. LVS took the SRAMs as
black boxes. The sign-off's equivalence of the RTL with the netlist rests on
random simulation for 1,170 of 68,455 compare points. Scan capture is not
timed.
