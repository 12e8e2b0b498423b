Whole sign-off from a clean checkout
====================================

Commit 186472f was cloned into an empty folder with an empty build folder.
``make final`` rebuilt the block from the RTL to the merged GDS in 8.4
minutes, and the database, DEF and slack reports came out identical to those
of run r03. ``make signoff SIGNOFF_FLAGS=--record`` then ran the sign-off
command with every group, both modes and all three corners (61 minutes),
wrote ``runs/signoff.csv``, and ran the own checks, 68.6 minutes in all. The
verdict::

    PASS  lock, design, bench, coverage, mutants, placement, structure, grid,
          antenna, crossings, equiv, macros, parasitics, electrical, gatesim,
          slack, corners, power, exceptions, constrained, clocks, sdc, ir,
          routing, rtl, lvs, drc
    OPEN  size   1.3531e+05 cells (at most 96000), buffers and ties aside
    OPEN  goals  bench_jrow_latency_cycles: 82 (at most 60)
    N/A   frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN rainier_mei (not signed off): 27 passed; open: size, goals

    figures: bench_iteration_cycles=1344 synth_cells=1.4501e+05
             setup_slack_ns=0.23705 hold_slack_ns=0.055051 power_mw=75.734
             die_area_um2=6.6562e+06 wire_length_um=1.0705e+07

Both open items stand in ``signoff/pending`` with their figures. Record is
not applicable in a recording run. DRC ran the kit's main rules; the extra
rules were left out as a release run leaves them out above 10,000 cells, and
density was not checked. The rtl check compared the netlist with scan held
off, and LVS took the kit's SRAMs as black boxes. Static IR drop was 0.061% on
VDD and 0.040% on VSS with the supply fed at the block's 40 TopMetal1 pins.

Own checks (``make own_checks``) on the same build:

- Scan: 8 chains traced from the netlist (83 flops on ``clk_reg``, 2,954 or
  2,955 on each ``clk_core`` chain), each flushed with its length plus 64 bits
  in shift mode: ``SCAN SHIFT PASS``.
- Four-state reset: 389 checks on the RTL and on the routed netlist, with
  ``pix_ready``, ``res_valid`` and ``reg_ack`` known from the third core edge
  of reset: ``X RESET PASS``.
- Worst setup slack by stage at the slow corner, maximum RC, from the routed
  database (excerpt of ``stage_slack.txt``)::

      group            endpoints   slack_ns  failing
      u_synth st01           918      0.799        0
      u_synth st02          1218      0.467        0
      u_synth st03           582      1.719        0
      u_synth st04          6528      0.724        0
      u_synth fe04           187      0.804        0
      u_demod               1007      0.697        0
      u_nmb                 7964      0.856        0
      u_accum               2103      0.993        0
      u_solver             11232      0.232        0
      u_stokes_bank0         204      1.098        0
      port res_              161      1.520        0

  The worst stage, the solver's multiply-add inputs, reads 5 ps below the
  sign-off figure. 128 endpoints without a constraint in the functional
  reading are left out; sign-off judges them.
- Clock report: as in ``007_route_r03.rst``, 2.194 ns mean insertion at the
  ``clk_core`` port registers with 0.134 ns spread, the SRAM clock pins at
  1.952 to 2.090 ns, and 56.0% utilization.

Not run here: the hand-off views (``make views``, run on the same layout in
the working build, where their check passed), and the DRC extra rules.
