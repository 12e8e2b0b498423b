First whole sign-off run
========================

``signoff run signoff/rainier_mei.toml`` ran once on the routed block of run
r01 (commit f244068, with the configuration of that commit), on the layout
before the flow fixes of run r02. Excerpt of its verdict lines::

    PASS  lock, design, bench, coverage, mutants, gatesim
    OPEN  size         133,820 cells (at most 96,000)
    PASS  placement, structure, grid, antenna, macros, parasitics, corners
    FAIL  crossings    79 crossings with no [[crossing]] entry
    PASS  equiv        6 of 6 (scan_en = scan_mode = 0)
    FAIL  electrical   port_buffers: 257 ports meet logic with no buffer
    FAIL  slack        setup/func/slow_1p08V_125C: -0.156 ns,
                       u_solver.b_state[5] to u_solver.row_buf[0][125],
                       45 of 42,029 endpoints
                       hold/func/fast_1p32V_m40C: -0.012 ns,
                       scan_in[5] to u_cfg.copy_b[355]/SCD, 2 endpoints
                       hold/shift/fast_1p32V_m40C: the same path
    PASS  power, exceptions, constrained, clocks, sdc, ir
    PASS  routing      6 of 6
    PASS  rtl          7 of 7 (1,037 of 64,843 points on 20,000 random cycles)
    PASS  lvs          11 of 11 (the kit's SRAMs as black boxes)

The DRC deck with its extra rules was still running after 45 minutes when
this record was written, so DRC has no verdict yet.

Causes and next steps:

- Crossings: the configuration listed none. The request and acknowledge
  synchronizers, the held fields they qualify and the two reset ports are now
  listed (commit 1aa6edb), and ``--only crossings`` on the same layout then
  passed 7 of 7.
- Port buffers: the flow puts no buffer on the ports. The flow must add one
  to each switching port.
- Setup: sign-off reads maximum RC as 1.12 times the nominal extraction that
  the flow repaired against, and the worst paths are inside the solver.
  Repair against the maximum RC corner.
- Hold: a scan input straight into a configuration flop's scan pin at the
  fast corner; it needs a hold buffer after extraction.
