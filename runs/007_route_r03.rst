Routed block at maximum RC, with port buffers (r03)
==================================================

The first whole sign-off run (``005_first_signoff.rst``) failed on three
things that the flow caused: no buffer on the ports, setup repaired against
nominal RC while sign-off reads maximum RC, and a hold miss after extraction.
Run r03 (flow of commit fdadde3 on the RTL of e48803b, ``make final``, 8.4
minutes on 8 threads) changes the flow in three ways:

- ``buffer_ports`` puts one buffer at every port but the clocks before the
  repairs (126 inputs, 203 outputs).
- Sign-off reads the nominal extraction with its capacitance scaled by 1.12
  at the slow corner and 0.88 at the fast one. The flow's wire estimates now
  use the platform's values scaled the same way for each corner, and after
  routing the extracted SPEF is read once per corner with the same scaling
  (``6_final_slow.spef``, ``6_final_fast.spef``).
- Setup margin 0.05 ns and hold margin 0.06 ns in every repair.

Slack in the flow, worst of each stage (slow setup, fast hold; from
``route`` on the hold figure includes the flow's extra 0.1 ns of hold
uncertainty at the SRAM clock pins):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - Placement (maximum RC estimate)
     - +0.295
     - not repaired yet
   * - Clock trees
     - +0.437
     - +0.062
   * - Global route, before repair
     - -0.173
     - -0.041
   * - Global route, repaired
     - +0.070
     - +0.070
   * - Routed, extracted
     - +0.230
     - -0.010

Global routing ended with 1,899 tracks of overflow against the reduced
capacities (Metal2 at 0.35, Metal3 at 0.5 of their tracks), and detailed
routing finished with no violation, as in r02. Utilization after the repairs
is 56.0% (3,681,580 um2).

``make clock_report`` (new, ``flow/clock_report.tcl``) on the same database::

    clock     group              pins    min_ns   mean_ns    max_ns   skew_ns
    clk_core  SRAM clock pins      12     1.952     2.011     2.090     0.138
    clk_core  all registers     20684     2.054     2.219     2.323     0.268
    clk_core  port registers      326     2.087     2.194     2.221     0.134
    clk_reg   all registers        83     0.443     0.445     0.446     0.003
    clk_reg   port registers       75     0.443     0.445     0.446     0.003

The first version of that script found no register at the outputs, because
the timer names a path's start by its Q pin, and it stopped with
``CLOCK REPORT FAIL: port registers not found: 208 at inputs, 0 more at
outputs`` instead of printing a partial table.

A whole sign-off run on this layout (``build/signoff/s1``, 60 minutes) passed
placement, structure, grid, antenna, crossings (7 of 7, with the core reset
now a synchronizer crossing), equivalence, macros, parasitics, gatesim,
corners, power, exceptions, constrained, clocks, sdc, IR drop, routing, rtl,
LVS and DRC (the kit's main rules, 3 of 3; the extra rules are left out as a
release run leaves them out). Electrical and slack failed only on their
pending rows, which nothing failed under any more, so the rows were removed::

    figures: setup_slack_ns=0.23705 hold_slack_ns=0.055051 power_mw=75.734
             synth_cells=1.4501e+05 die_area_um2=6.6562e+06

Bench, coverage and mutants failed in that run because the testbench was
being changed while it ran, and record failed for want of
``runs/signoff.csv``. Both are settled by the run from a clean checkout in
``008_signoff.rst``.
