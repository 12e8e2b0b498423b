Core reset in steps and the stream enable
=========================================

A second reading of the plan found that the core reset, asserted
asynchronously, could change the address and enables of a macro in use
inside its setup and hold window, and that after a core reset the pixel
stream started before the host could configure the block (``design_review.rst``,
SR-1 and SR-2). The fix is in commit e48803b: the core reset is sampled by a
five-flop chain that stops accesses and ports at edge 3, the macro enables at
edge 4 and the other flops at edge 5, and ``CTRL.STREAM_EN`` holds the stream
after a reset. A review of the changed plan then found that a reset sampled
by one edge released the early steps too soon, that a table write waiting out
a reset wrote entry 0, and that a clear ``STREAM_EN`` did not hold the head
word (RR-2, RR-3, RR-6), and those were fixed in the same commit.

The new checks were run on the committed RTL before the change (commit
229d99e) and on the changed RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (229d99e)
     - After (e48803b)
   * - ``tests/own/reset_assert``: macro pin changes off a clock edge while
       enabled, over 369 resets at 9 phases
     - 1,539 changes, 332 resets with macros enabled, 4 written table
       entries lost
     - none; 189 table writes carried out, 23 of them with the reset
       already sampled
   * - Bench: ``pix_ready`` and ``res_valid`` only on clock edges, low from
       edge 3
     - changed between edges, low after edges 1 and 2
     - pass
   * - Bench ``reset_core``: stream waits for ``STREAM_EN`` after a reset
     - 113 words taken before the configuration
     - pass
   * - Bench ``reset_reg``: 160 front-end resets across a write
     - pass (the front end was already right)
     - pass

On the changed RTL all ten bench runs pass in Verilator (9.5 s) and in the
simulator (33.6 s), the unit benches and own checks pass, and the sign-off
bench groups gave::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed   (lines 98.72%, branches 97.66%)
    PASS  mutants      2 of 2 items passed   (26 of 30)

A mutant that never forces the macro enables off at the fourth step
survives the bench, because in a simulation without delays the flops'
reset and the clock act on the same edge, so the pins look legal at the
ports. ``tests/own/reset_assert`` catches it, since it requires every macro
to be disabled before the reset reaches the flops, and it runs in
``make units`` and in CI.

The synthesized netlist grew by 315 cells to 145,021, and the outline
derived from it is 3,046.56 x 2,184.84 um (``doc/units/floorplan.rst``).
