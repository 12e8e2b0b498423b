Hand-off views and clock figures at three corners
=================================================

The hand-off SDC of release 1.0 held one clock edge for each mode: the late
arrival at the slow corner in every ``-max`` delay and the early arrival at
the fast corner in every ``-min`` delay. It was exact for setup at slow and
hold at fast and up to 1.05 ns off at the other pairings, and the clock
insertion was measured at the slow corner only. The chip times every corner
with these views, so both now cover the slow, typical and fast corners.
Every figure here comes from the routed database of run r08 (commit
e32db04), read by the scripts of commit 720aca8 (run v01, ``make -j6 views
clock_report``, 10.5 minutes).

Changes
-------

* ``flow/corners.tcl`` names the Liberty files and the extraction of each
  corner: the flow's nominal SPEF at typical, scaled by 1.12 at slow and 0.88
  at fast.
* ``flow/views.tcl`` writes the Liberty view of the typical corner too, one
  corner a session as before.
* ``flow/handoff_sdc.tcl`` writes ``rainier_mei_MODE_CORNER.sdc`` in a session
  with only that corner loaded. The reference register is the one that the
  constraints' own clock arrival script picks in that session, as in
  sign-off's session of the corner, and its early and late arrivals at that
  corner go into the ``-min`` and ``-max`` delays.
* ``tests/own/views/check_handoff_sdc.tcl`` now compares the hand-off file
  with the sign-off constraints themselves: it times every port path with the
  hand-off file, reads the mode's constraints on the same database, times the
  paths again and requires the same paths and slacks within 1 ps.
* ``make views`` runs that check on the fast functional file at the slow
  corner and stops unless it fails.
* ``flow/clock_report.tcl`` takes the corner from ``CLOCK_REPORT_CORNER``, and
  ``make clock_report`` runs it at all three.

Hand-off SDC
------------

==========  ==========================================  ==================  =================
Corner      Reference register of ``clk_core``          ``clk_core`` edge   ``clk_reg`` edge
                                                        early to late (ns)  early to late (ns)
==========  ==========================================  ==================  =================
slow        ``u_solver.g_unit[1].u_fma.b_q[6]``         2.0215 to 2.2343    0.3948 to 0.4364
typical     ``u_nmb.g_lane[0].chain[335]``              1.2730 to 1.4070    0.2481 to 0.2742
fast        ``u_demod.g_mac[1].sum[30]``                0.8448 to 0.9338    0.1667 to 0.1842
==========  ==========================================  ==================  =================

Both modes pick the same registers. Every file read cleanly in a fresh
session, and ``check_setup`` was clean. The comparisons with the sign-off
constraints, from ``build/flow/reports/views_sdc_*.txt``::

    PASS func slow: 426 port paths, setup against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS func slow: 421 port paths, hold against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS func typ: 426 port paths, setup against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS func typ: 421 port paths, hold against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS func fast: 426 port paths, setup against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS func fast: 421 port paths, hold against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS shift slow: 5112 port paths, setup against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS shift slow: 421 port paths, hold against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS shift typ: 5112 port paths, setup against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS shift typ: 421 port paths, hold against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS shift fast: 5112 port paths, setup against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra
    PASS shift fast: 421 port paths, hold against the sign-off constraints, largest difference 0.0001 ns, 0 missing, 0 extra

All twelve comparisons (two modes, three corners, setup and hold) found the
same paths in both readings and agreed within 0.1 ps, the rounding of the
written delays. The same check on the fast functional file at the slow
corner failed, as it must::

    FAIL func slow: 426 port paths, setup against the sign-off constraints,
         largest difference 1.3005 ns at from u_accum.in_word[0][68]$_DFFE_PP_/D
    FAIL func slow: 421 port paths, hold against the sign-off constraints,
         largest difference 1.1768 ns at to res_params[51]

The views check passed with the three Liberty views and the six SDC files::

    VIEWS PASS: 331 ports, LEF 3046.56 x 2184.84 um with pins on their edges,
    keep-out blocked on Metal1 to Metal5, supplies on TopMetal1, nothing on
    TopMetal2; Liberty at slow, typ, fast with 1640 delay tables lower at
    each faster corner; netlist ports match; SDC of func, shift at slow, typ,
    fast stand alone

It was seen to fail on a copy of the views with the slow Liberty in place of
the typical one (820 tables not lower at typical), with one SDC renamed
without its corner, and with a fast SDC whose first line named the slow
corner.

Clock insertion
---------------

``make clock_report`` at each corner, functional mode, the flow's extraction
(late arrival from the clock port, ns):

=============  ===============  =======  =======  =======  ========
Clock          Group            Corner   Mean     Max      Spread
=============  ===============  =======  =======  =======  ========
``clk_core``   all registers    slow     2.234    2.347    0.264
``clk_core``   all registers    typical  1.407    1.464    0.160
``clk_core``   all registers    fast     0.934    0.977    0.108
``clk_core``   port registers   slow     2.253    2.291    0.127
``clk_core``   port registers   typical  1.418    1.447    0.081
``clk_core``   port registers   fast     0.939    0.964    0.063
``clk_core``   SRAM clock pins  slow     2.039    2.046    0.034
``clk_core``   SRAM clock pins  typical  1.275    1.283    0.013
``clk_core``   SRAM clock pins  fast     0.842    0.856    0.024
``clk_reg``    all registers    slow     0.436    0.439    0.010
``clk_reg``    all registers    typical  0.274    0.277    0.007
``clk_reg``    all registers    fast     0.184    0.187    0.005
=============  ===============  =======  =======  =======  ========

The same report read with the parasitics that the sign-off command
extracted in run r09 (``CLOCK_REPORT_SPEF``) gave a mean of 2.337, 1.516 and
1.039 ns at all ``clk_core`` registers, about 0.1 ns later at every corner.
Sign-off extracts with the kit's rules and its own via resistances, the flow
with the platform's rules. The hand-off SPEF, Liberty and SDC all follow the
flow's extraction. This is written down in ``doc/integration.rst`` and left
as it is.

Not run: the views of the typical corner were not compared with any
reference other than the slow and fast views, and no view was read by a
chip-level timing run.
