First routed block
==================

Run r01 took the placed block of run p06 through clock trees, routing, fill
and the GDS merge (commit f244068, ``make final``, 5.2 minutes on 8 threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Note
   * - Placed
     - +0.208
     - -0.481
     - ideal clocks
   * - Clock trees and repair
     - +0.460
     - +0.051
     - 584 hold buffers
   * - Global route, before repair
     - -0.150
     - -0.152
     -
   * - Global route, after repair
     - +0.121
     - +0.066
     -
   * - Final, extracted
     - +0.167 (slow)
     - +0.012 (fast)
     - worst hold on a shift path into the configuration

The ``clk_core`` tree drives 20,689 sinks through 3,813 buffers in 9 to 11
levels, with 2.06 to 2.33 ns of latency. Leaving out a buffer distance took
the tree from 34 to 42 levels and 3.3 ns of latency down to this. Each SRAM
clock pin hangs on a leaf buffer of the register tree.

Global routing did not reach zero overflow against the reduced layer
capacities (1,614 tracks over on 807 edges after 47 rounds), although every
edge still had free tracks, and detailed routing closed. The router's check
left 8 faults, all on the supply grid: 5 TopMetal1 pins over the keep-out
that are not drawn, and 3 VDD stubs below the minimum width. The partial
sign-off passed placement, macros, grid and antenna. Its routing check, not
run to the end, found about 238 markers (225 Metal Spacing, 13 Min Width,
mostly on Metal2) that the router's own check does not show, while the
router reports 24% of the wire off the tracks.

Not run: the full sign-off, the KLayout DRC and LVS decks, and hold repair
after extraction. The reset bypass, which only shift mode uses, is held off
behind the tree by case analysis in the flow until the constraints give it
its own bound.
